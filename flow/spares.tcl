source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] spare_settings.tcl]
source [file join [file dirname [info script]] stitch.tcl]

load_stage place

set block [ord::get_db_block]
set db [ord::get_db]
set unit [ord::dbu_to_microns 1]
lassign [core_box] core_left core_bottom core_right core_top

proc box_microns {inst} {
    set box [$inst getBBox]
    return [list [expr {[$box xMin] * $::unit}] [expr {[$box yMin] * $::unit}] \
        [expr {[$box xMax] * $::unit}] [expr {[$box yMax] * $::unit}]]
}

proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

proc keepout_at {x y} {
    foreach box $::keepouts {
        if {[inside $x $y $box]} {
            return $box
        }
    }
    return ""
}

# macros with their halos, and the outer strips
set keepouts {}
array set outer {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    lassign [box_microns $inst] x0 y0 x1 y1
    lappend keepouts [list [expr {$x0 - $macro_halo_x}] [expr {$y0 - $macro_halo_y}] \
        [expr {$x1 + $macro_halo_x}] [expr {$y1 + $macro_halo_y}]]
    foreach name $outer_strip {
        if {[regexp "^u_core\\.u_buffer_(\[ab\])\\.$name\\.u_macro\$" [$inst getName] -> head]} {
            lappend outer($head) [list $x0 $y0 $x1 $y1]
        }
    }
}
if {[llength $keepouts] == 0 || [array size outer] != 2} {
    error "spares: no macros or no outer strips in the placed design"
}

# wrapper channels, from the west end of each outer strip to the core's east
# edge, and between the strip's halo and the core edge
set channels {}
set middle [expr {($core_bottom + $core_top) / 2.0}]
foreach head [lsort [array names outer]] {
    set west $core_right
    set low $core_top
    set high $core_bottom
    foreach box $outer($head) {
        lassign $box x0 y0 x1 y1
        set west [expr {min($west, $x0)}]
        set low [expr {min($low, $y0)}]
        set high [expr {max($high, $y1)}]
    }
    set west [expr {$west - $macro_halo_x}]
    if {$low > $middle} {
        lappend channels [list $west [expr {$high + $macro_halo_y}] $core_right $core_top]
    } else {
        lappend channels [list $west $core_bottom $core_right [expr {$low - $macro_halo_y}]]
    }
}

proc in_channel {x y} {
    foreach box $::channels {
        if {[inside $x $y $box]} {
            return 1
        }
    }
    return 0
}

# A channel gets its own row of groups at half its depth. A group there
# reaches along the channel as far as the pitch less half the depth.
set targets {}
foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    set spacing [expr {2 * $spare_pitch - ($y1 - $y0)}]
    set count [expr {int(ceil(($x1 - $x0) / $spacing))}]
    for {set index 0} {$index < $count} {incr index} {
        lappend targets [list [expr {$x0 + ($index + 0.5) * ($x1 - $x0) / $count}] [expr {($y0 + $y1) / 2.0}]]
    }
}
set channel_groups [llength $targets]

