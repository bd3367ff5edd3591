source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] stitch.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]

read_corners
read_db $eco_start
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set unit [ord::dbu_to_microns 1]
file mkdir $build_dir/place

proc eco_find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc eco_find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {\[ \\\[ \] \\\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc eco_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_sinks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc eco_touch {net} {
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set ::touched_nets [$net getName] $net
    }
}

# the patch, from the release netlist and the resynthesized one
write_verilog -remove_cells [list $bond_pad_master {*}$filler_cells] $build_dir/place/start.v
set twins {}
foreach {flop twin} [array get scan_twin] {
    lappend twins --scan-twin $flop=$twin
}
set libraries {}
foreach liberty $liberty_files {
    lappend libraries --liberty $liberty
}
exec python3 [file join [file dirname [info script]] eco_patch.py] \
    --old $eco_release_netlist --new $eco_netlist --start $build_dir/place/start.v \
    {*}$libraries {*}$twins --prefix $eco_prefix --out $eco_patch >@ stdout 2>@ stderr

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach layer [array names routing_adjustment] {
    set_global_routing_layer_adjustment $layer $routing_adjustment($layer)
}
global_route -start_incremental

# cells, nets and connections of the patch
set touched_nets {}
set new_insts {}
set new_flops {}
set removed {}
set clocked {}
set patch [open $eco_patch]
while {[gets $patch line] >= 0} {
    set fields [split $line]
    switch -- [lindex $fields 0] {
        net {
            odb::dbNet_create $block [string map {\[ \\\[ \] \\\]} [lindex $fields 1]]
        }
        cell - flop {
            lassign $fields kind name master_name
            set master [[ord::get_db] findMaster $master_name]
            if {$master eq "NULL"} {
                error "eco: no master $master_name"
            }
            set inst [odb::dbInst_create $block $master [string map {\[ \\\[ \] \\\]} $name]]
            lappend new_insts $inst
            if {$kind eq "flop"} {
                lappend new_flops $inst
            }
        }
        connect {
            lassign $fields kind name pin net_name
            set inst [eco_find_inst $name]
            set iterm [$inst findITerm $pin]
            if {$net_name eq "clock"} {
                lappend clocked $iterm
                continue
            }
            if {$net_name in {1'b0 1'b1}} {
                error "eco: constant on $name/$pin"
            }
            eco_touch [$iterm getNet]
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
            set net [eco_find_net $net_name]
            $iterm connect $net
            eco_touch $net
        }
        remove {
            lappend removed [eco_find_inst [lindex $fields 1]]
        }
    }
}
close $patch

# gates whose outputs no register reads any more
foreach inst $removed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            eco_touch $net
            $iterm disconnect
        }
    }
    puts "eco: removed [$inst getName] ([[$inst getMaster] getName])"
    odb::dbInst_destroy $inst
}
foreach name [dict keys $touched_nets] {
    set net [dict get $touched_nets $name]
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        puts "eco: removed net $name"
        odb::dbNet_destroy $net
        set touched_nets [dict remove $touched_nets $name]
    }
}

