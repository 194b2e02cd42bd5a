# Cell and macro area of a flat netlist, from the masters of the LEFs already read.
proc synth_area {netlist} {
    set db [ord::get_db]
    set cells 0.0
    set macros 0.0
    set count 0
    set in [open $netlist]
    while {[gets $in line] >= 0} {
        if {![regexp {^  ([A-Za-z_][A-Za-z0-9_]*) \S+\s*\($} $line -> name]} {
            continue
        }
        set master [$db findMaster $name]
        if {$master eq "NULL" || $master eq ""} {
            close $in
            error "no LEF master for $name in $netlist"
        }
        set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $size}]
        } else {
            set cells [expr {$cells + $size}]
        }
        incr count
    }
    close $in
    if {$count == 0} {
        error "no instances read from $netlist"
    }
    return [list $cells $macros]
}

# Die and core boxes of the floorplan settings, in um.
proc fixed_outline {config} {
    set in [open $config]
    set text [read $in]
    close $in
    if {![regexp {DIE_AREA\s*=\s*([-0-9. ]+)\n} $text -> die] ||
        ![regexp {CORE_AREA\s*=\s*([-0-9. ]+)\n} $text -> core]} {
        error "$config sets no DIE_AREA and CORE_AREA"
    }
    return [list [string trim $die] [string trim $core]]
}
