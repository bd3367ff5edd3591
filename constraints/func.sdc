# core_clk
# Each speed grade gives its own core period in CORE_PERIOD, taken from the
# environment, so that both grades time the one layout with these files.
set core_period $::env(CORE_PERIOD)
create_clock -name core_clk -period $core_period [get_ports core_clk]

# Each divided clock is created on its test multiplexer rather than on the divider
# register, which the clock tree builder cannot start from.
create_generated_clock -name div2_clk -source [get_ports core_clk] -divide_by 2 \
    [get_pins u_core.u_clocks.u_div2_clk_mux.u_cell/X]
create_generated_clock -name div4_clk -source [get_ports core_clk] -divide_by 4 \
    [get_pins u_core.u_clocks.u_div4_clk_mux.u_cell/X]

# forwarded clocks
create_generated_clock -name fmt_clk -source [get_pins u_core.u_clocks.u_div2_clk_mux.u_cell/X] \
    -master_clock div2_clk -divide_by 1 [get_ports fmt_clk]
create_generated_clock -name servo_clk -source [get_pins u_core.u_clocks.u_div4_clk_mux.u_cell/X] \
    -master_clock div4_clk -divide_by 1 [get_ports servo_clk]

# afe_clk and spi_clk
create_clock -name afe_clk -period 12.5 [get_ports afe_clk]
create_clock -name spi_clk -period 100.0 [get_ports spi_clk]

# The timer's clock network ignores case analysis, so the test path of these
# two multiplexers is cut by hand to keep core_clk off the pad clock trees.
set_disable_timing -from A1 -to X [get_cells {u_core.u_clocks.u_afe_clk_mux.u_cell u_core.u_clocks.u_spi_clk_mux.u_cell}]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Both test controls are held low in normal operation, so every test
# multiplexer passes its functional clock.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/common.sdc

# sample inputs
set samples [get_ports {afe_a_sample* afe_b_sample* afe_a_gate afe_b_gate}]
set_input_delay -clock afe_clk -max 5.6 $samples
set_input_delay -clock afe_clk -min 1.5 $samples

# byte bus
set bus [get_ports {fmt_data* fmt_valid fmt_block_start}]
set_output_delay -clock fmt_clk -max 5.8 $bus
set_output_delay -clock fmt_clk -min 0.0 $bus
set_input_delay -clock fmt_clk -max 6.5 [get_ports fmt_ready]
set_input_delay -clock fmt_clk -min 0.0 [get_ports fmt_ready]

# servo link
set servo [get_ports {servo_frame servo_data}]
set_output_delay -clock servo_clk -max 12.0 $servo
set_output_delay -clock servo_clk -min 0.0 $servo

# register port
# The spi_cs_n delay also sets the recovery check of the frame reset, whose
# release must reach the bit count before the first rising spi_clk edge.
set_input_delay -clock spi_clk -clock_fall -max 40.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_clk -clock_fall -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock spi_clk -max 40.0 [get_ports spi_miso]
set_output_delay -clock spi_clk -min 0.0 [get_ports spi_miso]

# asynchronous inputs
# rst_n is released through a two-flop synchronizer in each clock domain, so
# its delay is bounded to one core cycle and its hold check is dropped.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# head_switch enters the afe_clk domain through a two-flop synchronizer, so
# only its delay to the first stage is bounded.
set_max_delay $core_period -ignore_clock_latency -from [get_ports head_switch]
set_false_path -hold -from [get_ports head_switch]

# static outputs
# irq, bist_done and bist_fail have no board clock, so they are bounded from
# their registers instead of timed against one.
set_max_delay $core_period -ignore_clock_latency -to [get_ports {irq bist_done bist_fail}]

# crossings
# The FIFO entries are read only after the Gray write pointer has passed its
# synchronizer, so one core cycle bounds the pointer and the entries alike.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks afe_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks afe_clk] -to [get_clocks core_clk]

# SPI request toggle through its synchronizer, with command and data held in
# spi_clk registers until the next frame completes.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks spi_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks spi_clk] -to [get_clocks core_clk]

# SPI read data is held in a core_clk register from the access until the next
# request, eight spi_clk cycles ahead of its first bit.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_clk]

# No functional path enters the afe_clk domain. The only paths into it are the
# scan chains' data pins on its first flops, which scan_en holds off in this
# mode, so they are bounded like the other crossings.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks {core_clk div2_clk div4_clk spi_clk}] -to [get_clocks afe_clk]
set_false_path -hold -from [get_clocks {core_clk div2_clk div4_clk spi_clk}] -to [get_clocks afe_clk]

# Scan input hops. Four sample pads double as scan inputs, and in func and bist
# scan_en is 0, so the hop from each of them to the scan data pin of its chain's
# first flop carries no functional data. The kit's Liberty gives the scan data
# checks of its scan flops no condition on SCE, so case analysis on scan_en
# cannot remove them. The hops into a first flop on core_clk are bounded by
# the afe_clk period instead of the core period, each found from its pad; a
# false path would leave the crossing unbounded. A first flop on another clock
# (the falling-edge spi_miso register, on spi_clk in these modes) is timed
# within that period already. Shift mode times every hop.
set core_clk_data {}
foreach pin [all_registers -clock core_clk -data_pins] {
    dict set core_clk_data [get_full_name $pin] 1
}
foreach scan_input {afe_a_sample[0] afe_a_sample[1] afe_b_sample[0] afe_b_sample[1]} {
    foreach pin [get_fanout -flat -endpoints_only -from [get_ports $scan_input]] {
        set name [get_full_name $pin]
        if {[string match */SCD $name] && [dict exists $core_clk_data $name]} {
            set_max_delay 12.5 -ignore_clock_latency -from [get_ports $scan_input] -to $pin
        }
    }
}
