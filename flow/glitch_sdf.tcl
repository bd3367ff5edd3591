source [file join [file dirname [info script]] setup.tcl]

set out $::env(GLITCH_BUILD)
file mkdir $out

# typical corner on the routed layout
foreach liberty $::env(GLITCH_LIBERTY) {
    read_liberty $liberty
}
read_db $build_dir/final/$design.odb

# Bond pads carry no logic. They leave this copy of the layout, so that
# neither the netlist nor the SDF names them, and their nets have no
# parasitics to lose.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $bond_pad_master} {
        odb::dbInst_destroy $inst
    }
}
read_spef $::env(GLITCH_SPEF)

# Board conditions come from the constraints, without the mode's clocks.
# Ideal clocks would give the registers' clock pins a zero slew, and the
# on-chip derates would skew the typical delays.
source constraints/common.sdc
unset_timing_derate

# fill and decap cells have no signal pin, so the netlist leaves them out
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
    set signals [lmap term [$master getMTerms] {expr {[$term getSigType] ni {POWER GROUND}}}]
    if {1 ni $signals} {
        lappend physical [$master getName]
    }
}
write_verilog -remove_cells $physical $out/$design.v
write_sdf -include_typ -compute_unused_arcs -digits 3 $out/$design.sdf
puts "glitch sdf: [llength [get_nets *]] nets, [llength $physical] fill and decap masters left out of the netlist"
