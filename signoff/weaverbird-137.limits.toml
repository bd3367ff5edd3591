kind = "block"
kit = "ihp-sg13g2"
cells = 31000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# corners
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# clocks by mode: the 137.5 MHz grade
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "core_clk"
modes = ["func", "capture", "bist"]
period_ns = 7.273
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "afe_clk"
modes = ["func", "bist"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "spi_clk"
modes = ["func", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "div2_clk"
modes = ["func", "bist"]
period_ns = 14.546
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "fmt_clk"
modes = ["func", "bist"]
period_ns = 14.546
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "div4_clk"
modes = ["func", "bist"]
period_ns = 29.091
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "servo_clk"
modes = ["func", "bist"]
period_ns = 29.091
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 7.273
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.22]

# board timing
[[timing.port]]
name = "afe_*_sample*"
modes = ["func", "bist"]
input_ns = [1.5, 5.6]
against = "pin"

[[timing.port]]
name = "afe_*_gate"
modes = ["func", "bist"]
input_ns = [1.5, 5.6]
against = "pin"

[[timing.port]]
name = "fmt_data*"
modes = ["func", "bist"]
output_ns = [0.0, 5.8]
against = "pin"

[[timing.port]]
name = "fmt_valid"
modes = ["func", "bist"]
output_ns = [0.0, 5.8]
against = "pin"

[[timing.port]]
name = "fmt_block_start"
modes = ["func", "bist"]
output_ns = [0.0, 5.8]
against = "pin"

[[timing.port]]
name = "fmt_ready"
modes = ["func", "bist"]
input_ns = [0.0, 6.5]
against = "pin"

[[timing.port]]
name = "servo_frame"
modes = ["func", "bist"]
output_ns = [0.0, 12.0]
against = "pin"

[[timing.port]]
name = "servo_data"
modes = ["func", "bist"]
output_ns = [0.0, 12.0]
against = "pin"

[[timing.port]]
name = "spi_mosi"
modes = ["func", "bist"]
input_ns = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = "spi_cs_n"
modes = ["func", "bist"]
input_ns = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = "spi_miso"
modes = ["func", "bist"]
output_ns = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

# throughput, servo latency and BIST length from the bench
[[goal]]
figure = "bench_drain_cycles_per_byte"
max = 2.0

[[goal]]
figure = "bench_servo_latency_cycles"
max = 26

[[goal]]
figure = "bench_bist_cycles"
max = 11999

# outline fixed at RTL freeze: a square die of 2,162 um, set by the west and east pad rows
[[goal]]
figure = "die_area_um2"
max = 4674244
