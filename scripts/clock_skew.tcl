set root [file normalize [file dirname [info script]]/..]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 80}]
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 350}]
set sdc [expr {[info exists ::env(PROJECT_SDC)] ? $::env(PROJECT_SDC) : "$root/constraints/saki_efe.sdc"}]

# CASES
# Each mode and corner runs in a session of its own, so that no corner's latency
# mixes into another's.
if {![info exists ::env(SKEW_CASE)]} {
    set executable [expr {[info exists ::env(SESSION_EXE)] ? $::env(SESSION_EXE) : "openroad"}]
    set rows {}
    set misses 0
    foreach mode {high low} {
        foreach corner {SS TT FF} {
            set ::env(SKEW_CASE) "$mode $corner"
            if {[catch {exec $executable -no_init -no_splash -exit [info script] 2>@1} output]} {
                puts $output
                puts "clock_skew: the case $mode $corner did not run"
                exit 1
            }
            if {![regexp {RESULT latency ([-0-9.]+) ([-0-9.]+)} $output -> early late]} {
                puts $output
                puts "clock_skew: no result for $mode $corner"
                exit 1
            }
            if {![regexp {RESULT root ([-0-9.]+)} $output -> root_gate]} {
                puts $output
                puts "clock_skew: no root gate arrival for $mode $corner"
                exit 1
            }
            set skew [expr {$late - $early}]
            set verdict pass
            if {$skew > $skew_limit || $late > $insertion_limit} {
                set verdict FAIL
                incr misses
            }
            lappend rows [list $mode $corner $root_gate $early $late $skew $verdict]
        }
    }
    unset ::env(SKEW_CASE)

    puts [format "%-5s %-6s %10s %10s %10s %8s  %s" mode corner "root (ps)" "min (ps)" "max (ps)" "skew" result]
    foreach row $rows {
        puts [format "%-5s %-6s %10.1f %10.1f %10.1f %8.1f  %s" {*}$row]
    }
    puts "limits: skew $skew_limit ps, insertion $insertion_limit ps, at register and macro clock pins, without OCV derates"
    puts "root: the later root gate output, for the split of the clock path budget"
    if {$misses} {
        puts "clock_skew: $misses cases miss a limit"
        exit 1
    }
    puts "clock_skew: passed"
    exit 0
}

# ONE CASE
lassign $::env(SKEW_CASE) mode corner
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    foreach lib [glob $lib_dir/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA,SEQ}_${vt}VT_${corner}_nldm_*.lib*] {
        read_liberty $lib
    }
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
    read_liberty $lib_dir/$macro.lib
}
read_def $::env(DEF)

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc
unset_timing_derate

# The mux enables are held as the mode leaves them, so that the data arrivals of the
# enable flops are not taken for clock latency.
set core_enable [dict get {high A2 low B2} $mode]
set_case_analysis 1 [get_pins "u_core_clk_mux.u_clk_or/$core_enable u_core_scan_mux.u_clk_or/A2 u_core_scan_mux.u_clk_or/A3"]

# A routed DEF is extracted. A placed one is estimated with clock wires taken as M5,
# as the tree was built.
source $platform/setRC.tcl
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules

    # The timer sees the extracted wires only once they are read back as SPEF.
    set spef [file rootname $::env(DEF)]_skew_${mode}_${corner}.spef
    write_spef $spef
    read_spef $spef
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# Rising-edge sinks only: the falling-edge flops inside the clock muxes are no part of
# the tree.
with_output_to_variable text { report_clock_latency -clock clk_core -digits 1 }
puts $text
if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency} $text -> early late]} {
    error "clock_skew.tcl: no rise to rise latency for clk_core"
}
puts "RESULT latency $early $late"

# Root gate outputs, the end of the first part of the clock path budget.
set root_pins [get_pins {u_enc_cg.u_icg/GCLK u_dec_cg.u_icg/GCLK}]
if {[llength $root_pins] != 2} {
    error "clock_skew.tcl: root gate outputs not found"
}
set root_gate 0.0
foreach pin $root_pins {
    set root_gate [expr {max($root_gate, [get_property $pin arrival_max_rise])}]
}
puts "RESULT root $root_gate"
