Integration notes
=================

Saki-EFE is delivered as one flat hard block, ``saki_efe``, of 181.44 x 272.16 um in ASAP7 at
1.0 GHz. It frames ESP tunnel packets between the fabric on its west edge and the crypto cluster
on its east edge, and software reaches it over AHB-Lite on the south edge. Signals are routed on
M1 to M7, and M8 and M9 carry only the supply. The ports and registers are specified in
``doc/interface.rst``. These notes cover what the top needs in order to place, clock, feed and
test the block.

Every figure below comes from the release run of commit 1f853d9 (``runs/signoff_1f853d9.rst``),
unless it names another run. Its layout is the one first signed off on 3d42cf3, rebuilt unchanged.
Release 1.1 keeps the pins, outline, power grid and clocks, and what it changes for the top is
in the last section.

Views
-----

``make views`` writes the hand-off views into ``build/flow/views/`` from the signed-off layout.
The views of release 1.0 were written in the build folder of the release run (commit 1f853d9),
and all twelve SDC and Liberty views passed the read-back there.

============================  =====================================================================
File                          Contents
============================  =====================================================================
``saki_efe.gds``              the layout, with the SRAM macros as empty cells because the kit's
                              fakeram macros have no layout
``saki_efe.lef``              abstract with pins and blockages
``saki_efe.v``                the final netlist
``saki_efe.spef``             parasitics extracted from the final layout
``saki_efe_MODE.sdc``         the block's constraints for each mode, as the timer read them
``saki_efe_MODE_CORNER.lib``  one timing model for each mode at ``slow`` (SS, 0.63 V, 100 C) and
                              ``fast`` (FF, 0.77 V, 0 C)
``views_*.log``               the log of each session and each read-back
============================  =====================================================================

The modes are ``high``, ``low``, ``shift`` and ``capture``. Each model is written in a session of
its own, one mode and one corner at a time, so that no corner's delays leak into another model.
Each model carries only the clock source of its mode (``fab_clk`` is timed from ``pll_a`` in the
high model, from ``pll_b`` in the low model and from ``clk_scan`` in the test models), so the top
picks the model that matches its own mode. ``make views`` then reads each SDC and each model back
in a fresh timing session, the SDC against the written netlist, and fails on any warning or error.

The SDC drives every input with ``BUFx2_ASAP7_75t_R``. That driving cell is left out of the
models, so the top times its own drivers into the block's pins.

Pins and blockages
------------------

``flow/pins.tcl`` sets the span of each group along its edge. The layer and the span actually
used are read from ``saki_efe.lef`` of the release layout. Spans are in um from the die's
south-west corner.

===================  =================================================  =====  ===============  =============
Edge                 Ports                                              Layer  Span set         Span used
===================  =================================================  =====  ===============  =============
West, north half     ``fab_in_*`` (604 pins)                            M4     y 138.08-270.16  138.16-270.16
West, lane boundary  ``fab_clk``                                        M4     y 135.08-137.08  137.00
West, south half     ``fab_out_*`` (608 pins)                           M4     y 2.00-134.08    2.03-79.50
East, north half     ``cry_out_*`` (608 pins)                           M4     y 138.08-270.16  138.16-196.43
East, lane boundary  ``cry_clk``                                        M4     y 135.08-137.08  135.08
East, south half     ``cry_in_*`` (604 pins)                            M4     y 2.00-134.08    2.03-130.96
South, middle        ``pll_a``, ``pll_b``, ``clk_fab``, ``clk_scan``    M5     x 87.72-93.72    93.42-93.71
South, band          resets, ``ahb_*`` (87 pins), ``scan_*`` (34 pins)  M5     x 54.43-127.01   54.44-126.92
North                none
===================  =================================================  =====  ===============  =============

``fab_clk`` and ``cry_clk`` are forwarded clocks. Each sits on the lane boundary between the two
stream ports of its edge, and the neighbour on that edge clocks its port registers from it.

