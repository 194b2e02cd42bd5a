======================
Saki-EFE design review
======================

The plan was reviewed before any design work, by working concrete cases through it and
recomputing its budgets. Each finding below is a case that failed against the plan as it then
stood. The plan in ``doc/plan.rst`` and the interface in ``doc/interface.rst`` carry the fixes.

Review of the plan
==================

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Back-to-back 256-byte inner packets with a 64-byte outer header take 4 segments in and 6
       out, so packet ``k`` is taken at cycle ``4k``, leaves at ``8 + 6k``, and the third one
       misses the 10-cycle encap latency.
     - high
     - ``enc_ingress`` paces acceptance against the egress backlog. Latency counts from the
       accepted transfer, with wake cycles inside it.
     - ``workload`` run (bound on every packet), ``rates`` run
   * - R2
     - With an IPv4 outer header and a 1,500-byte inner packet, the first ``fab_out`` segment
       must carry ``tlen`` at about cycle 10, but the pad length arrives at cycle 24.
     - high
     - The strip point and ``fab_out_tlen`` come from the inner header. The trailer is checked at
       the end, and a mismatch is tagged on the last segment.
     - ``decap_sweep`` and ``workload`` runs, ``exceptions`` run for the mismatch
   * - R3
     - An IPv4 outer header, a 1,040-byte inner packet and a legal pad of 254 put the trailer
       start in segment 16 of 22, and a 5-segment holdback forwards 12 pad bytes.
     - high
     - Bytes past the inner length are not forwarded, and the holdback keeps each packet's last
       segment until the trailer check.
     - ``decap_sweep`` run, with pad lengths up to 255 from the reference model
   * - R4
     - A fab reset alone on a 200G part in low mode returns the mode register to reset, and the
       mux leaves ``pll_b`` in mid-packet for ``pll_a``, which is off.
     - high
     - ``MODE``, ``mode_ctrl`` and the clock mux are reset only at power-on, and the mux comes up
       on ``pll_b``. A switch already started completes.
     - mode-switch bench (``scripts/mode_switch.sh``), ``fab_reset`` run
   * - R5
     - A core reset with both root gates closed leaves the gated registers unreset, and
       ``cry_out_tvalid`` is unknown after release. A mux reset to ``pll_a`` gives a 200G part no
       core clock, and the scan mux cannot leave a stopped clock.
     - high
     - Root-gate enables are forced on during a core reset, the mux resets to ``pll_b``, stream
       ``tready`` and ``tvalid`` are forced low from the registered reset, and ``scan_mode``
       forces the scan mux.
     - ``core_reset`` and ``idle_wake`` runs, four-state reset simulation
   * - R6
     - A core reset after 10 of 25 ``cry_out`` segments lets the next packet start with no end
       flag before it. On ``fab_in``, a mid-packet segment taken first after release is framed
       under a stale SA.
     - high
     - Each ingress drops segments until the next start flag and counts them. An output inside a
       packet sends one closing segment with ``ABORTED``, from a flag that only power-on resets.
     - ``core_reset`` run
   * - R7
     - One-cycle exception pulses at 1 ns sampled on the 2.5 ns ``clk_fab`` are mostly missed,
       and 100 events count about 40.
     - medium
     - Counters and interrupt causes stay in the core domain and cross by handshake as held
       levels.
     - ``exceptions`` run (100 bad-SPI packets count 100), ``events`` run
   * - R8
     - At SS a port buffer, two AND-OR muxes and a clock gate in RVT or LVT take about 234 ps, and
       a 196 um trunk from the south edge and a 10,000-sink tree add over 200 ps, against a
       350 ps limit.
     - high
     - The clock root sits at the die centre, the clock path is SLVT, and the budget is 150 ps to
       the root gate output and 200 ps from there, with an H-tree per lane. After routing the
       split was set anew from the measured figures at 190 ps and 160 ps (plan, Clock path
       budget).
     - clock skew and insertion script, ``make check-clock-skew``: 311.3 ps and 59.4 ps of skew at
       SS in high mode, 327.4 and 59.2 ps in low mode, on the routed layout of 3d42cf3. The root
       gate outputs are at 165.6 ps (high) and 181.7 ps (low), and the tree below them takes
       145.7 ps, which leaves 38.7 ps (high) and 22.6 ps (low) on the limit
   * - R9
     - Macro power alone is 1.1 W/mm2 over the core. With one feed point per bump 50 um apart, a
       realistic 2 W/mm2 drops about 3.4%.
     - high
     - Each bump feeds the M9 straps under it along its width, and the mesh is derived from the
       power in the plan (Power grid).
     - signoff's power and ir checks with the bump model as ``power.sources``: 1.28% on the
       routed layout of 3d42cf3
   * - R10
     - A 64x256 macro placed at y = 11.070 um has its pins at 11.130 + 0.048k um, off the M4
       tracks at 0.012 + 0.048n um, so none of its 521 pins can be reached.
     - medium
     - Each macro origin is snapped for its orientation so that its pin centres lie on M4 tracks.
     - the CI floorplan check, detailed routing without pin-access errors
   * - R11
     - At 44,000 instances after synthesis at 8 contexts, the sizing rule raises ``CONTEXTS`` by
       about 2,000 instances each.
     - low
     - None. More contexts keep smaller packets at full rate, which is function and not padding.
       If the range ends first, the planned size is corrected.
     - ``rates`` run figures for 256 and 512 bytes, the instance counts in ``runs/``

