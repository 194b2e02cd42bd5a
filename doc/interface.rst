==================
Saki-EFE interface
==================

Saki-EFE is the IPsec ESP tunnel framing engine of one 400G port. Encapsulation takes inner
packets from the fabric on ``fab_in``, wraps them in an outer IPv4 or IPv6 header (with NAT-T UDP
where the SA asks for it), the ESP header, the IV slot and the ESP trailer, and sends them to the
crypto cluster on ``cry_out``. Decapsulation takes decrypted ESP packets from the crypto cluster
on ``cry_in``, checks and strips the outer header and the trailer, and returns the inner packets to
the fabric on ``fab_out``. The block serves 256 SAs. Software reaches its registers and SA memories
over an AHB-Lite slave on ``clk_fab``.

This document states what is seen at the ports and registers of release 1.1 with the fixes ECO,
and of release 1.3, which has that function in a square outline. Section 11 lists the rules in
which releases 1.0, 1.1 and 1.2 differ. The internal structure, clocking and floorplan are in the plan
(``doc/plan.rst``).


1. Ports
========

The four stream ports are synchronous to ``clk_core``, which is made inside the block from ``pll_a``,
``pll_b`` and ``clk_scan`` (section 9). The block therefore forwards it at the west and east edges
as ``fab_clk`` and ``cry_clk``, and the stream neighbours clock their port registers from these.

Clocks, resets and test (south edge)
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 14 58

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``pll_a``
     - in
     - 1
     -
     - 1.0 GHz core PLL, high mode
   * - ``pll_b``
     - in
     - 1
     -
     - 625 MHz SerDes reference PLL, low mode
   * - ``clk_fab``
     - in
     - 1
     -
     - 400 MHz AHB fabric clock
   * - ``clk_scan``
     - in
     - 1
     -
     - 100 MHz scan shift clock
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - core-domain reset, active low
   * - ``rst_fab_n``
     - in
     - 1
     - asynchronous
     - fab-domain reset, active low
   * - ``scan_mode``
     - in
     - 1
     -
     - 1 puts ``clk_scan`` on the core and fab trees
   * - ``scan_en``
     - in
     - 1
     - ``clk_scan``
     - 1 shifts the chains
   * - ``scan_in``
     - in
     - 16
     - ``clk_scan``
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``clk_scan``
     - chain outputs, held at 0 while ``scan_mode`` is 0

Forwarded clocks
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 14 58

   * - Port
     - Dir
     - Width
     - Edge
     - Use
   * - ``fab_clk``
     - out
     - 1
     - west
     - ``clk_core`` after the scan mux, ungated, for the fabric's port registers
   * - ``cry_clk``
     - out
     - 1
     - east
     - ``clk_core`` after the scan mux, ungated, for the crypto cluster's port registers

Stream ports
------------

.. list-table::
   :header-rows: 1
   :widths: 14 8 10 14 54

   * - Port
     - Edge
     - Data
     - Clock
     - Carries
   * - ``fab_in_*``
     - west
     - in
     - ``clk_core``
     - inner packets from the fabric (encap input)
   * - ``cry_out_*``
     - east
     - out
     - ``clk_core``
     - ESP packets to the crypto cluster (encap output)
   * - ``cry_in_*``
     - east
     - in
     - ``clk_core``
     - decrypted ESP packets from the crypto cluster (decap input)
   * - ``fab_out_*``
     - west
     - out
     - ``clk_core``
     - inner packets to the fabric (decap output)

Each stream port has the following signals. Output ports add ``texc``.

.. list-table::
   :header-rows: 1
   :widths: 14 8 18 18 42

   * - Signal
     - Width
     - Input port
     - Output port
     - Meaning
   * - ``tvalid``
     - 1
     - in
     - out
     - a segment is offered
   * - ``tready``
     - 1
     - out
     - in
     - the receiver takes it
   * - ``tdata``
     - 512
     - in
     - out
     - segment bytes
   * - ``tkeep``
     - 64
     - in
     - out
     - byte enables
   * - ``tsop``
     - 1
     - in
     - out
     - first segment of a packet
   * - ``tlast``
     - 1
     - in
     - out
     - last segment of a packet
   * - ``tsa``
     - 8
     - in
     - out
     - SA index
   * - ``tlen``
     - 16
     - in
     - out
     - packet length in bytes
   * - ``texc``
     - 4
     - (none)
     - out
     - exception code (section 6)

AHB-Lite slave (south edge, ``clk_fab``)
----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 66

   * - Port
     - Dir
     - Width
     - Use
   * - ``ahb_hsel``
     - in
     - 1
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - byte address (bits 1:0 are ignored)
   * - ``ahb_htrans``
     - in
     - 2
     - bit 1 marks a transfer (NONSEQ and SEQ alike)
   * - ``ahb_hwrite``
     - in
     - 1
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - must be 2 (32 bits)
   * - ``ahb_hwdata``
     - in
     - 32
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - bus ready, qualifies the address phase
   * - ``ahb_hrdata``
     - out
     - 32
     - read data
   * - ``ahb_hreadyout``
     - out
     - 1
     - slave ready
   * - ``ahb_hresp``
     - out
     - 1
     - 0 OKAY, 1 ERROR
   * - ``ahb_irq``
     - out
     - 1
     - interrupt, active high level (section 7)

The slave has no burst, protection or lock inputs. A burst is served as a sequence of single
transfers.


2. Stream format
================

Packets move as 64-byte segments with start and end flags and ready backpressure, as on the
packet-processor data bus in *Research on Data Control Bus Technology for Multicore Packet
Processors* (多核包处理器数据控制总线技术研究), section 2.2.2. Here a whole segment moves in one
transfer, with a sideband for the SA index and the packet length.