The supply pins are the M9 straps, 29 for VDD and 30 for VSS. They are 2.0 um wide on a 6.0 um
pitch per net and run from y 3.23 to 268.93 um.

The abstract is written with ``write_abstract_lef -bloat_occupied_layers``. Each of M1 to M9, and
each threshold-voltage layer, is blocked by one rectangle over the whole die. The pin shapes lie
at the die edge inside that blockage. The top therefore reaches a signal pin only from outside the
die on the pin's own layer, and routes nothing over the block.

Clocks
------

The clock root sits at the die centre. ``clk_core`` is made inside the block by a glitch-free mux
of ``pll_a`` and ``pll_b``, followed by a second mux that puts ``clk_scan`` on the core trees in
test. ``fab_clk`` and ``cry_clk`` are taken after that scan mux and before the idle gates, so idle
gating never stops them. Sign-off measured 313.0 ps of clock latency and 44.6 ps of skew.

========================  ===============  ========  ====================  ====================  =====================
Clock                     Source           Period    high                  low                   shift, capture
========================  ===============  ========  ====================  ====================  =====================
``pll_a``                 port             1.0 ns    drives ``clk_core``   core mux only         core mux only
``pll_b``                 port             1.6 ns    core mux only         drives ``clk_core``   core mux only
``clk_core``              core mux output  master's  of ``pll_a``          of ``pll_b``          not defined
``clk_fab``               port             2.5 ns    fab tree, AHB         fab tree, AHB         fab scan mux only
``clk_scan``              port             10 ns     scan muxes and ports  scan muxes and ports  both trees, all ports
``fab_clk``, ``cry_clk``  output ports     master's  of ``clk_core``       of ``clk_core``       of ``clk_scan``
========================  ===============  ========  ====================  ====================  =====================

``pll_a``, ``pll_b``, ``clk_fab`` and ``clk_scan`` are asynchronous to each other. Setup
uncertainty is 3% of each period and hold uncertainty 8 ps. Cells and wires are derated by 5%,
and the macros by 10%.

The port budgets below are the external part of each port path, in ps. They count from the mean
clock arrival at the block's own port registers. The minimum external delay is 0 on every port.

==================================  =================================  =========  ==============
Ports                               Clock at the top                   high, low  shift, capture
==================================  =================================  =========  ==============
``fab_in_*``, ``fab_out_*`` (west)  ``fab_clk``                        500        1,250
``cry_in_*``, ``cry_out_*`` (east)  ``cry_clk``                        380        1,250
``ahb_*`` (south)                   ``clk_fab``, ``clk_scan`` in test  1,250      1,250
``scan_*`` (south)                  ``clk_scan``                       1,250      1,250
==================================  =================================  =========  ==============

The neighbours' interface registers must be clocked from ``fab_clk`` and ``cry_clk``. At the top
they are timed against generated clocks on those pins, which the models time from the mode's
source. ``fab_clk`` and ``cry_clk`` leave the always-on branch 15 ps ahead of its registers'
median arrival, to keep the block's outputs clear of hold repair.

The top carries these constraints for the block:

- The four source clocks on their pins, with the periods above.
- ``fab_clk`` and ``cry_clk`` as combinational generated clocks on the block's output pins, with
  the mode's source as master.
- ``set_clock_groups -asynchronous`` between ``pll_a``, ``pll_b``, ``clk_fab`` and ``clk_scan``,
  with each generated clock in the group of its master. The block's own crossings all land on
  two-flop synchronizers or on handshake-qualified data. They are bounded inside the block by a
  maximum delay of one capture period with no hold check, and no top-level path runs through
  them.
- Case analysis per mode on ``scan_mode`` and ``scan_en``: 0 and 0 in high and low, 1 and 1 in
  shift, 1 and 0 in capture. The case values on the muxes inside the block are already in each
  model.
- The resets as asynchronous inputs. The block's SDC gives each pin 1,250 ps after its domain
  clock and bounds the whole path to the first synchronizer stage to 2,250 ps, with no hold
  check.

