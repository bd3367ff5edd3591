module block_framer (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       clear,
    input  logic       in_valid,
    input  logic       in_bit,
    input  logic       in_gate,
    input  logic       in_marker,
    output logic       out_marker,
    output logic       out_sync,
    output logic       out_byte_valid,
    output logic [7:0] out_byte,
    output logic       out_violation
);

    localparam logic [9:0] COMMA_NEGATIVE = 10'b0011111010;
    localparam logic [9:0] COMMA_POSITIVE = 10'b1100000101;

    // 5b/6b data codes, abcdei with a first
    function automatic logic [5:0] decode_six(input logic [5:0] code);
        case (code)
            6'b100111, 6'b011000: return {1'b1, 5'd0};
            6'b011101, 6'b100010: return {1'b1, 5'd1};
            6'b101101, 6'b010010: return {1'b1, 5'd2};
            6'b110001:            return {1'b1, 5'd3};
            6'b110101, 6'b001010: return {1'b1, 5'd4};
            6'b101001:            return {1'b1, 5'd5};
            6'b011001:            return {1'b1, 5'd6};
            6'b111000, 6'b000111: return {1'b1, 5'd7};
            6'b111001, 6'b000110: return {1'b1, 5'd8};
            6'b100101:            return {1'b1, 5'd9};
            6'b010101:            return {1'b1, 5'd10};
            6'b110100:            return {1'b1, 5'd11};
            6'b001101:            return {1'b1, 5'd12};
            6'b101100:            return {1'b1, 5'd13};
            6'b011100:            return {1'b1, 5'd14};
            6'b010111, 6'b101000: return {1'b1, 5'd15};
            6'b011011, 6'b100100: return {1'b1, 5'd16};
            6'b100011:            return {1'b1, 5'd17};
            6'b010011:            return {1'b1, 5'd18};
            6'b110010:            return {1'b1, 5'd19};
            6'b001011:            return {1'b1, 5'd20};
            6'b101010:            return {1'b1, 5'd21};
            6'b011010:            return {1'b1, 5'd22};
            6'b111010, 6'b000101: return {1'b1, 5'd23};
            6'b110011, 6'b001100: return {1'b1, 5'd24};
            6'b100110:            return {1'b1, 5'd25};
            6'b010110:            return {1'b1, 5'd26};
            6'b110110, 6'b001001: return {1'b1, 5'd27};
            6'b001110:            return {1'b1, 5'd28};
            6'b101110, 6'b010001: return {1'b1, 5'd29};
            6'b011110, 6'b100001: return {1'b1, 5'd30};
            6'b101011, 6'b010100: return {1'b1, 5'd31};
            default:              return {1'b0, 5'd0};
        endcase
    endfunction

    // 3b/4b data codes, fghj with f first. The alternate 7 is a data code
    // only after the 6-bit codes that call for it (x = 17, 18, 20 and 11,
    // 13, 14), so K23.7, K27.7, K29.7 and K30.7 count as violations.
    function automatic logic [3:0] decode_four(input logic [3:0] code, input logic [5:0] six);
        case (code)
            4'b1011, 4'b0100: return {1'b1, 3'd0};
            4'b1001:          return {1'b1, 3'd1};
            4'b0101:          return {1'b1, 3'd2};
            4'b1100, 4'b0011: return {1'b1, 3'd3};
            4'b1101, 4'b0010: return {1'b1, 3'd4};
            4'b1010:          return {1'b1, 3'd5};
            4'b0110:          return {1'b1, 3'd6};
            4'b1110, 4'b0001: return {1'b1, 3'd7};
            4'b0111:          return {six == 6'b100011 || six == 6'b010011 || six == 6'b001011, 3'd7};
            4'b1000:          return {six == 6'b110100 || six == 6'b101100 || six == 6'b011100, 3'd7};
            default:          return {1'b0, 3'd0};
        endcase
    endfunction

    // bit window, newest bit last
    logic [8:0] window;
    logic [9:0] word;
    logic       comma;

    assign word = {window, in_bit};
    assign comma = word == COMMA_NEGATIVE || word == COMMA_POSITIVE;

    // alignment
    logic       aligned;
    logic [3:0] bit_count;
    logic       accepted;
    logic       sync;
    logic       word_done;

    assign accepted = in_valid & in_gate & ~in_marker;
    assign sync = accepted & comma;
    assign word_done = accepted & ~comma & aligned & (bit_count == 4'd9);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window <= '0;
            aligned <= 1'b0;
            bit_count <= 4'd0;
        end else if (clear) begin
            window <= '0;
            aligned <= 1'b0;
            bit_count <= 4'd0;
        end else if (in_valid) begin
            window <= word[8:0];
            if (!accepted) begin
                aligned <= 1'b0;
            end else if (comma) begin
                aligned <= 1'b1;
                bit_count <= 4'd0;
            end else if (aligned) begin
                bit_count <= word_done ? 4'd0 : bit_count + 4'd1;
            end
        end
    end

    // decoding
    logic [5:0] decoded_low;
    logic [3:0] decoded_high;

    assign decoded_low = decode_six(word[9:4]);
    assign decoded_high = decode_four(word[3:0], word[9:4]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_marker <= 1'b0;
            out_sync <= 1'b0;
            out_byte_valid <= 1'b0;
            out_byte <= 8'd0;
            out_violation <= 1'b0;
        end else begin
            out_marker <= in_valid & in_marker & ~clear;
            out_sync <= sync & ~clear;
            out_byte_valid <= word_done & ~clear;
            out_violation <= word_done & ~clear & ~(decoded_low[5] & decoded_high[3]);
            if (clear) begin
                out_byte <= 8'd0;
            end else if (word_done) begin
                out_byte <= {decoded_high[2:0], decoded_low[4:0]};
            end
        end
    end

endmodule
