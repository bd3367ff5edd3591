module track_buffer (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        bist_clk,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic        writer_switch,
    input  logic        writer_release,
    output logic        writer_owned,
    output logic        writer_overflow,
    input  logic        payload_write,
    input  logic [5:0]  payload_block,
    input  logic [2:0]  payload_word,
    input  logic [31:0] payload_data,
    input  logic        block_open,
    input  logic        block_close,
    input  logic [5:0]  block_address,
    input  logic [7:0]  block_aux,
    output logic        handover,
    output logic        handover_half,
    output logic        halves_free,
    input  logic        stream_release,
    input  logic        stream_read,
    input  logic        stream_half,
    input  logic [5:0]  stream_block,
    input  logic [2:0]  stream_word,
    output logic [31:0] stream_data,
    input  logic        table_read,
    output logic        table_grant,
    output logic [7:0]  table_aux,
    output logic        block_present,
    input  logic        bist_enable,
    input  logic        bist_write,
    input  logic        bist_read,
    input  logic [7:0]  bist_address,
    input  logic        bist_invert,
    input  logic        bist_checker,
    input  logic        bist_clear,
    input  logic        bist_finish,
    output logic [4:0]  bist_fail
);

    // half ownership
    logic       writer_half;
    logic [1:0] streamer_holds;
    logic       next_half;
    logic       target_half;
    logic       target_free;
    logic       switch_taken;

    // a half released by the streamer in the same cycle counts as free
    assign target_half = writer_owned ? ~writer_half : next_half;
    assign target_free = ~streamer_holds[target_half] | (stream_release & (stream_half == target_half));
    assign switch_taken = writer_switch & ~writer_release;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            writer_owned <= 1'b0;
            writer_half <= 1'b0;
            next_half <= 1'b0;
            handover <= 1'b0;
            handover_half <= 1'b0;
            writer_overflow <= 1'b0;
        end else begin
            handover <= switch_taken & writer_owned;
            handover_half <= writer_half;
            writer_overflow <= switch_taken & ~target_free;

            if (bist_finish || writer_release) begin
                writer_owned <= 1'b0;
            end else if (switch_taken) begin
                writer_owned <= target_free;
                writer_half <= target_half;
            end

            if (switch_taken && writer_owned) begin
                next_half <= ~writer_half;
            end
        end
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            streamer_holds <= 2'b00;
        end else begin
            for (int half = 0; half < 2; half++) begin
                if (bist_finish) begin
                    streamer_holds[half] <= 1'b0;
                end else if (switch_taken && writer_owned && (writer_half == half[0])) begin
                    streamer_holds[half] <= 1'b1;
                end else if (stream_release && (stream_half == half[0])) begin
                    streamer_holds[half] <= 1'b0;
                end
            end
        end
    end

    assign halves_free = ~writer_owned & (streamer_holds == 2'b00);

    // block marks
    // Each half has one gate, open on any event of that half, and every mark
    // keeps its own load condition, so a mark holds while a neighbour loads.
    // The gates open on every head switch rather than on the take of their
    // half alone, which keeps the streamer's release out of the enables.
    logic [63:0] marks [2];
    logic        mark_write;
    logic        half_0_marks_enable;
    logic        half_1_marks_enable;
    logic        half_0_marks_clk;
    logic        half_1_marks_clk;

    assign mark_write = writer_owned & (block_open | block_close);
    assign half_0_marks_enable = bist_finish | writer_switch | (mark_write & ~writer_half);
    assign half_1_marks_enable = bist_finish | writer_switch | (mark_write & writer_half);

    clock_gate u_half_0_marks_clock_gate (
        .clk      (core_clk),
        .enable   (half_0_marks_enable),
        .test_mode(scan_en),
        .gated_clk(half_0_marks_clk)
    );

    clock_gate u_half_1_marks_clock_gate (
        .clk      (core_clk),
        .enable   (half_1_marks_enable),
        .test_mode(scan_en),
        .gated_clk(half_1_marks_clk)
    );

    always_ff @(posedge half_0_marks_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            marks[0] <= 64'd0;
        end else if (bist_finish) begin
            marks[0] <= 64'd0;
        end else if (switch_taken && target_free && !target_half) begin
            marks[0] <= 64'd0;
        end else if (mark_write && !writer_half) begin
            marks[0][block_address] <= ~block_open;
        end
    end

    always_ff @(posedge half_1_marks_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            marks[1] <= 64'd0;
        end else if (bist_finish) begin
            marks[1] <= 64'd0;
        end else if (switch_taken && target_free && target_half) begin
            marks[1] <= 64'd0;
        end else if (mark_write && writer_half) begin
            marks[1][block_address] <= ~block_open;
        end
    end

    assign block_present = marks[stream_half][stream_block];

    // self-test broadcast
    // bist_enable_q leads the wrappers' A_BIST_EN stages and stays ungated.
    // The gate of the other stages relies on the controller, whose outputs are
    // all zero outside a test except the checker flag, which clears a few
    // cycles after the enable falls; its own stage keeps the gate open until then.
    logic       bist_enable_q;
    logic       bist_write_q;
    logic       bist_read_q;
    logic [7:0] bist_address_q;
    logic       bist_invert_q;
    logic       bist_checker_q;
    logic       bist_clear_q;
    logic       self_test_enable;
    logic       self_test_clk;

    assign self_test_enable = bist_enable | bist_enable_q | bist_checker_q;

    clock_gate u_self_test_clock_gate (
        .clk      (core_clk),
        .enable   (self_test_enable),
        .test_mode(scan_en),
        .gated_clk(self_test_clk)
    );

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            bist_enable_q <= 1'b0;
        end else begin
            bist_enable_q <= bist_enable;
        end
    end

    always_ff @(posedge self_test_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            bist_write_q <= 1'b0;
            bist_read_q <= 1'b0;
            bist_address_q <= 8'h00;
            bist_invert_q <= 1'b0;
            bist_checker_q <= 1'b0;
            bist_clear_q <= 1'b0;
        end else begin
            bist_write_q <= bist_write;
            bist_read_q <= bist_read;
            bist_address_q <= bist_address;
            bist_invert_q <= bist_invert;
            bist_checker_q <= bist_checker;
            bist_clear_q <= bist_clear;
        end
    end

    // track macros
    logic [3:0]  track_writer;
    logic [3:0]  track_reader;
    logic [31:0] track_data [4];
    logic [1:0]  read_select [3];

    for (genvar track = 0; track < 4; track++) begin : g_track
        assign track_writer[track] = payload_write & writer_owned
                                   & (writer_half == track[1]) & (payload_block[5] == track[0]);
        assign track_reader[track] = stream_read & streamer_holds[track[1]]
                                   & (stream_half == track[1]) & (stream_block[5] == track[0]);
    end

    sram_256x32 u_track_0 (
        .clk         (core_clk),
        .bist_clk    (bist_clk),
        .rst_n       (core_rst_n),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .request     (track_writer[0] | track_reader[0]),
        .write       (track_writer[0]),
        .address     (track_writer[0] ? {payload_block[4:0], payload_word} : {stream_block[4:0], stream_word}),
        .write_data  (payload_data),
        .read_data   (track_data[0]),
        .bist_enable (bist_enable_q),
        .bist_write  (bist_write_q),
        .bist_read   (bist_read_q),
        .bist_address(bist_address_q),
        .bist_invert (bist_invert_q),
        .bist_checker(bist_checker_q),
        .bist_clear  (bist_clear_q),
        .bist_fail   (bist_fail[0])
    );

    sram_256x32 u_track_1 (
        .clk         (core_clk),
        .bist_clk    (bist_clk),
        .rst_n       (core_rst_n),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .request     (track_writer[1] | track_reader[1]),
        .write       (track_writer[1]),
        .address     (track_writer[1] ? {payload_block[4:0], payload_word} : {stream_block[4:0], stream_word}),
        .write_data  (payload_data),
        .read_data   (track_data[1]),
        .bist_enable (bist_enable_q),
        .bist_write  (bist_write_q),
        .bist_read   (bist_read_q),
        .bist_address(bist_address_q),
        .bist_invert (bist_invert_q),
        .bist_checker(bist_checker_q),
        .bist_clear  (bist_clear_q),
        .bist_fail   (bist_fail[1])
    );

    sram_256x32 u_track_2 (
        .clk         (core_clk),
        .bist_clk    (bist_clk),
        .rst_n       (core_rst_n),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .request     (track_writer[2] | track_reader[2]),
        .write       (track_writer[2]),
        .address     (track_writer[2] ? {payload_block[4:0], payload_word} : {stream_block[4:0], stream_word}),
        .write_data  (payload_data),
        .read_data   (track_data[2]),
        .bist_enable (bist_enable_q),
        .bist_write  (bist_write_q),
        .bist_read   (bist_read_q),
        .bist_address(bist_address_q),
        .bist_invert (bist_invert_q),
        .bist_checker(bist_checker_q),
        .bist_clear  (bist_clear_q),
        .bist_fail   (bist_fail[2])
    );

    sram_256x32 u_track_3 (
        .clk         (core_clk),
        .bist_clk    (bist_clk),
        .rst_n       (core_rst_n),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .request     (track_writer[3] | track_reader[3]),
        .write       (track_writer[3]),
        .address     (track_writer[3] ? {payload_block[4:0], payload_word} : {stream_block[4:0], stream_word}),
        .write_data  (payload_data),
        .read_data   (track_data[3]),
        .bist_enable (bist_enable_q),
        .bist_write  (bist_write_q),
        .bist_read   (bist_read_q),
        .bist_address(bist_address_q),
        .bist_invert (bist_invert_q),
        .bist_checker(bist_checker_q),
        .bist_clear  (bist_clear_q),
        .bist_fail   (bist_fail[3])
    );

    // read data follows the request by three cycles
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            read_select[0] <= 2'd0;
            read_select[1] <= 2'd0;
            read_select[2] <= 2'd0;
        end else begin
            read_select[0] <= {stream_half, stream_block[5]};
            read_select[1] <= read_select[0];
            read_select[2] <= read_select[1];
        end
    end

    assign stream_data = track_data[read_select[2]];

    // table macro, writer first
    logic        table_write;
    logic [15:0] table_data;

    assign table_write = block_close & writer_owned;
    assign table_grant = table_read & ~table_write;

    sram_256x16 u_table (
        .clk         (core_clk),
        .bist_clk    (bist_clk),
        .rst_n       (core_rst_n),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .request     (table_write | table_read),
        .write       (table_write),
        .address     (table_write ? {1'b0, writer_half, block_address} : {1'b0, stream_half, stream_block}),
        .write_data  ({8'h00, block_aux}),
        .read_data   (table_data),
        .bist_enable (bist_enable_q),
        .bist_write  (bist_write_q),
        .bist_read   (bist_read_q),
        .bist_address(bist_address_q),
        .bist_invert (bist_invert_q),
        .bist_checker(bist_checker_q),
        .bist_clear  (bist_clear_q),
        .bist_fail   (bist_fail[4])
    );

    assign table_aux = table_data[7:0];

endmodule