Segments
--------

- One segment moves in each cycle with ``tvalid`` and ``tready`` both high (a transfer).
- Byte 0 of the packet is ``tdata[7:0]`` of the first segment, and byte ``k`` of a segment is
  ``tdata[8k+7:8k]``. Multi-byte protocol fields are big-endian.
- ``tsop`` is set on the first segment and ``tlast`` on the last. A one-segment packet has both.
- A packet of ``tlen`` bytes has ``n = ceil(tlen/64)`` segments. Every segment but the last is
  full (``tkeep`` all ones). The last has ``tkeep = (1 << m) - 1`` with ``m = tlen - 64(n-1)``.
- A packet of length 0 (only an early decap exception produces one) is one segment with
  ``tsop = tlast = 1`` and ``tkeep = 0``.

Outputs
-------

- Each direction sends its packets in the order in which their first segments were taken.
- ``tsa`` and ``tlen`` hold their values over all segments of a packet.
- ``texc`` is 0 on all segments but the last, which carries the packet's code.
- Bytes of ``tdata`` beyond ``tkeep`` are driven as 0.
- Once ``tvalid`` is high it stays high, with the segment unchanged, until the transfer. The one
  exception is a core reset, which forces ``tvalid`` low (section 8).

Inputs
------

- ``tsa`` and ``tlen`` are read on the first segment only.
- ``tkeep`` is not checked. The declared length (section 5) decides which bytes belong to the
  packet, and bytes past it are ignored.
- ``tready`` comes from a register, masked by one gate at a packet boundary with registered
  signals (the SA-load hold cycle and the ingress closing). It is low while the direction is closed by ``CTRL``
  or by a mode switch, while the direction wakes from idle (section 9), during a core reset, while
  the ingress fills a short packet (section 5), and while all packet contexts of the direction are
  taken or the encap ingress paces its input.

Rates and latency
-----------------

Latencies are counted in ``clk_core`` edges from the first cycle in which the input segment is
offered (``tvalid`` high) to the output transfer, with the output port's ``tready`` held high.
The wake cycles of a direction that was idle count inside them.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Requirement
     - Bound
   * - Encap, first ``cry_out`` segment after the first ``fab_in`` segment
     - at most 10 cycles for each packet, back-to-back traffic included
   * - Decap, last ``fab_out`` segment after the last ``cry_in`` segment
     - at most 12 cycles
   * - Encap, back-to-back 1,500-byte inner packets
     - 25 ``cry_out`` cycles a packet
   * - Full segment rate on the bottleneck side (``cry_out`` for encap, ``cry_in`` for decap)
     - packets of 512 bytes and over (``fab_in_tlen`` on encap, ``cry_in_tlen`` on decap) at any
       ``CONTEXTS`` from 4 to 16, 256 bytes and over at ``CONTEXTS`` = 8

``CONTEXTS`` is the number of packet contexts per direction (plan, Packet contexts).


3. ESP encapsulation
====================

An inner packet of ``Lin = fab_in_tlen`` bytes leaves on ``cry_out`` as follows, with
``Hip`` = 20 (IPv4 outer) or 40 (IPv6 outer), ``Hudp`` = 8 with NAT-T and 0 without, and
``H = Hip + Hudp + 16``.

.. list-table::
   :header-rows: 1
   :widths: 26 18 12 44

   * - Field
     - Offset
     - Bytes
     - Content
   * - Outer IP header
     - 0
     - ``Hip``
     - template entry with computed fields
   * - UDP header (NAT-T only)
     - ``Hip``
     - 8
     - template ports, computed length, checksum 0
   * - SPI
     - ``H - 16``
     - 4
     - entry bytes 44 to 47
   * - Sequence number
     - ``H - 12``
     - 4
     - low 32 bits of the packet's sequence number
   * - IV slot
     - ``H - 8``
     - 8
     - the whole 64-bit sequence number
   * - Inner packet
     - ``H``
     - ``Lin``
     - ``fab_in`` bytes 0 to ``Lin - 1``
   * - Pad
     - ``H + Lin``
     - ``P``
     - bytes 1, 2, ..., ``P``
   * - Pad length
     - ``H + Lin + P``
     - 1
     - ``P``
   * - Next header
     - ``H + Lin + P + 1``
     - 1
     - 4, 41 or 59
   * - ICV slot
     - ``Lout - 16``
     - 16
     - zero

- ``P = (4 - ((Lin + 2) mod 4)) mod 4``, so 0 to 3.
- ``Lout = H + Lin + P + 18``. ``cry_out_tlen = Lout`` and ``cry_out_tsa = fab_in_tsa``. When
  ``H + Lin + P + 18`` would exceed 65,535, the packet is handled as one declared with
  ``Lin = 65,514 - H`` (section 5 then applies to it), so ``Lout`` = 65,532 and ``P`` = 0, and it
  carries ``LENGTH``.
- The next header is 4 when the inner packet's first nibble (byte 0, bits 7:4) is 4, and 41 when
  it is 6. Any other nibble gives 59 and the code ``INNER_VERSION``. An inner packet of length 0
  gets 59.

Template entry
--------------

