source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] stitch.tcl]

load_stage pdn

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach layer [array names routing_adjustment] {
    set_global_routing_layer_adjustment $layer $routing_adjustment($layer)
}

# a first spread gives the flops their places for the chain order
global_placement -density $place_density
stitch_chains

# timing-driven placement with the chains in
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage place
write_def $build_dir/place/$design.def
# the netlist for the equivalence proof, without the cells that only the layout has
set layout_only {}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[$cell getType] in {PAD_SPACER CORNER COVER COVER_BUMP}} {
            lappend layout_only [$cell getName]
        }
    }
}
write_verilog -remove_cells $layout_only $build_dir/place/$design.v
