=============
Saki-EFE plan
=============

Saki-EFE frames IPsec ESP tunnel packets for one 400G Ethernet port of a cellular security gateway
SoC. The SoC carries two engines, one per port, and each serves 256 SAs. The block is one flat
level, ``saki_efe``, built in ASAP7 at 1.0 GHz with about 50,000 instances and ten SRAM macros. It
is closed in high mode, low mode and scan shift on one layout with full scan.

Encapsulation runs west to east in the north half of the block, and decapsulation east to west in
the south half. The fabric sits on the west edge and the crypto cluster abuts the east edge. What
is seen at the ports and registers is specified in ``doc/interface.rst``, and these notes cover
how the block is built.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - Unit
     - Clock
     - Job
   * - ``enc_ingress``
     - encap gated
     - ``fab_in`` port register, context allocation, payload buffer, pacing
   * - ``hdr_builder``
     - encap gated
     - template read, lengths, checksum, SPI, sequence number and IV fill
   * - ``seq_pipe``
     - encap gated
     - sequence-number read, increment and write with the same-SA bypass
   * - ``byte_realigner`` (two)
     - encap or decap gated
     - shift and merge with a carried residual
   * - ``trailer_add``
     - encap gated
     - pad, pad length, next header, ICV slot
   * - ``dec_ingress``
     - decap gated
     - ``cry_in`` port register, context allocation
   * - ``outer_parser``
     - decap gated
     - outer header, UDP 4500, SPI check, inner length, early exceptions
   * - ``holdback``
     - decap gated
     - 64-segment buffer that keeps each packet's last segment until the trailer check and absorbs
       ``fab_out`` backpressure
   * - ``trailer_strip``
     - decap gated
     - trailer checks, code on the last segment
   * - ``sa_store``
     - always-on core
     - template and context memories, SA-load commit
   * - ``idle_ctrl``
     - always-on core
     - idle detection, root-gate enables, ingress open and drain
   * - ``event_stats``
     - always-on core
     - counters, snapshot, interrupt causes
   * - ``ahb_regs``
     - ``clk_fab``
     - AHB-Lite slave, registers, SA-load staging
   * - ``mode_ctrl``
     - ``clk_fab``
     - drain, switch and resume for a mode change

The encap path is wired in ``encap_path`` and the decap path in ``decap_path``. SRAMs, clock gates,
clock muxes and synchronizers are reached only through wrappers (``sram_*``, ``clk_gate``,
``clk_mux_glitchfree``, ``clk_scan_mux``, ``sync_2ff``, ``rst_sync``).

The realigner is the hardest unit. Its loop is the residual byte count (6 bits), which sets the
next segment's shift over all 512 bits and must close in one cycle. Only the count closes in one
cycle. The shift selects are replicated per 64-bit lane group from registered copies of the count,
so that no register drives 3,072 multiplexer selects.


Packet contexts
===============

A packet context holds one packet from its first segment at the ingress to its last segment at
the egress. It keeps the SA index, the lengths, the pad count, the sequence number, the exception
code and, on encap, the finished outer header (up to 64 bytes). ``CONTEXTS`` in ``saki_pkg`` sets
the number per direction, the same for both.

We plan 8, and the accepted range is 4 to 16. More contexts keep smaller packets at full segment
rate, so ``CONTEXTS`` is the main size knob. The instance count is measured at the first
synthesis, and ``CONTEXTS`` is then set within its range to come nearest 50,000 instances. Each
context is about 2,000 instances (estimate). Packets of 512 bytes and over keep full rate anywhere
in the range, and 256-byte packets at 8 and over. If the range ends before the count is reached,
the planned size is corrected, and nothing is padded or cut.


Pipelines
=========

Encap
-----

The first segment is taken at ``fab_in`` in cycle 0.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Cycle
     - Stage
   * - 1
     - context allocated, template and sequence addresses registered, reads issued
   * - 2
     - macro read (218 ps clock to output, typical view only)
   * - 3
     - fields filled, sequence bypass and write-back, checksum partial sums
   * - 4
     - checksum folded, header written to the context
   * - 5 to 6
     - realigner merges the header and the first payload bytes
   * - 7
     - trailer unit
   * - 8
     - ``cry_out`` register, first segment visible

That leaves 2 cycles of the 10-cycle bound for wake cycles and pacing. An encap packet is longer
at the output than at the input, so a free-running ingress would let latency grow packet by
packet. ``enc_ingress`` therefore paces acceptance. It takes a first segment only when the egress
backlog lets that packet's first segment leave within the bound, and the output never idles for it
while packets wait.

Decap
-----

Decap cannot wait for the pad length, which comes in the last segment, because ``fab_out`` carries
the inner length on its first segment. ``outer_parser`` takes the strip point and the output
length from the inner header, which lies within the first two input segments for every outer
format. Bytes past the inner length are trailer and are not forwarded. ``trailer_strip`` checks
the trailer when the last segment arrives, and the holdback keeps each packet's last output
segment until that check is done.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Cycle after the last ``cry_in`` segment
     - Stage
   * - 1
     - ``cry_in`` register, trailer fields extracted
   * - 2 to 3
     - trailer check, holdback write of the last segment
   * - 4 to 5
     - holdback read
   * - 6 to 8
     - realigner
   * - 9
     - ``fab_out`` register, last segment visible

That is 9 of the 12 cycles allowed. The holdback also absorbs up to 64 segments of ``fab_out``
backpressure, so that the crypto side keeps flowing.

The holdback has two banks that alternate by segment, each of two 64x256 macros (low and high
halves of the segment). A write that meets a read in the same bank goes to a one-segment staging
register and is written in the next cycle, when the read has moved to the other bank.

Sequence numbers
----------------

The sequence number is read in cycle 1 and written back in cycle 3. The two register files are
split on SA index bit 7. A second packet of the same SA that reads before the first one's write
has landed takes the incremented value from a bypass, which compares SA indices in every stage
between read and write. Back-to-back packets of one SA therefore need no stall. From release 1.1
the number stops at 2^64 - 1, as described under Release 1.1 below.

An SA load with a sequence part enters ``seq_pipe`` in its commit cycle. The cycle before it is a
hold cycle in which neither ingress takes a first segment, so the load takes the cycle-1 slot that
no packet uses. From there it moves like a packet. It is in the read stage in the next cycle and
is written back from the write stage in the cycle after, two cycles after the commit. A packet of
the same SA taken in the commit cycle or later takes the loaded value from the same bypass and
adds 1. The load's value also replaces every in-flight increment of that SA, so a write-back or
bypass from an older packet cannot overwrite it. The outcomes are stated in section 10 of
``doc/interface.rst``.

The load has its own valid bits in ``seq_pipe``, which only power-on resets. A core reset drops
the packets in flight but not the load, because the load has been acknowledged when it enters and
must reach the file.

The SA-load message exchange and this pipeline are model-checked in Murphi before their RTL is
written (``make model``, outside CI). The ESP replay rule at the far end depends on numbers that
are unique and increasing per SA, so this is the one protocol in the block that needs a proof.
Each counterexample becomes a case of the ``sa_race`` bench run.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 34 22 8 18 18

   * - Use
     - Macro
     - Count
     - Ports
     - Size (um)
   * - Outer header templates, 256 x 384
     - ``fakeram_256x128``
     - 3
     - single
     - 16.72 x 84.00
   * - Decap contexts, 256 x 128
     - ``fakeram_256x128``
     - 1
     - single
     - 16.72 x 84.00
   * - Sequence numbers, 256 x 64
     - ``fakeregfile_128x64``
     - 2
     - 1 read, 1 write
     - 8.36 x 33.60
   * - Holdback, 64 x 512 a bank, two banks
     - ``fakeram7_64x256``
     - 4
     - single
     - 33.25 x 46.80

