localparam int BLOCKS = 64;
localparam int BLOCK_BYTES = 34;
localparam int HALF_BYTES = BLOCKS * BLOCK_BYTES;
localparam int WORD_BITS = 10;
localparam int BLOCK_WORDS = 36;
localparam int HEADER_BITS = 4 * WORD_BITS;
localparam int BLOCK_BITS = BLOCK_WORDS * WORD_BITS;
localparam int MAX_TRACKS = 40;
localparam int MAX_PLAN = 96;

// bits that must follow a block in its own track before it has to be delivered, one more
// than the postamble minimum because the marker may fall on the last sample of the old track
localparam int FLUSH_BITS = 65;

localparam int FAULT_NONE = 0;
localparam int FAULT_PARITY = 1;
localparam int FAULT_ADDRESS = 2;
localparam int FAULT_VIOLATION = 3;
localparam int FAULT_SHORT = 4;

localparam int EXPECT_MISSING = 0;
localparam int EXPECT_GOOD = 1;
localparam int EXPECT_EITHER = 2;

typedef struct packed {
    logic [7:0] address;
    logic [7:0] aux;
    logic [3:0] fault;
    logic [7:0] fault_word;
    logic       fixed;
    logic [7:0] fill;
} block_plan_t;

block_plan_t plan_a [$];
block_plan_t plan_b [$];
int   plan_preamble = 96;
int   plan_postamble = 80;
int   plan_gap = 0;
int   plan_cut = -1;
int   plan_length = 0;
logic plan_decoy = 1'b0;

int         tracks_built = 0;
int         expect_kind [MAX_TRACKS][2][BLOCKS];
logic [7:0] expect_data [MAX_TRACKS][2][BLOCKS][BLOCK_BYTES];
int         track_length [MAX_TRACKS];
int         block_end [MAX_TRACKS][2][MAX_PLAN];
int         plan_count [MAX_TRACKS][2];
int         track_good [MAX_TRACKS][2];
int         track_bad [MAX_TRACKS][2];
int         track_violations [MAX_TRACKS][2];
logic       track_counts_exact [MAX_TRACKS][2];

logic [7:0] plan_payload [2][MAX_PLAN][32];
int         plan_starts [2][MAX_PLAN];

logic build_bit [2][$];
logic build_gate [2][$];
logic build_comma [2][$];

function automatic void plan_clear();
    plan_a.delete();
    plan_b.delete();
    plan_preamble = 96;
    plan_postamble = 80;
    plan_gap = 0;
    plan_cut = -1;
    plan_length = 0;
    plan_decoy = 1'b0;
endfunction

function automatic void restart_track_builder();
    plan_clear();
    tracks_built = 0;
    for (int head = 0; head < 2; head++) begin
        build_bit[head].delete();
        build_gate[head].delete();
        build_comma[head].delete();
    end
endfunction

function automatic void plan_block(input int head, input int address, input int fault = FAULT_NONE,
                                   input int fault_word = 0, input int fill = -1);
    block_plan_t entry;

    entry.address = address[7:0];
    entry.aux = $urandom_range(255, 0);
    entry.fault = fault[3:0];
    entry.fault_word = fault_word[7:0];
    entry.fixed = (fill >= 0);
    entry.fill = fill[7:0];
    if (head == 0) begin
        plan_a.push_back(entry);
    end else begin
        plan_b.push_back(entry);
    end
endfunction

function automatic void plan_range(input int head, input int first, input int last, input int fill = -1);
    for (int address = first; address <= last; address++) begin
        plan_block(head, address, FAULT_NONE, 0, fill);
    end
endfunction

function automatic logic pattern_bit(input int position);
    return (position % 4) < 2;
endfunction

