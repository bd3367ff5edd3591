source [file join [file dirname [info script]] setup.tcl]

set saif $::env(GLITCH_SAIF)
set scope [split $::env(GLITCH_SCOPE) /]
set out_table $::env(GLITCH_POWER_TABLE)

# Typical corner on the routed layout, in OpenROAD as sign-off's power check
# runs. On the same activity the router's timer gave each scan flop about half
# the clock pin power that OpenROAD gives, so it would not add up with
# sign-off's figure.
foreach lef $lef_files {
    read_lef $lef
}
foreach liberty $::env(GLITCH_LIBERTY) {
    read_liberty $liberty
}
read_def $::env(GLITCH_DEF)
read_spef $::env(GLITCH_SPEF)
source constraints/common.sdc
set_cmd_units -time ns

# signal nets by plain name
set supplies {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        lappend supplies [$net getName]
    }
}
set design_nets [dict create]
foreach net [get_nets *] {
    set name [string map {\\ {}} [get_full_name $net]]
    if {$name ni $supplies} {
        dict set design_nets $name $net
    }
}

# The simulator's SAIF gives nets, not pins, because it folds the cells into
# their parent. Each net's activity goes to every pin and port on it.
proc set_net_activity {net density duty} {
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins]} {
        set_power_activity -pins $pins -density $density -duty $duty
    }
    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "input"} {
            set_power_activity -input_ports $port -density $density -duty $duty
        }
    }
}

set stream [open $saif]
set stack {}
set duration ""
set tick_ns ""
set nets 0
set transitions 0
set x_nets 0
set unknown {}
while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\(DURATION\s+(\d+)\)$} $line -> duration]} {
        continue
    }
    if {[regexp {^\(TIMESCALE\s+(\d+)\s*(s|ms|us|ns|ps|fs)\)$} $line -> count unit]} {
        set tick_ns [expr {$count * [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit]}]
        continue
    }
    if {[regexp {^\(INSTANCE\s+(\S+)$} $line -> name]} {
        lappend stack [string map {\\ {}} $name]
        continue
    }
    if {$line eq "(NET"} {
        lappend stack (NET)
        continue
    }
    if {$line eq ")"} {
        set stack [lrange $stack 0 end-1]
        continue
    }
    if {[lindex $stack end] ne "(NET)" || [lrange $stack 0 end-1] ne $scope} {
        continue
    }
    if {![regexp {^\((\S+)\s+\(T0\s+(\d+)\)\s+\(T1\s+(\d+)\)\s+\(TX\s+(\d+)\)\s+\(TC\s+(\d+)\)} $line -> name low high unknown_time toggles]} {
        if {[regexp {^\((\S+)\s+\(T0} $line]} {
            error "glitch power: unparsed SAIF line: $line"
        }
        continue
    }
    if {$duration eq "" || $tick_ns eq ""} {
        error "glitch power: $saif gives no DURATION or TIMESCALE ahead of its nets"
    }
    set name [string map {\\ {}} $name]
    if {![dict exists $design_nets $name]} {
        lappend unknown $name
        continue
    }
    set_net_activity [dict get $design_nets $name] \
        [expr {$toggles / ($duration * $tick_ns)}] [expr {double($high) / $duration}]
    incr nets
    incr transitions $toggles
    if {$unknown_time > 0} {
        incr x_nets
    }
}
close $stream
if {$nets == 0} {
    error "glitch power: no net of scope [join $scope /] in $saif"
}
if {[llength $unknown]} {
    error "glitch power: [llength $unknown] nets of the activity are not in the layout, [lindex $unknown 0] first"
}
puts [format "glitch power: window %.3f ns, %d of %d nets annotated, %d transitions, %d nets with X time" \
    [expr {$duration * $tick_ns}] $nets [dict size $design_nets] $transitions $x_nets]

# every connected signal pin of a timed cell must have taken the window's activity
set left 0
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] eq "internal" || [$pin net] eq "NULL"} {
        continue
    }
    if {[get_property [get_cells -of_objects $pin] is_hierarchical] || [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]] eq ""} {
        continue
    }
    if {[lindex [get_property $pin activity] 2] ne "user"} {
        incr left
        if {$left <= 5} {
            puts "glitch power: no activity on [get_full_name $pin]"
        }
    }
}
if {$left} {
    error "glitch power: $left pins took no activity from $saif"
}

report_power -digits 4
report_power -instances [get_cells *] -digits 6 -format json > $out_table
