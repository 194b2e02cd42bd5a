include = ["signoff/saki_efe_fixes.limits.toml", "$bumps", "signoff/saki_efe_fixes.removed.toml"]
design = "build/eco/fixes/src/design.json"
patience = 3

[vars]
bumps = "signoff/saki_efe.bumps.toml"   # the bump model of the 1.0 floorplan, which both ECOs keep
layout = "6_final"

# The synthesis of release 1.1 with the fixes patch is the reference for equivalence, and the
# layout is the fixes ECO's flow variant.
[files]
synth = "build/eco/fixes/synth/saki_efe.v"
def = "build/flow/orfs/results/asap7/saki_efe/fixes/$layout.def"
gds = "build/flow/orfs/results/asap7/saki_efe/fixes/6_final.gds"

# FROZEN
# The ECO starts from the routed release 1.1 layout. Ports, pin shapes, pin order and the
# outline must not change, because the top has placed the block. Placement is kept as well:
# the patch locks every start cell while it legalizes, and the cells that it removed are
# listed in the included file that make eco-fixes-frozen writes. Logic, netlist and clock
# tree are left out, since the patch changes logic and adds clock sinks.
[frozen]
start = "build/flow/orfs/results/asap7/saki_efe/seq_exhausted/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the fixes are a functional ECO on the signed-off release 1.1 layout, which the top has already placed"

# ECO GOALS
# What the patch needs (runs/eco_fixes.rst): 53 new registers and the logic copied from the
# synthesis of the patched RTL (969 cells, the whole input logic of the registers in
# eco/fixes.force among them), 11 buffers on nets with many new loads, and the cells of the
# setup repair of that logic on the placement, 1,333 cells in all by the frozen check of the
# ECO layout; the bound leaves about 8% for a further repair. No start cell may move, since
# placement is frozen. The frozen check counted 3,157 nets with changed wires; the bound
# leaves about 7% above that.
[[goal]]
figure = "cells_added"
max = 1440

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3380

# MODES
[[mode]]
name = "high"
sdc = ["constraints/saki_efe.sdc"]

[[mode]]
name = "low"
sdc = ["constraints/saki_efe.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/saki_efe.sdc"]

# Scan capture: scan_mode 1 and scan_en 0 with both trees on clk_scan, the only mode in
# which paths between the core and fab trees are timed as one clock.
[[mode]]
name = "capture"
sdc = ["constraints/saki_efe.sdc"]

# FORWARDED CLOCKS
# fab_clk and cry_clk are clk_core on the west and east edges, so they take its limits.
[[timing.clock]]
name = ["fab_clk", "cry_clk"]
modes = ["high"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["fab_clk", "cry_clk"]
modes = ["low"]
period_ns = 1.6
uncertainty_ns = [0.008, 0.048]

[[timing.clock]]
name = ["fab_clk", "cry_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# CAPTURE MODE
# Capture runs at the shift clock with the test port budget on every port.
[[timing.clock]]
name = ["pll_a"]
modes = ["capture"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["pll_b"]
modes = ["capture"]
period_ns = 1.6
uncertainty_ns = [0.008, 0.048]

[[timing.clock]]
name = ["clk_fab"]
modes = ["capture"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["clk_scan", "fab_clk", "cry_clk"]
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = ["*"]
modes = ["capture"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by placement after the first global placement"

# CROSSINGS
# The clock-mux enables must be cleared with no clock running, so power-on clears them
# directly. Each one's input equals its reset value when power-on ends, so its release
# needs no synchronizer.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fab_n"]
to = ["u_core_clk_mux.cmux_*", "u_core_scan_mux.cmux_*"]
reason = "power-on clears the glitch-free mux enables asynchronously; at release each enable's input already equals its reset value"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fab_n"]
reason = "each pin resets its domain through a two-flop reset synchronizer; both low together are the power-on, which clears the synchronizers and the clock-mux flops asynchronously"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.ctrl_q", "u_ahb_regs.drop_ack_q", "u_ahb_regs.exc_ack_q", "u_ahb_regs.load_req_q", "u_ahb_regs.snap_req_q", "u_event_stats.drop_pending_q", "u_event_stats.exc_pending_q", "u_event_stats.snap_ack_q", "u_idle_ctrl.drained_q", "u_mode_ctrl.drain_q", "u_sa_store.load_ack_q"]
reason = "levels and toggles of the handshakes between clk_fab and the core clock, each into a sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_mode_ctrl.select_q", "u_core_clk_mux.cmux_high_on_q", "u_core_clk_mux.cmux_low_on_q", "u_core_scan_mux.cmux_scan_on_q", "u_core_scan_mux.cmux_func_on_q"]
reason = "select and cross-coupled enables of the glitch-free clock muxes, each into the other clock's sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.template_q", "u_ahb_regs.context_q", "u_ahb_regs.seq_hi_q", "u_ahb_regs.seq_lo_q", "u_ahb_regs.parts_q", "u_ahb_regs.sa_index_q"]
reason = "the staged SA record is held while BUSY, and sa_store writes it only after the load request toggle has crossed u_sa_store.u_req_sync"

[[crossing]]
scheme = "qualified"
from = ["u_event_stats.hold_q"]
reason = "the snapshot holding registers change only between a snapshot request and its acknowledge, which crosses u_ahb_regs.u_core_sync before STAT_STATUS.BUSY falls and software reads them"

[[crossing]]
scheme = "other"
from = ["u_core_scan_mux.cmux_func_allow_q"]
reason = "blocks the functional clock at the scan mux output gate only after eight clk_scan cycles with no acknowledge, that is when the functional clock has stopped"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["fab_in_tkeep", "cry_in_tkeep", "ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "the declared length decides which input bytes belong to a packet, so tkeep is not read; only word transfers exist, and NONSEQ and SEQ are served alike (interface specification, sections 2 and 7)"
