source [file join [file dirname [info script]] setup.tcl]

set wire_dir $build_dir/wire
set wire_base $::env(ECO_WIRE_BASE)
set wire_edits $::env(ECO_WIRE_EDITS)
set wire_step $::env(ECO_WIRE_STEP)
set wire_script [file join [file dirname [info script]] eco_wire.py]
set wire_layers Metal1-Metal3
file mkdir $wire_dir

foreach lef $lef_files {
    read_lef $lef
}

if {$wire_step eq "route"} {
    if {[file normalize $wire_base] eq [file normalize $build_dir/route/$design.def]} {
        error "eco_wire: the base $wire_base would be overwritten"
    }

    # connections and cuts, on the DEF text
    exec python3 $wire_script cut --base $wire_base --edits $wire_edits --lef {*}$lef_files \
        --out $wire_dir/patched.def --report $wire_dir/plan.json --nets $wire_dir/nets.txt \
        --avoid $wire_dir/avoid.txt >@ stdout 2>@ stderr
    read_def $wire_dir/patched.def
    set block [ord::get_db_block]

    set routed {}
    set joins {}
    set list [open $wire_dir/nets.txt]
    while {[gets $list line] >= 0} {
        set fields [split $line " "]
        switch -- [lindex $fields 0] {
            net {
                lappend routed [lindex $fields 1]
            }
            join {
                lappend joins [lrange $fields 1 end]
            }
        }
    }
    close $list
    puts "eco_wire: [llength $routed] nets to wire: $routed"

    # every net's wiring becomes special wiring, which the router leaves alone
    set shape [odb::new_dbShape]
    set shapes [odb::new_dbWireShapeItr]
    set held {}
    set held_shapes 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL"} {
            continue
        }
        set swire [odb::dbSWire_create $net ROUTED]
        odb::dbWireShapeItr_begin $shapes $wire
        while {[odb::dbWireShapeItr_next $shapes $shape]} {
            if {[odb::dbShape_isVia $shape]} {
                lassign [odb::dbShape_getViaXY $shape] x y
                odb::dbSBox_create $swire [odb::dbShape_getTechVia $shape] $x $y NONE
            } else {
                set box [odb::dbShape_getBox $shape]
                odb::dbSBox_create $swire [odb::dbShape_getTechLayer $shape] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
            incr held_shapes
        }
        odb::dbWire_destroy $wire
        $net setSpecial
        lappend held $net
    }
    puts "eco_wire: [llength $held] nets held with $held_shapes shapes"

    # Each new pin of a routed net gets a connector net of its own, from the
    # pin to a block pin on the nearest Metal1 to Metal3 wiring of the net.
    # Nets without wiring are routed whole.
    set connectors {}
    set terminals {}
    foreach join $joins {
        lassign $join name inst pin layer x1 y1 x2 y2
        set connector [odb::dbNet_create $block eco_wire_join_[llength $connectors]]
        set iterm [[$block findInst $inst] findITerm $pin]
        $iterm disconnect
        $iterm connect $connector

        # the held shapes under the block pin go over to the connector, so the
        # pin can be reached
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        set carried [odb::dbSWire_create $connector ROUTED]
        foreach swire [[$block findNet $name] getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] || [$sbox getTechLayer] ne $tech_layer} {
                    continue
                }
                set box [$sbox getBox]
                if {[$box xMin] <= $x1 && [$box xMax] >= $x2 && [$box yMin] <= $y1 && [$box yMax] >= $y2} {
                    odb::dbSBox_create $carried $tech_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
                    odb::dbSBox_destroy $sbox
                }
            }
        }
        set bterm [odb::dbBTerm_create $connector [$connector getName]]
        $bterm setIoType INOUT
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $tech_layer $x1 $y1 $x2 $y2
        $bpin setPlacementStatus FIRM
        lappend connectors $connector
        lappend terminals $bterm
    }
    foreach name $routed {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco_wire: no net $name in the scratch design"
        }
    }
    # where a connector broke a rule in an earlier round, the router keeps off
    if {[file exists $wire_dir/avoid.txt]} {
        set avoid [open $wire_dir/avoid.txt]
        while {[gets $avoid line] >= 0} {
            lassign [split $line " "] name layer x1 y1 x2 y2
            set margin [ord::microns_to_dbu 0.3]
            odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
                [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]
            puts "eco_wire: keeping off $layer at $x1 $y1 $x2 $y2 ($name)"
        }
        close $avoid
    }
    set_routing_layers -signal $wire_layers
    global_route -guide_file $wire_dir/guides.txt
    detailed_route -output_drc $wire_dir/scratch_drc.rpt -droute_end_iter $route_iterations \
        -bottom_routing_layer [lindex [split $wire_layers -] 0] -top_routing_layer [lindex [split $wire_layers -] 1]

    # A connector meets its held net at the block pin, which the scratch
    # session takes for a short between two nets. Other markers are counted.
    set report [open $wire_dir/scratch_drc.rpt]
    set other 0
    set meeting 0
    foreach marker [lrange [split [read $report] "\n"] 0 end] {
        if {[regexp {^\s+srcs: (.*)$} $marker match sources]} {
            if {[regexp {^net:eco_wire_join_\d+ net:\S+$} $sources] || [regexp {^net:\S+ net:eco_wire_join_\d+$} $sources]} {
                incr meeting
            } else {
                incr other
            }
        }
    }
    close $report
    puts "eco_wire: scratch route ends with $meeting markers where connectors meet their nets and $other others"

    # the special wiring and the block pins go again, and only the routed
    # nets have wiring in the scratch DEF
    foreach net $held {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
    }
    foreach bterm $terminals {
        odb::dbBTerm_destroy $bterm
    }
    foreach connector $connectors {
        foreach swire [$connector getSWires] {
            odb::dbSWire_destroy $swire
        }
    }
    write_def $wire_dir/scratch.def
    exit
}