The kit ships no usable model for ``fakeram7_64x256`` and a model with other ports for
``fakeregfile_128x64``, so the project writes both. All macro Liberty is typical only.
Figures that rest on it are estimates, and the timing constraints derate the macros by 10%, twice
the cells' derate.


Clocks and modes
================

::

    pll_a --+
            +-- u_core_clk_mux --+
    pll_b --+   (glitch-free)    +-- u_core_scan_mux --+-- u_enc_cg --> encap tree
    clk_scan --------------------+   (glitch-free)     +-- u_dec_cg --> decap tree
                                                       +-- always-on tree
                                                       +-- fab_clk (west), cry_clk (east)

    clk_fab --+-- u_fab_scan_mux -- fab tree
    clk_scan -+

.. list-table::
   :header-rows: 1
   :widths: 16 34 14 36

   * - Clock
     - Source
     - Period
     - Modes
   * - ``pll_a``
     - port
     - 1.0 ns
     - all
   * - ``pll_b``
     - port
     - 1.6 ns
     - all
   * - ``clk_core``
     - generated at the core mux output
     - master's
     - high (``pll_a``), low (``pll_b``)
   * - ``fab_clk``, ``cry_clk``
     - generated at the ports from the core tree root
     - master's
     - high, low, shift (``clk_scan``)
   * - ``clk_fab``
     - port
     - 2.5 ns
     - high and low, shift where it reaches a register
   * - ``clk_scan``
     - port
     - 10 ns
     - shift, other modes where it reaches a register

The three modes are ``high`` (``pll_a``, ``scan_mode`` 0), ``low`` (``pll_b``, ``scan_mode`` 0)
and ``shift`` (``scan_mode`` 1, ``scan_en`` 1, both trees on ``clk_scan``). Setup uncertainty is
3% of each period and hold uncertainty 8 ps. Every mode is timed at SS (0.63 V, 100 C) with maximum
RC and at FF with minimum RC, with 5% OCV. ``pll_a``, ``pll_b``, ``clk_fab`` and ``clk_scan`` are
asynchronous to each other.

The stream ports are synchronous to ``clk_core``, which only exists inside the block, so the block
forwards the core tree root at the west and east edges as ``fab_clk`` and ``cry_clk``. They are
taken after the scan mux and before the root gates, so idle gating does not stop them. The
neighbours clock their port registers from them, and the port budgets count from them.

The core mux is built from two enable flops, each on the falling edge of its own clock behind a
two-flop synchronizer, and one AND-OR cell. Each enable waits for the other to drop, so outside
power-on no phase shorter than the sources' own half periods reaches the output, and the switch
needs no running clock on the side being left. Power-on clears both enables at once, so in high
mode it moves ``clk_core``, ``fab_clk`` and ``cry_clk`` to ``pll_b`` at once and can cut the
phase running then to any length. The mux select comes from ``mode_ctrl`` on ``clk_fab``, which never
stops, and the enables are reported back through synchronizers to ``clk_fab``. The scan mux works
the same way, and in addition overrides a functional clock that has stopped after 8 ``clk_scan``
cycles, so ``scan_mode`` always reaches ``clk_scan``.


Resets
======

Both reset pins are asynchronous at the port. Each domain releases its reset through a two-flop
synchronizer, and the functional registers use a synchronous reset from it, because no ASAP7 scan
flop has an asynchronous reset. Only the synchronizers and the clock-mux flops are left off the
scan chains.

Power-on is both pins low together. It is the only reset that asserts asynchronously, and it is
the only one that resets the clock mux and scan mux flops, ``MODE`` and ``mode_ctrl``, the SA-load
toggles and staged record, the snapshot toggles, holding registers and interrupt causes, and the
output abort flags. The mux then comes up on ``pll_b``, which runs on both SKUs.

A core reset alone is synchronized on assertion as well as on release. An asynchronous assertion
could cut a sequence-number write or a clock pulse short, so the core reset only takes effect at a
clock edge. While it is asserted:

- the root-gate enables are forced on, so the synchronous resets of the gated registers see clock
  edges,
- ``tready`` and ``tvalid`` on all four stream ports are forced low from the registered reset,
  not from the pin,
- packets in flight are dropped, and the SRAM contents and the mode are kept.

After release each ingress drops segments until the next start flag and counts them. An output
that was inside a packet sends one closing segment with ``ABORTED``, driven by a flag that only
power-on resets.

A fab reset alone resets the AHB slave and the fab-domain registers. The core clock, the mode and
traffic keep running. ``MODE``, ``mode_ctrl`` and the SA-load state are outside its reach, so a
switch or a load already started completes.

Counters and interrupt causes are kept in the core domain and cross to ``clk_fab`` by handshake as
held levels, because a 2.5 ns clock misses most one-cycle pulses of a 1 ns clock.


Mode switch
===========

``mode_ctrl`` runs the switch on ``clk_fab``:

1. A ``MODE`` write asks ``idle_ctrl`` to close both ingress ports at the next packet boundary.
2. ``idle_ctrl`` reports the block empty once both paths hold no packet and 8 core cycles have
   passed with the ingress closed, which covers a first segment taken on a ``tready`` raised just
   before the close.
3. The mux select changes. The old enable drops on the old clock, and the new one rises on the new
   clock once the old has dropped.
4. ``mode_ctrl`` waits for the new clock's enable, synchronized to ``clk_fab``, and reopens the
   ports.
5. If the enable does not come within 64 ``clk_fab`` cycles (160 ns), the select goes back, the old
   clock returns, ``FAILED`` and ``SWITCH_FAILED`` are set, and the ports reopen on the old clock.

The time-out covers a synchronizer delay of a few cycles on each side with a wide margin. A 200G
part, whose ``pll_a`` is off, thus stays in low mode when software asks for high mode. The
mode-switch bench (``scripts/mode_switch.sh``) checks the mux output for phases under 500 ps and
the traffic for loss.


Idle gating
===========

The root clock gates ``u_enc_cg`` and ``u_dec_cg`` sit right after the scan mux, so an idle
direction stops its whole tree. A direction closes its gate after 32 cycles with no packet in
flight, no input or output ``tvalid`` and no SA load pending. It opens again on input ``tvalid``,
a pending SA load or a core reset. A gated direction holds its input ``tready`` low, and its wake
cycles count inside the latency bounds.

The enables come from registers on the always-on tree, at about the mean clock latency, and reach
the gates near the root. They therefore see nearly a full period less the root's latency, about
700 ps in high mode. Standard-cell idle power must stay within 15% of full load, and the gates at
the root are what makes that reachable. A project script measures the idle ratio against the
workload's full-load power.


Scan
====

Full scan uses 16 chains (``scan_in[15:0]``, ``scan_out[15:0]``), stitched by placement. No chain
crosses between the core trees and the fab tree, so shift does not mix the two scan muxes. Each
``scan_out`` bit is ANDed with ``scan_mode`` and is constant in functional modes.

