# The flow sources this inside a procedure, so what the procedures below share is global.
global spare_occupied spare_site_width spare_rows spare_rows_at spare_row_height
global spare_gate_width spare_flop_width spare_clusters spare_gate_strip spare_flop_strip
set block [ord::get_db_block]
set db [ord::get_db]
proc um {value} { return [ord::microns_to_dbu $value] }
proc to_um {value} { return [format %.3f [ord::dbu_to_microns $value]] }

# CLUSTER CONTENTS
# Regular threshold voltage throughout. The gate strip goes in one row and the two
# flops in the row next to it. Each entry: kind, master, count, tie cell of its inputs.
set buffer_master $::env(SPARE_BUFFER)
set spare_gate_strip [list \
    tielo TIELOx1_ASAP7_75t_R 1 {} \
    inv   INVx1_ASAP7_75t_R   2 lo \
    nand2 NAND2x1_ASAP7_75t_R 2 hi \
    nor2  NOR2x1_ASAP7_75t_R  2 lo \
    aoi22 AOI22x1_ASAP7_75t_R 1 hi \
    oai22 OAI22x1_ASAP7_75t_R 1 lo \
    xor2  XOR2x1_ASAP7_75t_R  1 hi \
    buf   $buffer_master      1 lo \
    tiehi TIEHIx1_ASAP7_75t_R 1 {}]
set spare_flop_strip {sdfh SDFHx1_ASAP7_75t_R 2 lo}

proc strip_width {strip} {
    set width 0
    foreach {kind name count tie} $strip {
        set width [expr {$width + $count * [[[ord::get_db] findMaster $name] getWidth]}]
    }
    return $width
}
set spare_gate_width [strip_width $spare_gate_strip]
set spare_flop_width [strip_width $spare_flop_strip]

# FREE ROW SPACE
# Rows under macros and halos are already cut. Taps are the only fixed cells this early,
# and every spare placed joins them, as do placement blockages.
set spare_site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set spare_row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spare_rows {}
set spare_rows_at [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set entry [list [$box xMin] [$box xMax] [$box yMin] [$row getOrient]]
    lappend spare_rows $entry
    dict lappend spare_rows_at [$box yMin] $entry
}
set spare_occupied [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend spare_occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    foreach row $spare_rows {
        set y [lindex $row 2]
        if {$y + $spare_row_height > [$box yMin] && $y < [$box yMax]} {
            dict lappend spare_occupied $y [list [$box xMin] [$box xMax]]
        }
    }
}

proc snap {x x0 step} {
    return [expr {$x0 + int(ceil(double($x - $x0) / $step)) * $step}]
}

# Nearest site-aligned x in the row where WIDTH fits beside every occupied interval,
# or "" if none does within REACH of X.
proc fit_in_row {row width x reach} {
    global spare_occupied spare_site_width
    lassign $row lo hi y
    set busy [expr {[dict exists $spare_occupied $y] ? [dict get $spare_occupied $y] : {}}]
    set intervals {}
    foreach interval $busy {
        lassign $interval a b
        if {$b > $lo && $a < $hi} { lappend intervals [list $a $b] }
    }
    set gaps {}
    set start $lo
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval a b
        if {$a > $start} { lappend gaps [list $start $a] }
        set start [expr {max($start, $b)}]
    }
    if {$start < $hi} { lappend gaps [list $start $hi] }
    set best ""
    foreach gap $gaps {
        lassign $gap a b
        set first [snap $a $lo $spare_site_width]
        set last [expr {$lo + (($b - $width - $lo) / $spare_site_width) * $spare_site_width}]
        if {$last < $first} continue
        set want [snap [expr {$x - $width / 2}] $lo $spare_site_width]
        set place [expr {min(max($want, $first), $last)}]
        set cost [expr {abs($place + $width / 2 - $x)}]
        if {$cost <= $reach && ($best eq "" || $cost < [lindex $best 1])} {
            set best [list $place $cost]
        }
    }
    return $best
}

# Gate strip and flop strip in two rows next to each other, as near to (X, Y) as the
# free space allows within REACH (x plus y).
proc find_spot {x y reach} {
    global spare_rows spare_rows_at spare_row_height spare_gate_width spare_flop_width
    set best ""
    foreach row $spare_rows {
        set row_y [lindex $row 2]
        set dy [expr {abs($row_y + $spare_row_height / 2 - $y)}]
        if {$dy > $reach} continue
        set gate [fit_in_row $row $spare_gate_width $x [expr {$reach - $dy}]]
        if {$gate eq ""} continue
        set others {}
        foreach other_y [list [expr {$row_y - $spare_row_height}] [expr {$row_y + $spare_row_height}]] {
            if {[dict exists $spare_rows_at $other_y]} { lappend others {*}[dict get $spare_rows_at $other_y] }
        }
        foreach other $others {
            set flop [fit_in_row $other $spare_flop_width $x [expr {$reach - $dy}]]
            if {$flop eq ""} continue
            set cost [expr {$dy + [lindex $gate 1] + [lindex $flop 1]}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $row [lindex $gate 0] $other [lindex $flop 0]]
            }
        }
    }
    return $best
}

