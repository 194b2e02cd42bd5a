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
