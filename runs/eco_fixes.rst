Fixes ECO of release 1.1
========================

The fixes ECO mends three function faults of the release 1.1 RTL on the routed release 1.1
layout: a decap packet whose trailer reaches 64 or more segments past its last inner byte hung
the decap direction, an encap packet whose outer length passed 65,535 left with a wrapped length
and then stopped encap, and a one-segment decap packet taken as the decap clock stopped was
checked against an undefined context (``doc/plan.rst``, Fixes ECO of release 1.1). Release 1.3 is
laid out in full from the same synthesis (``runs/signoff_fixes.rst``).

How the ECO is made
-------------------

``make eco-fixes`` applies ``eco/seq_exhausted.patch`` and then ``eco/fixes.patch`` to a copy of
the frozen sources, synthesizes the patched RTL, and runs release 1.1's ECO steps on the routed
1.1 database (``runs/eco_seq_exhausted.rst``): the netlist comparison, the patch with new cells
named ``eco_fix_*``, two timing passes and the slew step. Steps that are new for this ECO:

- Scan registers that the patched RTL no longer has are taken out of their chains and removed
  with the logic that fed only them.
- The registers listed in ``eco/fixes.force`` get the whole logic in front of them copied from
  the synthesis, without reusing 1.1 cells of the same signature.
- New cells are placed first from nets of up to 8 pins, then 40, then all
  (``ECO_PLACE_FANOUTS``), and then moved in 10 passes to the median of their nets, each net
  counted once at the centre of its other pins (``ECO_PLACE_REFINE``).
- Before the first routing, a session repairs setup in mode high on wires estimated from the
  placement, on the new cells alone, with every 1.1 cell locked (``ECO_PLACED_REPAIR``). The
  later sessions extract the routed wires and read the new, still open nets as zero length.

Release 1.1's ECO keeps its own settings, and its rebuilt DEF still equals the released one
(sha256 b0d19b91b5...).

