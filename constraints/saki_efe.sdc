# MODE
# Times are in ps and loads in fF. Without SIGNOFF_MODE the layout flow gets high mode
# with scan_mode and scan_en left free, so that shift and capture paths get hold repair
# too. Capture is the scan capture cycle: scan_mode 1, scan_en 0, both trees on clk_scan.
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
if {$mode ni {high low shift capture flow}} {
    error "saki_efe.sdc: unknown mode $mode"
}

# CLOCK STRUCTURE
# Each clock mux ends in one AND-OR cell. An input pin held at 0 there removes that
# source from the mux output.
set core_mux_out  [get_pins u_core_clk_mux.u_clk_or/Y]
set core_mux_high [get_pins u_core_clk_mux.u_clk_or/A2]
set core_mux_low  [get_pins u_core_clk_mux.u_clk_or/B2]
set scan_mux_out  [get_pins u_core_scan_mux.u_clk_or/Y]
set scan_mux_func [get_pins u_core_scan_mux.u_clk_or/A2]
set scan_mux_scan [get_pins u_core_scan_mux.u_clk_or/B2]

# PLL_A
create_clock -name pll_a -period 1000 [get_ports pll_a]
set_clock_uncertainty -setup 30 [get_clocks pll_a]
set_clock_uncertainty -hold 8 [get_clocks pll_a]

# PLL_B
create_clock -name pll_b -period 1600 [get_ports pll_b]
set_clock_uncertainty -setup 48 [get_clocks pll_b]
set_clock_uncertainty -hold 8 [get_clocks pll_b]

