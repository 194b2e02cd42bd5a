# Options of the layout tool that the ECO stage (flow/eco.tcl) passes to OpenROAD commands.
# extract_parasitics: keep extracting over nets that an earlier session left open.
set ::eco_extract_options {-allow_connection_faults}
# repair_timing -setup: few cells, no moves, so that routed neighbours stay put.
set ::eco_setup_repair_options {-few_cells -skip_cell_moves}
# repair_timing -setup on the placement (ECO_PLACED_REPAIR), on the new cells alone: every
# step but cell moves, since the patch's copied logic comes from a netlist that was never
# sized for its wires.
set ::eco_placed_repair_options {-skip_cell_moves}