Later cases
===========

These cases were found afterwards by reading the plan against the requirements. Each held against
the plan and is fixed in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The four stream ports are synchronous to ``clk_core``, which is made inside the block, and
       no neighbour had it to clock its port registers.
     - high
     - ``fab_clk`` (west) and ``cry_clk`` (east) forward the core tree root, ungated, and the port
       budgets count from them.
     - every bench run clocks its stream drivers from them
   * - S2
     - A core reset asserted asynchronously could corrupt a sequence-number write in progress or
       cut a clock pulse short.
     - high
     - Assertion of the core reset is synchronized outside power-on. Only power-on asserts
       asynchronously.
     - ``core_reset`` run, and the structure shows in signoff's crossing check
   * - S3
     - A decap packet with a missing, zero or too large inner length had no output length, so it
       produced no output and never freed its context.
     - high
     - An early ``INNER_LENGTH`` exception sends one zero-length segment with the code and frees
       the context.
     - ``exceptions`` run
   * - S4
     - A core reset during an SA load could reset the load handshake, so the load ran again after
       release and rewrote a sequence number that packets had already advanced.
     - high
     - The load toggles and the staged record are reset only at power-on, and a reset in the
       commit cycle cancels the whole commit.
     - ``core_reset`` run, the SA-load Murphi model
   * - S5
     - The 48-byte template entry is full with IPv6 and NAT-T, and had no room for the outbound SPI
       and the SA's flags.
     - medium
     - Flags and SPI sit in the IPv6 payload length, UDP length and UDP checksum positions of the
       entry, which the builder computes.
     - ``workload`` run with distinct inbound and outbound SPIs
   * - S6
     - Scan capture between the core and fab trees was not timed in any mode.
     - medium
     - A fourth timing mode, ``capture``, with ``scan_mode`` 1 and ``scan_en`` 0 and both trees on
       ``clk_scan``. The layout flow leaves both test inputs free, so hold repair covers it.
     - signoff's sdc, constrained and exceptions checks in the early run; its slack check in the
       full run

Release 1.1
===========

Release 1.1 stops each SA's sequence number at 2^64 - 1 and tags every later packet of that SA
with code 11 (plan, Release 1.1). The plan's release 1.1 section was reviewed in the same way
as the plan, against the requirements and the 1.0 specification and RTL of the sequence
pipeline, which gave cases E1 to E7. Cases E8 to E16 come from a second review, of the amended
specification and plan, that was given only the requirements and those two documents.

