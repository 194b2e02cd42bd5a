Routed layout of 0bc4dcb and the first full sign-off run
========================================================

``make final THREADS=8`` took the RTL of 0bc4dcb (frozen RTL of 3db50bd) from synthesis to a
routed, filled GDS in 6 min 48 s: 16 scan chains stitched after global placement (15 of 1,048
or 1,049 flops on the core tree and one of 635 on the fab tree), the clock muxes and root gates
moved to the die centre, the standard tree builder for the rest with the SRAM clock pins hung on
the register tree, repair at SS and FF after the tree and after global routing, routing on M2 to
M7, an ECO round for router markers, filler cells in every row and the GDS merge.

.. image:: routed_0bc4dcb.png

The picture shows the signal wiring on M1 to M7 (``flow/picture_routed.tcl``, reduced to 400
pixels with ImageMagick's ``convert -resize 400x -colors 64``).

Timing of the flow
------------------

The first reports of this run (``6_final_timing.txt``, and the skew script) were taken without
wires: both scripts extracted parasitics but never read them back, which the layout tool only
noted in its log. They read -13.2 ps of setup in high mode at SS, -40.6 ps of hold at FF and
83.7 ps of skew. Both scripts now write the extraction as SPEF and read it (3e78970). With the wires, on the routed database of this run (5_route, data endpoints,
ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - high
     - +9.2
     - +32.6
     - +223.2
     - +13.1
   * - low
     - +262.2
     - +32.6
     - +403.9
     - +13.1
   * - shift and capture
     - +114.1
     - +21.3
     - +265.8
     - -5.0

Clock tree (``make clock-skew STAGE=6_final``, ``scripts/clock_skew.tcl`` with the extracted
wires read back, no OCV):

.. list-table::
   :header-rows: 1

   * - Mode
     - SS skew / insertion
     - TT
     - FF
   * - high
     - 86.1 / 389.7 ps (both over)
     - 66.7 / 300.9 ps
     - 57.7 / 255.1 ps
   * - low
     - 87.0 / 387.2 ps (both over)
     - 67.1 / 300.6 ps
     - 57.7 / 255.9 ps

The tree builder balanced the gated and always-on branches to within these figures, but the
path from the clock pins through the muxes and root gates to the die centre and down the tree
takes about 40 ps more than the 350 ps budget at SS. The late leaves lie behind the root gates.
Meeting both figures needs faster trunks from the south pins to the root and a shallower tree
below the gates (design review R8); no run has tried that yet.

Global routing: 1,041,056 um of wire. Detailed routing: no router marker after the ECO round.
Utilization after routing: 55% (25,650 um2 of cells, taps and macros over the core).

Own checks on the final netlist and DEF
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Limit
   * - ``make check-slvt``
     - 6.66% of cells SLVT
     - at most 28%
   * - ``make check-outline``
     - start 47.97%, die 1.5000 times taller than wide, final 54.51%
     - 48% within 1 point, 1.5 within 1%
   * - ``make check-reset-x``
     - no control output unknown after power-on, with pll_a running and held at 0
     - none unknown
   * - ``make check-scan-shift``
     - 16 chains shifted clean, with the functional clocks running and stopped
     - no mismatch
   * - ``make check-idle-power``
     - 6.41% (standard cells, TT, final SPEF, workload's idle and full-load windows)
     - at most 15%
   * - ``make check-mode-switch-netlist``
     - pass, 852 and 476 packets, shortest clk_core phase 500.0 ps (400G) and 800.0 ps (200G)
     - no phase under 500 ps, no packet lost
   * - ``make clock-skew STAGE=6_final``
     - skew 83.7 and 84.5 ps at SS
     - 80 ps, 350 ps

Each own check was seen to fail on a bad input while it was written (a tightened limit, a chain
table with a flop missing, an idle window moved onto traffic, the RTL before 3db50bd for the
reset check).

Sign-off
--------

``signoff run signoff/saki_efe.toml -j 6`` on this layout (configuration of 0bc4dcb):

::

    PASS  placement    4 of 4       PASS  crossings   13 of 13     PASS  gatesim    22 of 22
    PASS  grid         7 of 7       PASS  rtl          7 of 7      PASS  routing     6 of 6
    PASS  equiv        6 of 6       PASS  macros      15 of 15     PASS  corners    17 of 17
    PASS  lvs          7 of 7       PASS  power        6 of 6      PASS  ir          2 of 2
    PASS  parasitics   3 of 3       PASS  coverage, bench, mutants, design, size, lock
    N/A   antenna      the kit has no antenna rules
    FAIL  structure    5 of 6       unread inputs not listed (fixed in 7f32916)
    FAIL  electrical  24 of 25      fab_in_tsa[0], fab_in_tsa[4] meet logic with no buffer
    FAIL  slack       82 of 84      hold/shift/FF and hold/capture/FF: -0.002112 ns, scan_in[10]
                                    to u_decap.u_realigner.stage_data[69]/SI
    FAIL  drc          3 of 5       rule/M6.W.2: 389, rule/V7.M7.EN.1: 64 (107 of 532 windows)

The clocks check gave no verdict: its timing sessions took 55 minutes each in high and low mode
at SS, and the run was stopped 89 minutes in, with the shift and capture sessions still running.
It stands in ``signoff/pending`` as a failure. The likely cause, not confirmed, is that
``scan_mode`` gates the clock ahead of the ports' reference pins. The run was also started
without ``--record``, so ``runs/signoff.csv`` is not written yet.

Setup met in every mode at SS and FF. Static drop was 0.78% on VDD and 0.75% on VSS, fed over
the M9 pin shapes; the bump model of the plan's power grid section is not yet given to the
check as power sources, so that figure does not test design review R9.
