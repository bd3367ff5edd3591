source [file join [file dirname [info script]] setup.tcl]

# the routed base's netlist, without fillers and bond pads, for the patch script
read_db $::env(ECO_START)
file mkdir $build_dir/plan
write_verilog -remove_cells [list $bond_pad_master {*}$filler_cells] $build_dir/plan/start.v
