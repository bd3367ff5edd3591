source [file join [file dirname [info script]] setup.tcl]

# the functional constraints by default; the test stage sets its own
if {![info exists repair_stage]} {
    set repair_from route
    set repair_stage repair
    set repair_sdc $::env(FLOW_SDC)
    set repair_setup 1
}

read_corners
read_db $build_dir/$repair_from/$design.odb
set ::clock_tree_built 1
read_sdc $repair_sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach layer [array names routing_adjustment] {
    set_global_routing_layer_adjustment $layer $routing_adjustment($layer)
}
file mkdir $build_dir/$repair_stage

# Repair on the global routes leaves a few paths short once the detailed
# wires are extracted, mostly a small gate that drives a long net. They are
# mended here on the extracted wiring, and only the nets that the repair
# touched are routed again.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_timing_summary routed

remove_fillers
global_route -start_incremental
if {$repair_setup} {
    repair_design -cap_margin $cap_margin
    repair_timing -setup -setup_margin $setup_margin -few_cells
}
repair_timing -hold -hold_margin $hold_margin -few_cells
detailed_placement
check_placement
global_route -end_incremental

filler_placement $filler_cells
check_placement

set_thread_count $route_thread_count
detailed_route -output_drc $build_dir/$repair_stage/drc.rpt -droute_end_iter $route_iterations \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]
set_thread_count $thread_count
check_antennas -report_file $build_dir/$repair_stage/antenna.rpt

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_timing_summary repaired

save_stage $repair_stage
write_def $build_dir/$repair_stage/$design.def
