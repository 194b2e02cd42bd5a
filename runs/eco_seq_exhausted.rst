Release 1.1 ECO: sequence number exhaustion
===========================================

Release 1.1 stops each SA's sequence number at 2^64 - 1 and tags every later packet of that SA
with code 11 (``doc/plan.rst``, Release 1.1). The change is made on the routed 1.0 layout, the
database that ``make eco`` builds, and not by a new run from synthesis to route.

How the ECO is made
-------------------

``make eco-seq-exhausted`` applies ``eco/seq_exhausted.patch`` to a copy of the frozen RTL, bench
and reference model, and synthesizes the patched RTL with the project's script. It then runs, on
the 1.0 database:

1. ``scripts/eco_patch.py`` compares the 1.0 netlist with the new synthesis. Every register
   input, macro input and output port is simulated in both netlists on the same random values of
   their common registers, ports and macro outputs (19,456 values, some biased towards 1 or 0).
   An input whose values differ has changed. The new netlist's logic in front of each changed
   input is copied into the database, and a net of the 1.0 netlist with the same values is
   reused in place of copying further back. 1.0 cells left without loads are removed.
2. ``flow/eco_seq_exhausted.tcl`` makes the new registers and copied cells, places each at the
   centre of the cells it connects to, buffers nets with more than 24 new loads, clocks each new
   register from the leaf of the nearest scan register of its unit, puts it after that register in
   its chain, legalizes with every 1.0 cell locked, and writes the new chain table.
3. The 1.0 timing ECO (``flow/eco.tcl``) runs twice. The first pass routes the nets that the patch
   left open. The second repairs setup and hold on their extracted wires and routes again.
4. ``flow/eco_electrical.tcl`` repairs slew and capacitance on the extracted wires, and the
   finishing stage writes the GDS of the flow variant ``seq_exhausted``.

.. list-table:: The patch (ECO layout of commit a34951b; rebuilt on c80b538 with the same DEF)
   :header-rows: 1

   * - Step
     - Result
   * - Inputs whose next state changed
     - 86: ``write_value[63:0]`` and ``write_ones`` of ``seq_pipe``, ``extra_exception``,
       ``skid_exception`` and ``cry_out_texc`` of ``trailer_add`` (12), the new registers' 7
       inputs, and the output ports ``ahb_hrdata[4]`` (ID) and ``ahb_irq``
   * - New registers
     - 7: ``write_full``, ``write_exhausted``, ``done_full`` and ``context_seq_exhausted[3:0]``
   * - Cells copied, 1.0 cells removed
     - 428 and 247
   * - Buffers on nets with many new loads
     - 22
   * - Nets touched by the patch
     - 1,341, of which 631 lost their wires
   * - First timing pass
     - shift hold -7.5 ps on a new chain link, one delay cell; routed with no marker
   * - Second timing pass
     - high SS setup -101.9 ps before repair on the extracted wires, repaired by resizing; 38
       nets routed again, no marker
   * - Slew and capacitance
     - 6 pins over the 320 ps limit in capture mode at SS: the copied driver of the
       ``ahb_hrdata[4]`` port buffer (421.8 ps at its output), the buffer's input, and a 1.0
       gate with new loads (337.3 ps) with its three loads; 2 cells resized, 1 buffer, 9 nets
       routed again, none left
   * - Cells
     - 98,204 in the 1.0 layout, 98,415 after the timing passes (fill cells left out)

No 1.0 cell moved, so the ``[frozen]`` table keeps placement besides ports, pins, pin order and
outline, with the removed cells listed in ``signoff/saki_efe_seq_exhausted.removed.toml``. The
clock tree was not rebuilt: the seven new registers hang on existing leaves, and the skew check
of the ECO's layout gives the 1.0 figures.

Two builds of the ECO from the same 1.0 database and synthesis, before the slew step was added,
gave the same final DEF. The final ECO was built twice from empty build folders, on a34951b and
on c80b538 (``make eco-seq-exhausted``, 20 minutes at 8 threads from synthesis of the 1.0 RTL),
and both gave the same final DEF (sha256 b0d19b91b5ad0cd8...); the 1.0 DEF of that build is the
release 1.0 layout (sha256 592202729c259fc7...).

