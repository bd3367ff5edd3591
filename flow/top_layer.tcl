source [file join [file dirname [info script]] setup.tcl]

set def_file $build_dir/final/$design.def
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
    puts "top layer check: $::failures failed"
    exit [expr {$::failures > 0}]
}

if {![file exists $def_file]} {
    judge 0 "no routed design at $def_file"
    finish
}
foreach lef $lef_files {
    read_lef $lef
}
read_def $def_file

set limits [read [open $limits_file]]
if {![regexp {top_layer\s*=\s*"([^"]+)"} $limits -> top_layer]} {
    judge 0 "no routing top_layer in $limits_file"
    finish
}
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set block [ord::get_db_block]

proc high {layer} {
    if {[$layer getType] eq "CUT"} {
        set layer [$layer getUpperLayer]
    }
    return [expr {[$layer getRoutingLevel] > $::top_level}]
}

proc via_high {via} {
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [high $layer]} {
            return 1
        }
    }
    return 0
}

# every signal and clock net: routed segments and vias, then special wires
set nets 0
set segments 0
set high_segments 0
set high_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    incr nets
    set count 0
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set layer NULL
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
                    || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
                set layer [$decoder getLayer]
            } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT
                    || $op == $odb::dbWireDecoder_RECT} {
                incr segments
                if {$layer ne "NULL" && [high $layer]} {
                    incr count
                }
            } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
                incr segments
                set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
                if {[via_high $via]} {
                    incr count
                }
                set layer [$decoder getLayer]
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            incr segments
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [high $layer]} {
                incr count
            } elseif {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                if {$via ne "NULL" && [via_high $via]} {
                    incr count
                }
            }
        }
    }
    if {$count > 0} {
        incr high_segments $count
        lappend high_nets "[$net getName] ($count)"
    }
}
judge [expr {$segments > 0}] "$segments wire points and vias on $nets signal and clock nets"
judge [expr {$high_segments == 0}] \
    "$high_segments wire points or vias above $top_layer[expr {$high_segments ? ": [lrange $high_nets 0 9]" : ""}]"

# port pins above the top layer must be the bond pads of their own pads
set pad_pins 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {![high $layer]} {
                continue
            }
            set on_pad 0
            foreach iterm [$net getITerms] {
                set instance [$iterm getInst]
                set master [$instance getMaster]
                if {[string match bondpad* [$master getName]]} {
                    set pad [$instance getBBox]
                    if {[$box xMin] >= [$pad xMin] && [$box xMax] <= [$pad xMax]
                            && [$box yMin] >= [$pad yMin] && [$box yMax] <= [$pad yMax]} {
                        set on_pad 1
                    }
                }
            }
            judge $on_pad "port [$bterm getName] on [$layer getName] [expr {$on_pad ? "lies on its bond pad" : "is not a bond pad"}]"
            incr pad_pins $on_pad
        }
    }
}
puts "top layer: $high_segments signal wires above $top_layer, $pad_pins bond-pad pins above $top_layer"
finish
