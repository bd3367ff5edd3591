module servo_link (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        div4_clk,
    input  logic        a_ready,
    input  logic        a_valid,
    input  logic [15:0] a_difference,
    input  logic [15:0] a_sum,
    input  logic        b_ready,
    input  logic        b_valid,
    input  logic [15:0] b_difference,
    input  logic [15:0] b_sum,
    output logic        frame_start,
    output logic [1:0]  frame_flags,
    output logic [15:0] frame_a_difference,
    output logic [15:0] frame_a_sum,
    output logic [15:0] frame_b_difference,
    output logic [15:0] frame_b_sum,
    output logic        servo_frame,
    output logic        servo_data
);

    // pair the two heads' results
    logic a_seen;
    logic b_seen;
    logic frame_load;

    assign frame_load = (a_seen | a_ready) & (b_seen | b_ready);

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            a_seen <= 1'b0;
            b_seen <= 1'b0;
        end else begin
            a_seen <= (a_seen | a_ready) & !frame_load;
            b_seen <= (b_seen | b_ready) & !frame_load;
        end
    end

    // frame fields, also read by the registers; frame_start is high in the
    // cycle whose closing edge loads them, so that the registers' frame flag
    // is set on the same edge
    assign frame_start = frame_load;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            frame_flags <= 2'd0;
            frame_a_difference <= 16'd0;
            frame_a_sum <= 16'd0;
            frame_b_difference <= 16'd0;
            frame_b_sum <= 16'd0;
        end else begin
            if (frame_load) begin
                frame_flags <= {b_valid, a_valid};
                frame_a_difference <= a_difference;
                frame_a_sum <= a_sum;
                frame_b_difference <= b_difference;
                frame_b_sum <= b_sum;
            end
        end
    end

    // copy of the clock unit's divider, counting from the same reset, so
    // div4_clk rises on the core edge that leaves phase 1
    logic [1:0] phase;
    logic       phase_0;

    assign phase_0 = (phase == 2'd0);

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            phase <= 2'd0;
        end else begin
            phase <= phase + 2'd1;
        end
    end

    // frame bits, padded to the whole index range
    logic [127:0] frame_word;

    assign frame_word = {62'd0, frame_flags, frame_a_difference, frame_a_sum, frame_b_difference, frame_b_sum};

    // the bit select moves only on the edge that leaves phase 0, so that it is
    // steady at the next div4_clk edge, in zero-delay simulation too
    logic       pending;
    logic       active;
    logic [6:0] bit_index;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            pending <= 1'b0;
            active <= 1'b0;
            bit_index <= 7'd0;
        end else if (phase_0) begin
            pending <= 1'b0;
            if (pending | frame_load) begin
                active <= 1'b1;
                bit_index <= 7'd67;
            end else if (bit_index != 7'd0) begin
                bit_index <= bit_index - 7'd1;
            end else begin
                active <= 1'b0;
            end
        end else if (frame_load) begin
            pending <= 1'b1;
        end
    end

    // pin registers
    always_ff @(posedge div4_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            servo_frame <= 1'b0;
            servo_data <= 1'b0;
        end else begin
            servo_frame <= active;
            servo_data <= active & frame_word[bit_index];
        end
    end

    // results come at least one window apart, far longer than a frame
    frame_not_overwritten: assert property (
        @(posedge core_clk) disable iff (!core_rst_n)
        frame_load |-> !active
    );

endmodule
