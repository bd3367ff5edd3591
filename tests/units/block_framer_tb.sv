`timescale 1ns / 1ps

module block_framer_tb;

    localparam realtime PERIOD = 7.273;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic clear = 1'b0;
    logic in_valid = 1'b0;
    logic in_bit = 1'b0;
    logic in_gate = 1'b0;
    logic in_marker = 1'b0;
    logic out_marker;
    logic out_sync;
    logic out_byte_valid;
    logic [7:0] out_byte;
    logic out_violation;

    block_framer dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .clear         (clear),
        .in_valid      (in_valid),
        .in_bit        (in_bit),
        .in_gate       (in_gate),
        .in_marker     (in_marker),
        .out_marker    (out_marker),
        .out_sync      (out_sync),
        .out_byte_valid(out_byte_valid),
        .out_byte      (out_byte),
        .out_violation (out_violation)
    );

    always #(PERIOD / 2.0) clk = ~clk;

    int errors = 0;

    task automatic fail(input string message);
        if (errors < 12) begin
            $display("ERROR at %0t: %s", $realtime, message);
        end
        errors++;
    endtask

    // 8b/10b encoder, RD- forms, abcdei and fghj with a first
    localparam logic [5:0] SIX [32] = '{
        6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
        6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
        6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
        6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011
    };
    localparam logic [3:0] FOUR [8] = '{
        4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110
    };
    localparam logic [3:0] ALTERNATE_SEVEN = 4'b0111;
    localparam logic [9:0] COMMA = 10'b0011111010;

    // control codes other than K28.5, RD- forms
    localparam logic [9:0] CONTROL [11] = '{
        10'b0011110100, 10'b0011111001, 10'b0011110101, 10'b0011110011, 10'b0011110010,
        10'b0011110110, 10'b0011111000, 10'b1110101000, 10'b1101101000, 10'b1011101000,
        10'b0111101000
    };

    logic disparity = 1'b0;

    task automatic encode(input logic [7:0] value, output logic [9:0] word);
        logic [5:0] six;
        logic [3:0] four;
        int         x;
        int         y;
        x = int'(value[4:0]);
        y = int'(value[7:5]);
        six = SIX[x];
        if (disparity && ($countones(six) != 3 || x == 7)) begin
            six = ~six;
        end
        if ($countones(six) != 3) begin
            disparity = ~disparity;
        end
        if (y == 7 && ((!disparity && (x == 17 || x == 18 || x == 20)) || (disparity && (x == 11 || x == 13 || x == 14)))) begin
            four = ALTERNATE_SEVEN;
        end else begin
            four = FOUR[y];
        end
        if (disparity && (y == 0 || y == 3 || y == 4 || y == 7)) begin
            four = ~four;
        end
        if ($countones(four) != 2) begin
            disparity = ~disparity;
        end
        word = {six, four};
    endtask

    // sub-block tables read back from the encoder tables
    logic       six_valid [64];
    logic [4:0] six_value [64];
    logic       four_valid [16];
    logic [2:0] four_value [16];

    task automatic build_tables();
        for (int code = 0; code < 64; code++) begin
            six_valid[code] = 1'b0;
            six_value[code] = 5'd0;
        end
        for (int code = 0; code < 16; code++) begin
            four_valid[code] = 1'b0;
            four_value[code] = 3'd0;
        end
        for (int x = 0; x < 32; x++) begin
            six_valid[SIX[x]] = 1'b1;
            six_value[SIX[x]] = 5'(x);
            if ($countones(SIX[x]) != 3 || x == 7) begin
                six_valid[~SIX[x]] = 1'b1;
                six_value[~SIX[x]] = 5'(x);
            end
        end
        for (int y = 0; y < 8; y++) begin
            four_valid[FOUR[y]] = 1'b1;
            four_value[FOUR[y]] = 3'(y);
            four_valid[~FOUR[y]] = four_valid[~FOUR[y]] | (y == 0 || y == 3 || y == 4 || y == 7);
            if (y == 0 || y == 3 || y == 4 || y == 7) begin
                four_value[~FOUR[y]] = 3'(y);
            end
        end
    endtask

    function automatic logic word_valid(input logic [9:0] word);
        logic [5:0] six;
        logic [3:0] four;
        six = word[9:4];
        four = word[3:0];
        if (!six_valid[six]) begin
            return 1'b0;
        end
        if (four == ALTERNATE_SEVEN) begin
            return six == SIX[17] || six == SIX[18] || six == SIX[20];
        end
        if (four == ~ALTERNATE_SEVEN) begin
            return six == SIX[11] || six == SIX[13] || six == SIX[14];
        end
        return four_valid[four];
    endfunction

    function automatic logic [7:0] word_value(input logic [9:0] word);
        if (word[3:0] == ALTERNATE_SEVEN || word[3:0] == ~ALTERNATE_SEVEN) begin
            return {3'd7, six_value[word[9:4]]};
        end
        return {four_value[word[3:0]], six_value[word[9:4]]};
    endfunction

    // the stream, with what each bit is meant to give
    typedef enum int { ANY, NONE, SYNC, BYTE, VIOLATION, MARKER } event_t;

    typedef struct {
        logic       bit_value;
        logic       gate;
        logic       marker;
        logic       clear;
        event_t     intent;
        logic [7:0] value;
        int         vector;
    } stream_bit_t;

    typedef enum int { UNKNOWN, UNALIGNED, ALIGNED } belief_t;

    stream_bit_t stream [$];
    logic [8:0]  history = '0;
    belief_t     belief = UNALIGNED;
    logic        gate_level = 1'b1;

    function automatic logic is_comma(input logic [9:0] word);
        return word == COMMA || word == ~COMMA;
    endfunction

    // A word fits unless a comma would end on one of its gated bits other
    // than the one that is meant to end it.
    function automatic logic fits(input logic [9:0] word, input logic [9:0] gates, input logic comma_end);
        logic [18:0] bits;
        bits = {history, word};
        for (int j = 0; j < 10; j++) begin
            if (gates[9-j] && is_comma(bits[18-j -: 10]) && !(comma_end && j == 9)) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    task automatic push_bit(input logic value, input logic gate, input logic marker, input event_t intent, input logic [7:0] byte_value);
        stream_bit_t entry;
        entry.bit_value = value;
        entry.gate = gate;
        entry.marker = marker;
        entry.clear = 1'b0;
        entry.intent = belief == UNKNOWN && intent != MARKER ? ANY : intent;
        entry.value = byte_value;
        entry.vector = -1;
        stream.push_back(entry);
        history = {history[7:0], value};
        if (marker || (!gate && belief != UNKNOWN)) begin
            belief = UNALIGNED;
        end
    endtask

    // The bit at marker_position (0 for bit a) carries a marker, none if out
    // of range.
    task automatic push_word(input logic [9:0] word, input logic gate, input int marker_position,
                             input event_t last_intent, input logic [7:0] byte_value);
        for (int j = 0; j < 10; j++) begin
            if (j == marker_position) begin
                push_bit(word[9-j], gate, 1'b1, MARKER, 8'd0);
            end else begin
                push_bit(word[9-j], gate, 1'b0, j == 9 && belief == ALIGNED && gate ? last_intent : NONE, byte_value);
            end
        end
    endtask

    int intended_syncs = 0;
    int intended_bytes = 0;
    int intended_violations = 0;

    task automatic data_word(input int marker_position = -1);
        logic [7:0] value;
        logic [9:0] word;
        logic       saved;
        saved = disparity;
        do begin
            disparity = saved;
            value = 8'($urandom);
            encode(value, word);
        end while (!fits(word, {10{gate_level}}, 1'b0));
        if (belief == ALIGNED && gate_level && marker_position < 0) begin
            intended_bytes++;
        end
        push_word(word, gate_level, marker_position, BYTE, value);
    endtask

    task automatic violation_word();
        logic [9:0] word;
        do begin
            case ($urandom_range(2))
                0: word = CONTROL[$urandom_range(10)];
                1: word = 10'($urandom);
                default: word = {6'($urandom), $urandom_range(1) ? 4'b0000 : 4'b1111};
            endcase
            if ($urandom_range(1)) begin
                word = ~word;
            end
        end while (word_valid(word) || is_comma(word) || !fits(word, '1, 1'b0));
        if (belief == ALIGNED) begin
            intended_violations++;
        end
        push_word(word, 1'b1, -1, VIOLATION, 8'd0);
    endtask

    // a comma whose last gated_bits bits are inside the gate
    task automatic comma_word(input int gated_bits, input logic marker = 1'b0);
        logic [9:0] word;
        logic [9:0] gates;
        word = disparity ? ~COMMA : COMMA;
        gates = 10'((1 << gated_bits) - 1);
        while (!fits(word, gates, 1'b1)) begin
            data_word();
        end
        for (int j = 9; j > 0; j--) begin
            push_bit(word[j], gates[j], 1'b0, NONE, 8'd0);
        end
        if (marker) begin
            push_bit(word[0], 1'b1, 1'b1, MARKER, 8'd0);
        end else if (gated_bits > 0) begin
            belief = UNALIGNED;
            push_bit(word[0], 1'b1, 1'b0, SYNC, 8'd0);
            belief = ALIGNED;
            intended_syncs++;
        end else begin
            push_bit(word[0], 1'b0, 1'b0, NONE, 8'd0);
        end
        disparity = ~disparity;
        gate_level = 1'b1;
    endtask

    task automatic block(input int words, input int violation_percent);
        comma_word(10);
        repeat (words) begin
            if ($urandom_range(99) < violation_percent) begin
                violation_word();
            end else begin
                data_word();
            end
        end
    endtask

    // a few bits that move the words off the old alignment, then a comma
    task automatic slip();
        int count;
        logic value;
        count = $urandom_range(9, 1);
        belief = UNKNOWN;
        for (int j = 0; j < count; j++) begin
            do begin
                value = 1'($urandom);
            end while (is_comma({history, value}));
            push_bit(value, 1'b1, 1'b0, ANY, 8'd0);
        end
        comma_word(10);
    endtask

    task automatic gate_drop(input int count);
        gate_level = 1'b0;
        repeat (count) begin
            data_word();
        end
        if ($urandom_range(1)) begin
            comma_word(0);
        end
        gate_level = 1'b1;
    endtask

    task automatic random_bits(input int count);
        belief = UNKNOWN;
        repeat (count) begin
            push_bit(1'($urandom), $urandom_range(15) != 0, $urandom_range(199) == 0, ANY, 8'd0);
        end
        belief = UNKNOWN;
    endtask

    task automatic clear_stream();
        stream_bit_t entry;
        entry = '{bit_value: 1'b0, gate: 1'b0, marker: 1'b0, clear: 1'b1, intent: NONE, value: 8'd0, vector: -1};
        stream.push_back(entry);
        history = '0;
        belief = UNALIGNED;
    endtask

    task automatic build();
        // preamble, then blocks as recorded
        repeat (12) data_word();
        repeat (6) block(35, 0);

        // code violations and control codes
        repeat (12) block(35, 15);

        // commas at word boundaries and off them
        repeat (6) begin
            block($urandom_range(20, 2), 5);
            block($urandom_range(20, 2), 5);
            slip();
            repeat (10) data_word();
        end

        // gate drops, and commas that start outside the gate
        repeat (8) begin
            block($urandom_range(30, 3), 0);
            gate_drop($urandom_range(6, 1));
            repeat (3) data_word();
            comma_word($urandom_range(9, 1));
            repeat (5) data_word();
        end

        // markers inside a word, on its last bit, outside the gate and on a comma
        repeat (6) begin
            block($urandom_range(30, 3), 0);
            data_word($urandom_range(8));
            repeat (4) data_word();
            block(5, 0);
            data_word(9);
            repeat (2) data_word();
            block(3, 0);
            push_bit(1'($urandom), 1'b0, 1'b1, MARKER, 8'd0);
            repeat (2) data_word();
            comma_word(10, 1'b1);
            repeat (4) data_word();
        end

        // clears in mid-block, one of them between the halves of a comma
        repeat (5) begin
            block($urandom_range(20, 3), 5);
            clear_stream();
            repeat (3) data_word();
            block(4, 0);
        end
        belief = UNKNOWN;
        for (int j = 9; j >= 5; j--) begin
            push_bit(~COMMA[j], 1'b1, 1'b0, ANY, 8'd0);
        end
        clear_stream();
        for (int j = 4; j >= 0; j--) begin
            push_bit(~COMMA[j], 1'b1, 1'b0, NONE, 8'd0);
        end
        repeat (3) data_word();

        // random bits, with commas wherever they fall
        random_bits(3000);
        repeat (2) data_word();
        block(35, 5);
    endtask

    // the reference model's stream, from a clear
    logic [3:0]  model_bits [0:16383];
    logic [31:0] model_events [0:2047];
    logic [31:0] model_event_at [int];

    task automatic model_vectors();
        int count;
        model_bits[0] = 4'hf;
        model_events[0] = 32'hffffffff;
        $readmemh("tests/cases/framer_bits.hex", model_bits);
        $readmemh("tests/cases/framer_events.hex", model_events);
        if (model_bits[0] === 4'hf || model_events[0] === 32'hffffffff) begin
            fail("the model vectors in tests/cases could not be read");
            return;
        end
        for (int k = 0; k < 2048 && model_events[k] !== 32'hffffffff; k++) begin
            model_event_at[int'(model_events[k][31:16])] = model_events[k];
        end
        clear_stream();
        count = 0;
        while (count < 16384 && model_bits[count] !== 4'hf) begin
            belief = UNKNOWN;
            push_bit(model_bits[count][0], model_bits[count][1], model_bits[count][2], ANY, 8'd0);
            stream[$].vector = count;
            count++;
        end
        model_vector_count = count;
    endtask

    // reference framer, one bit at a time
    logic [9:0] reference_window = '0;
    logic       reference_aligned = 1'b0;
    int         reference_count = 0;

    task automatic reference_step(input stream_bit_t entry, output event_t kind, output logic [7:0] value);
        reference_window = {reference_window[8:0], entry.bit_value};
        kind = NONE;
        value = 8'd0;
        if (entry.marker) begin
            kind = MARKER;
            reference_aligned = 1'b0;
        end else if (!entry.gate) begin
            reference_aligned = 1'b0;
        end else if (is_comma(reference_window)) begin
            kind = SYNC;
            reference_aligned = 1'b1;
            reference_count = 0;
        end else if (reference_aligned) begin
            reference_count++;
            if (reference_count == 10) begin
                reference_count = 0;
                if (word_valid(reference_window)) begin
                    kind = BYTE;
                    value = word_value(reference_window);
                end else begin
                    kind = VIOLATION;
                end
            end
        end
    endtask

    // the dut answers one cycle after its bit
    event_t     pending = NONE;
    logic [7:0] pending_value = 8'd0;
    int         pending_index = 0;
    int         index = 0;
    int         counts [6];
    stream_bit_t presented;
    int          pending_vector = -1;
    int          model_vector_count = 0;
    int          model_vectors_checked = 0;
    int          model_events_checked = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            if (out_marker !== (pending == MARKER) || out_sync !== (pending == SYNC)
                || out_byte_valid !== (pending == BYTE || pending == VIOLATION)
                || out_violation !== (pending == VIOLATION)) begin
                fail($sformatf("bit %0d: marker %b sync %b byte %b violation %b, expected %s",
                               pending_index, out_marker, out_sync, out_byte_valid, out_violation, pending.name()));
            end else if (pending == BYTE && out_byte !== pending_value) begin
                fail($sformatf("bit %0d: byte %h, expected %h", pending_index, out_byte, pending_value));
            end
            if (pending_vector >= 0) begin
                logic [31:0] model_event;
                model_event = model_event_at.exists(pending_vector) ? model_event_at[pending_vector] : 32'd0;
                if (out_marker !== (model_event[15:12] == 4'd1) || out_sync !== (model_event[15:12] == 4'd2)
                    || out_byte_valid !== (model_event[15:12] == 4'd3)
                    || (model_event[15:12] == 4'd3 && out_violation !== model_event[8])
                    || (model_event[15:12] == 4'd3 && !model_event[8] && out_byte !== model_event[7:0])) begin
                    fail($sformatf("model bit %0d: marker %b sync %b byte %b %h violation %b, the model gives %h",
                                   pending_vector, out_marker, out_sync, out_byte_valid, out_byte, out_violation, model_event));
                end
                if (model_event[15:12] != 4'd0) begin
                    model_events_checked++;
                end
                model_vectors_checked++;
            end
            pending = NONE;
            pending_vector = -1;
            if (clear) begin
                reference_window = '0;
                reference_aligned = 1'b0;
            end else if (in_valid) begin
                reference_step(presented, pending, pending_value);
                pending_index = index;
                pending_vector = presented.vector;
                if (presented.intent != ANY && presented.intent != pending) begin
                    fail($sformatf("bench: bit %0d was meant to give %s, the reference gives %s",
                                   index, presented.intent.name(), pending.name()));
                end
                if (presented.intent == BYTE && pending == BYTE && presented.value != pending_value) begin
                    fail($sformatf("bench: bit %0d was meant to give %h, the reference gives %h",
                                   index, presented.value, pending_value));
                end
                counts[pending]++;
                index++;
            end
        end
    end

    task automatic drive();
        while (stream.size() > 0) begin
            @(negedge clk);
            if ($urandom_range(99) < 35) begin
                in_valid = 1'b0;
                in_bit = 1'($urandom);
                in_gate = 1'($urandom);
                in_marker = 1'($urandom);
            end else begin
                presented = stream.pop_front();
                in_valid = !presented.clear;
                clear = presented.clear;
                in_bit = presented.bit_value;
                in_gate = presented.gate;
                in_marker = presented.marker;
                if (presented.clear) begin
                    @(negedge clk);
                    clear = 1'b0;
                    in_valid = 1'b0;
                end
            end
        end
        @(negedge clk);
        in_valid = 1'b0;
        in_marker = 1'b0;
        repeat (2) @(negedge clk);
    endtask

    initial begin
        int seed;
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        for (int k = 0; k < 6; k++) begin
            counts[k] = 0;
        end
        build_tables();
        build();
        model_vectors();
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        drive();

        $display("%0d bits: %0d syncs, %0d bytes, %0d violations, %0d markers (meant %0d syncs, %0d bytes, %0d violations)",
                 index, counts[SYNC], counts[BYTE], counts[VIOLATION], counts[MARKER],
                 intended_syncs, intended_bytes, intended_violations);
        $display("model vectors: %0d bits, %0d events checked", model_vectors_checked, model_events_checked);
        if (model_vectors_checked != model_vector_count || model_events_checked != model_event_at.num()) begin
            fail("the model vectors were not all checked");
        end
        if (counts[SYNC] < intended_syncs || counts[BYTE] < intended_bytes || counts[VIOLATION] < intended_violations
            || counts[MARKER] < 20 || intended_violations < 50) begin
            fail("the stimulus missed a case");
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
            $fatal(1, "block_framer bench failed");
        end
        $finish;
    end

    initial begin
        #(PERIOD * 400000);
        $fatal(1, "watchdog: the bench did not finish");
    end

endmodule
