# Outline from the synthesized netlist: 48% of the core, core and die 1.5 times taller than wide.
# Reads NETLIST and writes the floorplan variables to OUTLINE_MK.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_verilog $::env(NETLIST)
link_design saki_efe

# SYNTHESIZED AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# CORE AND DIE
# The core width is a multiple of 0.54 um, so that 1.5 times it is a whole number of
# 0.27 um rows. The margin is 1.5 times wider at top and bottom, so the die keeps the ratio.
set utilization 0.48
set core_width [expr {ceil(sqrt(($cell_area + $macro_area) / $utilization / 1.5) / 0.54) * 0.54}]
set core_height [expr {1.5 * $core_width}]
set margin_x 2.16
set margin_y 3.24
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set out [open $::env(OUTLINE_MK) w]
puts $out [format "# cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts $out [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
close $out
puts [format "outline: core %.2f x %.2f um, die %.2f x %.2f um, cells %.0f um2, macros %.0f um2" \
    $core_width $core_height $die_width $die_height $cell_area $macro_area]