Shift mode times the chains on ``clk_scan``. Capture (``scan_mode`` 1, ``scan_en`` 0) runs both
trees on ``clk_scan`` as well, so the paths between the core and fab trees, which are crossings in
function, become timed paths. The SDC therefore has a fourth mode, ``capture``, with
``scan_mode`` 1 and ``scan_en`` 0, which sign-off times at SS and FF like the other three. The
layout flow leaves both test inputs free, so its hold repair sees these paths too.


Floorplan
=========

::

                              north (no pins)
    +--------------------------------------------------------------------+
    | fab_in   ingress  [T0][T1][T2][S0 S1]  hdr    realign  trailer  cry_out |
  W |  pins    payload   templates, seq      build           egress    pins   | E
    |----------------- lane boundary, clock root at the centre ----------------|
    | fab_out  realign  strip  [H0 H1]  holdback  parser  [DCTX]       cry_in |
    |  pins    egress          [H2 H3]  control   ingress              pins   |
    +--------------------------------------------------------------------+
              south: AHB, clock, reset and test pins in a band at the middle

Area and outline
----------------

The estimate at 8 contexts is about 9,500 um2 of standard cells with scan flops. The macros come
from their LEF sizes.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Area (um2)
   * - 4 x ``fakeram_256x128`` (16.72 x 84.00)
     - 5,618
   * - 4 x ``fakeram7_64x256`` (33.25 x 46.80)
     - 6,224
   * - 2 x ``fakeregfile_128x64`` (8.36 x 33.60)
     - 562
   * - Macros
     - 12,404
   * - Standard cells (estimate)
     - 9,500
   * - Core at 48% utilization, (9,500 + 12,404) / 0.48
     - 45,633

With a core 1.5 times taller than wide, ``1.5 w^2 = 45,633 um2`` gives ``w = 174.4 um`` and
``h = 261.6 um``. The macros take 27% of the core. At RTL freeze the outline was derived from the
measured synthesis area in the same way, with the width rounded up to 0.54 um so that the height
is a whole number of rows, and a margin of 2.16 um at the sides and 3.24 um at top and bottom.

RTL freeze
^^^^^^^^^^

The RTL is frozen at commit 3db50bd, the last change that a failing test called for (the
framing outputs of ``cry_out`` were unknown after power-on). From then on an RTL change needs a
reason from a report, a review or a failing test, given in its commit. Synthesis of the frozen
RTL measures 10,167 um2 of standard cells (71,788 instances before scan and layout), so the
outline at 48% starting utilization, 1.5 times taller than wide, is:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Cells and macros, 10,167 + 12,404
     - 22,571 um2
   * - Core at 48%, 22,571 / 0.48
     - 47,024 um2
   * - Core, rounded to sites and rows
     - 177.12 x 265.68 um (47,057 um2)
   * - Die, with the 2.16 um and 3.24 um margins
     - 181.44 x 272.16 um (49,381 um2)

These die and core boxes are fixed values of the floorplan settings (``flow/config.mk``), so a
later netlist change, an ECO's included, moves no placed object. ``make check-outline`` takes the
area of the current synthesis and holds the fixed outline to 48% starting utilization within one
point and to 1.5 times taller than wide. The sign-off limits carry the die area as a goal
(48,900 to 49,400 um2).

The tall side carries the stream pins. Each of the west and east edges has two stream ports of
604 and 608 pins and a forwarded clock, 1,213 pins in all, over 261.6 um. That is 0.22 um a pin,
or 4.5 tracks of horizontal M4 (0.048 um pitch). The pin placer puts every west and east pin on
M4 and every south pin on M5, which the pin spacing allows, so the stream pins need no second
layer. Each port takes one half of the edge, encap in the north and
decap in the south, with the forwarded clock on the lane boundary. The south edge has 127 pins.

Macros
------

Each lane is about 174 um wide and 131 um tall. The templates and the sequence files sit at the
north edge where the header builder reads them, with their pin edges facing east. The holdback
macros form a 2 x 2 cluster below the lane boundary, 67 um wide and 94 um tall without the channel,
with their pin edges facing a central channel of at least 15 um. The decap context sits east of
them, facing the outer parser. Each macro has a halo of at least 5 um on its pin edge.

Every macro pin is on M4, and the 64x256 has a pin on nearly every track. Each macro's origin is
therefore snapped for its orientation so that its pin centres lie on M4 tracks. Macros are placed
by a script that finds them by instance name, and the CI floorplan check holds utilization,
keep-outs, pin sides, macro orientation, pin-track alignment, chains and routing layers.

Signals route on M1 to M7, and M8 and M9 carry only power.


Clock path budget
=================

The requirement is at most 350 ps of insertion delay and 80 ps of skew on ``clk_core``, from the
clock ports, muxes and root gates included, in high and low mode. The first plan gave 150 ps at
SS to the path from the clock pin to the root gate output (port buffer, trunk from the south pins
to the die centre, ``u_core_clk_mux``, ``u_core_scan_mux``, root gate, all SLVT) and 200 ps to the
H-tree below it. On the routed layout the first part takes longer than four cell levels were
estimated at. The clock reaches the core mux output at 78 ps in high mode (95 ps in low mode,
whose pll_b trunk is longer), the scan mux output at 124 ps and the root gate outputs at 166 ps.
Each gate level drives a trunk of double width and spacing, and takes 40 to 46 ps. The tree below
the root gates is quicker than its share, at 146 ps.

We therefore split the 350 ps anew from the measured figures:

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 14 18

   * - Segment
     - Budget
     - high, SS
     - low, SS
     - Contents
   * - Clock pin to root gate output
     - 190 ps
     - 165.6 ps
     - 181.7 ps
     - port buffer, trunk, two muxes, root gate
   * - Root gate output to the latest flop
     - 160 ps
     - 145.7 ps
     - 145.7 ps
     - H-tree over one lane
   * - Total
     - 350 ps
     - 311.3 ps
     - 327.4 ps
     -
   * - Margin left on the limit
     -
     - 38.7 ps
     - 22.6 ps
     -

The figures are those of ``make clock-skew STAGE=6_final`` on the final layout (the layout of
commit 3d42cf3, rebuilt unchanged by ``make signoff`` at the pinned thread count). Low mode keeps
the smaller margin, so a change to the clock root or the trunks is checked in low mode first. A
stronger port buffer or a shorter pll_b trunk would move the root gates under the old 150 ps, but
each changes the placed clock root, and the whole path meets the limit in both modes as it is.

The muxes and root gates sit at the die centre, on the lane boundary, and the raw clocks run there
from the south pins on M6 and M7 at double width and spacing. From the centre, each gated tree is
an H-tree over its own lane of about 174 x 131 um, with trunks on M6 and M7 at double width and
spacing. The always-on tree is small and is balanced to the gated trees.

The clock skew and insertion script measures both figures and the root gate arrival at SS, TT and
FF in high and low mode, from the first full pass on, and signoff reports the clock latency.


Power grid
==========

The target is a static drop within 2% per rail. The ASAP7 nominal supply is 0.7 V, so 2% is
14 mV on VDD and 14 mV on VSS. The block is flat and fed straight from the bumps, so it has the whole
14 mV.

Power
-----

The macros draw 4 x 5 mW + 4 x 6 mW + 2 x 3 mW = 50 mW, about 1.1 W/mm2 over the core. We estimate
the standard cells at another 50 mW at full load, about 1 uW an instance at 1 GHz. That gives
100 mW, 143 mA a rail and 2.2 W/mm2 on average. Both figures are estimates until signoff's power
check reports the workload power on the routed netlist.

