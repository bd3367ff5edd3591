lassign $argv out
set sources [lrange $argv 1 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# slow corner, macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib

# wires from the layers, not the wire-load model
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Pads are barred from mapping, which would otherwise use input pads as buffers.
set_dont_use sg13g2_IOPad*
set_thread_count 4

# Every register of the RTL keeps a cell of its own and its polarity, even where
# it is constant or equal to another, because sign-off pairs registers by name.
set_design_rules -same_polarity -keep_macros -keep_cells
set_register_policy keep
set_keep_registers

read_rtl -top weaverbird {*}$sources
link_design weaverbird

# scan_en has no reader until the chains are stitched
set_dont_touch [get_cells u_pad_*]

# An SDC line that synthesis can't run is only a warning, so a missing period
# would leave the core clock out unnoticed.
if {![info exists ::env(CORE_PERIOD)]} {
    error "CORE_PERIOD is not set"
}
read_sdc -read_dir constraints constraints/func.sdc

synthesize -stages $out/stages

# Register copies made for fan-out are left out, so that the netlist pairs one
# to one with the RTL, and layout buffers those nets instead.
write_netlist -no_copies $out/weaverbird.v
write_register_record -flat $out/registers.tsv

# reports
report_results
report_checks -path_count 10 -format end
report_cell_usage -flat
