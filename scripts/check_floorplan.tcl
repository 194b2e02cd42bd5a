# Floorplan and scan targets on a placed DEF and the flow's settings.
set root [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0

# FLOORPLAN=square holds the square derivative to its own outline, pin band, macro
# orientations and settings; NETLIST names the synthesized netlist the layout was made from.
set square [expr {[info exists ::env(FLOORPLAN)] && $::env(FLOORPLAN) eq "square"}]
set config [expr {$square ? "flow/square/config.mk" : "flow/config.mk"}]
set netlist $::env(NETLIST)
set target_ratio [expr {$square ? 1.0 : 1.5}]
set band_edges [expr {$square ? {0.42 0.78} : {0.3 0.7}}]

proc result {name ok text} {
    global failures
    if {$ok} {
        puts "PASS $name: $text"
    } else {
        puts "FAIL $name: $text"
        incr failures
    }
}

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc area {box} {
    return [expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [area $core]

# OUTLINE AND UTILIZATION
set ratio [expr {double([$die dy]) / [$die dx]}]
result outline [expr {abs($ratio - $target_ratio) < 0.005 * $target_ratio}] [format "die %.2f x %.2f um, height %.3f times the width" \
    [um [$die dx]] [um [$die dy]] $ratio]

source $root/scripts/synth_area.tcl
lassign [synth_area [file normalize $netlist]] synth_cells synth_macros
set start [expr {($synth_cells + $synth_macros) / $core_area}]
# The square's core is rounded to sites and rows from 48%, so it may lie just above it.
set start_ok [expr {$square ? abs($start - 0.48) <= 0.01 : $start > 0.47 && $start <= 0.48}]
result start_utilization $start_ok [format "%.2f%% of the core from the synthesized area" \
    [expr {100 * $start}]]

set placed 0.0
set macros {}
foreach inst [$block getInsts] {
    set placed [expr {$placed + [area [$inst getBBox]]}]
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
result utilization [expr {$placed / $core_area < 0.70}] [format "%.1f%% of the core placed, below 70%%" \
    [expr {100 * $placed / $core_area}]]

# KEEP-OUTS
# No cell within 5 um of a macro.
set halo [ord::microns_to_dbu 5]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            if {$intruders < 5} {
                puts "  [$inst getName] lies within 5 um of [$macro getName]"
            }
            incr intruders
        }
    }
}
result keep_outs [expr {$intruders == 0}] "$intruders cells inside the macro halos"

# PIN SIDES
set mid_y [expr {([$die yMin] + [$die yMax]) / 2}]
set width [$die dx]
set misplaced 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set west [expr {[$box xMin] == [$die xMin]}]
    set east [expr {[$box xMax] == [$die xMax]}]
    set south [expr {[$box yMin] == [$die yMin]}]
    set north_half [expr {$y > $mid_y}]
    set band [expr {$x >= [$die xMin] + [lindex $band_edges 0] * $width && $x <= [$die xMin] + [lindex $band_edges 1] * $width}]
    switch -glob -- $name {
        fab_clk        { set ok [expr {$west && abs($y - $mid_y) < [ord::microns_to_dbu 2]}] }
        cry_clk        { set ok [expr {$east && abs($y - $mid_y) < [ord::microns_to_dbu 2]}] }
        fab_in_*       { set ok [expr {$west && $north_half}] }
        fab_out_*      { set ok [expr {$west && !$north_half}] }
        cry_out_*      { set ok [expr {$east && $north_half}] }
        cry_in_*       { set ok [expr {$east && !$north_half}] }
        VDD - VSS      { continue }
        default        { set ok [expr {$south && $band}] }
    }
    if {!$ok} {
        if {$misplaced < 5} {
            puts "  $name at ([um $x], [um $y]) is off its side or band"
        }
        incr misplaced
    }
}
result pin_sides [expr {$misplaced == 0}] "$misplaced pins off their side or band"

