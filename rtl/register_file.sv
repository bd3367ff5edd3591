module register_file #(
    parameter int N_TAPS = 10
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,
    input  logic                 request_toggle,
    input  logic                 request_write,
    input  logic [6:0]           request_address,
    input  logic [15:0]          request_data,
    output logic [15:0]          read_data,
    output logic                 a_enable,
    output logic                 b_enable,
    output logic                 a_soft_reset,
    output logic                 b_soft_reset,
    output logic [N_TAPS*10-1:0] a_coefficients,
    output logic [N_TAPS*10-1:0] b_coefficients,
    output logic [15:0]          pilot_increment_1,
    output logic [15:0]          pilot_increment_2,
    output logic                 bist_start,
    input  logic                 a_idle,
    input  logic                 b_idle,
    input  logic                 streamer_idle,
    input  logic                 buffers_free,
    input  logic                 a_overflow,
    input  logic                 b_overflow,
    input  logic                 a_block_good,
    input  logic                 a_block_bad,
    input  logic                 a_code_violation,
    input  logic                 b_block_good,
    input  logic                 b_block_bad,
    input  logic                 b_code_violation,
    input  logic                 bist_busy,
    input  logic                 bist_done,
    input  logic                 bist_fail,
    input  logic [9:0]           bist_result,
    input  logic                 bist_finished,
    input  logic                 frame_start,
    input  logic [1:0]           frame_flags,
    input  logic [15:0]          frame_a_difference,
    input  logic [15:0]          frame_a_sum,
    input  logic [15:0]          frame_b_difference,
    input  logic [15:0]          frame_b_sum,
    output logic                 irq
);

    localparam logic [6:0] ID = 7'h00;
    localparam logic [6:0] CONTROL = 7'h01;
    localparam logic [6:0] STATUS = 7'h02;
    localparam logic [6:0] IRQ_ENABLE = 7'h03;
    localparam logic [6:0] BIST_RESULT = 7'h04;
    localparam logic [6:0] A_BLOCKS_GOOD = 7'h05;
    localparam logic [6:0] A_BLOCKS_BAD = 7'h06;
    localparam logic [6:0] A_VIOLATIONS = 7'h07;
    localparam logic [6:0] B_BLOCKS_GOOD = 7'h08;
    localparam logic [6:0] B_BLOCKS_BAD = 7'h09;
    localparam logic [6:0] B_VIOLATIONS = 7'h0A;
    localparam logic [6:0] PILOT_INC_1 = 7'h0C;
    localparam logic [6:0] PILOT_INC_2 = 7'h0D;
    localparam logic [6:0] A_DIFFERENCE = 7'h0E;
    localparam logic [6:0] A_SUM = 7'h0F;
    localparam logic [6:0] B_DIFFERENCE = 7'h10;
    localparam logic [6:0] B_SUM = 7'h11;
    localparam logic [6:0] PILOT_FLAGS = 7'h12;
    localparam logic [2:0] A_COEFFICIENTS = 3'b010;
    localparam logic [2:0] B_COEFFICIENTS = 3'b011;

    // request from the spi domain
    // The command and data are held in spi_clk registers from the toggle until
    // the next frame completes, so they are stable when the edge is seen here.
    logic request_sync;
    logic request_seen;
    logic request;
    logic write_request;
    logic read_request;

    synchronizer #(.STAGES(2), .RESET_VALUE(1'b0)) u_request_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (request_toggle),
        .q    (request_sync)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_seen <= 1'b0;
        end else begin
            request_seen <= request_sync;
        end
    end

    assign request = request_sync ^ request_seen;
    assign write_request = request & request_write;
    assign read_request = request & ~request_write;

    // write decode
    logic write_control;
    logic write_status;
    logic write_irq_enable;
    logic write_pilot_1;
    logic write_pilot_2;

    assign write_control = write_request & (request_address == CONTROL);
    assign write_status = write_request & (request_address == STATUS);
    assign write_irq_enable = write_request & (request_address == IRQ_ENABLE);
    assign write_pilot_1 = write_request & (request_address == PILOT_INC_1);
    assign write_pilot_2 = write_request & (request_address == PILOT_INC_2);

    // control and self-test start
    // A start is refused when the same write sets an enable, because the test
    // would otherwise run with a channel about to decode. Busy includes the
    // cycle of the start pulse, before the controller has raised its own flag.
    logic testing;
    logic enable_written;
    logic start_written;
    logic start_allowed;
    logic start_refused;
    logic enable_refused;

    assign testing = bist_busy | bist_start;
    assign enable_written = request_data[0] | request_data[1];
    assign start_written = write_control & request_data[8];
    assign start_allowed = ~a_enable & ~b_enable & ~enable_written & a_idle & b_idle
                         & streamer_idle & buffers_free & ~testing;
    assign start_refused = start_written & ~start_allowed;
    assign enable_refused = write_control & enable_written & testing;

    // control, sticky status and interrupt enables
    // The gate opens on any write and on every sticky event, and each register
    // keeps its own load condition. Both refusals come with a CONTROL write and
    // a missed frame with a frame start, so they need no term of their own.
    logic control_clock_enable;
    logic control_clk;

    assign control_clock_enable = write_request | frame_start | bist_finished | a_overflow | b_overflow;

    clock_gate u_control_clock_gate (
        .clk      (clk),
        .enable   (control_clock_enable),
        .test_mode(scan_en),
        .gated_clk(control_clk)
    );

    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            a_enable <= 1'b0;
            b_enable <= 1'b0;
            a_soft_reset <= 1'b0;
            b_soft_reset <= 1'b0;
        end else if (write_control) begin
            a_enable <= request_data[0] & ~testing;
            b_enable <= request_data[1] & ~testing;
            a_soft_reset <= request_data[2];
            b_soft_reset <= request_data[3];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_start <= 1'b0;
        end else begin
            bist_start <= start_written & start_allowed;
        end
    end

    // sticky status, a new event wins over a clear in the same cycle
    // Bits 13 and 14 (sticky[5] and sticky[6]) mark a frame start on the servo
    // link, and a frame start while the first is still set.
    logic [6:0] sticky;
    logic [6:0] sticky_events;
    logic [6:0] sticky_clear;
    logic       frame_missed;

    assign frame_missed = frame_start & sticky[5];
    assign sticky_events = {frame_missed, frame_start, bist_finished, enable_refused, start_refused,
                            b_overflow, a_overflow};
    assign sticky_clear = write_status ? request_data[14:8] : 7'd0;

    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            sticky <= 7'd0;
        end else begin
            sticky <= (sticky & ~sticky_clear) | sticky_events;
        end
    end

    // interrupt
    logic [6:0] irq_enable;

    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_enable <= 7'd0;
        end else if (write_irq_enable) begin
            irq_enable <= request_data[14:8];
        end
    end

    // interrupt polarity
    // irq_low stays on the ungated clock with its own hold multiplexer, so
    // that it needs no clock that the layout does not already give a spare.
    logic irq_low;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_low <= 1'b0;
        end else begin
            irq_low <= write_control ? request_data[4] : irq_low;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq <= 1'b0;
        end else begin
            irq <= (|(sticky & irq_enable)) ^ irq_low;
        end
    end

    // channel counters, held at zero by the channel's soft reset
    logic [15:0] a_blocks_good;
    logic [15:0] a_blocks_bad;
    logic [15:0] a_violations;
    logic [15:0] b_blocks_good;
    logic [15:0] b_blocks_bad;
    logic [15:0] b_violations;
    logic        a_counters_clock_enable;
    logic        b_counters_clock_enable;
    logic        a_counters_clk;
    logic        b_counters_clk;

    assign a_counters_clock_enable = a_soft_reset | a_block_good | a_block_bad | a_code_violation;
    assign b_counters_clock_enable = b_soft_reset | b_block_good | b_block_bad | b_code_violation;

    clock_gate u_a_counters_clock_gate (
        .clk      (clk),
        .enable   (a_counters_clock_enable),
        .test_mode(scan_en),
        .gated_clk(a_counters_clk)
    );

    clock_gate u_b_counters_clock_gate (
        .clk      (clk),
        .enable   (b_counters_clock_enable),
        .test_mode(scan_en),
        .gated_clk(b_counters_clk)
    );

    always_ff @(posedge a_counters_clk or negedge rst_n) begin
        if (!rst_n) begin
            a_blocks_good <= 16'd0;
            a_blocks_bad <= 16'd0;
            a_violations <= 16'd0;
        end else if (a_soft_reset) begin
            a_blocks_good <= 16'd0;
            a_blocks_bad <= 16'd0;
            a_violations <= 16'd0;
        end else begin
            if (a_block_good) begin
                a_blocks_good <= a_blocks_good + 16'd1;
            end
            if (a_block_bad) begin
                a_blocks_bad <= a_blocks_bad + 16'd1;
            end
            if (a_code_violation) begin
                a_violations <= a_violations + 16'd1;
            end
        end
    end

    always_ff @(posedge b_counters_clk or negedge rst_n) begin
        if (!rst_n) begin
            b_blocks_good <= 16'd0;
            b_blocks_bad <= 16'd0;
            b_violations <= 16'd0;
        end else if (b_soft_reset) begin
            b_blocks_good <= 16'd0;
            b_blocks_bad <= 16'd0;
            b_violations <= 16'd0;
        end else begin
            if (b_block_good) begin
                b_blocks_good <= b_blocks_good + 16'd1;
            end
            if (b_block_bad) begin
                b_blocks_bad <= b_blocks_bad + 16'd1;
            end
            if (b_code_violation) begin
                b_violations <= b_violations + 16'd1;
            end
        end
    end

    // pilot increments, written whole
    logic pilot_increment_1_clk;
    logic pilot_increment_2_clk;

    clock_gate u_pilot_increment_1_clock_gate (
        .clk      (clk),
        .enable   (write_pilot_1),
        .test_mode(scan_en),
        .gated_clk(pilot_increment_1_clk)
    );

    clock_gate u_pilot_increment_2_clock_gate (
        .clk      (clk),
        .enable   (write_pilot_2),
        .test_mode(scan_en),
        .gated_clk(pilot_increment_2_clk)
    );

    always_ff @(posedge pilot_increment_1_clk or negedge rst_n) begin
        if (!rst_n) begin
            pilot_increment_1 <= 16'd0;
        end else begin
            pilot_increment_1 <= request_data;
        end
    end

    always_ff @(posedge pilot_increment_2_clk or negedge rst_n) begin
        if (!rst_n) begin
            pilot_increment_2 <= 16'd0;
        end else begin
            pilot_increment_2 <= request_data;
        end
    end

    // equalizer coefficients, tap k at bits 10k+9:10k
    // One gate serves all taps of a channel, so each tap keeps its own load
    // condition.
    logic [9:0] a_taps [N_TAPS];
    logic [9:0] b_taps [N_TAPS];
    logic       write_a_coefficients;
    logic       write_b_coefficients;
    logic       a_coefficients_clk;
    logic       b_coefficients_clk;

    assign write_a_coefficients = write_request & (request_address[6:4] == A_COEFFICIENTS);
    assign write_b_coefficients = write_request & (request_address[6:4] == B_COEFFICIENTS);

    clock_gate u_a_coefficients_clock_gate (
        .clk      (clk),
        .enable   (write_a_coefficients),
        .test_mode(scan_en),
        .gated_clk(a_coefficients_clk)
    );

    clock_gate u_b_coefficients_clock_gate (
        .clk      (clk),
        .enable   (write_b_coefficients),
        .test_mode(scan_en),
        .gated_clk(b_coefficients_clk)
    );

    for (genvar k = 0; k < N_TAPS; k++) begin : g_tap
        localparam logic [3:0] TAP = 4'(k);

        always_ff @(posedge a_coefficients_clk or negedge rst_n) begin
            if (!rst_n) begin
                a_taps[k] <= 10'd0;
            end else if (write_a_coefficients && request_address[3:0] == TAP) begin
                a_taps[k] <= request_data[9:0];
            end
        end

        always_ff @(posedge b_coefficients_clk or negedge rst_n) begin
            if (!rst_n) begin
                b_taps[k] <= 10'd0;
            end else if (write_b_coefficients && request_address[3:0] == TAP) begin
                b_taps[k] <= request_data[9:0];
            end
        end

        assign a_coefficients[10*k+9:10*k] = a_taps[k];
        assign b_coefficients[10*k+9:10*k] = b_taps[k];
    end

    // read back
    logic [3:0]  tap_index;
    logic        tap_present;
    logic [9:0]  a_tap;
    logic [9:0]  b_tap;
    logic [15:0] read_value;

    assign tap_index = request_address[3:0];
    assign tap_present = 32'(tap_index) < N_TAPS;
    assign a_tap = tap_present ? a_taps[tap_index] : 10'd0;
    assign b_tap = tap_present ? b_taps[tap_index] : 10'd0;

    always_comb begin
        read_value = 16'd0;
        if (request_address[6:4] == A_COEFFICIENTS) begin
            read_value = {{6{a_tap[9]}}, a_tap};
        end else if (request_address[6:4] == B_COEFFICIENTS) begin
            read_value = {{6{b_tap[9]}}, b_tap};
        end else begin
            case (request_address)
                ID:            read_value = 16'h5752;
                CONTROL:       read_value = {11'd0, irq_low, b_soft_reset, a_soft_reset, b_enable, a_enable};
                STATUS:        read_value = {1'b0, sticky, 2'd0, bist_fail, bist_done, bist_busy,
                                             streamer_idle, b_idle, a_idle};
                IRQ_ENABLE:    read_value = {1'b0, irq_enable, 8'd0};
                BIST_RESULT:   read_value = {6'd0, bist_result};
                A_BLOCKS_GOOD: read_value = a_blocks_good;
                A_BLOCKS_BAD:  read_value = a_blocks_bad;
                A_VIOLATIONS:  read_value = a_violations;
                B_BLOCKS_GOOD: read_value = b_blocks_good;
                B_BLOCKS_BAD:  read_value = b_blocks_bad;
                B_VIOLATIONS:  read_value = b_violations;
                PILOT_INC_1:   read_value = pilot_increment_1;
                PILOT_INC_2:   read_value = pilot_increment_2;
                A_DIFFERENCE:  read_value = frame_a_difference;
                A_SUM:         read_value = frame_a_sum;
                B_DIFFERENCE:  read_value = frame_b_difference;
                B_SUM:         read_value = frame_b_sum;
                PILOT_FLAGS:   read_value = {14'd0, frame_flags};
                default:       read_value = 16'd0;
            endcase
        end
    end

    logic read_data_clk;

    clock_gate u_read_data_clock_gate (
        .clk      (clk),
        .enable   (read_request),
        .test_mode(scan_en),
        .gated_clk(read_data_clk)
    );

    always_ff @(posedge read_data_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= 16'd0;
        end else begin
            read_data <= read_value;
        end
    end

endmodule
