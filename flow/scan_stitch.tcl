set block [ord::get_db_block]
set excluded $::env(SCAN_EXCLUDE)
set chain_count 16

proc excluded_name {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# CLOCK DOMAINS
# Each scan flop belongs to the tree of the scan mux that it is reached from, through
# buffers, inverters and clock gates. No chain may cross between the two trees.
set domain [dict create]
foreach {root kind} {u_core_scan_mux.u_clk_or core u_fab_scan_mux.u_clk_or fab} {
    set inst [$block findInst $root]
    if {$inst eq "NULL"} {
        error "scan_stitch.tcl: no clock mux $root"
    }
    set pending [list [[$inst findITerm Y] getNet]]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set sink [$iterm getInst]
            set master [[$sink getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "CLK"} {
                dict set domain [$sink getName] $kind
            } elseif {[regexp {^(BUF|HB|INV|CKINV|ICG)} $master]} {
                foreach out [$sink getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend pending [$out getNet]
                    }
                }
            }
        }
    }
}

# SCAN FLOPS
# Chains within the core tree run through the encap gate's flops, then the always-on
# ones, then the decap gate's, so that few shift paths cross between gated branches.
set groups [dict create]
set left_off 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master]} {
        if {[regexp {^(DFF|ASYNC_DFF|DHLx|DLLx)} $master]} {
            incr left_off
        }
        continue
    }
    set name [$inst getName]
    if {[excluded_name $name $excluded]} {
        incr left_off
        continue
    }
    if {![dict exists $domain $name]} {
        error "scan_stitch.tcl: $name is on neither clock tree"
    }
    set kind [dict get $domain $name]
    if {$kind eq "core"} {
        set clock_net [[$inst findITerm CLK] getNet]
        set driver [net_driver $clock_net]
        set branch 1
        while {$driver ne ""} {
            set gate [[$driver getInst] getName]
            if {$gate eq "u_enc_cg.u_icg"} {
                set branch 0
                break
            }
            if {$gate eq "u_dec_cg.u_icg"} {
                set branch 2
                break
            }
            if {![regexp {^(BUF|HB|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} break
            set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
        }
    } else {
        set branch 0
    }
    dict lappend groups $kind [list $branch $inst]
}

# CHAIN COUNTS
# The 16 chains are shared between the trees so that the longest chain is as short as
# it can be.
set core_count [llength [dict get $groups core]]
set fab_count [llength [dict get $groups fab]]
set best_length [expr {$core_count + $fab_count}]
for {set fab_chains 1} {$fab_chains < $chain_count} {incr fab_chains} {
    set core_chains [expr {$chain_count - $fab_chains}]
    set length [expr {max(($core_count + $core_chains - 1) / $core_chains, ($fab_count + $fab_chains - 1) / $fab_chains)}]
    if {$length < $best_length} {
        set best_length $length
        set best_fab $fab_chains
    }
}
set chains_of [dict create core [expr {$chain_count - $best_fab}] fab $best_fab]

# ORDER BY LOCATION
# Flops are ordered along a serpentine of horizontal bands about three flop pitches tall,
# alternating direction, and each tree's sequence is cut into chains of equal length.
proc serpentine {entries} {
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    foreach entry $entries {
        lassign [[lindex $entry 1] getLocation] x y
        set x0 [expr {min($x0, $x)}]
        set y0 [expr {min($y0, $y)}]
        set x1 [expr {max($x1, $x)}]
        set y1 [expr {max($y1, $y)}]
    }
    set pitch [expr {sqrt(double($x1 - $x0 + 1) * ($y1 - $y0 + 1) / [llength $entries])}]
    set band [expr {max(1, round(3 * $pitch))}]
    set keyed {}
    foreach entry $entries {
        lassign [[lindex $entry 1] getLocation] x y
        set row [expr {($y - $y0) / $band}]
        set along [expr {$row % 2 ? $x1 - $x : $x - $x0}]
        lappend keyed [list $row $along [lindex $entry 1]]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

set chains {}
foreach kind {core fab} {
    set sequence {}
    foreach branch {0 1 2} {
        set entries {}
        foreach entry [dict get $groups $kind] {
            if {[lindex $entry 0] == $branch} {
                lappend entries $entry
            }
        }
        if {[llength $entries]} {
            lappend sequence {*}[serpentine $entries]
        }
    }
    set count [dict get $chains_of $kind]
    set total [llength $sequence]
    for {set i 0} {$i < $count} {incr i} {
        set first [expr {$i * $total / $count}]
        set last [expr {($i + 1) * $total / $count - 1}]
        lappend chains [list $kind [lrange $sequence $first $last]]
    }
}

# CHAIN ENDS
# Each chain sits between the buffered scan_in pin and the input of its own scan_out
# gate. The gate's input is checked to come from the scan_in bit of the same index.
proc port_of {net direction} {
    for {set depth 0} {$depth < 8} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        if {$direction eq "in"} {
            set driver [net_driver $net]
            if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
                return ""
            }
            set net [[[$driver getInst] findITerm A] getNet]
        } else {
            set next ""
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                    set next [[[$iterm getInst] findITerm Y] getNet]
                }
            }
            if {$next eq ""} {
                return ""
            }
            set net $next
        }
    }
    return ""
}

proc output_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

set gates [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^u_scan_out_gate\.g_chain\\?\[(\d+)\\?\]\.u_gate$} [$inst getName] -> index]} {
        dict set gates $index $inst
    }
}
if {[dict size $gates] != $chain_count} {
    error "scan_stitch.tcl: [dict size $gates] scan_out gates found, $chain_count expected"
}

# STITCH
set rows {}
for {set index 0} {$index < $chain_count} {incr index} {
    lassign [lindex $chains $index] kind flops
    set gate [dict get $gates $index]
    set gate_input [$gate findITerm A]
    set net [$gate_input getNet]
    set source [port_of $net in]
    set sink [port_of [[$gate findITerm Y] getNet] out]
    if {$source ne "scan_in\[$index\]" || $sink ne "scan_out\[$index\]"} {
        error "scan_stitch.tcl: gate $index joins '$source' to '$sink'"
    }
    foreach flop $flops {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set net [output_net $block $flop QN]
    }
    $gate_input disconnect
    $gate_input connect $net

    set last [[lindex $flops end] getName]
    if {[string match *sync_meta_q* $last]} {
        error "scan_stitch.tcl: chain $index ends on the synchronizer stage $last"
    }
    # Every flop passes its scan input on inverted at QN, so a chain of odd length
    # inverts the data.
    set length [llength $flops]
    lappend rows [list $index $kind $length [expr {$length % 2}] [[lindex $flops 0] getName] $last]
}

# REPORTS
set report [open $::env(SCAN_CHAIN_REPORT) w]
puts $report [format "%-5s %-6s %6s %-7s %s" chain tree length inverts "first flop / last flop"]
foreach row $rows {
    lassign $row index kind length inverts first last
    puts $report [format "%-5d %-6s %6d %-7s %s" $index $kind $length [expr {$inverts ? "yes" : "no"}] $first]
    puts $report [format "%-26s %s" "" $last]
}
puts $report [format "%d scan flops on %d chains (%d core, %d fab), %d flops left off" \
    [expr {$core_count + $fab_count}] $chain_count [dict get $chains_of core] $best_fab $left_off]
close $report

set table [open $::env(SCAN_CHAIN_TABLE) w]
puts $table "chain\ttree\tlength\tinverts\tfirst\tlast"
foreach row $rows {
    puts $table [join $row "\t"]
}
close $table
puts "scan_stitch: [expr {$core_count + $fab_count}] flops on $chain_count chains, longest $best_length"
