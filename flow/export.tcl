read_db $::env(ODB)
write_def $::env(DEF)
if {[info exists ::env(NETLIST)]} {
    write_verilog $::env(NETLIST)
}
