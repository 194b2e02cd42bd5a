set square_dir [file dirname [info script]]
source $square_dir/../scan_stitch.tcl
source $square_dir/spares.tcl
