// irq edges and frame starts
logic    irq_logging = 1'b0;
realtime irq_edge_time [$];
logic    irq_edge_value [$];
int      irq_cursor = 0;
logic    irq_expected = 1'b0;
int      frame_starts = 0;
realtime frame_start_time = 0.0;
realtime core_rise_time = 0.0;
int      frame_delay_seen [5] = '{0, 0, 0, 0, 0};
int      last_frame_delay = 0;

// core_clk edges from a write's 24th bit to its action
int spi_delay_cycles = -1;

function automatic void restart_pilot_frame();
    irq_logging = 1'b0;
    irq_edge_time.delete();
    irq_edge_value.delete();
    irq_cursor = 0;
    irq_expected = 1'b0;
    frame_starts = 0;
    frame_start_time = 0.0;
    for (int delay = 0; delay < 5; delay++) begin
        frame_delay_seen[delay] = 0;
    end
    last_frame_delay = 0;
    spi_delay_cycles = -1;
endfunction

always @(posedge core_clk) begin
    core_rise_time = $realtime;
end

always @(irq) begin
    if (irq_logging && rst_n) begin
        irq_edge_time.push_back($realtime);
        irq_edge_value.push_back(irq);
    end
end

always @(posedge servo_frame) begin
    if (irq_logging && rst_n) begin
        frame_starts++;
        frame_start_time = $realtime;
    end
end

function automatic realtime core_edge_from(input realtime moment);
    real cycles;

    cycles = $ceil((moment - core_rise_time) / core_period - 0.001);
    return core_rise_time + cycles * core_period;
endfunction

function automatic logic on_core_edge(input realtime moment);
    real cycles;

    cycles = (moment - core_rise_time) / core_period;
    cycles = cycles - $floor(cycles + 0.5);
    return cycles < 0.002 && cycles > -0.002;
endfunction

task automatic wait_until(input realtime moment);
    if (moment > $realtime) begin
        #(moment - $realtime);
    end
endtask

function automatic void irq_log_skip();
    irq_cursor = irq_edge_time.size();
    irq_expected = irq;
endfunction

// irq edges since the last step; a negative moment takes a change at any core_clk edge
function automatic void check_irq_step(input logic level, input realtime moment, input string what);
    int count;

    count = irq_edge_time.size() - irq_cursor;
    if (level == irq_expected && count != 0) begin
        bench_error($sformatf("%s: irq should stay %b, but changed to %b at %t", what, level, irq_edge_value[irq_cursor],
                              irq_edge_time[irq_cursor]));
    end
    if (level != irq_expected) begin
        if (count != 1) begin
            bench_error($sformatf("%s: %0d irq edges where one to %b was expected", what, count, level));
        end else if (moment < 0.0 && (irq_edge_value[irq_cursor] !== level || !on_core_edge(irq_edge_time[irq_cursor]))) begin
            bench_error($sformatf("%s: irq went to %b at %t, off a core_clk rising edge or not to %b", what,
                                  irq_edge_value[irq_cursor], irq_edge_time[irq_cursor], level));
        end else if (moment >= 0.0 && (irq_edge_value[irq_cursor] !== level || irq_edge_time[irq_cursor] < moment - 0.01 ||
                                       irq_edge_time[irq_cursor] > moment + 0.01)) begin
            bench_error($sformatf("%s: irq went to %b at %t, expected %b at %t", what, irq_edge_value[irq_cursor],
                                  irq_edge_time[irq_cursor], level, moment));
        end
    end
    if (irq !== level) begin
        bench_error($sformatf("%s: irq is %b, expected %b", what, irq, level));
    end
    irq_cursor = irq_edge_time.size();
    irq_expected = level;
endfunction

// The 24th bit is sampled half a core cycle after the edge returned, so that the request always
// crosses into core_clk in the same number of cycles.
task automatic spi_write_timed(input logic [6:0] address, input logic [15:0] data, input realtime earliest, output realtime clock_edge);
    realtime sample;

    sample = $realtime;
    if (sample < spi_free_time) begin
        sample = spi_free_time;
    end
    if (sample < reset_release_time + RESET_GUARD) begin
        sample = reset_release_time + RESET_GUARD;
    end
    sample += SPI_HALF + 2.0 * SPI_HALF * 23.0 + 1.0;
    if (sample < earliest) begin
        sample = earliest;
    end
    clock_edge = core_edge_from(sample - 0.5 * core_period);
    spi_write_at(clock_edge + 0.5 * core_period, address, data);
