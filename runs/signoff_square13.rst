Release 1.3 layout: sign-off with --record and own checks
=========================================================

The release 1.3 layout was built with ``make square-eco`` at 8 threads from the files of commit
9fc781c (the T19 arrangement of ``floorplan_square.rst``), in a build folder where the 1.1
synthesis already stood. Its routed DEF equals that of trial T19, built separately from the same
files. The final DEF has sha256 2bab3092f527edd0... The post-route ECO found no endpoint to
repair and left no router marker.

Released pins
-------------

``make release12-pins`` rebuilt release 1.2's pin stage from 7eb6894 in ``build/release-1.2``,
and ``make check-released-pins`` passed::

    released_pins: 2553 pins equal, build/release-1.2/3_2_place_iop.def is the frozen start
    CHECK released_pins equal equal PASS

Release 1.2 was also rebuilt in full from 7eb6894 (``make square-eco`` in a clean clone): its
final DEF has sha256 a5abe3c39f95ea43..., the released one, and ``scripts/pin_file.py`` on it
gives exactly ``flow/square/released_pins.tcl`` (no line differs). ``make square-check-pins``
passed on the 1.3 layout and was seen to fail on a copy of a placed layout with two pins moved by
one M4 track (``CHECK pins differ equal FAIL``).

Sign-off
--------

``signoff run signoff/saki_efe_square.toml -j 12 --record``, started 20:45 in the project's
checkout, so the lock was compared:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 52 s
    PASS  structure    7 of 7 items passed, 80 s
    PASS  grid         7 of 7 items passed, 93 s
    PASS  design       14 of 14 items passed, 178 s
    PASS  frozen       4 of 4 items passed, 209 s
    PASS  equiv        6 of 6 items passed, 228 s
    PASS  lvs          7 of 7 items passed, 439 s
    PASS  bench        18 of 18 items passed, 622 s
    PASS  parasitics   3 of 3 items passed, 752 s
    PASS  electrical   25 of 25 items passed, 754 s
    PASS  corners      17 of 17 items passed, 761 s
    PASS  slack        84 of 84 items passed, 762 s
    PASS  crossings    13 of 13 items passed, 799 s
    PASS  coverage     3 of 3 items passed, 811 s
    PASS  macros       15 of 15 items passed, 985 s
    PASS  power        6 of 6 items passed, 1071 s
    PASS  rtl          7 of 7 items passed, 1237 s
    PASS  gatesim      24 of 24 items passed, 1264 s
    PASS  routing      6 of 6 items passed, 1330 s
    PASS  ir           2 of 2 items passed, 1332 s
    PASS  drc          3 of 3 items passed, 1369 s
    PASS  mutants      2 of 2 items passed, 1436 s

    PASS  clocks       26 of 26 items passed, 3510 s
    PASS  constrained  33 of 33 items passed, 3510 s
    PASS  sdc          41 of 41 items passed, 3519 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    ERROR faults       3 of 5 items passed, 171 s
            error placed_spare: the command fails without the fault: ...
            error removed_spare_cluster: the command fails without the fault: ...
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL saki_efe_square (not signed off): 29 passed; failed: faults; not applicable:
    antenna, rebuilt, levels, record

The run took 3,690 s. Every check of the layout passed. The frozen check (ports, pins, pin order
and outline against the rebuilt 1.2 pin stage) passed, and its planted fault (``moved_pin``,
``cry_in_tvalid`` one M4 track north) and that of the pin file comparison
(``moved_released_pin``) were caught, as was the outline fault. The two spare faults failed as
configured: their commands named the faulted DEF, which a clean copy of the project does not
have. They now name it only where it exists, as the outline fault does, and the spare cluster
script makes its output folder. ``signoff run ... --only faults`` then gave:

::

    PASS  faults       5 of 5 items passed, 168 s
    SIGNOFF PARTIAL saki_efe_square (not signed off): 1 passed; not run: ...

A full run with ``SIGNOFF PASS`` on this configuration is still to come, in the release run.

The spare cells needed no entry in the configuration: equivalence with the 1.1 synthesis,
structure (no unread input, no constant output beyond those listed) and frozen passed with the
1,862 spares and their tie nets in place.

Own checks
----------

``make square-own-checks`` on the same layout (the IR check at the worst bump shifts run again on
its own after the first try was stopped to save memory):

