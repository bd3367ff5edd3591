source [file join [file dirname [info script]] setup.tcl]

set corner $::env(FLOW_CORNER)
set def_file $::env(FLOW_DEF)
set limit $sram_offset($corner)

set failures 0
proc judge {ok text} {
    if {$ok} {
        puts "pass: $text"
    } else {
        puts "FAIL: $text"
        incr ::failures
    }
}

if {![file exists $def_file]} {
    puts "FAIL: no layout at $def_file"
    exit 1
}
foreach lef $lef_files {
    read_lef $lef
}
if {$corner eq "fast"} {
    set libraries $fast_liberty_files
} else {
    set libraries $liberty_files
}
foreach liberty $libraries {
    read_liberty $liberty
}
read_def $def_file
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# routed layouts are extracted, placed ones estimated
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

proc late {pin} {
    return [get_property $pin arrival_max_rise]
}

proc early {pin} {
    return [get_property $pin arrival_min_rise]
}

# The offset is taken the way a hold check sees it: the earliest edge at any
# wrapper register against the latest edge at the macro pin.
puts [format "%-40s %-11s %5s %8s %8s %8s" macro pin flops macro flops offset]
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    incr macros
    set name [$inst getName]
    foreach clock_pin {A_CLK A_BIST_CLK} {
        set flops [wrapper_flops $name $clock_pin]
        set macro_arrival [late [get_pins $name/$clock_pin]]
        set first ""
        set count 0
        foreach pin $flops {
            set arrival [early $pin]
            if {$arrival eq ""} {
                continue
            }
            incr count
            if {$first eq "" || $arrival < $first} {
                set first $arrival
            }
        }
        if {$count == 0 || $macro_arrival eq ""} {
            judge 0 "$name $clock_pin has no clocked wrapper register or no clock"
            continue
        }
        set offset [expr {$first - $macro_arrival}]
        puts [format "%-40s %-11s %5d %8.3f %8.3f %8.3f" $name $clock_pin $count $macro_arrival $first $offset]
        judge [expr {$offset >= $limit}] [format "%s %s ahead by %.3f ns at the %s corner (at least %.2f)" \
            $name $clock_pin $offset $corner $limit]
    }
}

judge [expr {$macros > 0}] "$macros macros in the layout"

# insertion and skew at the port registers, by clock
array set arrivals {}
set port_flops [get_fanout -from [get_ports $port_inputs] -endpoints_only]
foreach pin [get_fanin -to [get_ports $port_outputs] -startpoints_only] {
    lappend port_flops $pin
}
foreach pin $port_flops {
    if {[get_property $pin direction] ne "input"} {
        continue
    }
    set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
    if {$clock_pin eq ""} {
        continue
    }
    # a falling-edge register is timed from the other edge of its clock
    set latency [expr {min([late $clock_pin], [get_property $clock_pin arrival_max_fall])}]
    foreach clock [get_property $clock_pin clocks] {
        lappend arrivals([get_full_name $clock]) $latency
    }
}
puts [format "%-10s %5s %8s %8s %8s %8s" clock flops first mean last spread]
foreach clock [lsort [array names arrivals]] {
    set values [lsort -real -unique $arrivals($clock)]
    set sum 0.0
    foreach value $arrivals($clock) {
        set sum [expr {$sum + $value}]
    }
    set mean [expr {$sum / [llength $arrivals($clock)]}]
    set spread [expr {max($mean - [lindex $values 0], [lindex $values end] - $mean)}]
    puts [format "%-10s %5d %8.3f %8.3f %8.3f %8.3f" $clock [llength $arrivals($clock)] \
        [lindex $values 0] $mean [lindex $values end] $spread]
}

puts "clock offset at the $corner corner: $failures failed"
exit [expr {$failures > 0}]