endtask

// write, then irq one cycle after the write acts
task automatic irq_write(input logic [6:0] address, input logic [15:0] data, input logic level, input string what);
    realtime clock_edge;
    realtime moment;

    spi_write_timed(address, data, 0.0, clock_edge);
    moment = clock_edge + real'(spi_delay_cycles + 1) * core_period;
    wait_until(moment + 3.0 * core_period);
    check_irq_step(level, moment, what);
endtask

// first clear of a sticky bit, PILOT_FRAME unless named, with only its enable set and IRQ_LOW clear
task automatic measure_spi_delay(input int bit_index = STATUS_PILOT_FRAME);
    realtime clock_edge;
    realtime fall;

    spi_write_timed(ADDRESS_STATUS, 16'h0001 << bit_index, 0.0, clock_edge);
    #(40.0 * core_period);
    if (irq_edge_time.size() - irq_cursor != 1 || irq_edge_value[irq_cursor] !== 1'b0) begin
        bench_error($sformatf("clear of STATUS bit %0d: %0d irq edges where one fall was expected", bit_index,
                              irq_edge_time.size() - irq_cursor));
        spi_delay_cycles = 3;
    end else begin
        fall = irq_edge_time[irq_cursor];
        spi_delay_cycles = $rtoi((fall - clock_edge) / core_period + 0.5) - 1;
        $display("NOTE a write acts %0d core_clk edges after the one before its 24th bit", spi_delay_cycles);
        if (!on_core_edge(fall)) begin
            bench_error($sformatf("irq fell at %t, off a core_clk rising edge", fall));
        end
        if (spi_delay_cycles < 1) begin
            bench_error($sformatf("irq fell at %t, before the clear was sampled", fall));
            spi_delay_cycles = 3;
        end
    end
    irq_cursor = irq_edge_time.size();
    irq_expected = 1'b0;
    if (irq !== 1'b0) begin
        bench_error($sformatf("irq high after STATUS bit %0d, its only enabled bit, was cleared", bit_index));
    end
endtask

// frame start seen as an irq rise, and the first servo_frame bit against it
task automatic watch_frame(input int starts, input string what, output realtime setting_edge);
    int      limit;
    int      count;
    int      cycles;
    realtime rise;
    realtime expected;
    real     servo_cycles;

    setting_edge = -1.0;
    last_frame_delay = 0;
    limit = sample_index + 2 * WINDOW;
    while (frame_starts == starts && sample_index < limit) begin
        @(sample_captured);
    end
    if (frame_starts == starts) begin
        bench_error($sformatf("%s: no servo frame", what));
        return;
    end
    wait_until(frame_start_time + 2.0 * core_period);

    count = irq_edge_time.size() - irq_cursor;
    rise = (count > 0) ? irq_edge_time[irq_cursor] : 0.0;
    if (count != 1 || irq_edge_value[irq_cursor] !== 1'b1) begin
        bench_error($sformatf("%s: %0d irq edges up to the servo frame at %t, where one rise was expected", what, count, frame_start_time));
        irq_log_skip();
        return;
    end
    if (rise > frame_start_time + 0.01) begin
        bench_error($sformatf("%s: irq rose at %t, after servo_frame at %t", what, rise, frame_start_time));
        irq_log_skip();
        return;
    end
    irq_cursor = irq_edge_time.size();
    irq_expected = 1'b1;
    if (!on_core_edge(rise)) begin
        bench_error($sformatf("%s: irq rose at %t, off a core_clk rising edge", what, rise));
    end
    setting_edge = rise - core_period;

    // first servo_clk rise after the setting edge
    servo_cycles = $ceil((setting_edge + 0.01 - servo_clk_last) / (4.0 * core_period));
    expected = servo_clk_last + servo_cycles * 4.0 * core_period;
    cycles = $rtoi((frame_start_time - setting_edge) / core_period + 0.5);
    $display("NOTE %s: PILOT_FRAME set at %t, servo_frame delay %0d", what, setting_edge, cycles);
    if (frame_start_time < expected - 0.01 || frame_start_time > expected + 0.01) begin
        bench_error($sformatf("%s: servo_frame rose at %t, expected at %t, the first servo_clk rise after PILOT_FRAME was set at %t",
                              what, frame_start_time, expected, setting_edge));
    end else begin
        frame_delay_seen[cycles]++;
        last_frame_delay = cycles;
    end
endtask