Each SA has a 48-byte template entry, in which entry byte ``k`` is outer packet byte ``k``. The
entry holds the outer IP and UDP headers as they are sent, except for the fields the builder
computes. Two of those positions hold the SA's flags and its outbound SPI instead, so one entry
covers IPv6 with UDP.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Entry bytes
     - Content
   * - 4 to 5
     - ``FLAGS``, big-endian (byte 5 holds bits 7:0). Bit 0 ``VALID``, bit 1 ``IPV6``,
       bit 2 ``NATT``, other bits 0. This is the IPv4 identification or IPv6 payload length
       position.
   * - 44 to 47
     - outbound SPI, big-endian. This is the UDP length and checksum position of IPv6 with NAT-T.
   * - others up to ``Hip + Hudp - 1``
     - header bytes as sent
   * - the rest
     - ignored

The outer format comes from ``FLAGS.IPV6`` and ``FLAGS.NATT``, not from the template's version
nibble or protocol byte, so software must write a header that matches its flags. An IPv4 template
has byte 0 = 0x45 (no options) and protocol 50, or 17 with NAT-T. An IPv6 template has next
header 50, or 17 with NAT-T. Header bytes not listed below are sent as the template holds them.

Computed fields
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Field
     - Offset
     - Value
   * - IPv4 total length
     - 2
     - ``Lout``
   * - IPv4 identification
     - 4
     - low 16 bits of the packet's sequence number
   * - IPv4 header checksum
     - 10
     - over bytes 0 to 19 with the computed fields in place and this field taken as 0
   * - IPv6 payload length
     - 4
     - ``Lout - 40``
   * - UDP length
     - ``Hip + 4``
     - ``Lout - Hip``
   * - UDP checksum
     - ``Hip + 6``
     - 0, for both outer versions

The UDP checksum is sent as 0 because the ESP payload has not arrived when the header leaves. A
zero UDP checksum is allowed for this tunnel use.

Exceptions on encap
-------------------

An encap packet is always built and sent whole. Its last segment carries one code, the first that
holds in this order:

1. ``LENGTH``, from the declared length rule (section 5) or for an outer length over 65,535.
2. ``SA_INVALID``, when ``FLAGS.VALID`` is 0. The packet is built from the entry as it stands.
3. ``SEQ_EXHAUSTED``, when the packet's SA is exhausted (below).
4. ``INNER_VERSION``, when the inner version nibble is neither 4 nor 6.

``SEQ_EXHAUSTED`` comes before ``INNER_VERSION`` because a packet of an exhausted SA must not go
out whatever its inner header holds. A packet of an exhausted SA that has ``LENGTH`` or
``SA_INVALID`` keeps that code.

The sequence number and the IV slot leave in the header on the first segments, and the code only
on the last. The crypto cluster must therefore hold each ``cry_out`` packet until its last segment
has arrived, or discard it whole, and must not send any part of it before it has seen that segment
with code 0. It must drop each packet whose last segment carries a code other than 0, and report
to software the packet's SA (``cry_out_tsa``, which holds over all segments) and the code of the
last segment. A packet cut by a core reset ends in a closing segment with ``ABORTED`` and
``tsa = 0`` (section 8). It is dropped like the others and left out of the report. No register
of the block names the SA of an exception (section 7).

Sequence numbers
----------------

- Each SA stores ``SEQ``, the last number used (64 bits). While ``SEQ`` is below 2^64 - 1, a
  packet of that SA gets ``SEQ + 1``, and ``SEQ + 1`` is written back.
- Each accepted encap packet uses a number, exception packets included.
- Numbers do not wrap. ``SEQ`` stops at 2^64 - 1, as described below.
- Two packets of one SA get consecutive numbers in the order of their first segments, also back to
  back, until the SA is exhausted.
- An SA load with its sequence part sets ``SEQ``. The first packet of that SA whose first segment
  is taken in the commit cycle or later gets the loaded value plus 1 (section 10), or goes out
  as a packet of an exhausted SA when 2^64 - 1 was loaded (below).
- Sequence numbers are not initialized at power-on. Software loads each SA it uses with all
  three parts before sending traffic for it.

Sequence number exhaustion
--------------------------

An ESP sender must not let its sequence counter cycle (*IP Encapsulating Security Payload (ESP)*,
section 3.3.3), so ``SEQ`` saturates. An SA whose ``SEQ`` is 2^64 - 1 is exhausted. Every packet
of an exhausted SA:

- is built and sent whole, like every encap packet,
- carries 2^64 - 1 again, in the low 32 bits of the ESP sequence number field (0xFFFFFFFF) and
  in all 64 bits of the IV slot,
- carries ``SEQ_EXHAUSTED`` on its last segment, unless ``LENGTH`` or ``SA_INVALID`` holds,
- leaves ``SEQ`` at 2^64 - 1.

The SA stays exhausted until software loads its sequence part again, and a core reset does not
clear it. A load acts on an exhausted SA as on any other, also under back-to-back traffic of that
SA, so a load of 0 gives the number 1 to the first packet taken in the commit cycle or later.
The packet that moves ``SEQ`` from 2^64 - 2 to 2^64 - 1 is not exhausted, and 2^64 - 1
is the last good number of the SA.

A load of the values next to the limit gives these outcomes:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Loaded ``SEQ``
     - First packet after the load
     - Every later packet
   * - 2^64 - 2
     - 2^64 - 1, code 0
     - 2^64 - 1, ``SEQ_EXHAUSTED``
   * - 2^64 - 1
     - 2^64 - 1, ``SEQ_EXHAUSTED``
     - 2^64 - 1, ``SEQ_EXHAUSTED``

The table assumes packets with no other fault. The outcomes are the same at any distance from the
commit, for a packet taken in the commit cycle and for back-to-back packets alike.


4. ESP decapsulation
====================

A ``cry_in`` packet has the layout of section 3 after the crypto cluster has decrypted it in
place. The ICV slot content is ignored. The SA index is ``cry_in_tsa``, and ``Lesp`` below stands
for ``cry_in_tlen``.

