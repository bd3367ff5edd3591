source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] stitch.tcl]
source [file join [file dirname [info script]] spare_settings.tcl]

set def_file $build_dir/place/$design.def
if {[info exists ::env(FLOW_DEF)]} {
    set def_file $::env(FLOW_DEF)
}
set limits_file [file join [file dirname [info script]] .. signoff $design.limits.toml]

set failures 0
proc judge {ok text} {
    if {$ok} {
        puts "pass: $text"
    } else {
        puts "FAIL: $text"
        incr ::failures
    }
}

proc finish {} {
    puts "floorplan check: $::failures failed"
    exit [expr {$::failures > 0}]
}

if {![file exists $def_file]} {
    judge 0 "no placed design at $def_file"
    finish
}
foreach lef $lef_files {
    read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set unit [ord::dbu_to_microns 1]
proc microns {value} {
    return [expr {$value * $::unit}]
}
proc box {object} {
    set rect [expr {[string match *dbSBox* $object] ? $object : [$object getBBox]}]
    return [list [microns [$rect xMin]] [microns [$rect yMin]] [microns [$rect xMax]] [microns [$rect yMax]]]
}
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# die, core and utilization
set die [$block getDieArea]
lassign [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]] \
    die_x0 die_y0 die_x1 die_y1
set core [$block getCoreArea]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
lassign $core_box core_x0 core_y0 core_x1 core_y1
set die_size [expr {$die_x1 - $die_x0}]
judge [expr {abs($die_size - ($die_y1 - $die_y0)) < 0.01}] "die is square ($die_size um)"

set ring_depth [expr {$seal_ring_offset + $bond_pad_size + $pad_depth}]
set longest_row 0.0
foreach edge {north south east west} {
    set longest_row [expr {max($longest_row, [pad_row_length $edge])}]
}
set die_for_pads [expr {2 * ($ring_depth - $pad_depth + $corner_size) + $longest_row}]
judge [expr {$die_size >= $die_for_pads}] "die holds the longest pad row ($die_for_pads um)"
judge [expr {$core_x0 >= $ring_depth + $core_margin - 0.01 && $die_x1 - $core_x1 >= $ring_depth + $core_margin - $row_height}] \
    "core keeps $core_margin um from the pads"

set cell_area 0.0
set macro_area 0.0
set cells {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    switch [$master getType] {
        CORE {
            set cell_area [expr {$cell_area + $area}]
            lappend cells $inst
        }
        BLOCK {
            set macro_area [expr {$macro_area + $area}]
            lappend macros $inst
        }
    }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
judge [expr {$utilization <= $max_place_utilization}] \
    [format "utilization %.1f%% at most %.0f%%" [expr {100 * $utilization}] [expr {100 * $max_place_utilization}]]

# macro halves, orientations and channels
judge [expr {[llength $macros] == 2 * ([llength $outer_strip] + [llength $inner_strip])}] "[llength $macros] macros"
set core_middle [expr {($core_y0 + $core_y1) / 2.0}]
foreach head {a b} {
    foreach name [concat $outer_strip $inner_strip] {
        set inst [$block findInst u_core.u_buffer_$head.$name.u_macro]
        if {$inst eq "NULL"} {
            judge 0 "macro u_core.u_buffer_$head.$name.u_macro exists"
            continue
        }
        lassign [box $inst] x0 y0 x1 y1
        set orient [$inst getOrient]
        set pins_up [expr {$orient in {MX R180}}]
        set outer [expr {$name in $outer_strip}]
        set north [expr {$head eq "a"}]
        judge [expr {$north ? $y0 >= $core_middle : $y1 <= $core_middle}] \
            "[$inst getName] in the [expr {$north ? "north" : "south"}] half"
        judge [expr {$orient in {R0 MX} && $pins_up == ($north == $outer)}] \
            "[$inst getName] ($orient) has its pins towards the [expr {$outer ? "core edge" : "centre"}]"
        if {$outer} {
            set channel [expr {$north ? $core_y1 - $y1 : $y0 - $core_y0}]
            judge [expr {abs($channel - $wrapper_channel) <= $row_height}] \
                [format "[$inst getName] leaves a wrapper channel of %.2f um" $channel]
        }
        judge [expr {$x0 >= $core_x0 && $x1 <= $core_x1 && $y0 >= $core_y0 && $y1 <= $core_y1}] "[$inst getName] inside the core"
        if {$head eq "a"} {
            set twin [$block findInst u_core.u_buffer_b.$name.u_macro]
            if {$twin ne "NULL"} {
                lassign [box $twin] tx0 ty0 tx1 ty1
                judge [expr {abs($tx0 - $x0) < 0.01 && abs(($ty0 + $y1) / 2.0 - $core_middle) < 0.01}] \
                    "[$inst getName] and its head B twin mirror each other"
            }
        }
    }
}

# keep-outs
set halos {}
foreach inst $macros {
    lassign [box $inst] x0 y0 x1 y1
    lappend halos [list [expr {$x0 - $macro_halo_x + 0.01}] [expr {$y0 - $macro_halo_y + 0.01}] \
        [expr {$x1 + $macro_halo_x - 0.01}] [expr {$y1 + $macro_halo_y - 0.01}]]
}
set intruders 0
set outside 0
set unplaced 0
foreach inst $cells {
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set cell [box $inst]
    lassign $cell x0 y0 x1 y1
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
        incr outside
    }
    foreach halo $halos {
        if {[overlaps $cell $halo]} {
            incr intruders
            break
        }
    }
}
judge [expr {$unplaced == 0}] "$unplaced cells unplaced"
judge [expr {$intruders == 0}] "$intruders cells inside macro halos"
judge [expr {$outside == 0}] "$outside cells outside the core"