The block's SDC has no multicycle path. Its only false paths are the hold checks on the crossings
and resets named above, and on ``scan_in`` in the functional modes, where ``scan_en`` at 0 keeps
every scan input unused. It also puts an output delay on ``fab_clk`` and ``cry_clk``, so that no
output is left unconstrained. A timer then checks the clock waveform on those pins as data, which
gives the worst setup slack of the model sessions (-297.5 ps in ``views_high:slow.log``). The
top must not carry these output delays.

Resets
------

Both reset pins are asynchronous and active low. Each domain leaves reset through a two-flop
synchronizer. Let ``e0`` be the first rising edge of the domain's clock that samples the pin high.
The domain leaves reset at ``e2``. A stream transfer or an AHB address phase sampled at ``e2`` or
later is served, and one sampled at ``e0`` or ``e1`` is not accepted.

.. list-table::
   :header-rows: 1
   :widths: 18 47 35

   * - Reset
     - What the ports show
     - First transfer accepted
   * - Power-on, both pins low together
     - Asserted at once, with or without a running clock. Stream ``tvalid`` and ``tready`` are low,
       and the AHB slave answers as in a fab reset. The clock mux comes up on ``pll_b``, so
       ``fab_clk`` and ``cry_clk`` run at 1.6 ns. In high mode a power-on moves ``clk_core``,
       ``fab_clk`` and ``cry_clk`` to ``pll_b`` at once, and the phase running then can be cut to
       any length. The top holds the neighbours' port registers in reset across a power-on, and
       lets the two reset pins overlap only when it means a power-on.
     - AHB address phase at ``e2`` of ``clk_fab``. Ingress ``tready`` rises within 8
       ``clk_core`` cycles after ``e0``.
   * - Core reset alone
     - Stream transfers at the first two ``clk_core`` edges that sample the pin low are still
       taken. From the third edge on, ``tvalid`` and ``tready`` of all four stream ports are low.
       ``fab_clk`` and ``cry_clk`` keep running. The AHB slave works, and ``CTRL`` and ``MODE``
       writes act after release.
     - Ingress ``tready`` rises within 8 ``clk_core`` cycles after ``e0``. Each ingress drops
       segments until the next ``tsop``, and an output that was inside a packet sends one closing
       segment with ``ABORTED`` before any new packet.
   * - Fab reset alone
     - An AHB transfer whose address phase is sampled at the first ``clk_fab`` edge that samples
       the pin low (``f0``) or earlier is served, an ``SA_CMD`` write among them starting its
       load. From ``f1`` on the slave answers every transfer with ``ahb_hreadyout`` 1, OKAY and
       ``ahb_hrdata`` 0, and writes nothing, and ``ahb_irq`` is 0. Streams, ``clk_core`` and a
       running mode switch go on.
     - AHB address phase at ``e2`` of ``clk_fab``. ``CTRL`` returns to 0x3, so a direction that
       software had closed opens again.

The exact cycle in which ingress ``tready`` rises is not specified beyond the 8-cycle bound, and
the ``core_reset`` bench run checks only that bound. No minimum length of the power-on pulse is
specified. The benches hold it 40 ns and the four-state reset check 100 ns, both with the clocks
running.

Mode switch
-----------

The block comes out of power-on in low mode on ``pll_b``. Software switches modes as follows:

1. Write ``MODE.HIGH`` (0x008, bit 0), 1 for high mode and 0 for low mode. ``MODE_STATUS.SWITCHING``
   (0x00C, bit 1) reads 1 from the next transfer, and ``MODE`` writes are ignored until it falls.
2. Wait for ``SWITCHING`` to fall, by polling or on ``SWITCH_DONE`` and ``SWITCH_FAILED``
   (``IRQ_STATUS`` bits 1 and 2, enabled in ``IRQ_ENABLE``).
3. Read ``MODE_STATUS``. ``CURRENT`` (bit 0) holds the mode in use, and ``FAILED`` (bit 2) is set
   when the new clock did not come.

