source [file join [file dirname [info script]] setup.tcl]

read_corners
read_db $build_dir/test_hold/$design.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
file mkdir $build_dir/route

# global route
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach layer [array names routing_adjustment] {
    set_global_routing_layer_adjustment $layer $routing_adjustment($layer)
}
global_route -congestion_report_file $build_dir/route/congestion.rpt \
    -guide_file $build_dir/route/guides.txt -verbose

estimate_parasitics -global_routing
report_timing_summary global_route

# repair on global routes
repair_design -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# antennas
global_route -start_incremental
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
global_route -end_incremental
check_antennas

estimate_parasitics -global_routing
report_timing_summary repaired

# filler cells only, since the kit's decap cells break M1.b
filler_placement $filler_cells
check_placement

# detailed route
set_thread_count $route_thread_count
detailed_route -output_drc $build_dir/route/drc.rpt -droute_end_iter $route_iterations \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]
set_thread_count $thread_count
check_antennas -report_file $build_dir/route/antenna.rpt

save_stage route
write_def $build_dir/route/$design.def
