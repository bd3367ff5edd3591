module block_writer (
    input  logic        core_clk,
    input  logic        rst_n,
    input  logic        channel_clk,
    input  logic        enable,
    input  logic        soft_reset,
    input  logic        in_marker,
    input  logic        in_sync,
    input  logic        in_byte_valid,
    input  logic [7:0]  in_byte,
    input  logic        in_violation,
    output logic        running,
    output logic        pipeline_clear,
    output logic        clock_enable,
    output logic        idle,
    output logic        block_good,
    output logic        block_bad,
    output logic        code_violation,
    output logic        writer_switch,
    output logic        writer_release,
    input  logic        writer_owned,
    output logic        payload_write,
    output logic [5:0]  payload_block,
    output logic [2:0]  payload_word,
    output logic [31:0] payload_data,
    output logic        block_open,
    output logic        block_close,
    output logic [5:0]  block_address,
    output logic [7:0]  block_aux
);

    // the gated units get six more edges after running falls, the first of
    // which clears them
    localparam logic [2:0] DRAIN_CYCLES = 3'd6;

    function automatic logic [7:0] scramble_advance(input logic [7:0] state);
        logic [7:0] next;
        next = state;
        for (int step = 0; step < 8; step++) begin
            next = {next[6:0], next[7] ^ next[5] ^ next[4] ^ next[3]};
        end
        return next;
    endfunction

    // channel control
    logic       running_next;
    logic [2:0] drain;

    assign running_next = enable & ~soft_reset;

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            pipeline_clear <= 1'b0;
            writer_release <= 1'b0;
            drain <= 3'd0;
        end else begin
            running <= running_next;
            pipeline_clear <= soft_reset | (running & ~running_next);
            writer_release <= running & ~running_next;
            if (running) begin
                drain <= DRAIN_CYCLES;
            end else if (drain != 3'd0) begin
                drain <= drain - 3'd1;
            end
        end
    end

    assign clock_enable = running | soft_reset | pipeline_clear | (drain != 3'd0);
    assign idle = ~running & (drain == 3'd0);

    // framing state
    localparam logic [1:0] STEP_ADDRESS = 2'd0;
    localparam logic [1:0] STEP_AUX = 2'd1;
    localparam logic [1:0] STEP_PARITY = 2'd2;
    localparam logic [1:0] STEP_PAYLOAD = 2'd3;

    logic       in_block;
    logic [1:0] step;
    logic [4:0] payload_index;
    logic       block_violation;
    logic       address_high;
    logic [7:0] scrambler;

    logic       byte_event;
    logic       header_check;
    logic       header_ok;
    logic       payload_byte;
    logic       last_payload;
    logic       block_whole;

    assign byte_event = running & in_byte_valid & in_block;
    assign header_check = byte_event & (step == STEP_PARITY);
    assign header_ok = ~address_high & ~block_violation & ~in_violation
                     & (in_byte == ({2'b00, block_address} ^ block_aux));
    assign payload_byte = byte_event & (step == STEP_PAYLOAD);
    assign last_payload = payload_byte & (payload_index == 5'd31);
    assign block_whole = ~block_violation & ~in_violation;

    always_ff @(posedge channel_clk or negedge rst_n) begin
        if (!rst_n) begin
            in_block <= 1'b0;
            step <= STEP_ADDRESS;
            payload_index <= 5'd0;
            block_violation <= 1'b0;
            address_high <= 1'b0;
            scrambler <= 8'h00;
        end else if (pipeline_clear || !running || in_marker) begin
            in_block <= 1'b0;
        end else if (in_sync) begin
            in_block <= 1'b1;
            step <= STEP_ADDRESS;
            block_violation <= 1'b0;
        end else if (byte_event) begin
            block_violation <= block_violation | in_violation;
            case (step)
                STEP_ADDRESS: begin
                    address_high <= |in_byte[7:6];
                    step <= STEP_AUX;
                end
                STEP_AUX: begin
                    step <= STEP_PARITY;
                end
                STEP_PARITY: begin
                    in_block <= header_ok & writer_owned;
                    step <= STEP_PAYLOAD;
                    payload_index <= 5'd0;
                    scrambler <= {2'b10, block_address};
                end
                default: begin
                    in_block <= ~last_payload;
                    payload_index <= payload_index + 5'd1;
                    scrambler <= scramble_advance(scrambler);
                end
            endcase
        end
    end

    // header and payload registers
    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            block_address <= 6'd0;
            block_aux <= 8'h00;
            payload_data <= 32'h0000_0000;
            payload_word <= 3'd0;
        end else begin
            if (byte_event && (step == STEP_ADDRESS)) begin
                block_address <= in_byte[5:0];
            end
            if (byte_event && (step == STEP_AUX)) begin
                block_aux <= in_byte;
            end
            if (payload_byte) begin
                case (payload_index[1:0])
                    2'd0: payload_data[7:0] <= in_byte ^ scrambler;
                    2'd1: payload_data[15:8] <= in_byte ^ scrambler;
                    2'd2: payload_data[23:16] <= in_byte ^ scrambler;
                    default: payload_data[31:24] <= in_byte ^ scrambler;
                endcase
                payload_word <= payload_index[4:2];
            end
        end
    end

    assign payload_block = block_address;
    assign block_good = block_close;

    // requests and counts
    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            writer_switch <= 1'b0;
            block_open <= 1'b0;
            payload_write <= 1'b0;
            block_close <= 1'b0;
            block_bad <= 1'b0;
            code_violation <= 1'b0;
        end else begin
            writer_switch <= running & in_marker;
            block_open <= header_check & header_ok & writer_owned;
            payload_write <= payload_byte & (payload_index[1:0] == 2'd3);
            block_close <= last_payload & block_whole;
            block_bad <= (header_check & ~header_ok) | (payload_byte & in_violation & ~block_violation);
            code_violation <= running & in_byte_valid & in_violation;
        end
    end

endmodule
