# Cell count by unit of a flat netlist whose cell names begin with their module path.
# The encap and decap paths are split into their units, the rest by top-level instance.
set netlist [open [lindex $argv 0]]
set counts [dict create]
set total 0
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\\?(\S+)\s*\($} $line -> cell name]} continue
    if {$cell in {module input output wire assign}} continue
    set levels [split $name .]
    if {[llength $levels] == 1} {
        set unit top
    } elseif {[lindex $levels 0] in {u_encap u_decap} && [llength $levels] > 2} {
        set unit [join [lrange $levels 0 1] .]
    } else {
        set unit [lindex $levels 0]
    }
    dict incr counts $unit
    incr total
}
close $netlist
foreach unit [lsort [dict keys $counts]] {
    puts [format "%-28s %7d" $unit [dict get $counts $unit]]
}
puts [format "%-28s %7d" total $total]
