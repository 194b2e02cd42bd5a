Square floorplan at placement and global route
==============================================

The square derivative (plan, Release 1.2) was laid out from the 1.1 synthesis through clock tree
synthesis and global route for each floorplan below, at 8 threads, with ``make square-grt``. Each
was judged by the global router's overflow by area, its wire length, the floorplan picture and
the timing that the repair after global routing left. The overflow counts are tracks over the
adjusted capacity, in 20 um bins of the die (``congestion_post_repair_timing.rpt``). In every run
the only endpoint that missed after that repair was ``u_core_clk_mux.u_status_sync.sync_meta_q[0]``
(-65 to -86 ps), the clock mux's status synchronizer, which the 1.0 flow shows at the same stage
(-87.9 ps) and which sign-off treats as a synchronizer crossing.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Arrangement
     - Overflow (tracks on edges)
     - Where
     - Wire length (um)
   * - FP1
     - templates and sequence files in a row at the north edge, west of the middle; holdback
       2 x 2 and decap contexts in one row at the south edge, east of the middle; channels blocked
     - 543 on 513
     - 445 over the holdback low column, 55 under the templates
     - 1,085,296
   * - FP2
     - FP1 with the holdback row 22 um off the south edge and its channel open
     - 163 on 158
     - 54 around the holdback channel, 95 between the templates and the holdback
     - 1,072,988
   * - FP3
     - templates in the west half on the lane boundary, sequence files at the north edge, clock
       root above the holdback channel, south pins under the holdback
     - 777 on 673
     - 680 at the sequence files, 80 around the holdback channel
     - 1,051,493
   * - FP4
     - FP3 with the sequence files on top of the holdback low column
     - 218 on 209
     - 140 around the holdback channel, 46 at the sequence files, 20 in the encap lane
     - 1,024,925
   * - FP5
     - FP4 with each holdback row holding the two banks of one half, facing each other
     - 122 on 111
     - 13 around the holdback channel, 84 at the sequence files, 22 in the encap lane
     - 1,008,696
   * - FP6
     - FP5 with the two sequence files facing each other
     - 94 on 87
     - 14 around the holdback channel, 50 at the sequence files, 21 in the encap lane
     - 983,337

For comparison, the 1.0 layout's global route at the same stage had 116 overflowing edges and
1,035,591 um of wire.

FP1
---

The first arrangement kept the 1.0 pattern within each lane but offset the two groups of macros
in x, so that the templates and the holdback no longer overlap. Nearly all of the overflow lay
over the holdback's low column (x 80 to 120 um, y 0 to 80 um). The nets listed there run from
the read data pins of all four banks to cells just west of the cluster: with the channel blocked
and no rows under the cluster, the placer put the read multiplexers next to the decap egress, so
both banks' read data crossed the low column on M6, which the macro grid's via stacks thin out.

FP2
---

We opened the holdback channel and lifted the cluster 22 um off the south edge, so that the
decap data could leave the channel in rows under it. The overflow over the low column fell from
445 to 54. The cluster's top then came within 15 um of the templates' bottom corner, the only way
for the encap lane from the west half to the east half, and 95 tracks overflowed there.

FP3
---

To give the encap lane its full height we moved the templates off the north edge into the west
half, on the lane boundary, so that the encap lane runs above them with 65 um of rows and the
decap egress below them. The die centre then lay on the holdback's low column, so the clock root
moved 8 um above the holdback channel (``flow/square/clock_root.tcl``) and the south pin band
under the cluster. The sequence files stayed at the north edge, where they now stood across the
encap lane and took 680 tracks of overflow.

FP4
---

The sequence files moved onto the holdback's low column, side by side and facing east to the
sequence pipeline, 5 um into the encap lane. The encap lane is almost clean and the wire length
is the lowest of all, but the overflow around the holdback channel rose from 54 to 140, since the
decap egress now shares the rows under the templates with the south pin band's logic and leans
on the rows under the cluster. FP4 is the floorplan that was routed.

