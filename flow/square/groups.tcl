# Worst setup slack by path group at SS in high mode, on a placed or globally routed
# database with estimated wires (ODB), for judging a floorplan before detailed routing.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {L R SL} {
    foreach lib [glob $lib_dir/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA,SEQ}_${vt}VT_SS_nldm_*.lib*] {
        read_liberty $lib
    }
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}
read_db $::env(ODB)
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE)] ? $::env(CLOCK_TREE) : 1}]
set ::env(SIGNOFF_MODE) high
read_sdc [file dirname [info script]]/../../constraints/saki_efe.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

proc worst {label args} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
    if {[llength $paths] == 0} {
        puts "groups: $label: no path"
        return
    }
    set path [lindex $paths 0]
    puts [format "groups: %-16s slack %7.1f ps  %s -> %s" $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# PATH GROUPS
set macros [get_cells -hierarchical -filter "is_memory == 1"]
if {[llength $macros] == 0} {
    set macros [get_cells {u_sa_store.u_tmpl_ram*.u_macro u_sa_store.u_ctx_ram.u_macro
        u_encap.u_seq_pipe.u_seq_ram*.u_macro u_decap.u_holdback.*.u_macro}]
}
worst "fab inputs" -from [get_ports {fab_in_t*}]
worst "fab outputs" -to [get_ports {fab_out_t* fab_in_tready}]
worst "cry inputs" -from [get_ports {cry_in_t*}]
worst "cry outputs" -to [get_ports {cry_out_t* cry_in_tready}]
worst "realigner loop" -to [get_pins {u_encap.u_realigner.residual_count*/D u_encap.u_realigner.stage_shift*/D
    u_decap.u_realigner.residual_count*/D u_decap.u_realigner.stage_shift*/D}]
worst "sequence loop" -to [get_pins {u_encap.u_seq_pipe.write_*/D}]
worst "macro outputs" -from $macros
worst "macro inputs" -to $macros
set_false_path -to [get_ports {fab_clk cry_clk}]
worst "all data" -from [all_registers] -to [all_registers]
