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
# Each scan input reaches its chain's first flop straight from the pad, and
# hold in shift missed by up to 0.12 ns routed, so a rising-edge head gets a
# delay cell, about 0.6 ns at the slow corner, and the hop is kept from
# repair, which padded it by far more. Two small buffers, about 0.2 ns, left
# the hop 0.04 ns short at the slow corner at 165 MHz. The functional bound
# on these hops is the afe_clk period, so the delay costs no functional
# setup.
foreach input $scan_inputs {
    set net [get_nets -of_objects [get_pins u_pad_$input/p2c]]
    foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin lib_pin_name] ne "SCD"} {
            continue
        }
        set slack [get_property $pin slack_min]
        if {$slack eq "" || $slack > $scan_input_hold_margin} {
            continue
        }
        puts "test hold: [llength $scan_input_delay_cells] buffers ahead of [get_full_name $pin] (hold slack $slack)"
        set delays {}
        foreach cell $scan_input_delay_cells {
            lappend delays [insert_buffer -buffer_cell $cell -load_pins $pin \
                -buffer_name scan_input_delay -net_name scan_input_delay]
        }
        set_dont_touch $net
        foreach delay $delays {
            set_dont_touch $delay
            set_dont_touch [get_nets -of_objects [get_pins [get_full_name $delay]/X]]
        }
    }
}

repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_timing_summary test_mode_repaired

save_stage test_hold