::

    CHECK slvt_share 8.22% 28.0% PASS            (89,138 cells; 1,862 spare cells apart, all RVT)
    CHECK outline start=48.03%,ratio=1.0012,final=54.65% ... PASS
    clock_skew: passed
    CHECK reset_x 0 0 PASS
    CHECK scan_shift 0 0 PASS
    CHECK idle_power 6.01% 15.0% PASS            (3.233 / 53.762 mW)
    CHECK mode_switch_netlist 0 0 PASS
    CHECK ir_worst_offset within 1.5% PASS
    CHECK spares 18.7 20 PASS                    (133 clusters, 1,862 cells, 238.5 um2)
    CHECK pins equal equal PASS

The drops at the bump shifts that the search found worst for a rail:

.. list-table::
   :header-rows: 1

   * - Shift x, y (um)
     - VDD
     - VSS
   * - 0, 0
     - 6.97 mV (1.00%)
     - 7.61 mV (1.09%)
   * - 0, -2.5
     - 6.82 mV (0.97%)
     - 7.67 mV (1.10%)
   * - 0, +24.5
     - 6.48 mV (0.93%)
     - 7.39 mV (1.06%)
   * - +22.5, -2.5
     - 6.99 mV (1.00%)
     - 7.09 mV (1.01%)
   * - +24.5, 0
     - 6.86 mV (0.98%)
     - 7.00 mV (1.00%)

The worst drops sit at the sequence files and the clock buffers of ``u_seq_ram0`` above the rows
between the files.

The spare check was seen to fail on a copy of the layout without the cluster nearest the
south-west corner (``tests/cases/faults/spare_cluster.sh ... 2.2,3.3``)::

    spare_cluster: removed cluster 000, 14 cells, 31 net connections, 2 nets dropped
    spare_check: tiehi farthest 35.7 um, PHY_EDGE_ROW_0_Left_799 at centre (2.214, 3.375), OVER 20 um
    CHECK spares 35.7 20 FAIL

Release 1.3 beside release 1.2
------------------------------

1.2 is the release run of 7eb6894 (``signoff_7eb6894.rst``, ``signoff_square.rst``). The 1.3
timing figures are from the flow's final report (``6_final_timing.txt``, data endpoints), which
read 5 to 6 ps below sign-off's on 1.2; sign-off's slack check passed every item.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
   * - Setup, high SS / high FF (ps)
     - +27.1 / +234.3
     - +19.3 / +233.5
   * - Setup, low SS / low FF (ps)
     - +288.9 / +373.7
     - +297.3 / +377.4
   * - Setup, shift and capture SS / FF (ps)
     - +288.9 / +373.7
     - +130.2 / +278.3
   * - Hold, SS / FF, every mode (ps)
     - +36.0 / +6.9
     - +35.8 / +9.2
   * - clk_core root gates / insertion / skew, high SS (ps)
     - 152.2 / 301.5 / 48.9
     - 153.0 / 304.9 / 50.7
   * - clk_core root gates / insertion / skew, low SS (ps)
     - 169.6 / 318.9 / 48.7
     - 168.5 / 320.4 / 50.5
   * - clk_core insertion / skew, high TT and FF (ps)
     - 231.7 / 37.1 and 195.0 / 31.9
     - 233.6 / 39.4 and 197.4 / 36.4
   * - clk_core insertion / skew, low TT and FF (ps)
     - \-
     - 246.2 / 39.2 and 208.5 / 36.1
   * - IR drop VDD / VSS, worst bump shift found
     - 8.39 mV (1.20%) / 8.10 mV (1.16%)
     - 6.99 mV (1.00%) / 7.67 mV (1.10%)
   * - Share of the 2% left for the top
     - 0.5% budgeted, 0.80% on the layout
     - 0.5% budgeted, 0.90% on the layout
   * - Idle over full load, standard cells
     - 5.99%
     - 6.01%
   * - SLVT share of the design's cells
     - 6.58%
     - 8.22%
   * - Standard cells, fill and taps aside: design / spares
     - \- / none
     - 89,138 / 1,862
   * - Starting / final utilization
     - 48.03% / 54.14%
     - 48.03% / 54.65% (spares included)
   * - Global route overflow (tracks): holdback / sequence files / encap lane / rest
     - 218 in all; 140 / 46 / 20 / 12
     - 63 in all; 1 / 35 / 26 / 1
   * - Wire length, global route / routed (um)
     - 1,024,925 / 842,884
     - 999,314 / 820,014

Not run in this record: the release command (``make signoff SIGNOFF_FLAGS=--release`` from a
clean clone beside the checkout), which also rebuilds the 1.0 and 1.1 layouts and signs off all
three, and ``make views RELEASE=1.3``.
