module read_channel #(
    parameter int N_TAPS = 10
) (
    input  logic                 core_clk,
    input  logic                 core_rst_n,
    input  logic                 afe_clk,
    input  logic                 afe_rst_n,
    input  logic                 test_mode,
    input  logic                 scan_en,
    input  logic [5:0]           pad_sample,
    input  logic                 pad_gate,
    input  logic                 head_switch_pulse,
    input  logic                 enable,
    input  logic                 soft_reset,
    input  logic [N_TAPS*10-1:0] coefficients,
    input  logic [15:0]          pilot_increment_1,
    input  logic [15:0]          pilot_increment_2,
    output logic                 idle,
    output logic                 block_good,
    output logic                 block_bad,
    output logic                 code_violation,
    output logic                 pilot_ready,
    output logic                 pilot_valid,
    output logic [15:0]          pilot_difference,
    output logic [15:0]          pilot_sum,
    output logic                 writer_switch,
    output logic                 writer_release,
    input  logic                 writer_owned,
    output logic                 payload_write,
    output logic [5:0]           payload_block,
    output logic [2:0]           payload_word,
    output logic [31:0]          payload_data,
    output logic                 block_open,
    output logic                 block_close,
    output logic [5:0]           block_address,
    output logic [7:0]           block_aux
);

    // pad capture and clock crossing
    logic       fifo_valid;
    logic [5:0] fifo_sample;
    logic       fifo_gate;
    logic       fifo_marker;

    sample_fifo u_fifo (
        .afe_clk          (afe_clk),
        .afe_rst_n        (afe_rst_n),
        .pad_sample       (pad_sample),
        .pad_gate         (pad_gate),
        .head_switch_pulse(head_switch_pulse),
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .out_valid        (fifo_valid),
        .out_sample       (fifo_sample),
        .out_gate         (fifo_gate),
        .out_marker       (fifo_marker)
    );

    // channel control and datapath clock gate
    logic running;
    logic pipeline_clear;
    logic clock_enable;
    logic channel_clk;

    clock_gate u_channel_clock_gate (
        .clk      (core_clk),
        .enable   (clock_enable),
        .test_mode(test_mode),
        .gated_clk(channel_clk)
    );

    // pilot tones, on the ungated clock so that windows never stop
    pilot_demodulator u_pilot (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .in_valid    (fifo_valid),
        .in_sample   (fifo_sample),
        .in_gate     (fifo_gate),
        .in_marker   (fifo_marker),
        .running     (running),
        .increment_1 (pilot_increment_1),
        .increment_2 (pilot_increment_2),
        .result_ready(pilot_ready),
        .result_valid(pilot_valid),
        .difference  (pilot_difference),
        .sum         (pilot_sum)
    );

    // samples reach the datapath only while the channel runs
    logic       equalizer_valid;
    logic [7:0] equalizer_sample;
    logic       equalizer_gate;
    logic       equalizer_marker;

    equalizer #(.N_TAPS(N_TAPS)) u_equalizer (
        .clk         (channel_clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .clear       (pipeline_clear),
        .in_valid    (fifo_valid & running),
        .in_sample   (fifo_sample),
        .in_gate     (fifo_gate),
        .in_marker   (fifo_marker),
        .coefficients(coefficients),
        .out_valid   (equalizer_valid),
        .out_sample  (equalizer_sample),
        .out_gate    (equalizer_gate),
        .out_marker  (equalizer_marker)
    );

    logic detector_valid;
    logic detector_bit;
    logic detector_gate;
    logic detector_marker;

    viterbi u_viterbi (
        .clk       (channel_clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .clear     (pipeline_clear),
        .in_valid  (equalizer_valid),
        .in_sample (equalizer_sample),
        .in_gate   (equalizer_gate),
        .in_marker (equalizer_marker),
        .out_valid (detector_valid),
        .out_bit   (detector_bit),
        .out_gate  (detector_gate),
        .out_marker(detector_marker)
    );

    logic       framer_marker;
    logic       framer_sync;
    logic       framer_byte_valid;
    logic [7:0] framer_byte;
    logic       framer_violation;

    block_framer u_framer (
        .clk           (channel_clk),
        .rst_n         (core_rst_n),
        .clear         (pipeline_clear),
        .in_valid      (detector_valid),
        .in_bit        (detector_bit),
        .in_gate       (detector_gate),
        .in_marker     (detector_marker),
        .out_marker    (framer_marker),
        .out_sync      (framer_sync),
        .out_byte_valid(framer_byte_valid),
        .out_byte      (framer_byte),
        .out_violation (framer_violation)
    );

    block_writer u_writer (
        .core_clk      (core_clk),
        .rst_n         (core_rst_n),
        .channel_clk   (channel_clk),
        .enable        (enable),
        .soft_reset    (soft_reset),
        .in_marker     (framer_marker),
        .in_sync       (framer_sync),
        .in_byte_valid (framer_byte_valid),
        .in_byte       (framer_byte),
        .in_violation  (framer_violation),
        .running       (running),
        .pipeline_clear(pipeline_clear),
        .clock_enable  (clock_enable),
        .idle          (idle),
        .block_good    (block_good),
        .block_bad     (block_bad),
        .code_violation(code_violation),
        .writer_switch (writer_switch),
        .writer_release(writer_release),
        .writer_owned  (writer_owned),
        .payload_write (payload_write),
        .payload_block (payload_block),
        .payload_word  (payload_word),
        .payload_data  (payload_data),
        .block_open    (block_open),
        .block_close   (block_close),
        .block_address (block_address),
        .block_aux     (block_aux)
    );

endmodule