The load is far from even. Over a macro the density is 3.6 W/mm2 (256x128), 3.9 W/mm2 (64x256)
and 10.7 W/mm2 (the two-port file), and over the standard cells about 1.5 W/mm2. We size the grid
for 4 W/mm2 over a whole macro row (``j = 5.7 uA/um2``) and 2.2 W/mm2 elsewhere.

Structure
---------

- M1 and M2 followpin rails, 0.018 um wide, on every row boundary.
- M5 straps, 0.12 um wide, that lift the rails to the mesh.
- An M8 (horizontal) and M9 (vertical) mesh of VDD and VSS straps, fed by the bumps.
- Over the macros, M5 straps on a 2.7 um pitch that cross the macros' M4 supply pins and join the
  mesh.

The SoC feeds each rail through 16 um bumps on a 50 um pitch, with VDD and VSS offset by 25 um, so
each rail has one bump per 2,500 um2 of core, about 18 over the block. Each bump feeds the M9
straps of its net that lie under it, along its whole 16 um.

Strap width and pitch
---------------------

The kit gives no resistance for M8 and M9 in the files the layout flow reads. We assume 0.38 ohm
a square, the M6 figure of the flow's RC table, and the ir check decides with the kit's own
values. A strap of width ``W`` on a pitch ``P`` per net acts as a sheet of ``R = 0.38 P/W`` ohm a
square in its direction.

We take two cases for the mesh.

- Between bumps, the drop from a bump to the edge of its 2,500 um2 cell is that of a disc of radius
  28.2 um fed at a radius of about 6 um (two straps under a 16 um bump):
  ``(j R / 2) (28.2^2 ln(28.2/6) - (28.2^2 - 6^2)/2) = j R x 426 um2``.
  At 2.2 W/mm2 (3.1 uA/um2) that is ``1.34 R`` mV.
- At the block's edge, where the nearest bump row of the rail can be up to 37 um away (the bump
  array is the SoC's and its offset is not known), a macro row at 4 W/mm2 is fed from one side:
  ``j R d^2 / 2`` with ``d = 37 um`` gives ``3.9 R`` mV.

The two add at the worst edge to ``5.2 R`` mV. Below the mesh, at 2 W/mm2 under the cells, we
estimate:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Path
     - Drop (mV)
   * - M1 and M2 rails between M5 straps 10.8 um apart
     - 0.6
   * - M2 to M5 via stacks, one cut each
     - 0.8
   * - M5 straps between M8 straps
     - 1.0
   * - M5 to M8 cut arrays
     - 0.4
   * - Total below the mesh
     - 2.8

That leaves 11.2 mV for the mesh, so ``R`` must stay under 2.1 ohm a square, or ``P/W`` under 5.6.
M8 and M9 allow at most 2.0 um of width, and straps over 1.0 um wide that run side by side need
1.0 um of spacing. We choose the densest mesh those rules allow:

- M8 and M9 straps 2.0 um wide on a 6.0 um pitch per net, with VDD and VSS 1.0 um apart,
- ``P/W = 3.0``, ``R = 1.14`` ohm a square, and a mesh drop of 5.9 mV at the worst edge,
- 8.7 mV in all, 1.2% of the supply.

Each 16 um bump then covers two or three straps of its own net, whatever the bump array's offset.
Two thirds of M8 and M9 is power metal, which costs nothing because no signal uses those layers.
An earlier grid of 1.6 um straps on a 10.8 um pitch (``P/W = 6.75``) dropped 3.1% on VDD in the
sign-off model below.

The M5 to M8 stacks are limited to seven rows of cuts. A taller stack leaves an M6 pad over the
640 nm width limit of the kit's rules, and pulls the V7 cuts out of the M7 pads of the V6 cuts.

Sign-off model
--------------

Signoff's ir check feeds each rail at points on its M9 straps (``signoff/saki_efe.bumps.toml``,
written by ``scripts/bump_sources.py`` from the floorplan). The bump array's offset is the SoC's,
so the model takes one that is close to the worst case: VDD bumps at 25 um plus multiples of
50 um from the die's south-west corner, and VSS bumps 25 um east of them. The top bump row then
lies 47 um from the north edge, where the sequence-number macros sit. Each bump feeds the straps
of its net under its 16 um width, at points 4 um apart.

On the routed layout of the grid above, signoff measured 114.9 mW and a worst drop of 8.9 mV
(1.28%) at the workload's power (``runs/signoff_3d42cf3.rst``).

Port budgets
============

The requirement sets the external part of each port path, in ps, the same in both functional
modes. The external delays count from the mean clock arrival at the block's port registers,
so the tree's latency cancels. What is left inside the block is one period less the external
budget and the setup uncertainty. It covers the path between pin and register, the register's
setup or clock-to-output time, and the register's offset from the mean arrival, which is at most
half of the 80 ps skew.

.. list-table::
   :header-rows: 1
   :widths: 24 16 14 14 16 16

   * - Ports
     - Clock
     - External
     - Uncertainty
     - Inside, high
     - Inside, low
   * - ``fab_in``, ``fab_out`` (west)
     - ``fab_clk``
     - 500
     - 30 / 48
     - 470
     - 1,052
   * - ``cry_out``, ``cry_in`` (east)
     - ``cry_clk``
     - 380
     - 30 / 48
     - 590
     - 1,172
   * - ``ahb_*`` (south)
     - ``clk_fab``
     - 1,250
     - 75
     - 1,175
     - 1,175
   * - ``scan_*`` (south, shift mode)
     - ``clk_scan``
     - 1,250
     - 300
     - 8,450
     - 8,450

High mode is the tight case. The west ports leave 470 ps, of which the skew offset takes up to
40 ps. The port registers therefore sit within a few rows of their pins, and each stream output,
``tready`` included, comes straight from a register. Inputs are driven by ``BUFx2_ASAP7_75t_R``
and outputs see 4 fF.


Verification
============

The reference model is a SystemVerilog package in ``model/`` that the testbench's scoreboard
calls. The self-checking testbench is written from ``doc/interface.rst`` by someone other than the
RTL's author. Its runs are named, so that the design review and the run records can cite them.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Covers
   * - ``workload``
     - sustained mix in high mode for power activity, every packet scored, latency bounds asserted
       on every packet, first-segment ``tlen`` on decap, distinct inbound and outbound SPIs
   * - ``rates``
     - back-to-back 1,500, 512 and 256-byte packets in each direction, with the rate figures
   * - ``core_reset``
     - core reset alone in mid-traffic on every port, a transfer on every port in the first cycle
       after release, a core reset during an SA load
   * - ``fab_reset``
     - fab reset alone in mid-traffic and during an SA load, an AHB access in the first cycle after
       release
   * - ``sa_race``
     - SA loads racing packets of the same SA (template, context and sequence number), and the
       model checker's counterexamples
   * - ``exceptions``
     - every exception code, inner length 0 and too large, an ESP dummy packet, and 100
       back-to-back bad-SPI packets counted as 100
   * - ``decap_sweep``
     - decap lengths 64, 65, 128, 256, 257, 1,500 and 9,000 in all four outer formats and both
       inner versions, ESP length mod 64 against pad 0 to 3
   * - ``backpressure``
     - long backpressure on ``cry_out`` and ``fab_out``, slow senders on ``fab_in`` and ``cry_in``
   * - ``idle_wake``
     - idle, gate closed, wake, idle right after reset, latency including the wake
   * - ``events``
     - one exception at swept clock phases sets the interrupt in high and low mode, snapshot
       counters
   * - ``low_mode``
     - traffic in low mode, and a switch to high and back with the ports quiet

