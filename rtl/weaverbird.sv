module weaverbird (
    input wire afe_clk,
    input wire afe_a_gate,
    input wire afe_b_gate,
    input wire [5:0] afe_a_sample,
    input wire [5:0] afe_b_sample,
    output wire fmt_clk,
    output wire [7:0] fmt_data,
    output wire fmt_valid,
    output wire fmt_block_start,
    input wire fmt_ready,
    output wire servo_clk,
    output wire servo_frame,
    output wire servo_data,
    input wire core_clk,
    input wire rst_n,
    input wire spi_clk,
    input wire spi_cs_n,
    input wire spi_mosi,
    output wire spi_miso,
    output wire irq,
    input wire head_switch,
    input wire test_mode,
    input wire scan_en,
    output wire bist_done,
    output wire bist_fail
);

    // core side of the pads
    logic afe_clk_core;
    logic afe_a_gate_core;
    logic afe_b_gate_core;
    logic [5:0] afe_a_sample_core;
    logic [5:0] afe_b_sample_core;
    logic fmt_clk_core;
    logic [7:0] fmt_data_core;
    logic fmt_valid_core;
    logic fmt_block_start_core;
    logic fmt_ready_core;
    logic servo_clk_core;
    logic servo_frame_core;
    logic servo_data_core;
    logic core_clk_core;
    logic rst_n_core;
    logic spi_clk_core;
    logic spi_cs_n_core;
    logic spi_mosi_core;
    logic spi_miso_core;
    logic irq_core;
    logic head_switch_core;
    logic test_mode_core;
    logic scan_en_core;
    logic bist_done_core;
    logic bist_fail_core;

    // signal pads
    sg13g2_IOPadIn u_pad_afe_clk (
        .pad (afe_clk),
        .p2c(afe_clk_core)
    );

    sg13g2_IOPadIn u_pad_afe_a_gate (
        .pad (afe_a_gate),
        .p2c(afe_a_gate_core)
    );

    sg13g2_IOPadIn u_pad_afe_b_gate (
        .pad (afe_b_gate),
        .p2c(afe_b_gate_core)
    );

    sg13g2_IOPadIn u_pad_afe_a_sample_0 (
        .pad (afe_a_sample[0]),
        .p2c(afe_a_sample_core[0])
    );

    sg13g2_IOPadIn u_pad_afe_a_sample_1 (
        .pad (afe_a_sample[1]),
        .p2c(afe_a_sample_core[1])
    );

    sg13g2_IOPadIn u_pad_afe_a_sample_2 (
        .pad (afe_a_sample[2]),
        .p2c(afe_a_sample_core[2])
    );

    sg13g2_IOPadIn u_pad_afe_a_sample_3 (
        .pad (afe_a_sample[3]),
        .p2c(afe_a_sample_core[3])
    );

    sg13g2_IOPadIn u_pad_afe_a_sample_4 (
        .pad (afe_a_sample[4]),
        .p2c(afe_a_sample_core[4])
    );

    sg13g2_IOPadIn u_pad_afe_a_sample_5 (
        .pad (afe_a_sample[5]),
        .p2c(afe_a_sample_core[5])
    );

    sg13g2_IOPadIn u_pad_afe_b_sample_0 (
        .pad (afe_b_sample[0]),
        .p2c(afe_b_sample_core[0])
    );

    sg13g2_IOPadIn u_pad_afe_b_sample_1 (
        .pad (afe_b_sample[1]),
        .p2c(afe_b_sample_core[1])
    );

    sg13g2_IOPadIn u_pad_afe_b_sample_2 (
        .pad (afe_b_sample[2]),
        .p2c(afe_b_sample_core[2])
    );

    sg13g2_IOPadIn u_pad_afe_b_sample_3 (
        .pad (afe_b_sample[3]),
        .p2c(afe_b_sample_core[3])
    );

    sg13g2_IOPadIn u_pad_afe_b_sample_4 (
        .pad (afe_b_sample[4]),
        .p2c(afe_b_sample_core[4])
    );

    sg13g2_IOPadIn u_pad_afe_b_sample_5 (
        .pad (afe_b_sample[5]),
        .p2c(afe_b_sample_core[5])
    );

    sg13g2_IOPadOut30mA u_pad_fmt_clk (
        .pad (fmt_clk),
        .c2p(fmt_clk_core)
    );

    sg13g2_IOPadOut30mA u_pad_fmt_data_0 (
        .pad (fmt_data[0]),
        .c2p(fmt_data_core[0])
    );

    sg13g2_IOPadOut30mA u_pad_fmt_data_1 (
        .pad (fmt_data[1]),
        .c2p(fmt_data_core[1])
    );

    sg13g2_IOPadOut30mA u_pad_fmt_data_2 (
        .pad (fmt_data[2]),
        .c2p(fmt_data_core[2])
    );

    sg13g2_IOPadOut30mA u_pad_fmt_data_3 (
        .pad (fmt_data[3]),
        .c2p(fmt_data_core[3])
    );

    sg13g2_IOPadOut30mA u_pad_fmt_data_4 (
        .pad (fmt_data[4]),
        .c2p(fmt_data_core[4])
    );

    sg13g2_IOPadOut30mA u_pad_fmt_data_5 (
        .pad (fmt_data[5]),
        .c2p(fmt_data_core[5])
    );

    sg13g2_IOPadOut30mA u_pad_fmt_data_6 (
        .pad (fmt_data[6]),
        .c2p(fmt_data_core[6])
    );

    sg13g2_IOPadOut30mA u_pad_fmt_data_7 (
        .pad (fmt_data[7]),
        .c2p(fmt_data_core[7])
    );

    sg13g2_IOPadOut30mA u_pad_fmt_valid (
        .pad (fmt_valid),
        .c2p(fmt_valid_core)
    );

    sg13g2_IOPadOut30mA u_pad_fmt_block_start (
        .pad (fmt_block_start),
        .c2p(fmt_block_start_core)
    );

    sg13g2_IOPadIn u_pad_fmt_ready (
        .pad (fmt_ready),
        .p2c(fmt_ready_core)
    );

    sg13g2_IOPadOut30mA u_pad_servo_clk (
        .pad (servo_clk),
        .c2p(servo_clk_core)
    );

    sg13g2_IOPadOut30mA u_pad_servo_frame (
        .pad (servo_frame),
        .c2p(servo_frame_core)
    );

    sg13g2_IOPadOut30mA u_pad_servo_data (
        .pad (servo_data),
        .c2p(servo_data_core)
    );

    sg13g2_IOPadIn u_pad_core_clk (
        .pad (core_clk),
        .p2c(core_clk_core)
    );

    sg13g2_IOPadIn u_pad_rst_n (
        .pad (rst_n),
        .p2c(rst_n_core)
    );

    sg13g2_IOPadIn u_pad_spi_clk (
        .pad (spi_clk),
        .p2c(spi_clk_core)
    );

    sg13g2_IOPadIn u_pad_spi_cs_n (
        .pad (spi_cs_n),
        .p2c(spi_cs_n_core)
    );

    sg13g2_IOPadIn u_pad_spi_mosi (
        .pad (spi_mosi),
        .p2c(spi_mosi_core)
    );

    sg13g2_IOPadOut16mA u_pad_spi_miso (
        .pad (spi_miso),
        .c2p(spi_miso_core)
    );

    sg13g2_IOPadOut16mA u_pad_irq (
        .pad (irq),
        .c2p(irq_core)
    );

    sg13g2_IOPadIn u_pad_head_switch (
        .pad (head_switch),
        .p2c(head_switch_core)
    );

    sg13g2_IOPadIn u_pad_test_mode (
        .pad (test_mode),
        .p2c(test_mode_core)
    );

    sg13g2_IOPadIn u_pad_scan_en (
        .pad (scan_en),
        .p2c(scan_en_core)
    );

    sg13g2_IOPadOut16mA u_pad_bist_done (
        .pad (bist_done),
        .c2p(bist_done_core)
    );

    sg13g2_IOPadOut16mA u_pad_bist_fail (
        .pad (bist_fail),
        .c2p(bist_fail_core)
    );

    // supply pads, a core pair and an I/O pair on each edge
    (* keep *)
    sg13g2_IOPadVdd u_pad_west_vdd ();

    (* keep *)
    sg13g2_IOPadVss u_pad_west_vss ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_west_iovdd ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_west_iovss ();

    (* keep *)
    sg13g2_IOPadVdd u_pad_east_vdd ();

    (* keep *)
    sg13g2_IOPadVss u_pad_east_vss ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_east_iovdd ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_east_iovss ();

    (* keep *)
    sg13g2_IOPadVdd u_pad_north_vdd ();

    (* keep *)
    sg13g2_IOPadVss u_pad_north_vss ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_north_iovdd ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_north_iovss ();

    (* keep *)
    sg13g2_IOPadVdd u_pad_south_vdd ();

    (* keep *)
    sg13g2_IOPadVss u_pad_south_vss ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_south_iovdd ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_south_iovss ();

    rdc_core u_core (
        .afe_clk(afe_clk_core),
        .afe_a_gate(afe_a_gate_core),
        .afe_b_gate(afe_b_gate_core),
        .afe_a_sample(afe_a_sample_core),
        .afe_b_sample(afe_b_sample_core),
        .fmt_clk(fmt_clk_core),
        .fmt_data(fmt_data_core),
        .fmt_valid(fmt_valid_core),
        .fmt_block_start(fmt_block_start_core),
        .fmt_ready(fmt_ready_core),
        .servo_clk(servo_clk_core),
        .servo_frame(servo_frame_core),
        .servo_data(servo_data_core),
        .core_clk(core_clk_core),
        .rst_n(rst_n_core),
        .spi_clk(spi_clk_core),
        .spi_cs_n(spi_cs_n_core),
        .spi_mosi(spi_mosi_core),
        .spi_miso(spi_miso_core),
        .irq(irq_core),
        .head_switch(head_switch_core),
        .test_mode(test_mode_core),
        .scan_en(scan_en_core),
        .bist_done(bist_done_core),
        .bist_fail(bist_fail_core)
    );

endmodule