.. list-table:: The ECO (final DEF sha256 fbf57c0cfd02..., commit 9d7e63f's files)
   :header-rows: 1

   * - Step
     - Result
   * - Inputs whose next state changed
     - 188: ``length_outer``, ``length_over``, ``length_top`` and the ``fill_*`` of the cut
       in ``hdr_builder``; ``output_horizon``, ``output_backlog``, ``seg_left``,
       ``last_count``, ``context_pad``, ``context_length_error``, ``tready_q``,
       ``first_possible_q`` and the new ``cut*`` and ``pace_short`` of ``enc_ingress``;
       ``end_entry_q`` (28), ``pop_q``, ``issue_q`` and ``arrive_q`` of the holdback; the decap
       idle count, ``drained_q``, its clock enable and ``busy_o``
   * - New registers
     - 53
   * - Registers removed
     - 69: the holdback's ``last_index_q`` (40) and ``meta_last_index_q`` (10), the parser's
       ``desc_last_index_o`` (10), 8 bits of ``length_base`` and the old ``fill_short``
   * - Cells copied, 1.1 cells removed
     - 969 and 821 (the 69 registers among them); 1,022 cells added by the patch with the new
       registers
   * - Buffers on nets with many new loads
     - 11
   * - Nets touched by the patch
     - 2,649, of which 745 lost their wires
   * - Setup repair on the placement (new cells alone)
     - high SS setup -470.0 ps before repair (``tready_q``), +8.6 ps after (+7.7 ps in the
       repair's own figure); 287 buffers, 817 new cells resized, 110 cones rebuilt; 1,125 nets
       to route
   * - First timing pass
     - high SS setup +32.5 ps before repair, new nets still open; routed with no marker
   * - Second timing pass
     - high SS setup +12.9 ps on the extracted wires, +14.7 ps after the setup session (4 nets
       routed again); hold +7.5 ps; no marker
   * - Slew and capacitance
     - no pin over its limit
   * - Final report (extracted)
     - setup +14.6 ps (high, SS, data endpoints), hold +7.5 ps (FF); cells added 1,333, removed 821,
       resized 0, moved 0, nets rerouted 3,157 (sign-off's frozen check, ``make eco-fixes-frozen``
       first)
   * - Scan chains
     - chains 6, 7, 8, 10 and 11 hold 1,049, 1,059, 1,059, 993 and 1,071 flops

``runs/eco_fixes.png`` is the ECO layout with the 846 cells named ``eco_fix_*`` in red: the
encap ingress and header builder at the west edge beside and below T0, and the holdback's control
below the holdback banks.

What failed on the way
----------------------

- The first RTL stopped the holdback from writing trailer-only segments. That changed the select
  of the staging register and of the write data muxes, so the comparison found 1,762 changed
  inputs, among them all 512 ``stage_data_q`` inputs and all 1,024 ``wd_in`` pins of the four
  holdback macros, and copied 1,726 cells. After the second timing pass the extracted high SS
  setup was -1,208.0 ps::

      Startpoint: u_encap.u_hdr_builder.fill_short[1]$_DFFE_PP_
      Endpoint: u_encap.u_enc_ingress.output_horizon[2]$_DFF_P_
       905.9 2008.9 v eco_fix_1344/SN (FAx1_ASAP7_75t_L)
       469.1 2478.0 ^ eco_fix_1343/Y (NOR2x2_ASAP7_75t_L)
       -1349.9   slack (VIOLATED)

  The NOR2 stood at (88.7, 70.2) um, 160 um from both its driver and its load near (7, 226) um,
  because a 16-pin control net that it also reads drew it to the average of all 16 cells. New
  cells are now placed from their small nets first.
- With that placement the second pass ended at -103.1 ps, with copied muxes in front of the
  macros' ``wd_in`` (``eco_fix_202``, AO32x1, 308.6 ps) and paths from the header builder's new
  registers into ``seg_left`` (-121.7 ps), and the slew step left 9 pins over 320 ps. The RTL was
  reworked so that the ECO leaves the data paths alone: the holdback writes every segment as
  before and frees the trailer-only entries on the read side, and the ingress registers the
  builder's cut and pacing correction before they meet its counters. The changed inputs fell to
  183 and the copied cells to 570.
- That layout closed at -7.3 ps into ``output_horizon[11]``, through a compare, a minimum and a
  12-bit ripple of FAx1 cells that subtracted the correction. The horizon now takes one of four
  constant steps, formed side by side, with the same result, and the ECO closed at +9.7 ps.
- The first sign-off run of that layout failed equivalence, with 125 of 16,414 registers whose
  next states differed from the synthesis (``u_decap.u_holdback.meta_lo_q[1]``, the decap
  realigner's ``stage_shift``, 50 bits of ``slot_header`` and more), and the mode-switch bench on
  its netlist sent ``cry_out_tlen`` 108 for 364. Chaining a new register after its neighbour had
  moved the neighbour's output inverter (``rebuffer5352``), which fed both the next scan input
  and logic, onto the new register's output, so the logic read the new register. The chain step
  now reconnects the scan input behind such a cell and moves only a buffer that feeds the chain
  alone. Release 1.1's ECO met no such cell, which its equivalence pass shows, and its DEF is
  unchanged.
- The square derivative's first layout of the reworked RTL gave the figures of the layout before
  it. The flow's make read the netlist through its own database ``1_synth.odb``, which the
  Makefile did not clear with the later stages, so a new netlist left the old database in place.
  The rule now clears it, and the 1.3 layout was built again.
- The first layout with ``eco/fixes.force`` (final DEF sha256 f2d207ca188d...) closed at
  -281.7 ps (flow report, high SS) from ``fab_in_tvalid`` into the copied logic of ``tready_q``::

      Startpoint: fab_in_tvalid (input port clocked by fab_clk)
      Endpoint: u_encap.u_enc_ingress.tready_q$_DFF_P_
       162.0 1122.0 v eco_fix_810/SN (FAx1_ASAP7_75t_R)
       101.6 1223.7 ^ eco_fix_831/Y (NAND2x1_ASAP7_75t_L)
       102.6 1326.2 ^ eco_fix_822/Y (OA331x1_ASAP7_75t_L)
        -281.7   slack (VIOLATED)

  The copied logic is the synthesis netlist, never sized for wires, and some of its gates stood
  far off: ``eco_fix_848`` (AND2) at (95.5, 169.3) um, half way between its one source near
  (165, 160) um and its driver and loads near (27 to 31, 178) um, so the critical path crossed
  70 um twice. The first pass read the new nets as open (zero length) and saw nothing; the
  second pass read -645.0 ps and its repair, limited to a few cells, set that endpoint apart and
  left it. New cells are now moved to the median of their nets, which put the AND2 beside its
  loads, and the copied logic is repaired on the placement before the first routing. A timing
  session on the patch's output alone (placement estimate, high SS; not kept in the tree) gave
  -640.0 ps for the old placement and -310.9 ps after the median passes.
- The first layout with that repair failed sign-off's frozen placement check: the repair placed
  its own buffers and shifted 40 release 1.1 cells by fractions of a micron. Every 1.1 cell is
  now locked in that session, and a rerun of the session moved or resized none of them.
- The ECO signed off at commit 8ba9550 (final DEF sha256 2493a9fcbc55..., setup +13.8 ps, hold
  +11.0 ps at sign-off) carried a rate fault of the patch. The ingress registered the builder's
  pacing correction from ``header_valid`` and ``header_short``, so ``output_backlog`` and
  ``output_horizon`` took off the segment that the 64-byte header estimate counts too many one
  cycle late, and ``pace_ok`` held ``fab_in_tready`` low for a cycle at each first segment where
  a packet has as many input as output segments. The bench's ``encap_rate_sweep``, added with
  the mend, failed on that patch at CONTEXTS 8 and 16 (``make bench-rate-sweep``, 12 lengths
  below full rate at each: 257 to 266 bytes in IPv4 without NAT-T and 257 and 258 with NAT-T,
  the worst 0.857) and passed at CONTEXTS 4, where it starts at 512 bytes; with release 1.1's
  RTL it passed at CONTEXTS 8. The builder now gives the correction a cycle ahead of its header
  and the ingress registers that (``doc/plan.rst``, Fixes ECO of release 1.1, Outer length past
  16 bits), and the sweep passes at 4, 8 and 16. Two hand mutants of the new lines, the
  correction given in every cycle and the correction dropped, each fail the sweep at CONTEXTS 8
  (scratch copies of the sources, not kept in the tree). The ECO above and the 1.3 layout were
  made again from the new synthesis.
