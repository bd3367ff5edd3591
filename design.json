{
  "top": "weaverbird",
  "files": [
    "rtl/synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/sample_fifo.sv",
    "rtl/equalizer.sv",
    "rtl/viterbi.sv",
    "rtl/block_framer.sv",
    "rtl/block_writer.sv",
    "rtl/pilot_demodulator.sv",
    "rtl/read_channel.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x16.sv",
    "rtl/track_buffer.sv",
    "rtl/track_streamer.sv",
    "rtl/servo_link.sv",
    "rtl/spi_port.sv",
    "rtl/register_file.sv",
    "rtl/mbist_controller.sv",
    "rtl/rdc_core.sv",
    "rtl/weaverbird.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.061,
      "target_ns": 6.061
    },
    {
      "port": "afe_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "spi_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "weaverbird_tb",
    "files": [
      "tb/weaverbird_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1 +period_ns=6.061",
      "+test=bist +seed=2 +period_ns=6.061",
      "+test=resets +seed=3 +period_ns=6.061",
      "+test=head_switch +seed=4 +period_ns=6.061",
      "+test=disable +seed=5 +period_ns=6.061",
      "+test=spi +seed=6 +period_ns=6.061",
      "+test=parity +seed=7 +then=ready +then_seed=8 +period_ns=6.061",
      "+test=scramble +seed=9 +afe_duty=0.35 +period_ns=6.061",
      "+test=equalizer +seed=10 +period_ns=6.061",
      "+test=test_mode +seed=11 +then=irq_polarity +then_seed=14 +period_ns=6.061",
      "+test=bist_fault +seed=12 +macro_fault0=u_core.u_buffer_a.u_track_2.u_macro:bridge:5a:17 +macro_fault1=u_core.u_buffer_b.u_table.u_macro:stuck1:c3:6 +macro_fault2=u_core.u_buffer_a.u_track_3.u_macro:stuck0:91:30 +period_ns=6.061",
      "+test=pilot_frame +seed=13 +period_ns=6.061"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/check.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "An energy-efficient coarse grained spatial architecture for convolutional neural networks AlexNet, section 3.2 PE calculation array"
    ]
  }
}