::

    FP4 overflow by 20 um bin (x across, y up; tracks)
    180    0    0    0    3    5    3    6    3    0    0    0    0
    160    0    0    0    0    2    0    0    1    0    0    0    0
    140    0    0    0    0    2   12   10    0    0    0    0    0
    120    0    0    0    0    0   11   11    0    0    0    0    0
     60    0    0    0    0    0    1    0    6    0    0    0    0
     40    0    0    0    0    0   24   43   49    0    0    0    0
     20    0    0    1    0    0   16    1    5    0    0    0    0
             0   20   40   60   80  100  120  140  160  180  200  220

Worst setup slack by group at SS in high mode on FP4's global route database, with estimated
wires (``flow/square/groups.tcl``). The script was written after FP3's database had been
replaced, so FP1 to FP3 have only the repair's result above.

.. list-table::
   :header-rows: 1

   * - Group
     - Slack (ps)
     - Worst path
   * - ``fab`` inputs
     - -3.0
     - ``fab_in_tvalid`` to ``enc_ingress.port_data``
   * - ``fab`` outputs
     - +177.1
     - reset synchronizer to ``fab_in_tready``
   * - ``cry`` inputs
     - +13.5
     - ``cry_in_tlen`` to ``dec_ingress.tready_q``
   * - ``cry`` outputs
     - +213.5
     - ``sa_store.load_hold_q`` to ``cry_in_tready``
   * - realigner loop
     - +264.1
     - into ``u_encap.u_realigner.residual_count``
   * - sequence loop
     - +198.5
     - ``seq_pipe.write_value`` to ``write_full``
   * - macro outputs
     - +49.4
     - T0 read data to ``hdr_builder.fill_sum``
   * - macro inputs
     - +525.0
     - ``ahb_regs.sa_index_q`` to the template address

FP5 and FP6
-----------

FP5 and FP6 were tried at global route after FP4 had been routed and signed off, to find what
held the overflow at the holdback channel. They are kept as patches to the square's files
(``runs/floorplan_square_fp5.patch``, ``runs/floorplan_square_fp6.patch``: apply one with ``git
apply`` and run ``make square-grt``), and neither has been routed or signed off.

In FP4 almost all of the channel's overflow lay in the first column of global routing cells
inside the banks' pin edges (x 118.6 to 121.4 um and 141.9 to 142.5 um), one or two tracks a
cell. Of the 781 nets listed there, 331 were holdback write data, each joining ``bank0`` and
``bank1`` of one half, and 165 were read data. In FP4 those two banks stood one above the other
in a column, so every write data bit ran 47 um along a pin edge on which each M4 track carries a
pin (the 64x256 macro has 523 pins at the 48 nm pitch), and the read multiplexer's two inputs lay
as far apart.

FP5 keeps every macro where FP4 has it and pairs the banks by half instead: the upper row holds
``bank0_lo`` and ``bank1_lo`` and the lower row ``bank0_hi`` and ``bank1_hi``, each pair facing
across the channel. Write data and the read multiplexer's inputs then run straight across the
channel, and the overflow around the holdback fell from 140 to 13 tracks, while that at the sequence
files rose from 46 to 84. The same analysis there showed their shared write data crossing
``u_seq_ram1`` on M6 to reach the pins of ``u_seq_ram0``, which faced its back, so FP6 also turns
``u_seq_ram1`` to face ``u_seq_ram0`` across their channel. That took the area from 84 to 50 tracks
and the wire length to 983,337 um, 4% below FP4.

::

    FP6 overflow by 20 um bin (x across, y up; tracks)
    200    0    0    0    0    0    0    3    0    0    0    0    0
    180    0    0    1    0    6    6    7    1    0    0    0    0
    160    0    0    0    0    3    1    1    1    0    0    0    0
    140    0    0    0    0    2   17   16    0    0    0    0    0
    120    0    0    0    0    0    8    7    0    0    0    0    0
    100    0    0    0    0    0    0    0    2    0    0    0    0
     80    0    0    0    0    0    0    0    1    0    0    0    0
     60    0    0    0    0    0    0    1    0    0    0    0    0
     40    0    0    0    0    0    0    0    8    0    0    0    0
     20    0    0    0    0    0    0    2    0    0    0    0    0
             0   20   40   60   80  100  120  140  160  180  200  220

