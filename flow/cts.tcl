source [file join [file dirname [info script]] setup.tcl]

read_corners
read_db $build_dir/spares/$design.odb
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set unit [ord::dbu_to_microns 1]

# The macros' clock pins and the self-test clock gate are taken off the clock
# net before the tree is built, because the builder would balance them against
# the wrapper registers. They are hung near the root afterwards.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
        [$inst findITerm A_CLK] disconnect
        [$inst findITerm A_BIST_CLK] disconnect
    }
}
set bist_gate [$block findInst $bist_clock_gate]
set bist_net [[$bist_gate findITerm GCLK] getNet]
[$bist_gate findITerm CLK] disconnect

# Each wrapper's registers and clock gates hang on a buffer of their own, so
# that the tree builder makes one sub-tree for the wrapper and balances it
# against the rest. Its delay chain goes in ahead of that buffer later.
set clock_pad [$block findInst u_pad_core_clk]
set root_net [[$clock_pad findITerm p2c] getNet]
set wrapper_roots {}
foreach inst $macros {
    set wrapper [string range [$inst getName] 0 end-[string length .u_macro]]
    set sinks {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$root_net getITerms] {
        set sink [$iterm getInst]
        if {[string match $wrapper.* [$sink getName]] && [$iterm isInputSignal]} {
            lappend sinks $iterm
            lassign [$sink getLocation] x y
            set sum_x [expr {$sum_x + $x * $unit}]
            set sum_y [expr {$sum_y + $y * $unit}]
        }
    }
    if {[llength $sinks] == 0} {
        error "cts: no clock sinks in $wrapper"
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $wrapper_root_buffer] $wrapper.clock_root_buffer]
    $buffer setLocation [ord::microns_to_dbu [expr {$sum_x / [llength $sinks]}]] \
        [ord::microns_to_dbu [expr {$sum_y / [llength $sinks]}]]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $root_net
    set net [odb::dbNet_create $block $wrapper.clock_root]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
    }
    lappend wrapper_roots $buffer
    puts "cts: [llength $sinks] clock sinks of $wrapper behind [$buffer getName]"
}
# The byte bus registers hang on a buffer of their own, apart from the fmt_clk
# pad on the same divided clock, so that their branch can be delayed alone
# after the tree is built.
set pad_net [[[$block findInst $forwarded_clock_pad] findITerm c2p] getNet]
set sinks {}
set sum_x 0.0
set sum_y 0.0
foreach iterm [$pad_net getITerms] {
    set sink [$iterm getInst]
    if {[$sink getName] eq $forwarded_clock_pad || ![$iterm isInputSignal]} {
        continue
    }
    lappend sinks $iterm
    lassign [$sink getLocation] x y
    set sum_x [expr {$sum_x + $x * $unit}]
    set sum_y [expr {$sum_y + $y * $unit}]
}
if {[llength $sinks] == 0} {
    error "cts: no register beside $forwarded_clock_pad on [$pad_net getName]"
}
set byte_bus_root [odb::dbInst_create $block [[ord::get_db] findMaster $wrapper_root_buffer] byte_bus_clock_root_buffer]
$byte_bus_root setLocation [ord::microns_to_dbu [expr {$sum_x / [llength $sinks]}]] \
    [ord::microns_to_dbu [expr {$sum_y / [llength $sinks]}]]
$byte_bus_root setPlacementStatus PLACED
[$byte_bus_root findITerm A] connect $pad_net
set net [odb::dbNet_create $block byte_bus_clock_root]
$net setSigType CLOCK
[$byte_bus_root findITerm X] connect $net
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
}
puts "cts: [llength $sinks] byte bus registers behind [$byte_bus_root getName]"

global_connect
detailed_placement

# balanced tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew -no_gate_clones

# sram branch
proc place_cell {inst x y} {
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
}

proc clock_buffer {name input x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::sram_clock_buffer] ${name}_buffer]
    place_cell $buffer $x $y
    [$buffer findITerm A] connect $input
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    lappend ::kept_cells $buffer
    return $net
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) * $::unit / 2.0}] \
        [expr {([$box yMin] + [$box yMax]) * $::unit / 2.0}]]
}

