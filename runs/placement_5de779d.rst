Placement of 5de779d
====================

``make place THREADS=8`` from a clean build folder took 89 s from synthesis to the timing-repaired
placement (3_6). Synthesis gave 71,488 instances (16,419 registers) at CONTEXTS 4, and the outline
from 48% of the synthesized area is a die of 181.44 x 272.16 um (core 177.12 x 265.68 um).

.. image:: placement_5de779d.png

Timing on data endpoints after repair, at SS with 5% derates, the specified uncertainty and
estimated wires (``build/flow/orfs/reports/asap7/saki_efe/base/3_6_timing_*.rpt``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
   * - high
     - +92.9
     - 0
     - +30.6
   * - low
     - +186.9
     - 0
     - +30.6
   * - shift
     - +305.6
     - 0
     - +28.8

Each mode also shows one path of -30.0 ps setup and -8.0 ps hold on the ``fab_clk`` and
``cry_clk`` output ports. That is the layout timer timing the forwarded clock's own waveform as
data. The flow SDC cuts it, and it is not a data path, so the table leaves it out. Hold is
checked here at SS only; the fast corner comes with the clock tree.

Checks on this placement: ``make check-flow`` passed on the global placement (no unconstrained
endpoint, no constraint that matches nothing, macros legal, supplies connected), and
``make check-floorplan`` passed on the detailed placement (die 1.500 times taller than wide,
47.9% starting utilization, 53.3% placed, no cell in a halo, no pin off its side, all 3,572
macro signal pins on M4 tracks, 16,904 scan flops and no plain flop left, signals on M2 to M7).
The floorplan check was seen to fail on a bad input during the flow's development: a copy of the
DEF with the context macro moved by 24 nm gave "267 of 3572 macro signal pins off the M4 tracks"
and exit 1. The flow check failed on a copy of the SDC with a misspelt pin name ("constraint
matches nothing").

Not run on this placement: global routing, the supply drop check and signoff's early run (both
ran on the development runs place-a and place-b only).
