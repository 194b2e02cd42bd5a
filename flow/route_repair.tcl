set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/5_route_drc.rpt

# Markers of the router's report: the box of each, and the signal nets it names.
proc read_markers {block report} {
    set markers {}
    set in [open $report]
    foreach line [split [read $in] "\n"] {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            set nets {}
            foreach source $sources {
                if {[regexp {^net:(.+)$} $source -> name]} {
                    set net [$block findNet $name]
                    if {$net ne "NULL" && ![$net isSpecial]} {
                        lappend nets $net
                    }
                }
            }
        }
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            lappend markers [list [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
                [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] $nets]
        }
    }
    close $in
    return $markers
}

# ROUTER MARKERS
# Markers left on signal nets are mended by an ECO on the routed design. The wires of
# the nets named, and of every net with a pin within 1 um of the marker, are removed
# and routed again, so that crowded pin access can be planned anew. Up to three rounds.
set reach [ord::microns_to_dbu 1.0]
for {set round 1} {$round <= 3} {incr round} {
    set markers [read_markers $block $report]
    set nets {}
    foreach marker $markers {
        lassign $marker x0 y0 x1 y1 named
        if {[llength $named] == 0} continue
        lappend nets {*}$named
        set x0 [expr {$x0 - $reach}]
        set y0 [expr {$y0 - $reach}]
        set x1 [expr {$x1 + $reach}]
        set y1 [expr {$y1 + $reach}]
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} continue
                set pin [$iterm getBBox]
                if {[$pin xMax] < $x0 || [$pin xMin] > $x1 || [$pin yMax] < $y0 || [$pin yMin] > $y1} continue
                lappend nets $net
            }
        }
    }
    set nets [lsort -unique $nets]
    puts "route_repair: [llength $markers] markers, [llength $nets] signal nets to route again"
    if {[llength $nets] == 0} break
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route {*}$::all_args
}
puts "route_repair: [llength [read_markers $block $report]] markers left"