Both ingress ports close at their next packet boundary, and the packets already taken are sent
out on the old clock. This drain has no time limit and waits for the neighbours to take the
outputs. Once both paths hold no packet and 8 core cycles have passed since the ingress closed
(a long packet's dropped tail may still be taken in them), the mux changes its select. If the
new clock's enable does not come back within 64 ``clk_fab`` cycles (160 ns), the select returns
to the old clock and ``FAILED`` is set. This is what a 200G part, whose ``pll_a`` is off, does
when software asks for high mode.

While a switch runs:

- Ingress ``tready`` is low from the close until the ports reopen, and the outputs carry only the
  drained packets.
- ``clk_core``, and with it ``fab_clk`` and ``cry_clk``, stops low for a while and then runs from
  the new source. No high or low phase is shorter than 500 ps.
- The AHB slave works throughout, because ``clk_fab`` never stops. A ``CTRL`` write takes effect
  when the ports reopen.

``make check-mode-switch-netlist`` on the final netlist of the release layout passed, with no
packet lost. The 400G run checked 852 encap and 848 decap packets with a shortest ``clk_core``
phase of 500.0 ps. The 200G run, with ``pll_a`` never started, checked 476 and 476 packets with a
shortest phase of 800.0 ps. No run has measured how long a switch takes. The time-out bounds the
step from the select change to the status, and the drain before it is unbounded.

Power and supply
----------------

====================================  ===================================  ==========================
Figure                                Value                                Run (release layout)
====================================  ===================================  ==========================
Power at the workload                 114.9 mW, of which macros 77.6 mW    sign-off
Standard cells, full load and idle    52.717 mW and 3.247 mW (6.16%)       ``make check-idle-power``
Macros, full load and idle            34.454 mW and 12.049 mW              ``make check-idle-power``
====================================  ===================================  ==========================

The idle check runs at TT on the final SPEF. The two runs are separate power analyses, so their
figures are not to be added or compared line by line. Sign-off's macro figure is what the macros'
typical Liberty models give (27.6 mW) plus the power that the requirements assume for each macro
(5 mW for each 256x128, 6 mW for each 64x256 and 3 mW for each two-port file, 50 mW in all),
which the limits add to every instance.

The static drop was computed for a bump model that follows the plan (Power grid). The bumps are
16 um wide on a 50 um pitch. VDD bumps sit at 25 um plus multiples of 50 um from the die's
south-west corner, and VSS bumps 25 um east of them. Each bump feeds the M9 straps of its net
under it, at points 4 um apart along its width (``signoff/saki_efe.bumps.toml``, written by
``scripts/bump_sources.py``). The top bump row then lies 47 um from the north edge, where the
sequence-number macros sit.

The limit is 2% of the 0.7 V supply on each rail. The drop in the chip's own grid and package adds
to the block's drop, so the chip must stay within the remainder.

=====  ======================  =================
Rail   Block, from its bumps   Left for the chip
=====  ======================  =================
VDD    8.6 mV (1.23%)          5.4 mV (0.77%)
VSS    8.9 mV (1.28%)          5.1 mV (0.72%)
=====  ======================  =================

The drop grows with the distance from the north edge to the nearest bump row. ``make
ir-offset`` shifts the whole array 2.5 um south, which leaves the north edge 49.7 um from the top
row, the farthest that the 50 um pitch allows, and runs the power and ir checks alone on it. On
the same layout it gave 9.18 mV (1.31%) on VDD and 9.51 mV (1.36%) on VSS, both at the
sequence-number macro ``u_encap.u_seq_pipe.u_seq_ram0``, so the block holds its share at either
offset. The top should budget the larger figure, 1.36%, for the block, which leaves 0.64% for
the chip. Shifts of the array east or west have not been run.

Test
----

Full scan uses 16 chains from ``scan_in[i]`` to ``scan_out[i]``, stitched by placement. No chain
crosses between the core trees and the fab tree. The chains below are those of the release layout
(``build/flow/scan_chains.tsv``), with 16,358 scan flops in all.

==========================  =====  ======  =======
Chains                      Tree   Length  Inverts
==========================  =====  ======  =======
0 to 3, 5 to 8, 10 to 13    core   1,048   no
4, 9, 14                    core   1,049   yes
15                          fab    635     yes
==========================  =====  ======  =======

The kit's scan flop (SDFH) has only an inverted output, so every flop passes its scan input on
inverted and a chain of odd length inverts the data. Each ``scan_out`` bit is ANDed with
``scan_mode``, so it is 0 in the functional modes.

ATPG must hold the following:

- ``scan_mode`` at 1 throughout, with ``scan_en`` at 1 to shift and 0 to capture.
- ``clk_scan`` at 100 MHz as the only test clock, on both trees in shift and capture. The
  functional clocks may run or be stopped. The scan mux overrides a stopped functional clock
  after 8 ``clk_scan`` cycles. ``make check-scan-shift`` powered on, waited 30 ``clk_scan``
  cycles, and shifted all chains clean with the functional clocks running and stopped.
- Both reset pins high after a power-on. The interface does not specify this, and the shift
  check held them so.
- The 61 flops off the chains as non-scan cells. They are the synchronizers and the flops of the
  three clock muxes (``u_core_clk_mux``, ``u_core_scan_mux``, ``u_fab_scan_mux``).

Capture is timed at SS and FF like the other modes, and paths between the core and fab trees are
timed as one clock only in capture.

What the views and the sign-off leave out
-----------------------------------------

- The SRAM macros have typical timing views only. Paths and power through them are estimates.
- The models leave out exceptions with ``-through`` or ``-to``, so they can be tighter than the
  block. Both corners' models are built on the one SPEF of the final layout.
- No run has compared the models with the block's own timing.
- The DRC deck ran on 107 of the die's 532 windows. It found no marker in a judged rule, and
  52,716 markers in 15 rules that stock blocks break too.
- Sign-off's comparison of the netlist with the RTL is not a full proof. 16 of its 52,420 compare
  points rest on 20,000 random cycles, and it compares with ``scan_en`` and ``scan_mode`` at 0
  only.
- Not run: signal integrity (crosstalk), electromigration, dynamic drop, antenna (the kit has no
  antenna rules), ATPG and fault coverage, and the IR check at bump-array offsets other than the two above, or with the bumps shifted
  east or west.

Release 1.1
-----------

Release 1.1 stops each SA's sequence number at 2^64 - 1 (``doc/interface.rst``, section 3). It
is a functional ECO on the routed 1.0 layout, which adds and rewires cells inside the block.
Pins, outline, power grid and clocks are unchanged, so the pin spans, the abstract's blockages,
the clock constraints, the port budgets and the bump model above hold for both releases. The
ECO's seven new registers join the scan chains after their neighbours on the encap tree, so chain
7 holds 1,052 flops and chain 8 holds 1,051 and now inverts. The other chains keep the lengths
under Test (``build/eco/seq_exhausted/scan_chains.tsv``).

At the ports, release 1.1 adds code 11, ``SEQ_EXHAUSTED``. Once an SA has used 2^64 - 1, each
later packet of that SA is built and sent whole, repeats 2^64 - 1 in its ESP sequence number
field and IV slot. Its last ``cry_out`` segment carries code 11 unless ``LENGTH`` or
``SA_INVALID`` applies, because the encap codes hold in the order ``LENGTH``, ``SA_INVALID``,
``SEQ_EXHAUSTED``, ``INNER_VERSION``. Software ends the state only by loading the SA's sequence
part again.

The crypto cluster must do the following with ``cry_out`` packets:

- Hold each packet until its last segment has arrived, or discard it whole. No part of a packet
  may be sent on before its last segment has been seen with code 0, because the repeated number
  leaves on the first segments and the code only on the last.
- Drop each packet whose last segment carries a code other than 0.
- Report to software the SA (``cry_out_tsa``, which holds over all segments of the packet) and
  the code of the last segment of each dropped packet. The closing segment after a core reset
  (``ABORTED``, ``tsa = 0``) ends a dropped packet as well but is left out of the report.

No register of the block names the SA of a packet with a code. Code 11 sets
``IRQ_STATUS.EXCEPTION`` like any other code and counts in ``ENC_PACKETS``, but no
``EXC_COUNT`` counts it, so the crypto cluster's report is the only place where software finds
the SA. ``ID`` reads 0x5AEF0110 in release 1.1 and 0x5AEF0100 in 1.0, and no register is
added.

Release 1.1 also mends a fault of 1.0 at power-on. In 1.0, ``ahb_irq`` showed the power-up state
of the interrupt registers while ``clk_fab`` was stopped during a power-on, because they reset
only at ``clk_fab`` edges. In 1.1 the fab reset gates ``ahb_irq`` as it gates the other AHB
outputs, so the pin is 0 from the start of a power-on, with or without a clock.

``make views RELEASE=1.1`` writes the hand-off views of release 1.1 from the ECO's signed-off
layout. They are the files listed under Views, for the same four modes and two corners, and are
read back in the same way. The views of release 1.1 were written in the build folder of its
release run (commit ab8eaf3), and all twelve read-backs passed (``runs/signoff_ab8eaf3.rst``).

Figures that moved from 1.0 to 1.1, from the sign-off runs of each layout
(``runs/eco_seq_exhausted.rst``, Before and after; the release run of ab8eaf3 measured the same,
``runs/signoff_ab8eaf3.rst``):

- The AHB read data to ``ahb_hrdata`` in low mode at SS keeps 254.9 ps inside its port budget,
  against 268.3 ps in 1.0: an address register now also drives a gate copied for the new read
  data. Every other worst setup and hold figure by mode and corner, the clock skew and insertion
  delay, and the IR drop on both rails are those of 1.0.
- Power at the sign-off workload is 114.95 mW (1.0: 114.92 mW), the cells' area 12,899.2 um2
  (12,877.8 um2) and the final utilization 54.27% (54.23%).
- The ECO changed the logic in front of ``ahb_hrdata[4]`` and ``ahb_irq`` and the loads of
  other gates, so the timing models of 1.0 do not stand for 1.1: use each release's own views.

Fixes ECO of release 1.1
------------------------

The fixes ECO is a functional ECO on the routed release 1.1 layout for the first chip, with the
same pins, outline, power grid, clocks, port budgets and bump model. It keeps three rules of the
specification that releases 1.0 to 1.2 miss (``doc/interface.rst``, section 11):

- A decap packet of any trailer length is forwarded with its trailer code. Before, a trailer that
  reached 64 segments past the last inner byte, or a short packet filled that far, stopped the
  decap direction until a core reset.
- An encap packet whose outer length would pass 65,535 bytes is sent cut to ``Lin = 65,514 - H``
  inner bytes, as a packet of 65,532 bytes with ``LENGTH``, its later segments dropped and counted
  in ``ENC_DROPPED``. Before, it left with its length wrapped to 16 bits and code 0, and encap
  then stopped taking packets.
- A one-segment decap packet taken as the decap clock stops is checked against its context.

``ID`` stays 0x5AEF0110, so software can't tell the ECO from release 1.1 by a register. The
ECO's new registers join the scan chains after their neighbours, and the removed ones leave them:
chains 6, 7, 8, 10 and 11 now hold 1,052, 1,063, 1,054, 993 and 1,071 flops
(``build/eco/fixes/scan_chains.tsv``). ``make views RELEASE=fixes`` writes its hand-off views into
``build/flow/views-fixes/``; on the signed-off ECO layout each SDC and Liberty model was read back
with no warning or error (``runs/signoff_fixes.rst``). The logic in front of the changed registers was copied into the
layout, so use the ECO's own views, not those of 1.1.

Release 1.2: the square derivative
----------------------------------

Release 1.2 is release 1.1's design (function, registers, ``ID`` 0x5AEF0110, ports, modes,
clocks and port budgets) laid out again for the second chip's square slot. The first chip keeps
releases 1.0 and 1.1 with their tall outline. The figures below come from the sign-off and own
checks of the square layout (``runs/signoff_square.rst``), and the release run of commit 7eb6894
measured the same on the same DEF (``runs/signoff_7eb6894.rst``).