Review of the release 1.1 plan
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A load of 2^64 - 1 commits in cycle C, and a packet of the same SA is taken in C. It reads
       the loaded value through the write-stage bypass with ``full`` at 0, counts on to 0, goes
       out as 0 with code 0 and writes 0 back. The same packet three cycles later reads the file
       and is tagged.
     - high
     - A load sets ``full`` from the loaded value, off the loop, as 1.0 does for ``ones``.
     - ``test_seq_exhausted`` in the ``sa_race`` run (loads of 2^64 - 1 and 2^64 - 2, same-SA packets 0 to 3 cycles
       after the commit), ``model/seq_pipe_exhausted.m`` in ``make model`` and its E1 seed in
       ``make model-seeded``
   * - E2
     - An SA at 2^64 - 1 gets packets B and C back to back. B saturates, but the 1.0 rule sets
       ``ones`` only when the low half was 0xFFFFFFFE, so it clears the flag. C takes the value
       through the bypass, counts on to 0xFFFFFFFF_00000000 with code 0, and the SA counts up
       again.
     - high
     - A saturated operation carries its flags over unchanged, and a file read recomputes them
       from the read data.
     - ``test_seq_exhausted`` in the ``sa_race`` run (40 back-to-back packets of an SA loaded with 2^64 - 2),
       ``make model`` and its E2 seed in ``make model-seeded``
   * - E3
     - The 1.0 Murphi model holds the number as one scalar with no halves or flags, so a
       saturation check on its value passes while the RTL has E1 and E2.
     - high
     - The 1.1 model holds both halves, each stage's flags, the recomputation on a file read and
       the load's flags, at a width ``W`` at which saturation is reached. Every packet of an
       exhausted SA must be tagged and numbered 2^W - 1.
     - ``make model`` on ``model/seq_pipe_exhausted.m``, ``make model-seeded`` with the E1 and
       E2 faults, each stopped by a counterexample
   * - E4
     - The plan claimed that no compare enters the increment loop. A file read has no stored
       flag for the upper half, so the 64-bit read data needs an all-ones detection in the
       loop's cycle.
     - low
     - The claim is dropped. The detection runs beside the bypass select and the incrementer and
       enters the value path only at the saturation select.
     - ``make eco-timing``, loop slack through the macros' read data at SS in high mode before
       and after (``runs/eco_seq_exhausted.rst``)
   * - E5
     - An exhausted SA sets ``EXCEPTION`` on each packet, but no counter moves and no register
       names the SA, so software cannot find it.
     - low
     - No register is added. The crypto cluster drops each packet with a code other than 0 and
       reports its SA.
     - ``doc/interface.rst`` sections 3 and 7, ``doc/integration.rst`` (Release 1.1)
   * - E6
     - The specification promised that a number seen on ``cry_out`` is not used again, and said
       that a wrap is not detected. Code-11 packets repeat 2^64 - 1.
     - low
     - Both statements are amended for code-11 packets, which the crypto cluster drops.
     - ``doc/interface.rst`` sections 3, 8 and 11
   * - E7
     - The code-11 tags and the pipeline's new flags are new clock sinks and scan cells in a
       routed layout.
     - low
     - The ECO hooks them to the encap tree and stitches them into the chains. The ``[frozen]``
       table keeps ports, pins, pin order and outline, and placement as long as no start cell
       moves.
     - ``make eco-own-checks`` (clock skew and scan shift on the ECO layout), sign-off of
       ``signoff/saki_efe_seq_exhausted.toml`` with its ``[frozen]`` table

