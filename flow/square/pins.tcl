set block [ord::get_db_block]
set die [$block getDieArea]
set die_w [ord::dbu_to_microns [$die dx]]
set die_h [ord::dbu_to_microns [$die dy]]
set mid [expr {$die_h / 2}]

# WEST EDGE
# Encap input in the north half and decap output in the south half, with the
# forwarded clock between them on the lane boundary.
set_io_pin_constraint -region left:[expr {$mid + 2}]-[expr {$die_h - 2}] \
    -pin_names [get_ports {fab_in_t*}]
set_io_pin_constraint -region left:2-[expr {$mid - 2}] -pin_names [get_ports {fab_out_t*}]
set_io_pin_constraint -region left:[expr {$mid - 1}]-[expr {$mid + 1}] -pin_names [get_ports fab_clk]

# EAST EDGE
set_io_pin_constraint -region right:[expr {$mid + 2}]-[expr {$die_h - 2}] \
    -pin_names [get_ports {cry_out_t*}]
set_io_pin_constraint -region right:2-[expr {$mid - 2}] -pin_names [get_ports {cry_in_t*}]
set_io_pin_constraint -region right:[expr {$mid - 1}]-[expr {$mid + 1}] -pin_names [get_ports cry_clk]

# SOUTH EDGE
# The band lies under the holdback row, which stands 22 um off the south edge, centred
# on its channel (60% of the width), above which the clock root sits. The clocks are in
# the middle, with resets, AHB and scan on either side over 36% of the width.
set band_mid [expr {0.60 * $die_w}]
set_io_pin_constraint -region bottom:[expr {$band_mid - 3}]-[expr {$band_mid + 3}] \
    -pin_names [get_ports {pll_a pll_b clk_fab clk_scan}]
set_io_pin_constraint -region bottom:[expr {$band_mid - 0.18 * $die_w}]-[expr {$band_mid + 0.18 * $die_w}] \
    -pin_names [get_ports {rst_core_n rst_fab_n ahb_* scan_*}]