The die is 221.94 x 222.21 um (49,317 um2, height 1.0012 times the width), and the core is
219.78 - 2.16 by 218.97 - 3.24 um. Routing and supply layers, the abstract's blockages and the
supply pins' rules are those of 1.0. The pins keep their edges, layers and order along each edge:

===================  =================================================  =====  ===============  =============
Edge                 Ports                                              Layer  Span set         Span used
===================  =================================================  =====  ===============  =============
West, north half     ``fab_in_*`` (604 pins)                            M4     y 113.11-220.21  113.20-220.14
West, lane boundary  ``fab_clk``                                        M4     y 110.11-112.11  112.04
West, south half     ``fab_out_*`` (608 pins)                           M4     y 2.00-109.11    3.08-61.36
East, north half     ``cry_out_*`` (608 pins)                           M4     y 113.11-220.21  144.11-204.97
East, lane boundary  ``cry_clk``                                        M4     y 110.11-112.11  111.95
East, south half     ``cry_in_*`` (604 pins)                            M4     y 2.00-109.11    2.03-109.07
South, middle        ``pll_a``, ``pll_b``, ``clk_fab``, ``clk_scan``    M5     x 130.16-136.16  130.19-130.48
South, band          resets, ``ahb_*`` (87 pins), ``scan_*`` (34 pins)  M5     x 93.21-173.11   93.23-173.10
North                none
===================  =================================================  =====  ===============  =============

