# Standard-cell power of a layout (DEF) at TT in the full-load and idle windows of the
# workload run, from its dump (VCD) and the window bounds in its log (WORKLOAD_LOG), and the
# idle power as a share of full load. Macros are left out. SPEF is read where given, else
# wires are estimated from placement.
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 15.0}]
set scope [expr {[info exists ::env(SCOPE)] ? $::env(SCOPE) : "saki_efe_tb/dut"}]

proc give_up {text} {
    global limit
    puts "idle_power: $text"
    puts "CHECK idle_power missing ${limit}% FAIL"
    exit 1
}

foreach name {DEF VCD WORKLOAD_LOG} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        give_up "$name names no file"
    }
}

# WINDOWS
set in [open $::env(WORKLOAD_LOG)]
set log [read $in]
close $in
foreach name {full_start_ns full_end_ns idle_start_ns idle_end_ns} {
    if {![regexp -line "^FIGURE $name (\\d+)\$" $log -> bound($name)]} {
        give_up "no FIGURE $name in $::env(WORKLOAD_LOG)"
    }
}
if {$bound(idle_end_ns) - $bound(idle_start_ns) < 2000} {
    give_up "the idle window is shorter than 2 us"
}
set in [open $::env(VCD)]
set head [read $in 2000]
close $in
if {![regexp {\$timescale\s+1\s*ps\s+\$end} $head]} {
    give_up "$::env(VCD) does not count in ps"
}

# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {L R SL} {
    foreach lib [list asap7sc7p5t_INVBUF_${vt}VT_TT_nldm_220122.lib.gz asap7sc7p5t_SIMPLE_${vt}VT_TT_nldm_211120.lib.gz \
                     asap7sc7p5t_AO_${vt}VT_TT_nldm_211120.lib.gz asap7sc7p5t_OA_${vt}VT_TT_nldm_211120.lib.gz \
                     asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib] {
        read_liberty $lib_dir/$lib
    }
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}

# DESIGN
read_def $::env(DEF)
set ::env(SIGNOFF_MODE) high
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE)}]
read_sdc [file dirname [info script]]/../constraints/saki_efe.sdc
source $platform/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    if {![file exists $::env(SPEF)]} {
        give_up "no file $::env(SPEF)"
    }
    read_spef $::env(SPEF)
    set wires "SPEF $::env(SPEF)"
} else {
    estimate_parasitics -placement
    set wires "wires estimated from placement"
}

# POWER BY WINDOW
# The dump counts in ps. The power report's Total row less its Macro and Pad rows is the
# standard cells' share.
proc cell_power {window} {
    global scope bound
    set start [expr {1000 * $bound(${window}_start_ns)}]
    set end [expr {1000 * $bound(${window}_end_ns)}]
    if {[catch {read_vcd -scope $scope -nets -begin_time $start -end_time $end $::env(VCD)} message]} {
        give_up $message
    }
    set report [file rootname $::env(VCD)].$window.power.rpt
    set annotation [file rootname $::env(VCD)].$window.annotation.rpt
    report_activity_annotation > $annotation
    report_power -digits 4 > $report

    # At least 95% of the pins take their activity from the dump.
    set in [open $annotation]
    set pins 0
    set missing 0
    foreach line [split [read $in] "\n"] {
        if {[regexp {^(\S+)\s+(\d+)$} [string trim $line] -> source count]} {
            incr pins $count
            if {$source eq "unannotated"} {
                set missing $count
            }
        }
    }
    close $in
    if {$pins == 0 || $missing > 0.05 * $pins} {
        give_up "$missing of $pins pins have no activity from the dump ($annotation)"
    }
    set in [open $report]
    set text [read $in]
    close $in
    set total ""
    set macro ""
    set pad 0.0
    foreach line [split $text "\n"] {
        set words [regexp -all -inline {\S+} $line]
        if {[llength $words] < 5} continue
        switch -- [lindex $words 0] {
            Total { set total [lindex $words 4] }
            Macro { set macro [lindex $words 4] }
            Pad { set pad [lindex $words 4] }
        }
    }
    if {![string is double -strict $total] || ![string is double -strict $macro]} {
        give_up "no Total or Macro row in $report"
    }
    set cells [expr {$total - $macro - $pad}]
    puts [format "idle_power: %s window %d to %d ns: standard cells %.3f mW, macros %.3f mW" $window \
        $bound(${window}_start_ns) $bound(${window}_end_ns) [expr {1e3 * $cells}] [expr {1e3 * $macro}]]
    return $cells
}

set full [cell_power full]
set idle [cell_power idle]
if {$full <= 0.0} {
    give_up "no power at full load"
}

# ROOT GATES
# The idle window only counts with both root gates closed, so their outputs must not toggle.
set closed 1
foreach gate {u_enc_cg.u_icg u_dec_cg.u_icg} {
    set pin [get_pins -quiet $gate/GCLK]
    if {$pin eq ""} {
        give_up "no root gate $gate"
    }
    set activity [get_property $pin activity]
    puts "idle_power: $gate/GCLK activity in the idle window: $activity"
    if {[lindex $activity 0] != 0} {
        set closed 0
    }
}

set ratio [expr {100.0 * $idle / $full}]
puts "idle_power: $wires, TT, clocks [expr {$::clock_tree_built ? {propagated} : {ideal}}]"
if {!$closed} {
    puts "idle_power: a root gate toggles in the idle window"
}
set verdict [expr {$ratio <= $limit && $closed ? "PASS" : "FAIL"}]
puts [format "CHECK idle_power %.2f%% %s%% %s" $ratio $limit $verdict]
exit [expr {$verdict ne "PASS"}]
