set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner $::env(CORNER_NAME)
set tag [dict get {slow SS fast FF typical TT} $corner]
foreach vt {L R SL} {
    foreach lib [glob $lib_dir/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA,SEQ}_${vt}VT_${tag}_nldm_*.lib*] {
        read_liberty $lib
    }
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
if {[info exists ::env(PROJECT_SDC)]} {
    read_sdc $::env(PROJECT_SDC)
} else {
    read_sdc [file dirname [info script]]/../constraints/saki_efe.sdc
}
source $platform/setRC.tcl

# Routed databases are extracted, placed ones estimated with the tree's wire setting.
if {$::env(PARASITICS) eq "extract"} {
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-4
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-4
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules

    # The timer sees the extracted wires only once they are read back as SPEF.
    set spef [file rootname $::env(REPORT)].spef
    write_spef $spef
    read_spef $spef
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

set mode $::env(SIGNOFF_MODE)
set report $::env(REPORT)
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set line [format "mode %s corner %s setup_wns %.1f ps tns %.1f ps hold_wns %.1f ps" $mode $corner \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# The forwarded clock ports carry the clock waveform as data, which the timer checks
# against the next edge. The data endpoints are reported apart.
set_false_path -to [get_ports {fab_clk cry_clk}]
append line [format ", data endpoints: setup_wns %.1f ps tns %.1f ps hold_wns %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $line
set out [open $report a]
puts $out $line
close $out