The south band sits under the holdback macros, at 42% to 78% of the width instead of 30% to 70%,
with the clock pins at 59% instead of the middle. The clock root is about 23 um east and 17 um
north of the die centre, above the holdback channel. The clock path from the pins, muxes and root
gates included, measured at SS on the final layout:

===========  ===========  ===============  ===========  ==========
Mode         Root gates   Latest flop      Skew         Limits
===========  ===========  ===============  ===========  ==========
high         152.2 ps     301.5 ps         48.9 ps      350 / 80
low          169.6 ps     318.9 ps         48.7 ps      350 / 80
===========  ===========  ===============  ===========  ==========

The bump model takes the chip's 50 um pitch over the square die (``signoff/saki_efe_square.bumps.toml``).
The bump array's offset is the second chip's, so the drop was measured at every shift that
``make square-check-ir-worst`` finds worst for a rail, in x, in y and in both:

======  ============================  ==============================  ===========================
Rail    Sign-off position             Worst shift found               Left for the chip
======  ============================  ==============================  ===========================
VDD     7.57 mV (1.08%)               8.39 mV (1.20%), 24.5 um north  5.6 mV (0.80%)
VSS     8.08 mV (1.15%)               8.10 mV (1.16%), 2.5 um south   5.9 mV (0.84%)
======  ============================  ==============================  ===========================

