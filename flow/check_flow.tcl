# CI gate on the placed DEF: every endpoint constrained, every SDC name found, every
# macro legal and every supply pin connected.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set failures {}

proc fail {text} {
    global failures
    lappend failures $text
    puts "FAIL $text"
}

# LAYOUT AND LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    foreach lib [list asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
                     asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
                     asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib] {
        read_liberty $lib_dir/$lib
    }
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
    read_liberty $lib_dir/$macro.lib
}
read_def $::env(DEF)
set block [ord::get_db_block]

# CONSTRAINT NAMES
# Each object query of the SDC that comes back empty is a constraint that matches
# nothing. The queries are wrapped while the file is read.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::checked_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [uplevel 1 [list ::checked_COMMAND {*}$args]]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}
read_sdc $::env(SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::checked_$command ::$command
}
foreach query $unmatched {
    fail "constraint matches nothing: $query"
}

# ENDPOINTS
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
puts $text
if {[regexp {(\d+) unconstrained endpoints} $text -> count] && $count > 0} {
    fail "$count unconstrained endpoints"
}

# MACROS
# Cells are not legalized yet, so the grid is judged with the fixed instances alone and
# every other supply pin by its net.
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        fail "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# SUPPLIES
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open
            if {$open <= 10} {
                puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a [string tolower $type] net"
            }
        }
    }
}
if {$open} {
    fail "$open supply pins unconnected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "power grid $net: $message"
    }
}

if {[llength $failures]} {
    puts "check_flow: [llength $failures] failures"
    exit 1
}
puts "check_flow: passed"
