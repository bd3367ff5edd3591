`timescale 1ns / 1ps

module mbist_controller_tb;

    localparam realtime PERIOD = 7.273;
    localparam int ACCESSES = 5120;
    localparam int FLAG_LATENCY = 8;
    localparam int LIMIT_CYCLES = 12000;

    logic       clk = 1'b0;
    logic       rst_n;
    logic       start;
    logic       busy;
    logic       done;
    logic       fail;
    logic [9:0] result;
    logic       finished;
    logic       clock_enable;
    logic       bist_enable;
    logic       bist_write;
    logic       bist_read;
    logic [7:0] bist_address;
    logic       bist_invert;
    logic       bist_checker;
    logic       bist_clear;
    logic       bist_finish;
    logic [9:0] fail_flags;

    mbist_controller dut (.*);

    always #(PERIOD / 2.0) clk = ~clk;

    int errors = 0;

    task automatic fail_check(input string message);
        $display("FAIL at %0t: %s", $realtime, message);
        errors++;
    endtask

    // reference march c- sequence
    typedef struct packed {
        logic       write;
        logic [7:0] address;
        logic       invert;
        logic       checkerboard;
    } access_t;

    access_t expected [ACCESSES];

    initial begin
        int n;
        n = 0;
        for (int background = 0; background < 2; background++) begin
            for (int address = 0; address < 256; address++) begin
                expected[n++] = '{1'b1, 8'(address), 1'b0, 1'(background)};
            end
            for (int element = 1; element <= 4; element++) begin
                for (int step = 0; step < 256; step++) begin
                    int address;
                    logic old_value;
                    address = (element <= 2) ? step : 255 - step;
                    old_value = (element == 2) || (element == 4);
                    expected[n++] = '{1'b0, 8'(address), old_value, 1'(background)};
                    expected[n++] = '{1'b1, 8'(address), !old_value, 1'(background)};
                end
            end
            for (int address = 0; address < 256; address++) begin
                expected[n++] = '{1'b0, 8'(address), 1'b0, 1'(background)};
            end
        end
    end

    // ten memories behind the broadcast, with their fail flags FLAG_LATENCY
    // cycles after the read strobe
    logic [31:0] memory [10][256];
    logic [9:0]  flag_pipe [FLAG_LATENCY - 1];
    int          model_index = 0;
    logic [9:0]  corrupt_at_read [ACCESSES];

    function automatic logic [31:0] pattern(input logic [7:0] address, input logic invert, input logic checkerboard);
        logic [31:0] background;
        background = checkerboard ? (address[0] ? 32'hAAAA_AAAA : 32'h5555_5555) : 32'h0000_0000;
        return background ^ {32{invert}};
    endfunction

    int cycle = 0;
    int index = 0;
    int start_cycle;
    int enable_rise_cycle;
    int first_access_cycle;
    int last_read_cycle;
    int enable_fall_cycle;
    int clock_fall_cycle;
    logic clock_last = 1'b0;
    int finish_cycle;
    int done_cycle;
    logic [9:0] flags_at_latch;
    logic [9:0] mismatch;
    logic       enable_last = 1'b0;
    logic       access_last = 1'b0;

    always @(posedge clk) cycle <= cycle + 1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int stage = 0; stage < FLAG_LATENCY; stage++) begin
                flag_pipe[stage] <= 10'd0;
            end
            fail_flags <= 10'd0;
        end else begin
            mismatch = 10'd0;
            if (bist_read) begin
                for (int macro = 0; macro < 10; macro++) begin
                    logic [31:0] stored;
                    stored = memory[macro][bist_address] ^ {31'd0, corrupt_at_read[model_index][macro]};
                    if (macro == 4 || macro == 9) begin
                        stored[31:16] = 16'd0;
                    end
                    mismatch[macro] = stored != (pattern(bist_address, bist_invert, bist_checker)
                                                 & ((macro == 4 || macro == 9) ? 32'h0000_FFFF : 32'hFFFF_FFFF));
                end
            end
            if (bist_write) begin
                for (int macro = 0; macro < 10; macro++) begin
                    memory[macro][bist_address] <= pattern(bist_address, bist_invert, bist_checker);
                end
            end
            if (bist_read || bist_write) begin
                model_index = model_index + 1;
            end
            flag_pipe[0] <= mismatch;
            for (int stage = 1; stage < FLAG_LATENCY - 1; stage++) begin
                flag_pipe[stage] <= flag_pipe[stage - 1];
            end
            fail_flags <= bist_clear ? 10'd0 : (fail_flags | flag_pipe[FLAG_LATENCY - 2]);
        end
    end

    // sequence monitor
    always @(posedge clk) begin
        if (rst_n) begin
            if (bist_read || bist_write) begin
                access_t seen;
                seen = '{bist_write, bist_address, bist_invert, bist_checker};
                if (bist_read && bist_write) begin
                    fail_check("read and write together");
                end
                if (!bist_enable || !clock_enable || !busy) begin
                    fail_check("access outside the test");
                end
                if (index >= ACCESSES) begin
                    fail_check("access past the end of the test");
                end else begin
                    if (seen !== expected[index]) begin
                        fail_check($sformatf("access %0d: write %0b address %0d invert %0b checker %0b, expected %p",
                                             index, bist_write, bist_address, bist_invert, bist_checker,
                                             expected[index]));
                    end
                    if (index == 0) begin
                        first_access_cycle = cycle;
                    end else if (!access_last) begin
                        fail_check($sformatf("gap before access %0d", index));
                    end
                end
                if (bist_read) begin
                    last_read_cycle = cycle;
                end
                index = index + 1;
            end
            access_last <= bist_read | bist_write;

            if (bist_enable && !enable_last) begin
                enable_rise_cycle = cycle;
            end
            if (!bist_enable && enable_last) begin
                enable_fall_cycle = cycle;
                flags_at_latch = fail_flags;
            end
            enable_last <= bist_enable;
            if (bist_enable && !clock_enable) begin
                fail_check("self-test enable without its clock");
            end
            if (!clock_enable && clock_last) begin
                clock_fall_cycle = cycle;
            end
            clock_last <= clock_enable;
            if (bist_finish) begin
                finish_cycle = cycle;
            end
        end
    end

    // no self-test clock without a running test, in reset too
    int idle_clock_cycles = 0;

    always @(posedge clk) begin
        if (busy !== 1'b1 && clock_enable !== 1'b0) begin
            if (idle_clock_cycles == 0) begin
                fail_check($sformatf("self-test clock enable %b with no test running", clock_enable));
            end
            idle_clock_cycles++;
        end
    end

    task automatic run_test(input logic [9:0] faults, input string what);
        for (int macro = 0; macro < 10; macro++) begin
            for (int address = 0; address < 256; address++) begin
                memory[macro][address] = 32'($urandom);
            end
        end
        index = 0;
        model_index = 0;
        @(posedge clk);
        #(1.0);
        start = 1'b1;
        start_cycle = cycle;
        @(posedge clk);
        #(1.0);
        start = 1'b0;
        if (!busy || done || fail || result !== 10'd0 || !bist_clear || !bist_enable || !clock_enable) begin
            fail_check($sformatf("%s: state after start", what));
        end
        @(posedge clk);
        #(1.0);
        if (bist_clear) begin
            fail_check("bist_clear longer than one cycle");
        end

        // a second start while the test runs is ignored
        repeat (1000) @(posedge clk);
        #(1.0);
        start = 1'b1;
        @(posedge clk);
        #(1.0);
        start = 1'b0;

        while (!done && cycle < start_cycle + LIMIT_CYCLES) begin
            @(posedge clk);
            #(1.0);
        end
        if (!done) begin
            fail_check($sformatf("%s: not done after %0d cycles", what, LIMIT_CYCLES));
            return;
        end
        @(posedge clk);
        #(1.0);
        $display("%s: %0d cycles from start to done, result 0x%03h", what, done_cycle - start_cycle, result);
        if (index != ACCESSES) begin
            fail_check($sformatf("%s: %0d accesses", what, index));
        end
        if (first_access_cycle - enable_rise_cycle < 4) begin
            fail_check($sformatf("%s: first access %0d cycles after the enable", what,
                                 first_access_cycle - enable_rise_cycle));
        end
        if (enable_fall_cycle - last_read_cycle < FLAG_LATENCY + 1) begin
            fail_check($sformatf("%s: enable dropped %0d cycles after the last read", what,
                                 enable_fall_cycle - last_read_cycle));
        end
        if (clock_fall_cycle - enable_fall_cycle < 4) begin
            fail_check($sformatf("%s: clock stopped %0d cycles after the enable fell", what,
                                 clock_fall_cycle - enable_fall_cycle));
        end
        if (finish_cycle - enable_fall_cycle < 4) begin
            fail_check($sformatf("%s: finish %0d cycles after the enable fell", what,
                                 finish_cycle - enable_fall_cycle));
        end
        if (result !== faults || flags_at_latch !== faults || fail !== (faults != 10'd0)) begin
            fail_check($sformatf("%s: result 0x%03h fail %0b, expected 0x%03h", what, result, fail, faults));
        end
        if (busy || clock_enable || bist_enable) begin
            fail_check($sformatf("%s: still running after done", what));
        end

        // done and fail hold
        repeat (200) @(posedge clk);
        #(1.0);
        if (!done || fail !== (faults != 10'd0) || result !== faults) begin
            fail_check($sformatf("%s: result not held", what));
        end
    endtask

    // finished is one cycle wide and comes with the rise of done
    int   finished_count = 0;
    logic done_last = 1'b0;

    always @(posedge clk) begin
        if (finished) begin
            finished_count <= finished_count + 1;
            if (!done || busy) begin
                fail_check("finished without done");
            end
        end
        if (done && !done_last) begin
            done_cycle = cycle;
            if (!finished) begin
                fail_check("done without finished");
            end
        end
        if (finished && done_last) begin
            fail_check("finished longer than one cycle");
        end
        done_last <= done;
    end

    initial begin
        $timeformat(-9, 1, " ns", 0);
        rst_n = 1'b0;
        start = 1'b0;
        for (int n = 0; n < ACCESSES; n++) begin
            corrupt_at_read[n] = 10'd0;
        end
        #(20.0);
        if (busy !== 1'b0 || done !== 1'b0 || bist_enable !== 1'b0 || clock_enable !== 1'b0) begin
            fail_check("outputs not at their reset values");
        end
        rst_n = 1'b1;
        repeat (3) @(posedge clk);

        run_test(10'd0, "good memories");

        // a fault in the middle and one seen only by the very last read
        corrupt_at_read[2000] = 10'b00_0000_1000;
        corrupt_at_read[ACCESSES - 1] = 10'b10_0000_0000;
        run_test(10'b10_0000_1000, "two faults");
        corrupt_at_read[2000] = 10'd0;
        corrupt_at_read[ACCESSES - 1] = 10'd0;

        run_test(10'd0, "good memories again");
        if (finished_count != 3) begin
            fail_check($sformatf("%0d finished pulses for 3 tests", finished_count));
        end

        // reset in mid-test stops everything at once
        index = 0;
        model_index = 0;
        @(posedge clk);
        #(1.0);
        start = 1'b1;
        @(posedge clk);
        #(1.0);
        start = 1'b0;
        repeat (3000) @(posedge clk);
        #(1.0);
        rst_n = 1'b0;
        #(1.0);
        if (busy || done || fail || bist_enable || clock_enable || bist_read || bist_write || result != 10'd0) begin
            fail_check("reset in mid-test");
        end
        repeat (2) @(posedge clk);
        #(1.0);
        rst_n = 1'b1;
        run_test(10'd0, "after reset");

        // the self-test clock stops with a reset in mid-test and stays off until a new start
        index = 0;
        model_index = 0;
        @(posedge clk);
        #(1.0);
        start = 1'b1;
        @(posedge clk);
        #(1.0);
        start = 1'b0;
        repeat (1500) @(posedge clk);
        #(1.0);
        if (clock_enable !== 1'b1) begin
            fail_check("self-test clock off in mid-test");
        end
        rst_n = 1'b0;
        #(1.0);
        if (clock_enable !== 1'b0) begin
            fail_check($sformatf("self-test clock enable %b at reset in mid-test", clock_enable));
        end
        repeat (3) @(posedge clk);
        #(1.0);
        rst_n = 1'b1;
        begin
            int enabled_cycles;
            enabled_cycles = 0;
            repeat (500) begin
                @(posedge clk);
                #(1.0);
                if (clock_enable !== 1'b0) begin
                    enabled_cycles++;
                end
            end
            if (enabled_cycles != 0) begin
                fail_check($sformatf("self-test clock enabled in %0d of 500 idle cycles after a reset in mid-test",
                                     enabled_cycles));
            end
        end
        run_test(10'd0, "after a second reset");
        if (idle_clock_cycles != 0) begin
            fail_check($sformatf("self-test clock enabled in %0d cycles with no test running", idle_clock_cycles));
        end

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $error("BENCH FAIL mbist_controller_tb: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #(2ms);
        $error("BENCH FAIL mbist_controller_tb: watchdog");
        $finish;
    end

endmodule
