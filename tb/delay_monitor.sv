`timescale 1ns/1ps

// Beside weaverbird_tb in the delayed runs: writes the outputs where the
// receivers strobe them, and checks that every output is at its reset value
// a given time after rst_n falls. The bench's own check comes 1 ns after the
// fall, which holds only without delays.
module delay_monitor;

    string   trace_path;
    int      trace = 0;
    realtime bound_ns = -1.0;
    int      epoch = 0;
    int      fmt_edges = 0;
    int      servo_edges = 0;
    int      spi_edges = 0;
    int      resets = 0;
    int      late = 0;
    realtime worst_ns = 0.0;

    initial begin
        if ($value$plusargs("delay_trace=%s", trace_path)) begin
            trace = $fopen(trace_path, "w");
            if (trace == 0) begin
                $display("delay monitor: FAIL cannot write %s", trace_path);
                $finish;
            end
        end
        if (!$value$plusargs("reset_bound_ns=%f", bound_ns) || bound_ns <= 0.0) begin
            $display("delay monitor: FAIL +reset_bound_ns must be given and positive");
            $finish;
        end
    end

    final begin
        $display("delay monitor: resets %0d, outputs at reset values %0.3f ns after rst_n fell at the latest, bound %0.3f ns, late %0d",
                 resets, worst_ns, bound_ns, late);
        $display("delay monitor: edges fmt %0d servo %0d spi %0d in epoch %0d", fmt_edges, servo_edges, spi_edges, epoch);
        if (trace != 0) begin
            $fdisplay(trace, "epoch %0d fmt %0d servo %0d spi %0d", epoch, fmt_edges, servo_edges, spi_edges);
            $fclose(trace);
        end
    end

    // trace lines: KIND EPOCH EDGE VALUE, where EPOCH counts releases of
    // rst_n and EDGE the clock's edges since
    always @(posedge weaverbird_tb.rst_n) begin
        if (trace != 0) begin
            $fdisplay(trace, "rst_n rose %0.3f", $realtime);
        end
        epoch++;
        fmt_edges = 0;
        servo_edges = 0;
        spi_edges = 0;
    end

    // outputs with a reset value, in the order of the bench's check
    function automatic logic [7:0] reset_outputs();
        return {weaverbird_tb.fmt_valid, weaverbird_tb.fmt_block_start, weaverbird_tb.servo_frame,
                weaverbird_tb.servo_data, weaverbird_tb.spi_miso, weaverbird_tb.irq, weaverbird_tb.bist_done,
                weaverbird_tb.bist_fail};
    endfunction

    // the time each fall of rst_n takes to bring every output to its reset
    // value, and whether they are all there at the bound; rst_n is low from
    // the start, which counts as a fall at time zero
    task automatic measure_reset();
        realtime fell;
        logic [7:0] now;

        fell = $realtime;
        resets++;
        fork
            begin : settle
                wait (reset_outputs() === 8'h00 || weaverbird_tb.rst_n !== 1'b0);
                if (weaverbird_tb.rst_n === 1'b0 && $realtime - fell > worst_ns) begin
                    worst_ns = $realtime - fell;
                end
            end
            begin : bound
                #(bound_ns);
                now = reset_outputs();
                if (weaverbird_tb.rst_n === 1'b0 && now !== 8'h00) begin
                    late++;
                    $display("delay monitor: ERROR %0.3f ns: outputs %0.3f ns after rst_n fell: valid %b start %b frame %b data %b miso %b irq %b done %b fail %b",
                             $realtime, bound_ns, now[7], now[6], now[5], now[4], now[3], now[2], now[1], now[0]);
                end
            end
        join
    endtask

    initial begin
        #0;
        if (weaverbird_tb.rst_n === 1'b0) begin
            if (trace != 0) begin
                $fdisplay(trace, "rst_n fell %0.3f", $realtime);
            end
            measure_reset();
        end
    end

    always @(negedge weaverbird_tb.rst_n) begin
        if (trace != 0) begin
            $fdisplay(trace, "epoch %0d fmt %0d servo %0d spi %0d", epoch, fmt_edges, servo_edges, spi_edges);
            $fdisplay(trace, "rst_n fell %0.3f", $realtime);
        end
        measure_reset();
    end

    logic [9:0]  fmt_last = 'x;
    logic [1:0]  servo_last = 'x;
    logic        spi_last = 'x;

    always @(posedge weaverbird_tb.fmt_clk) begin
        logic [9:0] fmt_now;

        if (weaverbird_tb.rst_n === 1'b1 && trace != 0) begin
            fmt_edges++;
            fmt_now = {weaverbird_tb.snap_fmt_valid, weaverbird_tb.snap_fmt_block_start, weaverbird_tb.snap_fmt_data};
            if (fmt_now !== fmt_last) begin
                $fdisplay(trace, "fmt %0d %0d %b", epoch, fmt_edges, fmt_now);
            end
            fmt_last = fmt_now;
        end
    end

    // the static outputs have no receiving clock, so their changes are
    // written with their times
    always @(weaverbird_tb.irq or weaverbird_tb.bist_done or weaverbird_tb.bist_fail) begin
        if (weaverbird_tb.rst_n === 1'b1 && trace != 0) begin
            $fdisplay(trace, "status %0d %0.3f %b", epoch, $realtime,
                      {weaverbird_tb.irq, weaverbird_tb.bist_done, weaverbird_tb.bist_fail});
        end
    end

    always @(posedge weaverbird_tb.servo_clk) begin
        logic [1:0] servo_now;

        if (weaverbird_tb.rst_n === 1'b1 && trace != 0) begin
            servo_edges++;
            servo_now = {weaverbird_tb.snap_servo_frame, weaverbird_tb.snap_servo_data};
            if (servo_now !== servo_last) begin
                $fdisplay(trace, "servo %0d %0d %b", epoch, servo_edges, servo_now);
            end
            servo_last = servo_now;
        end
    end

    always @(posedge weaverbird_tb.spi_clk) begin
        if (weaverbird_tb.rst_n === 1'b1 && trace != 0) begin
            spi_edges++;
            if (weaverbird_tb.spi_miso !== spi_last) begin
                $fdisplay(trace, "spi %0d %0d %b", epoch, spi_edges, weaverbird_tb.spi_miso);
            end
            spi_last = weaverbird_tb.spi_miso;
        end
    end

endmodule
