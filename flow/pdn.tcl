source [file join [file dirname [info script]] setup.tcl]

load_stage scan 0

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core ring fed from the pad ring, rails and two top layers of straps
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers $ring_layers -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_core_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -offset $strap_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch \
    -offset $strap_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# the SRAMs' supply pins run upright on Metal4, so Metal5 straps cross them
# and reach TopMetal1
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} \
    -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer $macro_strap_layer -width $macro_strap_width \
    -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid sram -layers [list Metal4 $macro_strap_layer]
add_pdn_connect -grid sram -layers [list $macro_strap_layer TopMetal1]

pdngen

# pdngen joins the ring only to pads that a strap in its layer's own direction
# can reach, and it reaches no core supply pad of the north and south rows and
# no VDD pad of the others, so each core supply pad without one gets a strap here
source [file join [file dirname [info script]] supply_straps.tcl]
file mkdir $build_dir/pdn
set sources [open $build_dir/pdn/sources.csv w]
foreach edge {north south east west} {
    foreach kind {vdd vss} {
        puts $sources [join [strap_supply_pad $edge $kind] ,]
    }
}
close $sources

save_stage pdn
