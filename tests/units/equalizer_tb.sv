`timescale 1ns / 1ps

module equalizer_tb;

    localparam realtime PERIOD = 7.273;
    localparam int MAX_TAPS = 14;
    localparam int LATENCY = 3;
    localparam int SETTLE = 4;
    localparam int UNITS = 3;
    localparam int UNIT_TAPS [UNITS] = '{6, 10, 14};

    logic clk = 1'b0;
    logic rst_n = 1'b1;
    logic scan_en = 1'b0;
    logic clear = 1'b0;
    logic in_valid = 1'b0;
    logic [5:0] in_sample = 6'd0;
    logic in_gate = 1'b0;
    logic in_marker = 1'b0;

    // tap k of every unit comes from coefficient[k]
    logic [9:0] coefficient [MAX_TAPS];
    logic [MAX_TAPS*10-1:0] coefficient_bus;

    always_comb begin
        for (int k = 0; k < MAX_TAPS; k++) begin
            coefficient_bus[10*k +: 10] = coefficient[k];
        end
    end

    logic       out_valid [UNITS];
    logic [7:0] out_sample [UNITS];
    logic       out_gate [UNITS];
    logic       out_marker [UNITS];

    equalizer #(.N_TAPS(6)) dut_6 (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .clear       (clear),
        .in_valid    (in_valid),
        .in_sample   (in_sample),
        .in_gate     (in_gate),
        .in_marker   (in_marker),
        .coefficients(coefficient_bus[59:0]),
        .out_valid   (out_valid[0]),
        .out_sample  (out_sample[0]),
        .out_gate    (out_gate[0]),
        .out_marker  (out_marker[0])
    );

    equalizer dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .clear       (clear),
        .in_valid    (in_valid),
        .in_sample   (in_sample),
        .in_gate     (in_gate),
        .in_marker   (in_marker),
        .coefficients(coefficient_bus[99:0]),
        .out_valid   (out_valid[1]),
        .out_sample  (out_sample[1]),
        .out_gate    (out_gate[1]),
        .out_marker  (out_marker[1])
    );

    equalizer #(.N_TAPS(14)) dut_14 (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .clear       (clear),
        .in_valid    (in_valid),
        .in_sample   (in_sample),
        .in_gate     (in_gate),
        .in_marker   (in_marker),
        .coefficients(coefficient_bus),
        .out_valid   (out_valid[2]),
        .out_sample  (out_sample[2]),
        .out_gate    (out_gate[2]),
        .out_marker  (out_marker[2])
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

    // behavioural filter
    int history [MAX_TAPS];
    int current [MAX_TAPS];
    int previous [MAX_TAPS];
    int change_cycle = -100;

    function automatic int filter(input int taps, input int weights [MAX_TAPS], input int samples [MAX_TAPS]);
        longint total;
        total = 64;
        for (int k = 0; k < taps; k++) begin
            total += longint'(weights[k]) * longint'(samples[k]);
        end
        total = total >>> 7;
        if (total > 127) begin
            return 127;
        end
        if (total < -128) begin
            return -128;
        end
        return int'(total);
    endfunction

    // every unit sees the same samples, so one queue serves all three
    typedef struct {
        int                          cycle;
        logic [UNITS-1:0][7:0]       value;
        logic [UNITS-1:0][7:0]       other;
        logic                        gate;
        logic                        marker;
        logic                        vector;
        int                          vector_sample;
        logic [7:0]                  vector_value;
    } expected_t;

    expected_t expected [$];
    expected_t entry;

    int checked = 0;
    int mixed [UNITS];
    int saturated_high [UNITS];
    int saturated_low [UNITS];
    int in_range [UNITS];
    int markers = 0;
    int vectors_checked = 0;
    int vector_index = 0;
    logic vector_check = 1'b0;
    logic [7:0] vector_value = 8'd0;

    always @(posedge clk) begin
        cycle++;
        if (rst_n) begin
            if (out_valid[0] || out_valid[1] || out_valid[2]) begin
                if (expected.size() == 0) begin
                    fail("output with no sample in flight");
                end else begin
                    entry = expected.pop_front();
                    if (cycle - entry.cycle != LATENCY) begin
                        fail($sformatf("latency %0d cycles", cycle - entry.cycle));
                    end
                    for (int u = 0; u < UNITS; u++) begin
                        if (!out_valid[u]) begin
                            fail($sformatf("unit %0d: no output", u));
                        end else if (out_sample[u] !== entry.value[u] && out_sample[u] !== entry.other[u]) begin
                            fail($sformatf("unit %0d: y = %0d, expected %0d", u,
                                           $signed(out_sample[u]), $signed(entry.value[u])));
                        end
                        if (u == 1 && entry.vector && out_sample[u] !== entry.vector_value) begin
                            fail($sformatf("model sample %0d: y = %0d, the model gives %0d", entry.vector_sample,
                                           $signed(out_sample[u]), $signed(entry.vector_value)));
                        end
                        if (out_gate[u] !== entry.gate || out_marker[u] !== entry.marker) begin
                            fail($sformatf("unit %0d: gate %b marker %b, expected %b %b",
                                           u, out_gate[u], out_marker[u], entry.gate, entry.marker));
                        end
                        if (entry.value[u] != entry.other[u]) begin
                            mixed[u]++;
                        end
                        if (out_sample[u] == 8'h7f) begin
                            saturated_high[u]++;
                        end else if (out_sample[u] == 8'h80) begin
                            saturated_low[u]++;
                        end else begin
                            in_range[u]++;
                        end
                    end
                    if (entry.marker) begin
                        markers++;
                    end
                    if (entry.vector) begin
                        vectors_checked++;
                    end
                    checked++;
                end
            end
            for (int u = 0; u < UNITS; u++) begin
                if (!out_valid[u] && out_marker[u] !== 1'b0) begin
                    fail($sformatf("unit %0d: marker without a sample", u));
                end
            end

            for (int k = 0; k < MAX_TAPS; k++) begin
                current[k] = int'($signed(coefficient[k]));
            end

            if (clear) begin
                expected.delete();
                for (int k = 0; k < MAX_TAPS; k++) begin
                    history[k] = 0;
                end
            end else if (in_valid) begin
                for (int k = MAX_TAPS - 1; k > 0; k--) begin
                    history[k] = history[k-1];
                end
                history[0] = int'($signed(in_sample));
                entry.cycle = cycle;
                for (int u = 0; u < UNITS; u++) begin
                    entry.value[u] = 8'(filter(UNIT_TAPS[u], current, history));
                    entry.other[u] = cycle - change_cycle < SETTLE ? 8'(filter(UNIT_TAPS[u], previous, history)) : entry.value[u];
                end
                entry.gate = in_gate;
                entry.marker = in_marker;
                entry.vector = vector_check;
                entry.vector_value = vector_value;
                entry.vector_sample = vector_index - 1;
                expected.push_back(entry);
            end
        end
    end

    // stimulus
    int valid_percent = 60;
    int extreme_percent = 10;

    function automatic logic [5:0] random_sample();
        if ($urandom_range(99) < extreme_percent) begin
            return $urandom_range(1) ? 6'h20 : 6'h1f;
        end
        return 6'($urandom);
    endfunction

    task automatic drive(input int cycles);
        repeat (cycles) begin
            @(negedge clk);
            in_valid = $urandom_range(99) < valid_percent;
            in_sample = in_valid ? random_sample() : 6'($urandom);
            if ($urandom_range(63) == 0) begin
                in_gate = ~in_gate;
            end
            in_marker = $urandom_range(47) == 0;
        end
        @(negedge clk);
        in_valid = 1'b0;
        in_marker = 1'b0;
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) begin
            @(negedge clk);
            in_valid = 1'b0;
            in_marker = 1'b0;
        end
    endtask

    // whole sets change only while no sample is in flight
    task automatic load_set(input int kind);
        idle(LATENCY + SETTLE);
        for (int k = 0; k < MAX_TAPS; k++) begin
            case (kind)
                0: coefficient[k] = 10'($urandom);
                1: coefficient[k] = 10'($signed($urandom_range(64)) - 32);
                2: coefficient[k] = 10'h200;
                3: coefficient[k] = 10'h1ff;
                default: coefficient[k] = k == 2 ? 10'd128 : 10'($signed($urandom_range(40)) - 20);
            endcase
        end
        idle(SETTLE);
    endtask

    // one tap at a time while samples flow, as register writes arrive
    task automatic change_taps(input int count);
        repeat (count) begin
            int k;
            drive($urandom_range(12, 3));
            @(negedge clk);
            k = $urandom_range(MAX_TAPS - 1);
            for (int j = 0; j < MAX_TAPS; j++) begin
                previous[j] = int'($signed(coefficient[j]));
            end
            coefficient[k] = 10'($urandom);
            change_cycle = cycle + 1;
            drive(SETTLE + 1);
        end
    endtask

    // cases of the reference model for ten taps, each from a cleared line
    localparam int VECTOR_TAPS = 10;
    logic [11:0] model_coefficients [0:255];
    logic [23:0] model_samples [0:8191];

    task automatic model_vectors();
        int case_number;
        int cases;
        for (int k = 0; k < 256; k++) begin
            model_coefficients[k] = 12'hfff;
        end
        model_samples[0] = 24'hffffff;
        $readmemh("tests/cases/equalizer_coefficients.hex", model_coefficients);
        $readmemh("tests/cases/equalizer_samples.hex", model_samples);
        if (model_samples[0] === 24'hffffff || model_coefficients[0] === 12'hfff) begin
            fail("the model vectors in tests/cases could not be read");
            return;
        end
        case_number = -1;
        cases = 0;
        vector_index = 0;
        while (model_samples[vector_index] !== 24'hffffff && vector_index < 8192) begin
            if (int'(model_samples[vector_index][23:20]) != case_number) begin
                case_number = int'(model_samples[vector_index][23:20]);
                idle(LATENCY + SETTLE);
                for (int k = 0; k < MAX_TAPS; k++) begin
                    coefficient[k] = k < VECTOR_TAPS ? model_coefficients[VECTOR_TAPS * case_number + k][9:0] : 10'd0;
                end
                @(negedge clk);
                clear = 1'b1;
                @(negedge clk);
                clear = 1'b0;
                idle(SETTLE);
                cases++;
            end
            @(negedge clk);
            while ($urandom_range(99) >= valid_percent) begin
                in_valid = 1'b0;
                vector_check = 1'b0;
                @(negedge clk);
            end
            in_valid = 1'b1;
            in_sample = model_samples[vector_index][13:8];
            in_gate = model_samples[vector_index][16];
            in_marker = model_samples[vector_index][17];
            vector_check = model_samples[vector_index][18];
            vector_value = model_samples[vector_index][7:0];
            vector_index++;
        end
        @(negedge clk);
        in_valid = 1'b0;
        in_marker = 1'b0;
        vector_check = 1'b0;
        idle(LATENCY + 2);
        $display("model vectors: %0d cases, %0d samples, %0d outputs checked", cases, vector_index, vectors_checked);
        if (cases < 2 || vectors_checked < 100) begin
            fail("the model vectors checked too little");
        end
    endtask

    initial begin
        int seed;
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        for (int k = 0; k < MAX_TAPS; k++) begin
            coefficient[k] = 10'd0;
            history[k] = 0;
        end
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        in_gate = 1'b1;

        // unity centre tap and small neighbours
        load_set(4);
        drive(400);

        // full-range coefficients, mostly saturated
        load_set(0);
        drive(400);

        // largest sums of each sign
        load_set(2);
        extreme_percent = 100;
        drive(200);
        load_set(3);
        drive(200);
        extreme_percent = 10;

        // small coefficients, no saturation
        load_set(1);
        drive(300);

        // coefficient writes while samples flow
        load_set(4);
        change_taps(60);
        load_set(0);
        change_taps(60);

        // clear in mid-stream, also with a sample in the same cycle
        repeat (20) begin
            drive($urandom_range(40, 1));
            @(negedge clk);
            clear = 1'b1;
            in_valid = $urandom_range(1);
            in_sample = random_sample();
            @(negedge clk);
            clear = 1'b0;
            in_valid = 1'b0;
        end

        // a clear alone must open the delay line's gate after a long pause
        repeat (5) begin
            drive($urandom_range(40, 10));
            idle($urandom_range(60, 20));
            @(negedge clk);
            clear = 1'b1;
            @(negedge clk);
            clear = 1'b0;
            idle($urandom_range(60, 20));
        end

        // every cycle valid
        valid_percent = 100;
        load_set(4);
        drive(300);
        valid_percent = 30;
        drive(300);

        valid_percent = 60;
        model_vectors();

        idle(LATENCY + 2);
        if (expected.size() != 0) begin
            fail($sformatf("%0d samples never came out", expected.size()));
        end
        if (markers < 20) begin
            fail("the stimulus had too few markers");
        end
        for (int u = 0; u < UNITS; u++) begin
            $display("%0d taps: %0d outputs, %0d within range, %0d at +127, %0d at -128, %0d around a write, %0d markers",
                     UNIT_TAPS[u], checked, in_range[u], saturated_high[u], saturated_low[u], mixed[u], markers);
            if (in_range[u] < 500 || saturated_high[u] < 100 || saturated_low[u] < 100 || mixed[u] < 20) begin
                fail($sformatf("%0d taps: the stimulus missed a case", UNIT_TAPS[u]));
            end
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
            $fatal(1, "equalizer bench failed");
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