# CLK_FAB
create_clock -name clk_fab -period 2500 [get_ports clk_fab]
set_clock_uncertainty -setup 75 [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [get_clocks clk_fab]

# CLK_SCAN
create_clock -name clk_scan -period 10000 [get_ports clk_scan]
set_clock_uncertainty -setup 300 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

# CLK_CORE
# The mux enable that the mode leaves off is held at 0, so that one PLL reaches the
# generated clock. The tree builder stops on two clocks at one pin.
if {$mode in {high flow}} {
    set_case_analysis 0 $core_mux_low
    create_generated_clock -name clk_core -combinational -source [get_ports pll_a] \
        -master_clock pll_a $core_mux_out
    set core_setup 30
} elseif {$mode eq "low"} {
    set_case_analysis 0 $core_mux_high
    create_generated_clock -name clk_core -combinational -source [get_ports pll_b] \
        -master_clock pll_b $core_mux_out
    set core_setup 48
}
if {$mode ni {shift capture}} {
    set_clock_uncertainty -setup $core_setup [get_clocks clk_core]
    set_clock_uncertainty -hold 8 [get_clocks clk_core]
}

# FORWARDED CLOCKS
if {$mode in {shift capture}} {
    set forward_master clk_scan
    set forward_setup 300
} else {
    set forward_master clk_core
    set forward_setup $core_setup
}
# Combinational, so that their latency follows the tree and not the mux enable flops.
create_generated_clock -name fab_clk -source $scan_mux_out -master_clock $forward_master \
    -combinational [get_ports fab_clk]
create_generated_clock -name cry_clk -source $scan_mux_out -master_clock $forward_master \
    -combinational [get_ports cry_clk]
set_clock_uncertainty -setup $forward_setup [get_clocks {fab_clk cry_clk}]
set_clock_uncertainty -hold 8 [get_clocks {fab_clk cry_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST MODE
# Functional modes keep clk_scan out of the core scan mux and the flops on their data
# inputs. Shift mode keeps the functional clock out and puts every flop on its scan
# input. The core scan mux selects from synchronized flops, so its gate inputs are held
# as well as scan_mode, which sets the fab scan mux directly.
if {$mode in {high low}} {
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 $scan_mux_scan
    # scan_en at 0 holds every scan flop on its functional input, so the scan inputs
    # reach nothing that these modes use. They keep a loose bound, as every crossing
    # must, in place of the clk_scan to core bound, which their 1,250 ps budget misses.
    set_max_delay -ignore_clock_latency 3000 -from [get_ports scan_in*]
    set_false_path -hold -from [get_ports scan_in*]
} elseif {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_mode]
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 0 $scan_mux_func
} elseif {$mode eq "capture"} {
    # Capture keeps the flops on their data inputs with both trees on clk_scan, so paths
    # between the core and fab trees are timed as one clock here and in no other mode.
    set_case_analysis 1 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 $scan_mux_func
} else {
    # With scan_mode free both scan muxes pass clk_scan beside the functional clocks,
    # which never run together.
    set_clock_groups -physically_exclusive -group [get_clocks clk_scan] \
        -group [get_clocks {clk_core fab_clk cry_clk clk_fab}]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

set fab_inputs  [get_ports {fab_in_t* fab_out_t*} -filter "direction == input"]
set fab_outputs [get_ports {fab_in_t* fab_out_t*} -filter "direction == output"]
set cry_inputs  [get_ports {cry_in_t* cry_out_t*} -filter "direction == input"]
set cry_outputs [get_ports {cry_in_t* cry_out_t*} -filter "direction == output"]
set ahb_inputs  [get_ports ahb_* -filter "direction == input"]
set ahb_outputs [get_ports ahb_* -filter "direction == output"]
set scan_inputs [get_ports {scan_in* scan_en scan_mode}]
set scan_outputs [get_ports scan_out*]

if {$mode in {shift capture}} {
    set fab_budget 1250
    set cry_budget 1250
    set ahb_clock clk_scan
} else {
    set fab_budget 500
    set cry_budget 380
    set ahb_clock clk_fab
}

# Fabric ports, west edge, timed against fab_clk as the fabric sees it
set outside [at_mean_arrival fab_clk]
set_input_delay {*}$outside -max $fab_budget $fab_inputs
set_input_delay {*}$outside -min 0 $fab_inputs
set_output_delay {*}$outside -max $fab_budget $fab_outputs
set_output_delay {*}$outside -min 0 $fab_outputs

# Crypto ports, east edge, timed against cry_clk
set outside [at_mean_arrival cry_clk]
set_input_delay {*}$outside -max $cry_budget $cry_inputs
set_input_delay {*}$outside -min 0 $cry_inputs
set_output_delay {*}$outside -max $cry_budget $cry_outputs
set_output_delay {*}$outside -min 0 $cry_outputs

# AHB-Lite slave and interrupt, south edge
set outside [at_mean_arrival $ahb_clock]
set_input_delay {*}$outside -max 1250 $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set_output_delay {*}$outside -max 1250 $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs

# Forwarded clocks get their edge's budget, so that no output is left unconstrained.
# No data path ends there: the data ports are timed against them.
set_output_delay -clock $forward_master -max $fab_budget [get_ports fab_clk]
set_output_delay -clock $forward_master -min 0 [get_ports fab_clk]
set_output_delay -clock $forward_master -max $cry_budget [get_ports cry_clk]
set_output_delay -clock $forward_master -min 0 [get_ports cry_clk]
if {$mode eq "flow"} {
    # The layout tools time the clock waveform itself as data on these ports, a
    # falling edge against the next rising one, and would repair it.
    set_false_path -to [get_ports {fab_clk cry_clk}]
}

# Scan ports, south edge
set outside [at_mean_arrival clk_scan]
set_input_delay {*}$outside -max 1250 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 1250 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# RESETS
# Power-on (both pins low together) asserts the resets asynchronously. Each pin alone is
# synchronized on assertion as on release. Both pins arrive with the south edge budget,
# and the bound to the first stages adds one core period to it, with no hold check.
if {$mode in {shift capture}} {
    set core_reset_clock clk_scan
    set fab_reset_clock clk_scan
} else {
    set core_reset_clock clk_core
    set fab_reset_clock clk_fab
}
set_input_delay -clock $core_reset_clock -max 1250 [get_ports rst_core_n]
set_input_delay -clock $core_reset_clock -min 0 [get_ports rst_core_n]
set_input_delay -clock $fab_reset_clock -max 1250 [get_ports rst_fab_n]
set_input_delay -clock $fab_reset_clock -min 0 [get_ports rst_fab_n]
set_max_delay -ignore_clock_latency 2250 -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency 2250 -from [get_ports rst_fab_n]
set_false_path -hold -from [get_ports rst_fab_n]

# CROSSINGS
# pll_a, pll_b, clk_fab and clk_scan are asynchronous to each other, and clk_core runs
# on one PLL. Every crossing lands on a two-flop synchronizer or on data that a
# synchronized handshake qualifies, so each pair gets a bound of at most one capture
# period and no hold check. Paths into clk_core, and from clk_fab or clk_scan into
# pll_b, are held to one pll_a period.

# Cross-coupled enables of the core clock mux, each into the other PLL's synchronizer
set_max_delay -ignore_clock_latency 1600 -from [get_clocks pll_a] -to [get_clocks pll_b]
set_false_path -hold -from [get_clocks pll_a] -to [get_clocks pll_b]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks pll_b] -to [get_clocks pll_a]
set_false_path -hold -from [get_clocks pll_b] -to [get_clocks pll_a]

if {$mode ni {shift capture}} {
    # Mode select from mode_ctrl into both PLL synchronizers of the core clock mux
    set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_fab] -to [get_clocks {pll_a pll_b}]
    set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks {pll_a pll_b}]

    # Mux enables back to the status synchronizers on the fab tree
    set_max_delay -ignore_clock_latency 2500 -from [get_clocks {pll_a pll_b}] -to [get_clocks clk_fab]
    set_false_path -hold -from [get_clocks {pll_a pll_b}] -to [get_clocks clk_fab]

    # Loads, snapshots, events and the mode handshake between the AHB side and the core.
    # The counter snapshots are read straight onto ahb_hrdata, so that bound includes
    # the output budget.
    set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_fab] -to [get_clocks clk_core]
    set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]
    set_max_delay -ignore_clock_latency 2500 -from [get_clocks clk_core] -to [get_clocks clk_fab]
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]

    # Enables of the core scan mux, between the functional and the scan synchronizers
    set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk_core] -to [get_clocks clk_scan]
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_scan]
    set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_scan] -to [get_clocks clk_core]
    set_false_path -hold -from [get_clocks clk_scan] -to [get_clocks clk_core]
} else {
    # In shift and capture mode both trees run on clk_scan, which meets the PLLs at the mux
    # synchronizers only
    set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_scan] -to [get_clocks {pll_a pll_b}]
    set_false_path -hold -from [get_clocks clk_scan] -to [get_clocks {pll_a pll_b}]
    set_max_delay -ignore_clock_latency 10000 -from [get_clocks {pll_a pll_b}] -to [get_clocks clk_scan]
    set_false_path -hold -from [get_clocks {pll_a pll_b}] -to [get_clocks clk_scan]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only, so they get twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_128x64}]
