module viterbi (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_en,
    input  logic       clear,
    input  logic       in_valid,
    input  logic [7:0] in_sample,
    input  logic       in_gate,
    input  logic       in_marker,
    output logic       out_valid,
    output logic       out_bit,
    output logic       out_gate,
    output logic       out_marker
);

    localparam int STATES = 8;
    localparam int METRIC_BITS = 11;
    localparam int DEPTH = 32;

    // Branch metrics are 16 u^2 - u y with u = m / 2, half of 8 m^2 - m y, so
    // the decisions are unchanged. Only distinct bits are registered, because
    // synthesis would join equal ones: y[0] is common to all four metrics,
    // bits 3 to 1 to the two metrics of one sign, and bit 4 of 32 - y (32 + y)
    // is the complement of bit 4 of 16 - y (16 + y).
    logic signed [8:0] sample;
    logic signed [8:0] plus_one;
    logic signed [8:0] minus_one;
    logic signed [8:0] plus_two;
    logic signed [8:0] minus_two;

    assign sample = 9'(signed'(in_sample));
    assign plus_one = 9'sd16 - sample;
    assign minus_one = 9'sd16 + sample;
    assign plus_two = 9'sd32 - sample;
    assign minus_two = 9'sd32 + sample;

    logic       parity;
    logic [3:1] plus_low;
    logic [3:1] minus_low;
    logic [8:4] plus_one_high;
    logic [8:4] minus_one_high;
    logic [8:5] plus_two_high;
    logic [8:5] minus_two_high;
    logic       metric_valid;
    logic       metric_gate;
    logic       metric_marker;
    logic       metric_clk;

    clock_gate u_metric_clock_gate (
        .clk      (clk),
        .enable   (in_valid),
        .test_mode(scan_en),
        .gated_clk(metric_clk)
    );

    always_ff @(posedge metric_clk or negedge rst_n) begin
        if (!rst_n) begin
            parity <= 1'b0;
            plus_low <= '0;
            minus_low <= '0;
            plus_one_high <= '0;
            minus_one_high <= '0;
            plus_two_high <= '0;
            minus_two_high <= '0;
        end else begin
            parity <= in_sample[0];
            plus_low <= plus_one[3:1];
            minus_low <= minus_one[3:1];
            plus_one_high <= plus_one[8:4];
            minus_one_high <= minus_one[8:4];
            plus_two_high <= plus_two[8:5];
            minus_two_high <= minus_two[8:5];
        end
    end

    logic signed [9:0] metric_plus_one;
    logic signed [9:0] metric_minus_one;
    logic signed [9:0] metric_plus_two;
    logic signed [9:0] metric_minus_two;

    assign metric_plus_one = {plus_one_high[8], plus_one_high, plus_low, parity};
    assign metric_minus_one = {minus_one_high[8], minus_one_high, minus_low, parity};
    assign metric_plus_two = {plus_two_high, ~plus_one_high[4], plus_low, parity, 1'b0};
    assign metric_minus_two = {minus_two_high, ~minus_one_high[4], minus_low, parity, 1'b0};

    // gate and marker, 31 samples late
    logic [DEPTH-2:0] gate_history;
    logic [DEPTH-2:0] marker_history;
    logic             history_clk;

    clock_gate u_history_clock_gate (
        .clk      (clk),
        .enable   (clear | in_valid),
        .test_mode(scan_en),
        .gated_clk(history_clk)
    );

    always_ff @(posedge history_clk or negedge rst_n) begin
        if (!rst_n) begin
            gate_history <= '0;
            marker_history <= '0;
        end else if (clear) begin
            gate_history <= '0;
            marker_history <= '0;
        end else begin
            gate_history <= {gate_history[DEPTH-3:0], in_gate};
            marker_history <= {marker_history[DEPTH-3:0], in_marker};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            metric_valid <= 1'b0;
            metric_gate <= 1'b0;
            metric_marker <= 1'b0;
        end else if (clear) begin
            metric_valid <= 1'b0;
            metric_gate <= 1'b0;
            metric_marker <= 1'b0;
        end else begin
            metric_valid <= in_valid;
            metric_gate <= in_valid & gate_history[DEPTH-2];
            metric_marker <= in_valid & marker_history[DEPTH-2];
        end
    end

    // The three newest bits of a path are those of its state, so survivors
    // hold bits 31 to 3. The first three decisions after a clear belong to
    // bits before the first sample and are stored as 0, as if every survivor
    // had started from zero.
    logic [1:0] start_count;
    logic       started;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_count <= 2'd0;
        end else if (clear) begin
            start_count <= 2'd0;
        end else if (metric_valid && !started) begin
            start_count <= start_count + 2'd1;
        end
    end

    assign started = start_count == 2'd3;

    // add, compare, select
    logic [METRIC_BITS-1:0] path_metric [STATES];
    logic [STATES-1:0]      oldest_bit;
    logic                   path_clk;

    clock_gate u_path_clock_gate (
        .clk      (clk),
        .enable   (clear | metric_valid),
        .test_mode(scan_en),
        .gated_clk(path_clk)
    );

    for (genvar state = 0; state < STATES; state++) begin : g_state
        localparam int B0 = (state >> 2) & 1;
        localparam int B1 = (state >> 1) & 1;
        localparam int B2 = state & 1;
        localparam int ZERO_PREDECESSOR = (state << 1) & (STATES - 1);
        localparam int ONE_PREDECESSOR = ZERO_PREDECESSOR + 1;
        localparam int U_ZERO = B0 + B1 - B2;
        localparam int U_ONE = U_ZERO - 1;

        logic signed [9:0]      metric_zero;
        logic signed [9:0]      metric_one;
        logic [METRIC_BITS-1:0] candidate_zero;
        logic [METRIC_BITS-1:0] candidate_one;
        logic [METRIC_BITS-1:0] difference;
        logic                   decision;
        logic [DEPTH-1:3]       survivor;

        always_comb begin
            case (U_ZERO)
                -1: metric_zero = metric_minus_one;
                1: metric_zero = metric_plus_one;
                2: metric_zero = metric_plus_two;
                default: metric_zero = '0;
            endcase
            case (U_ONE)
                -2: metric_one = metric_minus_two;
                -1: metric_one = metric_minus_one;
                1: metric_one = metric_plus_one;
                default: metric_one = '0;
            endcase
        end

        assign candidate_zero = path_metric[ZERO_PREDECESSOR] + METRIC_BITS'(metric_zero);
        assign candidate_one = path_metric[ONE_PREDECESSOR] + METRIC_BITS'(metric_one);

        // Metrics wrap, so the sign of the difference orders them. A tie
        // leaves the sign clear and keeps the predecessor with b[n-3] = 0.
        assign difference = candidate_one - candidate_zero;
        assign decision = difference[METRIC_BITS-1];

        always_ff @(posedge path_clk or negedge rst_n) begin
            if (!rst_n) begin
                path_metric[state] <= '0;
            end else if (clear) begin
                path_metric[state] <= '0;
            end else begin
                path_metric[state] <= decision ? candidate_one : candidate_zero;
            end
        end

        always_ff @(posedge path_clk or negedge rst_n) begin
            if (!rst_n) begin
                survivor <= '0;
            end else if (clear) begin
                survivor <= '0;
            end else begin
                survivor <= decision ? {g_state[ONE_PREDECESSOR].survivor[DEPTH-2:3], started}
                                     : {g_state[ZERO_PREDECESSOR].survivor[DEPTH-2:3], 1'b0};
            end
        end

        assign oldest_bit[state] = survivor[DEPTH-1];
    end

    // The output is the oldest bit of the state with the least path metric,
    // chosen in the cycle after the decisions. State 0 alone can follow the
    // inverse of a long alternating run, whose samples are all zero.
    logic                   decided_valid;
    logic                   decided_gate;
    logic                   decided_marker;
    logic [3:0]             pair_pick;
    logic [METRIC_BITS-1:0] pair_metric [4];
    logic [3:0]             pair_best;
    logic [STATES-1:0]      best_state;

    function automatic logic below(input logic [METRIC_BITS-1:0] left, input logic [METRIC_BITS-1:0] right);
        logic [METRIC_BITS-1:0] difference;
        difference = left - right;
        return difference[METRIC_BITS-1];
    endfunction

    // pairs first, ties to the lower state
    always_comb begin
        for (int pair = 0; pair < 4; pair++) begin
            pair_pick[pair] = below(path_metric[2*pair+1], path_metric[2*pair]);
            pair_metric[pair] = pair_pick[pair] ? path_metric[2*pair+1] : path_metric[2*pair];
        end
    end

    // then every pair against the other three
    always_comb begin
        for (int pair = 0; pair < 4; pair++) begin
            pair_best[pair] = 1'b1;
            for (int other = 0; other < 4; other++) begin
                if (other < pair) begin
                    pair_best[pair] &= below(pair_metric[pair], pair_metric[other]);
                end else if (other > pair) begin
                    pair_best[pair] &= ~below(pair_metric[other], pair_metric[pair]);
                end
            end
            best_state[2*pair] = pair_best[pair] & ~pair_pick[pair];
            best_state[2*pair+1] = pair_best[pair] & pair_pick[pair];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decided_valid <= 1'b0;
            decided_gate <= 1'b0;
            decided_marker <= 1'b0;
            out_valid <= 1'b0;
            out_gate <= 1'b0;
            out_marker <= 1'b0;
        end else begin
            decided_valid <= metric_valid & ~clear;
            decided_gate <= metric_gate & ~clear;
            decided_marker <= metric_marker & ~clear;
            out_valid <= decided_valid & ~clear;
            out_gate <= decided_gate & ~clear;
            out_marker <= decided_marker & ~clear;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_bit <= 1'b0;
        end else if (decided_valid) begin
            out_bit <= |(best_state & oldest_bit);
        end
    end

endmodule
