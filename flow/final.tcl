source [file join [file dirname [info script]] setup.tcl]

read_corners
# the repaired layout, or the wiring of a metal-only change
set start [expr {[info exists ::env(FLOW_FINAL_FROM)] ? $::env(FLOW_FINAL_FROM) : "capture_repair"}]
read_db $build_dir/$start/$design.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

global_connect
check_placement

# Each pad terminal comes with a pin on the pad cell and one on its bond pad,
# and the router's checker refuses a terminal with two pins. The bond pad's
# pin, where the wire lands, is kept.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set kept ""
    set kept_area -1.0
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        set area [expr {double([$box getDX]) * [$box getDY]}]
        if {$area > $kept_area} {
            set kept $pin
            set kept_area $area
        }
    }
    foreach pin [$bterm getBPins] {
        if {$pin ne $kept} {
            odb::dbBPin_destroy $pin
        }
    }
}
check_antennas

# Extraction drops the router's patches, so the layout is written first.
save_stage final
write_def $build_dir/final/$design.def

# The extractor takes each pad net for an open wire between pad and bond pad
# and gives it about 1.8 pF, so the figures at the ports are sign-off's.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_timing_summary routed
report_clock_latency -corner slow
report_clock_latency -corner fast
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# seal ring, fill and gds
set die [ord::dbu_to_microns [[$block getDieArea] dx]]
set ::env(PDK) ihp-sg13g2
set ::env(KLAYOUT_PATH) $kit_klayout
exec klayout -n sg13g2 -zz -r $kit_klayout/tech/scripts/sealring.py \
    -rd width=$die -rd height=$die -rd output=$build_dir/final/sealring.gds >@ stdout 2>@ stderr
set fill_options {}
if {[info exists ::env(FLOW_FILL_FROM)]} {
    set fill_options [list --fill-from $::env(FLOW_FILL_FROM) --fill-layers $::env(FLOW_FILL_LAYERS)]
}
exec $::env(PYTHON_EXE) [file join [file dirname [info script]] gds.py] \
    --def $build_dir/final/$design.def --top $design --lef {*}$lef_files --gds {*}$gds_files \
    --map $layer_map --seal $build_dir/final/sealring.gds --seal-offset $seal_ring_offset \
    {*}$fill_options --out $build_dir/final/$design.gds >@ stdout 2>@ stderr
