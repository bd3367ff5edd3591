# Delay from rst_n falling to each output at its reset value, and to each
# register's reset pin, at one corner on the routed layout with sign-off's
# extracted wiring, into the board load of the constraints. No clock is
# defined, so every path from rst_n is read as an unconstrained path through
# the registers' asynchronous clear arcs, which OpenROAD follows when told to.
source [file join [file dirname [info script]] setup.tcl]
sta::set_preset_clr_arcs_enabled 1

set corner $::env(RESET_CORNER)
foreach liberty $::env(RESET_LIBERTY) {
    read_liberty $liberty
}
foreach lef $lef_files {
    read_lef $lef
}
read_def $build_dir/final/$design.def
read_spef $::env(RESET_SPEF)
source constraints/common.sdc
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_input_delay 0.0 [get_ports rst_n]

proc latest_fall {to} {
    set paths [find_timing_paths -unconstrained -fall_from [get_ports rst_n] -to $to -path_delay max]
    if {[llength $paths] == 0} {
        return ""
    }
    return [sta::format_time [[lindex $paths 0] data_arrival_time] 3]
}

set table [open $::env(RESET_TABLE) w]
puts $table "kind\tname\tdelay_ns"
set outputs 0
foreach port {fmt_valid fmt_block_start servo_frame servo_data spi_miso irq bist_done bist_fail} {
    set delay [latest_fall [get_ports $port]]
    if {$delay eq ""} {
        puts "reset bound: FAIL no path from rst_n falling to $port"
        exit 1
    }
    puts $table "output\t$port\t$delay"
    report_checks -unconstrained -fall_from [get_ports rst_n] -to [get_ports $port] -path_delay max -fields {net fanout} -digits 3
    incr outputs
}

# every register reset pin that rst_n reaches
set pins [get_pins -hierarchical */RESET_B]
set paths [find_timing_paths -unconstrained -fall_from [get_ports rst_n] -to $pins -path_delay max \
    -group_path_count [llength $pins] -endpoint_path_count 1]
set worst 0.0
set worst_pin ""
foreach path $paths {
    set delay [sta::format_time [$path data_arrival_time] 3]
    if {$delay > $worst} {
        set worst $delay
        set worst_pin [get_full_name [get_property $path endpoint]]
    }
}
set reached [llength $paths]
set worst [format %.3f $worst]
puts $table "register\t$worst_pin\t$worst"
close $table
puts "reset bound: corner $corner, $outputs outputs, $reached of [llength $pins] reset pins reached, latest reset pin $worst ns ($worst_pin)"