What FP6 leaves:

- Around the holdback channel, 14 tracks, nearly all in the cells just inside the east banks' pin
  edges: write data that arrives from the trailer strip in the east crosses the east bank of each
  pair on M6, the only free horizontal layer over the macros.
- At the sequence files, 50 tracks over ``u_seq_ram1``: the placer split the sequence pipeline,
  putting ``write_value`` and ``read_load_value`` east of the pair, near the AHB registers, so
  their nets still cross the macro on M6.
- In the encap lane, 21 tracks between y 180 and 200 um and 9 more above and below it, single
  tracks spread over the datapath between x 90 and 145 um.

After the repair at global route FP5 and FP6 each leave two endpoints, the clock mux's status
synchronizer (-80.8 and -85.5 ps, as in every run) and one within 4.1 ps. Worst setup slack by
group at SS in high mode on FP6's database, with estimated wires:

.. list-table::
   :header-rows: 1

   * - Group
     - FP4 (ps)
     - FP6 (ps)
   * - ``fab`` inputs
     - -3.0
     - -12.4
   * - ``fab`` outputs
     - +177.1
     - +157.4
   * - ``cry`` inputs
     - +13.5
     - +16.9
   * - ``cry`` outputs
     - +213.5
     - +178.9
   * - realigner loop
     - +264.1
     - +312.1
   * - sequence loop
     - +198.5
     - +201.8
   * - macro outputs
     - +49.4
     - +52.7
   * - macro inputs
     - +525.0
     - +548.2

What is open
------------

No floorplan of the six left the holdback channel and the encap lane free of global route
overflow, which the plan asks for before detailed routing. Release 1.2 is FP4, routed with 218
tracks at global route (140 around the holdback channel, 20 in the encap lane), because four
arrangements founded on the reports above all left overflow at the holdback, and the detailed
router left no marker on it. FP6 has the least overflow found (94 tracks, 14 around the holdback
channel, 21 in the encap lane) and is the starting point for a later layout of the square: the
write data's approach to the east banks, the sequence pipeline's split and the encap lane's
density are what it still has to solve.

Release 1.3: trials with spare cells
====================================

Release 1.3 starts from FP6 with the spare cells in and the pins placed from release 1.2's pin
file (``flow/square/released_pins.tcl``), so every trial below has the final boundary and about
1,900 spare cells. Each was run with ``make square-grt`` or ``make square-final`` at 8 threads
in a copy of the working tree, several side by side. Overflow is in tracks over the adjusted
capacity from the router's report after the repair at global route, split by area with
``scripts/congestion_bins.py``: the sequence files' area is the pair with 10 um round it, the
holdback's the 2 x 2 block with 10 um round it, and the encap lane the north half outside both.
Slack is the worst setup slack at SS in high mode on the globally routed database
(``flow/square/groups.tcl``). Insertion and skew are those of the tree at SS, with estimated
wires (``make square-clock-skew STAGE=4_cts``), which read 30 to 40 ps above the final layout's.