# pad sides, order and fillers
foreach edge {north south east west} {
    set along [expr {$edge in {north south} ? 0 : 1}]
    set last -1.0
    set in_order 1
    set on_edge 1
    foreach pad $pad_order($edge) {
        set name [pad_instance $edge $pad]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            judge 0 "pad $name exists"
            continue
        }
        lassign [box $inst] x0 y0 x1 y1
        switch $edge {
            north { set ok [expr {$y1 >= $die_y1 - $ring_depth + $pad_depth - 0.01}] }
            south { set ok [expr {$y0 <= $ring_depth - $pad_depth + 0.01}] }
            east { set ok [expr {$x1 >= $die_x1 - $ring_depth + $pad_depth - 0.01}] }
            west { set ok [expr {$x0 <= $ring_depth - $pad_depth + 0.01}] }
        }
        set on_edge [expr {$on_edge && $ok}]
        set position [lindex [list $x0 $y0] $along]
        set in_order [expr {$in_order && $position > $last}]
        set last $position
        if {$pad in $spaced_pads} {
            foreach side {-1 1} {
                set probe [expr {$side < 0 ? $position - 0.5 : $position + $pad_width + 0.5}]
                set point [expr {$along ? [list [expr {($x0 + $x1) / 2}] $probe] : [list $probe [expr {($y0 + $y1) / 2}]]}]
                set neighbour ""
                foreach other [$block getInsts] {
                    set class [[$other getMaster] getType]
                    if {![string match PAD* $class] || $other eq $inst} {
                        continue
                    }
                    lassign [box $other] ox0 oy0 ox1 oy1
                    lassign $point px py
                    if {$px > $ox0 && $px < $ox1 && $py > $oy0 && $py < $oy1} {
                        set neighbour $other
                    }
                }
                judge [expr {$neighbour ne "" && [[$neighbour getMaster] getType] eq "PAD_SPACER"}] \
                    "$name has a filler on its [expr {$side < 0 ? "lower" : "upper"}] side"
            }
        }
    }
    judge $on_edge "every $edge pad lies on the $edge edge"
    judge $in_order "the $edge pads follow the pad order"
}

# supply straps into every core supply pad
foreach edge {north south east west} {
    foreach kind {vdd vss} {
        set pad [box [$block findInst u_pad_${edge}_$kind]]
        set joined 0
        foreach swire [[$block findNet [string toupper $kind]] getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia] && [[$shape getTechLayer] getName] in $ring_layers
                        && [overlaps $pad [box $shape]]} {
                    set joined 1
                }
            }
        }
        judge $joined "u_pad_${edge}_$kind is strapped to the core ring"
    }
}

# routing layers against the locked limits
set limits [read [open $limits_file]]
regexp {top_layer\s*=\s*"([^"]+)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"([^"]+)"} $limits -> top_supply_layer
judge [expr {[lindex [split $signal_layers -] end] eq $top_layer}] "signals end at $top_layer"
judge [expr {[lindex [split $clock_layers -] end] eq $top_layer}] "clocks end at $top_layer"
judge [expr {[lindex $ring_layers end] eq $top_supply_layer}] "supplies end at $top_supply_layer"

# scan chains, traced over the buffers and inverter pairs that repair puts on
# long scan nets
proc repeater_output {inst} {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
        return [$inst findITerm X]
    }
    if {[string match sg13g2_inv_* $master]} {
        return [$inst findITerm Y]
    }
    return NULL
}

proc through_buffers {net} {
    set loads {}
    set queue [list $net]
    set seen {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {$net in $seen} {
            continue
        }
        lappend seen $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set output [repeater_output $inst]
            if {$output ne "NULL"} {
                lappend queue [$output getNet]
            } else {
                lappend loads $iterm
            }
        }
    }
    return $loads
}

# the register behind a net, back over the repeaters that repair puts in front
# of an output pad
proc driver_through_buffers {net} {
    set driver [net_driver $net]
    while {$driver ne "NULL" && [repeater_output $driver] ne "NULL"} {
        set input [expr {[$driver findITerm A] ne "NULL" ? [$driver findITerm A] : [$driver findITerm I]}]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            break
        }
        set driver [net_driver [$input getNet]]
    }
    return $driver
}

