Release 1.3 with the fixes, and the fixes ECO: sign-off
=======================================================

Release 1.3 is laid out again from the synthesis of the fixes ECO's RTL (release 1.1 with
``eco/fixes.patch``), with release 1.3's settings, floorplan, spares and released pins
unchanged. The fixes ECO on the routed release 1.1 layout is built by ``make eco-fixes``
(``runs/eco_fixes.rst``). Both layouts below are made from the synthesis of commit 9d7e63f's
patch; the rebuilt 1.0 and 1.1 DEFs equal the released ones (``make check-released``) and the
rebuilt release 1.2 pin stage equals ``flow/square/released_pins.tcl`` (``make
check-released-pins``).

Release 1.3 layout
------------------

``make square-eco`` (flow's report, data endpoints): setup +27.8 ps (high, SS), hold +9.7 ps
(FF, shift), 66 tracks of global route overflow (58 on M6, 6 on M4, 2 on M2), no router marker.
Final DEF sha256 5a2c3d9c0db9...
``signoff run signoff/saki_efe_square.toml -j 6 --record`` on that layout, started 23:17 beside
the fixes ECO's run, with the lock compared::

    PASS  frozen       4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        84 of 84 items passed
    PASS  bench        18 of 18 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  faults       5 of 5 items passed
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=12942 wire_length_um=8.1334e+05 power_mw=114.49
      setup_slack_ns=0.033151 hold_slack_ns=0.005535 ...
    SIGNOFF PASS saki_efe_square: 30 passed; not applicable: antenna, rebuilt, levels, record

The bench includes the three runs of the fixes; the encap rate sweep is not a sign-off run
(``make bench-rate-sweep`` passed at CONTEXTS 4, 8 and 16 on the same sources).

``make square-own-checks THREADS=4`` on the same layout, run before the sign-off run, ended with
"own checks passed"::

    CHECK slvt_share 7.75% 28.0% PASS
    CHECK outline start=48.00%,ratio=1.0012,final=54.41% 48.0+-1.0%,1.0+-1.0% PASS
    mode  corner  root (ps)   min (ps)   max (ps)     skew  result
    high  SS          155.5      257.6      314.8     57.2  pass
    low   SS          173.1      275.3      332.4     57.1  pass
    CHECK reset_x 0 0 PASS
    CHECK scan_shift 0 0 PASS
    CHECK idle_power 5.96% 15.0% PASS
    CHECK mode_switch_netlist 0 0 PASS
    ir_share: VDD worst 0.992% (6.95 mV), within the block's 1.5%
    ir_share: VSS worst 1.008% (7.06 mV), within the block's 1.5%
    CHECK ir_worst_offset within 1.5% PASS
    CHECK spares 18.7 20 PASS
    CHECK pins equal equal PASS

``make views RELEASE=1.3 THREADS=2`` on the same layout wrote the GDS, abstract LEF, netlist,
SPEF, four SDCs and eight Liberty models, and read each timing view back; all twelve lines
passed, from::

    view high:sdc saki_efe_high.sdc PASS, 0 warnings, 0 errors, 7 clocks
    ...
    view capture:fast saki_efe_capture_fast.lib PASS, 0 warnings, 0 errors, 2553 pins

Not run on this layout: the release command.

Fixes ECO
---------

``make eco-fixes`` (final DEF sha256 fbf57c0cfd02...; ``runs/eco_fixes.rst``), then ``make
eco-fixes-frozen``, and ``signoff run signoff/saki_efe_fixes.toml -j 6 --record`` on that layout,
started 23:17 beside the 1.3 run, with the lock compared::

    PASS  lock         2 of 2 items passed
    PASS  frozen       6 of 6 items passed
            note: placement: frozen.except allows 821 changes
    PASS  equiv        6 of 6 items passed
            note: compared only with scan_en = 0, scan_mode = 0
    PASS  slack        84 of 84 items passed
    PASS  bench        18 of 18 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        10 of 10 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=12937 wire_length_um=8.7063e+05 power_mw=115.03
      setup_slack_ns=0.017286 hold_slack_ns=0.007424 ...
    SIGNOFF PASS saki_efe_fixes: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check's figures: 1,333 cells added, 821 removed, 0 resized, 0 moved, 3,157 nets
rerouted. The comment above the goals in ``signoff/saki_efe_fixes.toml`` was brought to these
figures after the run; no key changed. The mutants check on these sources caught 26 of 30
(86.7%) and 20 of 20 in control logic; its survivors are 0, 13, 14 and 18, those of the first
draw on the 1.0 and 1.1 benches (``runs/mutants.rst``), none on a line of the patch.

Earlier layouts of the fixes ECO did not pass:

- The first layout failed equivalence with 125 registers that differed, caused by the chain step
  (``runs/eco_fixes.rst``).
- After that mend (final DEF sha256 e53bdbffb091..., setup +2.3 ps in the flow's report), 7
  registers still differed: ``length_outer[0][2]``, ``[0][4]``, ``[2][3]`` and ``[3][4]`` of the
  header builder, ``tready_q`` and ``first_possible_q`` of the encap ingress and
  ``u_idle_ctrl.drained_q``. The patch's random values did not show that their next state
  changes: the length saturation and the new pacing terms act only on rare values.
  ``make eco-fixes-force`` wrote them to ``eco/fixes.force``, whose registers the patch copies
  whole.
- The first layout with that list (f2d207ca188d...) closed at -281.7 ps in the flow's report
  and was not signed off. The next one (with the setup repair on the placement) passed
  equivalence and failed the frozen placement check, with 40 release 1.1 cells shifted
  (``signoff run signoff/saki_efe_fixes.toml --only frozen,equiv``; ``runs/eco_fixes.rst``).
- The layouts of commit 8ba9550's files (fixes ECO, final DEF sha256 2493a9fcbc55..., SIGNOFF PASS
  with setup +13.8 ps and hold +11.0 ps) and of fd99e7f's files (1.3, 963b7544fd29..., SIGNOFF
  PASS with setup +17.3 ps and hold +4.2 ps) carried the patch's pacing fault, which held encap
  at 0.857 of the segment rate at some lengths from 257 bytes (``runs/eco_fixes.rst``). Both
  were made again from the mended patch's synthesis.