.. list-table::
   :header-rows: 1
   :widths: 5 37 16 10 8 12 12

   * - Trial
     - Change
     - Overflow: total (holdback / sequence files / encap lane)
     - Wire length (um)
     - Router markers
     - Slack: ``fab`` inputs / macro outputs (ps)
     - Low mode, SS: insertion / skew (ps)
   * - T1
     - FP6 with spares (clocks tied) and the released pins
     - 66 (11 / 38 / 17)
     - 981,500
     -
     - -3.5 / +71.1
     - 358.4 / 65.7
   * - T2
     - T1 with the sequence pipeline's registers in a placement region between and over the
       files, and the macro grid's M5 straps at 5.4 um
     - 118 (21 / 58 / 36)
     - 1,030,091
     -
     - -22.6 / +27.4
     - 351.8 / 57.9
   * - T3
     - T2 at a placement density of 0.58
     - 110 (23 / 72 / 14)
     - 1,046,406
     -
     - -16.8 / +56.4
     - 361.3 / 72.1
   * - T4
     - T1 with the macro grid's M5 straps at 5.4 um alone
     - 79 (12 / 44 / 22)
     - 988,810
     -
     - +23.3 / +4.6
     - 354.3 / 59.9
   * - T5
     - T1 with the spare flops' clocks on the gated leaves (the 1.3 scheme)
     - 70 (12 / 35 / 23)
     - about 981,000
     - 324
     -
     -
   * - T6
     - T5 with two rows of cuts in every M5 to M8 stack instead of seven
     - 33 (3 / 21 / 8)
     - 982,931
     -
     - +10.2 / +28.3
     - 357.7 / 55.5
   * - T7
     - T5 with four rows of cuts
     - 62 (7 / 33 / 22)
     - 982,176
     -
     - -1.7 / +71.7
     - 358.1 / 58.4
   * - T8
     - T6 with ``u_seq_ram1`` facing east (MY)
     - 38 (6 / 30 / 2)
     - 1,002,598
     - 0
     - -3.0 / +53.1
     - 354.4 / 54.1
   * - T9
     - T8 with the two files stacked in one column
     - 193 (5 / 185 / 3)
     - 991,532
     - 0
     - -22.3 / +47.2
     - 357.3 / 59.6
   * - T10
     - T8 with the holdback block 15 um from T2 instead of 5 um
     - 7 (0 / 3 / 3)
     - 1,006,929
     - 328
     - -34.5 / +35.2
     - 365.2 / 71.2
   * - T11
     - T8 with the files on the holdback's east column
     - 11 (4 / 0 / 7)
     - 970,321
     - 492
     - +0.8 / +63.7
     - 356.0 / 58.4
   * - T12
     - T10 and T11 together
     - 4 (0 / 1 / 3)
     - 986,873
     - 0
     - -4.7 / +36.1
     - 361.6 / 65.1
   * - T13
     - T12 at a placement density of 0.58
     - 6 (0 / 0 / 5)
     - 997,907
     - 0
     - -10.7 / +38.6
     - 358.3 / 64.4
   * - T14
     - T12 at a placement density of 0.60
     - 5 (0 / 0 / 5)
     - 987,459
     - 0
     - -6.0 / +49.3
     - 361.3 / 68.9
   * - T15
     - T12 with seven rows of cuts over the macros, two in the rows
     - 18 (0 / 17 / 1)
     - 989,246
     - 0
     - -6.6 / +73.7
     - 361.6 / 57.4
   * - T17
     - T12 with seven rows of cuts everywhere, the grid of release 1.2
     - 38 (1 / 12 / 25)
     - 986,401
     - 0
     - -12.3 / +61.5
     - 356.6 / 60.8
   * - T18
     - T12 with two rows of cuts over the macros, seven in the rows
     - 41 (1 / 0 / 36)
     - 989,416
     - 0
     - -12.5 / +43.1
     - 366.2 / 70.6
   * - T19
     - T17 with the sequence files 15 um above the east column instead of 5 um (built as 1.3)
     - 63 (1 / 35 / 26)
     - 999,314
     - 0
     - -8.6 / +64.7
     - 361.8 / 69.1
   * - T20
     - T17 with a placement blockage over the rows between the sequence files
     - 56 (1 / 5 / 47)
     - 996,083
     - 0
     - -10.0 / +80.0
     - 363.0 / 71.6

T10 and T11 also left one and four tracks in the decap lane, T18 four, T19 one, T20 three and T13
one. T16 (seven rows over the macros, three in the rows) reached 18 tracks and was stopped before
its drop was measured.

First trial and the spare flop clocks
-------------------------------------

T1 reached global route, so spare flops that are fixed but not ``dont_touch`` leave the tree
builder alone. Its early sign-off run (``signoff run --early`` on the placed DEF) failed the
constrained check on the tied spare clocks::

    FAIL  constrained  28 of 33 items passed, 540 s
            fail clock/high: 274 register clock pins have no clock: spare_000_sdfh_0/CLK, ...
            fail registers: 274 registers are clocked in no mode: spare_000_sdfh_0/CLK, ...

