set platform $::env(FLOW_HOME)/platforms/asap7
source [file dirname [file normalize [info script]]]/../tools/eco_options.tcl
set lib_dir $platform/lib/NLDM
set sdc [expr {[info exists ::env(PROJECT_SDC)] ? $::env(PROJECT_SDC) : \
    "[file dirname [file normalize [info script]]]/../constraints/saki_efe.sdc"}]
set work $::env(ECO_WORK)
set skew_limit 80
set skew_margin 6
set hold_margin 5
set setup_floor 5
# Setup repair times the wires from the placement, which reads about 10 ps better here
# than extraction, so it aims further.
set setup_margin 15
# The placed session aims further still, for the detours of the new nets' routes.
set placed_margin 25

proc read_corner_libs {corners} {
    global lib_dir
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set tag [dict get {slow SS fast FF} $corner]
        set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        foreach vt {L R SL} {
            foreach lib [glob $lib_dir/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA,SEQ}_${vt}VT_${tag}_nldm_*.lib*] {
                read_liberty {*}$option $lib
            }
        }
        foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
            read_liberty {*}$option $lib_dir/$macro.lib
        }
    }
}

# The timer sees the extracted wires only once they are read back as SPEF. Nets that
# an earlier session changed are still open here, so faults must not stop extraction.
proc extract {spef corners} {
    global platform
    source $platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-4
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-4
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$::eco_extract_options
    write_spef $spef
    if {[llength $corners] > 1} {
        foreach corner $corners {
            read_spef -corner $corner $spef
        }
    } else {
        read_spef $spef
    }
}

# What each edit session leaves behind: masters by instance and pin counts by net,
# to find the cells that legalization may move and the nets to route again.
proc snapshot {block} {
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set pins [dict create]
    foreach net [$block getNets] {
        dict set pins [$net getName] [llength [$net getITerms]]
    }
    return [list $masters $pins]
}

proc legalize {block before} {
    lassign $before masters
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
        if {[lindex [dict get $masters $name] 0] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
}

# Nets that gained or lost pins, or reach a new, resized or moved cell, are listed
# for the router. Their wires stay until the routing session, so that the later
# sessions still extract the untouched part.
proc touched_nets {block before} {
    lassign $before masters pins
    set nets [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq \
                [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] 1
            }
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net isSpecial]} continue
        if {![dict exists $pins $name] || [dict get $pins $name] != [llength [$net getITerms]]} {
            dict set nets $name 1
        }
    }
    return [dict keys $nets]
}

# Register and macro clock pins under a net, through buffers and inverters.
proc clock_sinks {root} {
    set sinks {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set cell [$load getInst]
            set master [$cell getMaster]
            set pin [[$load getMTerm] getName]
            if {([$master isSequential] && $pin eq "CLK" && ![string match ICG* [$master getName]]) ||
                ([$master isBlock] && [regexp {^[rw]?clk$} $pin])} {
                lappend sinks [get_pins "[$cell getName]/$pin"]
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} {
                set out [$cell findITerm Y]
                if {[$out getNet] ne "NULL"} {
                    lappend pending [$out getNet]
                }
            }
        }
    }
    return $sinks
}