Review of the amended specification and plan
--------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E8
     - The repeated number leaves in the ESP header and IV slot on the first ``cry_out``
       segments, and code 11 only on the last. A crypto cluster that encrypts and forwards
       segments as they come would send a packet under a repeated IV before it sees the code.
     - high
     - None in the RTL. The code stays on the last segment, like every encap code since 1.0.
       The specification and the integration notes require the crypto cluster to hold each
       packet until its last segment, or discard it whole, and to drop each packet with a code
       other than 0.
     - ``doc/interface.rst`` section 3, ``doc/integration.rst`` (Release 1.1)
   * - E9
     - The plan did not say where a sequence load sits in ``seq_pipe`` or what a core reset does
       to it. A core reset that dropped a load of 2^64 - 1 in the read stage would leave the SA
       counting on from its old number after the load was acknowledged.
     - high, as reported
     - None needed in the RTL, where only power-on resets the load's valid bits, as in 1.0. The
       plan now gives the load's stages and cycles and states that a core reset does not drop
       it.
     - ``test_seq_exhausted`` in the ``sa_race`` run (a load while an exhausted packet is in flight, a core reset with
       one in flight), seed ``load_cleared_by_core_reset`` of the 1.0 model in
       ``make model-seeded``
   * - E10
     - Nothing said whether the saturation select acts on a load. If it did, a load of 0 onto an
       exhausted SA would be saturated and tagged, and the SA could not be reloaded under
       traffic.
     - high, as reported
     - None needed in the RTL, where a load takes priority in the read stage. Its value and flags
       come from the loaded value, and ``write_exhausted`` is set only for a packet. The plan and
       the specification now say so.
     - ``test_seq_exhausted`` in the ``sa_race`` run (a reload of 0 onto an exhausted SA inside a stream of its own packets),
       ``make model`` (tagged exactly when the SA is exhausted)
   * - E11
     - ``full`` of the written value is the AND after the saturation select, so ``write_full``,
       the bypass, the saturation select and the 64-input AND form a loop longer than the value
       path.
     - high
     - ``full`` of a packet's result is now found beside the incrementer (current value full or
       2^64 - 2). The first ECO layout, with the AND after the select, missed setup on this loop by
       89 ps at SS in high mode.
     - ``make eco-timing``, slack of this loop and of the value path before and after
       (``runs/eco_seq_exhausted.rst``)
   * - E12
     - The plan did not say in which cycle and into which context the code-11 tag is written, so
       a tag could meet the wrong packet.
     - low
     - ``seq_pipe`` and ``hdr_builder`` run in step, and the tag is written into the header's
       context in the same cycle as ``context_sa_invalid``, for each packet, as 0 or 1. The plan
       states this.
     - the ``encap_path`` assertion on ``header_valid`` in every bench run, ``test_seq_exhausted`` in the ``sa_race`` run
       (exhausted and live SAs interleaved)
   * - E13
     - The crypto cluster's report was not defined, and an ``ABORTED`` closing segment
       (``tsa = 0``) would be reported against SA 0.
     - low
     - The report names the SA (``cry_out_tsa``, held over all segments) and the code of the
       last segment. ``ABORTED`` closing segments are left out.
     - ``doc/interface.rst`` section 3, ``doc/integration.rst`` (Release 1.1)
   * - E14
     - Software cannot tell release 1.1 from 1.0, so it cannot know whether code 11 can come.
     - low
     - ``ID`` reads 0x5AEF0110 in 1.1, a constant in ``ahb_regs``. No register is added.
     - ``doc/interface.rst`` sections 7 and 11, the bench's ``ID`` check after power-on in every
       run on the patched RTL
   * - E15
     - The specification left open whether an exhausted packet counts in ``ENC_PACKETS`` and
       what the ``EXC_COUNT`` address of code 11 reads.
     - low
     - It counts in ``ENC_PACKETS`` like each encap packet and in no ``EXC_COUNT``. The
       ``EXC_COUNT`` addresses stop at code 10, and 0x16C reads 0 like any address with no
       register.
     - ``doc/interface.rst`` section 7, ``test_seq_exhausted`` in the ``sa_race`` run (counters after code-11 packets)
   * - E16
     - Section 10 of the specification and the plan said that each packet of an exhausted SA
       goes out with ``SEQ_EXHAUSTED``, while ``LENGTH`` and ``SA_INVALID`` come first in the
       code order.
     - low
     - Corrected to a code other than 0, ``SEQ_EXHAUSTED`` unless ``LENGTH`` or ``SA_INVALID``
       applies.
     - ``doc/interface.rst`` sections 3 and 10, ``doc/plan.rst`` (Release 1.1), ``sa_race``
       run (code 11 with ``LENGTH``, ``SA_INVALID`` and a bad inner version)


Release 1.2: the square derivative
==================================