function automatic void put_bit(input int head, input logic value, input logic gate, input logic comma = 1'b0);
    build_bit[head].push_back(value);
    build_gate[head].push_back(gate);
    build_comma[head].push_back(comma);
endfunction

function automatic void put_word(input int head, input logic [9:0] word, input logic gate, input logic comma = 1'b0);
    for (int i = 9; i >= 0; i--) begin
        put_bit(head, word[i], gate, comma && i == 0);
    end
endfunction

function automatic void put_pattern(input int head, input int count, input logic gate);
    for (int i = 0; i < count; i++) begin
        put_bit(head, pattern_bit(i), gate);
    end
endfunction

// one block of 36 code words, or fewer when it is cut short by the next comma
function automatic void put_block(input int head, input block_plan_t entry, input logic gate,
                                  inout logic disparity, output logic [7:0] payload [32]);
    logic [7:0] scrambler;
    logic [7:0] parity;
    logic [9:0] word;
    int         words;

    parity = entry.address ^ entry.aux;
    if (entry.fault == FAULT_PARITY) begin
        parity = parity ^ 8'h24;
    end
    words = (entry.fault == FAULT_SHORT) ? entry.fault_word : BLOCK_WORDS;

    put_word(head, encode_comma(disparity), gate, 1'b1);
    scrambler = scrambler_start(entry.address[5:0]);
    for (int k = 0; k < 32; k++) begin
        payload[k] = entry.fixed ? entry.fill : 8'($urandom_range(255, 0));
    end
    for (int index = 1; index < words; index++) begin
        case (index)
            1: word = encode_byte(entry.address, disparity);
            2: word = encode_byte(entry.aux, disparity);
            3: word = encode_byte(parity, disparity);
            default: begin
                word = encode_byte(payload[index - 4] ^ scrambler, disparity);
                scrambler = scrambler_step(scrambler);
            end
        endcase
        if (entry.fault == FAULT_VIOLATION && index == entry.fault_word) begin
            word = VIOLATION_WORD;
        end
        put_word(head, word, gate);
    end
endfunction

// bits of one head, and what its half must hold afterwards
function automatic void build_head(input int head, input int track);
    block_plan_t entry;
    block_plan_t decoy;
    logic [7:0]  payload [32];
    logic        disparity;
    int          start [MAX_PLAN];
    int          count;

    build_bit[head].delete();
    build_gate[head].delete();
    build_comma[head].delete();
    count = (head == 0) ? plan_a.size() : plan_b.size();
    plan_count[track][head] = count;

    // gate-low gap ahead of the preamble, with a whole block in it when asked
    if (plan_decoy) begin
        put_pattern(head, 32, 1'b0);
        decoy.address = 8'd40;
        decoy.aux = 8'h5a;
        decoy.fault = FAULT_NONE;
        decoy.fault_word = 8'd0;
        decoy.fixed = 1'b1;
        decoy.fill = 8'hc3;
        disparity = 1'b0;
        put_block(head, decoy, 1'b0, disparity, payload);
        put_pattern(head, 32, 1'b0);
    end
    put_pattern(head, plan_gap, 1'b0);

    put_pattern(head, plan_preamble, 1'b1);
    disparity = 1'b0;
    for (int i = 0; i < count; i++) begin
        entry = (head == 0) ? plan_a[i] : plan_b[i];
        start[i] = build_bit[head].size();
        put_block(head, entry, 1'b1, disparity, payload);
        block_end[track][head][i] = build_bit[head].size() - 1;
        plan_payload[head][i] = payload;
    end
    put_pattern(head, plan_postamble, 1'b1);
    plan_starts[head] = start;
endfunction

// header and payload outcome of every planned block, once the track length is known
function automatic void settle_head(input int head, input int track, input int length);
    block_plan_t entry;
    int          count;
    int          header_end;
    int          last_bit;
    logic        header_ok;
    logic        header_whole;
    logic        violation_in_header;

    count = (head == 0) ? plan_a.size() : plan_b.size();
    track_good[track][head] = 0;
    track_bad[track][head] = 0;
    track_violations[track][head] = 0;
    track_counts_exact[track][head] = 1'b1;
    for (int block = 0; block < BLOCKS; block++) begin
        expect_kind[track][head][block] = EXPECT_MISSING;
        for (int index = 0; index < BLOCK_BYTES; index++) begin
            expect_data[track][head][block][index] = 8'h00;
        end
    end

    for (int i = 0; i < count; i++) begin
        entry = (head == 0) ? plan_a[i] : plan_b[i];
        header_end = plan_starts[head][i] + HEADER_BITS;
        last_bit = block_end[track][head][i];
        header_whole = (header_end <= length) && !(entry.fault == FAULT_SHORT && entry.fault_word < 4);
        if (!header_whole) begin
            continue;
        end

        violation_in_header = (entry.fault == FAULT_VIOLATION) && (entry.fault_word >= 1) && (entry.fault_word <= 3);
        header_ok = (entry.address < 64) && (entry.fault != FAULT_PARITY) && !violation_in_header;
        if (!header_ok) begin
            track_bad[track][head]++;
            if (violation_in_header) begin
                track_violations[track][head]++;
            end
            continue;
        end

        if (expect_kind[track][head][entry.address] != EXPECT_MISSING) begin
            $display("NOTE bench: block %0d repeats in track %0d; the last accepted header decides", entry.address, track);
        end
        expect_kind[track][head][entry.address] = EXPECT_MISSING;
        if (entry.fault == FAULT_VIOLATION) begin
            if (plan_starts[head][i] + WORD_BITS * (entry.fault_word + 1) <= length) begin
                track_violations[track][head]++;
                track_bad[track][head]++;
            end else begin
                track_counts_exact[track][head] = 1'b0;
            end
            continue;
        end
        if (entry.fault == FAULT_SHORT || last_bit >= length) begin
            continue;
        end

        expect_kind[track][head][entry.address] = (length - 1 - last_bit >= FLUSH_BITS) ? EXPECT_GOOD : EXPECT_EITHER;
        if (expect_kind[track][head][entry.address] == EXPECT_EITHER) begin
            track_counts_exact[track][head] = 1'b0;
        end else begin
            track_good[track][head]++;
        end
        expect_data[track][head][entry.address][1] = entry.aux;
        for (int k = 0; k < 32; k++) begin
            expect_data[track][head][entry.address][k + 2] = plan_payload[head][i][k];
        end
    end
endfunction

// every comma in the bits must be one that was put there
function automatic void check_commas(input int head, input int track);
    logic [9:0] window = 10'h000;

    for (int i = 0; i < build_bit[head].size(); i++) begin
        window = {window[8:0], build_bit[head][i]};
        if (i >= 9 && build_gate[head][i] && (window == COMMA_NEGATIVE || window == COMMA_POSITIVE) && !build_comma[head][i]) begin
            bench_error($sformatf("bench: track %0d head %0d has a stray comma ending at bit %0d", track, head, i));
        end
    end
endfunction
