source [file join [file dirname [info script]] setup.tcl]

# netlist
foreach lef $lef_files {
    read_lef $lef
}
read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $design

# cell and macro area, flops counted at their scan size
set db [ord::get_db]
set block [ord::get_db_block]
set unit [ord::dbu_to_microns 1]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[info exists scan_twin($name)]} {
        set master [$db findMaster $scan_twin($name)]
    }
    set area [expr {[$master getWidth] * [$master getHeight] * $unit * $unit}]
    switch [$master getType] {
        CORE { set cell_area [expr {$cell_area + $area}] }
        BLOCK { set macro_area [expr {$macro_area + $area}] }
    }
}

# die from the longest pad row or from the utilization, whichever is larger
set ring_depth [expr {$seal_ring_offset + $bond_pad_size + $pad_depth}]
set longest_row 0.0
foreach edge {north south east west} {
    set longest_row [expr {max($longest_row, [pad_row_length $edge])}]
}
set die_for_pads [expr {2 * ($ring_depth - $pad_depth + $corner_size) + $longest_row}]
set core_for_area [expr {sqrt(($cell_area + $macro_area) / $target_utilization)}]
set die_for_area [expr {$core_for_area + 2 * ($ring_depth + $core_margin)}]
set die_size [expr {ceil(max($die_for_pads, $die_for_area))}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, die %.0f um (pads %.0f, utilization %.0f)" \
    $cell_area $macro_area $die_size $die_for_pads $die_for_area]

# core on the site and track grid
set core_low_x [expr {ceil(($ring_depth + $core_margin) / $site_width) * $site_width}]
set core_low_y [expr {ceil(($ring_depth + $core_margin) / $row_height) * $row_height}]
set core_rows [expr {int(($die_size - 2 * $core_low_y) / $row_height)}]
set core_sites [expr {int(($die_size - 2 * $core_low_x) / $site_width)}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_size $die_size] \
    -core_area [list $core_low_x $core_low_y \
        [expr {$core_low_x + $core_sites * $site_width}] \
        [expr {$core_low_y + $core_rows * $row_height}]]

# tracks
foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

source [file join [file dirname [info script]] pads.tcl]

save_stage floorplan
