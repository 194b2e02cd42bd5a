set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set core_w [expr {$core_x1 - $core_x0}]
set core_h [expr {$core_y1 - $core_y0}]
set mid_y [expr {$core_y0 + $core_h / 2}]

# M4 TRACKS
# Every macro signal pin sits on M4, so each origin is moved down until the pin
# centres fall on the M4 track pattern for the orientation chosen.
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_step
set site_w [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]

proc um {value} {
    upvar #0 dbu dbu
    return [expr {round($value * $dbu)}]
}

# One macro by a name pattern, so that generate-block levels in the path don't matter.
proc find_macro {pattern} {
    upvar #0 block block
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macros.tcl: $pattern names [llength $found] macros"
    }
    return [lindex $found 0]
}

proc place_macro {pattern x y orient} {
    upvar #0 block block m4_origin m4_origin m4_step m4_step site_w site_w
    upvar #0 core_x0 core_x0 core_y0 core_y0 core_x1 core_x1 core_y1 core_y1
    set inst [find_macro $pattern]
    set x [expr {$core_x0 + (($x - $core_x0) / $site_w) * $site_w}]
    $inst setOrient $orient
    $inst setLocation $x $y
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL"} break
    }
    set box [$iterm getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    set off [expr {($centre - $m4_origin) % $m4_step}]
    $inst setLocation $x [expr {$y - $off}]
    $inst setPlacementStatus FIRM

    # Halo of 5 um, kept free of cells from global placement on
    set box [$inst getBBox]
    set halo [um 5]
    odb::dbBlockage_create $block [expr {max([$box xMin] - $halo, $core_x0)}] \
        [expr {max([$box yMin] - $halo, $core_y0)}] [expr {min([$box xMax] + $halo, $core_x1)}] \
        [expr {min([$box yMax] + $halo, $core_y1)}]
    return $inst
}

proc macro_size {pattern} {
    set master [[find_macro $pattern] getMaster]
    return [list [$master getWidth] [$master getHeight]]
}

proc soft_blockage {x0 y0 x1 y1} {
    upvar #0 block block
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setSoft
}

set gap [um 20]

# TEMPLATES AND SEQUENCE FILES
# North edge, encap lane. Pins face east, towards the header builder, with a
# 20 um channel in front of each macro.
lassign [macro_size u_sa_store.u_tmpl_ram0.u_macro] tmpl_w tmpl_h
set x [expr {$core_x0 + round(0.15 * $core_w)}]
set y [expr {$core_y1 - $tmpl_h}]
foreach name {u_sa_store.u_tmpl_ram0.u_macro u_sa_store.u_tmpl_ram1.u_macro u_sa_store.u_tmpl_ram2.u_macro} {
    set inst [place_macro $name $x $y MY]
    set box [$inst getBBox]
    soft_blockage [$box xMax] [$box yMin] [expr {[$box xMax] + $gap}] [$box yMax]
    set x [expr {[$box xMax] + $gap}]
}

lassign [macro_size u_encap.u_seq_pipe.u_seq_ram0.u_macro] seq_w seq_h
set y [expr {$core_y1 - $seq_h}]
foreach name {u_encap.u_seq_pipe.u_seq_ram0.u_macro u_encap.u_seq_pipe.u_seq_ram1.u_macro} {
    set inst [place_macro $name $x $y MY]
    set y [expr {[[$inst getBBox] yMin] - $seq_h}]
}

# HOLDBACK
# South half, 2 x 2 under the lane boundary. The low halves form the west column and
# the high halves the east one, with both columns' pins facing a central channel. The
# strip west of the cluster holds the decap egress, so that fab_out never crosses it.
lassign [macro_size u_decap.u_holdback.*u_bank0_lo.u_macro] bank_w bank_h
set channel [um 20]
set west_x [expr {$core_x0 + round(0.22 * $core_w)}]
set east_x [expr {$west_x + $bank_w + $channel}]
set top_y [expr {$mid_y - [um 6] - $bank_h}]
# A micron between the banks keeps bank 0's lowest pin clear of bank 1's blockage.
set low_y [expr {$top_y - $bank_h - [um 1]}]
place_macro u_decap.u_holdback.*u_bank0_lo.u_macro $west_x $top_y MY
place_macro u_decap.u_holdback.*u_bank1_lo.u_macro $west_x $low_y MY
place_macro u_decap.u_holdback.*u_bank0_hi.u_macro $east_x $top_y R0
place_macro u_decap.u_holdback.*u_bank1_hi.u_macro $east_x $low_y R0
soft_blockage [expr {$west_x + $bank_w}] $low_y $east_x [expr {$top_y + $bank_h}]

# DECAP CONTEXTS
# East of the holdback, pins facing west to the outer parser.
set inst [place_macro u_sa_store.u_ctx_ram.u_macro [expr {$core_x0 + round(0.78 * $core_w)}] \
    [expr {$mid_y - [um 6] - $tmpl_h}] R0]

# Every macro must be placed by now.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
        error "macros.tcl: [$inst getName] has no place in the floorplan"
    }
}
