source [file join [file dirname [info script]] setup.tcl]

# The functional constraints cut hold from the sample pins and between the
# clock domains, while in test mode every flop is on core_clk and the tester
# drives the pins 1.5 ns after the edge. Hold is repaired here once more with
# the shift constraints, which time the scan input pins, the chain hops across
# the former domains and the test clock paths. Capture has the same paths
# between flops and no timed pins.
read_corners
read_db $build_dir/cts/$design.odb
set ::clock_tree_built 1
read_sdc $test_sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

estimate_parasitics -placement
report_timing_summary test_mode
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_timing_summary test_mode_repaired

save_stage test_hold
