# gatesyn tools/synth.tcl flat|units OUT_DIR SDC SOURCE...
lassign $argv build out_dir sdc_file
set sources [lrange $argv 3 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES
# Slow corner only. The first file sets the time unit, and the macros come last.
set libs {}
foreach vt {L R SL} {
    lappend libs \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
    lappend libs $lib_dir/$macro.lib
}
read_liberty $libs

# DFFHQx4 has no scan twin, and scan flops are swapped in after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set_thread_count $::env(LAYOUT_THREADS)

# SOURCES
read_rtl -top saki_efe \
    -blackbox fakeram_256x128 -blackbox fakeram7_64x256 -blackbox fakeregfile_128x64 \
    $sources

# REGISTERS AND HIERARCHY
# Registers keep their names and are never merged or inverted, so that the equivalence
# and RTL checks pair them one to one. The units build keeps module borders, optimised
# across, only to count cells by unit. Its SDC names miss, because kept levels are
# joined by a slash there, so its netlist is never laid out.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {$build eq "units"} {
    set_keep_hierarchy -all -across
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file

# BUILD
if {$build eq "units"} {
    synthesize
    write_netlist -flat -paths $out_dir/saki_efe_units.v
} else {
    # The marks keep unread registers through the layout's link, which drops them
    # otherwise, and the equivalence check then finds no relation between registers.
    synthesize -stages $out_dir/stages
    write_netlist -marks $out_dir/saki_efe.v
    report_cell_usage > $out_dir/cell_usage.rpt
    report_design_area > $out_dir/area.rpt
    report_checks -path_count 20 > $out_dir/paths.rpt
    report_wns > $out_dir/wns.rpt
}