The derivative keeps release 1.1's design and changes the outline to a square. Its plan was
reviewed twice: once by working the 1.0 arrangement into the square (D1 to D4 and the minor
points), and once more, after the first arrangement was drawn, by a reader who had only the
requirements and the amended plan (Q1 to Q5). The fixes are in ``doc/plan.rst`` (Release 1.2).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The core is about 216 um tall, so an even split gives 108 um lanes. The 2 x 2 holdback
       (94.6 um) leaves about 2 um of rows at the south edge and covers most of the south pin
       band, so the AHB, mode, reset, scan and clock port logic has no rows near its pins, and
       the raw clocks must run up the channel that overflowed most in 1.0.
     - serious
     - The 1.0 arrangement is not kept. The holdback stands 22 um off the south edge in the
       east half, the south pin band lies under it, and the clock root sits above its channel,
       with the clock path budget measured again on the square.
     - floorplan picture and global route by area (``runs/floorplan_square.rst``), ``make
       square-check-clock-skew`` at SS, TT and FF in both modes
   * - D2
     - The 84 um templates at the north edge leave about 19 um of rows and 24 um of routing
       height below them in a 108 um lane, where 1.0 had 48.8 um and still held 47 of its
       overflow places.
     - serious
     - The templates moved into the west half on the lane boundary, so the encap lane runs above
       them with 65 um of rows. The floorplan is judged by a global route of the square before
       detailed routing.
     - global route by area (``runs/floorplan_square.rst``): 20 tracks of overflow left in the
       encap lane, listed as open
   * - D3
     - A floorplan or pin script shared by both outlines needs branches that only the square
       wants, and any slip changes the 1.0 DEF on which 1.1 is built. The 1.0 configuration's
       planted outline fault also patches the 1.0 settings.
     - serious
     - The derivative has its own settings, floorplan, pin and clock root files under
       ``flow/square``. The 1.0 files are unchanged, and ``make signoff`` compares the rebuilt
       1.0 and 1.1 DEFs with the released ones.
     - ``make check-released`` (``scripts/released_layouts.sh``), seen to fail on a changed DEF
       (``runs/signoff_square.rst``)
   * - D4
     - The first limits held only a die area of 49,000 to 50,000 um2, which the 1.0 die
       (49,381 um2) also meets.
     - serious
     - The locked limits also hold the die's height over its width to 0.99 to 1.01.
     - the goals of the derivative's sign-off run
   * - D5
     - The worst bump offset was searched in y alone, while the east edge of the wider die can
       lie about 47 um from a VDD column.
     - minor
     - The search covers shifts in x, in y and in both, for each rail.
     - ``make square-check-ir-worst``
   * - D6
     - The holdback channels could shrink below the 20 um of 1.0.
     - minor
     - The holdback channel stays 20 um.
     - ``flow/square/macros.tcl``, floorplan picture
   * - D7
     - The square could be read as replacing the 1.5 ratio for both chips.
     - minor
     - The derivative's documents say that the square serves the second chip only.
     - ``doc/plan.rst`` and ``doc/integration.rst`` (Release 1.2)
   * - Q1
     - The plan gave the block the whole 14 mV a rail and let the top take what the block
       leaves. A later change that raises the block's drop still signs off, and the top cannot
       size its grid for the slot before the block's layout exists.
     - serious
     - The square's sign-off configuration tightens the block's share to 1.5% (10.5 mV) a rail
       at every offset checked, so the top is given a fixed 0.5% (3.5 mV).
     - ``[limits]`` of ``signoff/saki_efe_square.toml``, the ir check of the sign-off run and of
       ``make square-check-ir-worst``
   * - Q2
     - The 17 to 19 um of rows under the holdback cannot carry the 512-bit read bus as well as
       the south pin band's logic, and little room is left east of the decap contexts.
     - serious
     - No floorplan change. The routed layout carries the read bus over the low column on M6
       and under the cluster, with no router marker left. The global route still overflows 140
       tracks around the holdback channel, which stays open.
     - ``runs/floorplan_square.rst``, the routing and drc checks of the sign-off run
   * - Q3
     - The plan had no clock budget for the square, and scaling the 1.0 tree to the farthest
       sink from the moved root gave about 166 ps below the root gates, over the 160 ps share.
     - serious
     - The budget is split again from the square's measured layout. The root gates are reached
       at 152 ps (high) and 170 ps (low), and the tree below them takes 149 ps, so the total is
       within 350 ps in both modes.
     - ``make square-check-clock-skew``, table in ``doc/plan.rst`` (Release 1.2)
   * - Q4
     - Choosing the worst offset by distance alone can miss the worst drop, which depends on
       where the power is drawn. The largest drop in a sheet model came at a shift that the
       first search did not pick.
     - minor
     - The search gives each rail's worst shift in x, in y and in both (six cases, run where
       they differ), which includes the shift of that largest drop (22.5 um east, 2.5 um south).
     - ``make square-check-ir-worst``
   * - Q5
     - The west pins split at the middle of the edge, while the lane boundary on the west side
       runs along the top of the templates. About 200 ``fab_in`` pins face T0, and their port
       registers share the strip west of T0 with the ``fab_out`` registers.
     - minor
     - No change. The strip west of T0 is 5 um of rows, which holds the port registers, and the
       fab port budgets are met at sign-off.
     - port budget items of the sign-off run's slack check


Release 1.3: the square derivative with spare cells
===================================================

