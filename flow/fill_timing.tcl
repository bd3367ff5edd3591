source [file join [file dirname [info script]] setup.tcl]

read_corners
read_db $build_dir/final/$design.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# the scan data pin with sign-off's least hold slack, at the fast corner
set hold_pin {u_core.u_buffer_b.u_table.write_data_q[10]$_DFF_PP0_/SCD}

proc judge {label} {
    extract_parasitics -for_timing -ext_model_file $::platform_dir/rcx_patterns.rules
    puts "fill timing: $label"
    report_worst_slack -max -digits 3
    report_tns -digits 3
    report_checks -path_delay max -corner slow -group_path_count 3 -format end -digits 3
    report_worst_slack -min -digits 3
    puts "hold at the fast corner:"
    report_checks -path_delay min -corner fast -to [get_pins $::hold_pin] -format end -digits 3
}
judge "without fill"

# The metal fill lies in the GDS alone. As one grounded special net it bounds
# what the floating fill can add to each wire.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [odb::dbNet_create $block FILL]
$net setSpecial
$net setSigType GROUND
set wire [odb::dbSWire_create $net ROUTED]
set boxes [open $env(FLOW_FILL)]
set count 0
while {[gets $boxes line] >= 0} {
    lassign $line layer x0 y0 x1 y1
    odb::dbSBox_create $wire [$tech findLayer $layer] $x0 $y0 $x1 $y1 NONE
    incr count
}
close $boxes
if {$count == 0} {
    error "fill timing: no fill boxes read"
}
judge "with $count fill boxes grounded"