# Hold repair re-estimates every wire from the placement, which on this routed
# design misses the hold at the SRAM inputs by up to 50 ps. Delay cells are put ahead
# of each failing endpoint instead, timed on the extracted wires, one cell a round.
proc repair_hold {margin setup_floor} {
    set inserted 0
    set skipped {}
    for {set round 1} {$round <= 6} {incr round} {
        set worst [dict create]
        foreach path [find_timing_paths -path_delay min -group_path_count 100000 -slack_max $margin] {
            set pin [get_property $path endpoint]
            set name [get_full_name $pin]
            set slack [get_property $path slack]
            if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
                dict set worst $name $slack
            }
        }
        set added 0
        dict for {name slack} $worst {
            if {$name in $skipped} continue
            set need [expr {$margin - $slack}]
            set cell [expr {$need > 25 ? "HB4xp67_ASAP7_75t_R" : ($need > 12 ? "HB2xp67_ASAP7_75t_R" : "HB1xp67_ASAP7_75t_R")}]
            set pins [get_pins -quiet $name]
            set target [list -load_pins $pins]
            if {[llength $pins] == 0} {
                # An output port gets its delay after the driver of its net, if the port is its only load.
                set pins [get_ports -quiet $name]
                set net [get_nets -quiet -of_objects $pins]
                if {[llength $pins] == 0 || [llength $net] == 0 || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
                    lappend skipped $name
                    continue
                }
                set target [list -net $net]
            }
            set setup [get_property $pins slack_max]
            if {$setup ne "" && $setup < $setup_floor + 3 * $need} {
                lappend skipped $name
                continue
            }
            insert_buffer -buffer_cell $cell {*}$target -buffer_name eco_hold -net_name eco_hold
            incr added
        }
        incr inserted $added
        puts [format "eco: hold round %d, %d endpoints under %.1f ps, %d delay cells added" $round [dict size $worst] \
            $margin $added]
        if {$added == 0} break
    }
    if {[llength $skipped]} {
        puts "eco: [llength $skipped] hold endpoints left, for want of setup slack or a pin: [lrange $skipped 0 9]"
    }
    return $inserted
}

proc count_cells {block} {
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isFiller]} {
            incr count
        }
    }
    return $count
}

# SESSIONS
# The SDC holds one mode, so each mode is repaired in a session of its own, in turn
# on the database of the one before. The clock skew is judged at SS alone, as the
# skew check does. ECO_PLACED_REPAIR names the prefix of the patch's new cells: a session
# after the skew session then repairs setup in mode high on wires estimated from the
# placement, changing those cells alone. The patch's new nets have no wires yet, so the
# later sessions, which extract, read them as zero length.
if {![info exists ::env(ECO_STEP)]} {
    set executable [expr {[info exists ::env(SESSION_EXE)] ? $::env(SESSION_EXE) : "openroad"}]
    file mkdir $work
    set input $::env(ECO_INPUT)
    set steps {skew setup high shift capture low}
    if {[info exists ::env(ECO_PLACED_REPAIR)] && $::env(ECO_PLACED_REPAIR) ne ""} {
        set steps [linsert $steps 1 placed]
    }
    foreach step $steps {
        set ::env(ECO_STEP) $step
        set ::env(ECO_IN) $input
        set ::env(ECO_OUT) $work/eco_$step.odb
        set log $work/eco_$step.log
        if {[catch {exec $executable -no_init -no_splash -threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}] \
                -exit [info script] > $log 2>@1} message]} {
            puts [exec tail -20 $log]
            puts "eco: the $step session failed"
            exit 1
        }
        puts [exec grep {^eco:} $log]
        set input $::env(ECO_OUT)
    }
    unset ::env(ECO_STEP)

    # ROUTING
    read_db $input
    set block [ord::get_db_block]
    set cleared 0
    foreach step $steps {
        foreach name [split [read -nonewline [open $work/eco_$step.nets]] "\n"] {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr cleared
            }
        }
    }
    puts "eco: wires of $cleared nets removed"
    set_global_routing_layer_adjustment M2-M7 0.25
    set_routing_layers -signal M2-M7 -clock M6-M7
    global_route -congestion_iterations 30
    detailed_route -output_drc $work/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
    set markers 0
    if {[file exists $work/eco_route_drc.rpt]} {
        set markers [llength [regexp -all -inline {bbox =} [read [open $work/eco_route_drc.rpt]]]]
    }

    # FILL
    filler_placement [read -nonewline [open $work/fillers.txt]]
    check_placement
    global_connect
    write_db $::env(ECO_OUTPUT)
    puts "eco: routed with $markers router markers left, [count_cells $block] cells"
    exit 0
}

# ONE SESSION
set step $::env(ECO_STEP)
set mode [expr {$step in {skew placed setup} ? "high" : $step}]
set corners [expr {$step in {skew placed} ? "slow" : "slow fast"}]
read_corner_libs $corners
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc

# Fillers leave in the first session and the same kinds come back after routing.
if {$step eq "skew"} {
    puts "eco: [count_cells $block] cells before the ECO"
    set fillers [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isFiller]} {
            dict set fillers [[$inst getMaster] getName] 1
        }
    }
    set out [open $work/fillers.txt w]
    puts $out [dict keys $fillers]
    close $out
    remove_fillers
}
set before [snapshot $block]
if {$step eq "placed"} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
} else {
    extract [file rootname $::env(ECO_OUT)].spef $corners
}

# HB cells are barred in the flow but serve here as hold delays.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
unset_dont_use {HB*xp67_ASAP7_75t_*}

if {$step eq "skew"} {
    # PORT BUFFERS
    # Restructuring after the port buffers can join a port's net straight to logic.
    # Each such port gets a buffer again.
    set rebuffered {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set bare 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal] && ![string match BUF* [$master getName]]} {
                set bare 1
            }
            if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal] && ![string match BUF* [$master getName]]} {
                set bare 1
            }
        }
        if {!$bare} continue
        set index [llength $rebuffered]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
            -buffer_name eco_port_buffer_$index -net_name eco_port_$index
        lappend rebuffered [$bterm getName]
    }
    puts "eco: [llength $rebuffered] ports buffered again: $rebuffered"

    # CLOCK SKEW
    # Leaves that reach the skew limit early get one buffer ahead of their clock pins,
    # one for each leaf net, rather than a new tree.
    unset_timing_derate
    set_case_analysis 1 [get_pins {u_core_clk_mux.u_clk_or/A2 u_core_scan_mux.u_clk_or/A2 u_core_scan_mux.u_clk_or/A3}]
    set arrivals [dict create]
    set latest 0
    foreach pin [clock_sinks [[[$block findInst u_core_scan_mux.u_clk_or] findITerm Y] getNet]] {
        dict set arrivals [get_full_name $pin] [get_property $pin arrival_min_rise]
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    set floor [expr {$latest - $skew_limit + $skew_margin}]
    set early [dict create]
    dict for {name arrival} $arrivals {
        if {$arrival >= $floor} continue
        set net [get_full_name [get_nets -of_objects [get_pins $name]]]
        dict lappend early $net $name
    }
    set index 0
    dict for {net pins} $early {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins [get_pins $pins] \
            -buffer_name eco_skew_buffer_$index -net_name eco_skew_$index
        incr index
    }
    puts [format "eco: latest clock arrival %.1f ps, %d pins under %.1f ps on %d leaf nets delayed" \
        $latest [llength [concat {*}[dict values $early]]] $floor [dict size $early]]
} else {
    # TIMING
    # The forwarded clock ports carry the clock waveform as data and are left to the tree.
    set_false_path -to [get_ports {fab_clk cry_clk}]
    puts [format "eco: %s session in mode %s, setup %.1f ps hold %.1f ps before repair" $step $mode \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    if {$step eq "placed"} {
        # The other cells are locked too, since the repair places its buffers itself.
        set_dont_touch [get_cells *]
        unset_dont_touch [get_cells $::env(ECO_PLACED_REPAIR)_*]
        set held {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && ![string match $::env(ECO_PLACED_REPAIR)_* [$inst getName]]} {
                $inst setPlacementStatus LOCKED
                lappend held $inst
            }
        }
        repair_timing -setup -setup_margin $placed_margin {*}$::eco_placed_repair_options -skip_buffer_removal
        puts [format "eco: %s session, setup %.1f ps after repair" $step [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    } elseif {$step eq "setup"} {
        repair_timing -setup -setup_margin $setup_margin {*}$::eco_setup_repair_options -skip_buffer_removal
    } else {
        repair_hold $hold_margin $setup_floor
        puts [format "eco: %s session, setup %.1f ps hold %.1f ps after repair" $step \
            [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    }
}

# LEGALIZATION
legalize $block $before
if {$step eq "placed"} {
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}
set touched [touched_nets $block $before]
set out [open [file rootname $::env(ECO_OUT)].nets w]
puts $out [join $touched "\n"]
close $out
puts "eco: $step session, [count_cells $block] cells, [llength $touched] nets to route again"
write_db $::env(ECO_OUT)