# CLUSTER INSERTION
# Inputs are tied to the cluster's own tie cells and outputs stay open. Gates and tie
# cells are fixed and dont_touch. The flops are fixed but not dont_touch, since a
# dont_touch flop stops the clock tree builder.
set spare_clusters {}
proc add_cluster {spot} {
    global spare_clusters spare_gate_strip spare_flop_strip spare_occupied
    set block [ord::get_db_block]
    set db [ord::get_db]
    set number [format %03d [llength $spare_clusters]]
    lassign $spot cost gate_row gate_x flop_row flop_x
    set nets [dict create]
    foreach tie {lo hi} {
        dict set nets $tie [odb::dbNet_create $block spare_${number}_tie$tie]
    }
    foreach {strip row x} [list $spare_gate_strip $gate_row $gate_x $spare_flop_strip $flop_row $flop_x] {
        lassign $row lo hi y orient
        foreach {kind name count tie} $strip {
            set master [$db findMaster $name]
            for {set i 0} {$i < $count} {incr i} {
                set inst [odb::dbInst_create $block $master spare_${number}_${kind}_$i]
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] ne "SIGNAL"} continue
                    if {[$mterm getIoType] eq "INPUT"} {
                        $iterm connect [dict get $nets $tie]
                    } elseif {$kind in {tielo tiehi}} {
                        $iterm connect [dict get $nets [string range $kind 3 end]]
                    }
                }
                if {$kind ne "sdfh"} { $inst setDoNotTouch 1 }
                dict lappend spare_occupied $y [list $x [expr {$x + [$master getWidth]}]]
                set x [expr {$x + [$master getWidth]}]
            }
        }
    }
    global spare_row_height spare_gate_width spare_flop_width
    set gate_y [expr {[lindex $gate_row 2] + $spare_row_height / 2}]
    set flop_y [expr {[lindex $flop_row 2] + $spare_row_height / 2}]
    lappend spare_clusters [list [expr {min($gate_x, $flop_x)}] \
        [expr {max($gate_x + $spare_gate_width, $flop_x + $spare_flop_width)}] \
        [expr {min($gate_y, $flop_y)}] [expr {max($gate_y, $flop_y)}]]
}

# GRID
set core [$block getCoreArea]
set pitch [um $::env(SPARE_PITCH)]
set grid_reach [expr {$pitch / 2}]
set grid_count 0
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        set spot [find_spot $x $y $grid_reach]
        if {$spot eq ""} continue
        add_cluster $spot
        incr grid_count
    }
}

# COVERAGE
# Row points every micron along every row, row ends included. The distance from a point
# to a cluster is taken to the cluster's farthest corner, so that every cell of the
# cluster is at least that near. A cluster goes at the point farthest from any cluster
# until none lies beyond SPARE_REACH, x plus y. The margin under the check's 20 um
# covers a cell's half width.
proc cluster_distance {x y cluster} {
    lassign $cluster x0 x1 y0 y1
    return [expr {max(abs($x - $x0), abs($x - $x1)) + max(abs($y - $y0), abs($y - $y1))}]
}
set samples {}
set step [um 1]
foreach row $spare_rows {
    lassign $row lo hi y
    set centre_y [expr {$y + $spare_row_height / 2}]
    for {set x $lo} {$x < $hi} {incr x $step} { lappend samples [list $x $centre_y] }
    lappend samples [list $hi $centre_y]
}
set distances {}
foreach sample $samples {
    lassign $sample x y
    set nearest 1e18
    foreach cluster $spare_clusters {
        set d [cluster_distance $x $y $cluster]
        if {$d < $nearest} { set nearest $d }
    }
    lappend distances $nearest
}
set limit [um $::env(SPARE_REACH)]
while 1 {
    set worst -1
    set worst_index -1
    set index 0
    foreach d $distances {
        if {$d > $worst} { set worst $d; set worst_index $index }
        incr index
    }
    if {$worst <= $limit} break
    lassign [lindex $samples $worst_index] x y
    set spot [find_spot $x $y [um 8]]
    if {$spot eq ""} {
        error "spares.tcl: no room for a cluster near ([to_um $x], [to_um $y]) um"
    }
    add_cluster $spot
    set cluster [lindex $spare_clusters end]
    set updated {}
    foreach sample $samples d $distances {
        lassign $sample x y
        lappend updated [expr {min($d, [cluster_distance $x $y $cluster])}]
    }
    set distances $updated
}

# SPARE FLOP CLOCKS
# With SPARE_CLOCK = gated, each spare flop's clock joins the gated clock leaf of its
# lane instead of its tie cell (encap north of the lane boundary, decap south), so that
# the timer sees it clocked and idle power stays as it was.
set lane_y [expr {[[$block getDieArea] yMax] / 2}]
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    $inst setPlacementStatus FIRM
    if {$::env(SPARE_CLOCK) ne "gated" || ![string match *_sdfh_* [$inst getName]]} continue
    set gate [expr {[[$inst getBBox] yMin] > $lane_y ? "u_enc_cg.u_icg" : "u_dec_cg.u_icg"}]
    set leaf [[[$block findInst $gate] findITerm GCLK] getNet]
    set clock [$inst findITerm CLK]
    $clock disconnect
    $clock connect $leaf
}
foreach net [$block getNets] {
    if {[string match spare_*_tie* [$net getName]]} { $net setDoNotTouch 1 }
}
global_connect
puts "spares: [llength $spare_clusters] clusters ($grid_count on the grid), worst row point [to_um $worst] um from every cell of a cluster"
