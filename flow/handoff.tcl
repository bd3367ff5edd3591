source [file join [file dirname [info script]] setup.tcl]

# one corner a run, so that each view holds that corner's delays alone, and a
# run of its own for each grade's constraints
set corner $::env(HANDOFF_CORNER)
if {$corner eq "fast"} {
    set liberty_files $fast_liberty_files
}
set out $build_dir/handoff
file mkdir $out

read_libraries
read_db $build_dir/final/$design.odb
set ::clock_tree_built 1
# The constraints give every input a board driver. In a timing view that
# driver's delay would sit in every arc from an input, the clock's among
# them, and make hold at the board look better than it is, so the views are
# made without it and the board puts its own driver on the pins.
rename set_driving_cell board_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(FLOW_SDC)
rename set_driving_cell {}
rename board_driving_cell set_driving_cell
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

if {$corner eq "constraints"} {
    write_sdc $out/$::env(HANDOFF_SDC)
    exit
}

# parasitics and timing view
# the kit gives one set of extraction rules, so the slow run writes the
# one SPEF and both runs time the routed wires from it
if {$corner eq "slow"} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out/$design.spef
}
read_spef $out/$design.spef
report_checks -path_delay max -to [get_ports fmt_valid] -format end -digits 3
write_timing_model $out/${design}_$corner.lib

# views that do not depend on the corner
if {$corner eq "slow"} {
    set layout_only {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master getType] in {PAD_SPACER CORNER COVER COVER_BUMP CORE_SPACER} || [string match *FILL* [$master getType]]} {
                lappend layout_only [$master getName]
            }
        }
    }
    write_verilog -remove_cells [lsort -unique $layout_only] $out/$design.v
    write_abstract_lef $out/$design.lef
}
