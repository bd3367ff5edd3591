module pilot_demodulator_tb;

    timeunit 1ps;
    timeprecision 1ps;

    localparam int WINDOW = 4096;
    localparam int MAXIMUM_LATENCY = 9;
    localparam real PI = 3.14159265358979323846;

    int unsigned seed;
    int unsigned window_target;
    int unsigned valid_percent;

    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        scan_en = 1'b0;
    logic        in_valid = 1'b0;
    logic [5:0]  in_sample = 6'd0;
    logic        in_gate = 1'b0;
    logic        in_marker = 1'b0;
    logic        running = 1'b0;
    logic [15:0] increment_1 = 16'd0;
    logic [15:0] increment_2 = 16'd0;
    logic        result_ready;
    logic        result_valid;
    logic [15:0] difference;
    logic [15:0] sum;

    pilot_demodulator dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .in_valid    (in_valid),
        .in_sample   (in_sample),
        .in_gate     (in_gate),
        .in_marker   (in_marker),
        .running     (running),
        .increment_1 (increment_1),
        .increment_2 (increment_2),
        .result_ready(result_ready),
        .result_valid(result_valid),
        .difference  (difference),
        .sum         (sum)
    );

    always begin
        #3637ps;
        clk = 1'b1;
        #3636ps;
        clk = 1'b0;
    end

    function automatic int unsigned next_random(inout int unsigned state);
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    endfunction

    function automatic int round_half_away(real value);
        if (value >= 0.0) begin
            return int'($floor(value + 0.5));
        end
        return -int'($floor(-value + 0.5));
    endfunction

    // behavioural model of one window
    typedef struct {
        bit     valid;
        int     difference;
        int     sum;
        longint last_cycle;
    } result_t;

    function automatic result_t window_result(input int samples[$], input int unsigned step_1, input int unsigned step_2);
        result_t     result;
        longint      in_phase[2];
        longint      quadrature[2];
        longint      amplitude[2];
        longint      larger;
        longint      smaller;
        longint      shifted;
        int          decimated;
        int unsigned phase;
        int          angle;
        for (int tone = 0; tone < 2; tone++) begin
            in_phase[tone] = 0;
            quadrature[tone] = 0;
        end
        for (int group = 0; group < WINDOW / 16; group++) begin
            decimated = 0;
            for (int k = 0; k < 16; k++) begin
                decimated += samples[16 * group + k];
            end
            for (int tone = 0; tone < 2; tone++) begin
                phase = (group * (tone == 0 ? step_1 : step_2)) % 65536;
                angle = int'(phase >> 10);
                in_phase[tone] += decimated * round_half_away(127.0 * $cos(2.0 * PI * angle / 64.0));
                quadrature[tone] += decimated * round_half_away(127.0 * $sin(2.0 * PI * angle / 64.0));
            end
        end
        for (int tone = 0; tone < 2; tone++) begin
            larger = in_phase[tone] < 0 ? -in_phase[tone] : in_phase[tone];
            smaller = quadrature[tone] < 0 ? -quadrature[tone] : quadrature[tone];
            if (smaller > larger) begin
                shifted = larger;
                larger = smaller;
                smaller = shifted;
            end
            amplitude[tone] = larger + smaller / 2;
        end
        shifted = (amplitude[0] - amplitude[1]) >>> 8;
        result.difference = int'(shifted > 32767 ? 32767 : (shifted < -32768 ? -32768 : shifted));
        shifted = (amplitude[0] + amplitude[1]) >>> 8;
        result.sum = int'(shifted > 65535 ? 65535 : shifted);
        return result;
    endfunction

    // scoreboard
    result_t     expected[$];
    longint      cycle = 0;
    int unsigned error_count = 0;
    int unsigned result_count = 0;
    int unsigned valid_count = 0;
    int unsigned saturated_count = 0;
    int unsigned worst_latency = 0;

    always @(posedge clk) begin
        result_t     item;
        int unsigned latency;
        cycle++;
        if (rst_n) begin
            if ($isunknown(result_ready)) begin
                $display("%t result_ready unknown", $realtime);
                error_count++;
            end else if (result_ready) begin
                if (expected.size() == 0) begin
                    $display("%t result with no complete window", $realtime);
                    error_count++;
                end else begin
                    item = expected.pop_front();
                    latency = int'(cycle - 1 - item.last_cycle);
                    if (latency > worst_latency) begin
                        worst_latency = latency;
                    end
                    if (result_valid !== item.valid || $signed(difference) !== item.difference ||
                        sum !== item.sum[15:0] || latency > MAXIMUM_LATENCY) begin
                        $display("%t result valid %b difference %0d sum %0d after %0d cycles, expected %b %0d %0d", $realtime,
                                 result_valid, $signed(difference), sum, latency, item.valid, item.difference, item.sum);
                        error_count++;
                    end
                    result_count++;
                    valid_count += result_valid;
                    saturated_count += (difference == 16'h7fff || difference == 16'h8000 || sum == 16'hffff);
                end
            end
        end
    end

    // The result registers have no hold logic of their own, so a gate that
    // opens outside the result cycle shows as a change between results.
    logic        held_valid;
    logic [15:0] held_difference;
    logic [15:0] held_sum;

    always @(posedge clk) begin
        if (rst_n && !result_ready && cycle > 1) begin
            if ({result_valid, difference, sum} !== {held_valid, held_difference, held_sum}) begin
                $display("%t result changed to %b %h %h with no result_ready", $realtime, result_valid, difference, sum);
                error_count++;
            end
        end
        held_valid <= result_valid;
        held_difference <= difference;
        held_sum <= sum;
    end

    // two pilot tones, recorded data and noise
    int unsigned window_step_1;
    int unsigned window_step_2;
    int unsigned opened_count = 0;
    longint      sample_index = 0;

    typedef enum {
        PATTERN_TONES,
        PATTERN_LOW,
        PATTERN_HIGH
    } pattern_t;

    pattern_t    pattern = PATTERN_TONES;
    real         amplitude_1;
    real         amplitude_2;
    real         offset_2;
    int          data_level;
    int          noise_level;

    function automatic int tone_sample(longint index, inout int unsigned state);
        real value;
        int  level;
        if (pattern == PATTERN_LOW) begin
            return -32;
        end
        if (pattern == PATTERN_HIGH) begin
            return 31;
        end
        value = amplitude_1 * $cos(2.0 * PI * real'(index) * real'(window_step_1) / 1048576.0);
        value += amplitude_2 * $cos(2.0 * PI * real'(index) * real'(window_step_2) / 1048576.0 + offset_2);
        value += (next_random(state) % 2 == 0) ? data_level : -data_level;
        value += real'(int'(next_random(state) % (2 * noise_level + 1)) - noise_level);
        level = round_half_away(value);
        return level > 31 ? 31 : (level < -32 ? -32 : level);
    endfunction

    // the first windows are the saturating corners, the rest random tones
    task automatic choose_window(inout int unsigned state);
        int unsigned draw;
        draw = (opened_count < 5) ? opened_count : next_random(state) % 16;
        opened_count++;
        pattern = PATTERN_TONES;
        window_step_1 = next_random(state) % 65536;
        window_step_2 = next_random(state) % 65536;
        amplitude_1 = real'(next_random(state) % 1200) / 100.0;
        amplitude_2 = real'(next_random(state) % 1200) / 100.0;
        offset_2 = real'(next_random(state) % 628) / 100.0;
        data_level = int'(next_random(state) % 10);
        noise_level = int'(next_random(state) % 4);
        case (draw)
            0: begin
                pattern = PATTERN_LOW;
                window_step_1 = 0;
                window_step_2 = 16'h8000;
            end
            1: begin
                pattern = PATTERN_LOW;
                window_step_1 = 16'h8000;
                window_step_2 = 0;
            end
            2: begin
                pattern = PATTERN_HIGH;
                window_step_1 = 0;
                window_step_2 = 0;
            end
            3: begin
                pattern = PATTERN_LOW;
                window_step_1 = 16'h4000;
                window_step_2 = 16'hc000;
            end
            4: begin
                window_step_2 = window_step_1;
            end
            default: begin
            end
        endcase
        increment_1 = window_step_1[15:0];
        increment_2 = window_step_2[15:0];
    endtask

    // model, fed from what the inputs show in each cycle
    int          window_samples[$];
    bit          window_open = 1'b0;
    bit          window_clean = 1'b0;
    int unsigned model_step_1;
    int unsigned model_step_2;
    int unsigned window_count = 0;
    int unsigned cut_count = 0;

    always @(negedge clk) begin
        result_t item;
        if (!rst_n) begin
            window_open = 1'b0;
            expected.delete();
        end else if (in_valid) begin
            if (in_marker || !window_open) begin
                if (window_open) begin
                    cut_count++;
                end
                window_samples.delete();
                window_open = 1'b1;
                window_clean = 1'b1;
                model_step_1 = increment_1;
                model_step_2 = increment_2;
            end
            window_samples.push_back(int'($signed(in_sample)));
            window_clean &= in_gate && running;
            if (window_samples.size() == WINDOW) begin
                item = window_result(window_samples, model_step_1, model_step_2);
                item.valid = window_clean;
                item.last_cycle = cycle;
                expected.push_back(item);
                window_open = 1'b0;
                window_count++;
            end
        end else if (window_open) begin
            window_clean &= running;
        end
    end

    task automatic next_cycle();
        @(posedge clk);
        #1ns;
    endtask

    // inputs change 1 ns after the edge, as from the FIFO's registers
    task automatic run_random(inout int unsigned state);
        int unsigned draw;
        int unsigned position;
        int unsigned cut_at;
        int unsigned gate_low;
        int unsigned running_low;
        int          level;
        bit          marker;
        longint      reset_at;
        gate_low = 0;
        running_low = 0;
        position = WINDOW;
        cut_at = WINDOW + 1;
        reset_at = 40000 + next_random(state) % (window_target * 5000);

        while (window_count < window_target) begin
            next_cycle();

            // one reset in mid-traffic, after which counting starts afresh
            if (cycle == reset_at) begin
                rst_n = 1'b0;
                in_valid = 1'b0;
                repeat (1 + next_random(state) % 5) next_cycle();
                rst_n = 1'b1;
                position = WINDOW;
                cut_at = WINDOW + 1;
                next_cycle();
            end

            // running is a level from the writer
            if (running_low == 0 && next_random(state) % 30000 == 0) begin
                running_low = 1 + next_random(state) % 30;
            end
            running = (running_low == 0);
            if (running_low != 0) begin
                running_low--;
            end

            draw = next_random(state);
            if (draw % 100 >= valid_percent) begin
                if (next_random(state) % 15000 == 0) begin
                    running = 1'b0;
                end
                in_valid = 1'b0;
                in_sample = draw[13:8];
                in_gate = draw[14];
                in_marker = draw[15];
                continue;
            end

            // a marker at position 4096 restarts a window that is complete anyway
            marker = (position == cut_at);
            if (marker || position == WINDOW) begin
                choose_window(state);
                position = 0;
                cut_at = (opened_count > 5 && next_random(state) % 4 == 0) ? 1 + next_random(state) % WINDOW : WINDOW + 1;
            end

            if (gate_low == 0 && next_random(state) % 16000 == 0) begin
                gate_low = 1 + next_random(state) % 20;
            end
            level = tone_sample(sample_index, state);
            sample_index++;
            position++;
            in_valid = 1'b1;
            in_sample = level[5:0];
            in_gate = (gate_low == 0);
            in_marker = marker;
            if (gate_low != 0) begin
                gate_low--;
            end
        end

        if (valid_count == 0 || valid_count == result_count || cut_count == 0 || saturated_count == 0) begin
            $display("stimulus too narrow: %0d valid of %0d results, %0d cut, %0d saturated", valid_count, result_count,
                     cut_count, saturated_count);
            error_count++;
        end
    endtask

    // vectors of the reference model, one reset before each case
    logic [15:0] vector_increments[16];
    logic [15:0] vector_samples[65536];
    logic [63:0] vector_results[64];
    logic [63:0] vector_expected[$];
    int unsigned vector_count = 0;

    always @(posedge clk) begin
        logic [63:0] item;
        if (rst_n && result_ready === 1'b1 && vector_count != 0) begin
            if (vector_expected.size() == 0) begin
                $display("%t result beyond the vectors", $realtime);
                error_count++;
            end else begin
                item = vector_expected.pop_front();
                if ({result_valid, difference, sum} !== {item[32], item[31:0]}) begin
                    $display("%t result %b %h %h, vector %h", $realtime, result_valid, difference, sum, item);
                    error_count++;
                end
            end
        end
    end

    task automatic run_vectors(inout int unsigned state, input string directory);
        int unsigned index;
        int unsigned number;
        logic [15:0] record;
        // unread words stay at the terminator, so a missing file ends in an error
        foreach (vector_samples[i]) begin
            vector_samples[i] = 16'hffff;
        end
        foreach (vector_results[i]) begin
            vector_results[i] = 64'hffffffffffffffff;
        end
        $readmemh({directory, "/pilot_increments.hex"}, vector_increments);
        $readmemh({directory, "/pilot_samples.hex"}, vector_samples);
        $readmemh({directory, "/pilot_results.hex"}, vector_results);
        for (int i = 0; i < 64 && vector_results[i] !== 64'hffffffffffffffff; i++) begin
            vector_expected.push_back(vector_results[i]);
            vector_count++;
        end
        if (vector_count == 0 || vector_samples[0] === 16'hffff) begin
            $display("no pilot vectors in %s", directory);
            error_count++;
            return;
        end
        index = 0;
        number = 16;
        while (vector_samples[index] !== 16'hffff) begin
            record = vector_samples[index];
            if (record[15:12] != number) begin
                number = record[15:12];
                next_cycle();
                in_valid = 1'b0;
                repeat (MAXIMUM_LATENCY + 2) next_cycle();
                rst_n = 1'b0;
                increment_1 = vector_increments[2 * number];
                increment_2 = vector_increments[2 * number + 1];
                repeat (2) next_cycle();
                rst_n = 1'b1;
            end
            next_cycle();
            running = record[10];
            if (next_random(state) % 100 >= valid_percent) begin
                in_valid = 1'b0;
                continue;
            end
            in_valid = 1'b1;
            in_marker = record[9];
            in_gate = record[8];
            in_sample = record[5:0];
            index++;
        end
    endtask

    initial begin
        int unsigned state;
        string       directory;
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("windows=%d", window_target)) begin
            window_target = 32;
        end
        if (!$value$plusargs("valid_percent=%d", valid_percent)) begin
            valid_percent = 60;
        end
        state = seed * 32'h9e3779b9 + 32'd1;
        #1ps;
        rst_n = 1'b0;
        repeat (3) next_cycle();
        rst_n = 1'b1;

        if ($value$plusargs("vectors=%s", directory)) begin
            $display("pilot_demodulator_tb: vectors from %s, seed %0d, %0d%% valid", directory, seed, valid_percent);
            run_vectors(state, directory);
        end else begin
            $display("pilot_demodulator_tb: seed %0d, %0d windows, %0d%% valid", seed, window_target, valid_percent);
            run_random(state);
        end

        next_cycle();
        in_valid = 1'b0;
        repeat (MAXIMUM_LATENCY + 4) next_cycle();
        if (expected.size() != 0 || vector_expected.size() != 0) begin
            $display("%0d results missing, %0d of them in the vectors", expected.size() + vector_expected.size(),
                     vector_expected.size());
            error_count++;
        end
        $display("%0d results (%0d valid, %0d saturated), %0d windows cut by a marker", result_count, valid_count,
                 saturated_count, cut_count);
        $display("worst latency from the last sample to result_ready: %0d cycles", worst_latency);
        if (error_count != 0) begin
            $display("BENCH FAIL: %0d errors", error_count);
            $fatal(1, "pilot_demodulator_tb failed");
        end
        $display("BENCH PASS");
        $finish;
    end

    initial begin
        #50ms;
        $display("BENCH FAIL: watchdog");
        $fatal(1, "pilot_demodulator_tb watchdog");
    end

endmodule