Decap context
-------------

Each SA has a 16-byte decap context.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Context bytes
     - Content
   * - 0 to 3
     - inbound SPI, big-endian
   * - 4
     - ``FLAGS``. Bit 0 ``VALID``, bit 1 ``IPV6`` (outer is IPv6), bit 2 ``NATT``, other bits
       ignored.
   * - 5 to 15
     - reserved, stored and not used

Parse and checks
----------------

The parser works through these steps on the first two segments. Let ``Hip`` and ``Hudp`` be the
sizes of the outer format found, and ``H' = Hip + Hudp + 16``.

1. Outer header. With version nibble 4, byte 0 must be 0x45, the total length (bytes 2 to 3) must
   equal ``Lesp``, and the protocol (byte 9) must be 50, or 17 for NAT-T. With version nibble 6,
   the payload length (bytes 4 to 5) must equal ``Lesp - 40``, and the next header (byte 6) must
   be 50 or 17. Any other nibble fails. With protocol 17 the UDP destination port (``Hip + 2``)
   must be 4500. The UDP source port, length and checksum and the IPv4 header checksum are not
   checked. The format found must match the context's ``IPV6`` and ``NATT`` flags, and
   ``Lesp >= H' + 19`` must hold. A failure gives ``OUTER_HEADER``.
2. SA. Context ``VALID`` = 0 gives ``SA_INVALID``. An SPI (bytes ``H' - 16`` to ``H' - 13``)
   different from the context's SPI gives ``BAD_SPI``. The sequence number and IV slot are not
   checked.
3. Inner length. The inner packet starts at ``H'``. With inner version nibble 4, ``Lin`` is the
   inner total length (inner bytes 2 to 3) and must be at least 20. With nibble 6, ``Lin`` is the
   inner payload length plus 40. Any other nibble fails, an ESP dummy packet (next header 59)
   included. ``H' + Lin + 18 <= Lesp`` must hold. A failure gives ``INNER_LENGTH``.

A code from these steps, or ``LENGTH`` for ``Lesp = 0``, is an early exception. The first that
holds wins, in this order: ``LENGTH``, ``OUTER_HEADER``, ``SA_INVALID``, ``BAD_SPI``,
``INNER_LENGTH``. A short packet (section 5) whose zero fill fails a parse step gets that step's
early code. The packet then produces one ``fab_out`` segment with ``tsop = tlast = 1``,
``tkeep = 0``, ``tdata = 0``, ``tlen = 0``, ``tsa = cry_in_tsa`` and ``texc`` = the code. The
rest of its declared segments are taken and discarded and not counted as dropped, and its context
is freed. Segments past the declared length are dropped and counted as in section 5.

Output
------

Without an early exception, ``fab_out`` carries the inner bytes ``[H', H' + Lin)`` with
``fab_out_tlen = Lin`` and ``fab_out_tsa = cry_in_tsa`` from the first segment on. Bytes past
``H' + Lin`` are trailer and are not forwarded.

Trailer checks
--------------

When the last input segment has arrived, the trailer unit reads the pad length at ``Lesp - 18``
and the next header at ``Lesp - 17``. The last ``fab_out`` segment carries the first code that
holds, in this order:

1. ``LENGTH``, from the declared length rule (section 5).
2. ``TRAILER_LENGTH``, when ``H' + Lin + padlen + 18 != Lesp``.
3. ``PAD``, when the bytes at ``[Lesp - 18 - padlen, Lesp - 18)`` are not 1, 2, ..., ``padlen``.
4. ``NEXT_HEADER``, when the next header is not 4 for an IPv4 inner packet or 41 for IPv6.

The inner bytes are forwarded in all these cases, and the fabric acts on the code.


5. Declared length rule
=======================

Both ingress ports normalize each packet to its declared length ``tlen``, with
``n = ceil(tlen/64)`` segments.

- ``tlen = 0`` is taken as a one-segment packet of length 0 with ``LENGTH``. Encap builds an
  output packet with ``Lin = 0``. Decap gives an early exception.
- When ``tlast`` comes on segment ``k < n - 1``, the ingress fills segments ``k + 1`` to ``n - 1``
  with zero bytes itself, with ``tready`` low meanwhile, and the packet carries ``LENGTH``.
- When segment ``n - 1`` comes without ``tlast``, the ingress takes and drops every further
  segment up to and including the next ``tlast``, counts them as dropped, and the packet carries
  ``LENGTH``.
- A segment with ``tsop`` inside a packet is taken as a data segment, and its ``tsop`` is ignored.
- Outside a packet, and after a core reset, a segment without ``tsop`` is taken and dropped, and
  counted.

Dropped segments are counted in ``ENC_DROPPED`` or ``DEC_DROPPED`` and set ``DROPPED`` in
``IRQ_STATUS``.


6. Exception codes
==================

.. list-table::
   :header-rows: 1
   :widths: 8 22 12 58

   * - Code
     - Name
     - Direction
     - Reported on
   * - 0
     - ``NONE``
     - both
     -
   * - 1
     - ``ABORTED``
     - both
     - closing segment after a core reset (section 8)
   * - 2
     - ``LENGTH``
     - both
     - last segment, or early on decap for ``tlen = 0``
   * - 3
     - ``SA_INVALID``
     - both
     - encap last segment, decap early
   * - 4
     - ``INNER_VERSION``
     - encap
     - last segment
   * - 5
     - ``OUTER_HEADER``
     - decap
     - early
   * - 6
     - ``BAD_SPI``
     - decap
     - early
   * - 7
     - ``INNER_LENGTH``
     - decap
     - early
   * - 8
     - ``PAD``
     - decap
     - last segment
   * - 9
     - ``TRAILER_LENGTH``
     - decap
     - last segment
   * - 10
     - ``NEXT_HEADER``
     - decap
     - last segment
   * - 11
     - ``SEQ_EXHAUSTED``
     - encap
     - last segment
   * - 12 to 15
     - reserved
     -
     - not sent