# the rules of the edit on a wired DEF alone
set check_script [file join [file dirname [info script]] eco_wire_check.py]
if {$wire_step eq "compare"} {
    exec python3 $check_script --base $wire_base --result $::env(ECO_WIRE_RESULT) --edits $wire_edits \
        --lef {*}$lef_files >@ stdout 2>@ stderr
    exit
}
if {$wire_step ne "check"} {
    error "eco_wire: ECO_WIRE_STEP is route, check or compare, not $wire_step"
}

# new wiring appended to the patched DEF, then checked on its own
exec python3 $wire_script splice --patched $wire_dir/patched.def --routed $wire_dir/scratch.def \
    --report $wire_dir/plan.json --lef {*}$lef_files --out $wire_dir/wired.def >@ stdout 2>@ stderr
read_def $wire_dir/wired.def

# the rule check works gcell by gcell, so the wired design needs a grid
set block [ord::get_db_block]
if {[$block getGCellGrid] eq "NULL"} {
    set die [$block getDieArea]
    set gcell [expr {15 * [[[ord::get_db_tech] findLayer Metal2] getPitchY]}]
    set grid [odb::dbGCellGrid_create $block]
    $grid addGridPatternX [$die xMin] [expr {[$die dx] / $gcell}] $gcell
    $grid addGridPatternY [$die yMin] [expr {[$die dy] / $gcell}] $gcell
}
set drc_file $wire_dir/drc.rpt
drt::check_drc -output_file $drc_file
set report [open $drc_file]
set markers [read $report]
close $report
set drc [regexp -all -line {^violation type:} $markers]

# Each rule that new wiring broke is kept for the next round, which routes
# its connector elsewhere.
set routed_nets {}
set list [open $wire_dir/nets.txt]
while {[gets $list line] >= 0} {
    set fields [split $line " "]
    if {[lindex $fields 0] eq "net"} {
        lappend routed_nets [lindex $fields 1]
    }
}
close $list
set avoid [open $wire_dir/avoid.txt a]
foreach {- sources x1 y1 x2 y2 layer} [regexp -all -inline -line \
    {srcs: (.*)\n\s*bbox = \( ?([-\d.]+), ([-\d.]+) ?\) - \( ?([-\d.]+), ([-\d.]+) ?\) on Layer (\S+)} $markers] {
    foreach source [split $sources " "] {
        set name [string range $source 4 end]
        if {[string match net:* $source] && [lsearch -exact $routed_nets $name] >= 0} {
            puts $avoid "$name $layer [join [lmap value [list $x1 $y1 $x2 $y2] {ord::microns_to_dbu $value}] { }]"
        }
    }
}
close $avoid
set antennas [check_antennas -report_file $wire_dir/antenna.rpt]
puts "eco_wire: $drc router violations, $antennas antenna violations"

if {$drc != 0 || $antennas != 0} {
    error "eco_wire: the wired design is not clean"
}
save_stage route
write_def $build_dir/route/$design.def
write_verilog -remove_cells [list $bond_pad_master {*}$filler_cells] $build_dir/route/$design.v
exec python3 $check_script --base $wire_base --result $build_dir/route/$design.def --edits $wire_edits \
    --lef {*}$lef_files >@ stdout 2>@ stderr