The mode-switch bench (``scripts/mode_switch.sh``) drives drain, switch and resume under traffic
from high to low and back, with ``pll_a`` never started, and with ``rst_fab_n`` pulsed during a
switch. It runs on the RTL and on the final netlist. Every bench run clocks its stream drivers
from ``fab_clk`` and ``cry_clk``.

Project scripts cover what sign-off does not measure: the scan shift through all chains, the
four-state reset simulation, the clock skew and insertion script, the idle power ratio, the SLVT
share and the floorplan check.


Release 1.1: sequence number exhaustion
=======================================

Release 1.0 counts each SA's ``SEQ`` modulo 2^64 and would send the wrapped numbers, which an ESP
sender must not do (*IP Encapsulating Security Payload (ESP)*, section 3.3.3). Release 1.1 stops
``SEQ`` at 2^64 - 1. Every later packet of that SA is still built and sent whole and repeats
2^64 - 1. Its last segment carries code 11, ``SEQ_EXHAUSTED``, or ``LENGTH`` or ``SA_INVALID``
where one of those applies, and the crypto cluster drops it. The change is a functional ECO on the
routed 1.0 layout. ``ID`` reads 0x5AEF0110, and no register is added. The outcomes at the ports
are in sections 3, 6, 7 and 11 of the interface.

The code stays on the last segment, as every encap code has since 1.0, while the repeated number
leaves in the header on the first segments. The crypto cluster must therefore hold each packet
until its last segment and send nothing of a packet whose code is not 0 (interface, section 3).

Sequence pipeline
-----------------

The file holds the last number used, so an SA is exhausted when the value that a packet reads is
all ones. Each value in ``seq_pipe`` therefore travels with two flags:

- ``ones``, the low half is all ones. This is the 1.0 flag that gives the carry into the upper
  half, so the loop holds two 32-bit increments instead of one 64-bit carry chain.
- ``full``, all 64 bits are ones. This flag is new.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Register
     - Stage
     - Holds
   * - ``read_load_ones``
     - read
     - ``ones`` of a load's value, registered from ``load_value_i`` as in 1.0
   * - ``write_ones``, ``write_full``
     - write
     - flags of the value being written to the file
   * - ``write_exhausted``
     - write
     - the packet found its SA saturated, sent as ``seq_exhausted_o`` with ``seq_valid_o``
   * - ``done_ones``, ``done_full``
     - done
     - flags of the value written in the cycle before

The read stage holds an operation while its file data is valid (cycle 2 of the encap pipeline),
the write stage while it writes the file and hands the number to the header builder (cycle 3),
and the done stage for the cycle after. ``write_full``, ``write_exhausted`` and ``done_full`` are
new registers. The read stage needs no ``full`` flag, because every ``full`` is derived from the
value written, a load's included.

An operation takes its current value and flags from the write stage when that holds the same SA
(one operation ahead), else from the done stage (two ahead), else from the file read. The file
word has no spare bit, so a file read recomputes both flags from the 64-bit read data. The value
and flags written then follow this table.

.. list-table::
   :header-rows: 1
   :widths: 22 26 22 16 14

   * - Operation
     - Value written
     - ``ones``
     - ``full``
     - Exhausted
   * - Load
     - loaded value
     - ``read_load_ones``
     - AND of the value
     - 0
   * - Packet, current value not all ones
     - current low half + 1, upper half + ``ones``
     - 1 when the low half was 0xFFFFFFFE
     - AND of the value
     - 0
   * - Packet, current value all ones
     - 2^64 - 1
     - carried over
     - AND of the value
     - 1

The rows are tried in this order, so a load takes priority in the read stage. Its value and flags
come from the loaded value alone, and it is neither saturated nor tagged, whatever its SA holds.
``write_exhausted`` is set only for a packet. A load of 0 onto an exhausted SA therefore takes
effect under back-to-back traffic of that SA like any other load.

Two of these rules close hazards of the bypass:

- A saturated operation carries ``ones`` over. The increment's rule would clear it, because the
  low half of 2^64 - 1 is not 0xFFFFFFFE, and the next packet of the SA would then take the value
  through the bypass and count on to 0xFFFFFFFF_00000000 with code 0.
- A load's ``full`` comes from the loaded value. A load of 2^64 - 1 that left it at 0 would let a
  packet taken in the commit cycle read the value through the write-stage bypass, go out as 0
  with code 0 and write 0 back.

The 1.0 same-SA assertions in ``seq_pipe`` accept a repeated 2^64 - 1, and a new assertion holds
both flags of the write stage to its value.

Loop timing
-----------

The increment loop through the sequence macros stays one cycle. A file read brings no stored
``full``, so the 64-bit read data needs an all-ones detection in the loop's cycle. It is an AND of
each macro's read word, selected by SA bit 7, and runs beside the bypass select and the
incrementer. Its result enters the value path only at the saturation select, the one select
that the change adds to the loop.

The ``full`` of a packet's result is found beside the incrementer from the current value: it is
1 when the current value is full (the packet saturates) or equals 2^64 - 2. A load's ``full`` is
the AND of the registered load value, which is not in the loop. A first version took ``full`` as
the AND of the written value after the saturation select. On the routed ECO layout that loop,
from ``write_full`` through the bypass select, the saturation select and the 64-input AND back
to ``write_full``, missed setup by 89 ps at SS in high mode, so we moved the detection beside the
incrementer. The ECO's timing figures are in runs/eco_seq_exhausted.rst.

Code-11 tag and registers
-------------------------

Each packet context in ``enc_ingress`` gets a tag, ``context_seq_exhausted``, and ``encap_path``
carries ``seq_exhausted_o`` to it. ``seq_pipe`` and ``hdr_builder`` run in step. ``header_valid``
is asserted in the same cycle as the write stage of that packet in the sequence pipeline, and an
assertion in ``encap_path`` checks it. ``write_exhausted`` is therefore written into
``context_seq_exhausted[header_context]`` in that cycle, together with ``context_sa_invalid``.
It is written for each packet, as 0 or 1, so no tag of an earlier packet is left in a context.

On the last segment the code is the first that holds in the order ``LENGTH``, ``SA_INVALID``,
``SEQ_EXHAUSTED``, ``INNER_VERSION``, and 0 otherwise. ``EXC_SEQ_EXHAUSTED`` is 11 in
``saki_pkg``.

``event_stats`` is unchanged. Code 11 sets the exception cause like every other code, and the
packet counts in ``ENC_PACKETS``. It has no ``EXC_COUNT``, whose addresses stop at code 10. The
only register change is the constant ``ID_VALUE`` in ``ahb_regs``, 0x5AEF0110, so that software
can tell release 1.1 from 1.0.

Checks
------

A second Murphi model of the pipeline, ``model/seq_pipe_exhausted.m``, has the saturation at a
width ``W`` at which it is reached, and ``make model`` runs it beside the 1.0 models. It holds the
value as two halves with every stage's flags, the recomputation on a file read and the load's
flags, so that a wrong flag rule gives a counterexample. Loads commit in any cycle free of
packets, onto exhausted SAs as well. The check is two-sided. A packet of an exhausted SA must be
tagged and numbered 2^W - 1, and any other packet must get the stored number plus 1, untagged.
``make model-seeded`` plants two faults in copies of the model, a load that leaves ``full`` at 0
and the increment's ``ones`` rule on a saturated operation, and each must give a counterexample.