The block is held to 1.5% a rail (10.5 mV) at every shift checked, so the top must budget 0.5%
(3.5 mV) for this slot at most, and has the figures in the last column on the release 1.2 layout.

Power at the sign-off workload is 115.17 mW, of which the macros take 77.47 mW. The scan chains
keep their count and ports, and their lengths follow the square's placement
(``build/flow/square/scan_chains.tsv``). ``make views RELEASE=1.2`` writes the views of the
square layout into ``build/flow/views-1.2/``, the same files as under Views, and reads them back;
in the build folder of the release run of 7eb6894, all twelve read-backs passed.

Release 1.3: the square derivative with spare cells
---------------------------------------------------

Release 1.3 replaces release 1.2 for the second chip, with the same abstract: the die, the core,
every pin's shape, layer and position and the pin order are those of release 1.2, the function
is the fixes ECO's (above), and registers, ``ID`` 0x5AEF0110, modes, clocks and port budgets are
release 1.1's. The
top keeps its placement of the block and its routing to it, and must read the 1.3 timing views,
which replace 1.2's. What changed inside the block:

- Spare cells for metal-only fixes, 133 clusters of 14 cells (below).
- A new arrangement of the macros. The holdback block stands 10 um further east, the sequence
  files stand on the holdback's east column, and the clock root moved with the holdback channel
  to about (141.5, 127.8) um.
