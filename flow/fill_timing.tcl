source [file join [file dirname [info script]] setup.tcl]

# the slow corner alone, as sign-off times one corner at a time
read_libraries
read_db $build_dir/final/$design.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# the endpoint of sign-off's worst setup path in this mode
set end $::env(FLOW_FILL_ENDPOINT)
set end_object [get_pins -quiet $end]
if {[llength $end_object] == 0} {
    set end_object [get_ports -quiet $end]
}
if {[llength $end_object] != 1} {
    error "fill timing: no pin or port $end"
}

proc judge {label} {
    extract_parasitics -for_timing -ext_model_file $::platform_dir/rcx_patterns.rules
    puts [format "fill timing: %s: endpoint slack %.4f, worst slack %.4f" $label \
        [get_property $::end_object slack_max] [worst_slack -max]]
    report_checks -path_delay max -group_path_count 3 -format end -digits 3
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
