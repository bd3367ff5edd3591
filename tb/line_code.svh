// 5b/6b and 3b/4b codes for negative running disparity
function automatic logic [5:0] code_6b(input logic [4:0] value);
    case (value)
        5'd0:  return 6'b100111;
        5'd1:  return 6'b011101;
        5'd2:  return 6'b101101;
        5'd3:  return 6'b110001;
        5'd4:  return 6'b110101;
        5'd5:  return 6'b101001;
        5'd6:  return 6'b011001;
        5'd7:  return 6'b111000;
        5'd8:  return 6'b111001;
        5'd9:  return 6'b100101;
        5'd10: return 6'b010101;
        5'd11: return 6'b110100;
        5'd12: return 6'b001101;
        5'd13: return 6'b101100;
        5'd14: return 6'b011100;
        5'd15: return 6'b010111;
        5'd16: return 6'b011011;
        5'd17: return 6'b100011;
        5'd18: return 6'b010011;
        5'd19: return 6'b110010;
        5'd20: return 6'b001011;
        5'd21: return 6'b101010;
        5'd22: return 6'b011010;
        5'd23: return 6'b111010;
        5'd24: return 6'b110011;
        5'd25: return 6'b100110;
        5'd26: return 6'b010110;
        5'd27: return 6'b110110;
        5'd28: return 6'b001110;
        5'd29: return 6'b101110;
        5'd30: return 6'b011110;
        default: return 6'b101011;
    endcase
endfunction

function automatic logic [3:0] code_4b(input logic [2:0] value, input logic alternate);
    case (value)
        3'd0: return 4'b1011;
        3'd1: return 4'b1001;
        3'd2: return 4'b0101;
        3'd3: return 4'b1100;
        3'd4: return 4'b1101;
        3'd5: return 4'b1010;
        3'd6: return 4'b0110;
        default: return alternate ? 4'b0111 : 4'b1110;
    endcase
endfunction

function automatic int count_ones(input logic [9:0] word);
    int ones = 0;
    for (int i = 0; i < 10; i++) begin
        ones += int'(word[i]);
    end
    return ones;
endfunction

localparam logic [9:0] COMMA_NEGATIVE = 10'b0011111010;
localparam logic [9:0] COMMA_POSITIVE = 10'b1100000101;

// the violation word has no valid sub-block and cannot form a comma with its neighbours
localparam logic [9:0] VIOLATION_WORD = 10'b0000000000;

// code word abcdei fghj, with bit a in bit 9 and sent first
function automatic logic [9:0] encode_byte(input logic [7:0] value, inout logic positive_disparity);
    logic [5:0] six;
    logic [3:0] four;
    logic       alternate;

    six = code_6b(value[4:0]);
    if (positive_disparity && (count_ones({4'b0, six}) != 3 || six == 6'b111000)) begin
        six = ~six;
    end
    if (count_ones({4'b0, six}) != 3) begin
        positive_disparity = !positive_disparity;
    end

    alternate = positive_disparity ? (value[4:0] == 5'd11 || value[4:0] == 5'd13 || value[4:0] == 5'd14)
                                   : (value[4:0] == 5'd17 || value[4:0] == 5'd18 || value[4:0] == 5'd20);
    four = code_4b(value[7:5], alternate);
    if (positive_disparity && (count_ones({6'b0, four}) != 2 || four == 4'b1100)) begin
        four = ~four;
    end
    if (count_ones({6'b0, four}) != 2) begin
        positive_disparity = !positive_disparity;
    end
    return {six, four};
endfunction

function automatic logic [9:0] encode_comma(inout logic positive_disparity);
    logic [9:0] word;

    word = positive_disparity ? COMMA_POSITIVE : COMMA_NEGATIVE;
    positive_disparity = !positive_disparity;
    return word;
endfunction

// decoding, used to check the encoder against itself
int decode_table_6b [64];
int decode_table_4b [16];

function automatic void build_decode_tables();
    logic [9:0] word;
    logic       disparity;

    for (int i = 0; i < 64; i++) begin
        decode_table_6b[i] = -1;
    end
    for (int i = 0; i < 16; i++) begin
        decode_table_4b[i] = -1;
    end
    for (int value = 0; value < 256; value++) begin
        for (int start = 0; start < 2; start++) begin
            disparity = start[0];
            word = encode_byte(value[7:0], disparity);
            decode_table_6b[word[9:4]] = value & 31;
            decode_table_4b[word[3:0]] = value >> 5;
        end
    end
endfunction

function automatic int decode_word(input logic [9:0] word);
    if (decode_table_6b[word[9:4]] < 0 || decode_table_4b[word[3:0]] < 0) begin
        return -1;
    end
    return decode_table_6b[word[9:4]] + 32 * decode_table_4b[word[3:0]];
endfunction

// payload scrambler, one state per byte
function automatic logic [7:0] scrambler_step(input logic [7:0] state);
    logic [7:0] next = state;

    for (int i = 0; i < 8; i++) begin
        next = {next[6:0], next[7] ^ next[5] ^ next[4] ^ next[3]};
    end
    return next;
endfunction

function automatic logic [7:0] scrambler_start(input logic [5:0] address);
    return {2'b10, address};
endfunction

// every byte must come back from its code word, with a disparity of 0 or 2
function automatic void check_line_code();
    logic [9:0] word;
    logic       disparity;
    int         ones;

    for (int value = 0; value < 256; value++) begin
        for (int start = 0; start < 2; start++) begin
            disparity = start[0];
            word = encode_byte(value[7:0], disparity);
            ones = count_ones(word);
            if (decode_word(word) != value || ones < 4 || ones > 6 || (ones != 5 && disparity == start[0])) begin
                bench_error($sformatf("bench: code word %b for %h does not decode", word, value));
            end
        end
    end
    if (decode_word(VIOLATION_WORD) >= 0) begin
        bench_error("bench: the violation word decodes");
    end
endfunction
