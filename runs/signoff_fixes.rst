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

The bench includes the three runs of the fixes.

``make square-own-checks THREADS=4`` on the same layout (final DEF sha256 963b7544fd29...,
unchanged since the sign-off run), run beside the fixes ECO's build, ended with "own checks
passed"::

    CHECK slvt_share 8.21% 28.0% PASS
    CHECK outline start=48.04%,ratio=1.0012,final=54.72% 48.0+-1.0%,1.0+-1.0% PASS
    mode  corner  root (ps)   min (ps)   max (ps)     skew  result
    high  SS          159.0      261.8      310.6     48.8  pass
    low   SS          175.5      278.5      327.1     48.6  pass
    CHECK reset_x 0 0 PASS
    CHECK scan_shift 0 0 PASS
    CHECK idle_power 5.95% 15.0% PASS
    CHECK mode_switch_netlist 0 0 PASS
    ir_share: VDD worst 1.045% (7.32 mV), within the block's 1.5%
    ir_share: VSS worst 1.015% (7.10 mV), within the block's 1.5%
    CHECK ir_worst_offset within 1.5% PASS
    CHECK spares 18.7 20 PASS
    CHECK pins equal equal PASS

``make views RELEASE=1.3`` on the same layout wrote the GDS, abstract LEF, netlist, SPEF, four
SDCs and eight Liberty models, and read each timing view back::

    view high:sdc saki_efe_high.sdc PASS, 0 warnings, 0 errors, 7 clocks
    view high:slow saki_efe_high_slow.lib PASS, 0 warnings, 0 errors, 2553 pins
    ...
    view capture:fast saki_efe_capture_fast.lib PASS, 0 warnings, 0 errors, 2553 pins

All twelve lines passed. Not run on this layout: the release command.

Fixes ECO
---------

``make eco-fixes`` at commit 8ba9550's files (final DEF sha256 2493a9fcbc55...;
``runs/eco_fixes.rst``), then ``make eco-fixes-frozen``, and
``signoff run signoff/saki_efe_fixes.toml -j 12 --record`` on that layout, alone on the machine
from 15:55, with the lock compared::

    PASS  lock         2 of 2 items passed
    PASS  frozen       6 of 6 items passed
            note: placement: frozen.except allows 824 changes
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
    figures: ... cell_area_um2=12942 wire_length_um=8.6961e+05 power_mw=115.06
      setup_slack_ns=0.013824 hold_slack_ns=0.011038 ...
    SIGNOFF PASS saki_efe_fixes: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check's figures (``--only frozen,goals`` on the same layout before the goals were
set): 1,354 cells added, 824 removed, 0 resized, 0 moved, 3,182 nets rerouted.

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

``make fixes-own-checks THREADS=8`` after the sign-off run ended "own checks passed". Its clock
skew step rebuilt the ECO, since a comment in ``tools/eco_options.tcl`` had changed, and the
rebuilt final DEF equals the signed-off one (sha256 2493a9fcbc55...); the SLVT and outline
checks ran on the layout before that rebuild::

    CHECK slvt_share 9.37% 28.0% PASS
    CHECK outline start=47.97%,ratio=1.5000,final=54.36% 48.0+-1.0%,1.5+-1.0% PASS
    mode  corner  root (ps)   min (ps)   max (ps)     skew  result
    high  SS          165.6      251.8      311.3     59.5  pass
    low   SS          181.7      268.1      327.4     59.3  pass
    clock_skew: passed
    CHECK reset_x 0 0 PASS
    CHECK scan_shift 0 0 PASS
    CHECK idle_power 6.15% 15.0% PASS
    CHECK mode_switch_netlist 0 0 PASS

``make views RELEASE=fixes`` on the same layout wrote its hand-off views into
``build/flow/views-fixes/`` and read each timing view back; all twelve lines passed, from::

    view high:sdc saki_efe_high.sdc PASS, 0 warnings, 0 errors, 7 clocks
    ...
    view capture:fast saki_efe_capture_fast.lib PASS, 0 warnings, 0 errors, 2553 pins

Not run on this layout: the release command.