- The first sign-off runs of the layouts below were not kept: one was started before
  ``make check-released-pins`` had written the 1.2 pin stage (frozen check: no start file), the
  bench's sweep first read ``CONTEXTS`` from the RTL package, which the netlist benches lack, and
  one run was ended by the machine running out of memory beside the own checks.


``make fixes-own-checks THREADS=4`` on the same layout, run before the sign-off run, ended
"own checks passed"::

    CHECK slvt_share 9.35% 28.0% PASS
    CHECK outline start=47.97%,ratio=1.5000,final=54.35% 48.0+-1.0%,1.5+-1.0% PASS
    mode  corner  root (ps)   min (ps)   max (ps)     skew  result
    high  SS          165.6      251.8      318.9     67.1  pass
    low   SS          181.7      268.2      335.0     66.8  pass
    clock_skew: passed
    CHECK reset_x 0 0 PASS
    CHECK scan_shift 0 0 PASS
    CHECK idle_power 6.15% 15.0% PASS
    CHECK mode_switch_netlist 0 0 PASS

``make views RELEASE=fixes THREADS=2`` on the same layout wrote its hand-off views into
``build/flow/views-fixes/`` and read each timing view back; all twelve lines passed, from::

    view high:sdc saki_efe_high.sdc PASS, 0 warnings, 0 errors, 7 clocks
    ...
    view capture:fast saki_efe_capture_fast.lib PASS, 0 warnings, 0 errors, 2553 pins

Not run on this layout: the release command.