# free row area in bins, the placed cells taken off
proc bin_of {x y} {
    return [expr {int(($x - $::core_left) / $::spare_bin)}],[expr {int(($y - $::core_bottom) / $::spare_bin)}]
}
set bin_columns [expr {int(ceil(($core_right - $core_left) / $spare_bin))}]
array set free {}
foreach row [$block getRows] {
    lassign [box_microns $row] x0 y0 x1 y1
    set j [lindex [split [bin_of $x0 [expr {($y0 + $y1) / 2.0}]] ,] 1]
    for {set i [expr {int(($x0 - $core_left) / $spare_bin)}]} {$i < $bin_columns} {incr i} {
        set left [expr {max($x0, $core_left + $i * $spare_bin)}]
        set right [expr {min($x1, $core_left + ($i + 1) * $spare_bin)}]
        if {$right <= $left} {
            break
        }
        if {![info exists free($i,$j)]} {
            set free($i,$j) 0.0
        }
        set free($i,$j) [expr {$free($i,$j) + ($right - $left) * ($y1 - $y0)}]
    }
}
set held {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} {
        continue
    }
    lassign [box_microns $inst] x0 y0 x1 y1
    set key [bin_of [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
    if {[info exists free($key)]} {
        set free($key) [expr {$free($key) - ($x1 - $x0) * ($y1 - $y0)}]
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend held $inst
    }
}

# Routed distance in bins from the nearest target, over the bins that hold
# rows, so that it goes around the strips. A new target only lowers it.
proc spread_from {targets} {
    set queue {}
    foreach target $targets {
        set key [bin_of {*}$target]
        if {[info exists ::free($key)] && (![info exists ::hops($key)] || $::hops($key) > 0)} {
            set ::hops($key) 0
            lappend queue $key
        }
    }
    for {set head 0} {$head < [llength $queue]} {incr head} {
        set key [lindex $queue $head]
        lassign [split $key ,] i j
        set next [expr {$::hops($key) + 1}]
        foreach neighbour [list [expr {$i + 1}],$j [expr {$i - 1}],$j $i,[expr {$j + 1}] $i,[expr {$j - 1}]] {
            if {[info exists ::free($neighbour)] && (![info exists ::hops($neighbour)] || $::hops($neighbour) > $next)} {
                set ::hops($neighbour) $next
                lappend queue $neighbour
            }
        }
    }
}

# The rest of the core gets a diamond lattice: rows a pitch apart, each with
# a point every two pitches and shifted by one pitch from the rows beside it,
# so that every point of the plane is within one pitch of a lattice point.
# A point on a macro or its halo moves up or down to the nearer free edge,
# past strips that stand back to back, unless it lands in a channel or near
# another point.
proc free_along {x y step} {
    while {[set box [keepout_at $x $y]] ne ""} {
        lassign $box x0 y0 x1 y1
        set y [expr {$step < 0 ? $y0 + $step : $y1 + $step}]
    }
    if {$y < $::core_bottom || $y > $::core_top || [in_channel $x $y]} {
        return ""
    }
    return $y
}

proc lattice {shift_x shift_y} {
    set pitch $::spare_pitch
    set points {}
    set moved {}
    for {set y [expr {$::core_bottom + $shift_y - $pitch}]} {$y < $::core_top} {set y [expr {$y + $pitch}]} {
        set row [expr {int(round(($y - $::core_bottom - $shift_y) / $pitch))}]
        set first [expr {$::core_left + $shift_x + (($row % 2) - 2) * $pitch}]
        for {set x $first} {$x < $::core_right} {set x [expr {$x + 2 * $pitch}]} {
            if {$x < $::core_left || $y < $::core_bottom || [in_channel $x $y]} {
                continue
            }
            if {[keepout_at $x $y] eq ""} {
                lappend points [list $x $y]
                continue
            }
            set best ""
            foreach step [list [expr {-$::row_height}] $::row_height] {
                set clear [free_along $x $y $step]
                if {$clear ne "" && ($best eq "" || abs($clear - $y) < abs($best - $y))} {
                    set best $clear
                }
            }
            if {$best ne ""} {
                lappend moved [list $x $best]
            }
        }
    }
    foreach point $moved {
        lassign $point x y
        set near 0
        foreach other $points {
            lassign $other ox oy
            set near [expr {$near || abs($ox - $x) + abs($oy - $y) < $pitch / 2.0}]
        }
        if {!$near} {
            lappend points $point
        }
    }
    return $points
}

# Holes that the lattice leaves at the core edges, beside the strips and at
# the channel mouths get a group at their farthest bin, until every row is
# within the cover.
proc fill_holes {targets} {
    array unset ::hops
    spread_from $targets
    set limit [expr {int(floor($::spare_cover / $::spare_bin))}]
    set added {}
    while 1 {
        set farthest ""
        set most $limit
        foreach key $::bins {
            set distance [expr {[info exists ::hops($key)] ? $::hops($key) : 1 << 30}]
            if {$distance > $most} {
                set farthest $key
                set most $distance
            }
        }
        if {$farthest eq ""} {
            return $added
        }
        lassign [split $farthest ,] i j
        set target [list [expr {$::core_left + ($i + 0.5) * $::spare_bin}] [expr {$::core_bottom + ($j + 0.5) * $::spare_bin}]]
        lappend added $target
        spread_from [list $target]
    }
}

# the lattice's phase that needs the fewest groups
set bins [lsort -dictionary [array names free]]
set best ""
for {set step_x 0} {$step_x < $spare_phases} {incr step_x} {
    for {set step_y 0} {$step_y < $spare_phases} {incr step_y} {
        set points [lattice [expr {$step_x * 2 * $spare_pitch / $spare_phases}] [expr {$step_y * $spare_pitch / $spare_phases}]]
        set holes [fill_holes [concat $targets $points]]
        set count [expr {[llength $points] + [llength $holes]}]
        if {$best eq "" || $count < [lindex $best 0]} {
            set best [list $count $points $holes]
        }
    }
}
lassign $best count points holes
set targets [concat $targets $points $holes]
puts [format "spares: %d groups, %d in the wrapper channels, %d on a lattice at a pitch of %.1f um, %d in its holes" \
    [llength $targets] $channel_groups [llength $points] $spare_pitch [llength $holes]]

# each group goes to the nearest bin that holds it
set group_area 0.0
foreach {kind cell count} $spare_mix {
    set master [$db findMaster $cell]
    set group_area [expr {$group_area + $count * [$master getWidth] * [$master getHeight] * $unit * $unit}]
}
foreach {kind cell pin count} $spare_ties {
    set master [$db findMaster $cell]
    set group_area [expr {$group_area + $count * [$master getWidth] * [$master getHeight] * $unit * $unit}]
}

# free area of the bins around a bin, about a group wide each way
proc room {i j} {
    set area 0.0
    set reach [expr {int(round($::spare_group_width / $::spare_bin / 2.0))}]
    for {set di -$reach} {$di <= $reach} {incr di} {
        for {set dj -$reach} {$dj <= $reach} {incr dj} {
            set key [expr {$i + $di}],[expr {$j + $dj}]
            if {![info exists ::free($key)]} {
                return 0.0
            }
            set area [expr {$area + $::free($key)}]
        }
    }
    return $area
}

proc nearest_room {x y} {
    lassign [split [bin_of $x $y] ,] i0 j0
    set reach [expr {int(ceil($::spare_search / $::spare_bin))}]
    for {set ring 0} {$ring <= $reach} {incr ring} {
        set best ""
        set best_room 0.0
        for {set i [expr {$i0 - $ring}]} {$i <= $i0 + $ring} {incr i} {
            set rest [expr {$ring - abs($i - $i0)}]
            foreach j [lsort -unique [list [expr {$j0 - $rest}] [expr {$j0 + $rest}]]] {
                set area [room $i $j]
                if {$area >= $::group_area && $area > $best_room} {
                    set best [list $i $j]
                    set best_room $area
                }
            }
        }
        if {$best ne ""} {
            lassign $best i j
            set ::free($i,$j) [expr {$::free($i,$j) - $::group_area}]
            return [list [expr {$::core_left + ($i + 0.5) * $::spare_bin}] [expr {$::core_bottom + ($j + 0.5) * $::spare_bin}]]
        }
    }
    error [format "spares: no room for a group within %.0f um of (%.1f, %.1f)" $::spare_search $x $y]
}

# the groups, packed in short rows around their place
set clock_net [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]
set cells {}
foreach {kind cell count} $spare_mix {
    for {set index 0} {$index < $count} {incr index} {
        lappend cells [list $kind $cell $index]
    }
}
foreach {kind cell pin count} $spare_ties {
    for {set index 0} {$index < $count} {incr index} {
        lappend cells [list $kind $cell $index $pin]
    }
}

set kept {}
set kept_nets {}
set flops {}
set groups {}
set group 0
foreach target $targets {
    lassign [nearest_room {*}$target] x y
    set left [expr {$x - $spare_group_width / 2.0}]
    set bottom [expr {$y - 1.5 * $row_height}]
    set x $left
    set y $bottom
    set members {}
    set tie_nets {}
    foreach entry $cells {
        lassign $entry kind cell index pin
        set master [$db findMaster $cell]
        if {$master eq "NULL"} {
            error "spares: no cell $cell"
        }
        set inst [odb::dbInst_create $block $master ${spare_prefix}_${group}_${kind}_$index]
        set width [expr {[$master getWidth] * $unit}]
        if {$x > $left && $x + $width > $left + $spare_group_width} {
            set x $left
            set y [expr {$y + $row_height}]
        }
        $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $inst setPlacementStatus PLACED
        set x [expr {$x + $width}]
        lappend members $inst
        if {$kind eq "flop"} {
            lappend flops $inst
        } else {
            lappend kept $inst
        }
        if {$pin ne ""} {
            set net [odb::dbNet_create $block ${spare_prefix}_${group}_${kind}_${index}_net]
            [$inst findITerm $pin] connect $net
            lappend tie_nets $net
            lappend kept_nets $net
        }
    }

    # inputs in order of the mix onto the tie nets, one each; the diode, an
    # antenna cell, stays open for the net that will need it
    set loads 0
    foreach inst $members {
        if {[[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] eq "CLOCK"} {
                $iterm connect $clock_net
                continue
            }
            if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            set net [lindex $tie_nets $loads]
            if {$net eq ""} {
                error "spares: group $group has more tied inputs than its ties can take"
            }
            $iterm connect $net
            incr loads
        }
    }
    if {$loads != [llength $tie_nets]} {
        error "spares: group $group has $loads tied inputs and [llength $tie_nets] ties"
    }
    lappend groups [list $group {*}$target $members]
    incr group
}
global_connect

# The flops hold their reset low, so they stay in reset from power-up, their
# outputs never toggle, and the reset is rewired by metal alone.
foreach flop $flops {
    set net [[$flop findITerm RESET_B] getNet]
    if {$net eq "NULL" || [[[net_driver $net] getMaster] getName] ne "sg13g2_tielo"} {
        error "spares: [$flop getName] is not held in reset"
    }
    if {[[$flop findITerm CLK] getNet] ne $clock_net} {
        error "spares: [$flop getName] is not on the core clock"
    }
}

# The placed design stays where it is while the spares take free sites.
foreach inst $held {
    $inst setPlacementStatus FIRM
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement

# Repair and buffer removal must leave every spare but the flops and their
# tie nets alone. The flops stay free because the tree builder skips a flop
# that it may not touch.
set_dont_touch $kept
foreach net $kept_nets {
    set_dont_touch [$net getName]
}

# each group's place and spread
set widest 0.0
set farthest 0.0
foreach entry $groups {
    lassign $entry index tx ty members
    set x0 $core_right
    set y0 $core_top
    set x1 $core_left
    set y1 $core_bottom
    foreach inst $members {
        lassign [box_microns $inst] ax ay bx by
        set x0 [expr {min($x0, $ax)}]
        set y0 [expr {min($y0, $ay)}]
        set x1 [expr {max($x1, $bx)}]
        set y1 [expr {max($y1, $by)}]
    }
    set spread [expr {max($x1 - $x0, $y1 - $y0)}]
    set off [expr {abs(($x0 + $x1) / 2.0 - $tx) + abs(($y0 + $y1) / 2.0 - $ty)}]
    set widest [expr {max($widest, $spread)}]
    set farthest [expr {max($farthest, $off)}]
    puts [format "spares: group %d at (%.1f, %.1f), %d cells in %.1f x %.1f um, %.1f um from its target" \
        $index [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] [llength $members] \
        [expr {$x1 - $x0}] [expr {$y1 - $y0}] $off]
}
set clocked 0
foreach iterm [$clock_net getITerms] {
    incr clocked [string match ${spare_prefix}_* [[$iterm getInst] getName]]
}
puts [format "spares: %d groups of %d cells, %d cells in all, %d flops on the core clock; widest group %.1f um, farthest %.1f um from its target" \
    [llength $groups] [llength [lindex $groups 0 3]] [expr {[llength $kept] + [llength $flops]}] \
    $clocked $widest $farthest]

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

save_stage spares
write_def $build_dir/spares/$design.def
