# FIRST DROP CHECK
# The platform gives M8 and M9 no resistance, so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-4
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-4

# Bumps of 16 um on a 25 um grid, VDD and VSS alternating, and the macro power that
# the specification assumes.
set_pdnsim_source_settings -bump_dx 25 -bump_dy 25 -bump_size 16 -bump_interval 2
foreach {pattern watts} {
    */fakeram_256x128 0.005
    */fakeram7_64x256 0.006
    */fakeregfile_128x64 0.003
} {
    foreach inst [get_cells -hierarchical * -filter "ref_name == [file tail $pattern]"] {
        set_pdnsim_inst_power -inst [get_full_name $inst] -power $watts
    }
}

foreach net {VDD VSS} {
    analyze_power_grid -net $net -source_type BUMPS \
        -voltage_file $::env(REPORTS_DIR)/3_5_ir_$net.csv
}
