Post-route ECO of route-0bc4dcb
===============================

The ECO stage (``flow/eco.tcl``, ``make eco``) was developed on a copy of the routed database
of run route-0bc4dcb, outside the flow's own folder, and then run through make. It found that the flow's timing reports had been made without wires (see
``route_0bc4dcb.rst``), and it times each step with the extraction read back as SPEF.

Data endpoints, worst slack in ps, extracted wires:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - high SS
     - +9.2
     - +15.5
     - +32.6
     - +32.6
   * - high FF
     - +223.2
     - +223.2
     - +13.1
     - +13.1
   * - low SS
     - +262.2
     - +262.2
     - +32.6
     - +32.6
   * - low FF
     - +403.9
     - +403.9
     - +13.1
     - +13.1
   * - shift and capture SS
     - +114.1
     - +114.1
     - +21.3
     - +21.3
   * - shift and capture FF
     - +265.8
     - +265.8
     - -5.0
     - +4.5

Setup repair resized 16 cells and the hold loop added two delay cells at the head of a scan
chain; the router left no marker. The skew step found no early leaf to delay, because the late
leaves lie behind the root gates and the insertion at SS (390 ps) is already over its limit, so
the skew stays at 86.1 ps in high mode.

``make eco THREADS=8`` at e12eb6a then ran from synthesis through the final stage and the ECO
in 9 min 37 s in the flow's own folder and gave the same figures: setup +15.5 ps in high mode at
SS, hold +4.5 ps in shift and capture at FF, two delay cells, 30 nets rerouted, no router
marker.

What was not done: no sign-off run has read an ECO result, and the two port buffers that
sign-off's electrical check asks for are not part of the stage yet.
