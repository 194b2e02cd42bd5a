set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {L R SL} {
    foreach lib [glob $lib_dir/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA,SEQ}_${vt}VT_SS_nldm_*.lib*] {
        read_liberty $lib
    }
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set work $::env(ECO_WORK)
set ::prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco_seq"}]

proc count_cells {block} {
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isFiller]} {
            incr count
        }
    }
    return $count
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The cell whose output drives a net, if any.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

set cells_before [count_cells $block]
puts "${::prefix}: $cells_before cells in the routed start layout"

# FILLERS
# Fillers leave for the new cells and the same kinds come back after legalization.
set fillers [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        dict set fillers [[$inst getMaster] getName] 1
    }
}
remove_fillers

# PATCH
# The generated patch makes the new registers and the copied logic, rewires the changed
# register inputs and removes the cells that lost all their loads.
source $::env(ECO_PATCH)
set new_cells [llength $patch_new_cells]
puts "${::prefix}: $new_cells cells added by the patch"

# PLACES OF NEW CELLS
# Each new cell starts at the centre of the placed cells it shares a net with, in passes,
# so that a chain of new cells settles between its old ends. Clock and other wide nets
# are left out of the average: nets up to the first pin count of ECO_PLACE_FANOUTS count
# first, and each later count is taken once no cell can be placed with the one before.
# A low first count keeps a gate between two new cells from being drawn away by a wide
# control net that it also reads.
set placed [dict create]
set fanout_limits [expr {[info exists ::env(ECO_PLACE_FANOUTS)] ? $::env(ECO_PLACE_FANOUTS) : {40 100000}}]
set fanout_limit [lindex $fanout_limits 0]
for {set pass 0} {$pass < 40} {incr pass} {
    set progress 0
    foreach inst $patch_new_cells {
        if {[dict exists $placed [$inst getName]]} continue
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $fanout_limit} continue
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell eq $inst} continue
                if {[$cell getPlacementStatus] in {PLACED LOCKED FIRM FIXED} || [dict exists $placed [$cell getName]]} {
                    lassign [location $cell] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs] == 0} continue
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
        incr progress
    }
    if {$progress == 0} {
        set fanout_limits [lrange $fanout_limits 1 end]
        if {[llength $fanout_limits] == 0} break
        set fanout_limit [lindex $fanout_limits 0]
    }
}
if {[dict size $placed] != $new_cells} {
    error "${::prefix}: [expr {$new_cells - [dict size $placed]}] new cells have no placed neighbour"
}

# ECO_PLACE_REFINE passes (none unless given) then move each new cell to the median of
# its nets, each net counted once at the centre of its other pins. A gate between one far
# source and several near ends then stands by the near ends, so that the long wire is a
# single net rather than two legs through the gate.
set refine_passes [expr {[info exists ::env(ECO_PLACE_REFINE)] ? $::env(ECO_PLACE_REFINE) : 0}]
proc median {values} {
    set values [lsort -real $values]
    set n [llength $values]
    set mid [expr {$n / 2}]
    if {$n % 2} {
        return [lindex $values $mid]
    }
    return [expr {([lindex $values [expr {$mid - 1}]] + [lindex $values $mid]) / 2.0}]
}
for {set pass 0} {$pass < $refine_passes} {incr pass} {
    set moved 0
    foreach inst $patch_new_cells {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set sx 0.0
            set sy 0.0
            set count 0
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell eq $inst} continue
                lassign [location $cell] x y
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
                incr count
            }
            if {$count == 0} continue
            lappend xs [expr {$sx / $count}]
            lappend ys [expr {$sy / $count}]
        }
        if {[llength $xs] == 0} continue
        set x [expr {round([median $xs])}]
        set y [expr {round([median $ys])}]
        lassign [$inst getLocation] old_x old_y
        if {$x != $old_x || $y != $old_y} {
            $inst setLocation $x $y
            incr moved
        }
    }
    puts "${::prefix}: placement refinement pass [expr {$pass + 1}], $moved new cells moved"
}

