source [file join [file dirname [info script]] setup.tcl]

read_corners
read_db $build_dir/final/$design.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# the data and scan data pins that the ECO's edits connect anew
set pins {}
set edits [open $::env(ECO_EDITS)]
while {[gets $edits line] >= 0} {
    lassign [split $line " "] kind inst pin
    if {$kind eq "connect" && $pin in {D SCD}} {
        lappend pins [get_pins [string map {\[ \\\[ \] \\\]} $inst]/$pin]
    }
}
close $edits
puts "eco paths: [llength $pins] pins in [file tail $::env(FLOW_SDC)]"
report_checks -path_delay max -corner slow -to $pins -group_path_count 10 -format end -digits 3
report_checks -path_delay min -corner fast -to $pins -group_path_count 10 -format end -digits 3