# MACRO ORIENTATION
# Pin edges face the logic that reads them: templates and sequence files east,
# holdback columns the channel between them, decap contexts west.
# In the square, T1 faces T0 across their channel, the two banks of each holdback half
# face each other, the sequence files face east, and the decap contexts face east.
set expected {
    u_sa_store.u_tmpl_ram*          MY
    u_encap.u_seq_pipe.u_seq_ram*   MY
    u_decap.u_holdback.*u_bank*_lo.* MY
    u_decap.u_holdback.*u_bank*_hi.* R0
    u_sa_store.u_ctx_ram.*          R0
}
if {$square} {
    set expected {
        u_sa_store.u_tmpl_ram1.*        R0
        u_sa_store.u_tmpl_ram*          MY
        u_encap.u_seq_pipe.u_seq_ram*   MY
        u_decap.u_holdback.*u_bank0_*.* MY
        u_decap.u_holdback.*u_bank1_*.* R0
        u_sa_store.u_ctx_ram.*          MY
    }
}
set wrong 0
foreach macro $macros {
    set name [$macro getName]
    set want ""
    foreach {pattern orient} $expected {
        if {[string match $pattern $name]} {
            set want $orient
            break
        }
    }
    if {[$macro getOrient] ne $want} {
        puts "  $name is [$macro getOrient], expected [expr {$want eq {} ? {a listed name} : $want}]"
        incr wrong
    }
}
result macro_orientation [expr {$wrong == 0 && [llength $macros] == 10}] \
    "[llength $macros] macros, $wrong with the wrong orientation"

# M4 TRACKS
set grid [$block findTrackGrid [$tech findLayer M4]]
lassign [$grid getGridPatternY 0] origin count step
set off_track 0
set pins 0
foreach macro $macros {
    foreach iterm [$macro getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        incr pins
        if {($centre - $origin) % $step} {
            if {$off_track < 5} {
                puts "  [$macro getName]/[[$iterm getMTerm] getName] centre at [um $centre] um is off the M4 tracks"
            }
            incr off_track
        }
    }
}
result m4_tracks [expr {$off_track == 0 && $pins > 0}] "$off_track of $pins macro signal pins off the M4 tracks"

# SCAN FLOPS
# Every plain flop but those of the synchronizers and clock muxes is a scan flop, and
# every scan enable hangs on scan_en through buffers, hold buffers or inverter pairs.
# Spare flops stand outside the chains with their scan enables tied, and are counted
# apart.
set excluded {u_core_clk_mux.* u_core_scan_mux.* u_fab_scan_mux.* *sync*}
set plain 0
set scan 0
set loose 0
set spare_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match spare_* $name]} {
        if {[string match SDFH* $master]} {
            incr spare_flops
        }
        continue
    }
    if {[string match DFFHQN* $master]} {
        set skip 0
        foreach pattern $excluded {
            if {[string match $pattern $name]} {
                set skip 1
            }
        }
        if {!$skip} {
            incr plain
        }
    }
    if {[string match SDFH* $master]} {
        incr scan
        set net [[$inst findITerm SE] getNet]
        set inversions 0
        for {set depth 0} {$depth < 30 && $net ne "NULL" && [$net getName] ne "scan_en"} {incr depth} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName] -> kind]} {
                if {$loose < 3} {
                    puts "  [$inst getName]/SE reaches [expr {$driver eq {} ? [$net getName] : [[$driver getMaster] getName]}]"
                }
                set net NULL
                break
            }
            if {$kind in {INV CKINV}} {
                incr inversions
            }
            set net [[$driver findITerm A] getNet]
        }
        if {$net eq "NULL" || [$net getName] ne "scan_en" || $inversions % 2} {
            incr loose
        }
    }
}
result scan_flops [expr {$plain == 0 && $scan > 0 && $loose == 0}] \
    "$scan scan flops, $plain plain flops left, $loose scan enables not on scan_en, $spare_flops spare flops apart"

# ROUTING LAYERS
# Signals on M2 to M7 by the flow's settings, pins on M4 to M7, and M8 and M9 for the
# supply mesh alone.
set settings [open $root/$config]
set text [read $settings]
close $settings
regexp {MIN_ROUTING_LAYER\s*=\s*(\S+)} $text -> min_layer
regexp {MAX_ROUTING_LAYER\s*=\s*(\S+)} $text -> max_layer
set layers_ok [expr {$min_layer eq "M2" && $max_layer eq "M7"}]
set high_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] in {M8 M9}} {
                incr high_pins
            }
        }
    }
}
set high_wires 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[[$shape getTechLayer] getName] in {M8 M9}} {
            incr high_wires
        }
    }
}
set mesh {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer in {M8 M9} && $layer ni $mesh} {
                lappend mesh $layer
            }
        }
    }
}
result routing_layers [expr {$layers_ok && $high_pins == 0 && $high_wires == 0 && [llength $mesh] == 2}] \
    "signals $min_layer to $max_layer, $high_pins signal pins and $high_wires signal wires on M8 or M9, supply mesh on [join [lsort $mesh] { and }]"

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
