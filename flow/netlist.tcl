source [file join [file dirname [info script]] setup.tcl]

load_stage spares 0

# bond pads carry no logic and have no simulation model
file mkdir $build_dir/scansim
write_verilog -remove_cells [list $bond_pad_master] $build_dir/scansim/$design.v
