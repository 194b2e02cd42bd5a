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