What failed on the way
----------------------

- The first RTL took the written value's ``full`` as the AND of its 64 bits after the
  saturation select. On the routed ECO layout the loop from ``write_full`` back to itself missed
  setup by 89.1 ps at SS in high mode::

      Startpoint: u_encap.u_seq_pipe.read_hit_written$_DFFE_PP_
      Endpoint: u_encap.u_seq_pipe.write_full$_DFFE_PP_
        1107.2 ^ eco_seq_165/Y (OA332x1_ASAP7_75t_L)      saturation select
        1321.8 ^ eco_seq_376/Y (AND5x1_ASAP7_75t_SL)      fourth AND5 of the 64-bit AND
        1347.3   data arrival time
         -89.1   slack (VIOLATED)

  ``full`` of an increment is now found beside the incrementer, from the current value
  (``doc/design_review.rst``, E11).
- The same layout failed equivalence on ``cry_out_texc[2]`` and ``skid_exception[2]``, whose
  change shows only when an exhausted packet has a bad inner version and leaves on its last beat.
  The 4,096 random values of the first script missed it. The script now draws 19,456, and the
  equivalence check passes.
- The first ECO with only one timing pass closed at 18.2 ps because the copied nets were still
  unrouted when it repaired. Routed, the read-data path of the loop missed by 71.0 ps. The second
  pass on extracted wires was added.
- The patch script iterated over a Python set of pin names, so two runs gave different patches.
  The pins are sorted now, and two runs with different hash seeds give the same patch.
- The first full layout of the final RTL failed sign-off's electrical check in every mode at SS,
  with the ``ahb_hrdata[4]`` port buffer's input at 395.6 ps and its copied driver at 380.9 ps,
  because the timing passes repair only setup and hold. The slew step was added.

Sequence loop
-------------

``make eco-loop`` times the loop at SS in high mode on the extracted wires of each layout
(``flow/loop_timing.tcl``).

.. list-table::
   :header-rows: 1

   * - Path
     - 1.0 layout
     - ECO layout
   * - Macro read data into the write stage
     - +257.3 ps (``write_value[23]``)
     - +18.7 ps (``write_value[31]``)
   * - Pipeline registers into the write stage
     - +271.5 ps (``write_value[23]``)
     - +121.1 ps (``write_full``)
   * - Into ``write_ones``
     - +269.4 ps
     - +140.2 ps
   * - Into ``write_full``
     - (no such register)
     - +121.1 ps
   * - Into ``write_exhausted``
     - (no such register)
     - +336.8 ps

The read-data path now runs through the 64-bit all-ones detection of the file word and the
saturation select, as E4 foresaw. The second timing pass repairs it to its 15 ps margin.

Sign-off of the ECO layout
--------------------------

The release 1.1 configuration (``signoff/saki_efe_seq_exhausted.toml``) was run on the ECO layout
of the c80b538 build in four parts side by side, each with ``--record`` and its own folder, to
write the release 1.1 rows of ``signoff.csv``:

::

    signoff run signoff/saki_efe_seq_exhausted.toml -j 4 --only function --record
    signoff run signoff/saki_efe_seq_exhausted.toml -j 4 --record \
        --only logic,layout,decks,corners,parasitics,slack,electrical
    signoff run signoff/saki_efe_seq_exhausted.toml -j 3 --only clocks,sdc --record
    signoff run signoff/saki_efe_seq_exhausted.toml -j 3 --only constrained,exceptions --record

They printed, in that order:

::

    PASS  design       14 of 14 items passed, 34 s
    PASS  coverage     3 of 3 items passed, 783 s
    PASS  bench        18 of 18 items passed, 794 s
    PASS  gatesim      24 of 24 items passed, 884 s
    PASS  mutants      2 of 2 items passed, 1053 s

    PASS  size         2 of 2 items passed, 69 s
    PASS  placement    4 of 4 items passed, 71 s
    PASS  structure    7 of 7 items passed, 86 s
    PASS  grid         7 of 7 items passed, 97 s
    PASS  frozen       6 of 6 items passed, 302 s
    PASS  lvs          7 of 7 items passed, 456 s
    PASS  crossings    13 of 13 items passed, 561 s
    PASS  equiv        6 of 6 items passed, 873 s
    PASS  power        6 of 6 items passed, 1170 s
    PASS  ir           2 of 2 items passed, 1546 s
    PASS  parasitics   3 of 3 items passed, 1639 s
    PASS  electrical   25 of 25 items passed, 1639 s
    PASS  slack        84 of 84 items passed, 1647 s
    PASS  corners      17 of 17 items passed, 1647 s
    PASS  macros       15 of 15 items passed, 1711 s
    PASS  rtl          7 of 7 items passed, 1834 s
    PASS  routing      6 of 6 items passed, 1876 s
    PASS  drc          3 of 3 items passed, 2556 s

    PASS  clocks       26 of 26 items passed, 13343 s
    PASS  sdc          41 of 41 items passed, 13346 s
    ERROR record       0 of 1 items passed, 0 s   (the checks that ran gave no figure)

    PASS  exceptions   3 of 3 items passed, 13286 s
    PASS  constrained  33 of 33 items passed, 13287 s

The run of clocks and sdc gave no figure to record, so its record check has nothing to write and
fails; the four figures of the timing audit (timed endpoints, exceptions, excepted endpoints,
longest bounded delay) come from the run of constrained and exceptions. The two timing runs took
3 h 42 min because each ran the audit of one mode at a time at three jobs, beside the other runs.

The frozen check found no change of ports, pins, pin order, outline or placement, with the 247
removed cells as its only allowed changes, and measured 459 cells added, 247 removed, 1 resized,
0 moved and 1,417 nets with changed wires. The configuration's goals bound these at 480, 0 and
1,500 (``--only frozen,goals`` on the same layout: the three goals passed; the block's bench and
outline goals had no figures in that partial run). The frozen placement item passes only with
the removed cells listed, as ``signoff help logic`` says it counts them.

The project's own checks on the same layout (``make eco-own-checks``) printed:

::

    CHECK slvt_share 9.18% 28.0% PASS
    CHECK outline start=47.97%,ratio=1.5000,final=54.27% 48.0+-1.0%,1.5+-1.0% PASS
    high  SS          165.6      251.9      311.3     59.4  pass
    low   SS          181.7      268.2      327.4     59.2  pass
    CHECK reset_x 0 0 PASS
    CHECK scan_shift 0 0 PASS
    CHECK idle_power 6.16% 15.0% PASS
    [mode_switch 400g] 852 encap and 848 decap packets checked, shortest clk_core phase 500.0 ps, 0 errors
    [mode_switch 200g] 476 encap and 476 decap packets checked, shortest clk_core phase 800.0 ps, 0 errors
    CHECK mode_switch_netlist 0 0 PASS
    own checks passed

Before and after
----------------