# CLOCK, SCAN ENABLE AND CHAIN
# A new register joins the nearest scan register of its unit: it takes the same clock
# leaf and scan enable, and follows it in its chain.
proc chain_successor {net} {
    # The load on a scan register's output that leads on in the chain: the next scan input
    # itself, or a hold buffer that the flow put on the chain and that feeds nothing else.
    # Where a buffer or inverter on the way also feeds logic, the scan input behind it is
    # returned, so that the logic keeps its driver.
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set cell [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" || [string match "u_scan_out_gate.*" [$cell getName]]} {
            return $iterm
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set cell [$iterm getInst]
        if {![regexp {^(BUF|HB|INV)} [[$cell getMaster] getName]]} continue
        set out [[$cell findITerm Y] getNet]
        if {$out eq "NULL"} continue
        set deeper [chain_successor $out]
        if {$deeper eq ""} continue
        if {[chain_only $out]} {
            return $iterm
        }
        return $deeper
    }
    return ""
}

# Whether every load of a net is a scan input, the scan_out gate or a buffer of such loads
proc chain_only {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set cell [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" || [string match "u_scan_out_gate.*" [$cell getName]]} continue
        if {![regexp {^(BUF|HB|INV)} [[$cell getMaster] getName]]} {
            return 0
        }
        set out [[$cell findITerm Y] getNet]
        if {$out eq "NULL" || ![chain_only $out]} {
            return 0
        }
    }
    return 1
}

# STALE REGISTERS
# A register that the new netlist no longer has leaves its chain: the chain's next input
# takes the register's scan input, and the register is removed. Its output must feed
# nothing else by now.
foreach name $patch_stale_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "${::prefix}: no register $name"
    }
    set output [[$inst findITerm QN] getNet]
    set successor [chain_successor $output]
    if {$successor eq ""} {
        error "${::prefix}: the chain after $name is not found"
    }
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && $iterm ne $successor} {
            error "${::prefix}: removed register $name still feeds [[$iterm getInst] getName]"
        }
    }
    set input [[$inst findITerm SI] getNet]
    $successor disconnect
    $successor connect $input
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend patch_touched [[$iterm getNet] getName]
        }
    }
    odb::dbInst_destroy $inst
    puts "${::prefix}: $name taken out of its chain and removed"
}

foreach name $patch_register_names {
    set inst [$block findInst $name]
    set unit [string range $name 0 [string last . $name]]
    lassign [location $inst] x y
    set best ""
    foreach other [$block getInsts] {
        if {$other eq $inst || ![string match "SDF*" [[$other getMaster] getName]]} continue
        if {[string first $unit [$other getName]] != 0} continue
        if {[lsearch -exact $patch_new_cells $other] >= 0} continue
        lassign [location $other] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $other]
        }
    }
    if {$best eq ""} {
        error "${::prefix}: no scan register of [string trimright $unit .] near $name"
    }
    set neighbour [lindex $best 1]
    foreach pin {CLK SE} {
        [$inst findITerm $pin] connect [[$neighbour findITerm $pin] getNet]
        lappend patch_touched [[[$neighbour findITerm $pin] getNet] getName]
    }
    set neighbour_output [[$neighbour findITerm QN] getNet]
    set successor [chain_successor $neighbour_output]
    if {$successor eq ""} {
        error "${::prefix}: the chain after [$neighbour getName] is not found"
    }
    $successor disconnect
    $successor connect [[$inst findITerm QN] getNet]
    [$inst findITerm SI] connect $neighbour_output
    lappend patch_touched [$neighbour_output getName]
    puts "${::prefix}: $name clocked and chained after [$neighbour getName]"
}

