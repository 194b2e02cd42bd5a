set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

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

set channel [um 20]

# TEMPLATES
# West half, on the lane boundary rather than at the north edge: with 84 um templates in a
# 108 um lane, a row at the north edge left the encap lane 24 um of rows to cross under
# it. Here the encap lane crosses north of them with 65 um, and the decap egress and the
# south pin band lie south of them. T0 and T1 face each other across one channel, and T2
# stands back to back with T1 and faces east to the header builder.
lassign [macro_size u_sa_store.u_tmpl_ram0.u_macro] tmpl_w tmpl_h
set y [expr {$core_y0 + [um 62]}]
set t0 [place_macro u_sa_store.u_tmpl_ram0.u_macro [expr {$core_x0 + [um 10]}] $y MY]
set t0_box [$t0 getBBox]
set t1 [place_macro u_sa_store.u_tmpl_ram1.u_macro [expr {[$t0_box xMax] + $channel}] $y R0]
soft_blockage [$t0_box xMax] [$t0_box yMin] [[$t1 getBBox] xMin] [$t0_box yMax]
set t2 [place_macro u_sa_store.u_tmpl_ram2.u_macro [expr {[[$t1 getBBox] xMax] + [um 1]}] $y MY]
set t2_box [$t2 getBBox]

# HOLDBACK AND DECAP CONTEXTS
# One 2 x 2 block in the south-east of the decap lane, east of the templates. Each row
# holds the two banks of one half of the segment, facing each other across the channel:
# they share their write data and the read multiplexer picks one of them, so both run
# straight across the channel. With the halves in columns instead, every write data bit
# ran 47 um along a pin column in which each M4 track is a pin, and that is where the
# global route overflowed. The decap contexts stand back to back with the east column,
# facing east to the outer parser and the cry_in registers. The channel is left open,
# and the block stands 22 um off the south edge, so that the decap data leave the
# channel in rows under it. The block keeps 15 um from T2, whose pins face east: with
# only the two halos between them, T2's read data had no rows in front of its pins.
lassign [macro_size u_decap.u_holdback.*u_bank0_lo.u_macro] bank_w bank_h
set west_x [expr {[$t2_box xMax] + [um 15]}]
set east_x [expr {$west_x + $bank_w + $channel}]
set low_y [expr {$core_y0 + [um 22]}]
# A micron between the rows keeps the upper bank's lowest pin clear of the lower's blockage.
set top_y [expr {$low_y + $bank_h + [um 1]}]
place_macro u_decap.u_holdback.*u_bank0_lo.u_macro $west_x $top_y MY
place_macro u_decap.u_holdback.*u_bank1_lo.u_macro $east_x $top_y R0
place_macro u_decap.u_holdback.*u_bank0_hi.u_macro $west_x $low_y MY
set hi [place_macro u_decap.u_holdback.*u_bank1_hi.u_macro $east_x $low_y R0]

set ctx_top [expr {$top_y + $bank_h}]
place_macro u_sa_store.u_ctx_ram.u_macro [expr {[[$hi getBBox] xMax] + [um 1]}] [expr {$ctx_top - $tmpl_h}] MY

# SEQUENCE FILES
# On the holdback's east column, east of the clock root, side by side with a 20 um
# channel and both facing east, towards the AHB registers and the sequence pipeline.
# On the west column they stood in front of T2's pins. Check the router's markers at
# their pins after any move: the file's supply rails start 24 nm from its signal pins
# on the same M4 tracks, and a file facing west, or facing east at x 135 or 178 um,
# left 320 to 490 markers there. They stand 15 um above the east column, so that the
# rows between them open to the rows below: closed on three sides by macros, those rows
# dropped 1.6% at the worst bump shift.
set y [expr {$ctx_top + [um 15]}]
set seq0 [place_macro u_encap.u_seq_pipe.u_seq_ram0.u_macro $east_x $y MY]
place_macro u_encap.u_seq_pipe.u_seq_ram1.u_macro [expr {[[$seq0 getBBox] xMax] + $channel}] $y MY

# Every macro must be placed by now.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
        error "macros.tcl: [$inst getName] has no place in the floorplan"
    }
}