# new cells start at the mean of the cells that they connect to
set placed {}
for {set pass 0} {$pass < 6} {incr pass} {
    foreach inst $new_insts {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                if {$neighbour ni $new_insts} {
                    lassign [eco_center $neighbour] x y
                } elseif {[dict exists $placed $neighbour]} {
                    lassign [dict get $placed $neighbour] x y
                } else {
                    continue
                }
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] > 0} {
            set x [expr {int(([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
            set y [expr {int(([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
            dict set placed $inst [list $x $y]
        }
    }
}
foreach inst $new_insts {
    if {![dict exists $placed $inst]} {
        error "eco: no place for [$inst getName]"
    }
    lassign [dict get $placed $inst] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# room for them: fillers nearby come out, every other cell is locked
set clearance [expr {int($eco_filler_clearance / $unit)}]
set fillers_removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        continue
    }
    lassign [eco_center $inst] fx fy
    foreach new $new_insts {
        lassign [dict get $placed $new] x y
        if {abs($fx - $x) < $clearance && abs($fy - $y) < $clearance} {
            odb::dbInst_destroy $inst
            incr fillers_removed
            break
        }
    }
}
puts "eco: $fillers_removed fillers taken out"

proc eco_lock {new_insts} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {$inst ni $new_insts && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc eco_unlock {locked} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

set locked [eco_lock $new_insts]
detailed_placement
eco_unlock $locked
check_placement
foreach inst $new_insts {
    lassign [$inst getLocation] x y
    puts [format "eco: placed %s (%s) at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x * $unit}] [expr {$y * $unit}]]
}

# new registers take the nearest leaf of the tree that clocks the register
# file, among the leaves that drive registers alone
set root ""
foreach inst [$block getInsts] {
    if {[string match u_core.u_registers.* [$inst getName]] && [is_scan_flop $inst] && $inst ni $new_flops} {
        regexp {^clknet_leaf_\d+_(.*)$} [[[$inst findITerm CLK] getNet] getName] match root
        break
    }
}
if {$root eq ""} {
    error "eco: no clock leaf on the register file"
}
set x 0
set y 0
foreach iterm $clocked {
    lassign [eco_center [$iterm getInst]] fx fy
    set x [expr {$x + $fx / [llength $clocked]}]
    set y [expr {$y + $fy / [llength $clocked]}]
}
set leaf ""
foreach net [$block getNets] {
    if {![string match clknet_leaf_*_$root [$net getName]]} {
        continue
    }
    set registers_only 1
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ([[$iterm getMTerm] getName] ne "CLK" || ![is_scan_flop [$iterm getInst]])} {
            set registers_only 0
        }
    }
    lassign [eco_center [net_driver $net]] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$registers_only && ($leaf eq "" || $distance < $leaf_distance)} {
        set leaf $net
        set leaf_distance $distance
    }
}
set leaf_buffer [net_driver $leaf]
puts [format "eco: nearest leaf %s, %d sinks, driven by %s %.1f um away" [$leaf getName] [eco_sinks $leaf] \
    [$leaf_buffer getName] [expr {$leaf_distance * $unit}]]

# A full leaf gets a twin on its own parent net, a buffer of the same size that
# drives the new registers, so they keep the depth and latency of the leaf.
if {[eco_sinks $leaf] + [llength $clocked] > $eco_max_fanout} {
    set parent [[$leaf_buffer findITerm A] getNet]
    if {[eco_sinks $parent] + 1 > $eco_max_fanout} {
        error "eco: leaf [$leaf getName] and its parent [$parent getName] are full"
    }
    set twin [odb::dbInst_create $block [$leaf_buffer getMaster] ${eco_prefix}_clkbuf_leaf]
    set leaf [odb::dbNet_create $block ${eco_prefix}_clknet_leaf]
    $leaf setSigType CLOCK
    [$twin findITerm A] connect $parent
    [$twin findITerm X] connect $leaf
    $twin setLocation [expr {int($x)}] [expr {int($y)}]
    $twin setPlacementStatus PLACED
    eco_touch $parent
    lappend new_insts $twin
    set locked [eco_lock $new_insts]
    detailed_placement
    eco_unlock $locked
    puts "eco: [$twin getName] added on [$parent getName], now [eco_sinks $parent] sinks"
}
foreach iterm $clocked {
    $iterm connect $leaf
}
eco_touch $leaf
puts "eco: [llength $clocked] new registers clocked from [$leaf getName]"

# new registers join the chain at the nearest scan flop whose scan data comes
# straight from another flop
lassign [eco_center [lindex $new_flops 0]] x0 y0
set anchor ""
set anchor_distance 0
foreach inst [$block getInsts] {
    if {$inst in $new_flops || ![is_scan_flop $inst]} {
        continue
    }
    set scan_net [[$inst findITerm SCD] getNet]
    set driver [net_driver $scan_net]
    if {![is_scan_flop $driver] || [eco_sinks [[$inst findITerm SCE] getNet]] + [llength $new_flops] > $eco_max_fanout} {
        continue
    }
    lassign [eco_center $inst] x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$anchor eq "" || $distance < $anchor_distance} {
        set anchor $inst
        set anchor_distance $distance
    }
}
if {$anchor eq ""} {
    error "eco: no scan flop to join"
}
set scan_net [[$anchor findITerm SCD] getNet]
set enable_net [[$anchor findITerm SCE] getNet]
set previous [net_driver $scan_net]

# from the flop ahead of the anchor, each next flop the nearest
set order {}
set rest $new_flops
set here [eco_center $previous]
while {[llength $rest] > 0} {
    set best ""
    foreach inst $rest {
        lassign [eco_center $inst] x y
        set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    lappend order $best
    set rest [lsearch -all -inline -not -exact $rest $best]
    set here [eco_center $best]
}
eco_touch $scan_net
[$anchor findITerm SCD] disconnect
set net $scan_net
foreach inst $order {
    [$inst findITerm SCD] connect $net
    [$inst findITerm SCE] connect $enable_net
    set net [[$inst findITerm Q] getNet]
    eco_touch $net
}
[$anchor findITerm SCD] connect $net
eco_touch $enable_net
puts "eco: chain joined between [$previous getName] and [$anchor getName] through [llength $order] new flops"

# every new pin is connected
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            error "eco: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
global_connect

# chains as the shift simulation reads them
proc eco_next_scan_flop {net depth} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
            return [$iterm getInst]
        }
    }
    if {$depth == 0} {
        return ""
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set output [$inst findITerm X]
        if {$output eq "NULL"} {
            set output [$inst findITerm Y]
        }
        if {[$iterm isInputSignal] && $output ne "NULL" && [llength [$inst getITerms]] <= 4} {
            set found [eco_next_scan_flop [$output getNet] [expr {$depth - 1}]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

proc eco_reaches {net target depth} {
    if {$net eq $target} {
        return 1
    }
    if {$depth == 0} {
        return 0
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        foreach pin {X Y} {
            set output [$inst findITerm $pin]
            if {[$iterm isInputSignal] && $output ne "NULL" && [llength [$inst getITerms]] <= 4
                && [eco_reaches [$output getNet] $target [expr {$depth - 1}]]} {
                return 1
            }
        }
    }
    return 0
}

proc eco_trace_chains {} {
    set lengths {}
    for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
        set tail [pad_net u_pad_[lindex $::scan_outputs $chain] c2p]
        set flop [eco_next_scan_flop [pad_net u_pad_[lindex $::scan_inputs $chain] p2c] 6]
        set first $flop
        set length 0
        while {$flop ne ""} {
            incr length
            set last $flop
            set flop [eco_next_scan_flop [[$flop findITerm Q] getNet] 6]
        }
        if {$first eq "" || ![eco_reaches [[$last findITerm Q] getNet] $tail 6]} {
            error "eco: chain $chain does not reach [lindex $::scan_outputs $chain]"
        }
        lappend lengths $length
        puts [format "stitch: chain %d from %s to %s, %d flops, first %s" $chain \
            [lindex $::scan_inputs $chain] [lindex $::scan_outputs $chain] $length [$first getName]]
    }
    return $lengths
}
eco_trace_chains

save_stage place
write_verilog -remove_cells [list $bond_pad_master {*}$filler_cells] $build_dir/place/$design.v

# only the touched nets are routed again
foreach net [dict values $touched_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched_nets] nets to route again: [lsort [dict keys $touched_nets]]"
global_route -end_incremental -congestion_report_file $build_dir/place/congestion.rpt

estimate_parasitics -global_routing
report_timing_summary eco_global_route

# hold on the new paths: a delay cell ahead of each end that misses the margin
set ends {}
foreach inst $new_insts {
    foreach pin {D SCD} {
        if {[$inst findITerm $pin] ne "NULL"} {
            lappend ends [$inst getName]/$pin
        }
    }
}
foreach line [split [read [set file [open $eco_patch]]] "\n"] {
    if {[lindex $line 0] eq "connect" && [lindex $line 2] eq "D" && ![string match ${eco_prefix}_* [lindex $line 1]]} {
        lappend ends [[eco_find_inst [lindex $line 1]] getName]/D
    }
}
close $file
lappend ends [$anchor getName]/SCD
set ends [lsort -unique $ends]
global_route -start_incremental

# a net over the fan-out limit takes a buffer ahead of the new cells' pins
set fanout_cells {}
foreach net [dict values $touched_nets] {
    if {[$net getSigType] ne "SIGNAL" || [eco_sinks $net] <= $eco_max_fanout} {
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] in $new_insts} {
            lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    if {[eco_sinks $net] - [llength $pins] + 1 > $eco_max_fanout} {
        error "eco: [$net getName] has [eco_sinks $net] sinks, of which only [llength $pins] are new"
    }
    set sinks [eco_sinks $net]
    set iterm [[eco_find_inst [get_full_name [get_cells -of_objects [lindex $pins 0]]]] findITerm [get_property [lindex $pins 0] lib_pin_name]]
    insert_buffer -buffer_cell $eco_fanout_buffer -load_pins $pins \
        -buffer_name ${eco_prefix}_fanout -net_name ${eco_prefix}_fanout_net
    set cell [net_driver [$iterm getNet]]
    eco_touch [$iterm getNet]
    lappend fanout_cells $cell
    puts "eco: [$cell getName] ([[$cell getMaster] getName]) takes [llength $pins] of the $sinks sinks of [$net getName]"
}
if {[llength $fanout_cells] > 0} {
    set new_insts [concat $new_insts $fanout_cells]
    set locked [eco_lock $new_insts]
    detailed_placement
    eco_unlock $locked
    estimate_parasitics -global_routing
}

set hold_cells {}
for {set round 0} {$round < 4} {incr round} {
    set repaired 0
    foreach end $ends {
        set pin [get_pins $end]
        set hold [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        puts [format "eco: round %d, %s hold %.3f setup %.3f" $round $end $hold $setup]
        if {$hold < $eco_hold_margin && $setup > 2 * $eco_setup_margin + 0.5} {
            set iterm [[eco_find_inst [file dirname $end]] findITerm [file tail $end]]
            lassign [eco_center [$iterm getInst]] px py
            insert_buffer -buffer_cell $hold_delay_cell -load_pins $pin \
                -location [list [expr {$px * $unit}] [expr {$py * $unit}]] \
                -buffer_name ${eco_prefix}_hold -net_name ${eco_prefix}_hold_net
            set cell [net_driver [$iterm getNet]]
            eco_touch [[$cell findITerm A] getNet]
            eco_touch [$iterm getNet]
            lappend hold_cells $cell
            puts "eco: [$cell getName] ([[$cell getMaster] getName]) ahead of $end"
            incr repaired
        }
    }
    if {$repaired == 0} {
        break
    }
    set new_insts [concat $new_insts $hold_cells]
    set locked [eco_lock $new_insts]
    detailed_placement
    eco_unlock $locked
    estimate_parasitics -global_routing
}
foreach end $ends {
    set pin [get_pins $end]
    if {[get_property $pin slack_min] < 0 || [get_property $pin slack_max] < $eco_setup_margin} {
        error "eco: $end misses after repair"
    }
}
puts "eco: [llength $fanout_cells] fan-out buffers and [llength $hold_cells] delay cells on the new paths"
global_route -end_incremental
check_placement
report_check_types -max_slew -max_capacitance -max_fanout -violators

# fillers back into the gaps, then the detailed route of the nets without wires
filler_placement -prefix $eco_filler_prefix $filler_cells
check_placement
set_thread_count $route_thread_count
detailed_route -output_drc $build_dir/place/drc.rpt -droute_end_iter $route_iterations \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]
set_thread_count $thread_count
check_antennas -report_file $build_dir/place/antenna.rpt

save_stage route
write_def $build_dir/route/$design.def
write_verilog -remove_cells [list $bond_pad_master {*}$filler_cells] $build_dir/route/$design.v
