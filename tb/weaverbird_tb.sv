`timescale 1ns/1ps

module weaverbird_tb;

    logic       afe_clk = 1'b0;
    logic       afe_a_gate = 1'b0;
    logic       afe_b_gate = 1'b0;
    logic [5:0] afe_a_sample = 6'd0;
    logic [5:0] afe_b_sample = 6'd0;
    logic       fmt_clk;
    logic [7:0] fmt_data;
    logic       fmt_valid;
    logic       fmt_block_start;
    logic       fmt_ready = 1'b1;
    logic       servo_clk;
    logic       servo_frame;
    logic       servo_data;
    logic       core_clk = 1'b0;
    logic       rst_n = 1'b0;
    logic       spi_clk = 1'b0;
    logic       spi_cs_n = 1'b1;
    logic       spi_mosi = 1'b0;
    logic       spi_miso;
    logic       irq;
    logic       head_switch = 1'b0;
    logic       test_mode = 1'b0;
    logic       scan_en = 1'b0;
    logic       bist_done;
    logic       bist_fail;

    weaverbird dut (
        .afe_clk        (afe_clk),
        .afe_a_gate     (afe_a_gate),
        .afe_b_gate     (afe_b_gate),
        .afe_a_sample   (afe_a_sample),
        .afe_b_sample   (afe_b_sample),
        .fmt_clk        (fmt_clk),
        .fmt_data       (fmt_data),
        .fmt_valid      (fmt_valid),
        .fmt_block_start(fmt_block_start),
        .fmt_ready      (fmt_ready),
        .servo_clk      (servo_clk),
        .servo_frame    (servo_frame),
        .servo_data     (servo_data),
        .core_clk       (core_clk),
        .rst_n          (rst_n),
        .spi_clk        (spi_clk),
        .spi_cs_n       (spi_cs_n),
        .spi_mosi       (spi_mosi),
        .spi_miso       (spi_miso),
        .irq            (irq),
        .head_switch    (head_switch),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .bist_done      (bist_done),
        .bist_fail      (bist_fail)
    );

    real    core_period = 7.273;
    int     seed = 1;
    string  test_name = "workload";
    logic   judging = 1'b0;
    logic   configured = 1'b0;
    int     errors = 0;
    string  first_error = "";
    realtime watchdog_limit = 5.0e6;
    realtime watchdog_deadline = 5.0e6;
    realtime afe_period = 12.5;
    realtime afe_low_extra = 0.0;
    real     afe_duty = 0.5;
    longint  core_cycles = 0;

    function automatic void bench_error(input string message);
        errors++;
        if (errors == 1) begin
            first_error = message;
        end
        if (errors <= 20) begin
            $display("ERROR %0.3f ns: %s", $realtime, message);
        end
        if (errors == 20) begin
            $display("BENCH FAIL: %s", first_error);
            $finish;
        end
    endfunction

    // outputs as they stood just before each core_clk edge, on which both forwarded clocks rise
    logic       snap_fmt_valid;
    logic [7:0] snap_fmt_data;
    logic       snap_fmt_block_start;
    logic       snap_fmt_ready;
    logic       snap_servo_frame;
    logic       snap_servo_data;

    `include "line_code.svh"
    `include "channel.svh"
    `include "track_builder.svh"
    `include "servo_checker.svh"
    `include "sample_driver.svh"
    `include "chip_model.svh"
    `include "byte_checker.svh"
    `include "spi_host.svh"
    `include "test_mode.svh"
    `include "macro_faults.svh"

    // clocks
    initial begin : core_clock
        realtime half;

        // the half period is rounded to whole picoseconds here, and every conversion to cycles uses the result
        wait (configured);
        half = $rtoi(core_period * 500.0 + 0.5) / 1000.0;
        core_period = 2.0 * half;
        forever begin
            #(half);
            core_clk = ~core_clk;
            if (core_clk) begin
                core_cycles++;
            end
        end
    end

    initial begin : afe_clock
        #(1.3);
        forever begin
            #(afe_period * (1.0 - afe_duty) + afe_low_extra);
            afe_low_extra = 0.0;
            afe_clk = 1'b1;
            #(afe_period * afe_duty);
            afe_clk = 1'b0;
        end
    end

    initial begin : snapshot
        forever begin
            @(posedge core_clk);
            #(core_period - 0.02);
            snap_fmt_valid = fmt_valid;
            snap_fmt_data = fmt_data;
            snap_fmt_block_start = fmt_block_start;
            snap_fmt_ready = fmt_ready;
            snap_servo_frame = servo_frame;
            snap_servo_data = servo_data;
        end
    end

    // forwarded clocks keep their ratio while rst_n is high
    realtime fmt_clk_last = 0.0;
    realtime servo_clk_last = 0.0;
    int      fmt_clk_edges = 0;
    int      servo_clk_edges = 0;

    always @(posedge fmt_clk) begin
        if (rst_n && judging) begin
            if (fmt_clk_edges > 2 && ($realtime - fmt_clk_last > 2.0 * core_period + 0.01 || $realtime - fmt_clk_last < 2.0 * core_period - 0.01)) begin
                bench_error($sformatf("fmt_clk period %0.3f ns", $realtime - fmt_clk_last));
            end
            fmt_clk_edges++;
            fmt_clk_last = $realtime;
        end
    end

    always @(posedge servo_clk) begin
        if (rst_n && judging) begin
            if (servo_clk_edges > 2 && ($realtime - servo_clk_last > 4.0 * core_period + 0.01 || $realtime - servo_clk_last < 4.0 * core_period - 0.01)) begin
                bench_error($sformatf("servo_clk period %0.3f ns", $realtime - servo_clk_last));
            end
            servo_clk_edges++;
            servo_clk_last = $realtime;
        end
    end

    // memory self-test pins
    realtime bist_done_time = 0.0;

    always @(posedge bist_done) begin
        if (judging && rst_n) begin
            bist_done_time = $realtime;
            if (!bist_running) begin
                bench_error("bist_done rose with no accepted self-test");
            end
            bist_running = 1'b0;
            sticky_model[4] = 1'b1;
        end
    end

    always @(negedge bist_done) begin
        if (judging && rst_n && !bist_running) begin
            bench_error("bist_done fell with no accepted start");
        end
    end

    // a frame start sets PILOT_FRAME, and PILOT_MISSED where PILOT_FRAME was still set
    always @(posedge servo_frame) begin
        if (judging && rst_n) begin
            if (frame_flag_held()) begin
                sticky_model[6] = 1'b1;
            end
            sticky_model[5] = 1'b1;
        end
    end

    // the asynchronous reset reaches irq through the pad and the reset tree
    realtime reset_fell_time = 0.0;

    always @(negedge rst_n) begin
        reset_fell_time = $realtime;
    end

    // BIST_FINISHED may be set in the same step as bist_done rises, and the frame bits a few cycles before servo_frame
    always @(irq) begin
        if (judging && rst_n && irq === !irq_low_model && irq_polarity_settled() && (sticky_model & irq_enable_model) == 7'd0 &&
            !(bist_running && irq_enable_model[4]) &&
            !(frame_due() && (irq_enable_model[5] || (irq_enable_model[6] && frame_flag_held())))) begin
            bench_error($sformatf("irq went to %b, asserted with IRQ_LOW %b, with no enabled sticky event", irq, irq_low_model));
        end
        if (judging && !rst_n && $realtime >= reset_fell_time + 1.0 && irq !== 1'b0) begin
            bench_error($sformatf("irq went to %b while rst_n is low", irq));
        end
    end

    // reset asserted at once and released just after an afe_clk edge
    task automatic apply_reset(input realtime length);
        rst_n = 1'b0;
        judging = 1'b1;
        #(1.0);
        if ({fmt_valid, fmt_block_start, servo_frame, servo_data, spi_miso, irq, bist_done, bist_fail} !== 8'h00) begin
            bench_error($sformatf("outputs after rst_n fell: valid %b start %b frame %b data %b miso %b irq %b done %b fail %b",
                                  fmt_valid, fmt_block_start, servo_frame, servo_data, spi_miso, irq, bist_done, bist_fail));
        end
        bytes_reset_monitor();
        servo_reset_monitor();
        for (int head = 0; head < 2; head++) begin
            run_change_time[head].delete();
            run_change_value[head].delete();
        end
        for (int head = 0; head < 2; head++) begin
            count_good[head] = 0;
            count_bad[head] = 0;
            count_violations[head] = 0;
            counts_exact[head] = 1'b1;
        end
        current_track = -1;
        control_model = 4'h0;
        irq_low_model = 1'b0;
        irq_low_change_time = -1.0e12;
        running_now[0] = 1'b0;
        running_now[1] = 1'b0;
        bist_running = 1'b0;
        bist_refused = 1'b0;
        sticky_model = 7'd0;
        irq_enable_model = 7'd0;
        frame_clear_time = -1.0e12;
        clear_chip_taps();
        pilot_increment_model[0] = 16'h0000;
        pilot_increment_model[1] = 16'h0000;
        increment_change_time = -1.0e12;
        fmt_clk_edges = 0;
        servo_clk_edges = 0;
        tape.delete();
        #(length - 1.0);
        @(posedge afe_clk);
        #(1.0);
        rst_n = 1'b1;
        reset_release_time = $realtime;
    endtask

    task automatic start_chip(input logic [1:0] enables);
        apply_reset(100.0);
        program_channels();
        set_control({14'h0000, enables});
    endtask

    function automatic void print_summary();
        $display("SUMMARY %s bytes %0d halves %0d frames %0d spi frames %0d errors %0d", test_name, bytes_received,
                 halves_received, frames_checked, spi_frames, errors);
    endfunction

    task automatic finish_run();
        print_summary();
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %s", first_error);
        end
        $finish;
    endtask

    `include "pilot_frame.svh"
    `include "runs.svh"
    `include "irq_polarity.svh"

    task automatic run_test(input string name);
        case (name)
            "workload": run_workload();
            "bist": run_bist();
            "resets": run_resets();
            "head_switch": run_head_switch();
            "disable": run_disable();
            "spi": run_spi();
            "parity": run_parity();
            "ready": run_ready();
            "scramble": run_scramble();
            "equalizer": run_equalizer();
            "test_mode": run_test_mode();
            "bist_fault": run_bist_fault();
            "pilot_frame": run_pilot_frame();
            "irq_polarity": run_irq_polarity();
            default: bench_error($sformatf("unknown test %s", name));
        endcase
    endtask

    // A chained test starts as if the run began with it. rst_n falls, any head switch pulse still in flight
    // ends, and every model and checker then returns to its start, so only the error count carries over.
    task automatic restart_bench(input int next_seed);
        rst_n = 1'b0;
        judging = 1'b0;
        tape.delete();
        #(4.0 * afe_period);

        restart_track_builder();
        restart_sample_driver();
        restart_channel();
        restart_chip_model();
        restart_servo_checker();
        restart_byte_checker();
        restart_spi_host();
        restart_test_mode();
        restart_pilot_frame();
        afe_period = 12.5;
        afe_low_extra = 0.0;
        fmt_clk_last = 0.0;
        servo_clk_last = 0.0;
        fmt_clk_edges = 0;
        servo_clk_edges = 0;
        bist_done_time = 0.0;
        afe_a_gate = 1'b0;
        afe_b_gate = 1'b0;
        afe_a_sample = 6'd0;
        afe_b_sample = 6'd0;
        head_switch = 1'b0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        seed = next_seed;
        void'($urandom(seed));
    endtask

    initial begin : main
        real   period;
        string next_test;
        int    next_seed;

        $timeformat(-9, 3, " ns", 12);
        if ($value$plusargs("period_ns=%f", period)) begin
            core_period = period;
        end
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("afe_duty=%f", afe_duty));
        void'($urandom(seed));
        configured = 1'b1;
        #0;
        build_decode_tables();
        build_pilot_tables();
        restart_channel();
        check_line_code();

        // each test of a chained run gets the whole limit
        fork
            begin
                while ($realtime < watchdog_deadline) begin
                    #(watchdog_deadline - $realtime);
                end
                bench_error($sformatf("watchdog: %s not finished after %0.1f ms", test_name, watchdog_limit / 1.0e6));
                finish_run();
            end
        join_none

        watchdog_deadline = $realtime + watchdog_limit;
        $display("RUN %s seed %0d core period %0.3f ns afe_clk high %0.0f%%", test_name, seed, core_period, 100.0 * afe_duty);
        run_test(test_name);

        if ($value$plusargs("then=%s", next_test)) begin
            print_summary();
            next_seed = seed + 1;
            void'($value$plusargs("then_seed=%d", next_seed));
            restart_bench(next_seed);
            test_name = next_test;
            watchdog_deadline = $realtime + watchdog_limit;
            $display("RUN %s seed %0d, chained at %0.3f us", test_name, seed, $realtime / 1000.0);
            run_test(test_name);
        end
        finish_run();
    end

endmodule
