Sign-off of the square derivative (release 1.2)
===============================================

The square layout is the FP4 floorplan of ``runs/floorplan_square.rst``, laid out in full from
the 1.1 synthesis at 8 threads with ``make square-eco`` (commit f2ce6a3's flow files, unchanged
since). The sign-off command ran on it once with ``--record``, alone but for the own checks and
the views:

::

    signoff run signoff/saki_efe_square.toml -j 10 --record --out build/signoff/saki_efe_square

It passed in 3,544 s and wrote the 25 figures of ``saki_efe_square`` into ``signoff.csv``:

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 31 s
    PASS  size         2 of 2 items passed, 42 s
    PASS  structure    7 of 7 items passed, 50 s
    PASS  grid         7 of 7 items passed, 59 s
    PASS  design       14 of 14 items passed, 109 s
    PASS  lvs          7 of 7 items passed, 280 s
    PASS  equiv        6 of 6 items passed, 448 s
    PASS  coverage     3 of 3 items passed, 549 s
    PASS  crossings    13 of 13 items passed, 610 s
    PASS  bench        18 of 18 items passed, 671 s
    PASS  parasitics   3 of 3 items passed, 717 s
    PASS  electrical   25 of 25 items passed, 719 s
    PASS  macros       15 of 15 items passed, 720 s
    PASS  corners      17 of 17 items passed, 722 s
    PASS  slack        84 of 84 items passed, 723 s
    PASS  power        6 of 6 items passed, 824 s
    PASS  rtl          7 of 7 items passed, 894 s
    PASS  gatesim      24 of 24 items passed, 947 s
    PASS  routing      6 of 6 items passed, 1006 s
    PASS  ir           2 of 2 items passed, 1059 s
    PASS  drc          3 of 3 items passed, 1153 s
    PASS  mutants      2 of 2 items passed, 1234 s
    PASS  exceptions   3 of 3 items passed, 3541 s
    PASS  clocks       26 of 26 items passed, 3541 s
    PASS  constrained  33 of 33 items passed, 3541 s
    PASS  sdc          41 of 41 items passed, 3544 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       1 of 1 items passed, 3 s
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS saki_efe_square: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The goals include the locked die area (49,317 um2, within 49,000 to 50,000) and height over
width (1.0012, within 0.99 to 1.01). Equivalence compared the layout's netlist with the 1.1
synthesis. The planted fault ``tall_outline`` gives the square settings the 1.0 outline and the
layout copy the 1.0 die, and ``make square-check-outline`` failed on it with the ratio line
``height 1.5000 times the width``.

Figures beside release 1.1
--------------------------

