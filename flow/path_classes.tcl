# Every setup endpoint of a stage below a slack (FLOW_SLACK_MAX, 0 by default:
# the failing ones), at the slow corner with the placement's estimated wires,
# one line each: slack, startpoint, endpoint, launching and capturing clock.
# Clocks are ideal up to placement and propagated after the clock trees.
# flow/path_classes.py groups them by class.
source [file join [file dirname [info script]] setup.tcl]

set stage $::env(FLOW_STAGE)
set out $::env(FLOW_PATHS)
set slack_max [expr {[info exists ::env(FLOW_SLACK_MAX)] ? $::env(FLOW_SLACK_MAX) : 0.0}]
load_stage $stage
if {$stage ni {place spares}} {
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

set file [open $out w]
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_max]
foreach end $ends {
    set start [get_full_name [get_property $end startpoint]]
    set stop [get_full_name [get_property $end endpoint]]
    set from [get_property $end startpoint_clock]
    set to [get_property $end endpoint_clock]
    puts $file [format "%.4f\t%s\t%s\t%s\t%s" [get_property $end slack] $start $stop \
        [expr {$from eq "" ? "-" : [get_full_name $from]}] [expr {$to eq "" ? "-" : [get_full_name $to]}]]
}
close $file
puts "path classes: [llength $ends] endpoints below $slack_max ns written to $out"

# the worst path of each endpoint group in full
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3
