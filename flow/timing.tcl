# Timing of a placed database in the mode that SIGNOFF_MODE names, at SS with the SDC's
# derates and uncertainty, on estimated wires.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {L R SL} {
    foreach lib [list asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
                     asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
                     asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib] {
        read_liberty $lib_dir/$lib
    }
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}
read_db $::env(ODB)
read_sdc [file dirname [info script]]/../constraints/saki_efe.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set mode $::env(SIGNOFF_MODE)
set report $::env(REPORT)
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set tns [sta::total_negative_slack_cmd max]
set line [format "mode %s setup_wns %.1f ps tns %.1f ps hold_wns %.1f ps" $mode \
    [sta::time_sta_ui $setup] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]

# The forwarded clock ports carry the clock waveform as data, which the timer checks
# against the next edge. The data endpoints are reported apart.
set_false_path -to [get_ports {fab_clk cry_clk}]
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set tns [sta::total_negative_slack_cmd max]
append line [format ", data endpoints: setup_wns %.1f ps tns %.1f ps hold_wns %.1f ps" \
    [sta::time_sta_ui $setup] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
puts $line
set out [open $report a]
puts $out $line
close $out
