module servo_link_tb;

    timeunit 1ps;
    timeprecision 100fs;

    localparam int CORE_PERIOD_PS = 7273;
    localparam int FRAME_BITS = 68;

    // 26 core cycles are allowed up to the pin, and one of them is left here
    // for the clock tree and the output pad
    localparam real LAUNCH_LIMIT_CYCLES = 25.0;

    int unsigned seed;
    int unsigned frame_target;
    int unsigned afe_period_ps;
    bit          chain_test;
    bit          overlap_test;

    logic core_clk = 1'b0;
    logic afe_clk = 1'b0;
    logic core_rst_n = 1'b1;
    logic afe_rst_n = 1'b1;

    // divider as in the clock unit
    logic [1:0] div4_count;
    logic       div4_clk;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            div4_count <= 2'd0;
        end else begin
            div4_count <= div4_count + 2'd1;
        end
    end

    assign div4_clk = div4_count[1];

    function automatic int unsigned next_random(inout int unsigned state);
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    endfunction

    // servo inputs, driven by the bench or by the two pilot demodulators
    logic        a_ready;
    logic        a_valid;
    logic [15:0] a_difference;
    logic [15:0] a_sum;
    logic        b_ready;
    logic        b_valid;
    logic [15:0] b_difference;
    logic [15:0] b_sum;
    logic        frame_start;
    logic [1:0]  frame_flags;
    logic [15:0] frame_a_difference;
    logic [15:0] frame_a_sum;
    logic [15:0] frame_b_difference;
    logic [15:0] frame_b_sum;
    logic        servo_frame;
    logic        servo_data;

    servo_link dut (
        .core_clk          (core_clk),
        .core_rst_n        (core_rst_n),
        .div4_clk          (div4_clk),
        .a_ready           (a_ready),
        .a_valid           (a_valid),
        .a_difference      (a_difference),
        .a_sum             (a_sum),
        .b_ready           (b_ready),
        .b_valid           (b_valid),
        .b_difference      (b_difference),
        .b_sum             (b_sum),
        .frame_start       (frame_start),
        .frame_flags       (frame_flags),
        .frame_a_difference(frame_a_difference),
        .frame_a_sum       (frame_a_sum),
        .frame_b_difference(frame_b_difference),
        .frame_b_sum       (frame_b_sum),
        .servo_frame       (servo_frame),
        .servo_data        (servo_data)
    );

    // chain from the pads for the latency run
    logic [5:0]  pad_a_sample = 6'd0;
    logic [5:0]  pad_b_sample = 6'd0;
    logic        pad_gate = 1'b1;
    logic        head_switch_pulse = 1'b0;
    logic        fifo_a_valid;
    logic [5:0]  fifo_a_sample;
    logic        fifo_a_gate;
    logic        fifo_a_marker;
    logic        fifo_b_valid;
    logic [5:0]  fifo_b_sample;
    logic        fifo_b_gate;
    logic        fifo_b_marker;
    logic [15:0] increment_1;
    logic [15:0] increment_2;
    logic        pilot_a_ready;
    logic        pilot_a_valid;
    logic [15:0] pilot_a_difference;
    logic [15:0] pilot_a_sum;
    logic        pilot_b_ready;
    logic        pilot_b_valid;
    logic [15:0] pilot_b_difference;
    logic [15:0] pilot_b_sum;

    sample_fifo u_fifo_a (
        .afe_clk          (afe_clk),
        .afe_rst_n        (afe_rst_n),
        .pad_sample       (pad_a_sample),
        .pad_gate         (pad_gate),
        .head_switch_pulse(head_switch_pulse),
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .out_valid        (fifo_a_valid),
        .out_sample       (fifo_a_sample),
        .out_gate         (fifo_a_gate),
        .out_marker       (fifo_a_marker)
    );

    sample_fifo u_fifo_b (
        .afe_clk          (afe_clk),
        .afe_rst_n        (afe_rst_n),
        .pad_sample       (pad_b_sample),
        .pad_gate         (pad_gate),
        .head_switch_pulse(head_switch_pulse),
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .out_valid        (fifo_b_valid),
        .out_sample       (fifo_b_sample),
        .out_gate         (fifo_b_gate),
        .out_marker       (fifo_b_marker)
    );

    pilot_demodulator u_pilot_a (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .scan_en     (1'b0),
        .in_valid    (fifo_a_valid),
        .in_sample   (fifo_a_sample),
        .in_gate     (fifo_a_gate),
        .in_marker   (fifo_a_marker),
        .running     (1'b1),
        .increment_1 (increment_1),
        .increment_2 (increment_2),
        .result_ready(pilot_a_ready),
        .result_valid(pilot_a_valid),
        .difference  (pilot_a_difference),
        .sum         (pilot_a_sum)
    );

    pilot_demodulator u_pilot_b (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .scan_en     (1'b0),
        .in_valid    (fifo_b_valid),
        .in_sample   (fifo_b_sample),
        .in_gate     (fifo_b_gate),
        .in_marker   (fifo_b_marker),
        .running     (1'b1),
        .increment_1 (increment_1),
        .increment_2 (increment_2),
        .result_ready(pilot_b_ready),
        .result_valid(pilot_b_valid),
        .difference  (pilot_b_difference),
        .sum         (pilot_b_sum)
    );

    logic        direct_a_ready = 1'b0;
    logic        direct_a_valid = 1'b0;
    logic [15:0] direct_a_difference = 16'd0;
    logic [15:0] direct_a_sum = 16'd0;
    logic        direct_b_ready = 1'b0;
    logic        direct_b_valid = 1'b0;
    logic [15:0] direct_b_difference = 16'd0;
    logic [15:0] direct_b_sum = 16'd0;

    assign a_ready = chain_test ? pilot_a_ready : direct_a_ready;
    assign a_valid = chain_test ? pilot_a_valid : direct_a_valid;
    assign a_difference = chain_test ? pilot_a_difference : direct_a_difference;
    assign a_sum = chain_test ? pilot_a_sum : direct_a_sum;
    assign b_ready = chain_test ? pilot_b_ready : direct_b_ready;
    assign b_valid = chain_test ? pilot_b_valid : direct_b_valid;
    assign b_difference = chain_test ? pilot_b_difference : direct_b_difference;
    assign b_sum = chain_test ? pilot_b_sum : direct_b_sum;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("frames=%d", frame_target)) begin
            frame_target = 40;
        end
        if (!$value$plusargs("afe_period_ps=%d", afe_period_ps)) begin
            afe_period_ps = 12500;
        end
        chain_test = $test$plusargs("chain");
        overlap_test = $test$plusargs("overlap");
        $display("servo_link_tb: seed %0d, %0d frames, from the pads %0d, overlap run %0d", seed, frame_target, chain_test,
                 overlap_test);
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
        #1ps;
        state = seed * 32'h85ebca6b + 32'd29;
        #1ns;
        #((next_random(state) % afe_period_ps) * 1ps);
        forever begin
            afe_clk = 1'b1;
            #((afe_period_ps / 2) * 1ps);
            afe_clk = 1'b0;
            #((afe_period_ps - afe_period_ps / 2) * 1ps);
        end
    end

    // each bit is sampled on the div4_clk edge after its launch, as by the receiver
    logic [FRAME_BITS-1:0] expected[$];
    logic [FRAME_BITS-1:0] received;
    int unsigned           received_bits = 0;
    int unsigned           frame_count = 0;
    int unsigned           error_count = 0;
    real                   launch_ps = 0.0;
    real                   previous_div4_ps = 0.0;

    always @(posedge div4_clk) begin
        if (core_rst_n) begin
            if ($isunknown({servo_frame, servo_data})) begin
                $display("%t servo pins unknown", $realtime);
                error_count++;
            end else if (servo_frame) begin
                if (received_bits == 0) begin
                    launch_ps = previous_div4_ps;
                end
                received = {received[FRAME_BITS-2:0], servo_data};
                received_bits++;
            end else begin
                if (servo_data !== 1'b0) begin
                    $display("%t servo_data high outside a frame", $realtime);
                    error_count++;
                end
                if (received_bits != 0) begin
                    check_frame();
                end
            end
        end
        previous_div4_ps = $realtime;
    end

    task automatic check_frame();
        logic [FRAME_BITS-1:0] item;
        if (expected.size() == 0) begin
            $display("%t frame %h with none expected", $realtime, received);
            error_count++;
        end else begin
            item = expected.pop_front();
            if (received_bits != FRAME_BITS || received !== item) begin
                $display("%t frame of %0d bits %h, expected %h", $realtime, received_bits, received, item);
                error_count++;
            end
        end
        frame_count++;
        received_bits = 0;
    endtask

    // frame_start lasts one cycle, and the edge that closes it loads the
    // fields, so they are checked one edge later
    int unsigned frame_start_count = 0;
    bit          previous_frame_start = 1'b0;

    always @(posedge core_clk) begin
        if (core_rst_n) begin
            if (previous_frame_start && (expected.size() == 0 || frame_flags !== expected[$][65:64] ||
                {frame_a_difference, frame_a_sum, frame_b_difference, frame_b_sum} !== expected[$][63:0])) begin
                $display("%t latched fields %b %h %h %h %h do not match the last results", $realtime, frame_flags,
                         frame_a_difference, frame_a_sum, frame_b_difference, frame_b_sum);
                error_count++;
            end
            if (frame_start === 1'b1) begin
                frame_start_count++;
                if (previous_frame_start) begin
                    $display("%t frame_start longer than one cycle", $realtime);
                    error_count++;
                end
            end
            previous_frame_start = (frame_start === 1'b1);
        end else begin
            previous_frame_start = 1'b0;
        end
    end

    // results reach the link with the two heads up to two cycles apart
    real         ready_ps;
    real         worst_ready_latency = 0.0;
    int unsigned reset_count = 0;

    task automatic wait_core(int unsigned cycles);
        repeat (cycles) @(posedge core_clk);
        #1ns;
    endtask

    task automatic direct_frame(inout int unsigned state);
        int unsigned a_delay;
        int unsigned b_delay;
        int unsigned draw;
        draw = next_random(state);
        a_delay = draw % 3;
        b_delay = (draw / 3) % 3;
        draw = next_random(state);
        direct_a_valid = draw[0];
        direct_b_valid = draw[1];
        draw = next_random(state);
        direct_a_difference = draw[15:0];
        direct_a_sum = draw[31:16];
        draw = next_random(state);
        direct_b_difference = draw[15:0];
        direct_b_sum = draw[31:16];
        expected.push_back({2'b00, direct_b_valid, direct_a_valid, direct_a_difference, direct_a_sum, direct_b_difference,
                            direct_b_sum});
        for (int cycle = 0; cycle <= 2; cycle++) begin
            direct_a_ready = (cycle == a_delay);
            direct_b_ready = (cycle == b_delay);
            if (cycle == (a_delay > b_delay ? a_delay : b_delay)) begin
                ready_ps = $realtime - 1000.0;
            end
            wait_core(1);
        end
        direct_a_ready = 1'b0;
        direct_b_ready = 1'b0;
    endtask

    // the frame is latched on the edge after the later result and launched
    // on one of the next four edges, the one on which div4_clk rises
    task automatic check_ready_latency();
        real latency;
        @(posedge servo_frame);
        latency = ($realtime - ready_ps) / real'(CORE_PERIOD_PS);
        if (latency > worst_ready_latency) begin
            worst_ready_latency = latency;
        end
        if (latency < 1.5 || latency > 5.5) begin
            $display("%t frame launched %0.2f core cycles after the later result", $realtime, latency);
            error_count++;
        end
    endtask

    task automatic reset_pulse(inout int unsigned state, input bit at_once);
        if (!at_once) begin
            #((next_random(state) % 20000) * 1ps);
        end
        #500fs;
        core_rst_n = 1'b0;
        afe_rst_n = 1'b0;
        #1ns;
        if (servo_frame !== 1'b0 || servo_data !== 1'b0 || frame_start !== 1'b0) begin
            $display("%t outputs not cleared at once by reset", $realtime);
            error_count++;
        end
        expected.delete();
        received_bits = 0;
        #((20000 + next_random(state) % 20000) * 1ps);
        fork
            begin
                repeat (1 + next_random(state) % 3) @(posedge afe_clk);
                #100ps;
                afe_rst_n = 1'b1;
            end
            begin
                repeat (1 + next_random(state) % 3) @(posedge core_clk);
                #100ps;
                core_rst_n = 1'b1;
            end
        join
        reset_count++;
    endtask

    task automatic run_direct(inout int unsigned state);
        int unsigned case_draw;
        if (overlap_test) begin
            // results closer than a frame break the link's own assertion
            direct_frame(state);
            wait_core(100);
            direct_frame(state);
            wait_core(FRAME_BITS * 8);
            $display("BENCH FAIL: overlap run, the link assertion must have failed above");
            $fatal(1, "servo_link_tb overlap run");
        end
        for (int frame = 0; frame < frame_target; frame++) begin
            case_draw = next_random(state) % 8;
            wait_core(10 + next_random(state) % 8);
            if (case_draw == 0) begin
                // reset in mid-frame, then a frame straight after the release
                direct_frame(state);
                wait_core(next_random(state) % 200);
                reset_pulse(state, 1'b0);
                wait_core(0);
                direct_frame(state);
            end else if (case_draw == 1) begin
                // reset between the two heads' results
                direct_a_ready = 1'b1;
                wait_core(1);
                direct_a_ready = 1'b0;
                reset_pulse(state, 1'b0);
                wait_core(next_random(state) % 4);
                direct_frame(state);
            end else begin
                fork
                    check_ready_latency();
                join_none
                direct_frame(state);
            end
            wait_core(FRAME_BITS * 4 + 8);
        end
    endtask

    // windows of 4,096 samples from the pads, some cut by a head switch
    real         last_capture_ps;
    real         captures_ps[$];
    real         worst_pad_latency = 0.0;
    int unsigned afe_position = 0;

    always @(posedge afe_clk) begin
        if (!afe_rst_n) begin
            afe_position = 0;
            captures_ps.delete();
        end else begin
            if (head_switch_pulse) begin
                afe_position = 0;
            end
            afe_position++;
            if (afe_position == 4096) begin
                captures_ps.push_back($realtime);
                afe_position = 0;
            end
        end
    end

    always @(posedge servo_frame) begin
        real latency;
        if (chain_test) begin
            if (captures_ps.size() == 0) begin
                $display("%t frame with no complete window", $realtime);
                error_count++;
            end else begin
                // the rising edge is the launch, since the register is clocked by div4_clk
                latency = ($realtime - captures_ps.pop_front()) / real'(CORE_PERIOD_PS);
                if (latency > worst_pad_latency) begin
                    worst_pad_latency = latency;
                end
                if (latency > LAUNCH_LIMIT_CYCLES) begin
                    $display("%t frame launched %0.2f core cycles after the last capture", $realtime, latency);
                    error_count++;
                end
            end
        end
    end

    always @(posedge core_clk) begin
        if (chain_test && core_rst_n && pilot_a_ready && pilot_b_ready) begin
            expected.push_back({2'b00, pilot_b_valid, pilot_a_valid, pilot_a_difference, pilot_a_sum, pilot_b_difference,
                                pilot_b_sum});
        end
    end

    task automatic run_chain(inout int unsigned state);
        int unsigned gap;
        increment_1 = 16'(next_random(state));
        increment_2 = 16'(next_random(state));
        while (frame_count < frame_target) begin
            gap = (next_random(state) % 3 == 0) ? 4096 + next_random(state) % 6000 : 4096 * 3 - 1;
            repeat (gap) @(posedge afe_clk);
            #2ns;
            head_switch_pulse = 1'b1;
            @(posedge afe_clk);
            #2ns;
            head_switch_pulse = 1'b0;
        end
    endtask

    initial begin
        int unsigned state;
        #1ps;
        state = seed * 32'hc2b2ae35 + 32'd5;
        forever begin
            @(posedge afe_clk);
            #2ns;
            pad_a_sample = 6'(next_random(state));
            pad_b_sample = 6'(next_random(state));
        end
    end

    initial begin
        int unsigned state;
        #1ps;
        state = seed * 32'h27d4eb2f + 32'd3;
        increment_1 = 16'd0;
        increment_2 = 16'd0;
        reset_pulse(state, 1'b1);
        reset_count = 0;
        if (chain_test) begin
            run_chain(state);
        end else begin
            run_direct(state);
        end
        wait_core(FRAME_BITS * 4 + 16);
        wait (expected.size() == 0 && received_bits == 0);
        wait_core(4);
        if (expected.size() != 0 || frame_count == 0 || frame_start_count < frame_count) begin
            $display("%0d frames received, %0d frame_start pulses, %0d expected left", frame_count, frame_start_count,
                     expected.size());
            error_count++;
        end
        $display("%0d frames, %0d resets", frame_count, reset_count);
        if (chain_test) begin
            $display("worst latency from the capture of a window's last sample to the frame launch: %0.2f core cycles",
                     worst_pad_latency);
        end else begin
            $display("worst latency from the later result to the frame launch: %0.2f core cycles", worst_ready_latency);
        end
        if (error_count != 0) begin
            $display("BENCH FAIL: %0d errors", error_count);
            $fatal(1, "servo_link_tb failed");
        end
        $display("BENCH PASS");
        $finish;
    end

    initial begin
        #30ms;
        $display("BENCH FAIL: watchdog");
        $fatal(1, "servo_link_tb watchdog");
    end

endmodule
