# core_clk drives every flop in test mode
create_clock -name core_clk -period $test_period [get_ports core_clk]

# forwarded pins carry core_clk through the test multiplexers
create_generated_clock -name fmt_clk -source [get_ports core_clk] -divide_by 1 [get_ports fmt_clk]
create_generated_clock -name servo_clk -source [get_ports core_clk] -divide_by 1 [get_ports servo_clk]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test_mode puts every flop on core_clk and holds the clock gates open, and
# scan_en tells shift from capture.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis $scan_enable [get_ports scan_en]

source constraints/common.sdc

# tester, a quarter of the period each way
set driven [get_ports {afe_a_sample* afe_b_sample* afe_a_gate afe_b_gate fmt_ready rst_n spi_cs_n spi_mosi head_switch}]
set_input_delay -clock core_clk -max [expr {0.25 * $test_period}] $driven
set_input_delay -clock core_clk -min 1.5 $driven

set strobed [get_ports {fmt_data* fmt_valid fmt_block_start servo_frame servo_data spi_miso irq bist_done bist_fail}]
set_output_delay -clock core_clk -max [expr {0.25 * $test_period}] $strobed
set_output_delay -clock core_clk -min 0.0 $strobed
