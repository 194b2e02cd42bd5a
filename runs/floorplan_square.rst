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

What is open
------------

No floorplan of the four left the holdback channel free of global route overflow, and FP4 keeps
140 tracks there and 20 in the encap lane. The plan asked for none in either before detailed
routing. We routed FP4 anyway, because four arrangements founded on the reports above all left
overflow at the holdback, and the detailed router's result decides the rest (``README.rst``
lists it as open). The next arrangement to try is a wider holdback channel (25 um instead of 20)
with the decap contexts moved out of the row, which gives the read and write logic room at the
pins.
