proc pad_net {pad pin} {
    set inst [[ord::get_db_block] findInst $pad]
    if {$inst eq "NULL"} {
        error "stitch: no pad $pad"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "stitch: $pad/$pin drives no net"
    }
    return $net
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc is_scan_flop {inst} {
    return [expr {$inst ne "NULL" && [$inst findITerm SCD] ne "NULL"}]
}

# a flop whose clock comes through an inverter takes the falling edge
proc falling_edge {inst} {
    set driver [net_driver [[$inst findITerm CLK] getNet]]
    return [expr {$driver ne "NULL" && [string match sg13g2_inv_* [[$driver getMaster] getName]]}]
}

proc flop_location {inst} {
    set box [$inst getBBox]
    set unit [ord::dbu_to_microns 1]
    return [list [expr {([$box xMin] + [$box xMax]) * $unit / 2.0}] \
        [expr {([$box yMin] + [$box yMax]) * $unit / 2.0}]]
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName].scan_out]
        $iterm connect $net
    }
    return $net
}

# west to east in columns, each column walked the other way from the last
proc serpentine {flops} {
    set keyed {}
    foreach inst $flops {
        lassign [flop_location $inst] x y
        set column [expr {int(floor($x / $::scan_column_width))}]
        set key [expr {$column % 2 ? $y : -$y}]
        lappend keyed [list $column $key $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

proc stitch_chains {} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[is_scan_flop $inst]} {
            lappend flops $inst
        }
    }

    # tails drive the fmt_data pads straight, so the chain ends at the pad
    set tails {}
    foreach output $::scan_outputs {
        set flop [net_driver [pad_net u_pad_$output c2p]]
        if {![is_scan_flop $flop]} {
            error "stitch: $output is not driven by a scan flop"
        }
        lappend tails $flop
    }

    set heads {}
    set body {}
    foreach inst $flops {
        if {$inst in $tails} {
            continue
        }
        if {[falling_edge $inst]} {
            lappend heads $inst
        }
        lappend body $inst
    }
    set miso [net_driver [pad_net u_pad_spi_miso c2p]]
    if {$miso ni $heads} {
        error "stitch: the spi_miso register is not a falling-edge scan flop"
    }

    # bands of equal count from north to south
    set by_height {}
    foreach inst $body {
        lappend by_height [list [lindex [flop_location $inst] 1] $inst]
    }
    set by_height [lsort -real -decreasing -index 0 $by_height]
    set root_net [pad_net u_pad_core_clk p2c]
    set count [llength $by_height]
    set chains $::scan_chain_count
    set lengths {}
    set wire_total 0.0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $count / $chains}]
        set last [expr {($chain + 1) * $count / $chains - 1}]
        set band {}
        foreach entry [lrange $by_height $first $last] {
            lappend band [lindex $entry 1]
        }
        set front {}
        set rest {}
        foreach inst $band {
            if {$inst in $heads} {
                lappend front $inst
            } else {
                lappend rest $inst
            }
        }
        set order [serpentine $rest]

        # The tester drives the scan input 1.5 ns after the clock edge at its
        # pin, so a chain without a falling-edge head starts on the westmost
        # flop of the ungated core clock, whose edge comes earliest in test
        # mode. A flop behind a clock gate or a wrapper's delay chain there
        # missed hold by 0.25 ns, and the sample pins' functional bound leaves
        # no room for a delay cell on that hop.
        if {[llength $front] == 0} {
            set head ""
            set west ""
            foreach inst $order {
                if {[[$inst findITerm CLK] getNet] ne $root_net || [regexp $::wrapper_pattern [$inst getName]]} {
                    continue
                }
                set x [lindex [flop_location $inst] 0]
                if {$west eq "" || $x < $west} {
                    set head $inst
                    set west $x
                }
            }
            if {$head eq ""} {
                error "stitch: no flop of the ungated core clock in chain $chain"
            }
            set front [list $head]
            set order [lsearch -all -inline -not -exact $order $head]
        }
        set order [concat $front $order [list [lindex $tails $chain]]]

        set net [pad_net u_pad_[lindex $::scan_inputs $chain] p2c]
        set previous {}
        foreach inst $order {
            [$inst findITerm SCD] connect $net
            if {$previous ne ""} {
                lassign [flop_location $previous] x0 y0
                lassign [flop_location $inst] x1 y1
                set wire_total [expr {$wire_total + abs($x1 - $x0) + abs($y1 - $y0)}]
            }
            set net [output_net $inst]
            set previous $inst
        }
        lappend lengths [llength $order]
        puts [format "stitch: chain %d from %s to %s, %d flops, first %s" $chain \
            [lindex $::scan_inputs $chain] [lindex $::scan_outputs $chain] \
            [llength $order] [[lindex $order 0] getName]]
    }
    puts [format "stitch: %d flops in %d chains, %.0f um between flops" \
        [llength $flops] $chains $wire_total]
    return $lengths
}
