Release 1.3 with the fixes, and the fixes ECO: sign-off
=======================================================

Release 1.3 is laid out again from the synthesis of the fixes ECO's RTL (release 1.1 with
``eco/fixes.patch``), with release 1.3's settings, floorplan, spares and released pins
unchanged. The fixes ECO on the routed release 1.1 layout is built by ``make eco-fixes``
(``runs/eco_fixes.rst``).

Release 1.3 layout
------------------

``make square-eco`` (flow's report): setup +13.4 ps (high, SS), hold +5.3 ps (FF, shift), 58
tracks of global route overflow on 56 edges, no router marker, 97,733 cells.
``signoff run signoff/saki_efe_square.toml -j 6 --record`` on that layout, started 08:20 beside
other runs, with the lock compared::

    PASS  frozen       4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        84 of 84 items passed
    PASS  bench        18 of 18 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  faults       5 of 5 items passed
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=13088 wire_length_um=8.226e+05 power_mw=115.24
      setup_slack_ns=0.01729 hold_slack_ns=0.004233 ...
    SIGNOFF PASS saki_efe_square: 30 passed; not applicable: antenna, rebuilt, levels, record

The bench includes the three runs of the fixes. Not run on this layout: the own checks (``make
square-own-checks``: SLVT share, outline, skew and insertion, four-state reset, scan shift, idle
power, mode switch on the netlist, IR at the worst bump shifts, spares, pins), the hand-off views
and the release command.

Fixes ECO
---------

The ECO layout is not signed off. Its sign-off runs were stopped at the equivalence check:

- The first layout failed with 125 registers that differed, caused by the chain step
  (``runs/eco_fixes.rst``).
- After that mend (final DEF sha256 e53bdbffb091..., setup +2.3 ps in the flow's report), 7
  registers still differed: ``length_outer[0][2]``, ``[0][4]``, ``[2][3]`` and ``[3][4]`` of the
  header builder, ``tready_q`` and ``first_possible_q`` of the encap ingress and
  ``u_idle_ctrl.drained_q``. The patch's random values did not show that their next state
  changes: the length saturation and the new pacing terms act only on rare values.
  ``make eco-fixes-force`` wrote them to ``eco/fixes.force``, whose registers the patch now copies
  whole (190 changed inputs and 947 copied cells, by the patch script alone). The layout with
  that list had not finished building when this record was written, so its equivalence, timing
  and the rest of sign-off are not known, and the own checks (``make fixes-own-checks``) have not
  passed on any fixes layout: on the first one the workload and the mode-switch bench failed on
  its netlist, from the same fault as its equivalence.