# each head gets a repeater halfway from the root, and each strip a buffer in
# front of the middle of its pin edge
proc head_branch {name input root_x root_y head pin} {
    array set strips {}
    foreach inst $::macros {
        if {![string match u_core.u_buffer_$head.* [$inst getName]]} {
            continue
        }
        set iterm [$inst findITerm $pin]
        lassign [pin_center $iterm] x y
        set box [$inst getBBox]
        set middle [expr {([$box yMin] + [$box yMax]) * $::unit / 2.0}]
        set outward [expr {$y > $middle ? 1 : -1}]
        lappend strips([format %.0f $y]) [list $x $y $outward $iterm]
    }
    set spots {}
    foreach edge [lsort -real [array names strips]] {
        set sum 0.0
        foreach entry $strips($edge) {
            set sum [expr {$sum + [lindex $entry 0]}]
        }
        lassign [lindex $strips($edge) 0] x y outward
        lappend spots [list [expr {$sum / [llength $strips($edge)]}] \
            [expr {$y + $outward * ($::macro_halo_y + $::row_height)}] $edge]
    }
    set head_x 0.0
    set head_y 0.0
    foreach spot $spots {
        set head_x [expr {$head_x + [lindex $spot 0] / [llength $spots]}]
        set head_y [expr {$head_y + [lindex $spot 1] / [llength $spots]}]
    }
    set head_net [clock_buffer ${name}_$head $input \
        [expr {($root_x + $head_x) / 2.0}] [expr {($root_y + $head_y) / 2.0}]]
    set index 0
    foreach spot $spots {
        lassign $spot x y edge
        set net [clock_buffer ${name}_${head}_$index $head_net $x $y]
        foreach entry $strips($edge) {
            [lindex $entry 3] connect $net
        }
        incr index
    }
}

set kept_cells $wrapper_roots
set pad_box [$clock_pad getBBox]
lassign [core_box] core_left core_bottom core_right core_top
set root_x [expr {([$pad_box xMin] + [$pad_box xMax]) * $unit / 2.0}]
set root_y [expr {$core_top - 2 * $row_height}]

set sram_net [clock_buffer sram_clock $root_net $root_x $root_y]
place_cell $bist_gate [expr {$root_x + 10.0}] $root_y
[$bist_gate findITerm CLK] connect $root_net
set gate_net [clock_buffer sram_bist_clock $bist_net [expr {$root_x + 20.0}] $root_y]
foreach head {a b} {
    head_branch sram_clock $sram_net $root_x $root_y $head A_CLK
    head_branch sram_bist_clock $gate_net $root_x $root_y $head A_BIST_CLK
}

# constraints again, now that the ports see the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Each wrapper's sub-tree is clocked late through one delay chain ahead of its
# root buffer, so that the macro clock pins lead every wrapper register at both
# corners. The rest of the tree keeps its latency, because the pad timing of the
# test modes cannot absorb a later clock.
foreach buffer $wrapper_roots {
    set input [get_pins [$buffer getName]/A]
    foreach cell $wrapper_delay {
        set delay [insert_buffer -buffer_cell $cell -load_pins $input \
            -buffer_name wrapper_delay -net_name wrapper_delay]
        lappend kept_cells [$block findInst [get_full_name $delay]]
    }
}
puts "cts: [llength $wrapper_roots] wrapper sub-trees behind delay chains"

# fmt_ready comes back against fmt_clk, which reaches its pin late after the
# div2_clk edge (clock tree, divider and output pad), so the byte bus registers
# are clocked late as one group through a delay ahead of their own root
# buffer. The port skew of div2_clk stays within its bound because every port
# register of the clock moves together.
set input [get_pins [$byte_bus_root getName]/A]
foreach cell $byte_bus_delay {
    set delay [insert_buffer -buffer_cell $cell -load_pins $input \
        -buffer_name byte_bus_delay -net_name byte_bus_delay]
    lappend kept_cells [$block findInst [get_full_name $delay]]
    set input [get_pins [get_full_name $delay]/A]
}
lappend kept_cells $byte_bus_root
puts "cts: [llength $byte_bus_delay] delay cells ahead of [$byte_bus_root getName]"

global_connect
detailed_placement
set_dont_touch $kept_cells
foreach buffer $kept_cells {
    set_dont_touch [[[$buffer findITerm X] getNet] getName]
}

estimate_parasitics -placement
report_clock_latency -corner slow
report_clock_latency -corner fast

# repair
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Repair cannot pad a scan data pin whose driver also feeds a clock, as the
# divider register does, nor one whose register is clocked late through a
# delay chain by more than it pads, so such pins get delay cells of their own,
# one at a time until hold is met.
foreach pin [get_pins */SCD] {
    for {set count 0} {$count < $scan_hold_cells_max} {incr count} {
        set slack [get_property $pin slack_min]
        if {$slack eq "" || $slack >= 0.0} {
            break
        }
        puts "cts: delay cell ahead of [get_full_name $pin] (hold slack $slack)"
        insert_buffer -buffer_cell $hold_delay_cell -load_pins $pin \
            -buffer_name hold_delay -net_name hold_delay
        estimate_parasitics -placement
    }
}
detailed_placement
check_placement

estimate_parasitics -placement
report_timing_summary clock_tree
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew
report_design_area

save_stage cts
write_def $build_dir/cts/$design.def