The 1.0 column is the release run of 1f853d9 (``signoff_1f853d9.rst``), except the TT slack,
which that record leaves out: it comes from ``signoff run signoff/saki_efe.toml --only slack`` on
the 1.0 layout of the c80b538 build, the same DEF. The 1.1 column is the sign-off runs and own
checks above.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (release run of 1f853d9)
     - 1.1 (ECO layout, c80b538 build)
   * - Setup / hold, high, SS (ps)
     - +19.7 / +33.1
     - +19.7 / +33.1
   * - Setup / hold, high, TT (ps)
     - +160.0 / +21.9
     - +160.0 / +21.9
   * - Setup / hold, high, FF (ps)
     - +232.9 / +12.4
     - +232.9 / +12.4
   * - Setup / hold, low, SS (ps)
     - +268.3 / +33.1
     - +254.9 / +33.1
   * - Setup / hold, low, TT (ps)
     - +379.3 / +21.9
     - +379.3 / +21.9
   * - Setup / hold, low, FF (ps)
     - +398.1 / +12.4
     - +398.1 / +12.4
   * - Setup / hold, shift, SS (ps)
     - +314.9 / +33.1
     - +314.9 / +33.1
   * - Setup / hold, shift, TT (ps)
     - +355.8 / +21.9
     - +355.8 / +21.9
   * - Setup / hold, shift, FF (ps)
     - +381.9 / +12.4
     - +381.9 / +12.4
   * - Setup / hold, capture, SS, TT, FF (ps)
     - as shift
     - as shift
   * - Sequence loop through the macros' read data, high, SS (ps)
     - +257.3
     - +18.7
   * - clk_core skew / insertion, high, SS (ps)
     - 59.4 / 311.3
     - 59.4 / 311.3
   * - clk_core skew / insertion, low, SS (ps)
     - 59.2 / 327.4
     - 59.2 / 327.4
   * - IR drop, VDD / VSS
     - 8.63 mV (1.23%) / 8.94 mV (1.28%)
     - 8.63 mV (1.23%) / 8.94 mV (1.28%)
   * - Power at the workload
     - 114.92 mW
     - 114.95 mW
   * - Idle over full load, standard cells
     - 6.16%
     - 6.16%
   * - SLVT share
     - 9.20%
     - 9.18%
   * - Placed cells (sign-off placement check)
     - 90,100
     - 90,312 (+459, -247)
   * - Cell area, utilization
     - 12,877.8 um2, 54.23%
     - 12,899.2 um2, 54.27%
   * - Wire length
     - 855,370 um
     - 861,557 um (+0.7%)

Only low mode's setup at SS moved (at TT and FF the worst low-mode path is another one). Its worst path in both layouts is the AHB read data of
``ahb_hrdata[15]`` in ``clk_fab`` (2.5 ns, half of it the port budget). In 1.0 it starts at
``u_ahb_regs.addr_q[2]`` (80.9 ps from clock to output); in 1.1 at ``u_ahb_regs.addr_q[3]``,
whose output now also drives ``eco_seq_381``, a gate copied for the new read data, and takes
99.7 ps. The worst setup in high mode
at SS is the 1.0 path in both layouts, and the sequence loop keeps 18.7 ps.

Release command on a465c43
--------------------------

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of a465c43, the commit that had
the release 1.1 rows of ``signoff.csv`` but for the four timing audit figures. It rebuilt both
layouts (the same DEFs: 1.0 sha256 592202729c259fc7..., 1.1 b0d19b91b5ad0cd8...) and ran both
sign-off configurations side by side at six jobs each. After 8,110 and 8,358 s:

::

    SIGNOFF PASS saki_efe: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    FAIL  record       21 of 22 items passed, 0 s
    SIGNOFF FAIL saki_efe_seq_exhausted (not signed off): 29 passed; failed: record;
        not applicable: antenna, rebuilt, levels, faults

The one failed item is the record check's list: ``4 figures are not in runs/signoff.csv
(--record writes them): excepted_endpoints, exceptions, max_delays_ns, timed_endpoints``. Those
rows were committed after that run started (e6f9f1a), and the run measured the same values
(4,172, 37, 20.35 ns and 143,472). The 1.0 configuration passed with its seven planted faults
caught. The release 1.1 configuration lists no planted fault, so ``faults`` is not applicable.
The run's own checks all passed on the 1.0 layout; on the 1.1 layout SLVT share, outline, clock
skew, four-state reset and scan shift had passed (the same figures as above) and idle power and
the mode switch were still running when this record was written. The release command has not
been run on a commit with the full record, so release 1.1 was not signed off then.

Release command on ab8eaf3
--------------------------

``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of ab8eaf3, which holds the full
record, rebuilt the same two layouts and gave SIGNOFF PASS for both configurations, with every own
check passed on both layouts, in 7,477 s (``signoff_ab8eaf3.rst``). Its figures equal those in
the table above. Release 1.1 is that commit.
