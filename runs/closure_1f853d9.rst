Closure of the 3d42cf3 layout: fixed outline, pinned threads, rebuild from a clean checkout
===========================================================================================

The layout signed off in ``signoff_3d42cf3.rst`` had been built in steps by hand. This round
makes the same layout come out of one ``make signoff`` on a clean checkout, and records the
congestion and clock budget questions that were left over.

Fixed outline
-------------

The outline used to be computed by the flow from every synthesis, so any later netlist change,
an ECO's included, would have moved the die and every placed object with it. The die and core
boxes of the frozen RTL are now fixed values in ``flow/config.mk`` (0 0 181.440 272.160 and
2.160 3.240 179.280 268.920), derived in ``doc/plan.rst`` (RTL freeze). ``make check-outline``
takes the cell and macro area of the current synthesis (``scripts/synth_area.tcl``) and holds
the fixed outline to 48% starting utilization within one point and to 1.5 times taller than
wide, and the DEF to the fixed boxes. The locked limits now carry the die area as a goal (48,900
to 49,400 um2).

On the layout of this round the check reads ``start=47.97%,ratio=1.5000,final=54.23%``, as it
did before on the outline computed by the flow.

Pinned thread count
-------------------

Every layout stage, from synthesis to the ECO and the checks' own layout sessions, now runs at 8
threads, set once in ``tools/tools.mk`` and not taken from the command line. The 3d42cf3 layout
had been built at 8 threads while the default was 4, so a ``make signoff`` at the default would
have built another layout. Synthesis gave the same netlist at 4 and 8 threads (sha256
762e37aa...).

We built the flow from empty build folders in clean clones four times: run A by ``make signoff``
on e2dc762, run B by ``make eco`` on the same commit, and the two release runs by ``make signoff
SIGNOFF_FLAGS=--release`` on cd222a1 and 1f853d9 (commits after e2dc762 change no layout input).
All four gave the same final DEF, netlist, SPEF and timing reports, byte for byte, and the same
files as the hand-built layout of 3d42cf3:

.. list-table::
   :header-rows: 1

   * - File
     - sha256 (all four runs, and the 3d42cf3 layout)
   * - ``6_final.def``
     - ``592202729c259fc7dd3dba5e71fbdce8e55fdc27a55ffb976317f3af350e3ac9``
   * - ``6_final.v``
     - ``2a9e33e6d007c7a8...``
   * - ``6_final.spef``
     - ``d8bcce408c6408eb...``
   * - ``6_final_timing.txt`` (eight mode and corner reports)
     - ``c64e410e3de7c7a62da3e3655edae2ee2ab565e51f369824401ab4a1147c5dd1``

The GDS files differ only in the time stamps of their library and cell records (2,440 bytes, all
in the date fields). Run B took 915 s from synthesis to the ECO's GDS.

Congestion before detailed routing
----------------------------------

The last global route (``5_1_grt.log``, the same in both runs) ends with 116 tracks of overflow
on 113 gcell edges, 101 of them on M6:

::

    [INFO GRT-9010] 113 gcell edges exceed the adjusted capacity by 116 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (91.2, 28.5) (93.5, 30.8) um: 100% of what detailed routing can fill;
                    0.0% of the die is above 100%.

Every edge is over the router's derated capacity (25% held back on M2 to M7) by one or two
tracks, and none is over its real tracks. The congestion report (``congestion.rpt``) lists 111
places, 106 of them on horizontal edges, and all but six fall in two areas:

- The east side of the holdback channel (x 85 to 100 um, y 25 to 80 um), 58 places. The two
  holdback banks of the east column face the channel with 521 M4 pins each along 46.8 um, a pin
  on nearly every track. Their data comes from the outer parser in the east, crosses the bank on
  M5 and M6, and drops to the pins at the channel edge. Over the banks, M6 loses a row of tracks
  under each M8 strap to the M5-to-M8 via stacks of the macro grid (M5 every 2.7 um).
- The band above the lane boundary (x 70 to 140 um, y 135 to 170 um), 47 places, between the
  clock root and the template macros. The encap datapath runs east through it, 512 bits wide,
  beside the clock trunks on M6 and M7 at double width and spacing.

Detailed routing took the 8,364 violations of its first pass to none in six passes, and the ECO
routed its nets with no marker left (``eco: routed with 0 router markers left``). We made no
floorplan or pin change for it. The overflow comes from the pin density at a macro edge, which
no placement within the fixed outline changes, and from the grid's via stacks, whose pitch the
IR figure rests on. Turning the east banks to face the parser would put the read data on the
same crossing instead, and would move the whole holdback cluster and its timing. The overflow
therefore stands, as a known local shortfall against the derated capacity only.

Clock budget split
------------------

``make clock-skew STAGE=6_final`` now also prints the later root gate output. On this layout
(run A, the same as 3d42cf3):

::

    mode  corner  root (ps)   min (ps)   max (ps)     skew  result
    high  SS          165.6      251.9      311.3     59.4  pass
    low   SS          181.7      268.2      327.4     59.2  pass

The first plan gave 150 ps to the root gate output and 200 ps below it. The root gates are
reached 15.6 ps (high) and 31.7 ps (low) later, and the tree below them takes 145.7 ps. The
plan (Clock path budget) now splits the 350 ps at 190 ps and 160 ps from these figures, which
leaves 38.7 ps on the limit in high mode and 22.6 ps in low mode. We kept the clock root as
placed: a stronger port buffer or a shorter pll_b trunk would move it, and the whole path meets
the limit in both modes.

Sign-off from a clean checkout
------------------------------

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of 1f853d9, the last commit with code,
gave SIGNOFF PASS with the record and outline goal checks passing and every own check passing
(``signoff_1f853d9.rst``, with the table of figures against 3d42cf3). The same command on
cd222a1 passed too. The further draws of the mutants, DRC windows and rtl cycles (seeds 2 and 3)
are recorded there and in ``mutants.rst``: both mutant draws failed on the bench of cd222a1, the
bench got a twelfth run for their survivors, and both pass on the release bench. No judged DRC
marker appeared in any draw.

Not done in this round: no floorplan change for the congestion, no change to the clock root, and
no IR run with the bump array shifted east or west.
