include = "signoff/saki_efe.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/saki_efe.v"
def = "build/flow/orfs/results/asap7/saki_efe/base/6_final.def"
gds = "build/flow/orfs/results/asap7/saki_efe/base/6_final.gds"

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
