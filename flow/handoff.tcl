source [file join [file dirname [info script]] setup.tcl]

# one corner a session, so that each view holds that corner's delays alone
set corner $::env(HANDOFF_CORNER)
if {$corner eq "fast"} {
    set liberty_files $fast_liberty_files
}
set out $build_dir/handoff
file mkdir $out

load_stage final
set ::clock_tree_built 1

# parasitics and timing view
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $out/${design}_$corner.spef
write_timing_model $out/${design}_$corner.lib

# views that do not depend on the corner
if {$corner eq "slow"} {
    set layout_only {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master getType] in {PAD_SPACER CORNER COVER COVER_BUMP} || [string match *FILL* [$master getType]]} {
                lappend layout_only [$master getName]
            }
        }
    }
    write_verilog -remove_cells [lsort -unique $layout_only] $out/$design.v
    write_abstract_lef $out/$design.lef
    write_sdc $out/$design.sdc
}