Release 1.3 adds spare cells to the derivative and cleans up its global route, with release
1.2's boundary kept. Its plan was reviewed twice: once by two readers of the requirements and
the whole plan (S1 to S4 and the minor points S5 to S8), and once more, after the first
arrangement with spares was drawn, by a reader who had only the requirements and the amended
plan (V1 to V8). The fixes are in ``doc/plan.rst`` (Release 1.3).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The spares, flops included, go in after global placement with ``dont_touch``, so about
       180 ``SDFH`` flops are in the database when the tree is built. A ``dont_touch`` flop
       stops the tree builder, so no trial ever reaches global route.
     - serious
     - ``dont_touch`` on the spare gates and tie cells only. The spare flops are fixed but free.
     - every floorplan trial of 1.3 reached global route (``runs/floorplan_square.rst``); the
       spare check counts 266 flops on the final layout
   * - S2
     - Spare flops with tied clock pins read as registers with no clock in the timing check of
       sign-off and of CI's early run.
     - serious
     - The early run on the first placed trial listed 274 such pins in every mode, so each spare
       flop's clock joins the gated clock leaf of its lane (``SPARE_CLOCK = gated``).
     - the early run on trial 1 (failed, 274 pins) and on trial 12 (passed), the idle power check
       on the final layout
   * - S3
     - T0 and its halo leave a 5 um strip of rows along the west edge with the ``fab`` port
       registers, which no grid point reaches. A cell at (4.7, 107) um is 29 to 54 um from the
       nearest cluster.
     - serious
     - Clusters go by coverage: a grid, then one more cluster wherever a row point is still too
       far from every cell of a cluster. The check holds every standard cell to 20 um of each
       spare type.
     - ``make square-check-spares`` on the final layout, and its planted fault (one cluster
       removed) in the sign-off configuration
   * - S4
     - With the frozen start and the 1.3 pins both taken from a rebuild of 1.2, a tool change
       that moves a cell of 1.2's first global placement reassigns pin slots, and 1.3 and its
       reference move together while the abstract differs from the one the second chip uses.
     - serious
     - A pin file written once from 1.2's pin placement is committed with its generator, and
       the 1.3 flow places the pins from it. ``make signoff`` rebuilds 1.2's pin stage, requires
       the same pin file, and only then uses that stage as the frozen start.
     - ``make check-released-pins`` and the frozen check, each with a planted fault (a pin moved
       by one M4 track) in the sign-off configuration
   * - S5
     - The spare flops match no scan exclusion, so stitched before them they would break a chain
       with a tied clock, and stitched after them they stand off the chains without a rule.
     - minor
     - The spares go in after the stitch, their pattern joins ``SCAN_EXCLUDE``, and the scan
       rule of ``doc/interface.rst`` names them.
     - ``make square-check-scan-shift`` through every chain, ``make square-check-floorplan``
       (scan flops, with the spare flops counted apart)
   * - S6
     - Reading the rebuilt 1.2 stage at build time would add a 1.2 rebuild to CI, which already
       took 1,252 s against its 20-minute aim.
     - minor
     - The committed pin file; CI compares the placed layout's pins with it.
     - CI's time, ``make square-check-pins`` in CI
   * - S7
     - The rows outside macros and halos are about 28,600 um2, not 32,000, and a cluster is
       about 1.6 um2.
     - minor
     - The counts in the plan follow the layout.
     - the spare check's counts and area
   * - S8
     - The clock root could move off the holdback channel with a new arrangement of the banks.
     - minor
     - The root is found from the banks facing across the channel, 8 um above it, in every
       arrangement.
     - skew and insertion at each trial (``runs/floorplan_square.rst``)
   * - V1
     - The pin file and the frozen start both rest on rebuilds of 1.2's pin stage. A tool change
       before the file was written would move a pin in both, and the check would pass against a
       boundary that differs from the one handed to the second chip.
     - serious
     - The pin file was compared once with the pins of release 1.2's final layout, rebuilt from
       7eb6894 to a DEF whose sha256 equals the released one (a5abe3c3...): all 2,553 equal. The
       1.3 layout's pins are compared with the file directly, in CI on the placed layout and in
       the own checks on the final one. The rebuild comparison stays, so that a tool change that
       moves pins is seen.
     - ``runs/signoff_square13.rst``, ``make square-check-pins`` (seen to fail on a moved pin)
   * - V2
     - The frozen table keeps the boundary's geometry, not its timing. A moved clock root or a
       new tree changes the forwarded clocks and the port arcs of the views that the top was
       timed against.
     - serious
     - The port budgets of the specification hold at sign-off as before, and the views of 1.3 are
       reissued. The integration notes give 1.3's port timing and clock figures beside 1.2's and
       say that the top must read the 1.3 views. No tolerance against 1.2's arcs is checked.
     - sign-off slack check (port budgets), ``make views RELEASE=1.3``, ``doc/integration.rst``
   * - V3
     - FP6 was judged with its own pin placement, and the clock root follows the banks while the
       clock pins stay at 1.2's place.
     - serious
     - Every 1.3 trial ran with the released pin file and the spares. The root moved 10 um east
       of 1.2's with the banks, and insertion and skew were measured in both modes at each trial
       and on the final layout.
     - ``runs/floorplan_square.rst``, ``make square-check-clock-skew``
   * - V4
     - "Timing nearly met" had no number, overflow outside the three areas was not counted, and
       the trials might run without the spares.
     - serious
     - The gate is stated in numbers in the plan, the record gives overflow in every area (the
       decap lane too), and every trial ran with the spares. The limits stay the locked ones.
     - ``runs/floorplan_square.rst``
   * - V5
     - Placement held row points to 18 um of a gate strip's centre, which does not bound the
       distance to a spare at the strip's other end, and the planted fault could pass.
     - minor
     - Placement now measures to the farthest cell of a cluster with a 19.5 um bound. The planted
       faults remove the south-west corner's cluster, whose cells are then far beyond 20 um, and
       leave one spare flop movable.
     - ``make square-check-spares`` and its two faults in the sign-off configuration
   * - V6
     - A spare flop put to use by a metal fix keeps its ``spare_*`` name and stays excluded from
       the scan checks, and equivalence of the unused spares was not settled.
     - minor
     - The scan rule requires the fix to rename a used spare flop and to stitch it or state its
       test. Sign-off's equivalence, structure and frozen checks passed with the unused spares.
     - ``doc/interface.rst`` (Scan), sign-off run of the 1.3 layout
   * - V7
     - ``ID`` stays 0x5AEF0110, so software can't tell a metal-fixed part from 1.3.
     - minor
     - Not taken: release 1.3 keeps the 1.1 ``ID``, which is folded into the AHB read
       logic. A later metal fix that changes function must change ``ID`` with spare gates in that
       logic or be told apart by the chip's own revision.
     - open, ``doc/integration.rst``
   * - V8
     - The plan counted 15 cells a cluster, gave the spare area as a share of cells and macros,
       and tied the flops' scan inputs both high and low.
     - minor
     - Corrected: 14 cells, the share of the standard-cell area, and the ties as built.
     - the spare check's counts and area