From T5 on, each spare flop's clock is joined to the gated clock leaf of its lane. The early run
on T12's placed DEF then passed every item of the constrained, exceptions and sdc checks
(33 of 33, 3 of 3, 41 of 41).

Causes and fixes
----------------

In T1 the overflow lay in three places, as in FP6: over the east banks, where the holdback write
data from the staging registers east of the decap contexts cross to the channel, over
``u_seq_ram1`` between the sequence pipeline in the channel of the pair and its load value
registers near the AHB registers, and in the encap lane. A placement region for the sequence
pipeline (T2) kept its registers together but pushed its logic out of the region, and the
overflow at the files rose. Spreading the cells (T3, T13, T14) moved single tracks about.

Almost every overflowing routing cell lay next to an M5 strap of the grid, in the core and over
the macros. Each strap has a stack of cuts up to M8 under every M8 strap, and with seven rows of
cuts the stack's M6 pad covers the M6 tracks of a whole routing cell. M6 is the only layer that
crosses a macro from east to west, so every crossing of a macro meets these pads. Two rows of
cuts (T6) halved the overflow, and four (T7) did little. Halving the number of macro straps (T4)
did not help, because the strap next to each pin edge stayed.

T5 also showed that the files can't face each other. Routed in detail, it left 324 markers, all
at the pins of ``u_seq_ram1``, which faced west (R0): the file's M4 supply rails start 24 nm from
its signal pins on the same tracks. Facing east, as in release 1.2, the same file routed clean
(T8). In T10 and T11 a file facing east also left 328 and 492 markers at its pins, at x 135 and
178 um, while at 96.6, 106.6, 125.0, 149.9, 159.9 and 188.2 um it routed clean. We did not find
the cause, so every later trial was routed in detail and its markers read.

With both files facing east, their shared write data crossed ``u_seq_ram1``, and the files still
stood in front of T2, whose pins face east. T10 moved the holdback block (and the files on it) 10
um east, which gave T2's read data rows in front of its pins. T11 put the files on the holdback's
east column, east of the clock root and next to the AHB registers. Together (T12) they left 4
tracks, one over ``u_seq_ram1`` and three single tracks in the encap lane, all at M5 straps.

The drop decided the grid. At the worst bump shifts, T8 dropped 12.6 mV (1.80%) on VDD and
12.7 mV (1.82%) on VSS at the sequence files, and T15 up to 13.7 mV (1.95%) on VSS at the
``cry_clk`` clock buffer between the files, against the block's share of 1.5%
(``make square-check-ir-worst``). Two rows of cuts thus cost the drop that the second chip's top
has budgeted, in the rows and over the macros alike, so release 1.3 keeps release 1.2's grid with
seven rows of cuts.

With that grid, T17 (T12's floorplan) still dropped 11.2 mV (1.60%) on VDD at the worst shift,
at the clock and repair buffers in the rows between the two sequence files, which the files and
the east bank close on three sides. T20 kept cells out of those rows with a placement blockage,
but left slivers of row that no spare cluster reaches (33.3 um from the nearest, ``make
square-check-spares``). T19 raised the files by 10 um, so that those rows open to the rows below,
and dropped at most 7.67 mV (1.10%) at every shift checked. T19 is built as release 1.3.

What is open
------------

Release 1.3 is routed with 63 tracks of overflow at global route: 1 around the holdback channel,
35 at the sequence files and 26 in the encap lane, nearly all single tracks next to the M5 straps
of the grid, where the stacks from M5 to M8 take the M6 tracks. Three and more arrangements
founded on the reports above missed the plan's criterion of no overflow in those areas with a
grid that keeps the drop within the block's share. The best overflow found (T12, 4 tracks) needs
stacks of two rows of cuts, which cost about 0.5% of drop. The detailed router left no marker on
T19.