# WIDE NETS
# The copied logic comes from synthesis without buffer trees, so a net that feeds many
# new cells gets one buffer for each group of nearby new loads.
set fanout_group 16
set buffered 0
set new_names [dict create]
foreach inst $patch_new_cells {
    dict set new_names [$inst getName] 1
}
foreach name [lsort -unique $patch_touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [dict exists $new_names [[$iterm getInst] getName]]
                && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
            lassign [location [$iterm getInst]] x y
            lappend loads [list $x $y [$iterm getInst] [[$iterm getMTerm] getName]]
        }
    }
    if {[llength $loads] <= 24} continue
    set loads [lsort -integer -index 0 $loads]
    for {set start 0} {$start < [llength $loads]} {incr start $fanout_group} {
        set group [lrange $loads $start [expr {$start + $fanout_group - 1}]]
        set pins {}
        set xs 0
        set ys 0
        foreach load $group {
            lassign $load x y inst pin
            lappend pins [get_pins "[$inst getName]/$pin"]
            set xs [expr {$xs + $x}]
            set ys [expr {$ys + $y}]
        }
        set dbu [$block getDbUnitsPerMicron]
        set where [list [expr {$xs / [llength $group] / double($dbu)}] [expr {$ys / [llength $group] / double($dbu)}]]
        set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pins -location $where \
            -buffer_name ${::prefix}_fanout -net_name ${::prefix}_fanout]
        set inst [$block findInst [get_full_name $buffer]]
        lappend patch_new_cells $inst
        lappend patch_touched [[[$inst findITerm Y] getNet] getName]
        incr buffered
    }
}
puts "${::prefix}: $buffered buffers put on wide nets"

# OPEN NETS
# Nets that lost every pin to the patch are removed.
set removed_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr removed_nets
    }
}
puts "${::prefix}: $removed_nets nets without pins removed"

# LEGALIZATION
# Only the new cells move: every old cell is locked around detailed placement.
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $patch_new_cells $inst] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# WIRES
# Touched nets lose their wires here, so that the later sessions treat them as open and
# the router connects them again.
set touched [lsort -unique $patch_touched]
set cleared 0
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
filler_placement [dict keys $fillers]
global_connect
check_placement

set out [open $work/eco_seq_patch.nets w]
puts $out [join $touched "\n"]
close $out

# SCAN CHAIN TABLE
# Each chain is traced back from its scan_out gate through the scan inputs. Repair put
# buffers and inverters on some chains, so the chain inverts when its registers and
# inverters together are odd.
set table_in [open $::env(CHAIN_TABLE_IN)]
set header [gets $table_in]
set rows {}
while {[gets $table_in line] >= 0} {
    lappend rows [split $line "\t"]
}
close $table_in
set table [open $::env(CHAIN_TABLE_OUT) w]
puts $table $header
foreach row $rows {
    lassign $row index kind length inverts first last
    set gate [$block findInst "u_scan_out_gate.g_chain\\\[$index\\\].u_gate"]
    if {$gate eq "NULL"} {
        error "${::prefix}: no scan_out gate for chain $index"
    }
    set net [[$gate findITerm A] getNet]
    set count 0
    set inverters 0
    set last_flop ""
    set first_flop ""
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match "SDF*" $master]} {
            incr count
            if {$last_flop eq ""} {
                set last_flop [$cell getName]
            }
            set first_flop [$cell getName]
            set net [[$cell findITerm SI] getNet]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            if {[string match INV* $master]} {
                incr inverters
            }
            set net [[$cell findITerm A] getNet]
        } else {
            error "${::prefix}: chain $index passes [$cell getName] ($master)"
        }
    }
    puts $table [join [list $index $kind $count [expr {($count + $inverters) % 2}] $first_flop $last_flop] "\t"]
    if {$count != $length} {
        puts "${::prefix}: chain $index now holds $count registers (was $length)"
    }
}
close $table

write_db $::env(ECO_OUTPUT)
puts "${::prefix}: [count_cells $block] cells after the patch ([expr {[count_cells $block] - $cells_before}] net), $new_cells added, [llength $touched] nets touched, $cleared wires removed"
