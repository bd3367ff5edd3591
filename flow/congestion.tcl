source [file join [file dirname [info script]] setup.tcl]

load_stage place

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach layer [array names routing_adjustment] {
    set_global_routing_layer_adjustment $layer $routing_adjustment($layer)
}
file mkdir $build_dir/congestion
global_route -allow_congestion -congestion_report_file $build_dir/congestion/congestion.rpt -verbose