7. Registers
============

Bus rules
---------

- A transfer is an address phase with ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` high.
- Only 32-bit transfers are served. One with ``ahb_hsize`` other than 2 gets the two-cycle ERROR
  response and has no effect.
- All other transfers complete with no wait state (``ahb_hreadyout`` = 1) and OKAY.
- An address with no register reads 0, and a write to it is ignored.
- A write takes effect at the end of its data phase, so a read in the next transfer returns the
  new value.

Map
---

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 16 46

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5AEF0110
     - release 1.1 (0x5AEF0100 in release 1.0)
   * - 0x004
     - ``CTRL``
     - RW
     - 0x3
     - 0 ``ENC_EN``, 1 ``DEC_EN``
   * - 0x008
     - ``MODE``
     - RW
     - 0, power-on only
     - 0 ``HIGH``
   * - 0x00C
     - ``MODE_STATUS``
     - RO
     - 0x0, power-on only
     - 0 ``CURRENT``, 1 ``SWITCHING``, 2 ``FAILED``
   * - 0x010
     - ``IRQ_STATUS``
     - W1C
     - 0
     - 0 ``EXCEPTION``, 1 ``SWITCH_DONE``, 2 ``SWITCH_FAILED``, 3 ``LOAD_DONE``, 4 ``DROPPED``
   * - 0x014
     - ``IRQ_ENABLE``
     - RW
     - 0
     - same bits as ``IRQ_STATUS``
   * - 0x020
     - ``SA_INDEX``
     - RW
     - 0, power-on only
     - 7:0 SA to load
   * - 0x024
     - ``SA_CMD``
     - WO, reads 0
     -
     - 0 ``TEMPLATE``, 1 ``CONTEXT``, 2 ``SEQUENCE``
   * - 0x028
     - ``SA_STATUS``
     - RO
     - 0, power-on only
     - 0 ``BUSY``
   * - 0x040 to 0x06C
     - ``SA_TMPL0`` to ``SA_TMPL11``
     - RW
     - 0, power-on only
     - word ``i`` holds entry bytes ``4i`` to ``4i+3``, byte ``4i`` in bits 7:0
   * - 0x070 to 0x07C
     - ``SA_CTX0`` to ``SA_CTX3``
     - RW
     - 0, power-on only
     - word ``i`` holds context bytes ``4i`` to ``4i+3``, byte ``4i`` in bits 7:0
   * - 0x080
     - ``SA_SEQ_LO``
     - RW
     - 0, power-on only
     - ``SEQ[31:0]``
   * - 0x084
     - ``SA_SEQ_HI``
     - RW
     - 0, power-on only
     - ``SEQ[63:32]``
   * - 0x0F0
     - ``STAT_CTRL``
     - WO, reads 0
     -
     - 0 ``SNAPSHOT``
   * - 0x0F4
     - ``STAT_STATUS``
     - RO
     - 0, power-on only
     - 0 ``BUSY``
   * - 0x100
     - ``ENC_PACKETS``
     - RO
     - 0, power-on only
     - encap packets sent
   * - 0x104
     - ``DEC_PACKETS``
     - RO
     - 0, power-on only
     - decap packets sent
   * - 0x108
     - ``ENC_DROPPED``
     - RO
     - 0, power-on only
     - segments dropped by the encap ingress
   * - 0x10C
     - ``DEC_DROPPED``
     - RO
     - 0, power-on only
     - segments dropped by the decap ingress
   * - 0x140 + 4c
     - ``EXC_COUNT[c]``, c = 1 to 10
     - RO
     - 0, power-on only
     - packets sent with code ``c``

Reserved bits read 0 and ignore writes. "Power-on only" marks state that a fab reset alone leaves
as it is (section 8).

Control and mode
----------------

- ``CTRL.ENC_EN`` and ``CTRL.DEC_EN`` let the encap and decap ingress take new packets. Clearing
  one closes that ingress at the next packet boundary. A packet already started is taken whole.
- ``MODE.HIGH`` selects high mode (``pll_a``) with 1 and low mode (``pll_b``) with 0. A write that
  makes it differ from ``MODE_STATUS.CURRENT`` starts a switch (section 9). A write while
  ``SWITCHING`` is 1 is ignored.
- ``MODE_STATUS.CURRENT`` is the mode in use, ``SWITCHING`` is 1 while a switch runs, and
  ``FAILED`` is 1 when the last switch timed out. ``FAILED`` is cleared when the next switch
  starts.

SA load
-------

Software writes ``SA_INDEX`` and the staged words of the parts it wants, then writes ``SA_CMD``
with a bit set for each part to load. A write to ``SA_CMD`` with bits 2:0 all 0 does nothing.

- ``SA_STATUS.BUSY`` reads 1 from the transfer after the ``SA_CMD`` write until the load has been
  committed and acknowledged. ``LOAD_DONE`` is set when ``BUSY`` falls. While ``clk_core`` runs
  and the core domain is out of reset, ``BUSY`` of an SA load or a snapshot falls within 1 us of
  the write.
- While ``BUSY`` is 1, writes to ``SA_INDEX``, ``SA_TMPL*``, ``SA_CTX*``, ``SA_SEQ*`` and
  ``SA_CMD`` are ignored, so the staged record stays whole. Whether a write is ignored is decided
  in its data phase.
- The load commits all selected parts in one core cycle. Each part is written whole (a template
  part writes all 48 bytes).
- The staged words read back what was written. The SA memories cannot be read over the bus.
- A load takes effect once, whatever resets come while it runs (section 10).

With the byte order above, ``FLAGS.VALID`` of a template entry is bit 8 of ``SA_TMPL1``, and the
context ``FLAGS`` are bits 7:0 of ``SA_CTX1``.

Counters
--------

The counters live in the core domain, are 32 bits wide, wrap, and are cleared by a core reset.
They are read through a snapshot.

- Writing 1 to ``STAT_CTRL.SNAPSHOT`` copies all counters in one core cycle into holding
  registers, which the bus reads. ``STAT_STATUS.BUSY`` is 1 from the transfer after the write
  until the copy is visible. A ``STAT_CTRL`` write while ``BUSY`` is 1 is ignored.
- A packet counts when its last segment is transferred. An early decap exception counts as one
  packet, and so does a closing segment after a core reset (code ``ABORTED``).
- Each counter counts an event at most 4 ``clk_core`` cycles after its transfer, so a snapshot
  may leave out the events of the last 4 ``clk_core`` cycles before its ``STAT_CTRL`` write
  ends, each counter on its own.
- ``ENC_PACKETS`` counts each encap packet sent, with ``SEQ_EXHAUSTED`` or any other code.
- ``EXC_COUNT[c]`` counts packets of both directions sent with code ``c``, for ``c`` = 1 to 10
  only. No counter counts ``SEQ_EXHAUSTED``. Offset 0x16C, where a counter of code 11 would sit,
  has no register and reads 0. These packets set ``EXCEPTION`` (below), and the crypto cluster's
  report names their SA (section 3).

Interrupts
----------

- ``ahb_irq`` is the OR of ``IRQ_STATUS & IRQ_ENABLE``.
- ``EXCEPTION`` is set for each packet sent with a code other than 0 in either direction, and
  ``DROPPED`` for each dropped segment. These causes are held in the core domain as levels until
  the fab side has taken them, so a one-cycle event is not lost.
- ``SWITCH_DONE`` and ``SWITCH_FAILED`` are set when a switch ends (section 9).
- A cause sets its ``IRQ_STATUS`` bit within 10 ``clk_fab`` cycles and 4 ``clk_core`` cycles of
  its event.
- When an event sets a bit in the same cycle as a write of 1 clears it, the bit stays set.


8. Resets
=========

``rst_core_n`` resets the core domain and ``rst_fab_n`` the fab domain. Power-on is both pins low
at the same time, however they came to overlap. No port accepts a transfer while the logic behind
it is in reset.

Release and assertion
---------------------

Let ``e0`` be the first rising edge of the domain's clock (``clk_core`` or ``clk_fab``) that
samples the pin high. The domain leaves reset at ``e2``, two edges later. A stream transfer or an
AHB address phase sampled at ``e2`` or after is served normally, and one sampled at ``e0`` or
``e1`` is not accepted.

Outside power-on, assertion of each domain reset is synchronized the same way. Let ``f0`` be the
first edge of the domain's clock that samples its pin low. Stream transfers at ``f0`` and ``f1``
are still taken, and the stream ports are in reset from ``f2`` on. An AHB transfer whose address
phase is sampled at ``f0`` or earlier is served, one sampled at ``f1`` or later is answered as in
a fab reset, and ``ahb_irq`` is 0 from ``f1`` on. A core reset then drops any packet still in
flight. A reset pin that does not overlap the other stays low for at least three edges of its
domain's clock.

At power-on the resets are asserted at once, without waiting for a clock edge. Power-on also
clears the clock mux enables at once, so in high mode a power-on moves ``clk_core``, ``fab_clk``
and ``cry_clk`` to ``pll_b`` at once, and the phase running then can be cut to any length. The
top holds the neighbours' port registers in reset across a power-on, and lets the two reset pins
overlap only when it means a power-on.

With ``CTRL`` enabling a direction and no mode switch running, its ingress raises ``tready``
within 8 ``clk_core`` cycles after ``e0``.

What each reset does
--------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - State
     - Power-on
     - Core reset alone
     - Fab reset alone
   * - Packets in flight
     - dropped
     - dropped
     - kept
   * - Templates, decap contexts, sequence numbers
     - not initialized
     - kept
     - kept
   * - Clock select, ``MODE``, ``MODE_STATUS``, a switch under way
     - low mode, no switch
     - kept, the switch goes on
     - kept, the switch goes on
   * - ``CTRL``, ``IRQ_ENABLE``, ``IRQ_STATUS``
     - reset values
     - kept
     - reset values
   * - ``SA_INDEX``, staged words, a requested load
     - cleared, no load
     - kept, the load commits after release
     - kept, the load commits
   * - Counters
     - 0
     - 0
     - kept, counting goes on
   * - Snapshot holding registers, ``STAT_STATUS``
     - 0
     - kept
     - kept
   * - Interrupt causes held in the core domain
     - cleared
     - kept
     - kept
   * - Closing segment on an output that was inside a packet
     - none
     - one
     - none

An ``EXCEPTION`` or ``DROPPED`` event of a transfer at ``f0`` or ``f1`` of a core reset may be
lost.

Core reset alone
----------------

- While the core domain is in reset, ``tvalid`` and ``tready`` of all four stream ports are low.
  Both directions' clocks run, so ``fab_clk`` and ``cry_clk`` keep running and idle gating is off.
- After release each ingress drops segments until the next ``tsop``, counting them as dropped.
- An output port that had transferred the first segment of a packet but not its last sends one
  closing segment, offered from ``e2``, before any new packet: ``tsop = 0``, ``tlast = 1``, ``tkeep = 0``,
  ``tdata = 0``, ``texc = ABORTED``, ``tsa = 0`` and ``tlen = 0``.
- A sequence number that has appeared on ``cry_out`` is not used again by a packet with code 0.
  Every packet of an exhausted SA repeats 2^64 - 1 with a code other than 0, and the crypto
  cluster drops it (section 3). A packet dropped before its first segment left may or may not
  have used a number.

Fab reset alone
---------------

- From ``f1`` until the domain leaves reset, the AHB slave answers each transfer with
  ``ahb_hreadyout`` = 1, OKAY and ``ahb_hrdata`` = 0, and nothing is written. ``ahb_irq`` is 0
  from ``f1`` on. A transfer whose address phase is sampled at ``f0`` or earlier is served.
- ``clk_core``, the mode and traffic keep running, and a mode switch already started completes.
- ``CTRL`` returns to 0x3, so a direction that software had closed opens again at release.


9. Mode switch and idle
=======================

The block comes out of power-on in low mode on ``pll_b``, which runs on both SKUs. A 400G part
switches to high mode by software. The forwarded clocks ``fab_clk`` and ``cry_clk`` follow
``clk_core`` through a switch.

Switch sequence
---------------

1. Software writes ``MODE.HIGH``. ``SWITCHING`` reads 1 from the next transfer.
2. Both ingress ports close at their next packet boundary (``tready`` low), and the packets
   already taken are sent out on the old clock. A long packet's tail (section 5) is still taken
   and dropped up to its ``tlast``. The drain has no time limit and waits for the
   neighbours to take the outputs. During a core reset it waits until the reset ends.
3. With both directions empty, the clock mux changes its select. ``clk_core`` stops low for a
   while and then runs from the new source. No high or low phase at the mux output is shorter
   than 500 ps.
4. The switch waits for the mux status of the new clock, synchronized to ``clk_fab``.
5. When the status comes within 64 ``clk_fab`` cycles of the select change, ``CURRENT`` takes the
   new mode, ``SWITCH_DONE`` is set, ``SWITCHING`` falls, and the ports reopen as ``CTRL`` allows.
6. Otherwise the select returns to the old clock, ``MODE.HIGH`` is set back to ``CURRENT``,
   ``FAILED`` and ``SWITCH_FAILED`` are set, ``SWITCHING`` falls, and the ports reopen on the old
   clock. This is the outcome of a switch to high mode on a part with ``pll_a`` off.

``CURRENT`` (or ``FAILED``) changes and the ports reopen up to 8 ``clk_fab`` cycles before
``SWITCHING`` falls and ``SWITCH_DONE`` (or ``SWITCH_FAILED``) is set. A switch ends within 3 us
after both directions have drained.

No packet is lost or corrupted by a switch.

Scan
----

``scan_mode`` = 1 puts ``clk_scan`` on the core and fab trees, also when the functional clock has
stopped. ``scan_out`` is 0 while ``scan_mode`` is 0.

Every flop is on a chain except the synchronizers, the clock mux flops and, in release 1.3, the
spare flops (instances ``spare_*``). A spare flop holds no state of the design: its data, scan
input and scan enable are tied low, its output is open, and its clock is the gated clock of its
direction. A metal-only fix that puts a spare flop to use renames it, so that it leaves the
``spare_*`` exclusion, and either stitches it into a chain or states how it is tested.

Idle
----

A direction whose ingress has no ``tvalid``, whose output has no ``tvalid`` and which holds no
packet for 32 cycles stops its clock, and its ingress ``tready`` is low from the 35th such cycle
at the latest. Input ``tvalid``, a
pending SA load or a core reset starts the clock again, and the wake cycles count inside the
latency bounds of section 2. The forwarded clocks are not gated.


10. Requests that meet
======================

This section states the outcome wherever two requests can meet on one address or resource, or
states that their order is free.

SA load against packets of the same SA
--------------------------------------

On the core side a load first wakes both directions. One hold cycle follows, in which neither
ingress takes a first segment, and then the commit cycle, in which the template, the decap context
and the sequence number are written together.

- A packet whose first segment is taken before the hold cycle uses the old template, context and
  sequence number. One whose first segment is taken in the commit cycle or later uses the new
  values. Each packet uses either all old or all new values, never a mix.
- Seen from the ports, a packet taken before the ``SA_CMD`` write uses the old values, and one
  taken after ``SA_STATUS.BUSY`` reads 0 uses the new values. In each direction, once a packet has
  used new values, no later packet of that SA uses old ones.
- A loaded ``SEQ`` replaces the stored number and any increment of that SA still in flight.
  Packets taken before the hold cycle keep the numbers they got, and packets taken in the commit
  cycle or later are numbered from the loaded value (section 3). This holds for a loaded
  2^64 - 2 or 2^64 - 1, and for a load onto an exhausted SA.
- Template and context reads are kept off the commit cycle by the hold cycle, so a read and an
  SA-load write never meet on one memory.

Holdback bank conflicts
-----------------------

These are not visible at the ports. The holdback banks alternate by segment, and a write that
meets a read in the same bank goes to a one-segment staging register and is written in the next
cycle. Reads and writes both alternate, so that bank is free for it then, and a read of a segment
still in the staging register is served from the register. Neither port stalls and no byte moves.

AHB access during either reset
------------------------------

- During a fab reset the slave answers OKAY with read data 0 and writes nothing (section 8).
- During a core reset alone the bus works normally. ``CTRL`` and ``MODE`` writes are held and act
  after release. An SA load commits after release. A snapshot completes and copies the cleared
  counters. Whether a snapshot that meets the assertion of the reset copies the old or the
  cleared counts is free.

Core reset during an SA load
----------------------------

The load is applied once. The request and acknowledge toggles and the staged record are reset
only at power-on. A reset that comes before the commit, or in the commit cycle, cancels the whole
commit, and the load runs again after release. A reset after the commit does not repeat it,
because the acknowledge has toggled, and does not lose it. The loaded sequence number reaches
the file even when the reset drops packets of the same SA. ``BUSY`` stays 1 until the commit has
been acknowledged.

Fab reset during an SA load
---------------------------

The load is applied whole or not at all. An ``SA_CMD`` write whose address phase is sampled at
``f0`` or earlier (section 8) starts the load, and the load then commits whole with the staged
record, which the reset does not touch. One sampled at ``f1`` or later starts nothing. Whether
``LOAD_DONE`` is set for a load whose ``BUSY`` falls during the reset or in the two cycles after
it is free. ``SA_STATUS.BUSY`` is exact.

A core-domain interrupt cause that is pending at a fab reset sets its bit after release. One that
the fab side had taken just before the reset may set it again.

Mode change against traffic
---------------------------

A packet whose first segment was taken before the ingress closed is sent whole on the old clock.
No first segment is taken from the close until the ports reopen. The switch waits for the drain,
so traffic delays the switch and the switch does not cut traffic. A ``CTRL`` write during a switch
takes effect when the ports reopen.

Two packets of the same SA back to back
---------------------------------------

They get consecutive sequence numbers in the order of their first segments, up to 2^64 - 1.
Once the SA is exhausted, each of them repeats 2^64 - 1 with a code other than 0, which is
``SEQ_EXHAUSTED`` unless ``LENGTH`` or ``SA_INVALID`` applies (section 3). The sequence pipeline
bypasses the number from each stage between read and write, so no stall is needed.

SA load during a mode switch
----------------------------

The load commits on whichever clock runs. Its order against the clock change is free. It waits
while ``clk_core`` is stopped, and on a failed switch it commits on the old clock after the
fall-back. No first segment is taken during the switch, so each packet sees either the old or
the new values under the rule above.

Encap and decap of the same SA
------------------------------

The two directions share no memory for an SA (encap reads the template and the sequence number,
decap the context), so their order is free.


11. Releases
============

Release 1.1 adds sequence number exhaustion and a new ``ID`` value, and changes nothing else at
the ports and registers. Release 1.2 is the layout of release 1.1's RTL in the square outline of a
second chip, so each rule below that holds for 1.1 holds for 1.2, ``ID`` included. The fixes
ECO is a functional change of the first chip's release 1.1 layout that keeps three rules of this
specification that releases 1.0 to 1.2 miss (second table). Release 1.3 has the fixes ECO's
function and release 1.2's abstract: the same pins, outline and timing budgets, with spare cells
inside the block and a new floorplan of its macros. Each rule that holds for 1.1 holds for the
fixes ECO and for 1.3, ``ID`` included. The register offsets and fields are the same in all
releases. The 1.0 RTL missed one rule of this specification that 1.1 keeps: during a power-on
with ``clk_fab`` stopped, its ``ahb_irq`` showed the power-up state of the interrupt registers
instead of 0.

.. list-table::
   :header-rows: 1
   :widths: 28 32 40

   * - Rule
     - Release 1.0
     - Releases 1.1, 1.2 and 1.3
   * - ``SEQ`` of an SA at 2^64 - 1
     - counts on modulo 2^64, a wrap is not detected
     - saturates, the SA is exhausted (section 3)
   * - Code 11
     - reserved, not sent
     - ``SEQ_EXHAUSTED``, on the encap last segment
   * - Order of encap codes
     - ``LENGTH``, ``SA_INVALID``, ``INNER_VERSION``
     - ``LENGTH``, ``SA_INVALID``, ``SEQ_EXHAUSTED``, ``INNER_VERSION``
   * - A number seen on ``cry_out``
     - not used again
     - not used again by a packet with code 0, and 2^64 - 1 repeats on every packet of an
       exhausted SA (section 8)
   * - ``cry_out`` packets at the crypto cluster
     - not specified
     - held until the last segment, dropped on a code other than 0, with SA and code reported
       (section 3)
   * - ``EXCEPTION`` and ``EXC_COUNT``
     - set and counted for codes 1 to 10
     - set for codes 1 to 11, counted for codes 1 to 10 only
   * - ``ID``
     - 0x5AEF0100
     - 0x5AEF0110
   * - ``ahb_irq`` during a power-on with ``clk_fab`` stopped
     - the interrupt registers' power-up state (a fault of the 1.0 RTL)
     - 0 (sections 7 and 8)

.. list-table::
   :header-rows: 1
   :widths: 28 32 40

   * - Rule
     - Releases 1.0, 1.1 and 1.2
     - Fixes ECO and release 1.3
   * - Decap packet whose end lies 64 or more segments past its last inner byte, or a short one
       filled that far
     - the decap direction hangs until a core reset
     - forwarded with its trailer code or ``LENGTH`` (sections 4 and 5)
   * - Encap packet with ``H + Lin + P + 18`` over 65,535
     - sent with the length wrapped to 16 bits and code 0, then encap stops
     - sent as declared with ``Lin = 65,514 - H``, with ``LENGTH`` (section 3)
   * - One-segment decap packet taken as the decap clock stops
     - checked against an undefined context, with a wrong early code
     - checked against its context (sections 4 and 9)