The patched testbench runs these cases in the ``sa_race`` run (task ``test_seq_exhausted``, which
``+test=seq_exhausted`` also runs alone), so the bench keeps twelve runs:

- loads of 2^64 - 1 and 2^64 - 2, each followed by packets of the same SA taken 0, 1, 2 and 3
  cycles after the commit,
- 40 back-to-back packets of an SA loaded with 2^64 - 2, some of them one segment long,
- packets of an exhausted SA that have ``LENGTH``, ``SA_INVALID`` or a bad inner version, for the
  order of the codes,
- a load while a packet of an exhausted SA is in flight, and a core reset with one in flight,
- exhausted and live SAs interleaved,
- a reload of 0 onto an exhausted SA inside a stream of back-to-back packets of that SA.

The first two must give the numbers and codes that the same packets give when spaced apart.

How the change is made
----------------------

The 1.0 RTL, testbench, reference model and scripts stay as they are, so ``make`` still builds the
1.0 database. The changes to RTL, bench and reference model are a patch under ``eco/``, which make
applies to a copy in the build folder.

The ECO is a script on the routed 1.0 database, not a new run from synthesis to routing. It
copies the logic of the changed registers from a synthesis of the patched RTL into the routed
netlist, hooks the new registers to the encap clock tree and stitches them into the scan chains.
It places the new cells in free sites near their loads, moving no placed cell where it can,
reroutes the nets it has touched and repairs timing on them. The post-route ECO of the 1.0 flow
(``flow/eco.tcl``) is a separate step and stays as it is.

The ECO has its own sign-off configuration, ``signoff/saki_efe_seq_exhausted.toml``, with the same
locked limits and a ``[frozen]`` table whose start is the routed 1.0 database. That table keeps
ports, pins, pin order and outline, and placement as long as no start cell moves. It cannot keep
the logic, the netlist or the clock tree, which the change must alter. The ECO's own targets are
the cells added, the nets rerouted and the cells moved. Equivalence compares the ECO's netlist
with a synthesis of the patched RTL, and the RTL checks run on the patched RTL. The clock skew and
scan shift checks run on the ECO's layout, because the new registers are clock sinks and scan
cells. ``make signoff`` builds the 1.0 layout, applies the ECO and signs off both.


Fixes ECO of release 1.1
========================

Three rules of the specification fail in releases 1.0 to 1.2 (interface, section 11). The fixes
ECO mends them on the first chip's release 1.1 layout, and release 1.3 is laid out from the same
RTL. Function, registers and ``ID`` are otherwise release 1.1's.

Holdback and long trailers
--------------------------

A decap packet may carry far more trailer than inner packet, since ESP allows padding for traffic
flow confidentiality between the payload and the pad (*IP Encapsulating Security Payload (ESP)*,
sections 2.4 and 2.7). The holdback writes every segment. While the beat with the last inner byte
waits for the trailer check, the free pointer follows the entry after the packet's latest segment,
so the trailer-only segments are freed as they are written. The check reads the segment stream
itself and needs none of them. Because a packet no longer fills a known number of entries, the
holdback keeps for each context the entry after its last written segment, where the next packet
starts. A trailer of any length then passes, and the ingress's zero fill of a short packet does
too.

Outer length past 16 bits
-------------------------

The header builder forms each format's outer length in 15-bit words. A length past 65,535 is held
at 65,532, the length of the packet cut to ``Lin = 65,514 - H`` with no pad, and the builder tells
the ingress the cut: the bytes in the last inner segment, and one segment fewer where the cut
length needs 1,023 segments and the declared one 1,024 (every format but IPv4 without NAT-T). The
builder answers two cycles after the first segment, and such a packet has at least 1,023 segments,
so the ingress always cuts the packet that is still arriving. The declared length rule then drops
and counts the segments past the cut, or fills a short packet up to it. The pacing count takes off
the real difference between the output segments assumed at acceptance and those sent, up to two
segments. It is formed for all four formats ahead of the format select, which comes late from the
template memory. The builder gives it a cycle ahead of its header, and the ingress registers it, so
that the count takes it off in the cycle the header comes and the path stays at full segment rate.

Idle edge
---------

The decap ingress counts its port register as inside a packet. A one-segment packet leaves the
ingress state idle in the cycle after it is taken, while its context read, on the always-on clock,
is still to be sampled, so without that term the idle control could stop the decap clock for
that cycle. The encap ingress already counts its port register.

How the change is made
----------------------

The ECO is made as release 1.1's was, on the routed release 1.1 database (``make eco-fixes``):
``eco/fixes.patch`` is applied after ``eco/seq_exhausted.patch`` to a copy of the frozen sources,
the patched RTL is synthesized, and the changed logic is copied into the layout with new cells
named ``eco_fix_*``. Registers that the patched RTL no longer has, such as the holdback's and the
parser's last-index fields, are taken out of their scan chains and removed with the logic that fed
only them. The registers listed in ``eco/fixes.force``, whose change rests on rare values
(the length saturation and the new pacing terms), get the whole logic in front of them copied.
New cells are placed by their nets and repaired for setup on the placement, on their own, before
the first routing, since the copied logic comes from a netlist sized without wires. The
configuration ``signoff/saki_efe_fixes.toml`` has the same limits, a ``[frozen]`` table whose
start is the routed release 1.1 layout, and the ECO's own targets.

Release 1.2: the square derivative
==================================

A second chip has a square slot for the engine. The fabric lies to its west, the crypto cluster
abuts its east edge, and the AHB, clock, reset and test pins are on its south edge, as in the
first chip. Release 1.2 is release 1.1's design in that slot: the same RTL, function, registers
and ``ID``, the same ports on the same edges, modes, clocks, port budgets, macros and targets.
Only the outline changes, and only for the second chip: square instead of 1.5 times taller than
wide, still at 48% starting utilization. Releases 1.0 and 1.1 stay as they are and are built and
signed off beside it.

The derivative's netlist is the synthesis of the 1.1 RTL, the same one that the 1.1 ECO uses as
its reference, and it is laid out in full from that netlist to GDS. The flow variant ``square``
has its own settings, floorplan, pin and clock root files under ``flow/square``. The 1.0 files
stay as they are, because 1.1 is built on the 1.0 database, and every other 1.0 hook serves the
square unchanged since it finds its objects by query.

Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Cells and macros of the 1.1 synthesis, 10,142 + 12,404
     - 22,547 um2
   * - Core at 48%, 22,547 / 0.48
     - 46,972 um2
   * - Square die with the 1.0 margins (core width = core height + 2.16 um)
     - core 217.81 x 215.65 um
   * - Core, rounded to 0.54 um and to rows
     - 217.62 x 215.73 um (46,948 um2, 48.03%)
   * - Die, with the 2.16 um and 3.24 um margins
     - 221.94 x 222.21 um (49,317 um2, height 1.0012 times the width)

The die and core boxes are fixed values of the square settings (``flow/square/config.mk``).
``make square-check-outline`` holds the layout to 48% starting utilization of the 1.1 synthesis
within one point and to a square within 1%, and the locked limits hold the die area to 49,000 to
50,000 um2 and the height over the width to 0.99 to 1.01.

The west and east edges are 222.2 um long instead of 272.2 um. Each still carries two stream
ports and a forwarded clock, 1,213 pins, over about 214 um once the ends and the gaps at the lane
boundary are taken off. That is 0.18 um a pin, or 3.7 tracks of horizontal M4, against 4.5 in
1.0. Every stream pin stays on M4. The south edge carries the same 127 pins over 222 um.

