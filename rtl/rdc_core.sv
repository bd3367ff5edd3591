module rdc_core #(
    parameter int N_TAPS = 14
) (
    input  logic       afe_clk,
    input  logic       afe_a_gate,
    input  logic       afe_b_gate,
    input  logic [5:0] afe_a_sample,
    input  logic [5:0] afe_b_sample,
    output logic       fmt_clk,
    output logic [7:0] fmt_data,
    output logic       fmt_valid,
    output logic       fmt_block_start,
    input  logic       fmt_ready,
    output logic       servo_clk,
    output logic       servo_frame,
    output logic       servo_data,
    input  logic       core_clk,
    input  logic       rst_n,
    input  logic       spi_clk,
    input  logic       spi_cs_n,
    input  logic       spi_mosi,
    output logic       spi_miso,
    output logic       irq,
    input  logic       head_switch,
    input  logic       test_mode,
    input  logic       scan_en,
    output logic       bist_done,
    output logic       bist_fail
);

    // clocks and resets
    logic afe_clk_tree;
    logic spi_clk_tree;
    logic div2_clk;
    logic div4_clk;
    logic bist_clk;
    logic core_rst_n;
    logic afe_rst_n;
    logic spi_rst_n;
    logic spi_frame_rst_n;
    logic head_switch_pulse;
    logic bist_clock_enable;

    clock_reset u_clocks (
        .core_clk         (core_clk),
        .afe_clk_pad      (afe_clk),
        .spi_clk_pad      (spi_clk),
        .rst_n_pad        (rst_n),
        .spi_cs_n_pad     (spi_cs_n),
        .head_switch_pad  (head_switch),
        .test_mode        (test_mode),
        .bist_clock_enable(bist_clock_enable),
        .afe_clk          (afe_clk_tree),
        .spi_clk          (spi_clk_tree),
        .div2_clk         (div2_clk),
        .div4_clk         (div4_clk),
        .bist_clk         (bist_clk),
        .core_rst_n       (core_rst_n),
        .afe_rst_n        (afe_rst_n),
        .spi_rst_n        (spi_rst_n),
        .spi_frame_rst_n  (spi_frame_rst_n),
        .head_switch_pulse(head_switch_pulse)
    );

    // forwarded clocks leave as the divided clocks themselves
    assign fmt_clk = div2_clk;
    assign servo_clk = div4_clk;

    // half ownership seen by the self-test start rule
    logic        a_halves_free;
    logic        b_halves_free;

    // register port
    logic        request_toggle;
    logic        request_write;
    logic [6:0]  request_address;
    logic [15:0] request_data;
    logic [15:0] read_data;

    spi_port u_spi (
        .spi_clk        (spi_clk_tree),
        .spi_rst_n      (spi_rst_n),
        .spi_frame_rst_n(spi_frame_rst_n),
        .spi_mosi       (spi_mosi),
        .spi_miso       (spi_miso),
        .request_toggle (request_toggle),
        .request_write  (request_write),
        .request_address(request_address),
        .request_data   (request_data),
        .read_data      (read_data)
    );

    logic                 a_enable;
    logic                 b_enable;
    logic                 a_soft_reset;
    logic                 b_soft_reset;
    logic [N_TAPS*10-1:0] a_coefficients;
    logic [N_TAPS*10-1:0] b_coefficients;
    logic [15:0]          pilot_increment_1;
    logic [15:0]          pilot_increment_2;
    logic                 bist_start;
    logic                 a_idle;
    logic                 b_idle;
    logic                 streamer_idle;
    logic                 a_overflow;
    logic                 b_overflow;
    logic                 a_block_good;
    logic                 a_block_bad;
    logic                 a_code_violation;
    logic                 b_block_good;
    logic                 b_block_bad;
    logic                 b_code_violation;
    logic                 bist_busy;
    logic                 bist_finished;
    logic [9:0]           bist_result;
    logic                 frame_start;
    logic [1:0]           frame_flags;
    logic [15:0]          frame_a_difference;
    logic [15:0]          frame_a_sum;
    logic [15:0]          frame_b_difference;
    logic [15:0]          frame_b_sum;

    register_file #(.N_TAPS(N_TAPS)) u_registers (
        .clk               (core_clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .request_toggle    (request_toggle),
        .request_write     (request_write),
        .request_address   (request_address),
        .request_data      (request_data),
        .read_data         (read_data),
        .a_enable          (a_enable),
        .b_enable          (b_enable),
        .a_soft_reset      (a_soft_reset),
        .b_soft_reset      (b_soft_reset),
        .a_coefficients    (a_coefficients),
        .b_coefficients    (b_coefficients),
        .pilot_increment_1 (pilot_increment_1),
        .pilot_increment_2 (pilot_increment_2),
        .bist_start        (bist_start),
        .a_idle            (a_idle),
        .b_idle            (b_idle),
        .streamer_idle     (streamer_idle),
        .buffers_free      (a_halves_free & b_halves_free),
        .a_overflow        (a_overflow),
        .b_overflow        (b_overflow),
        .a_block_good      (a_block_good),
        .a_block_bad       (a_block_bad),
        .a_code_violation  (a_code_violation),
        .b_block_good      (b_block_good),
        .b_block_bad       (b_block_bad),
        .b_code_violation  (b_code_violation),
        .bist_busy         (bist_busy),
        .bist_done         (bist_done),
        .bist_fail         (bist_fail),
        .bist_result       (bist_result),
        .bist_finished     (bist_finished),
        .frame_start       (frame_start),
        .frame_flags       (frame_flags),
        .frame_a_difference(frame_a_difference),
        .frame_a_sum       (frame_a_sum),
        .frame_b_difference(frame_b_difference),
        .frame_b_sum       (frame_b_sum),
        .irq               (irq)
    );

    // head channels
    logic        a_pilot_ready;
    logic        a_pilot_valid;
    logic [15:0] a_pilot_difference;
    logic [15:0] a_pilot_sum;
    logic        b_pilot_ready;
    logic        b_pilot_valid;
    logic [15:0] b_pilot_difference;
    logic [15:0] b_pilot_sum;

    logic        a_writer_switch;
    logic        a_writer_release;
    logic        a_writer_owned;
    logic        a_payload_write;
    logic [5:0]  a_payload_block;
    logic [2:0]  a_payload_word;
    logic [31:0] a_payload_data;
    logic        a_block_open;
    logic        a_block_close;
    logic [5:0]  a_block_address;
    logic [7:0]  a_block_aux;

    logic        b_writer_switch;
    logic        b_writer_release;
    logic        b_writer_owned;
    logic        b_payload_write;
    logic [5:0]  b_payload_block;
    logic [2:0]  b_payload_word;
    logic [31:0] b_payload_data;
    logic        b_block_open;
    logic        b_block_close;
    logic [5:0]  b_block_address;
    logic [7:0]  b_block_aux;

    read_channel #(.N_TAPS(N_TAPS)) u_channel_a (
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .afe_clk          (afe_clk_tree),
        .afe_rst_n        (afe_rst_n),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .pad_sample       (afe_a_sample),
        .pad_gate         (afe_a_gate),
        .head_switch_pulse(head_switch_pulse),
        .enable           (a_enable),
        .soft_reset       (a_soft_reset),
        .coefficients     (a_coefficients),
        .pilot_increment_1(pilot_increment_1),
        .pilot_increment_2(pilot_increment_2),
        .idle             (a_idle),
        .block_good       (a_block_good),
        .block_bad        (a_block_bad),
        .code_violation   (a_code_violation),
        .pilot_ready      (a_pilot_ready),
        .pilot_valid      (a_pilot_valid),
        .pilot_difference (a_pilot_difference),
        .pilot_sum        (a_pilot_sum),
        .writer_switch    (a_writer_switch),
        .writer_release   (a_writer_release),
        .writer_owned     (a_writer_owned),
        .payload_write    (a_payload_write),
        .payload_block    (a_payload_block),
        .payload_word     (a_payload_word),
        .payload_data     (a_payload_data),
        .block_open       (a_block_open),
        .block_close      (a_block_close),
        .block_address    (a_block_address),
        .block_aux        (a_block_aux)
    );

    read_channel #(.N_TAPS(N_TAPS)) u_channel_b (
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .afe_clk          (afe_clk_tree),
        .afe_rst_n        (afe_rst_n),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .pad_sample       (afe_b_sample),
        .pad_gate         (afe_b_gate),
        .head_switch_pulse(head_switch_pulse),
        .enable           (b_enable),
        .soft_reset       (b_soft_reset),
        .coefficients     (b_coefficients),
        .pilot_increment_1(pilot_increment_1),
        .pilot_increment_2(pilot_increment_2),
        .idle             (b_idle),
        .block_good       (b_block_good),
        .block_bad        (b_block_bad),
        .code_violation   (b_code_violation),
        .pilot_ready      (b_pilot_ready),
        .pilot_valid      (b_pilot_valid),
        .pilot_difference (b_pilot_difference),
        .pilot_sum        (b_pilot_sum),
        .writer_switch    (b_writer_switch),
        .writer_release   (b_writer_release),
        .writer_owned     (b_writer_owned),
        .payload_write    (b_payload_write),
        .payload_block    (b_payload_block),
        .payload_word     (b_payload_word),
        .payload_data     (b_payload_data),
        .block_open       (b_block_open),
        .block_close      (b_block_close),
        .block_address    (b_block_address),
        .block_aux        (b_block_aux)
    );

    // memory self-test broadcast
    logic       bist_enable;
    logic       bist_write;
    logic       bist_read;
    logic [7:0] bist_address;
    logic       bist_invert;
    logic       bist_checker;
    logic       bist_clear;
    logic       bist_finish;
    logic [4:0] a_bist_fail;
    logic [4:0] b_bist_fail;

    mbist_controller u_mbist (
        .clk              (core_clk),
        .rst_n            (core_rst_n),
        .start            (bist_start),
        .busy             (bist_busy),
        .done             (bist_done),
        .fail             (bist_fail),
        .result           (bist_result),
        .finished         (bist_finished),
        .clock_enable     (bist_clock_enable),
        .bist_enable      (bist_enable),
        .bist_write       (bist_write),
        .bist_read        (bist_read),
        .bist_address     (bist_address),
        .bist_invert      (bist_invert),
        .bist_checker     (bist_checker),
        .bist_clear       (bist_clear),
        .bist_finish      (bist_finish),
        .fail_flags       ({b_bist_fail, a_bist_fail})
    );

    // track buffers and the streamer
    logic        a_handover;
    logic        a_handover_half;
    logic        b_handover;
    logic        b_handover_half;
    logic        stream_head;
    logic        stream_half;
    logic [5:0]  stream_block;
    logic [2:0]  stream_word;
    logic        stream_read;
    logic        stream_table_read;
    logic        stream_release;
    logic [31:0] a_stream_data;
    logic [31:0] b_stream_data;
    logic        a_table_grant;
    logic        b_table_grant;
    logic [7:0]  a_table_aux;
    logic [7:0]  b_table_aux;
    logic        a_block_present;
    logic        b_block_present;

    track_buffer u_buffer_a (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .bist_clk       (bist_clk),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .writer_switch  (a_writer_switch),
        .writer_release (a_writer_release),
        .writer_owned   (a_writer_owned),
        .writer_overflow(a_overflow),
        .payload_write  (a_payload_write),
        .payload_block  (a_payload_block),
        .payload_word   (a_payload_word),
        .payload_data   (a_payload_data),
        .block_open     (a_block_open),
        .block_close    (a_block_close),
        .block_address  (a_block_address),
        .block_aux      (a_block_aux),
        .handover       (a_handover),
        .handover_half  (a_handover_half),
        .halves_free    (a_halves_free),
        .stream_release (stream_release & (stream_head == 1'b0)),
        .stream_read    (stream_read & (stream_head == 1'b0)),
        .stream_half    (stream_half),
        .stream_block   (stream_block),
        .stream_word    (stream_word),
        .stream_data    (a_stream_data),
        .table_read     (stream_table_read & (stream_head == 1'b0)),
        .table_grant    (a_table_grant),
        .table_aux      (a_table_aux),
        .block_present  (a_block_present),
        .bist_enable    (bist_enable),
        .bist_write     (bist_write),
        .bist_read      (bist_read),
        .bist_address   (bist_address),
        .bist_invert    (bist_invert),
        .bist_checker   (bist_checker),
        .bist_clear     (bist_clear),
        .bist_finish    (bist_finish),
        .bist_fail      (a_bist_fail)
    );

    track_buffer u_buffer_b (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .bist_clk       (bist_clk),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .writer_switch  (b_writer_switch),
        .writer_release (b_writer_release),
        .writer_owned   (b_writer_owned),
        .writer_overflow(b_overflow),
        .payload_write  (b_payload_write),
        .payload_block  (b_payload_block),
        .payload_word   (b_payload_word),
        .payload_data   (b_payload_data),
        .block_open     (b_block_open),
        .block_close    (b_block_close),
        .block_address  (b_block_address),
        .block_aux      (b_block_aux),
        .handover       (b_handover),
        .handover_half  (b_handover_half),
        .halves_free    (b_halves_free),
        .stream_release (stream_release & (stream_head == 1'b1)),
        .stream_read    (stream_read & (stream_head == 1'b1)),
        .stream_half    (stream_half),
        .stream_block   (stream_block),
        .stream_word    (stream_word),
        .stream_data    (b_stream_data),
        .table_read     (stream_table_read & (stream_head == 1'b1)),
        .table_grant    (b_table_grant),
        .table_aux      (b_table_aux),
        .block_present  (b_block_present),
        .bist_enable    (bist_enable),
        .bist_write     (bist_write),
        .bist_read      (bist_read),
        .bist_address   (bist_address),
        .bist_invert    (bist_invert),
        .bist_checker   (bist_checker),
        .bist_clear     (bist_clear),
        .bist_finish    (bist_finish),
        .bist_fail      (b_bist_fail)
    );

    track_streamer u_streamer (
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .div2_clk         (div2_clk),
        .a_handover       (a_handover),
        .a_handover_half  (a_handover_half),
        .b_handover       (b_handover),
        .b_handover_half  (b_handover_half),
        .stream_head      (stream_head),
        .stream_half      (stream_half),
        .stream_block     (stream_block),
        .stream_word      (stream_word),
        .stream_read      (stream_read),
        .stream_table_read(stream_table_read),
        .stream_release   (stream_release),
        .a_stream_data    (a_stream_data),
        .b_stream_data    (b_stream_data),
        .a_table_grant    (a_table_grant),
        .b_table_grant    (b_table_grant),
        .a_table_aux      (a_table_aux),
        .b_table_aux      (b_table_aux),
        .a_block_present  (a_block_present),
        .b_block_present  (b_block_present),
        .fmt_data         (fmt_data),
        .fmt_valid        (fmt_valid),
        .fmt_block_start  (fmt_block_start),
        .fmt_ready        (fmt_ready),
        .idle             (streamer_idle)
    );

    // servo link
    servo_link u_servo (
        .core_clk          (core_clk),
        .core_rst_n        (core_rst_n),
        .div4_clk          (div4_clk),
        .a_ready           (a_pilot_ready),
        .a_valid           (a_pilot_valid),
        .a_difference      (a_pilot_difference),
        .a_sum             (a_pilot_sum),
        .b_ready           (b_pilot_ready),
        .b_valid           (b_pilot_valid),
        .b_difference      (b_pilot_difference),
        .b_sum             (b_pilot_sum),
        .frame_start       (frame_start),
        .frame_flags       (frame_flags),
        .frame_a_difference(frame_a_difference),
        .frame_a_sum       (frame_a_sum),
        .frame_b_difference(frame_b_difference),
        .frame_b_sum       (frame_b_sum),
        .servo_frame       (servo_frame),
        .servo_data        (servo_data)
    );

endmodule
