module sample_fifo_tb;

    timeunit 1ps;
    timeprecision 100fs;

    localparam int CORE_PERIOD_PS = 7273;

    int unsigned seed;
    int unsigned afe_period_ps;
    int unsigned afe_jitter_ps;
    int unsigned sample_target;
    bit          overflow_test;

    logic       afe_clk = 1'b0;
    logic       core_clk = 1'b0;
    logic       afe_rst_n = 1'b1;
    logic       core_rst_n = 1'b1;
    logic [5:0] pad_sample = 6'd0;
    logic       pad_gate = 1'b0;
    logic       head_switch_pulse = 1'b0;
    logic       out_valid;
    logic [5:0] out_sample;
    logic       out_gate;
    logic       out_marker;

    sample_fifo dut (
        .afe_clk          (afe_clk),
        .afe_rst_n        (afe_rst_n),
        .pad_sample       (pad_sample),
        .pad_gate         (pad_gate),
        .head_switch_pulse(head_switch_pulse),
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .out_valid        (out_valid),
        .out_sample       (out_sample),
        .out_gate         (out_gate),
        .out_marker       (out_marker)
    );

    // xorshift generators, one per process, so that both simulators see the
    // same stimulus
    function automatic int unsigned next_random(inout int unsigned state);
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    endfunction

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("afe_period_ps=%d", afe_period_ps)) begin
            afe_period_ps = 12500;
        end
        if (!$value$plusargs("afe_jitter_ps=%d", afe_jitter_ps)) begin
            afe_jitter_ps = 0;
        end
        if (!$value$plusargs("samples=%d", sample_target)) begin
            sample_target = 20000;
        end
        overflow_test = $test$plusargs("overflow");
        $display("sample_fifo_tb: seed %0d, afe_clk period %0d ps, jitter %0d ps, overflow run %0d", seed, afe_period_ps,
                 afe_jitter_ps, overflow_test);
    end

    // clocks
    initial begin
        int unsigned state;
        #1ps;
        state = seed * 32'h9e3779b9 + 32'd17;
        #1ns;
        #((next_random(state) % CORE_PERIOD_PS) * 1ps);
        forever begin
            core_clk = 1'b1;
            #3636ps;
            core_clk = 1'b0;
            #3637ps;
        end
    end

    initial begin
        int unsigned state;
        int unsigned period;
        #1ps;
        state = seed * 32'h85ebca6b + 32'd29;
        #1ns;
        #((next_random(state) % afe_period_ps) * 1ps);
        forever begin
            period = afe_period_ps;
            if (afe_jitter_ps != 0) begin
                period += next_random(state) % (afe_jitter_ps + 1);
            end
            afe_clk = 1'b1;
            #((period / 2) * 1ps);
            afe_clk = 1'b0;
            #((period - period / 2) * 1ps);
        end
    end

    // pads change 2 ns after each edge, inside the board's hold and setup
    initial begin
        int unsigned state;
        int unsigned draw;
        #1ps;
        state = seed * 32'hc2b2ae35 + 32'd5;
        forever begin
            @(posedge afe_clk);
            #2ns;
            draw = next_random(state);
            pad_sample = draw[5:0];
            pad_gate = draw[8:6] != 3'd0;
            head_switch_pulse = draw[19:12] == 8'd0;
        end
    end

    // scoreboard
    typedef struct packed {
        logic [7:0] entry;
        logic       first;
        logic       timed;
        longint     written_ps;
    } written_t;

    written_t    expected[$];
    int unsigned written_count = 0;
    int unsigned read_count = 0;
    int unsigned error_count = 0;
    int unsigned marker_count = 0;
    int unsigned reset_count = 0;
    int unsigned first_delivered_count = 0;
    bit          first_pending = 1'b0;
    real         worst_latency = 0.0;
    longint      previous_core_edge_ps = 0;

    // entries written just after a reset queue behind those that waited for
    // the core side, so the latency figure leaves them out
    real         core_release_ps = 0.0;

    always @(posedge core_rst_n) begin
        core_release_ps = $realtime;
    end

    always @(posedge afe_clk) begin
        written_t item;
        if (afe_rst_n) begin
            item.entry = {head_switch_pulse, pad_gate, pad_sample};
            item.first = first_pending;
            item.timed = core_rst_n && ($realtime - core_release_ps > 100000.0);
            first_pending = 1'b0;
            item.written_ps = longint'($realtime);
            expected.push_back(item);
            written_count++;
        end
    end

    always @(negedge afe_rst_n or negedge core_rst_n) begin
        expected.delete();
        first_pending = 1'b1;
    end

    always @(posedge core_clk) begin
        written_t item;
        real      latency;
        if (!core_rst_n) begin
            if (out_valid !== 1'b0) begin
                $display("%t out_valid %b during core reset", $realtime, out_valid);
                error_count++;
            end
        end else if (out_valid !== 1'b0) begin
            if (out_valid !== 1'b1) begin
                $display("%t out_valid unknown", $realtime);
                error_count++;
            end else if (expected.size() == 0) begin
                if (!overflow_test) begin
                    $display("%t entry %h popped with nothing written", $realtime, {out_marker, out_gate, out_sample});
                    error_count++;
                end
            end else begin
                item = expected.pop_front();
                if (!overflow_test && item.entry !== {out_marker, out_gate, out_sample}) begin
                    $display("%t read %h, expected %h", $realtime, {out_marker, out_gate, out_sample}, item.entry);
                    error_count++;
                end
                first_delivered_count += item.first;
                latency = real'(previous_core_edge_ps - item.written_ps) / real'(CORE_PERIOD_PS);
                if (item.timed && latency > worst_latency) begin
                    worst_latency = latency;
                end
                marker_count += out_marker;
                read_count++;
            end
        end
        previous_core_edge_ps = longint'($realtime);
    end

    // both resets come from the one pad reset, so they assert together and
    // are released by each domain's synchronizer in either order
    task automatic chip_reset(inout int unsigned state);
        int unsigned afe_edges;
        int unsigned core_edges;
        afe_edges = 1 + next_random(state) % 4;
        core_edges = 1 + next_random(state) % 4;
        #500fs;
        afe_rst_n = 1'b0;
        core_rst_n = 1'b0;
        #((20000 + next_random(state) % 50000) * 1ps);
        fork
            begin
                repeat (afe_edges) @(posedge afe_clk);
                #100ps;
                afe_rst_n = 1'b1;
            end
            begin
                repeat (core_edges) @(posedge core_clk);
                #100ps;
                core_rst_n = 1'b1;
            end
        join
    endtask

    initial begin
        int unsigned state;
        longint      next_reset_ps;
        #1ps;
        state = seed * 32'h27d4eb2f + 32'd3;
        first_pending = 1'b1;
        chip_reset(state);
        reset_count++;
        while (read_count < sample_target) begin
            next_reset_ps = 64'(2000000 + next_random(state) % 20000000);
            #(next_reset_ps * 1ps);
            if (read_count < sample_target && !overflow_test && next_random(state) % 2 == 0) begin
                #((next_random(state) % afe_period_ps) * 1ps);
                chip_reset(state);
                reset_count++;
            end
        end
        repeat (4) @(posedge core_clk);
        // the queue restarts at each reset, so the first entry after it is at
        // the front and the order check compares it with the first pop
        if (!overflow_test && first_delivered_count != reset_count) begin
            $display("first entry after a reset delivered %0d of %0d times", first_delivered_count, reset_count);
            error_count++;
        end
        if (marker_count == 0 || expected.size() > 8) begin
            $display("%0d markers seen, %0d entries left", marker_count, expected.size());
            error_count++;
        end
        $display("%0d entries written, %0d read, %0d markers, %0d resets", written_count, read_count, marker_count,
                 reset_count);
        $display("worst latency from afe_clk edge to out_valid: %0.2f core cycles", worst_latency);
        if (overflow_test) begin
            $display("BENCH FAIL: overflow run, the FIFO assertion must have failed above");
            $fatal(1, "sample_fifo_tb overflow run");
        end
        if (error_count != 0) begin
            $display("BENCH FAIL: %0d errors", error_count);
            $fatal(1, "sample_fifo_tb failed");
        end
        $display("BENCH PASS");
        $finish;
    end

    initial begin
        #20ms;
        $display("BENCH FAIL: watchdog");
        $fatal(1, "sample_fifo_tb watchdog");
    end

endmodule
