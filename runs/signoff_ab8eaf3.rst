Release run of ab8eaf3 (release 1.1)
=====================================

Release 1.1 is commit ab8eaf3: the frozen 1.0 RTL and layout scripts of release 1.0 (1f853d9),
the patch ``eco/seq_exhausted.patch``, the ECO stage that applies it to the routed 1.0 database,
the sign-off configuration ``signoff/saki_efe_seq_exhausted.toml`` with its goals, and the full
release 1.1 record in ``signoff.csv``. The run was made from a clean clone of that commit with an
empty build folder, alone on the machine:

::

    make signoff SIGNOFF_FLAGS=--release

It rebuilt the 1.0 layout from the RTL (synthesis to GDS at 8 threads), applied the release 1.1
ECO to it, wrote the bump feed points again (unchanged), ran ``signoff run
signoff/saki_efe.toml`` and ``signoff run signoff/saki_efe_seq_exhausted.toml`` side by side at
six jobs each with ``--release``, and then the own checks on both layouts. It started at 20:06
UTC and passed at 22:10 (7,477 s): the flow and the ECO took 15 minutes, the two sign-off runs
1 h 40 min, and the own checks 10 minutes.

Both layouts are those of the earlier builds, byte for byte: the 1.0 final DEF has sha256
592202729c259fc7..., as in the release 1.0 run, and the 1.1 final DEF b0d19b91b5ad0cd8..., as in
the ECO builds of a34951b and c80b538 (``eco_seq_exhausted.rst``).

The command ended with:

::

    SIGNOFF PASS saki_efe: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS saki_efe_seq_exhausted: 30 passed; not applicable: antenna, rebuilt, levels, faults
    own checks passed        (1.0 layout)
    own checks passed        (1.1 layout)
    make signoff passed

The release 1.1 configuration lists no planted fault, so its ``faults`` check is not applicable;
the seven planted faults of the own checks run in the 1.0 configuration, whose checks are the same
scripts.

Verdicts
--------

Release 1.0 (``signoff/saki_efe.toml``), seconds from the start of the run:

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 51 s
    PASS  size         2 of 2 items passed, 56 s
    PASS  structure    7 of 7 items passed, 71 s
    PASS  grid         7 of 7 items passed, 88 s
    PASS  design       14 of 14 items passed, 104 s
    PASS  lvs          7 of 7 items passed, 331 s
    PASS  equiv        6 of 6 items passed, 626 s
    PASS  coverage     3 of 3 items passed, 1003 s
    PASS  electrical   25 of 25 items passed, 1037 s
    PASS  parasitics   3 of 3 items passed, 1040 s
    PASS  corners      17 of 17 items passed, 1043 s
    PASS  slack        84 of 84 items passed, 1044 s
    PASS  bench        18 of 18 items passed, 1132 s
    PASS  crossings    13 of 13 items passed, 1224 s
    PASS  power        6 of 6 items passed, 1290 s
    PASS  macros       15 of 15 items passed, 1459 s
    PASS  ir           2 of 2 items passed, 1625 s
    PASS  rtl          7 of 7 items passed, 1785 s
    PASS  routing      6 of 6 items passed, 1919 s
    PASS  gatesim      24 of 24 items passed, 2080 s
    PASS  drc          3 of 3 items passed, 2231 s
    PASS  mutants      2 of 2 items passed, 2342 s
    PASS  exceptions   3 of 3 items passed, 5691 s
    PASS  clocks       26 of 26 items passed, 5692 s
    PASS  constrained  33 of 33 items passed, 5693 s
    PASS  sdc          41 of 41 items passed, 5695 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       7 of 7 items passed, 223 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS saki_efe: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Release 1.1 (``signoff/saki_efe_seq_exhausted.toml``):

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 65 s
    PASS  size         2 of 2 items passed, 75 s
    PASS  structure    7 of 7 items passed, 91 s
    PASS  grid         7 of 7 items passed, 92 s
    PASS  design       14 of 14 items passed, 173 s
    PASS  frozen       6 of 6 items passed, 340 s
            note: placement: frozen.except allows 247 changes
    PASS  equiv        6 of 6 items passed, 540 s
    PASS  lvs          7 of 7 items passed, 545 s
    PASS  crossings    13 of 13 items passed, 594 s
    PASS  bench        18 of 18 items passed, 1357 s
    PASS  coverage     3 of 3 items passed, 1381 s
    PASS  parasitics   3 of 3 items passed, 1547 s
    PASS  electrical   25 of 25 items passed, 1547 s
    PASS  slack        84 of 84 items passed, 1556 s
    PASS  corners      17 of 17 items passed, 1556 s
    PASS  macros       15 of 15 items passed, 1573 s
    PASS  rtl          7 of 7 items passed, 1614 s
    PASS  power        6 of 6 items passed, 1658 s
    PASS  ir           2 of 2 items passed, 1898 s
    PASS  routing      6 of 6 items passed, 2003 s
    PASS  gatesim      24 of 24 items passed, 2008 s
    PASS  drc          3 of 3 items passed, 2342 s
    PASS  mutants      2 of 2 items passed, 2427 s
    PASS  constrained  33 of 33 items passed, 5987 s
    PASS  clocks       26 of 26 items passed, 5988 s
    PASS  exceptions   3 of 3 items passed, 5988 s
    PASS  sdc          41 of 41 items passed, 5991 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS saki_efe_seq_exhausted: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check kept ports, pins, pin order and outline with no change, and placement with the
