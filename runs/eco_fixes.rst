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
named ``eco_fix_*``, two timing passes and the slew step. Two steps are new for this ECO. Scan
registers that the patched RTL no longer has are taken out of their chains and removed with the
logic that fed only them. New cells are placed first from nets of up to 8 pins, then 40, then
all (``ECO_PLACE_FANOUTS``). Release 1.1's ECO keeps its own settings, and its rebuilt DEF still
equals the released one (sha256 b0d19b91b5...).

The figures below are of the layout before the registers of ``eco/fixes.force`` were copied
whole. That layout failed sign-off's equivalence on 7 registers, and the layout with the list
is not yet built and signed off (``runs/signoff_fixes.rst``).

.. list-table:: The patch (the layout of DEF sha256 3dff485728f6..., before the chain mend below)
   :header-rows: 1

   * - Step
     - Result
   * - Inputs whose next state changed
     - 183: ``length_outer`` (52), ``length_over``, ``length_top``, ``fill_*`` and ``length_base``
       of ``hdr_builder``; ``output_horizon``, ``output_backlog``, ``seg_left``, ``last_count``,
       ``context_pad``, ``context_length_error`` and the new ``cut*`` and ``pace_short`` of
       ``enc_ingress``; ``end_entry_q`` (28), ``pop_q``, ``issue_q`` and ``arrive_q`` of the
       holdback; the decap idle count, its clock enable and ``busy_o``
   * - New registers
     - 55
   * - Registers removed
     - 69: the holdback's ``last_index_q`` (40) and ``meta_last_index_q`` (10), the parser's
       ``desc_last_index_o`` (10), 8 bits of ``length_base`` and the old ``fill_short``
   * - Cells copied, 1.1 cells removed
     - 620 and 629 (the 69 registers among them)
   * - Buffers on nets with many new loads
     - 11
   * - Nets touched by the patch
     - 1,992, of which 632 lost their wires
   * - First timing pass
     - high SS setup -85.5 ps before repair, 18.1 ps after; routed with no marker
   * - Second timing pass
     - high SS setup -167.4 ps on the extracted wires before repair, 9.9 ps after; 111 nets
       routed again, no marker
   * - Slew and capacitance
     - 36 pins over their limits, 13 nets routed again, none left
   * - Final report (extracted)
     - setup +9.7 ps (high, SS), hold +11.0 ps (FF); cells added 687, removed 629, resized 12,
       moved 0, nets rerouted 2,083 (sign-off's frozen check)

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
