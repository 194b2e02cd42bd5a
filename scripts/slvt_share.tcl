# SLVT share of the standard cells in a DEF (DEF) or a netlist (NETLIST). Fill, decap
# (LEF class CORE SPACER) and tap cells (CORE WELLTAP) are not counted, and macros are
# not standard cells. Spare cells (spare_*) are counted apart, so that they neither
# dilute nor pad the share. LIMIT is the largest share in percent.
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 28.0}]
set design ""

# LIBRARY
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}

# DESIGN
if {[info exists ::env(DEF)] && $::env(DEF) ne ""} {
    set design $::env(DEF)
    if {![file exists $design]} {
        puts "CHECK slvt_share missing ${limit}% FAIL"
        puts "slvt_share: no file $design"
        exit 1
    }
    read_def $design
} elseif {[info exists ::env(NETLIST)] && $::env(NETLIST) ne ""} {
    set design $::env(NETLIST)
    if {![file exists $design]} {
        puts "CHECK slvt_share missing ${limit}% FAIL"
        puts "slvt_share: no file $design"
        exit 1
    }
    read_verilog $design
    link_design saki_efe
} else {
    puts "CHECK slvt_share missing ${limit}% FAIL"
    puts "slvt_share: set DEF or NETLIST"
    exit 1
}

# COUNT
set counts [dict create R 0 L 0 SL 0]
set spares [dict create R 0 L 0 SL 0]
set skipped 0
set others {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        incr skipped
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt
        dict incr spares $vt
        continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
        dict incr counts $vt
    } elseif {[$master getName] ni $others} {
        lappend others [$master getName]
    }
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {[llength $others]} {
    puts "slvt_share: cells of no known threshold: [join $others {, }]"
    puts "CHECK slvt_share unknown ${limit}% FAIL"
    exit 1
}
if {$total == 0} {
    puts "CHECK slvt_share none ${limit}% FAIL"
    exit 1
}

set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "slvt_share: %s: %d standard cells (%d SLVT, %d LVT, %d RVT), %d fill, decap and tap cells left out" \
    $design $total [dict get $counts SL] [dict get $counts L] [dict get $counts R] $skipped]
puts [format "slvt_share: %d spare cells apart (%d SLVT, %d LVT, %d RVT)" \
    [expr {[dict get $spares R] + [dict get $spares L] + [dict get $spares SL]}] \
    [dict get $spares SL] [dict get $spares L] [dict get $spares R]]
if {$share <= $limit} {
    puts [format "CHECK slvt_share %.2f%% %s%% PASS" $share $limit]
    exit 0
}
puts [format "CHECK slvt_share %.2f%% %s%% FAIL" $share $limit]
exit 1
