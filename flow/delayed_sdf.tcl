# Netlist and SDF of the routed layout at one corner, in a session that loads
# that corner alone: with several corners loaded, a forwarded clock took the
# slow corner's latency at the fast one.
source [file join [file dirname [info script]] setup.tcl]

set out $::env(DELAYED_SDF_DIR)
set corner $::env(DELAYED_CORNER)
file mkdir $out

foreach liberty $::env(DELAYED_LIBERTY) {
    read_liberty $liberty
}
read_db $build_dir/final/$design.odb

# Bond pads carry no logic: they leave this copy of the layout, so that
# neither the netlist nor the SDF names them.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $bond_pad_master} {
        odb::dbInst_destroy $inst
    }
}
read_spef $::env(DELAYED_SPEF)

# Board conditions from the constraints, without the mode's clocks, whose
# ideal edges would give the clock pins a zero slew; no on-chip derate.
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
puts "delayed sdf: corner $corner, [llength [get_nets *]] nets, [llength $physical] fill and decap masters left out of the netlist"
