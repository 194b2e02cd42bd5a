set block [ord::get_db_block]
set db [ord::get_db]
set excluded $::env(SCAN_EXCLUDE)
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_swap.tcl: no net scan_en"
}

# SWAP
# Plain flops become SDFH scan flops of the same drive and threshold. Each scan input
# is tied back to its own flop's output until the chains are stitched by location
# after global placement. Synchronizers and clock mux flops stay plain.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} continue
    set name [$inst getName]
    set skip 0
    foreach pattern $excluded {
        if {[string match $pattern $name]} {
            set skip 1
            break
        }
    }
    if {$skip} {
        incr kept
        continue
    }

    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    if {[dict get $nets QN] ne "NULL"} {
        [$scan findITerm SI] connect [dict get $nets QN]
    }
    incr swapped
}
global_connect
puts "scan_swap: $swapped flops swapped, $kept kept"
