patience = 4

[files]
synth = "build/synth/weaverbird.v"
def = "build/final/weaverbird.def"
gds = "build/final/weaverbird.gds"

# pads and macros at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/macros/sram_fault_model.sv", "tb/macros/RM_IHPSG13_1P_256x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
model = ["tb/macros/sram_fault_model.sv", "tb/macros/RM_IHPSG13_1P_256x16_c2_bm_bist.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "$core_period" }

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]
vars = { CORE_PERIOD = "$core_period" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { CORE_PERIOD = "$core_period" }

# tester timing in shift mode: inputs a quarter period after the edge, outputs
# strobed a quarter period before the next one; the specification gives no
# board budget for test, so this is the tester's
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [1.5, 10.0]
output_ns = [0.0, 10.0]

# scan is stitched after placement and compared in functional mode
[[inserted]]
hold = { scan_en = 0 }
ports = []
stage = "layout"
reason = "the scan flops and chains are added after synthesis; the shift simulation covers the test modes"

# board loads beyond the pads' own limits
[[timing.macro_pin]]
name = ["u_pad_fmt_clk/pad", "u_pad_fmt_data_*/pad", "u_pad_fmt_valid/pad", "u_pad_fmt_block_start/pad", "u_pad_servo_clk/pad", "u_pad_servo_frame/pad", "u_pad_servo_data/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad", "u_pad_bist_done/pad", "u_pad_bist_fail/pad"]
reason = "every output drives the board's 10 pF, above the Liberty capacitance limit of the 16 mA and 30 mA pads (2.1 and 2.6 pF at the slow corner) but inside their delay tables (15 and 30 pF)"

# feed points on the straps from the core supply pads
[power]
mode = "func"
sources.VDD = [["TopMetal2", 917.59, 1873.0], ["TopMetal2", 917.59, 289.0], ["TopMetal2", 1873.0, 1011.82], ["TopMetal2", 289.0, 934.02]]
sources.VSS = [["TopMetal1", 1007.38, 1853.0], ["TopMetal1", 1007.38, 309.0], ["TopMetal2", 1853.0, 1086.655], ["TopMetal2", 309.0, 1006.655]]

# clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["head_switch"]
to = ["u_core.u_clocks.u_head_switch_sync.stage"]
reason = "outside pin, through a two-flop synchronizer into afe_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_channel_a.u_fifo.write_gray", "u_core.u_channel_b.u_fifo.write_gray", "u_core.u_spi.request_toggle"]
reason = "Gray-coded FIFO write pointers, and the SPI request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_channel_a.u_fifo.entries", "u_core.u_channel_b.u_fifo.entries"]
to = ["u_core.u_channel_a.u_fifo.out_gate", "u_core.u_channel_a.u_fifo.out_marker", "u_core.u_channel_a.u_fifo.out_sample", "u_core.u_channel_b.u_fifo.out_gate", "u_core.u_channel_b.u_fifo.out_marker", "u_core.u_channel_b.u_fifo.out_sample"]
reason = "FIFO words, read only once the synchronized write pointer has passed them"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.request_address", "u_core.u_spi.request_data", "u_core.u_spi.request_write"]
reason = "SPI command and data, held until the next frame completes and taken on the synchronized request toggle"

[[crossing]]
scheme = "other"
from = ["u_core.u_registers.read_data"]
to = ["u_core.u_spi.spi_miso"]
reason = "SPI read data, held in a core_clk register from the access until the next request; the frame leaves eight spi_clk cycles between the access and the first data bit, which the testbench's spi run checks"

[[crossing]]
scheme = "other"
modes = ["func", "bist"]
from = ["rst_n"]
to = ["u_core.u_spi.*"]
reason = "spi_clk runs only inside a frame and the host releases rst_n while spi_cs_n is high, so the SPI flops leave reset with their clock stopped; the testbench's spi run writes in the first frame after rst_n"

[[crossing]]
scheme = "reset"
modes = ["func", "bist"]
from = ["rst_n"]
reason = "chip reset, released through a two-flop synchronizer in core_clk and afe_clk; the SPI request state takes it raw, released while spi_clk is stopped"

[[crossing]]
scheme = "other"
modes = ["capture", "shift"]
from = ["rst_n", "afe_a_gate", "afe_a_sample", "afe_b_gate", "afe_b_sample", "fmt_ready", "spi_mosi", "spi_cs_n"]
reason = "in test mode every flop is on core_clk and the reset synchronizers are bypassed; the tester holds every input during capture and drives them at its own timing in shift"

# The layout was made with the flow platform's views, which add the bond pad
# to the kit's cells and pads.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]

# core power on the workload run, the pads' share left out
[[goal]]
figure = "core_power_mw"
value = "power_mw - pad_power_mw"
max = 36.0
