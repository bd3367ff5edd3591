proc box_of {shape} {
    return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

proc shape_layers {shape} {
    if {![$shape isVia]} {
        return [[$shape getTechLayer] getName]
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [$shape getBlockVia]
    }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    if {$ax0 >= $bx1 || $bx0 >= $ax1 || $ay0 >= $by1 || $by0 >= $ay1} {
        return {}
    }
    return [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] \
        [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
}

# pin shapes of the pad on the two top layers, in die coordinates
proc pad_pins {pad pin} {
    set transform [$pad getTransform]
    set shapes {}
    foreach mpin [[[$pad getMaster] findMTerm $pin] getMPins] {
        foreach geometry [$mpin getGeometry] {
            set layer [$geometry getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ni {TopMetal1 TopMetal2}} {
                continue
            }
            set rect [odb::Rect]
            $rect init {*}[box_of $geometry]
            $transform apply $rect
            lappend shapes [list [$layer getName] [box_of $rect]]
        }
    }
    return $shapes
}

proc via_array {swire box} {
    set via [[[ord::get_db] getTech] findVia TopVia2EWNS]
    set half [ord::microns_to_dbu 0.95]
    set pitch [ord::microns_to_dbu 2.0]
    lassign $box x0 y0 x1 y1
    for {set x [expr {$x0 + $half}]} {$x + $half <= $x1} {incr x $pitch} {
        for {set y [expr {$y0 + $half}]} {$y + $half <= $y1} {incr y $pitch} {
            odb::dbSBox_create $swire $via $x $y STRIPE
        }
    }
}

# free spans along the pad edge, between the shapes already drawn
proc free_spans {low high blocked} {
    set spans {}
    foreach span [lsort -integer -index 0 $blocked] {
        lassign $span start end
        if {$start > $low} {
            lappend spans [list $low [expr {min($start, $high)}]]
        }
        set low [expr {max($low, $end)}]
    }
    if {$low < $high} {
        lappend spans [list $low $high]
    }
    return $spans
}

proc strap_supply_pad {edge kind} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set unit [ord::dbu_to_microns 1]
    set pad [$block findInst u_pad_${edge}_$kind]
    set net [$block findNet [string toupper $kind]]
    set other [$block findNet [expr {$kind eq "vdd" ? "VSS" : "VDD"}]]
    set pad_box [box_of [$pad getBBox]]
    lassign $pad_box pad_x0 pad_y0 pad_x1 pad_y1
    lassign [box_of [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
    set across [expr {$edge in {north south} ? 1 : 0}]
    set along [expr {1 - $across}]
    set margin [ord::microns_to_dbu 5.0]
    set width_limit [ord::microns_to_dbu 30.0]

    # the gap between pad and core that the strap crosses
    switch $edge {
        north { set gap [list $pad_x0 $core_y1 $pad_x1 $pad_y0] }
        south { set gap [list $pad_x0 $pad_y1 $pad_x1 $core_y0] }
        east { set gap [list $core_x1 $pad_y0 $pad_x0 $pad_y1] }
        west { set gap [list $pad_x1 $pad_y0 $core_x0 $pad_y1] }
    }

    # target on the pad away from its bond side, its TopMetal2 pin or else its TopMetal1 rail
    set outward [expr {$edge in {north east} ? $across + 2 : $across}]
    set target {}
    foreach shape [pad_pins $pad $kind] {
        lassign $shape layer box
        if {abs([lindex $box $outward] - [lindex $pad_box $outward]) < $margin} {
            continue
        }
        if {$target eq "" || $layer eq "TopMetal2"} {
            set target $shape
        }
    }
    lassign $target target_layer target_box

    # ring wire of the net on this side
    set ring {}
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set layer [$shape getTechLayer]
            if {$layer eq "NULL"} {
                continue
            }
            set box [box_of $shape]
            set length [expr {[lindex $box [expr {$along + 2}]] - [lindex $box $along]}]
            if {$length > ($core_x1 - $core_x0) / 2 && [overlap $box $gap] ne ""} {
                set ring [list [$layer getName] $box]
            }
        }
    }
    lassign $ring ring_layer ring_box

    # a strap that pdngen drew into the pad already serves
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [box_of $shape] eq $ring_box} {
                continue
            }
            set joint [overlap [box_of $shape] $target_box]
            if {$joint ne "" && [overlap [box_of $shape] $ring_box] ne ""} {
                lassign $joint x0 y0 x1 y1
                set layer [[$shape getTechLayer] getName]
                set x [expr {($x0 + $x1) * $unit / 2.0}]
                set y [expr {($y0 + $y1) * $unit / 2.0}]
                puts [format "pdn: u_pad_%s_%s strapped on %s by pdngen, fed at (%.1f, %.1f)" $edge $kind $layer $x $y]
                return [list [$net getName] $layer $x $y]
            }
        }
    }

    # strap from the far side of the target to the far side of the ring
    set low [expr {min([lindex $target_box $across], [lindex $ring_box $across])}]
    set high [expr {max([lindex $target_box [expr {$across + 2}]], [lindex $ring_box [expr {$across + 2}]])}]
    set span_low [expr {max([lindex $target_box $along], [lindex $pad_box $along]) + $margin}]
    set span_high [expr {min([lindex $target_box [expr {$along + 2}]], [lindex $pad_box [expr {$along + 2}]]) - $margin}]

    foreach layer {TopMetal2 TopMetal1} {
        set reach_low [expr {$span_low - $margin}]
        set reach_high [expr {$span_high + $margin}]
        set corridor [expr {$across ? [list $reach_low $low $reach_high $high] : [list $low $reach_low $high $reach_high]}]
        set blocked {}
        foreach swire [concat [$net getSWires] [$other getSWires]] {
            foreach shape [$swire getWires] {
                if {$layer ni [shape_layers $shape] || [box_of $shape] eq $ring_box} {
                    continue
                }
                if {[overlap [box_of $shape] $corridor] ne ""} {
                    set box [box_of $shape]
                    lappend blocked [list [expr {[lindex $box $along] - $margin}] \
                        [expr {[lindex $box [expr {$along + 2}]] + $margin}]]
                }
            }
        }
        set best {}
        foreach span [free_spans $span_low $span_high $blocked] {
            if {$best eq "" || [lindex $span 1] - [lindex $span 0] > [lindex $best 1] - [lindex $best 0]} {
                set best $span
            }
        }
        if {$best ne "" && [lindex $best 1] - [lindex $best 0] >= [ord::microns_to_dbu 10.0]} {
            break
        }
        set best {}
    }
    if {$best eq ""} {
        error "pdn: no room for a strap into u_pad_${edge}_$kind"
    }

    lassign $best start end
    set middle [expr {($start + $end) / 2}]
    set half [expr {min($end - $start, $width_limit) / 2}]
    set strap [expr {$across ? [list [expr {$middle - $half}] $low [expr {$middle + $half}] $high] \
        : [list $low [expr {$middle - $half}] $high [expr {$middle + $half}]]}]

    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire [$tech findLayer $layer] {*}$strap STRIPE
    foreach {shape_layer box} [list $target_layer $target_box $ring_layer $ring_box] {
        if {$shape_layer ne $layer} {
            via_array $swire [overlap $strap $box]
        }
    }

    lassign [overlap $strap $target_box] x0 y0 x1 y1
    set x [expr {($x0 + $x1) * $unit / 2.0}]
    set y [expr {($y0 + $y1) * $unit / 2.0}]
    puts [format "pdn: u_pad_%s_%s strapped on %s, fed at (%.1f, %.1f)" $edge $kind $layer $x $y]
    return [list [$net getName] $layer $x $y]
}