# spare flops stay off the chains and out of shift
set flops {}
set spares {}
foreach inst $cells {
    if {![is_scan_flop $inst]} {
        continue
    }
    if {[string match ${spare_prefix}_* [$inst getName]]} {
        lappend spares $inst
    } else {
        lappend flops $inst
    }
}
set loose {}
foreach inst $spares {
    foreach pin {SCD SCE} {
        set net [[$inst findITerm $pin] getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [net_driver $net]}]
        if {$driver eq "NULL" || ![string match sg13g2_tie* [[$driver getMaster] getName]]} {
            lappend loose [$inst getName]/$pin
        }
    }
}
judge [expr {[llength $loose] == 0}] "[llength $spares] spare flops with tied scan pins [lrange $loose 0 4]"
set chained {}
set lengths {}
foreach input $scan_inputs output $scan_outputs {
    set net [pad_net u_pad_$input p2c]
    set tail [driver_through_buffers [pad_net u_pad_$output c2p]]
    set chain {}
    while 1 {
        set next {}
        foreach iterm [through_buffers $net] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend next [$iterm getInst]
            }
        }
        if {[llength $next] != 1} {
            break
        }
        set flop [lindex $next 0]
        if {$flop in $chain} {
            break
        }
        lappend chain $flop
        set net [[$flop findITerm Q] getNet]
        if {$net eq "NULL"} {
            break
        }
    }
    set branches [llength $next]
    judge [expr {[llength $chain] > 0 && $branches == 0}] \
        "chain from $input runs [llength $chain] flops without a branch"
    judge [expr {[lindex $chain end] eq $tail}] "chain from $input ends on the $output register"
    set outputs [through_buffers [[$tail findITerm Q] getNet]]
    judge [expr {[llength $outputs] == 1 && [[lindex $outputs 0] getInst] eq [$block findInst u_pad_$output]}] \
        "the $output register drives its pad alone"
    judge [expr {![regexp $synchronizer_first_stage [[lindex $chain end] getName]]}] \
        "chain from $input does not end on a synchronizer's first stage"
    set falling 0
    foreach flop $chain {
        if {[falling_edge $flop]} {
            incr falling
        }
    }
    set leading 0
    foreach flop $chain {
        if {![falling_edge $flop]} {
            break
        }
        incr leading
    }
    judge [expr {$falling == $leading}] "falling-edge flops lead the chain from $input"
    lappend lengths [llength $chain]
    set chained [concat $chained $chain]
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
judge [expr {[llength $lengths] == $scan_chain_count}] "[llength $lengths] chains"
judge [expr {$longest - $shortest <= $scan_length_tolerance * $longest}] "chain lengths $lengths within [expr {100 * $scan_length_tolerance}]%"
judge [expr {[llength [lsort -unique $chained]] == [llength $flops] && [llength $chained] == [llength $flops]}] \
    "[llength $chained] of [llength $flops] scan flops each in exactly one chain"
set miso [net_driver [pad_net u_pad_spi_miso c2p]]
while {$miso ne "NULL" && [repeater_output $miso] ne "NULL"} {
    set miso [net_driver [[$miso findITerm A] getNet]]
}
judge [expr {[is_scan_flop $miso] && [falling_edge $miso] && $miso in $chained}] "the spi_miso register is a falling-edge flop in a chain"

# scan enable tree
set enable_loads [through_buffers [pad_net $scan_enable_pad p2c]]
set enabled 0
set gates 0
foreach iterm $enable_loads {
    if {[[$iterm getMTerm] getName] ne "SCE"} {
        continue
    }
    if {[is_scan_flop [$iterm getInst]]} {
        incr enabled
    } elseif {[[[$iterm getInst] getMaster] getName] in $scan_exempt_cells} {
        incr gates
    }
}
judge [expr {$enabled == [llength $flops] && [llength $enable_loads] == $enabled + $gates}] \
    "scan_en reaches $enabled of [llength $flops] scan enables, $gates clock gates' test enables and nothing else"
set widest 0
set queue [list [pad_net $scan_enable_pad p2c]]
while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr sinks
        set output [repeater_output [$iterm getInst]]
        if {$output ne "NULL"} {
            lappend queue [$output getNet]
        }
    }
    set widest [expr {max($widest, $sinks)}]
}
judge [expr {$widest <= $scan_enable_fanout}] "scan_en tree drives at most $widest pins a net (limit $scan_enable_fanout)"

# macros on the grid and apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set macro_boxes {}
foreach inst $macros {
    set location [$inst getLocation]
    judge [expr {[lindex $location 0] % $grid == 0 && [lindex $location 1] % $grid == 0}] \
        "[$inst getName] on the manufacturing grid"
    foreach {other other_box} $macro_boxes {
        judge [expr {![overlaps [box $inst] $other_box]}] "[$inst getName] clear of $other"
    }
    lappend macro_boxes [$inst getName] [box $inst]
}

# every supply pin on a supply net
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend floating [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
judge [expr {[llength $floating] == 0}] "[llength $floating] supply pins off their supply net [lrange $floating 0 4]"

finish
