# rows
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $corner_size -height $corner_size
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
    -offset [expr {$seal_ring_offset + $bond_pad_size}]

# pads, each edge centred on its row
foreach edge {north south east west} {
    set row IO_[string toupper $edge]
    set position [expr {round(($die_size - [pad_row_length $edge]) / 2.0)}]
    foreach pad $pad_order($edge) {
        set spaced [expr {$pad in $spaced_pads}]
        if {$spaced} {
            set position [expr {$position + $pad_spacer_width}]
        }
        place_pad -row $row -location $position [pad_instance $edge $pad]
        set position [expr {$position + $pad_width}]
        if {$spaced} {
            set position [expr {$position + $pad_spacer_width}]
        }
    }
}

# corners and fill
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_SOUTH IO_EAST IO_WEST} {
    place_io_fill -row $row {*}$pad_fillers
}

# ring supplies joined by abutment onto the chip's supply nets
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
connect_by_abutment

# bond pads and terminals
place_bondpad -bond $bond_pad_master -offset $bond_pad_shift u_pad_*
place_io_terminals u_pad_*/pad
remove_io_rows