Data flow and macros
--------------------

In 1.0 the templates stand in a row at the north edge and the holdback in a 2 x 2 cluster under
the lane boundary, one above the other. A square core is 216 um tall, so the two no longer fit
one above the other with room to cross between them. We tried four arrangements at placement and
global route (``runs/floorplan_square.rst``). The one that is built puts each group of macros in
one corner of its lane and lets each lane's data flow past it:

::

                               north (no pins)
     +----------------------------------------------------------------+
     | fab_in   ingress, payload      header    realign   trailer  cry_out |
  W  |  pins    (encap lane, 65 um)   builder   [S0][S1]  egress    pins   |  E
     |        [T0]  [T1][T2]          clock root                      |
     | fab_out  templates            [H0 LO] [H0 HI][DCTX]   parser   cry_in  |
     |  pins    decap egress,        [H1 LO] [H1 HI]         ingress  pins   |
     |          realign, strip        holdback              |
     +----------------------------------------------------------------+
              south: AHB, clock, reset and test pins under the holdback

- The templates stand in the west half, 62 um above the south edge, with T0 and T1 facing each
  other across a 20 um channel and T2 back to back with T1, facing east to the header builder.
  The encap lane runs west to east above them with 65 um of rows, more than the 48.8 um of the
  1.0 crossing. The decap egress, its realigner and the trailer strip lie below them, next to the
  ``fab_out`` pins.
- The holdback keeps its 2 x 2 cluster with both columns' pins facing a 20 um channel, east of
  the templates and 22 um off the south edge. The channel is open to cells, so the read
  multiplexers and write registers sit at the pins. The write data cross the decap contexts and
  the high column, and the read data the low column, on M6, and the rows under the cluster carry
  the rest. The global route still overflows 140 tracks around the channel, which the detailed
  router resolved.
- The decap contexts stand back to back with the cluster's high column and face east to the outer
  parser and the ``cry_in`` registers.
- The two sequence files stand side by side on top of the cluster's low column, facing east to
  the sequence pipeline and the header builder. At the north edge they cut the encap lane.

The lane boundary is therefore no longer a straight line: it runs along the top of the templates
in the west and along the top of the holdback in the east. Each lane keeps its pins in its half
of the west and east edges, and the forwarded clocks stay at the middle of those edges.

South pin band
--------------

The holdback covers the south edge from 41% to 87% of the width, with 17 um of rows under it.
The AHB, reset and scan pins take the band from 42% to 78% of the width, centred on the
holdback channel at 60%, with the four clock pins in its middle. The AHB registers, the mode
control, the reset synchronizers and the clock port buffers sit in the rows under the cluster.

Clock trunk and budget
----------------------

The die centre lies on the holdback's low column, so the clock root (both muxes and the two root
gates) sits 8 um above the holdback channel, at about (134, 128) um, 23 um east and 17 um north
of the centre. The raw clocks run from their port buffers at the south pins straight up under
the channel to the root, about 124 um, against 136 um from the south pins to the die centre in
1.0. From the root, each gated tree spans its own lane, whose farthest sinks (the ``fab_out``
registers in the south-west corner) lie about 250 um away, against about 219 um in 1.0.

We split the 350 ps again from the square's measured layout (``make square-check-clock-skew``
on the final layout, ``runs/signoff_square.rst``):

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 14 18

   * - Segment
     - Budget
     - high, SS
     - low, SS
     - Contents
   * - Clock pin to root gate output
     - 180 ps
     - 152.2 ps
     - 169.6 ps
     - port buffer, trunk, two muxes, root gate
   * - Root gate output to the latest flop
     - 170 ps
     - 149.3 ps
     - 149.3 ps
     - tree over one lane
   * - Total
     - 350 ps
     - 301.5 ps
     - 318.9 ps
     -
   * - Margin left on the limit
     -
     - 48.5 ps
     - 31.1 ps
     -

The shorter trunk takes 14 ps off the path to the root gates, and the longer lanes add about
4 ps below them, so both modes keep more margin than in 1.0. The skew is 48.9 ps (high) and
48.7 ps (low) at SS.

Power grid and bump model
-------------------------

The grid keeps its rules (``flow/pdn.tcl``, unchanged): M1 and M2 rails, M5 straps every 5.4 um,
the M8 and M9 mesh of 2.0 um straps on a 6.0 um pitch per net, and the macro grid. The bump model
takes the chip's 50 um pitch over the square die, VDD bumps at 25 um plus multiples of 50 um from
the south-west corner and VSS 25 um east of them (``signoff/saki_efe_square.bumps.toml``). The
east edge then lies 47 um from the last VDD column, and the north edge 47 um from the last row.

The bump array's offset is the chip's, and the worst one is searched in x and in y, since the
edge farthest from a bump column changes with the width. ``make square-check-ir-worst`` finds the
shifts in x, in y and in both that leave a point of the die farthest from a bump of its rail, and
runs signoff's power and ir checks at each.

In the second chip the top's own drop adds to the block's, so the 2% (14 mV a rail) is shared
out between them. The block keeps 1.5% (10.5 mV) a rail at every bump shift checked, and the top
budgets 0.5% (3.5 mV) for this slot. ``make square-check-ir-worst`` holds the block to its share,
and ``doc/integration.rst`` gives the measured drops and what they leave for the top.


Release 1.3: the square derivative with spare cells
===================================================

Release 1.2 went to the second chip, whose top has placed its abstract. Before that chip's base
layers are made, the derivative gets spare cells, so that a later functional fix can be made in
the metal and via layers alone, and a cleaner global route. Release 1.3 is release 1.2 with these
two changes inside the block and none at its boundary, and it carries the fixes of the fixes ECO
(above). Its netlist is the synthesis of the fixes ECO's RTL. Registers, ``ID``, modes, clocks,
port budgets, macros, targets and locked limits stay. The die, the core and every pin's shape, layer, position and order stay
exactly those of release 1.2, so the second chip's top keeps its routing to the block.

Released pins
-------------

The pins of release 1.2 are the reference, not a rebuild of them. Release 1.2 placed its pins
from constraints at the flow's pin placement stage (``3_2_place_iop``), after a first global
placement, so a tool change that moved any cell there could move pins. We wrote a pin file once
from that stage of the release commit (7eb6894) with ``scripts/pin_file.py``:
``flow/square/released_pins.tcl`` holds one ``place_pin`` command for each of the 2,553 signal
pins, with its layer, centre and size, edge by edge in pin order. The 1.3 floorplan places the
pins from it, so neither CI nor a square build needs the old commit.

``make signoff`` rebuilds that stage from 7eb6894 (``make release12-pins``) and requires that it
gives the same pin file (``make check-released-pins``). Only then does the rebuilt stage become
the start of the ``[frozen]`` table of ``signoff/saki_efe_square.toml``, which keeps ports, pins,
pin order and outline. A rebuild that moved a pin fails the comparison instead of passing 1.3
against a moved reference.

Spare cells
-----------

