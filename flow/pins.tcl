set block [ord::get_db_block]
set die [$block getDieArea]
set die_w [ord::dbu_to_microns [$die dx]]
set die_h [ord::dbu_to_microns [$die dy]]
set mid [expr {$die_h / 2}]
set south_mid [expr {$die_w / 2}]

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
# Clocks in the middle, under the clock root at the die centre, with resets, AHB and
# scan on either side in a band of 40% of the width.
set_io_pin_constraint -region bottom:[expr {$south_mid - 3}]-[expr {$south_mid + 3}] \
    -pin_names [get_ports {pll_a pll_b clk_fab clk_scan}]
set_io_pin_constraint -region bottom:[expr {0.3 * $die_w}]-[expr {0.7 * $die_w}] \
    -pin_names [get_ports {rst_core_n rst_fab_n ahb_* scan_*}]
