module pilot_demodulator (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        in_valid,
    input  logic [5:0]  in_sample,
    input  logic        in_gate,
    input  logic        in_marker,
    input  logic        running,
    input  logic [15:0] increment_1,
    input  logic [15:0] increment_2,
    output logic        result_ready,
    output logic        result_valid,
    output logic [15:0] difference,
    output logic [15:0] sum
);

    // round(127 cos(2 pi k / 64)) over the first quadrant
    function automatic logic [6:0] quarter_cosine(input logic [4:0] k);
        case (k)
            5'd0:    quarter_cosine = 7'd127;
            5'd1:    quarter_cosine = 7'd126;
            5'd2:    quarter_cosine = 7'd125;
            5'd3:    quarter_cosine = 7'd122;
            5'd4:    quarter_cosine = 7'd117;
            5'd5:    quarter_cosine = 7'd112;
            5'd6:    quarter_cosine = 7'd106;
            5'd7:    quarter_cosine = 7'd98;
            5'd8:    quarter_cosine = 7'd90;
            5'd9:    quarter_cosine = 7'd81;
            5'd10:   quarter_cosine = 7'd71;
            5'd11:   quarter_cosine = 7'd60;
            5'd12:   quarter_cosine = 7'd49;
            5'd13:   quarter_cosine = 7'd37;
            5'd14:   quarter_cosine = 7'd25;
            5'd15:   quarter_cosine = 7'd12;
            default: quarter_cosine = 7'd0;
        endcase
    endfunction

    // window position, the marker sample is sample 0
    logic [11:0] sample_count;
    logic [11:0] position;
    logic        group_start;
    logic        group_end;
    logic        dump;

    // group_end holds sample_count[3:0] == 15 as a register, so that the
    // dump, which opens three clock gates, is one gate level from flops
    assign position = in_marker ? 12'd0 : sample_count;
    assign group_start = (position[3:0] == 4'd0);
    assign dump = in_valid & ~in_marker & group_end;

    // sample count and group sum load on every sample
    logic decimator_clk;

    clock_gate u_decimator_clock_gate (
        .clk      (clk),
        .enable   (in_valid),
        .test_mode(scan_en),
        .gated_clk(decimator_clk)
    );

    always_ff @(posedge decimator_clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_count <= 12'd0;
            group_end <= 1'b0;
        end else begin
            sample_count <= position + 12'd1;
            group_end <= (position[3:0] == 4'd14);
        end
    end

    // window validity, with running watched between samples too
    logic window_clean;
    logic window_clean_next;

    assign window_clean_next = ((position == 12'd0) | window_clean) & in_gate & running;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_clean <= 1'b0;
        end else if (in_valid) begin
            window_clean <= window_clean_next;
        end else begin
            window_clean <= window_clean & running;
        end
    end

    // decimation by 16
    logic signed [9:0] group_sum;
    logic signed [9:0] group_total;
    logic signed [9:0] decimated;

    assign group_total = (group_start ? 10'sd0 : group_sum) + {{4{in_sample[5]}}, in_sample};

    always_ff @(posedge decimator_clk or negedge rst_n) begin
        if (!rst_n) begin
            group_sum <= 10'sd0;
        end else begin
            group_sum <= group_total;
        end
    end

    // group sum and flags, held until the next dump
    logic first_group;
    logic last_group;
    logic window_valid;
    logic group_clk;

    clock_gate u_group_clock_gate (
        .clk      (clk),
        .enable   (dump),
        .test_mode(scan_en),
        .gated_clk(group_clk)
    );

    always_ff @(posedge group_clk or negedge rst_n) begin
        if (!rst_n) begin
            decimated <= 10'sd0;
            first_group <= 1'b0;
            last_group <= 1'b0;
            window_valid <= 1'b0;
        end else begin
            decimated <= group_total;
            first_group <= (position[11:4] == 8'd0);
            last_group <= (position[11:4] == 8'd255);
            window_valid <= window_clean_next;
        end
    end

    // group schedule, step 0 being the dump cycle
    logic [8:1] step;
    logic       schedule_clk;

    clock_gate u_schedule_clock_gate (
        .clk      (clk),
        .enable   (dump | (step != 8'd0)),
        .test_mode(scan_en),
        .gated_clk(schedule_clk)
    );

    always_ff @(posedge schedule_clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= 8'd0;
        end else begin
            step <= {step[7:1], dump};
        end
    end

    // banks that load in a single step
    logic step_1_clk;
    logic step_2_clk;
    logic step_3_clk;
    logic step_4_clk;
    logic step_5_clk;
    logic step_7_clk;

    clock_gate u_step_1_clock_gate (
        .clk      (clk),
        .enable   (step[1]),
        .test_mode(scan_en),
        .gated_clk(step_1_clk)
    );

    clock_gate u_step_2_clock_gate (
        .clk      (clk),
        .enable   (step[2]),
        .test_mode(scan_en),
        .gated_clk(step_2_clk)
    );

    clock_gate u_step_3_clock_gate (
        .clk      (clk),
        .enable   (step[3]),
        .test_mode(scan_en),
        .gated_clk(step_3_clk)
    );

    clock_gate u_step_4_clock_gate (
        .clk      (clk),
        .enable   (step[4]),
        .test_mode(scan_en),
        .gated_clk(step_4_clk)
    );

    clock_gate u_step_5_clock_gate (
        .clk      (clk),
        .enable   (step[5]),
        .test_mode(scan_en),
        .gated_clk(step_5_clk)
    );

    clock_gate u_step_7_clock_gate (
        .clk      (clk),
        .enable   (step[7]),
        .test_mode(scan_en),
        .gated_clk(step_7_clk)
    );

    // tone phases
    logic [15:0] phase_1;
    logic [15:0] phase_2;
    logic        lookup_first;
    logic [15:0] phase_1_used;
    logic [15:0] phase_2_used;

    // the group flags load only at the end of the dump cycle, so that cycle
    // takes the first group from the count (in_marker is low in it)
    assign lookup_first = (step[3:1] == 3'd0) ? (sample_count[11:4] == 8'd0) : first_group;
    assign phase_1_used = lookup_first ? 16'd0 : phase_1;
    assign phase_2_used = first_group ? 16'd0 : phase_2;

    always_ff @(posedge step_1_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_1 <= 16'd0;
        end else begin
            phase_1 <= phase_1_used + increment_1;
        end
    end

    always_ff @(posedge step_3_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_2 <= 16'd0;
        end else begin
            phase_2 <= phase_2_used + increment_2;
        end
    end

    // reference lookup: cosine 1, sine 1, cosine 2, sine 2
    logic [5:0] lookup_index;
    logic [4:0] table_index;
    logic [6:0] coefficient;
    logic       coefficient_negative;

    always_comb begin
        if (step[1]) begin
            lookup_index = phase_1_used[15:10] - 6'd16;
        end else if (step[2]) begin
            lookup_index = phase_2_used[15:10];
        end else if (step[3]) begin
            lookup_index = phase_2_used[15:10] - 6'd16;
        end else begin
            lookup_index = phase_1_used[15:10];
        end
    end

    assign table_index = lookup_index[4] ? (5'd16 - {1'b0, lookup_index[3:0]}) : {1'b0, lookup_index[3:0]};

    // The lookup and the product are read only in steps 1 to 5, so their
    // registers load from the dump cycle to step 4 and hold otherwise.
    logic multiplier_clk;

    clock_gate u_multiplier_clock_gate (
        .clk      (clk),
        .enable   (dump | (step[4:1] != 4'd0)),
        .test_mode(scan_en),
        .gated_clk(multiplier_clk)
    );

    always_ff @(posedge multiplier_clk or negedge rst_n) begin
        if (!rst_n) begin
            coefficient <= 7'd0;
            coefficient_negative <= 1'b0;
        end else begin
            coefficient <= quarter_cosine(table_index);
            coefficient_negative <= lookup_index[5] ^ lookup_index[4];
        end
    end

    // products
    logic signed [16:0] product;
    logic               product_negative;

    always_ff @(posedge multiplier_clk or negedge rst_n) begin
        if (!rst_n) begin
            product <= 17'sd0;
            product_negative <= 1'b0;
        end else begin
            product <= decimated * $signed({1'b0, coefficient});
            product_negative <= coefficient_negative;
        end
    end

    // accumulation, one adder shared by I1, Q1, I2 and Q2
    logic signed [24:0] in_phase_1;
    logic signed [24:0] quadrature_1;
    logic signed [24:0] in_phase_2;
    logic signed [24:0] quadrature_2;
    logic signed [24:0] accumulator;
    logic signed [24:0] accumulator_base;
    logic signed [24:0] accumulator_total;
    logic signed [24:0] product_wide;

    always_comb begin
        if (step[2]) begin
            accumulator = in_phase_1;
        end else if (step[3]) begin
            accumulator = quadrature_1;
        end else if (step[4]) begin
            accumulator = in_phase_2;
        end else begin
            accumulator = quadrature_2;
        end
    end

    assign accumulator_base = first_group ? 25'sd0 : accumulator;
    assign product_wide = {{8{product[16]}}, product};
    assign accumulator_total = product_negative ? (accumulator_base - product_wide) : (accumulator_base + product_wide);

    always_ff @(posedge step_2_clk or negedge rst_n) begin
        if (!rst_n) begin
            in_phase_1 <= 25'sd0;
        end else begin
            in_phase_1 <= accumulator_total;
        end
    end

    always_ff @(posedge step_3_clk or negedge rst_n) begin
        if (!rst_n) begin
            quadrature_1 <= 25'sd0;
        end else begin
            quadrature_1 <= accumulator_total;
        end
    end

    always_ff @(posedge step_4_clk or negedge rst_n) begin
        if (!rst_n) begin
            in_phase_2 <= 25'sd0;
        end else begin
            in_phase_2 <= accumulator_total;
        end
    end

    always_ff @(posedge step_5_clk or negedge rst_n) begin
        if (!rst_n) begin
            quadrature_2 <= 25'sd0;
        end else begin
            quadrature_2 <= accumulator_total;
        end
    end

    // magnitudes, of tone 1 in step 4 and of tone 2 in step 6
    // 24 bits hold them, because 256 groups of |d C| <= 512 * 127 stay below 2^24
    logic signed [24:0] magnitude_source_i;
    logic signed [24:0] magnitude_source_q;
    logic        [23:0] magnitude_i;
    logic        [23:0] magnitude_q;
    logic               magnitude_clk;

    assign magnitude_source_i = step[6] ? in_phase_2 : in_phase_1;
    assign magnitude_source_q = step[6] ? quadrature_2 : quadrature_1;

    clock_gate u_magnitude_clock_gate (
        .clk      (clk),
        .enable   (step[4] | step[6]),
        .test_mode(scan_en),
        .gated_clk(magnitude_clk)
    );

    always_ff @(posedge magnitude_clk or negedge rst_n) begin
        if (!rst_n) begin
            magnitude_i <= 24'd0;
            magnitude_q <= 24'd0;
        end else begin
            magnitude_i <= magnitude_source_i[24] ? 24'(-magnitude_source_i) : magnitude_source_i[23:0];
            magnitude_q <= magnitude_source_q[24] ? 24'(-magnitude_source_q) : magnitude_source_q[23:0];
        end
    end

    // amplitude, larger plus half the smaller, of tone 1 in step 5 and of
    // tone 2 in step 7
    logic [23:0] larger;
    logic [23:0] smaller;
    logic [24:0] amplitude;
    logic [24:0] amplitude_1;
    logic [24:0] amplitude_2;

    assign larger = (magnitude_i >= magnitude_q) ? magnitude_i : magnitude_q;
    assign smaller = (magnitude_i >= magnitude_q) ? magnitude_q : magnitude_i;
    assign amplitude = {1'b0, larger} + {2'b00, smaller[23:1]};

    always_ff @(posedge step_5_clk or negedge rst_n) begin
        if (!rst_n) begin
            amplitude_1 <= 25'd0;
        end else begin
            amplitude_1 <= amplitude;
        end
    end

    always_ff @(posedge step_7_clk or negedge rst_n) begin
        if (!rst_n) begin
            amplitude_2 <= 25'd0;
        end else begin
            amplitude_2 <= amplitude;
        end
    end

    // difference and sum, shifted by 8 and saturated
    logic [25:0] amplitude_difference;
    logic [25:0] amplitude_sum;
    logic [15:0] difference_next;
    logic [15:0] sum_next;

    assign amplitude_difference = {1'b0, amplitude_1} - {1'b0, amplitude_2};
    assign amplitude_sum = {1'b0, amplitude_1} + {1'b0, amplitude_2};

    always_comb begin
        if (amplitude_difference[25:23] == 3'b000 || amplitude_difference[25:23] == 3'b111) begin
            difference_next = amplitude_difference[23:8];
        end else if (amplitude_difference[25]) begin
            difference_next = 16'h8000;
        end else begin
            difference_next = 16'h7fff;
        end
    end

    assign sum_next = (amplitude_sum[25:24] == 2'b00) ? amplitude_sum[23:8] : 16'hffff;

    logic result_load;
    logic result_clk;

    assign result_load = step[8] & last_group;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_ready <= 1'b0;
        end else begin
            result_ready <= result_load;
        end
    end

    clock_gate u_result_clock_gate (
        .clk      (clk),
        .enable   (result_load),
        .test_mode(scan_en),
        .gated_clk(result_clk)
    );

    always_ff @(posedge result_clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
            difference <= 16'd0;
            sum <= 16'd0;
        end else begin
            result_valid <= window_valid;
            difference <= difference_next;
            sum <= sum_next;
        end
    end

endmodule
