`timescale 1ns/1ps

// A second top beside weaverbird_tb, which ends the run when the window closes.
// A delayed forwarded clock can miss the last edge before the close, so the
// trace ends with the edge counts and runs are compared over the common edges.
module glitch_window;

    realtime start_ns;
    realtime length_ns;
    string   trace_path;
    int      trace = 0;
    logic    open = 1'b0;
    int      samples_a = 0;
    int      samples_b = 0;
    int      cycles = 0;
    int      fmt_edges = 0;
    int      servo_edges = 0;
    int      spi_edges = 0;

    initial begin
        if (!$value$plusargs("glitch_start_ns=%f", start_ns) || !$value$plusargs("glitch_length_ns=%f", length_ns)) begin
            $display("glitch window: FAIL +glitch_start_ns and +glitch_length_ns must both be given");
            $finish;
        end
        if ($value$plusargs("glitch_trace=%s", trace_path)) begin
            trace = $fopen(trace_path, "w");
        end

        #(start_ns);
        open = 1'b1;
        $display("glitch window: open at %0.3f ns", $realtime);
        #(length_ns);
        open = 1'b0;
        $display("glitch window: closed at %0.3f ns after %0d core cycles", $realtime, cycles);
        $display("glitch window: samples a %0d b %0d", samples_a, samples_b);
        $display("glitch window: bench errors %0d", weaverbird_tb.errors);
        if (trace != 0) begin
            $fdisplay(trace, "edges fmt %0d servo %0d spi %0d", fmt_edges, servo_edges, spi_edges);
            $fclose(trace);
        end
        $finish;
    end

    // samples taken with the read gate high
    always @(posedge weaverbird_tb.afe_clk) begin
        if (open) begin
            samples_a += weaverbird_tb.afe_a_gate;
            samples_b += weaverbird_tb.afe_b_gate;
        end
    end

    always @(posedge weaverbird_tb.core_clk) begin
        if (open) begin
            cycles++;
        end
    end

    // outputs as the receivers take them, written where they change
    logic [12:0] fmt_last = 'x;
    logic [1:0]  servo_last = 'x;
    logic        spi_last = 'x;

    always @(posedge weaverbird_tb.fmt_clk) begin
        logic [12:0] fmt_now;

        if (weaverbird_tb.rst_n === 1'b1 && trace != 0) begin
            fmt_edges++;
            fmt_now = {weaverbird_tb.snap_fmt_valid, weaverbird_tb.snap_fmt_block_start, weaverbird_tb.snap_fmt_data,
                       weaverbird_tb.irq, weaverbird_tb.bist_done, weaverbird_tb.bist_fail};
            if (fmt_now !== fmt_last) begin
                $fdisplay(trace, "fmt %0d %b", fmt_edges, fmt_now);
            end
            fmt_last = fmt_now;
        end
    end

    always @(posedge weaverbird_tb.servo_clk) begin
        logic [1:0] servo_now;

        if (weaverbird_tb.rst_n === 1'b1 && trace != 0) begin
            servo_edges++;
            servo_now = {weaverbird_tb.snap_servo_frame, weaverbird_tb.snap_servo_data};
            if (servo_now !== servo_last) begin
                $fdisplay(trace, "servo %0d %b", servo_edges, servo_now);
            end
            servo_last = servo_now;
        end
    end

    always @(posedge weaverbird_tb.spi_clk) begin
        if (weaverbird_tb.rst_n === 1'b1 && trace != 0) begin
            spi_edges++;
            if (weaverbird_tb.spi_miso !== spi_last) begin
                $fdisplay(trace, "spi %0d %b", spi_edges, weaverbird_tb.spi_miso);
            end
            spi_last = weaverbird_tb.spi_miso;
        end
    end

endmodule
