source [file join [file dirname [info script]] setup.tcl]

load_stage place

# vectorless power, a tenth of the inputs toggling each cycle
set_power_activity -input -activity 0.1
estimate_parasitics -placement
report_power

# each rail fed at its own supply pads alone
file mkdir $build_dir/ir
set failed 0
foreach net {VDD VSS} {
    set level [expr {$net eq "VDD" ? $supply_voltage : 0.0}]
    set points [open $build_dir/ir/$net.sources w]
    set stream [open $build_dir/pdn/sources.csv]
    while {[gets $stream line] >= 0} {
        lassign [split $line ,] name layer x y
        if {$name eq $net} {
            puts $points "$x, $y, 10, $level"
        }
    }
    close $stream
    close $points
    set_pdnsim_net_voltage -net $net -voltage $level
    analyze_power_grid -net $net -vsrc $build_dir/ir/$net.sources \
        -voltage_file $build_dir/ir/$net.voltage.csv -error_file $build_dir/ir/$net.errors

    set worst 0.0
    set stream [open $build_dir/ir/$net.voltage.csv]
    gets $stream
    while {[gets $stream line] >= 0} {
        set worst [expr {max($worst, abs([lindex [split $line ,] end] - $level))}]
    }
    close $stream
    set share [expr {$worst / $supply_voltage}]
    puts [format "ir: %s drops %.1f mV, %.2f%% of the supply (limit %.0f%%)" \
        $net [expr {1000 * $worst}] [expr {100 * $share}] [expr {100 * $ir_drop_limit}]]
    if {$share > $ir_drop_limit} {
        set failed 1
    }
}
if {$failed} {
    error "ir: a rail drops more than its limit"
}
