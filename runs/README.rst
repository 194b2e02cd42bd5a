Runs
====

Every layout run that decided something, newest last. Times are in ps at SS (0.63 V, 100 C) in
high mode unless a column says otherwise, on data endpoints, with 5% derates and the specified
uncertainty. Overflow is the global router's count of overflowing edges. A dash means the stage
was not reached or the figure was not taken.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area, utilization
   * - place-a
     - before 05bca63, CONTEXTS 8
     - placement with repair
     - +89.6
     - 0
     - \-
     - 237
     - \-
     - \-
   * - place-b
     - before 05bca63, CONTEXTS 8
     - placement with repair
     - +135.4
     - 0
     - +30.0
     - 143
     - \-
     - 52.3%
   * - place-5de779d
     - 5de779d, CONTEXTS 4
     - placement with repair
     - +92.9 (low +186.9, shift +305.6)
     - 0
     - +30.6
     - \-
     - \-
     - 24,750 um2, 53%

   * - route-0bc4dcb
     - 3db50bd (0bc4dcb flow)
     - routed, filled GDS
     - +9.2, met at sign-off
     - 0
     - -5.0 FF shift; -2.1 FF shift at sign-off
     - 0
     - 0 router; 453 deck markers (2 rules)
     - 25,650 um2, 55%
   * - eco-e12eb6a
     - 3db50bd (e12eb6a flow)
     - post-route ECO, routed and filled
     - +15.5
     - 0
     - +4.5 FF shift
     - 0
     - 0 router
     - 2 delay cells added
   * - signoff-3d42cf3
     - 3db50bd (3d42cf3 flow)
     - routed, ECO, filled GDS
     - +18.2; +19.7 at sign-off
     - 0
     - +12.8 FF; +12.4 at sign-off
     - 116 at the last global pass, cleared by detailed routing
     - 0 router; none in judged deck rules
     - 13,114 um2 of cells and taps, 54%
   * - flow-e2dc762-a
     - 3db50bd (e2dc762 flow, fixed outline, 8 threads)
     - ``make signoff`` from a clean clone; flow complete, sign-off stopped part way
     - +18.2
     - 0
     - +12.8 FF
     - 116, cleared by detailed routing
     - 0 router
     - same DEF as signoff-3d42cf3
   * - flow-e2dc762-b
     - 3db50bd (e2dc762 flow)
     - ``make eco`` from a clean clone, 915 s
     - +18.2
     - 0
     - +12.8 FF
     - 116, cleared by detailed routing
     - 0 router
     - same DEF as signoff-3d42cf3
   * - release-cd222a1
     - 3db50bd (cd222a1)
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone, SIGNOFF PASS
     - +18.2; +19.7 at sign-off
     - 0
     - +12.8 FF; +12.4 at sign-off
     - 116, cleared by detailed routing
     - 0 router; none in judged deck rules
     - same DEF as signoff-3d42cf3
   * - release-1f853d9
     - 3db50bd (1f853d9, release 1.0)
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone, SIGNOFF PASS, 7,755 s
     - +18.2; +19.7 at sign-off
     - 0
     - +12.8 FF; +12.4 at sign-off
     - 116, cleared by detailed routing
     - 0 router; none in judged deck rules
     - same DEF as signoff-3d42cf3
   * - eco-seq-exhausted, first RTL
     - 1.1 patch before E11 (``full`` after the saturation select)
     - release 1.1 ECO on the routed 1.0 layout
     - -89.1 in the sequence loop (``write_full``)
     - \-
     - \-
     - \-
     - \-
     - \-
   * - eco-seq-exhausted-a34951b
     - 1.1 patch of a34951b
     - release 1.1 ECO on the routed 1.0 layout (``make eco-seq-exhausted``)
     - +18.2; loop +18.7
     - 0
     - +12.8 FF
     - none; incremental routing
     - 0 router
     - 12,899.2 um2, 54.27%
   * - eco-seq-exhausted-c80b538
     - 1.1 patch of a34951b (c80b538)
     - same, from a clean clone; four partial sign-off runs with ``--record``, all passed
     - +18.2; +19.7 at sign-off
     - 0
     - +12.8 FF; +12.4 at sign-off
     - none; incremental routing
     - 0 router; none in judged deck rules
     - same DEF as eco-seq-exhausted-a34951b
   * - release-a465c43
     - 3db50bd and the 1.1 patch (a465c43)
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone: 1.0 SIGNOFF PASS, 1.1 failed
       only the record check (four rows then missing); own checks not ended when recorded
     - +18.2; +19.7 at sign-off, both layouts
     - 0
     - +12.8 FF; +12.4 at sign-off
     - as above
     - 0 router; none in judged deck rules
     - same DEFs as release-1f853d9 and eco-seq-exhausted-a34951b
   * - release-ab8eaf3
     - 3db50bd and the 1.1 patch (ab8eaf3)
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone: SIGNOFF PASS for 1.0 and
       1.1, own checks passed on both layouts (release 1.1)
     - +18.2; +19.7 at sign-off, both layouts
     - 0
     - +12.8 FF; +12.4 at sign-off
     - as above
     - 0 router; none in judged deck rules
     - same DEFs as release-1f853d9 and eco-seq-exhausted-a34951b
   * - square-fp1 to square-fp4
     - 1.1 synthesis, square flow variant (b486233)
     - global route, four floorplans (``floorplan_square.rst``)
     - only the clock mux status synchronizer misses after repair, as in 1.0
     - \-
     - \-
     - 543, 163, 777 and 218 tracks (513, 158, 673 and 209 edges)
     - \-
     - wire length 1,085,296 to 1,024,925 um
   * - square-f2ce6a3
     - 1.1 synthesis, square flow variant FP4 (f2ce6a3)
     - routed, post-route ECO, filled GDS; sign-off ``--record`` SIGNOFF PASS
     - +21.5; +27.1 at sign-off
     - 0
     - +5.5 FF; +6.9 at sign-off
     - 218 tracks at global route
     - 0 router; drc check passed
     - 12,838 um2 of cells, 54.14% final (``signoff_square.rst``)
   * - release-995b82a
     - 3db50bd and the 1.1 patch; square variant (995b82a)
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone: 1.0 SIGNOFF PASS, own checks
       passed on three layouts; the 1.1 and square runs killed for memory, both SIGNOFF PASS when run again by
       hand with ``--release`` (``signoff_995b82a.rst``)
     - as before, all three layouts
     - 0
     - as before
     - as before
     - 0 router
     - same DEFs as release-ab8eaf3 and square-f2ce6a3
   * - square-fp5, square-fp6
     - 1.1 synthesis, square flow variant with ``floorplan_square_fp5.patch`` or ``_fp6.patch``
     - global route, holdback banks paired by half; FP6 also turns a sequence file
       (``floorplan_square.rst``)
     - as FP4, plus one endpoint within 4.1 ps after repair
     - \-
     - \-
     - 122 and 94 tracks (111 and 87 edges)
     - \-
     - wire length 1,008,696 and 983,337 um

   * - release-7eb6894
     - 3db50bd and the 1.1 patch; square variant (7eb6894)
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone: SIGNOFF PASS for 1.0, 1.1 and
       the square, own checks passed on three layouts, views 1.2 read back 12 of 12 (release 1.2,
       ``signoff_7eb6894.rst``)
     - as before, all three layouts
     - 0
     - as before
     - as before
     - 0 router
     - same DEFs as release-ab8eaf3 and square-f2ce6a3

   * - square13-trials
     - 1.1 synthesis, square variant with spares and released pins, T1 to T20
     - global route, and detailed route from T5 on (``floorplan_square.rst``)
     - -34.5 to +23.3 at global route (``fab`` inputs)
     - \-
     - \-
     - 4 to 193 tracks
     - 0 router, or 320 to 490 at a sequence file's pins (T5, T10, T11)
     - wire length 970,321 to 1,046,406 um
   * - square13-9fc781c
     - 1.1 synthesis, square variant of 9fc781c (release 1.3 layout)
     - routed, ECO, filled GDS; sign-off with ``--record`` and own checks
       (``signoff_square13.rst``)
     - +19.3 (flow's report), met at sign-off
     - 0
     - +9.2 FF
     - 63 tracks (58 edges)
     - 0 router; sign-off drc passed
     - 54.65% final, 1,862 spare cells
   * - eco-fixes trials
     - fixes patch, first RTL, then the reworked RTL
     - ECO on the routed 1.1 layout (``eco_fixes.rst``)
     - -1,208.0, then -103.1 (new cells placed from small nets), then -7.3
     - \-
     - \-
     - \-
     - 0 router
     - 1,726 then 570 cells copied
   * - eco-fixes-e53bdbf
     - fixes patch with the constant horizon steps
     - ECO routed and filled; sign-off stopped at equivalence (``signoff_fixes.rst``)
     - +2.3 (flow's report)
     - 0
     - +11.0 FF
     - \-
     - 0 router
     - 7 registers differ from the synthesis, not signed off
   * - eco-fixes-f2d207c
     - fixes patch with ``eco/fixes.force``, new cells placed as before
     - ECO routed and filled (``eco_fixes.rst``)
     - -281.7 (flow's report), copied logic unsized and 70 um apart
     - \-
     - +11.0 FF
     - \-
     - 0 router
     - not signed off
   * - eco-fixes-2493a9f
     - as above, new cells at the median of their nets and repaired on the placement
     - ECO routed and filled; sign-off with ``--record`` and own checks (``signoff_fixes.rst``)
     - +10.6 (flow's report), +13.8 at sign-off
     - 0
     - +11.0 at sign-off
     - \-
     - 0 router; sign-off drc passed
     - 1,354 cells added, 0 moved, 3,182 nets rerouted
   * - square13-fixes
     - fixes synthesis, square variant with spares and released pins
     - routed, ECO, filled GDS; sign-off with ``--record``, own checks and views (``signoff_fixes.rst``)
     - +13.4 (flow's report), +17.3 at sign-off
     - 0
     - +4.2 at sign-off
     - 58 tracks (56 edges)
     - 0 router; sign-off drc passed
     - 13,088 um2 of cells, 97,733 cells

Records
-------

- ``synthesis_count.rst``: instance count by unit and the choice of ``CONTEXTS``.
- ``placement_holdback.rst``: runs place-a and place-b, where the holdback cluster moved east.
- ``mutants.rst``: the mutants check, its survivors and the tests that now catch them.
- ``route_0bc4dcb.rst``: the routed layout, the own checks and the first full sign-off run.
- ``eco.rst``: the post-route ECO stage on a copy of that layout.
- ``signoff_3d42cf3.rst``: the clock root, supply via and mesh fixes, the bump model, and the
  first full sign-off run with ``--record`` (``signoff.csv``).
- ``closure_1f853d9.rst``: the fixed outline, the pinned thread count and the four identical
  builds, the congestion before detailed routing, and the clock budget split.
- ``signoff_1f853d9.rst``: the release run of 1.0, with the hand-off views, the IR check at the
  worst bump offset, the planted faults and the further draws of the sampled checks.
- ``units_1f853d9.png``: the README picture, drawn by ``make picture-units``.
- ``eco_seq_exhausted.rst``: the release 1.1 ECO, its sign-off runs and the table of its figures
  against release 1.0; ``eco_seq_exhausted.png`` is its picture (``make picture-eco``).
- ``signoff_ab8eaf3.rst``: the release run of 1.1, both sign-off configurations and the own
  checks on both layouts, with the 1.1 hand-off views.
- ``placement_5de779d.rst``: the placement of commit 5de779d, with its picture
  (``placement_5de779d.png``, drawn by ``make picture`` and reduced to 400 pixels with
  ImageMagick's ``convert -resize 400x -colors 64``).
- ``floorplan_square.rst``: the six floorplans of the square derivative at global route, with the
  pictures of the placements of the routed one (``floorplan_square_fp4.png``, ``make
  picture-units``) and of FP6 (``floorplan_square_fp6.png``, ``make square-picture-units`` with
  ``DEF`` set to its placement), and the patches that give FP5 and FP6
  (``floorplan_square_fp5.patch``, ``floorplan_square_fp6.patch``).
- ``signoff_square.rst``: the square layout's sign-off run with ``--record``, its own checks and
  IR at the worst bump shifts, the released layouts check and the table of its figures beside
  release 1.1; ``units_square.png`` is its picture (``make square-picture-units``).
- ``signoff_995b82a.rst``: the release command on the first release 1.2 candidate, the sign-off
  runs lost to the memory limit and run again, and the batched sign-off that followed.
- ``signoff_7eb6894.rst``: the release run of 1.2, the three sign-off configurations in one
  ``make signoff`` and the own checks on the three layouts, with the 1.2 hand-off views and the
  lock compared in runs of its own.
- ``floorplan_square.rst`` (Release 1.3): the twenty trials with spare cells and the released
  pins, with pictures of T1 (``floorplan_square13_t1.png``) and T12 (``floorplan_square13_t12.png``).
- ``signoff_square13.rst``: the release 1.3 layout's sign-off run with ``--record``, its own
  checks, the released pins checks and the table of its figures beside release 1.2;
  ``units_square13.png`` is its picture.
- ``eco_fixes.rst``: the fixes ECO on the release 1.1 layout, its trials and what failed;
  ``eco_fixes.png`` is its picture (``make picture-eco-fixes``).
- ``signoff_fixes.rst``: the sign-off runs, own checks and views of release 1.3 laid out with the
  fixes and of the fixes ECO, and the fixes ECO's earlier runs that did not pass;
  ``units_square13.png`` is now the picture of that 1.3 layout.