247 removed 1.0 cells that its ``except`` list names and no other change. The goals measured 459
cells added (at most 480), 0 moved (at most 0) and 1,417 nets routed again (at most 1,500). The
record check found every one of the 26 release 1.1 figures in ``signoff.csv`` and within its
tolerance.

Own checks
----------

Both layouts, as printed by the run (the clock skew table shows the SS rows; TT and FF passed as
well):

.. list-table::
   :header-rows: 1

   * - Check
     - 1.0 layout
     - 1.1 layout
   * - SLVT share (at most 28%)
     - 9.20%, pass
     - 9.18%, pass
   * - Outline: starting utilization, aspect ratio, final utilization
     - 47.97%, 1.5000, 54.23%, pass
     - 47.97%, 1.5000, 54.27%, pass
   * - clk_core root gate / min / max / skew, high SS (ps)
     - 165.6 / 251.9 / 311.3 / 59.4, pass
     - 165.6 / 251.9 / 311.3 / 59.4, pass
   * - clk_core root gate / min / max / skew, low SS (ps)
     - 181.7 / 268.2 / 327.4 / 59.2, pass
     - 181.7 / 268.2 / 327.4 / 59.2, pass
   * - Four-state reset, pll_a running and held at 0
     - no unknown control output, pass
     - no unknown control output, pass
   * - Scan shift through every chain
     - pass
     - pass
   * - Idle over full load, standard cells (at most 15%)
     - 6.16%, pass
     - 6.16%, pass
   * - Mode switch on the netlist, 400G / 200G
     - 852 + 848 and 476 + 476 packets, 0 errors, shortest phase 500.0 / 800.0 ps, pass
     - 852 + 848 and 476 + 476 packets, 0 errors, shortest phase 500.0 / 800.0 ps, pass

Figures
-------

Sign-off figures of this run (``figures:`` lines of both logs):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 layout
     - 1.1 layout
   * - Worst setup / hold over all modes and corners (ps)
     - +19.7 / +12.4
     - +19.7 / +12.4
   * - Worst setup, low mode, SS (ps)
     - +268.3 (``ahb_hrdata[15]`` from ``addr_q[2]``)
     - +254.9 (``ahb_hrdata[15]`` from ``addr_q[3]``)
   * - IR drop, VDD / VSS
     - 8.63 mV (1.23%) / 8.94 mV (1.28%)
     - 8.63 mV (1.23%) / 8.94 mV (1.28%)
   * - Power at the workload
     - 114.92 mW
     - 114.95 mW
   * - Cell area
     - 12,878 um2
     - 12,899 um2
   * - Wire length
     - 855,370 um
     - 861,557 um
   * - Synthesis cells
     - 71,778
     - 71,104 (synthesis of the patched RTL, which the equivalence check compares)
   * - Timed endpoints / exceptions / excepted endpoints
     - 143,416 / 37 / 4,172
     - 143,472 / 37 / 4,172
   * - Coverage, lines / branches
     - 99.85% / 99.44%
     - 99.85% / 99.45%
   * - Mutants, all modules / control (seed 1)
     - 26 of 30 (86.7%) / 20 of 20 (100%)
     - 26 of 30 (86.7%) / 20 of 20 (100%)

These equal the figures of the partial sign-off runs on the ECO build of c80b538 and of the
release 1.0 run, which ``eco_seq_exhausted.rst`` sets side by side by mode and corner. The
mutants' survivors are those of the first draw that ``mutants.rst`` lists for both benches.

Hand-off views
--------------

``make views RELEASE=1.1`` ran afterwards in the same build folder and wrote the 1.1 views into
``build/flow/views-1.1``:

::

    view high:sdc saki_efe_high.sdc PASS, 0 warnings, 0 errors, 7 clocks
    view high:slow saki_efe_high_slow.lib PASS, 0 warnings, 0 errors, 2553 pins
    view high:fast saki_efe_high_fast.lib PASS, 0 warnings, 0 errors, 2553 pins
    view low:sdc saki_efe_low.sdc PASS, 0 warnings, 0 errors, 7 clocks
    view low:slow saki_efe_low_slow.lib PASS, 0 warnings, 0 errors, 2553 pins
    view low:fast saki_efe_low_fast.lib PASS, 0 warnings, 0 errors, 2553 pins
    view shift:sdc saki_efe_shift.sdc PASS, 0 warnings, 0 errors, 6 clocks
    view shift:slow saki_efe_shift_slow.lib PASS, 0 warnings, 0 errors, 2553 pins
    view shift:fast saki_efe_shift_fast.lib PASS, 0 warnings, 0 errors, 2553 pins
    view capture:sdc saki_efe_capture.sdc PASS, 0 warnings, 0 errors, 6 clocks
    view capture:slow saki_efe_capture_slow.lib PASS, 0 warnings, 0 errors, 2553 pins
    view capture:fast saki_efe_capture_fast.lib PASS, 0 warnings, 0 errors, 2553 pins

It took 2 minutes. The SDC read-back proves that every object of each SDC matches the 1.1
netlist, and each model was read back with ``read_liberty``. The LEF, GDS and SPEF are copied or
written and not read back, as for release 1.0.

Not run or not shown
--------------------

- The release run draws its sampled checks once (seed 1): the DRC deck on 107 of the 532
  windows, 30 and 20 mutants, and 16 of the rtl check's compare points on random cycles. The
  further draws on the 1.1 bench are in ``mutants.rst``.
- Signal integrity, electromigration, dynamic drop and ATPG, as for release 1.0.
- The E2 flag rule changes no output, so no port check sees it; the RTL's flag assertion and the
  Murphi model cover it (``mutants.rst``).
