set block [ord::get_db_block]
set db [ord::get_db]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# CLOCK ROOT
# The die centre lies on the holdback's west column, so the root sits 8 um above the
# holdback channel instead. The raw clocks come up under the channel from the south pins
# below it, and the root stays within about 25 um of the centre.
foreach inst [$block getInsts] {
    if {[string match *u_bank0_lo.u_macro [$inst getName]]} {
        set west_box [$inst getBBox]
    }
    if {[string match *u_bank1_lo.u_macro [$inst getName]]} {
        set east_box [$inst getBBox]
    }
}
set root_x [expr {([$west_box xMax] + [$east_box xMin]) / 2}]
set root_y [expr {[$east_box yMax] + [ord::microns_to_dbu 8]}]

# CLOCK ROOT CELLS
# The mux flops, their gates and both root gates go to the root, with every other load
# of the raw clocks, such as the inverters of the falling-edge enables.
set root_cells {}
foreach inst [$block getInsts] {
    foreach pattern {u_core_clk_mux.* u_core_scan_mux.* u_fab_scan_mux.* u_enc_cg.* u_dec_cg.*} {
        if {[string match $pattern [$inst getName]]} {
            lappend root_cells $inst
            break
        }
    }
}
set raw_clocks {pll_a pll_b clk_scan clk_fab}
foreach port $raw_clocks {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[$iterm getInst] ni $root_cells} {
            lappend root_cells [$iterm getInst]
        }
    }
}

# The enables of the mux flops are pulled along, so that their half-period paths stay short.
for {set pass 0} {$pass < 2} {incr pass} {
    foreach inst $root_cells {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach driver [[$iterm getNet] getITerms] {
                if {![$driver isOutputSignal]} continue
                set cell [$driver getInst]
                if {$cell in $root_cells || [[$cell getMaster] isSequential]} continue
                set local 1
                foreach out [$cell getITerms] {
                    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
                    foreach load [[$out getNet] getITerms] {
                        if {[$load isInputSignal] && [$load getInst] ni $root_cells} {
                            set local 0
                        }
                    }
                }
                if {$local} {
                    lappend root_cells $cell
                }
            }
        }
    }
}

# Output gates of the muxes and the root gates sit at the root, the rest around them.
foreach {name dx dy} {
    u_core_clk_mux.u_clk_or  -2  0
    u_core_scan_mux.u_clk_or  0  0
    u_fab_scan_mux.u_clk_or  -4  0
    u_enc_cg.u_icg            0  1
    u_dec_cg.u_icg            0 -1
} {
    set inst [$block findInst $name]
    $inst setLocation [expr {$root_x + round($dx * 0.5 * $row_height)}] [expr {$root_y + $dy * $row_height}]
    $inst setPlacementStatus PLACED
}
set index 0
foreach inst $root_cells {
    if {[$inst getName] in {u_core_clk_mux.u_clk_or u_core_scan_mux.u_clk_or u_fab_scan_mux.u_clk_or
                              u_enc_cg.u_icg u_dec_cg.u_icg}} continue
    set column [expr {$index % 8 - 4}]
    set row [expr {$index / 8 + 2}]
    set side [expr {$index % 2 ? 1 : -1}]
    $inst setLocation [expr {$root_x + $column * $row_height}] [expr {$root_y + $side * $row * $row_height}]
    $inst setPlacementStatus PLACED
    incr index
}

# PORT BUFFERS
# Each raw clock gets its port buffer at the south pin, which drives the wire up to
# the mux gates. The other loads at the root (mux flops and their inverters) hang
# on a local buffer, so that the long wire reaches no register and is routed as a
# clock trunk on M6 and M7.
set port_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set local_master [$db findMaster BUFx4_ASAP7_75t_SL]
foreach port $raw_clocks {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set loads [$net getITerms]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {max([$box yMin], [[$block getCoreArea] yMin])}]

    set buffer [odb::dbInst_create $block $port_master ${port}_port_buffer]
    set trunk [odb::dbNet_create $block ${port}_trunk]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $trunk
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED

    set local ""
    foreach iterm $loads {
        $iterm disconnect
        if {[string match *.u_clk_or [[$iterm getInst] getName]]} {
            $iterm connect $trunk
            continue
        }
        if {$local eq ""} {
            set local [odb::dbInst_create $block $local_master ${port}_local_buffer]
            set local_net [odb::dbNet_create $block ${port}_local]
            [$local findITerm A] connect $trunk
            [$local findITerm Y] connect $local_net
            $local setLocation [expr {$root_x - 6 * $row_height}] [expr {$root_y + $row_height}]
            $local setPlacementStatus PLACED
        }
        $iterm connect $local_net
    }
}
global_connect
detailed_placement

# The tree builder rebuilds and moves cells that were placed by hand: it took the
# root gates to the middle of their lanes and the port buffers to the centre, which
# put a long unbuffered wire behind the scan mux. These cells are kept as placed.
set kept 0
foreach inst [$block getInsts] {
    if {$inst in $root_cells || [string match *_port_buffer [$inst getName]] ||
            [string match *_local_buffer [$inst getName]]} {
        set_dont_touch [$inst getName]
        incr kept
    }
}

# MACRO CLOCK PINS
# The macros leave the tree builder, which would put them on a separate macro tree
# that is clocked well before the registers. They are hung on the register tree's
# leaves afterwards.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
puts "clock_root: [llength $root_cells] cells at the root, $kept cells kept as placed, [llength $::macro_clock_pins] macro clock pins held back"

# CLOCK WIRES
# Clock wires are estimated as M5, where the tree is mostly routed, rather than with
# the platform's 51 ohm/um.
set_wire_rc -clock -layer M5
