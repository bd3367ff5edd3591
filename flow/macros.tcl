source [file join [file dirname [info script]] setup.tcl]

load_stage floorplan 0

set block [ord::get_db_block]
set unit [ord::dbu_to_microns 1]
lassign [core_box] core_left core_bottom core_right core_top

proc macro_of {head name} {
    set inst [[ord::get_db_block] findInst u_core.u_buffer_$head.$name.u_macro]
    if {$inst eq "NULL"} {
        error "macros: no macro u_core.u_buffer_$head.$name.u_macro"
    }
    return $inst
}

proc strip_width {head names} {
    set width [expr {($::macro_gap) * ([llength $names] - 1)}]
    foreach name $names {
        set width [expr {$width + [[[macro_of $head $name] getMaster] getWidth] * $::unit}]
    }
    return $width
}

proc strip_left {width} {
    lassign [core_box] left bottom right top
    switch $::strip_align {
        west { set x $left }
        east { set x [expr {$right - $width - $::site_width}] }
        default { set x [expr {($left + $right - $width) / 2.0}] }
    }
    return [expr {$left + floor(($x - $left) / $::site_width) * $::site_width}]
}

proc place_strip {head names y orientation} {
    set x [strip_left [strip_width $head $names]]
    foreach name $names {
        set inst [macro_of $head $name]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        $inst setPlacementStatus FIRM
        set x [expr {$x + [[$inst getMaster] getWidth] * $::unit + $::macro_gap}]
    }
}

# strip heights, pin edges on row boundaries
set macro_height [expr {[[[macro_of a u_track_0] getMaster] getHeight] * $unit}]
set channel [expr {round($wrapper_channel / $row_height) * $row_height}]

# head A in the north half, outer pins facing the pad ring, inner pins facing the centre
set north_outer_pins [expr {$core_top - $channel}]
set north_outer_y [expr {$north_outer_pins - $macro_height}]
set north_inner_y [expr {$north_outer_y - $strip_gap - $macro_height}]
place_strip a $outer_strip $north_outer_y MX
place_strip a $inner_strip $north_inner_y R0

# head B mirrors head A about the core's horizontal centre line
set south_outer_y [expr {$core_bottom + $channel}]
set south_inner_y [expr {$south_outer_y + $macro_height + $strip_gap}]
place_strip b $outer_strip $south_outer_y R0
place_strip b $inner_strip $south_inner_y MX

# halos
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width $row_min_width

# channel mouths stay free for the wires into the wrapper channels
set outer_left [strip_left [strip_width a $outer_strip]]
set outer_right [expr {$outer_left + [strip_width a $outer_strip]}]
set mouths [list \
    [expr {max($core_left, $outer_left - $macro_halo_x - $mouth_length)}] [expr {$outer_left - $macro_halo_x}] \
    [expr {$outer_right + $macro_halo_x}] [expr {min($core_right, $outer_right + $macro_halo_x + $mouth_length)}]]
foreach {channel_bottom channel_top} [list $north_outer_pins $core_top $core_bottom $south_outer_y] {
    foreach {mouth_left mouth_right} $mouths {
        if {$mouth_right - $mouth_left >= $site_width} {
            create_blockage -soft -region [list $mouth_left $channel_bottom $mouth_right $channel_top]
        }
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        puts [format "macros: %s %s at (%.2f, %.2f)" [$inst getName] [$inst getOrient] \
            [expr {[$box xMin] * $unit}] [expr {[$box yMin] * $unit}]]
    }
}

save_stage macros
