# kit
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set lef_files [list \
    $platform_dir/lef/sg13g2_tech.lef \
    $platform_dir/lef/sg13g2_stdcell.lef \
    $platform_dir/lef/sg13g2_io.lef \
    $platform_dir/lef/bondpad_70x70.lef \
    $sram_dir/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
    $sram_dir/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef]

set liberty_files [list \
    $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $sram_dir/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
    $sram_dir/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib]

set design weaverbird
set thread_count 4

# floorplan
set site CoreSite
set row_height 3.78
set site_width 0.48
set target_utilization 0.53
set seal_ring_offset 70.0
set bond_pad_size 70.0
set pad_depth 180.0
set pad_width 80.0
set corner_size 180.0
set core_margin 50.0

# tracks on the cell grid, not the technology LEF's pitches
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# pads, in order of rising x (north, south) or rising y (west, east)
set supply_pads {vdd vss iovdd iovss}
set pad_order(west) {
    afe_b_gate afe_b_sample_0 afe_b_sample_1 afe_b_sample_2 afe_b_sample_3
    afe_b_sample_4 afe_b_sample_5 vdd vss iovdd iovss afe_a_sample_0
    afe_a_sample_1 afe_a_sample_2 afe_a_sample_3 afe_a_sample_4 afe_a_sample_5
    afe_a_gate afe_clk}
set pad_order(east) {
    servo_data servo_frame servo_clk fmt_ready fmt_block_start fmt_valid
    fmt_data_0 fmt_data_1 vdd vss iovdd iovss fmt_data_2 fmt_data_3 fmt_data_4
    fmt_data_5 fmt_data_6 fmt_data_7 fmt_clk}
set pad_order(north) {
    core_clk rst_n spi_clk vdd vss iovdd iovss spi_cs_n spi_mosi spi_miso irq}
set pad_order(south) {
    head_switch test_mode vdd vss iovdd iovss scan_en bist_done bist_fail}

# sg13g2_IOPadIOVdd breaks Cnt.b and TV2.b where another pad abuts it, and a
# filler of 1 um on each side clears both
set spaced_pads {iovdd}
set pad_spacer_width 1.0
set pad_fillers {
    sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set bond_pad_master bondpad_70x70
set bond_pad_shift {5.0 -70.0}

# macros
set outer_strip {u_track_0 u_track_1}
set inner_strip {u_track_2 u_track_3 u_table}
set wrapper_channel 90.0
set strip_gap 7.56

# wide gaps let vertical wires pass between the macros of a strip, and strips
# against the east edge gave the least overflow at global routing
set macro_gap 19.2
set strip_align east
set macro_halo_x 10.0
set macro_halo_y 5.0
set mouth_length 40.0
set row_min_width 20.0

# power grid
set ring_layers {TopMetal1 TopMetal2}
set ring_width 15.0
set ring_spacing 5.0
set ring_core_offset 4.0
set rail_width 0.44
set strap_width 6.0
set strap_pitch 75.6
set strap_offset 13.6
set macro_strap_layer Metal5
set macro_strap_width 2.0
set macro_strap_pitch 20.0
set macro_strap_offset 4.0
set ir_drop_limit 0.03
set supply_voltage 1.2

# scan
set scan_chain_count 4
set scan_inputs {afe_a_sample_1 afe_a_sample_0 afe_b_sample_1 afe_b_sample_0}
set scan_outputs {fmt_data_3 fmt_data_2 fmt_data_1 fmt_data_0}
set scan_enable_pad u_pad_scan_en
set scan_length_tolerance 0.05
set scan_column_width 40.0
set scan_enable_fanout 16
set synchronizer_first_stage {\.stage\\?\[0\\?\]}
set scan_exempt_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}
set wrapper_pattern {^u_core\.u_buffer_[ab]\.u_(track_[0-3]|table)\.}
array set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2}

# placement
set signal_layers Metal1-Metal5
set clock_layers Metal2-Metal5
set place_density 0.60

# the die is sized for 53% before repair, and placement may add 5 points
set max_place_utilization 0.58
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set routing_adjustment(Metal2) 0.65
set routing_adjustment(Metal3) 0.5
set routing_adjustment(Metal4) 0.15
set routing_adjustment(Metal5) 0.15

# fast corner
set fast_liberty_files [list \
    $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $sram_dir/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
    $sram_dir/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_fast_1p32V_m55C.lib]

# clock tree
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_max_skew 0.15
set bist_clock_gate u_core.u_clocks.u_bist_clock_gate.u_cell
set sram_clock_buffer sg13g2_buf_16
set wrapper_root_buffer sg13g2_buf_4
set wrapper_delay {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1}
set forwarded_clock_pad u_pad_fmt_clk
set byte_bus_delay {sg13g2_dlygate4sd2_1}

# repair, with room for the metal fill, which sign-off's parasitics leave out
# and which took 0.044 ns from register paths in the flow's estimate
set setup_margin 0.1

# the routed load of one repair buffer came out 2% over its limit
set cap_margin 10
set test_sdc constraints/shift.sdc
set scan_input_hold_margin 1.0
set scan_input_delay_cells {sg13g2_dlygate4sd3_1}
set hold_margin 0.1
set hold_delay_cell sg13g2_dlygate4sd3_1
set scan_hold_cells_max 6

# clock checks
set sram_offset(slow) 0.75
set sram_offset(fast) 0.35
set port_inputs {afe_a_sample* afe_b_sample* afe_a_gate afe_b_gate fmt_ready spi_mosi spi_cs_n}
set port_outputs {fmt_data* fmt_valid fmt_block_start servo_frame servo_data spi_miso}

# routing
set route_thread_count 8
set route_iterations 64
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# gds
set kit_klayout $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
set layer_map $platform_dir/sg13g2.map
set gds_files [list \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds \
    $platform_dir/gds/bondpad_70x70.gds \
    $sram_dir/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds \
    $sram_dir/gds/RM_IHPSG13_1P_256x16_c2_bm_bist.gds]
