source [file join [file dirname [info script]] settings.tcl]

foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(FLOW_DEF)

# cells and macros inside the pad ring, the supply grid left out
set die_height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
save_image -resolution [expr {$die_height / 1200.0}] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(FLOW_IMAGE)
