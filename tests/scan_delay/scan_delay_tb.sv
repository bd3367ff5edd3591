`timescale 1ns/1ps

module scan_delay_tb;

    localparam int CHAINS = 4;
    localparam realtime SHIFT_PERIOD = 40.0;
    localparam realtime INPUT_HOLD = 1.5;

    logic       core_clk = 1'b0;
    logic       scan_en = 1'b1;
    logic [3:0] scan_in = 4'd0;
    wire  [5:0] afe_a_sample;
    wire  [5:0] afe_b_sample;
    wire  [7:0] fmt_data;
    wire        fmt_clk;
    wire        fmt_valid;
    wire        fmt_block_start;
    wire        servo_clk;
    wire        servo_frame;
    wire        servo_data;
    wire        spi_miso;
    wire        irq;
    wire        bist_done;
    wire        bist_fail;

    // chain n runs from scan_in[n] to fmt_data[3 - n]
    assign afe_a_sample = {4'd0, scan_in[0], scan_in[1]};
    assign afe_b_sample = {4'd0, scan_in[2], scan_in[3]};

    weaverbird dut (
        .afe_clk        (1'b0),
        .afe_a_gate     (1'b0),
        .afe_b_gate     (1'b0),
        .afe_a_sample   (afe_a_sample),
        .afe_b_sample   (afe_b_sample),
        .fmt_clk        (fmt_clk),
        .fmt_data       (fmt_data),
        .fmt_valid      (fmt_valid),
        .fmt_block_start(fmt_block_start),
        .fmt_ready      (1'b0),
        .servo_clk      (servo_clk),
        .servo_frame    (servo_frame),
        .servo_data     (servo_data),
        .core_clk       (core_clk),
        .rst_n          (1'b1),
        .spi_clk        (1'b0),
        .spi_cs_n       (1'b1),
        .spi_mosi       (1'b0),
        .spi_miso       (spi_miso),
        .irq            (irq),
        .head_switch    (1'b0),
        .test_mode      (1'b1),
        .scan_en        (scan_en),
        .bist_done      (bist_done),
        .bist_fail      (bist_fail)
    );

    localparam int OUTPUT_BIT [CHAINS] = '{3, 2, 1, 0};

    int          bits = 0;
    int          seed = 1;
    int          shift_cycles = 1174;
    realtime     core_period = 0.0;
    bit          early_scan_enable = 1'b0;
    logic [31:0] state [CHAINS];
    realtime     last_shift;
    realtime     capture;

    // xorshift32, one state a chain
    function automatic bit next_bit(input int chain);
        logic [31:0] x;
        x = state[chain];
        x ^= x << 13;
        x ^= x >> 17;
        x ^= x << 5;
        state[chain] = x;
        return x[31];
    endfunction

    task automatic drive(input int window, input int cycle);
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (window == 0) begin
                scan_in[chain] = cycle[1];
            end else begin
                scan_in[chain] = next_bit(chain);
            end
        end
    endtask

    task automatic strobe(input int cycle);
        for (int chain = 0; chain < CHAINS; chain++) begin
            $fdisplay(bits, "%0d %0d %b", chain, cycle, fmt_data[OUTPUT_BIT[chain]]);
        end
    endtask

    // One shift cycle from its rising edge: the next bit is driven a quarter
    // period on, the output strobed a quarter period before the next edge.
    // Window 0 is the flush (0011 repeated), any other a pseudo-random pattern.
    task automatic shift_cycle(input int window, input int cycle, input bit observe);
        #(SHIFT_PERIOD / 4) drive(window, cycle);
        #(SHIFT_PERIOD / 4) core_clk = 1'b0;
        #(SHIFT_PERIOD / 4) if (observe) strobe(cycle);
        #(SHIFT_PERIOD / 4) core_clk = 1'b1;
    endtask

    initial begin
        string path;

        if (!$value$plusargs("bits=%s", path)) begin
            $fatal(1, "scan delay: +bits=FILE is required");
        end
        if (!$value$plusargs("core_period_ns=%f", core_period) || core_period <= 2 * INPUT_HOLD
                || core_period >= SHIFT_PERIOD) begin
            $fatal(1, "scan delay: +core_period_ns must lie between %0.1f and %0.1f ns", 2 * INPUT_HOLD, SHIFT_PERIOD);
        end
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("shift_cycles=%d", shift_cycles));
        early_scan_enable = $test$plusargs("early_scan_enable");
        bits = $fopen(path, "w");
        if (bits == 0) begin
            $fatal(1, "scan delay: cannot write %s", path);
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            state[chain] = 32'h9e3779b9 * (seed + chain + 1);
        end

        // flush
        #(SHIFT_PERIOD / 4);
        for (int cycle = 0; cycle < shift_cycles + 8; cycle++) begin
            shift_cycle(0, cycle, 1'b0);
        end

        // load, strobing the flush pattern as it leaves
        for (int cycle = -shift_cycles; cycle < 0; cycle++) begin
            shift_cycle(1, cycle, 1'b1);
        end
        last_shift = $realtime;

        // Capture one core period after the last shift edge, which launches.
        // The early scheme instead lowers scan_en a whole shift cycle ahead of
        // the capture edge, with the clock held low, for a scan_en tree too
        // slow for the core period.
        if (!early_scan_enable) begin
            #(INPUT_HOLD) scan_en = 1'b0;
            #(last_shift + core_period / 2 - $realtime) core_clk = 1'b0;
            #(last_shift + core_period - $realtime) core_clk = 1'b1;
        end else begin
            #(SHIFT_PERIOD / 2) core_clk = 1'b0;
            #(SHIFT_PERIOD / 2) scan_en = 1'b0;
            #(SHIFT_PERIOD) core_clk = 1'b1;
        end
        capture = $realtime;
        $display("scan delay: last shift edge at %0.3f ns, scan_en low at %0.3f ns, capture edge at %0.3f ns, %0.3f ns after the last shift edge",
                 last_shift, early_scan_enable ? capture - SHIFT_PERIOD : last_shift + INPUT_HOLD,
                 capture, capture - last_shift);

        // unload while the next pattern goes in; in the early scheme the
        // capture pulse is half a core period wide
        if (!early_scan_enable) begin
            #(SHIFT_PERIOD / 4) scan_en = 1'b1;
            drive(2, 0);
            #(SHIFT_PERIOD / 4) core_clk = 1'b0;
        end else begin
            #(core_period / 2) core_clk = 1'b0;
            #(SHIFT_PERIOD / 4 - core_period / 2) scan_en = 1'b1;
            drive(2, 0);
            #(SHIFT_PERIOD / 4);
        end
        #(SHIFT_PERIOD / 4) strobe(0);
        #(SHIFT_PERIOD / 4) core_clk = 1'b1;
        for (int cycle = 1; cycle < shift_cycles; cycle++) begin
            shift_cycle(2, cycle, 1'b1);
        end

        $fclose(bits);
        $display("scan delay: capture at %0.3f ns, %0d shift cycles loaded and %0d unloaded at %0.1f ns, scan_en %s, bits in %s",
                 capture, shift_cycles, shift_cycles, SHIFT_PERIOD,
                 early_scan_enable ? "low a shift cycle ahead" : "low after the input hold", path);
        $display("scan delay: done at %0.3f ns", $realtime);
        $finish;
    end

endmodule