- The global route's overflow and the clock tree changed with them (``runs/floorplan_square.rst``
  and ``runs/signoff_square13.rst``).

The pins were checked against release 1.2 three ways: ``flow/square/released_pins.tcl`` equals the
pins of release 1.2's final layout, rebuilt from 7eb6894 to the released DEF; ``make signoff``
rebuilds 1.2's pin stage and requires the same file; and the sign-off's frozen check compares the
1.3 layout's ports, pins, pin order and outline with that stage.

Spare cells
~~~~~~~~~~~

Each cluster holds two ``INVx1``, two ``NAND2x1``, two ``NOR2x1``, one ``AOI22x1``, one
``OAI22x1``, one ``XOR2x1``, one ``BUFx2`` and two ``SDFHx1``, all ``_ASAP7_75t_R``, with one
``TIELOx1`` and one ``TIEHIx1``. Every standard cell lies within 18.7 um (along x plus y) of a
spare of each type. The inventory, one line a spare with its name, cluster, type, master, origin
and orientation, is ``doc/spare_inventory_1.3.tsv``, written by ``make square-check-spares`` on
the release layout. Instances are named ``spare_NNN_KIND_I``.

In the unused state the gates' and flops' inputs sit on their cluster's tie nets
(``spare_NNN_tielo``, ``spare_NNN_tiehi``), outputs are open, and the flops' clocks are on the gated
clock of their direction (``u_enc_cg.u_icg`` north of the middle of the die, ``u_dec_cg.u_icg``
south of it). A metal-only fix uses them as follows:

- Pick spares near the logic to change from the inventory. The base layers stay as they are, so
  no cell may be added, moved or resized.
- Disconnect the used inputs from the tie nets and connect them, and the outputs, to the fix's
  nets, then route those nets again on M1 and above. The flow's incremental global route and
  detailed route on the final database do this.
- A spare flop keeps its clock pin on its lane's gated leaf, or is moved to the nearest leaf net
  of its domain. It is renamed so that it leaves the ``spare_*`` scan exclusion, and is either
  stitched into a chain (its scan input and enable are only tied) or its test is stated.
- Sign the fix off with a ``[frozen]`` table that keeps the base layers (``base_layers``) against
  the 1.3 layout, and change ``ID`` with spare gates in its read logic if software must tell the
  parts apart.

Figures
~~~~~~~

The figures come from the sign-off run with ``--record`` and the own checks of the 1.3 layout
with the fixes (final DEF sha256 963b7544fd29..., ``runs/signoff_fixes.rst``). The clock path
from the pins to the latest flop at SS is 310.6 ps (high) and 327.1 ps (low), with 48.8 and
48.6 ps of skew (1.2: 301.5 and 318.9 ps). The worst drop at the bump shifts checked is 7.32 mV
(1.05%) on VDD and 7.10 mV (1.01%) on VSS, so the block keeps its 1.5% a rail and leaves 0.95% of
the 2% limit on this layout, within which the top budgets 0.5%. The idle ratio is 5.95% and the
SLVT share of the design's cells 8.21%. The scan chains keep their
count, ports and order rules, and the spare flops are on none of them. ``make views RELEASE=1.3``
writes the 1.3 views into ``build/flow/views-1.3/``. On this layout each of the four SDCs and
eight Liberty models was read back with no warning or error (``runs/signoff_fixes.rst``).
