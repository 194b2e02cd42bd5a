Release run of 1f853d9 (release 1.0)
=====================================

Release 1.0 is commit 1f853d9: the frozen RTL of 3db50bd, the flow of the 3d42cf3 layout with the
outline fixed and the thread count pinned, the bench with its twelfth run, and the faults planted
in the own checks. The run was made from a clean clone of that commit with an empty build folder:

::

    make signoff SIGNOFF_FLAGS=--release

It rebuilt the layout from the RTL (synthesis to the ECO's GDS at 8 threads), wrote the bump
feed points again (unchanged), ran ``signoff run signoff/saki_efe.toml -j 8 --release`` and then
the own checks. It started at 03:56 UTC and passed at 06:05 (7,755 s): the flow took 11 minutes,
the sign-off command 1 h 52 min, and the own checks 6 minutes. The own checks printed:

::

    CHECK slvt_share 9.20% 28.0% PASS
    CHECK outline start=47.97%,ratio=1.5000,final=54.23% 48.0+-1.0%,1.5+-1.0% PASS
    high  SS          165.6      251.9      311.3     59.4  pass
    low   SS          181.7      268.2      327.4     59.2  pass
    clock_skew: passed
    CHECK reset_x 0 0 PASS
    CHECK scan_shift 0 0 PASS
    CHECK idle_power 6.16% 15.0% PASS
    [mode_switch 400g] 852 encap and 848 decap packets checked, shortest clk_core phase 500.0 ps, 0 errors
    [mode_switch 200g] 476 encap and 476 decap packets checked, shortest clk_core phase 800.0 ps, 0 errors
    CHECK mode_switch_netlist 0 0 PASS
    own checks passed
    make signoff passed

The same command on cd222a1, the commit before the twelfth bench run, also passed (SIGNOFF PASS,
30 checks passed, 4 not applicable, own checks passed, 9,000 s while other runs used the
machine). A plain ``make signoff`` on e2dc762 was stopped during its sign-off run once the
release runs had started, after its flow had built the same layout.

Verdict
-------

::

        SIGNOFF_MODE=$mode CORNER_NAME=$corner PARASITICS=placement ODB=build/flow/orfs/results/asap7/saki_efe/base/4_cts.odb \
        SIGNOFF_MODE=$mode CORNER_NAME=$corner PARASITICS=extract ODB=build/flow/orfs/results/asap7/saki_efe/base/6_final.odb \
        SIGNOFF_MODE=$mode CORNER_NAME=$corner PARASITICS=extract ODB=build/flow/orfs/results/asap7/saki_efe/base/6_final.odb \
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 52 s
    PASS  size         2 of 2 items passed, 55 s
    PASS  structure    7 of 7 items passed, 68 s
    PASS  grid         7 of 7 items passed, 89 s
    PASS  design       14 of 14 items passed, 101 s
    PASS  crossings    13 of 13 items passed, 226 s
    PASS  equiv        6 of 6 items passed, 235 s
    PASS  lvs          7 of 7 items passed, 426 s
    PASS  bench        18 of 18 items passed, 747 s
    PASS  coverage     3 of 3 items passed, 855 s
    PASS  macros       15 of 15 items passed, 996 s
    PASS  power        6 of 6 items passed, 1082 s
    PASS  parasitics   3 of 3 items passed, 1198 s
    PASS  electrical   25 of 25 items passed, 1199 s
    PASS  rtl          7 of 7 items passed, 1206 s
    PASS  corners      17 of 17 items passed, 1208 s
    PASS  slack        84 of 84 items passed, 1208 s
    PASS  ir           2 of 2 items passed, 1451 s
    PASS  gatesim      24 of 24 items passed, 1626 s
    PASS  routing      6 of 6 items passed, 1758 s
    PASS  drc          3 of 3 items passed, 2082 s
    PASS  mutants      2 of 2 items passed, 2178 s
    PASS  exceptions   3 of 3 items passed, 6390 s
    PASS  clocks       26 of 26 items passed, 6390 s
    PASS  constrained  33 of 33 items passed, 6391 s
    PASS  sdc          41 of 41 items passed, 6395 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       7 of 7 items passed, 308 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS saki_efe: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Figures against 3d42cf3
-----------------------

The layout is the one signed off on 3d42cf3, byte for byte (``closure_1f853d9.rst``), so the
figures repeat. The record check compared the run with ``signoff.csv`` and passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - 3d42cf3 run
     - release run
   * - Setup / hold, high, SS (ps)
     - +19.7 / +33.1
     - +19.7 / +33.1
   * - Setup / hold, high, FF (ps)
     - +232.9 / +12.4
     - +232.9 / +12.4
   * - Setup / hold, low, SS (ps)
     - +268.3 / +33.1
     - +268.3 / +33.1
   * - Setup / hold, low, FF (ps)
     - +398.1 / +12.4
     - +398.1 / +12.4
   * - Setup / hold, shift, SS (ps)
     - +314.9 / +33.1
     - +314.9 / +33.1
   * - Setup / hold, shift, FF (ps)
     - +381.9 / +12.4
     - +381.9 / +12.4
   * - Setup / hold, capture, SS (ps)
     - +314.9 / +33.1
     - +314.9 / +33.1
   * - Setup / hold, capture, FF (ps)
     - +381.9 / +12.4
     - +381.9 / +12.4
   * - clk_core skew / insertion, high SS (ps)
     - 59.4 / 311.3
     - 59.4 / 311.3
   * - clk_core skew / insertion, low SS (ps)
     - 59.2 / 327.4
     - 59.2 / 327.4
   * - Root gate output, high / low SS (ps)
     - 165.6 / 181.7
     - 165.6 / 181.7
   * - IR drop, VDD / VSS
     - 1.23% / 1.28%
     - 1.23% / 1.28%
   * - Power at the workload
     - 114.9 mW
     - 114.9 mW
   * - Idle over full load, standard cells
     - 6.16%
     - 6.16%
   * - SLVT share
     - 9.20%
     - 9.20%
   * - Starting / final utilization
     - 47.97% / 54.23%
     - 47.97% / 54.23%
   * - Mutants, all / control (seed 1)
     - 86.7% / 100%
     - 86.7% / 100%
   * - Coverage, lines / branches
     - 99.85% / 99.16%
     - 99.85% / 99.44%

Every sign-off figure of the release run equals that of the 3d42cf3 run but the branch coverage,
which the twelfth bench run raised. The skew, insertion, root gate, idle and SLVT figures are the
own checks' of the release run, and those of the 3d42cf3 column come from the same scripts on
that layout.

Planted faults
--------------

Each own check has a fault planted in a copy of the project (``tests/cases/faults/``). The
release run plants all seven, the two slow ones (clock skew, idle power) only with ``--release``.

.. list-table::
   :header-rows: 1

   * - Fault
     - Bad input
     - Check, and what it printed
   * - ``slvt_everywhere``
     - final DEF with every logic cell on its SLVT master
     - ``make check-slvt``: ``CHECK slvt_share 100.00%``
   * - ``square_outline``
     - patch: a square 222.48 um die in the floorplan settings, layout not rebuilt
     - ``make check-outline``: ``flow/config.mk gives (0 0 222.480 222.480)``
   * - ``encap_tree_rvt`` (release)
     - final DEF with the 157 buffers of the encap tree on RVT masters
     - ``make check-clock-skew``: ``cases miss a limit``
   * - ``error_first_open``
     - netlist with the D pin of ``u_ahb_regs.error_first_q`` left open
     - ``make check-reset-x``: ``unknown ahb_hreadyout ahb_hresp``
   * - ``scan_in_crossed``
     - netlist in which chain 5 reads ``scan_in[6]``
     - ``make check-scan-shift``: ``ERROR: chain 5,``
   * - ``encap_gate_held_on`` (release)
     - netlist with the encap root gate's enable register tied on
     - ``make check-idle-power``: ``a root gate toggles in the idle window``
   * - ``core_mux_both_clocks``
     - netlist in which the core clock mux always passes ``pll_a``
     - ``make check-mode-switch-netlist``: ``mode switch 400g: FAIL``

The faults check passed with all seven caught (308 s). Each command also passed on a clean copy
first, as the check requires.

Further draws of the sampled checks
-----------------------------------

The mutants, the DRC windows and the rtl check's random cycles are drawn at random. Besides the
release run's own draw (seed 1), we ran ``signoff run signoff/saki_efe.toml --only
mutants,drc,rtl --seed 2`` and ``--seed 3`` on the same layout, each into its own folder.

.. list-table::
   :header-rows: 1

   * - Draw
     - mutants, all modules / control
     - drc (107 of 532 windows)
     - rtl (16 compare points on 20,000 random cycles)
   * - seed 1, release run
     - 26 of 30 (86.7%) / 20 of 20 (100%)
     - pass, 52,716 markers in 15 rules that stock blocks break too
     - pass
   * - seed 2, bench of cd222a1
     - 24 of 30 (80%), FAIL / 18 of 20 (90%)
     - pass, 54,476 markers in 14 rules that stock blocks break too
     - pass
   * - seed 2, bench of 1f853d9 (mutants only)
     - 26 of 30 (86.7%) / 19 of 20 (95%)
     - \-
     - \-
   * - seed 3, bench of cd222a1
     - 24 of 30 (80%), FAIL / 15 of 20 (75%)
     - pass, 54,444 markers in 15 rules that stock blocks break too
     - pass
   * - seed 3, bench of 1f853d9 (mutants only)
     - 28 of 30 (93.3%) / 16 of 20 (80%)
     - \-
     - \-

Both first draws failed the mutants check over all modules. Their survivors got tests in a
twelfth bench run, ``corner_cases``, or are argued as equivalent or free in the specification
(``mutants.rst``). No DRC window of either draw holds a marker in a judged rule, so nothing in
the flow needed a fix.

Hand-off views
--------------

``make views`` in the release run's build folder wrote the GDS, abstract LEF, netlist, SPEF, an
SDC for high, low, shift and capture and a Liberty model for each mode at SS and FF, and read
each back:

::

    view high:sdc saki_efe_high.sdc PASS, 0 warnings, 0 errors, 7 clocks
    view low:sdc saki_efe_low.sdc PASS, 0 warnings, 0 errors, 7 clocks
    view shift:sdc saki_efe_shift.sdc PASS, 0 warnings, 0 errors, 6 clocks
    view capture:sdc saki_efe_capture.sdc PASS, 0 warnings, 0 errors, 6 clocks
    view capture:slow saki_efe_capture_slow.lib PASS, 0 warnings, 0 errors, 2553 pins
    view capture:fast saki_efe_capture_fast.lib PASS, 0 warnings, 0 errors, 2553 pins

The six other models passed in the same way. The SDC read-back proves that every object of each
SDC matches the netlist. It does not compare the constraints with the project's SDC, and the LEF,
GDS and SPEF are not read back.

IR drop at the worst bump offset
--------------------------------

``make ir-offset`` shifts the bump array 2.5 um south, which leaves the north edge, where the
sequence-number macros sit, 49.7 um from the top bump row (47.2 um in the sign-off model), and
runs the power and ir checks alone. It ran on the same layout (build of e2dc762 in the working
folder, DEF sha256 5922027...):

.. list-table::
   :header-rows: 1

   * - Rail
     - sign-off bump model
     - shifted 2.5 um south
   * - VDD
     - 8.63 mV (1.23%)
     - 9.18 mV (1.31%)
   * - VSS
     - 8.94 mV (1.28%)
     - 9.51 mV (1.36%)

Both worst points lie at the sequence-number macro ``u_encap.u_seq_pipe.u_seq_ram0``. The block
holds its share of the 2% at both offsets. Shifts east or west were not run.

Not run or not shown
--------------------

- The DRC deck ran on 107 of the 532 windows in each of three draws.
- The rtl check's 16 compare points on random cycles, and the macros' typical-only models.
- Signal integrity, electromigration, dynamic drop and ATPG.
- A comparison of the timing models with the block's own timing.
