source [file join [file dirname [info script]] settings.tcl]

set build_dir $::env(FLOW_BUILD)
set_thread_count $thread_count

proc read_libraries {} {
    foreach liberty $::liberty_files {
        read_liberty $liberty
    }
}

proc load_stage {stage {timing 1}} {
    read_libraries
    read_db $::build_dir/$stage/$::design.odb
    if {$timing} {
        read_sdc $::env(FLOW_SDC)
        source $::platform_dir/setRC.tcl
    }
}

proc save_stage {stage} {
    file mkdir $::build_dir/$stage
    write_db $::build_dir/$stage/$::design.odb
}

proc core_box {} {
    set core [[ord::get_db_block] getCoreArea]
    set unit [ord::dbu_to_microns 1]
    return [list [expr {[$core xMin] * $unit}] [expr {[$core yMin] * $unit}] \
        [expr {[$core xMax] * $unit}] [expr {[$core yMax] * $unit}]]
}

proc pad_instance {edge pad} {
    if {$pad in $::supply_pads} {
        return u_pad_${edge}_$pad
    }
    return u_pad_$pad
}

proc pad_row_length {edge} {
    set length 0.0
    foreach pad $::pad_order($edge) {
        set length [expr {$length + $::pad_width}]
        if {$pad in $::spaced_pads} {
            set length [expr {$length + 2 * $::pad_spacer_width}]
        }
    }
    return $length
}

proc read_corners {} {
    define_corners slow fast
    foreach liberty $::liberty_files {
        read_liberty -corner slow $liberty
    }
    foreach liberty $::fast_liberty_files {
        read_liberty -corner fast $liberty
    }
}

proc report_timing_summary {label} {
    foreach corner {slow fast} {
        foreach {kind check} {setup -max_delay hold -min_delay} {
            puts "timing: $label, $kind at the $corner corner"
            report_check_types $check -corner $corner -format slack_only
        }
    }
    report_tns -max
    report_tns -min
}

# clock pins of the registers that drive a macro's inputs on one clock pin,
# and for A_CLK also of those that capture its read data
proc wrapper_flops {macro clock_pin} {
    set inputs {}
    foreach pin [get_pins $macro/A_*] {
        set name [get_property $pin lib_pin_name]
        if {[get_property $pin direction] ne "input" || $name in {A_CLK A_BIST_CLK}} {
            continue
        }
        if {[string match A_BIST_* $name] == ($clock_pin eq "A_BIST_CLK")} {
            lappend inputs $pin
        }
    }
    set flops {}
    foreach pin [get_fanin -to $inputs -startpoints_only] {
        if {[get_property $pin direction] eq "input"} {
            lappend flops $pin
        }
    }
    if {$clock_pin eq "A_CLK"} {
        foreach pin [get_fanout -from [get_pins $macro/A_DOUT*] -endpoints_only] {
            lappend flops [get_pins [get_full_name [get_cells -of_objects $pin]]/CLK]
        }
    }
    return $flops
}
