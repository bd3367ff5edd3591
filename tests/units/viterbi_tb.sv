`timescale 1ns / 1ps

module viterbi_tb;

    localparam realtime PERIOD = 7.273;
    localparam int LATENCY = 3;
    localparam int DELAY = 31;

    logic clk = 1'b0;
    logic rst_n = 1'b1;
    logic scan_en = 1'b0;
    logic clear = 1'b0;
    logic in_valid = 1'b0;
    logic [7:0] in_sample = 8'd0;
    logic in_gate = 1'b0;
    logic in_marker = 1'b0;
    logic out_valid;
    logic out_bit;
    logic out_gate;
    logic out_marker;

    viterbi dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .clear     (clear),
        .in_valid  (in_valid),
        .in_sample (in_sample),
        .in_gate   (in_gate),
        .in_marker (in_marker),
        .out_valid (out_valid),
        .out_bit   (out_bit),
        .out_gate  (out_gate),
        .out_marker(out_marker)
    );

    always #(PERIOD / 2.0) clk = ~clk;

    int errors = 0;
    int cycle = 0;

    task automatic fail(input string message);
        if (errors < 12) begin
            $display("ERROR at %0t: %s", $realtime, message);
        end
        errors++;
    endtask

    // Reference detectors with unbounded metrics and the full branch metric
    // 8 m^2 - m y. Each emits the oldest bit of the survivor of the state with
    // the least metric, the lowest state on a tie. Detector 1 breaks ties in
    // the add-compare-select the wrong way and shows that a case depends on
    // that tie rule; highest gives the bit of the highest state on a tie and
    // shows that a case depends on the rule of the choice.
    longint      reference_metric [2][8];
    logic [31:0] reference_survivor [2][8];

    task automatic reference_clear();
        for (int d = 0; d < 2; d++) begin
            for (int s = 0; s < 8; s++) begin
                reference_metric[d][s] = 0;
                reference_survivor[d][s] = 32'd0;
            end
        end
    endtask

    task automatic reference_step(input int detector, input int y, output logic decoded, output logic highest);
        longint      metric [8];
        logic [31:0] survivor [8];
        int          lowest_best;
        int          highest_best;
        for (int t = 0; t < 8; t++) begin
            int     b0;
            int     b1;
            int     b2;
            longint candidate [2];
            int     predecessor [2];
            int     pick;
            b0 = (t >> 2) & 1;
            b1 = (t >> 1) & 1;
            b2 = t & 1;
            for (int b3 = 0; b3 < 2; b3++) begin
                int m;
                m = (2 * b0 - 1) + (2 * b1 - 1) - (2 * b2 - 1) - (2 * b3 - 1);
                predecessor[b3] = (b1 << 2) | (b2 << 1) | b3;
                candidate[b3] = reference_metric[detector][predecessor[b3]] + 8 * m * m - m * y;
            end
            if (detector == 0) begin
                pick = candidate[1] < candidate[0] ? 1 : 0;
            end else begin
                pick = candidate[0] < candidate[1] ? 0 : 1;
            end
            metric[t] = candidate[pick];
            survivor[t] = {reference_survivor[detector][predecessor[pick]][30:0], 1'(b0)};
        end
        for (int t = 0; t < 8; t++) begin
            reference_metric[detector][t] = metric[t];
            reference_survivor[detector][t] = survivor[t];
        end
        lowest_best = 0;
        highest_best = 0;
        for (int t = 1; t < 8; t++) begin
            if (metric[t] < metric[lowest_best]) begin
                lowest_best = t;
            end
            if (metric[t] <= metric[highest_best]) begin
                highest_best = t;
            end
        end
        decoded = survivor[lowest_best][31];
        highest = survivor[highest_best][31];
    endtask

    // what went in, kept until its bit comes out
    typedef struct {
        logic bit_value;
        logic known;
        logic run;
        logic run_last;
        logic gate;
        logic marker;
    } sample_t;

    typedef struct {
        int   cycle;
        logic decoded;
        logic other;
        logic highest;
        logic sent;
        logic known;
        logic run;
        logic run_last;
        logic gate;
        logic marker;
        logic vector;
        logic [2:0] vector_output;
    } expected_t;

    sample_t   sample_log [$];
    expected_t expected [$];
    expected_t entry;
    sample_t   oldest;

    logic current_bit;
    logic current_known;
    logic current_run;
    logic current_run_last;
    logic next_run = 1'b0;
    logic next_run_last = 1'b0;
    logic other_highest;
    int   checked = 0;
    int   checked_sent = 0;
    int   ties_visible = 0;
    int   choices_visible = 0;
    int   run_bits_checked = 0;
    int   runs_checked = 0;
    int   markers = 0;
    int   ones = 0;
    int   vectors_checked = 0;
    logic vector_check = 1'b0;
    logic [2:0] vector_output = 3'd0;

    always @(posedge clk) begin
        cycle++;
        if (rst_n) begin
            if (out_valid) begin
                if (expected.size() == 0) begin
                    fail("output with no sample in flight");
                end else begin
                    entry = expected.pop_front();
                    if (cycle - entry.cycle != LATENCY) begin
                        fail($sformatf("latency %0d cycles", cycle - entry.cycle));
                    end
                    if (out_bit !== entry.decoded) begin
                        fail($sformatf("bit %b, the reference detector gives %b", out_bit, entry.decoded));
                    end
                    if (entry.known && out_bit !== entry.sent) begin
                        fail($sformatf("bit %b, %b was recorded", out_bit, entry.sent));
                    end
                    if (out_gate !== entry.gate || out_marker !== entry.marker) begin
                        fail($sformatf("gate %b marker %b, expected %b %b", out_gate, out_marker, entry.gate, entry.marker));
                    end
                    if (entry.vector && {out_marker, out_gate, out_bit} !== entry.vector_output) begin
                        fail($sformatf("marker, gate and bit %b%b%b, the model gives %b",
                                       out_marker, out_gate, out_bit, entry.vector_output));
                    end
                    if (entry.vector) begin
                        vectors_checked++;
                    end
                    if (entry.known) begin
                        checked_sent++;
                    end
                    if (entry.decoded != entry.other) begin
                        ties_visible++;
                    end
                    if (entry.decoded != entry.highest) begin
                        choices_visible++;
                    end
                    if (entry.known && entry.run) begin
                        run_bits_checked++;
                    end
                    if (entry.known && entry.run_last) begin
                        runs_checked++;
                    end
                    if (out_marker) begin
                        markers++;
                    end
                    if (out_bit) begin
                        ones++;
                    end
                    checked++;
                end
            end else if (out_marker !== 1'b0) begin
                fail("marker without a bit");
            end

            if (clear) begin
                expected.delete();
                sample_log.delete();
                reference_clear();
            end else if (in_valid) begin
                sample_t incoming;
                incoming.bit_value = current_bit;
                incoming.known = current_known;
                incoming.run = current_run;
                incoming.run_last = current_run_last;
                incoming.gate = in_gate;
                incoming.marker = in_marker;
                sample_log.push_back(incoming);
                if (sample_log.size() > DELAY) begin
                    oldest = sample_log.pop_front();
                end else begin
                    oldest = '{bit_value: 1'b0, known: 1'b0, run: 1'b0, run_last: 1'b0, gate: 1'b0, marker: 1'b0};
                end
                entry.cycle = cycle;
                reference_step(0, int'($signed(in_sample)), entry.decoded, entry.highest);
                reference_step(1, int'($signed(in_sample)), entry.other, other_highest);
                entry.sent = oldest.bit_value;
                entry.known = oldest.known;
                entry.run = oldest.run;
                entry.run_last = oldest.run_last;
                entry.gate = oldest.gate;
                entry.marker = oldest.marker;
                entry.vector = vector_check;
                entry.vector_output = vector_output;
                expected.push_back(entry);
            end
        end
    end

    // stimulus
    int valid_percent = 70;
    logic [2:0] recorded;

    function automatic int clamp(input int value);
        return value > 127 ? 127 : value < -128 ? -128 : value;
    endfunction

    task automatic present(input int y, input logic new_bit, input logic known);
        @(negedge clk);
        while ($urandom_range(99) >= valid_percent) begin
            in_valid = 1'b0;
            in_sample = 8'($urandom);
            in_marker = 1'($urandom);
            @(negedge clk);
        end
        in_valid = 1'b1;
        in_sample = 8'(clamp(y));
        in_marker = $urandom_range(39) == 0;
        if ($urandom_range(49) == 0) begin
            in_gate = ~in_gate;
        end
        current_bit = new_bit;
        current_known = known;
        current_run = next_run;
        current_run_last = next_run_last;
    endtask

    task automatic finish_burst();
        @(negedge clk);
        in_valid = 1'b0;
        in_marker = 1'b0;
    endtask

    // the ideal level 16 m of an NRZ bit with noise below half a level step
    task automatic record_bit(input logic new_bit, input int noise, input logic known);
        int m;
        int n;
        m = (2 * int'(new_bit) - 1) + (2 * int'(recorded[2]) - 1) - (2 * int'(recorded[1]) - 1) - (2 * int'(recorded[0]) - 1);
        n = $urandom_range(2 * noise) - noise + $urandom_range(2 * noise) - noise;
        recorded = {new_bit, recorded[2:1]};
        present(16 * m + n, new_bit, known);
    endtask

    task automatic recorded_bits(input int count, input int noise, input logic known);
        repeat (count) begin
            record_bit(1'($urandom), noise, known);
        end
        finish_burst();
    endtask

    task automatic wild(input int count);
        repeat (count) begin
            case ($urandom_range(3))
                0: present(-128, 1'b0, 1'b0);
                1: present(127, 1'b0, 1'b0);
                default: present(int'($signed(8'($urandom))), 1'b0, 1'b0);
            endcase
        end
        finish_burst();
    endtask

    task automatic pulse_clear(input logic with_sample);
        @(negedge clk);
        clear = 1'b1;
        in_valid = with_sample;
        in_sample = 8'($urandom);
        @(negedge clk);
        clear = 1'b0;
        in_valid = 1'b0;
    endtask

    // After a clear, -48 -32 -16 -48 leaves two paths of equal metric into
    // state 0 that place a single 1 on the first or the second sample. In the
    // zeros that follow, state 0 ties for the least metric with state 5 or 2
    // of an alternating path, whose oldest bits differ in 5 of the 9 bits
    // checked, so the case depends on the tie rule of the choice too.
    task automatic tie_case();
        int y [4] = '{-48, -32, -16, -48};
        int ties_before;
        int choices_before;
        int tie_checked;
        pulse_clear(1'b0);
        ties_before = ties_visible;
        choices_before = choices_visible;
        tie_checked = checked_sent;
        for (int n = 0; n < 4; n++) begin
            present(y[n], n == 0, 1'b1);
        end
        for (int n = 4; n < 40; n++) begin
            present(0, 1'b0, 1'b1);
        end
        finish_burst();
        repeat (LATENCY + 1) @(negedge clk);
        if (ties_visible - ties_before != 2) begin
            fail($sformatf("the tie case changed %0d bits under the other tie rule, expected 2", ties_visible - ties_before));
        end
        if (choices_visible - choices_before != 5) begin
            fail($sformatf("the tie case changed %0d bits with the highest state chosen on a tie, expected 5",
                           choices_visible - choices_before));
        end
        if (checked_sent - tie_checked != 9) begin
            fail("the tie case did not check the bits of its first samples");
        end
    endtask

    // An alternating run gives zero samples on the recorded path and on its
    // inverse, and state 0 lies on neither. Each run of exactly length code
    // bits (the bits on either side repeat its end bits) follows random bits
    // in one burst, and every bit from the clear on is checked against the
    // recorded bits.
    int run_lengths [16] = '{30, 31, 32, 33, 34, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90};
    int runs_sent = 0;
    int run_bits_sent = 0;

    task automatic alternating_runs();
        pulse_clear(1'b0);
        foreach (run_lengths[index]) begin
            int   length;
            logic run_bit;
            length = run_lengths[index];
            repeat ($urandom_range(80, 40)) begin
                record_bit(1'($urandom), 7, 1'b1);
            end
            run_bit = recorded[2];
            for (int n = 0; n < length; n++) begin
                next_run = 1'b1;
                next_run_last = n == length - 1;
                record_bit(run_bit, 7, 1'b1);
                run_bit = ~run_bit;
            end
            next_run = 1'b0;
            next_run_last = 1'b0;
            record_bit(recorded[2], 7, 1'b1);
            runs_sent++;
            run_bits_sent += length;
        end
        recorded_bits(DELAY + 40, 7, 1'b1);
    endtask

    // the reference model's stream, from a clear
    logic [23:0] model_records [0:8191];

    task automatic model_vectors();
        int index;
        int start;
        model_records[0] = 24'hffffff;
        $readmemh("tests/cases/viterbi.hex", model_records);
        if (model_records[0] === 24'hffffff) begin
            fail("the model vectors in tests/cases could not be read");
            return;
        end
        pulse_clear(1'b0);
        start = vectors_checked;
        index = 0;
        while (index < 8192 && model_records[index] !== 24'hffffff) begin
            present(int'($signed(model_records[index][15:8])), 1'b0, 1'b0);
            in_gate = model_records[index][16];
            in_marker = model_records[index][17];
            vector_check = model_records[index][18];
            vector_output = model_records[index][2:0];
            index++;
        end
        @(negedge clk);
        in_valid = 1'b0;
        in_marker = 1'b0;
        vector_check = 1'b0;
        repeat (LATENCY + 1) @(negedge clk);
        $display("model vectors: %0d samples, %0d outputs checked", index, vectors_checked - start);
        if (vectors_checked - start < 1000) begin
            fail("the model vectors checked too little");
        end
    endtask

    initial begin
        int seed;
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        reference_clear();
        recorded = 3'($urandom);
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        in_gate = 1'b1;

        // bits from reset on, recorded bits checked once the survivors are full
        recorded_bits(3000, 7, 1'b1);

        // heavier noise against the reference alone
        recorded_bits(DELAY, 7, 1'b0);
        recorded_bits(1500, 14, 1'b0);
        recorded_bits(200, 7, 1'b0);
        recorded_bits(1000, 7, 1'b1);
        recorded_bits(DELAY, 7, 1'b0);

        // the widest spread of metrics
        wild(3000);

        // clears, also with a sample in the same cycle
        repeat (10) begin
            pulse_clear(1'($urandom));
            recorded_bits($urandom_range(80, 20), 7, 1'b1);
        end

        // a clear alone must open the gates of the history and the paths
        // after a long pause
        repeat (5) begin
            repeat ($urandom_range(60, 20)) @(negedge clk);
            pulse_clear(1'b0);
            repeat ($urandom_range(60, 20)) @(negedge clk);
            recorded_bits($urandom_range(80, 40), 7, 1'b1);
        end

        tie_case();

        alternating_runs();
        valid_percent = 100;
        alternating_runs();
        valid_percent = 70;

        model_vectors();

        // every cycle valid
        valid_percent = 100;
        pulse_clear(1'b0);
        recorded_bits(1000, 7, 1'b1);
        valid_percent = 70;

        repeat (LATENCY + 2) @(negedge clk);
        if (expected.size() != 0) begin
            fail($sformatf("%0d samples never came out", expected.size()));
        end
        $display("%0d bits, %0d of them against the recorded bits, %0d ones, %0d markers, %0d decided by ties",
                 checked, checked_sent, ones, markers, ties_visible);
        $display("%0d bits decided by the lowest state of least metric, %0d alternating runs with %0d bits checked",
                 choices_visible, runs_checked, run_bits_checked);
        if (checked_sent < 5000 || markers < 100 || ties_visible < 2 || choices_visible < 5) begin
            fail("the stimulus missed a case");
        end
        if (runs_checked != runs_sent || run_bits_checked != run_bits_sent || runs_sent != 2 * $size(run_lengths)) begin
            fail($sformatf("%0d alternating runs of %0d with %0d bits of %0d checked",
                           runs_checked, runs_sent, run_bits_checked, run_bits_sent));
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
            $fatal(1, "viterbi bench failed");
        end
        $finish;
    end

    // Reset falls just after time 0, because the flops behind a closed clock
    // gate take it from the falling edge alone.
    initial begin
        #1ps;
        rst_n = 1'b0;
    end

    initial begin
        #(PERIOD * 100000);
        $fatal(1, "watchdog: the bench did not finish");
    end

endmodule