From this run's report and the own checks of the same layout. The 1.1 column is the release run
of ab8eaf3 (``runs/signoff_ab8eaf3.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (tall)
     - 1.2 (square)
   * - Worst setup, high / low / shift and capture, SS (ps)
     - +19.7 / +254.9 / -
     - +27.1 / +288.9 / +288.9
   * - Setup, high / low / shift, TT and FF (ps)
     - -
     - +165.3 and +234.3 / +341.2 and +373.7 / +341.2 and +373.7
   * - Hold, SS / TT / FF, every mode (ps)
     - +12.4 at FF
     - +36.0 / +21.1 / +6.9
   * - clk_core root gates / insertion / skew, high SS (ps)
     - 165.6 / 311.3 / 59.4
     - 152.2 / 301.5 / 48.9
   * - clk_core root gates / insertion / skew, low SS (ps)
     - 181.7 / 327.4 / 59.2
     - 169.6 / 318.9 / 48.7
   * - clk_core insertion / skew, high TT and FF (ps)
     - -
     - 231.7 / 37.1 and 195.0 / 31.9
   * - IR drop VDD / VSS, sign-off bumps
     - 8.63 mV (1.23%) / 8.94 mV (1.28%)
     - 7.57 mV (1.08%) / 8.08 mV (1.15%)
   * - IR drop VDD / VSS, worst bump shift found
     - -
     - 8.39 mV (1.20%) / 8.10 mV (1.16%)
   * - Share of the 2% left for the top
     - 0.64%
     - 0.5% (block held to 1.5%), 0.80% on this layout
   * - Idle over full load, standard cells
     - 6.16%
     - 5.99% (3.195 / 53.302 mW)
   * - SLVT share of cells
     - 9.18%
     - 6.58%
   * - Cells, buffers and ties aside / cell area
     - - / 12,899 um2
     - 70,932 / 12,838 um2
   * - Starting / final utilization
     - 47.97% / 54.27%
     - 48.03% / 54.14%
   * - Global route overflow (tracks on edges) / routed wire length
     - 116 edges (1.0) / 861,557 um
     - 218 on 209 / 842,884 um
   * - Power at the sign-off workload
     - 114.95 mW
     - 115.17 mW

The flow's own report (``6_final_timing.txt``) gives +21.5 ps of setup at high SS and +5.5 ps of
hold at FF in shift and capture, where sign-off measured +27.1 ps and +6.9 ps.

Own checks
----------

``make square-own-checks`` on the same layout passed every check: SLVT share 6.58%, outline
48.03% and 1.0012, clock skew and insertion at SS, TT and FF in both modes (table above), the
four-state reset, the scan shift through all 16 chains, the idle ratio 5.99%, the mode switch on
the netlist (852 + 848 packets at 400G and 476 + 476 at 200G, shortest phases 500.0 and
800.0 ps, no error), and the IR at the worst bump shifts. The shifts searched per rail, and the
drops that signoff's power and ir checks measured there:

::

    bump_offset: VDD sign-off position, farthest point 65.1 um from a bump
    bump_offset: worst VDD_x 24.50 0.00, farthest point 68.3 um from a bump
    bump_offset: worst VDD_y 0.00 24.50, farthest point 66.9 um from a bump
    bump_offset: worst VDD_xy 22.50 -2.50, farthest point 68.6 um from a bump
    bump_offset: VSS sign-off position, farthest point 68.6 um from a bump
    bump_offset: worst VSS_x 0.00 0.00, farthest point 68.6 um from a bump
    bump_offset: worst VSS_y 0.00 24.50, farthest point 70.4 um from a bump
    bump_offset: worst VSS_xy 0.00 -2.50, farthest point 70.4 um from a bump

.. list-table::
   :header-rows: 1

   * - Shift x, y (um)
     - VDD
     - VSS
   * - 0, 0
     - 7.57 mV (1.08%)
     - 8.08 mV (1.15%)
   * - 0, -2.5
     - 7.42 mV (1.06%)
     - 8.10 mV (1.16%)
   * - 0, +24.5
     - 8.39 mV (1.20%)
     - 7.64 mV (1.09%)
   * - +22.5, -2.5
     - 7.34 mV (1.05%)
     - 7.88 mV (1.13%)
   * - +24.5, 0
     - 7.47 mV (1.07%)
     - 7.68 mV (1.10%)

The worst VDD drop sits at a clock buffer in the east strip (198.1, 37.5 um), the worst VSS drop
at T2's clock buffer above the templates (82.7, 155.5 um). The first search of this check left
out a rail's column when its shifted start passed the pitch, so it took a shift of 24.5 um with
no VSS column at the west edge (88 um to the farthest point). The search now keeps every column
whose centre lies on the die. The share check (``scripts/ir_share.py``) was seen to fail once, on
the same reports with a share of 1.1%: ``ir_share: VDD worst 1.199% (8.39 mV), OVER the block's
1.1%``.

Released layouts
----------------

With the layout flow's call and the Makefile changed for the square variant, ``make
eco-seq-exhausted`` rebuilt the 1.0 and 1.1 layouts, and ``make check-released`` found both DEFs
equal to the released ones (1.0 sha256 592202729c259fc7..., 1.1 b0d19b91b5ad0cd8...). The check
was seen to fail on a copy of the 1.1 DEF with one comment line added:

::

    released_layouts: release 1.1, .../seq_exhausted/6_final.def has sha256 d75f45e0ac0ef807..., the released DEF b0d19b91b5ad0cd8...
    CHECK released_layouts changed equal FAIL

What is open
------------

- The global route of FP4 keeps 140 tracks of overflow around the holdback channel and 20 in the
  encap lane, which the plan asked to be zero before detailed routing. The detailed router left
  no marker, and the drc and routing checks passed (``runs/floorplan_square.rst``).
- The macros' power is the kit's typical-only Liberty plus the specified figures, so the power
  and IR figures are estimates, as for 1.0.
