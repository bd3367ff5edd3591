source [file join [file dirname [info script]] settings.tcl]

foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(ECO_PICTURE_DEF)
set block [ord::get_db_block]
set unit [ord::dbu_to_microns 1]

# the area around the new cells, taken from the ECO layout and kept for the
# picture of release 1.0
set area_file $::env(ECO_PICTURE_AREA)
if {![file exists $area_file]} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {[string match pilot_eco* [$inst getName]]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[llength $boxes] == 0} {
        error "picture: no new cells in $::env(ECO_PICTURE_DEF)"
    }
    set margin [expr {int(25.0 / $unit)}]
    set x0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - $margin}]
    set y0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - $margin}]
    set x1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + $margin}]
    set y1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + $margin}]
    set file [open $area_file w]
    puts $file [list [expr {$x0 * $unit}] [expr {$y0 * $unit}] [expr {$x1 * $unit}] [expr {$y1 * $unit}]]
    close $file
}
set file [open $area_file]
set area [string trim [read $file]]
close $file
puts "picture: area $area"

# new cells highlighted, supply grid left out
select -type Inst -name {pilot_eco.*} -highlight 0
select -type Inst -name {u_core.u_registers.sticky.[56].*} -highlight 0
select -type Inst -name {u_core.u_registers.irq_enable.[56].*} -highlight 0
save_image -area $area -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(ECO_PICTURE)
