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