Fixes ECO of release 1.1
========================

Three faults of the release 1.1 RTL were seen in simulation at ``CONTEXTS`` 4, 8 and 16, each
with a failing case at the ports. The fixes are in ``doc/plan.rst`` (Fixes ECO of release 1.1),
and each bench run below fails on the 1.1 RTL and passes on the patch (``runs/eco_fixes.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A decap packet of 66 segments with 20 inner bytes: the holdback keeps the 65 trailer-only
       segments until the trailer check, the ingress stops at 64, and decap hangs. A short packet
       filled that far hangs the same way.
     - serious
     - The holdback frees trailer-only entries as they are written.
     - bench run ``decap_far_trailer`` (also inside ``decap_sweep``)
   * - F2
     - An encap packet of 65,451 bytes on an IPv6 NAT-T SA: ``Lout`` = 65,536 wraps to 0, the
       packet leaves with code 0, the pacing count underflows and encap stops.
     - serious
     - Outer lengths past 16 bits; the packet is cut to ``Lin = 65,514 - H`` with ``LENGTH``
       (interface, section 3).
     - bench run ``encap_outer_length`` (also inside ``exceptions``)
   * - F3
     - A one-segment decap packet 32 cycles after a dropped stray segment is checked against an
       undefined context, because the decap clock stops for the cycle of its context read.
     - moderate
     - The decap port register counts as inside a packet.
     - bench run ``idle_edge`` (also inside ``idle_wake``)
   * - F4
     - ``ID`` stays 0x5AEF0110, so software can't tell release 1.1 from the fixes ECO.
     - minor
     - Not taken: the ECO adds no function. The chip's own revision must tell the parts apart.
     - open, ``doc/integration.rst``