A framing engine's fixes after tape-out are small: an inverted or extra term in an enable, a
changed compare, one more status bit or pipeline register. Each spare cluster holds the cells for
such a fix:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Cell
     - Count
     - Use
   * - ``INVx1_ASAP7_75t_R``
     - 2
     - inverted term, polarity fix
   * - ``NAND2x1_ASAP7_75t_R``
     - 2
     - extra term in an enable
   * - ``NOR2x1_ASAP7_75t_R``
     - 2
     - extra term in an enable
   * - ``AOI22x1_ASAP7_75t_R``
     - 1
     - two-way select, compare bit
   * - ``OAI22x1_ASAP7_75t_R``
     - 1
     - two-way select, compare bit
   * - ``XOR2x1_ASAP7_75t_R``
     - 1
     - compare, parity
   * - ``BUFx2_ASAP7_75t_R``
     - 1
     - the buffer that repair uses most (7,462 of the buffers on the first placed trial)
   * - ``SDFHx1_ASAP7_75t_R``
     - 2
     - status bit or pipeline register
   * - ``TIELOx1_ASAP7_75t_R``, ``TIEHIx1_ASAP7_75t_R``
     - 1 each
     - the cluster's own ties

A cluster is 14 cells and 1.79 um2, in two strips on neighbouring rows: the gates and ties
(3.94 um) and the two flops (2.70 um). Every spare is of regular threshold voltage, so the SLVT
share and leakage barely move.

Placement is by coverage, measured as the check measures it. Clusters go on a grid of 17 um over
the core, each at the nearest free spot of the rows within 8.5 um of its grid point. Then,
wherever a row point (one a micron along every row) is farther than 19.5 um, along x plus y,
from the farthest cell of every cluster, one more cluster goes at the farthest such point, until
none is left. Taking the farthest cell of a cluster bounds the distance to each spare type, and
the 0.5 um left under the check's 20 um covers a cell's half width. The rows west of T0, which
hold the ``fab`` port registers, get clusters of their own this way. On the release layout this
gives 133 clusters, 1,862 cells and 238.5 um2: 2.4% of the standard-cell area of the synthesis
(10,142 um2) and 1.0% of the rows that 48% leaves free.

Inputs are tied to the cluster's own tie cells (NAND2, AOI22 and XOR2 inputs high, INV, NOR2,
OAI22 and buffer inputs low, and each flop's data, scan input and scan enable low), and outputs
are left open. The gates and tie cells are ``dont_touch`` and fixed. The flops are fixed but not
``dont_touch``, because a ``dont_touch`` flop stops the clock tree builder.

With their clocks tied as well, the early sign-off run on the first placed trial listed the 274
spare flop clock pins as register clock pins with no clock, in every mode. So each spare flop's
clock joins the gated clock leaf of its lane instead: ``u_enc_cg.u_icg`` north of the lane
boundary and ``u_dec_cg.u_icg`` south of it. They then sit on a gated tree, so idle power does
not change, and the tree builder balances them as any other sink.

The spares go in after the scan chains are stitched (``POST_GLOBAL_PLACE_TCL``, after
``flow/scan_stitch.tcl``) and before timing repair, so that repair and detailed placement
legalize around them. The spare flops stand outside the chains. Their names (``spare_*``) join
the scan exclusions of the square settings and the scan rule of ``doc/interface.rst``. An ECO
that puts a spare flop to use renames it, so that it leaves the exclusion and the scan checks
see it, keeps its clock on its lane's leaf or moves it to the nearest leaf net of its domain,
and either stitches it into a chain (its scan input and enable are only tied) or states how the
new register is tested. Unused spares need no entry in the sign-off configuration: its
equivalence, structure and frozen checks passed with them in place.

Synthesis counts do not change, and the starting utilization stays that of the synthesis, since
the spares take about 1% of the rows that 48% leaves free. Figures that count the design's cells
(the SLVT share, cells by unit) leave the spares out and give them apart.

``make square-check-spares`` measures the spares on the final layout (``scripts/spare_check.py``).
It counts them by type, counts the clusters, checks that each cluster holds the full mix and that
every spare is fixed, and finds the largest distance, along x plus y, from any standard cell to
the nearest spare of each type, held to 20 um. It writes the inventory (name, cluster, type,
master, location, orientation) for the next metal-only ECO. The sign-off configuration plants two
faults for it: the cluster nearest the south-west corner removed from a copy of the layout,
whose corner cells are then about 36 um from a spare, and one spare flop left movable.

Floorplan
---------

The 1.3 floorplan starts from FP6 of ``runs/floorplan_square.rst``, which left 94 tracks of
overflow at global route, and keeps its macros. FP6 showed three causes:

- Around the holdback channel, write data from the staging registers crossing the east banks on
  M6, the only free horizontal layer over the macros. The staging registers sit east of the decap
  contexts, beside the ``cry_in`` ingress that feeds them.
- At the sequence files, nets crossing ``u_seq_ram1`` on M6 between the channel of the pair and
  the load value registers, which the placer put east of the pair next to the AHB registers.
- In the encap lane, single tracks over the datapath between x 90 and 145 um.

Each trial is judged at global route by the overflow by area (``scripts/congestion_bins.py`` on
the router's congestion report), the worst setup slack by path group at SS in high mode
(``flow/square/groups.tcl``), the clock skew and insertion delay at SS in both functional modes,
and the floorplan picture, and from the fifth trial on by the router's markers after detailed
routing too. The gate for detailed routing is no overflow in the encap lane, around the holdback
channel and at the sequence files, data setup slack at global route no worse than -20 ps at SS in
high mode outside the clock mux's status synchronizer, and a final layout within 350 ps of
insertion and 80 ps of skew in both modes. The trials and their figures are in
``runs/floorplan_square.rst``.

Two findings of the trials set the arrangement:

- Nearly every overflowing routing cell lies next to an M5 strap of the grid. The stacks of cuts
  from M5 to M8 under each M8 strap have M6 pads that take the M6 tracks of a whole routing cell,
  and M6 is the only layer that crosses a macro from east to west. Stacks of two rows of cuts
  instead of seven cut the overflow to a few tracks, but raised the drop at the worst bump shift
  to 1.8 to 1.95%, over the block's 1.5%. The grid therefore stays that of release 1.2.
- ``fakeregfile_128x64`` routes clean only facing east at some places: a file facing west, and
  files facing east at x 135 and 178 um, left 320 to 490 router markers at their pins, where the
  file's M4 supply rails start 24 nm from its signal pins on the same tracks. So the files can't
  face each other across a channel as FP6 had them, and every arrangement was routed in detail.

The built arrangement (T19 of the record) keeps FP6's templates, the holdback banks paired by half
across their 20 um channel and the decap contexts, with these changes:

- The holdback block stands 15 um east of T2 instead of 5 um, so that T2's read data, whose pins
  face east, have rows in front of them. The clock root moves with the channel, to about
  (141.5, 127.8) um.
- The sequence files stand on the holdback's east column, both facing east towards the AHB
  registers and the sequence pipeline, with a 20 um channel between them. On the west column they
  stood in front of T2's pins, and the pipeline split across them.
- The files stand 15 um above the east column. At 5 um the rows between them, closed on three
  sides by macros, held clock and repair buffers that dropped 1.6% at the worst bump shift.

It leaves 63 tracks of overflow at global route (1 around the holdback channel, 35 at the
sequence files and 26 in the encap lane), single tracks next to the M5 straps, and was routed in
detail with no marker. That misses the plan's criterion after more than three arrangements
founded on the reports, so the figure and its cause stay listed. The best overflow found was
4 tracks, with stacks of two rows that the drop budget does not allow.

The clock root stays 8 um above the holdback channel in every arrangement, since
``flow/square/clock_root.tcl`` finds it from the banks' positions. The clock pins stay where
release 1.2 put them, at 59% of the width, so the raw clocks now run about 8 um east to the root.
