set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set out $::env(VIEWS_DIR)
set view $::env(VIEW)
set macros {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64}

lassign [split $view :] mode corner
if {$corner eq "sdc"} {
    set file $out/saki_efe_$mode.sdc
} else {
    set file $out/saki_efe_${mode}_$corner.lib
}
set netlist $out/saki_efe.v

proc result {status detail} {
    puts "view $::view [file tail $::file] $status, $detail"
    exit [expr {$status eq "PASS" ? 0 : 1}]
}

# Every line that a read prints is counted. A clean SDC or model prints nothing, so
# a line that is neither a warning nor an error fails the view as well.
proc count_lines {text failed} {
    set counts {warnings 0 errors 0 other 0}
    foreach line [split $text \n] {
        if {[string trim $line] eq ""} {
            continue
        } elseif {[regexp {^\[WARNING|^Warning} $line]} {
            dict incr counts warnings
        } elseif {[regexp {^\[(ERROR|CRITICAL)|^Error} $line]} {
            dict incr counts errors
        } else {
            dict incr counts other
        }
    }
    if {$failed && [dict get $counts errors] == 0} {
        dict incr counts errors
    }
    return $counts
}

proc counts_text {counts} {
    set text "[dict get $counts warnings] warnings, [dict get $counts errors] errors"
    if {[dict get $counts other] > 0} {
        append text ", [dict get $counts other] other lines"
    }
    return $text
}

proc counts_clean {counts} {
    expr {[dict get $counts warnings] + [dict get $counts errors] + [dict get $counts other] == 0}
}

proc read_netlist {} {
    global platform macros netlist
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macros {
        read_lef $platform/lef/$macro.lef
    }
    read_verilog $netlist
    link_design saki_efe
}

foreach path [list $file $netlist] {
    if {![file exists $path]} {
        result FAIL "missing [file tail $path]"
    }
}

# LIBERTY MODEL
# The model is read first and alone, then its pins are compared by name and direction
# with the ports of the written netlist.
if {$corner ne "sdc"} {
    utl::teeStringBegin
    set failed [catch {read_liberty $file} message]
    set counts [count_lines [utl::teeStringEnd] $failed]
    if {$failed} {
        puts "read_liberty: $message"
        result FAIL [counts_text $counts]
    }
    set cell [get_lib_cells -quiet */saki_efe]
    if {[llength $cell] != 1} {
        result FAIL "[counts_text $counts], no cell saki_efe"
    }
    set model_pins {}
    foreach pin [get_lib_pins -of_objects $cell] {
        if {![$pin is_bus] && ![$pin is_bundle]} {
            dict set model_pins [get_name $pin] [get_property $pin direction]
        }
    }

    if {[catch read_netlist message]} {
        puts "netlist: $message"
        result FAIL "[counts_text $counts], netlist not linked"
    }
    set ports {}
    foreach port [get_ports *] {
        dict set ports [get_name $port] [get_property $port direction]
    }
    set mismatches 0
    dict for {name direction} $ports {
        if {![dict exists $model_pins $name]} {
            puts "missing in model: $name"
            incr mismatches
        } elseif {[dict get $model_pins $name] ne $direction} {
            puts "direction of $name: model [dict get $model_pins $name], netlist $direction"
            incr mismatches
        }
    }
    foreach name [dict keys $model_pins] {
        if {![dict exists $ports $name]} {
            puts "not in netlist: $name"
            incr mismatches
        }
    }
    set detail "[counts_text $counts], [dict size $model_pins] pins"
    if {$mismatches > 0} {
        result FAIL "$detail, $mismatches differ from the netlist"
    }
    if {![counts_clean $counts] || [dict size $model_pins] == 0} {
        result FAIL $detail
    }
    result PASS $detail
}

# SDC
# The kit's libraries warn about their own tables as they load, so only the SDC's
# read is counted.
foreach vt {L R SL} {
    foreach lib [glob $lib_dir/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA,SEQ}_${vt}VT_SS_nldm_*.lib*] {
        read_liberty $lib
    }
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}
read_netlist

utl::teeStringBegin
set failed [catch {read_sdc $file} message]
set counts [count_lines [utl::teeStringEnd] $failed]
if {$failed} {
    puts "read_sdc: $message"
}
set detail "[counts_text $counts], [llength [all_clocks]] clocks"
if {![counts_clean $counts] || [llength [all_clocks]] == 0} {
    result FAIL $detail
}
result PASS $detail
