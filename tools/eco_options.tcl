# Options of the layout tool that the ECO stage (flow/eco.tcl) passes to OpenROAD commands.
# extract_parasitics: keep extracting over nets that an earlier session left open.
set ::eco_extract_options {-allow_connection_faults}
# repair_timing -setup: few cells, no moves, so that routed neighbours stay put.
set ::eco_setup_repair_options {-few_cells -skip_cell_moves}
