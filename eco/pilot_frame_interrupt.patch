diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-22 03:49:48.000000000 +0000
+++ b/design.json	2026-12-22 06:43:41.868404854 +0000
@@ -63,12 +63,12 @@
       "+test=head_switch +seed=4",
       "+test=disable +seed=5",
       "+test=spi +seed=6",
-      "+test=parity +seed=7",
-      "+test=ready +seed=8",
+      "+test=parity +seed=7 +then=ready +then_seed=8",
       "+test=scramble +seed=9 +afe_duty=0.35",
       "+test=equalizer +seed=10",
       "+test=test_mode +seed=11",
-      "+test=bist_fault +seed=12 +macro_fault0=u_core.u_buffer_a.u_track_2.u_macro:bridge:5a:17 +macro_fault1=u_core.u_buffer_b.u_table.u_macro:stuck1:c3:6"
+      "+test=bist_fault +seed=12 +macro_fault0=u_core.u_buffer_a.u_track_2.u_macro:bridge:5a:17 +macro_fault1=u_core.u_buffer_b.u_table.u_macro:stuck1:c3:6 +macro_fault2=u_core.u_buffer_a.u_track_3.u_macro:stuck0:91:30",
+      "+test=pilot_frame +seed=13"
     ],
     "timescale": "1ns/1ps"
   },
diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv	2026-12-22 03:49:48.000000000 +0000
+++ b/rtl/register_file.sv	2026-12-22 05:32:52.880311320 +0000
@@ -147,29 +147,34 @@
     end
 
     // sticky status, a new event wins over a clear in the same cycle
-    logic [4:0] sticky;
-    logic [4:0] sticky_events;
-    logic [4:0] sticky_clear;
+    // Bits 13 and 14 (sticky[5] and sticky[6]) mark a frame start on the servo
+    // link, and a frame start while the first is still set.
+    logic [6:0] sticky;
+    logic [6:0] sticky_events;
+    logic [6:0] sticky_clear;
+    logic       frame_missed;
 
-    assign sticky_events = {bist_finished, enable_refused, start_refused, b_overflow, a_overflow};
-    assign sticky_clear = write_status ? request_data[12:8] : 5'd0;
+    assign frame_missed = frame_start & sticky[5];
+    assign sticky_events = {frame_missed, frame_start, bist_finished, enable_refused, start_refused,
+                            b_overflow, a_overflow};
+    assign sticky_clear = write_status ? request_data[14:8] : 7'd0;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            sticky <= 5'd0;
+            sticky <= 7'd0;
         end else begin
             sticky <= (sticky & ~sticky_clear) | sticky_events;
         end
     end
 
     // interrupt
-    logic [4:0] irq_enable;
+    logic [6:0] irq_enable;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            irq_enable <= 5'd0;
+            irq_enable <= 7'd0;
         end else if (write_irq_enable) begin
-            irq_enable <= request_data[12:8];
+            irq_enable <= request_data[14:8];
         end
     end
 
@@ -299,9 +304,9 @@
             case (request_address)
                 ID:            read_value = 16'h5752;
                 CONTROL:       read_value = {12'd0, b_soft_reset, a_soft_reset, b_enable, a_enable};
-                STATUS:        read_value = {3'd0, sticky, 2'd0, bist_fail, bist_done, bist_busy,
+                STATUS:        read_value = {1'b0, sticky, 2'd0, bist_fail, bist_done, bist_busy,
                                              streamer_idle, b_idle, a_idle};
-                IRQ_ENABLE:    read_value = {3'd0, irq_enable, 8'd0};
+                IRQ_ENABLE:    read_value = {1'b0, irq_enable, 8'd0};
                 BIST_RESULT:   read_value = {6'd0, bist_result};
                 A_BLOCKS_GOOD: read_value = a_blocks_good;
                 A_BLOCKS_BAD:  read_value = a_blocks_bad;
diff -ruN a/rtl/servo_link.sv b/rtl/servo_link.sv
--- a/rtl/servo_link.sv	2026-12-22 03:49:48.000000000 +0000
+++ b/rtl/servo_link.sv	2026-12-22 05:32:52.880513910 +0000
@@ -37,17 +37,19 @@
         end
     end
 
-    // frame fields, also read by the registers
+    // frame fields, also read by the registers; frame_start is high in the
+    // cycle whose closing edge loads them, so that the registers' frame flag
+    // is set on the same edge
+    assign frame_start = frame_load;
+
     always_ff @(posedge core_clk or negedge core_rst_n) begin
         if (!core_rst_n) begin
-            frame_start <= 1'b0;
             frame_flags <= 2'd0;
             frame_a_difference <= 16'd0;
             frame_a_sum <= 16'd0;
             frame_b_difference <= 16'd0;
             frame_b_sum <= 16'd0;
         end else begin
-            frame_start <= frame_load;
             if (frame_load) begin
                 frame_flags <= {b_valid, a_valid};
                 frame_a_difference <= a_difference;
diff -ruN a/tb/byte_checker.svh b/tb/byte_checker.svh
--- a/tb/byte_checker.svh	2026-12-22 03:49:48.000000000 +0000
+++ b/tb/byte_checker.svh	2026-12-22 06:43:37.711408454 +0000
@@ -18,6 +18,24 @@
 int   ready_drops = 0;
 logic ready_next = 1'b1;
 
+function automatic void restart_byte_checker();
+    block_missing = 1'b0;
+    bytes_received = 0;
+    halves_received = 0;
+    halves_timed = 0;
+    worst_drain = 0.0;
+    half_first_cycle = 0;
+    half_ready_dropped = 1'b0;
+    ready_low_run = 0;
+    ready_high_run = 0;
+    ready_mode = READY_HIGH;
+    ready_hold = 0;
+    ready_phase = 0;
+    ready_drops = 0;
+    ready_next = 1'b1;
+    fmt_ready = 1'b1;
+endfunction
+
 function automatic void bytes_reset_monitor();
     owed_track.delete();
     owed_head.delete();
diff -ruN a/tb/channel.svh b/tb/channel.svh
--- a/tb/channel.svh	2026-12-22 03:49:48.000000000 +0000
+++ b/tb/channel.svh	2026-12-22 06:43:37.710234494 +0000
@@ -95,6 +95,26 @@
     end
 endfunction
 
+function automatic void restart_channel();
+    for (int head = 0; head < 2; head++) begin
+        tone_clock[head] = 0;
+        for (int k = 0; k < RESPONSE_LENGTH; k++) begin
+            symbol_history[head][k] = -1.0;
+        end
+        for (int k = 0; k < HISTORY; k++) begin
+            driven[head][k] = 0;
+        end
+        for (int k = 0; k < TARGET_LAG + 4; k++) begin
+            code_history[head][k] = 0;
+        end
+        planned[head].delete();
+        since_tie[head] = 0;
+        ties_made[head] = 0;
+    end
+    inverse_channel = 1'b0;
+    clear_chip_taps();
+endfunction
+
 // 16 m of the code bits ending back samples ago
 function automatic int epr4_level(input int head, input int back);
     return 16 * (code_history[head][back] + code_history[head][back + 1] - code_history[head][back + 2] - code_history[head][back + 3]);
diff -ruN a/tb/chip_model.svh b/tb/chip_model.svh
--- a/tb/chip_model.svh	2026-12-22 03:49:48.000000000 +0000
+++ b/tb/chip_model.svh	2026-12-22 06:43:37.710729168 +0000
@@ -28,6 +28,8 @@
 localparam int STATUS_BIST_REFUSED = 10;
 localparam int STATUS_ENABLE_REFUSED = 11;
 localparam int STATUS_BIST_FINISHED = 12;
+localparam int STATUS_PILOT_FRAME = 13;
+localparam int STATUS_PILOT_MISSED = 14;
 
 realtime run_change_time [2][$];
 logic    run_change_value [2][$];
@@ -52,9 +54,10 @@
 logic        bist_refused = 1'b0;
 realtime     bist_start_time = 0.0;
 
-// sticky STATUS bits 12:8 that the chip must have set, and their interrupt enables
-logic [4:0] sticky_model = 5'b00000;
-logic [4:0] irq_enable_model = 5'b00000;
+// sticky STATUS bits 14:8 that the chip must have set, and their interrupt enables
+logic [6:0] sticky_model = 7'd0;
+logic [6:0] irq_enable_model = 7'd0;
+realtime    frame_clear_time = -1.0e12;
 
 // channel counters since the last reset of each head, and whether they are known exactly
 int   count_good [2] = '{0, 0};
@@ -63,6 +66,36 @@
 logic counts_exact [2] = '{1'b1, 1'b1};
 int   current_track = -1;
 
+function automatic void restart_chip_model();
+    for (int head = 0; head < 2; head++) begin
+        run_change_time[head].delete();
+        run_change_value[head].delete();
+        writer_track[head] = -1;
+        streamer_held[head] = 0;
+        overflow_seen[head] = 1'b0;
+        running_now[head] = 1'b0;
+        count_good[head] = 0;
+        count_bad[head] = 0;
+        count_violations[head] = 0;
+        counts_exact[head] = 1'b1;
+    end
+    owed_track.delete();
+    owed_head.delete();
+    byte_position = 0;
+    last_switch_time = -1.0e12;
+    last_control_time = -1.0e12;
+    last_stop_time = -1.0e12;
+    allow_close_control = 1'b0;
+    control_model = 4'h0;
+    bist_running = 1'b0;
+    bist_refused = 1'b0;
+    bist_start_time = 0.0;
+    sticky_model = 7'd0;
+    irq_enable_model = 7'd0;
+    frame_clear_time = -1.0e12;
+    current_track = -1;
+endfunction
+
 function automatic void set_running(input int head, input logic value, input realtime moment);
     if (running_now[head] != value) begin
         run_change_time[head].push_back(moment);
@@ -126,8 +159,13 @@
             pilot_increment_model[1] = data;
             increment_change_time = moment;
         end
-        ADDRESS_STATUS: sticky_model = sticky_model & ~data[12:8];
-        ADDRESS_IRQ_ENABLE: irq_enable_model = data[12:8];
+        ADDRESS_STATUS: begin
+            sticky_model = sticky_model & ~data[14:8];
+            if (data[STATUS_PILOT_FRAME]) begin
+                frame_clear_time = moment;
+            end
+        end
+        ADDRESS_IRQ_ENABLE: irq_enable_model = data[14:8];
         default: begin
             if (address >= ADDRESS_A_COEFFICIENT && address < ADDRESS_A_COEFFICIENT + 7'(EQUALIZER_TAPS)) begin
                 chip_taps[0][address - ADDRESS_A_COEFFICIENT] = int'($signed(data[9:0]));
@@ -139,6 +177,11 @@
     endcase
 endfunction
 
+// a clear of PILOT_FRAME acts some cycles after its 24th bit, so a frame start close behind it may still set PILOT_MISSED
+function automatic logic frame_flag_held();
+    return sticky_model[5] || $realtime - frame_clear_time < RUN_MARGIN_CYCLES * core_period;
+endfunction
+
 // halves handed over and taken at a head switch
 function automatic void switch_halves(input int track);
     last_switch_time = $realtime;
diff -ruN a/tb/detector_start.svh b/tb/detector_start.svh
--- a/tb/detector_start.svh	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/detector_start.svh	2026-12-22 06:35:03.676295749 +0000
@@ -0,0 +1,85 @@
+// three taps undo the 0.1, 1, 0.2 of the bench channel and scale 5.5 LSB to 16,
+// so the equalized target is one sample behind the samples instead of five and
+// almost nothing of the first detected bits lies in samples that the channel
+// never took
+int start_taps [3] = '{372, -76, 15};
+
+// a run of ones, then a comma and a header with a parity error, gate high
+function automatic int push_start_block(input int ones);
+    tape_entry_t entry;
+    logic [9:0]  words [8];
+    logic        disparity;
+    int          comma_index;
+
+    entry.first = 1'b0;
+    entry.track = NO_TRACK;
+    entry.gate = 2'b11;
+    entry.comma = 2'b00;
+    entry.bits = 2'b11;
+    for (int i = 0; i < ones; i++) begin
+        tape.push_back(entry);
+    end
+    comma_index = next_pop_index + tape.size();
+
+    disparity = 1'b1;
+    words[0] = encode_comma(disparity);
+    words[1] = encode_byte(8'h15, disparity);
+    words[2] = encode_byte(8'h3c, disparity);
+    words[3] = encode_byte(8'h15 ^ 8'h3c ^ 8'h24, disparity);
+    for (int w = 4; w < 8; w++) begin
+        words[w] = encode_byte(8'(w * 37), disparity);
+    end
+    for (int w = 0; w < 8; w++) begin
+        for (int i = 9; i >= 0; i--) begin
+            entry.bits = {2{words[w][i]}};
+            entry.comma = (w == 0 && i == 0) ? 2'b11 : 2'b00;
+            tape.push_back(entry);
+        end
+    end
+
+    entry.comma = 2'b00;
+    for (int i = 0; i < 200; i++) begin
+        entry.bits = {2{pattern_bit(i)}};
+        tape.push_back(entry);
+    end
+    return comma_index;
+endfunction
+
+// a channel takes first the sample captured 0 to 7 ns after the 24th bit of
+// the releasing write, and its first detected bit is the code bit of the
+// sample before that one
+task automatic release_at_comma(input realtime delay, input logic [15:0] bad);
+    int comma_index;
+
+    set_control(16'h000f);
+    wait_time(1000.0);
+    comma_index = push_start_block(400);
+    spi_write_at(sample_time_ahead(comma_index) + delay, ADDRESS_CONTROL, 16'h0003);
+    wait_samples(comma_index + 200 - sample_index);
+    expect_register(ADDRESS_A_BLOCKS_BAD, bad);
+    expect_register(ADDRESS_B_BLOCKS_BAD, bad);
+    expect_register(ADDRESS_A_VIOLATIONS, 16'h0000);
+    expect_register(ADDRESS_B_VIOLATIONS, 16'h0000);
+endtask
+
+task automatic detector_start_cases();
+    int tap;
+
+    for (int k = 0; k < EQUALIZER_TAPS; k++) begin
+        tap = (k < 3) ? start_taps[k] : 0;
+        if (chip_taps[0][k] != tap) begin
+            spi_write(ADDRESS_A_COEFFICIENT + 7'(k), 16'(tap) & 16'h03ff);
+        end
+        if (chip_taps[1][k] != tap) begin
+            spi_write(ADDRESS_B_COEFFICIENT + 7'(k), 16'(tap) & 16'h03ff);
+        end
+    end
+
+    case_name("soft reset released two or three samples ahead of a comma: its bad header counts");
+    release_at_comma(-40.0, 16'd1);
+
+    // the detector gives zeros for the bits before its first, so the comma
+    // loses its leading ones
+    case_name("soft reset released as a comma starts: no sync, nothing counted");
+    release_at_comma(22.0, 16'd0);
+endtask
diff -ruN a/tb/pilot_frame.svh b/tb/pilot_frame.svh
--- a/tb/pilot_frame.svh	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/pilot_frame.svh	2026-12-22 06:43:37.712250309 +0000
@@ -0,0 +1,212 @@
+// irq edges and frame starts
+logic    irq_logging = 1'b0;
+realtime irq_edge_time [$];
+logic    irq_edge_value [$];
+int      irq_cursor = 0;
+logic    irq_expected = 1'b0;
+int      frame_starts = 0;
+realtime frame_start_time = 0.0;
+realtime core_rise_time = 0.0;
+int      frame_delay_seen [5] = '{0, 0, 0, 0, 0};
+int      last_frame_delay = 0;
+
+// core_clk edges from a write's 24th bit to its action
+int spi_delay_cycles = -1;
+
+function automatic void restart_pilot_frame();
+    irq_logging = 1'b0;
+    irq_edge_time.delete();
+    irq_edge_value.delete();
+    irq_cursor = 0;
+    irq_expected = 1'b0;
+    frame_starts = 0;
+    frame_start_time = 0.0;
+    for (int delay = 0; delay < 5; delay++) begin
+        frame_delay_seen[delay] = 0;
+    end
+    last_frame_delay = 0;
+    spi_delay_cycles = -1;
+endfunction
+
+always @(posedge core_clk) begin
+    core_rise_time = $realtime;
+end
+
+always @(irq) begin
+    if (irq_logging && rst_n) begin
+        irq_edge_time.push_back($realtime);
+        irq_edge_value.push_back(irq);
+    end
+end
+
+always @(posedge servo_frame) begin
+    if (irq_logging && rst_n) begin
+        frame_starts++;
+        frame_start_time = $realtime;
+    end
+end
+
+function automatic realtime core_edge_from(input realtime moment);
+    real cycles;
+
+    cycles = $ceil((moment - core_rise_time) / core_period - 0.001);
+    return core_rise_time + cycles * core_period;
+endfunction
+
+function automatic logic on_core_edge(input realtime moment);
+    real cycles;
+
+    cycles = (moment - core_rise_time) / core_period;
+    cycles = cycles - $floor(cycles + 0.5);
+    return cycles < 0.002 && cycles > -0.002;
+endfunction
+
+task automatic wait_until(input realtime moment);
+    if (moment > $realtime) begin
+        #(moment - $realtime);
+    end
+endtask
+
+function automatic void irq_log_skip();
+    irq_cursor = irq_edge_time.size();
+    irq_expected = irq;
+endfunction
+
+// irq edges since the last step
+function automatic void check_irq_step(input logic level, input realtime moment, input string what);
+    int count;
+
+    count = irq_edge_time.size() - irq_cursor;
+    if (level == irq_expected && count != 0) begin
+        bench_error($sformatf("%s: irq should stay %b, but changed to %b at %t", what, level, irq_edge_value[irq_cursor],
+                              irq_edge_time[irq_cursor]));
+    end
+    if (level != irq_expected) begin
+        if (count != 1) begin
+            bench_error($sformatf("%s: %0d irq edges where one to %b was expected", what, count, level));
+        end else if (irq_edge_value[irq_cursor] !== level || irq_edge_time[irq_cursor] < moment - 0.01 ||
+                     irq_edge_time[irq_cursor] > moment + 0.01) begin
+            bench_error($sformatf("%s: irq went to %b at %t, expected %b at %t", what, irq_edge_value[irq_cursor],
+                                  irq_edge_time[irq_cursor], level, moment));
+        end
+    end
+    if (irq !== level) begin
+        bench_error($sformatf("%s: irq is %b, expected %b", what, irq, level));
+    end
+    irq_cursor = irq_edge_time.size();
+    irq_expected = level;
+endfunction
+
+// The 24th bit is sampled half a core cycle after the edge returned, so that the request always
+// crosses into core_clk in the same number of cycles.
+task automatic spi_write_timed(input logic [6:0] address, input logic [15:0] data, input realtime earliest, output realtime clock_edge);
+    realtime sample;
+
+    sample = $realtime;
+    if (sample < spi_free_time) begin
+        sample = spi_free_time;
+    end
+    if (sample < reset_release_time + RESET_GUARD) begin
+        sample = reset_release_time + RESET_GUARD;
+    end
+    sample += SPI_HALF + 2.0 * SPI_HALF * 23.0 + 1.0;
+    if (sample < earliest) begin
+        sample = earliest;
+    end
+    clock_edge = core_edge_from(sample - 0.5 * core_period);
+    spi_write_at(clock_edge + 0.5 * core_period, address, data);
+endtask
+
+// write, then irq one cycle after the write acts
+task automatic irq_write(input logic [6:0] address, input logic [15:0] data, input logic level, input string what);
+    realtime clock_edge;
+    realtime moment;
+
+    spi_write_timed(address, data, 0.0, clock_edge);
+    moment = clock_edge + real'(spi_delay_cycles + 1) * core_period;
+    wait_until(moment + 3.0 * core_period);
+    check_irq_step(level, moment, what);
+endtask
+
+// first clear of PILOT_FRAME, with only its enable set
+task automatic measure_spi_delay();
+    realtime clock_edge;
+    realtime fall;
+
+    spi_write_timed(ADDRESS_STATUS, 16'h2000, 0.0, clock_edge);
+    #(40.0 * core_period);
+    if (irq_edge_time.size() - irq_cursor != 1 || irq_edge_value[irq_cursor] !== 1'b0) begin
+        bench_error($sformatf("clear of PILOT_FRAME: %0d irq edges where one fall was expected", irq_edge_time.size() - irq_cursor));
+        spi_delay_cycles = 3;
+    end else begin
+        fall = irq_edge_time[irq_cursor];
+        spi_delay_cycles = $rtoi((fall - clock_edge) / core_period + 0.5) - 1;
+        $display("NOTE a write acts %0d core_clk edges after the one before its 24th bit", spi_delay_cycles);
+        if (!on_core_edge(fall)) begin
+            bench_error($sformatf("irq fell at %t, off a core_clk rising edge", fall));
+        end
+        if (spi_delay_cycles < 1) begin
+            bench_error($sformatf("irq fell at %t, before the clear was sampled", fall));
+            spi_delay_cycles = 3;
+        end
+    end
+    irq_cursor = irq_edge_time.size();
+    irq_expected = 1'b0;
+    if (irq !== 1'b0) begin
+        bench_error("irq high after PILOT_FRAME, its only enabled bit, was cleared");
+    end
+endtask
+
+// frame start seen as an irq rise, and the first servo_frame bit against it
+task automatic watch_frame(input int starts, input string what, output realtime setting_edge);
+    int      limit;
+    int      count;
+    int      cycles;
+    realtime rise;
+    realtime expected;
+    real     servo_cycles;
+
+    setting_edge = -1.0;
+    last_frame_delay = 0;
+    limit = sample_index + 2 * WINDOW;
+    while (frame_starts == starts && sample_index < limit) begin
+        @(sample_captured);
+    end
+    if (frame_starts == starts) begin
+        bench_error($sformatf("%s: no servo frame", what));
+        return;
+    end
+    wait_until(frame_start_time + 2.0 * core_period);
+
+    count = irq_edge_time.size() - irq_cursor;
+    rise = (count > 0) ? irq_edge_time[irq_cursor] : 0.0;
+    if (count != 1 || irq_edge_value[irq_cursor] !== 1'b1) begin
+        bench_error($sformatf("%s: %0d irq edges up to the servo frame at %t, where one rise was expected", what, count, frame_start_time));
+        irq_log_skip();
+        return;
+    end
+    if (rise > frame_start_time + 0.01) begin
+        bench_error($sformatf("%s: irq rose at %t, after servo_frame at %t", what, rise, frame_start_time));
+        irq_log_skip();
+        return;
+    end
+    irq_cursor = irq_edge_time.size();
+    irq_expected = 1'b1;
+    if (!on_core_edge(rise)) begin
+        bench_error($sformatf("%s: irq rose at %t, off a core_clk rising edge", what, rise));
+    end
+    setting_edge = rise - core_period;
+
+    // first servo_clk rise after the setting edge
+    servo_cycles = $ceil((setting_edge + 0.01 - servo_clk_last) / (4.0 * core_period));
+    expected = servo_clk_last + servo_cycles * 4.0 * core_period;
+    cycles = $rtoi((frame_start_time - setting_edge) / core_period + 0.5);
+    $display("NOTE %s: PILOT_FRAME set at %t, servo_frame delay %0d", what, setting_edge, cycles);
+    if (frame_start_time < expected - 0.01 || frame_start_time > expected + 0.01) begin
+        bench_error($sformatf("%s: servo_frame rose at %t, expected at %t, the first servo_clk rise after PILOT_FRAME was set at %t",
+                              what, frame_start_time, expected, setting_edge));
+    end else begin
+        frame_delay_seen[cycles]++;
+        last_frame_delay = cycles;
+    end
+endtask
diff -ruN a/tb/runs.svh b/tb/runs.svh
--- a/tb/runs.svh	2026-12-22 03:49:48.000000000 +0000
+++ b/tb/runs.svh	2026-12-22 06:35:03.677842298 +0000
@@ -224,6 +224,8 @@
     check_counters();
 endtask
 
+`include "detector_start.svh"
+
 task automatic run_resets();
     int          track;
     int          switch_track;
@@ -309,6 +311,7 @@
     close_tracks();
     wait_bus_idle(100000.0);
     check_counters();
+    detector_start_cases();
 endtask
 
 // a gap of -1 puts the head switch in the middle of block 63
@@ -442,7 +445,7 @@
     spi_write(ADDRESS_CONTROL, 16'h00f0);
     expect_register(ADDRESS_CONTROL, 16'h0000);
     spi_write(ADDRESS_IRQ_ENABLE, 16'hffff);
-    expect_register(ADDRESS_IRQ_ENABLE, 16'h1f00);
+    expect_register(ADDRESS_IRQ_ENABLE, 16'h7f00);
     spi_write(ADDRESS_IRQ_ENABLE, 16'h0000);
     spi_write(ADDRESS_ID, 16'hffff);
     expect_register(ADDRESS_ID, 16'h5752);
@@ -747,3 +750,161 @@
     wait_time(100.0);
     check_bist_failure(faulty, "after the second self-test");
 endtask
+
+task automatic expect_frame_bits(input logic [1:0] expected, input string what);
+    logic [15:0] data;
+
+    spi_read(ADDRESS_STATUS, data);
+    if (data[STATUS_PILOT_MISSED:STATUS_PILOT_FRAME] !== expected) begin
+        bench_error($sformatf("%s: STATUS %h, PILOT_MISSED and PILOT_FRAME %b, expected %b", what, data,
+                              data[STATUS_PILOT_MISSED:STATUS_PILOT_FRAME], expected));
+    end
+endtask
+
+task automatic run_pilot_frame();
+    int      starts;
+    realtime setting_edge;
+    realtime predicted;
+    realtime clock_edge;
+    real     phase;
+    int      shift;
+    int      target;
+
+    case_name("PILOT_FRAME and irq from rst_n to the first frame");
+    apply_reset(100.0);
+    push_idle(6 * WINDOW, 1'b1);
+    irq_logging = 1'b1;
+    irq_log_skip();
+    starts = frame_starts;
+    spi_write(ADDRESS_IRQ_ENABLE, 16'h2000);
+    expect_register(ADDRESS_IRQ_ENABLE, 16'h2000);
+    expect_frame_bits(2'b00, "before the first frame");
+    check_irq_step(1'b0, 0.0, "PILOT_FRAME enabled before the first frame");
+    program_channels();
+    set_control(16'h0003);
+    watch_frame(starts, "first frame", setting_edge);
+    expect_frame_bits(2'b01, "after the first frame");
+
+    case_name("clear of PILOT_FRAME, then the results and STATUS as firmware reads them");
+    measure_spi_delay();
+    expect_register(ADDRESS_PILOT_FLAGS, {14'h0000, last_frame_flags});
+    expect_register(ADDRESS_A_DIFFERENCE, last_frame_fields[63:48]);
+    expect_register(ADDRESS_A_DIFFERENCE + 7'd1, last_frame_fields[47:32]);
+    expect_register(ADDRESS_A_DIFFERENCE + 7'd2, last_frame_fields[31:16]);
+    expect_register(ADDRESS_A_DIFFERENCE + 7'd3, last_frame_fields[15:0]);
+    expect_frame_bits(2'b00, "after the results were read");
+    starts = frame_starts;
+    check_irq_step(1'b0, 0.0, "reads after the clear");
+
+    case_name("second frame sets PILOT_FRAME again, then each enable with PILOT_FRAME alone set");
+    watch_frame(starts, "second frame", setting_edge);
+    irq_write(ADDRESS_IRQ_ENABLE, 16'h4000, 1'b0, "PILOT_FRAME set, PILOT_MISSED enabled alone");
+    irq_write(ADDRESS_IRQ_ENABLE, 16'h6000, 1'b1, "PILOT_FRAME set, both enabled");
+    irq_write(ADDRESS_IRQ_ENABLE, 16'h0000, 1'b0, "PILOT_FRAME set, neither enabled");
+    irq_write(ADDRESS_IRQ_ENABLE, 16'h4000, 1'b0, "PILOT_FRAME set, PILOT_MISSED enabled alone again");
+    expect_frame_bits(2'b01, "after the second frame");
+
+    // From here afe_clk runs at two core cycles, in a phase away from core_clk edges, so that each
+    // window spans 8,192 core cycles and the next frame start can be predicted to the cycle.
+    case_name("afe_clk locked to core_clk");
+    do begin
+        @(posedge afe_clk);
+        clock_edge = $realtime + afe_duty * afe_period + (1.0 - afe_duty) * 2.0 * core_period;
+        phase = (clock_edge - core_edge_from(clock_edge) + core_period) / core_period;
+    end while (phase < 0.2 || phase > 0.4);
+    #(1.0);
+    afe_period = 2.0 * core_period;
+    starts = frame_starts;
+
+    case_name("third frame before the clear sets PILOT_MISSED, then each enable with both bits set");
+    watch_frame(starts, "third frame", setting_edge);
+    expect_frame_bits(2'b11, "after a frame with PILOT_FRAME still set");
+    irq_write(ADDRESS_IRQ_ENABLE, 16'h0000, 1'b0, "both set, neither enabled");
+    irq_write(ADDRESS_IRQ_ENABLE, 16'h2000, 1'b1, "both set, PILOT_FRAME enabled alone");
+    irq_write(ADDRESS_IRQ_ENABLE, 16'h6000, 1'b1, "both set, both enabled");
+    irq_write(ADDRESS_IRQ_ENABLE, 16'h4000, 1'b1, "both set, PILOT_MISSED enabled alone");
+    irq_write(ADDRESS_STATUS, 16'h4000, 1'b0, "PILOT_MISSED cleared, enabled alone");
+    expect_frame_bits(2'b01, "after PILOT_MISSED was cleared");
+
+    // afe_clk stays low for whole core cycles once, which moves the next frame start onto a servo_clk edge
+    case_name("clear of PILOT_FRAME written in the cycle in which a frame starts, on a servo_clk edge");
+    shift = last_frame_delay % 4;
+    @(posedge afe_clk);
+    #(1.0);
+    afe_low_extra = real'(shift) * core_period;
+    predicted = setting_edge + real'(WINDOW) * afe_period + real'(shift) * core_period;
+    starts = frame_starts;
+    spi_write_timed(ADDRESS_STATUS, 16'h2000, predicted - real'(spi_delay_cycles - 0.5) * core_period, clock_edge);
+    if (setting_edge >= 0.0 && (clock_edge + real'(spi_delay_cycles) * core_period > predicted + 0.01 ||
+                                clock_edge + real'(spi_delay_cycles) * core_period < predicted - 0.01)) begin
+        bench_error("bench: the clear was not placed on the predicted frame start");
+    end
+    watch_frame(starts, "frame that meets the clear", setting_edge);
+    if (setting_edge >= 0.0 && (setting_edge > predicted + 0.01 || setting_edge < predicted - 0.01)) begin
+        bench_error($sformatf("frame set its bits at %t, not at %t, a whole number of windows after the frame before", setting_edge, predicted));
+    end
+    expect_frame_bits(2'b11, "after a clear in the frame start's cycle");
+
+    case_name("soft reset of each channel keeps both bits and their enables");
+    irq_write(ADDRESS_IRQ_ENABLE, 16'h6000, 1'b1, "both set, both enabled");
+    set_control(16'h0007);
+    expect_frame_bits(2'b11, "in head A soft reset");
+    expect_register(ADDRESS_IRQ_ENABLE, 16'h6000);
+    set_control(16'h000b);
+    expect_frame_bits(2'b11, "in head B soft reset");
+    expect_register(ADDRESS_IRQ_ENABLE, 16'h6000);
+    set_control(16'h0003);
+    check_irq_step(1'b1, 0.0, "soft resets");
+
+    case_name("each enable with PILOT_MISSED alone set");
+    irq_write(ADDRESS_STATUS, 16'h2000, 1'b1, "PILOT_FRAME cleared, both enabled");
+    irq_write(ADDRESS_IRQ_ENABLE, 16'h2000, 1'b0, "PILOT_MISSED set, PILOT_FRAME enabled alone");
+    irq_write(ADDRESS_IRQ_ENABLE, 16'h4000, 1'b1, "PILOT_MISSED set, PILOT_MISSED enabled alone");
+    irq_write(ADDRESS_IRQ_ENABLE, 16'h0000, 1'b0, "PILOT_MISSED set, neither enabled");
+    irq_write(ADDRESS_IRQ_ENABLE, 16'h2000, 1'b0, "PILOT_MISSED set, PILOT_FRAME enabled alone again");
+    expect_frame_bits(2'b10, "after PILOT_FRAME was cleared");
+
+    // the next frame takes a servo_clk phase not met so far, where one is left
+    case_name("rst_n in mid-frame with both bits and both enables set");
+    target = 4;
+    for (int delay = 3; delay >= 1; delay--) begin
+        if (frame_delay_seen[delay] == 0) begin
+            target = delay;
+        end
+    end
+    shift = (last_frame_delay + 4 - target) % 4;
+    @(posedge afe_clk);
+    #(1.0);
+    afe_low_extra = real'(shift) * core_period;
+    predicted = setting_edge + real'(WINDOW) * afe_period + real'(shift) * core_period;
+    starts = frame_starts;
+    spi_write_timed(ADDRESS_IRQ_ENABLE, 16'h6000, predicted + real'(2.5 - spi_delay_cycles) * core_period, clock_edge);
+    watch_frame(starts, "fifth frame", setting_edge);
+    wait_until(frame_start_time + 30.0 * 4.0 * core_period);
+    if (servo_frame !== 1'b1 || irq !== 1'b1) begin
+        bench_error($sformatf("bench: rst_n was to fall in a frame with irq high: servo_frame %b irq %b", servo_frame, irq));
+    end
+    afe_period = 12.5;
+    apply_reset(200.0);
+    irq_log_skip();
+    expect_register(ADDRESS_STATUS, 16'h0007);
+    expect_register(ADDRESS_IRQ_ENABLE, 16'h0000);
+    check_irq_step(1'b0, 0.0, "after rst_n");
+
+    case_name("IRQ_ENABLE written in the first SPI frame after rst_n");
+    apply_reset(100.0);
+    push_idle(WINDOW + 100, 1'b1);
+    irq_log_skip();
+    starts = frame_starts;
+    spi_write(ADDRESS_IRQ_ENABLE, 16'h2000);
+    expect_register(ADDRESS_IRQ_ENABLE, 16'h2000);
+    expect_register(ADDRESS_STATUS, 16'h0007);
+    watch_frame(starts, "first frame after rst_n", setting_edge);
+    irq_write(ADDRESS_STATUS, 16'h2000, 1'b0, "PILOT_FRAME cleared");
+    expect_register(ADDRESS_STATUS, 16'h0007);
+    $display("NOTE frames with servo_frame delays of 1, 2, 3 and 4 core cycles: %0d %0d %0d %0d",
+             frame_delay_seen[1], frame_delay_seen[2], frame_delay_seen[3], frame_delay_seen[4]);
+    if (frame_delay_seen[1] == 0 || frame_delay_seen[2] == 0 || frame_delay_seen[3] == 0 || frame_delay_seen[4] == 0) begin
+        bench_error("bench: not every servo_clk phase was met by a frame start");
+    end
+endtask
diff -ruN a/tb/sample_driver.svh b/tb/sample_driver.svh
--- a/tb/sample_driver.svh	2026-12-22 03:49:48.000000000 +0000
+++ b/tb/sample_driver.svh	2026-12-22 06:43:37.709714057 +0000
@@ -23,6 +23,20 @@
 int          track_planned_first = -1;
 event        sample_captured;
 
+function automatic void restart_sample_driver();
+    tape.delete();
+    sample_index = -1;
+    counting = 1'b0;
+    next_pop_index = 0;
+    for (int i = 0; i < MAX_TRACKS; i++) begin
+        track_first[i] = -1;
+    end
+    filler_position = 0;
+    driven_window[0] = 10'h000;
+    driven_window[1] = 10'h000;
+    track_planned_first = -1;
+endfunction
+
 // two heads of the planned track, padded to one length, onto the end of the tape
 function automatic int push_track();
     int          track;
diff -ruN a/tb/servo_checker.svh b/tb/servo_checker.svh
--- a/tb/servo_checker.svh	2026-12-22 03:49:48.000000000 +0000
+++ b/tb/servo_checker.svh	2026-12-22 06:43:37.711103684 +0000
@@ -49,6 +49,31 @@
 logic [63:0] last_frame_fields = '0;
 logic        last_frame_seen = 1'b0;
 
+function automatic void restart_servo_checker();
+    for (int head = 0; head < 2; head++) begin
+        last_gate_low[head] = -1;
+        segment_start[head] = 0;
+        segment_alive[head] = 1'b0;
+        pilot_increment_model[head] = 16'h0000;
+    end
+    segment_id = 0;
+    switch_first = -1;
+    last_switch_sample = -100000;
+    windows.delete();
+    increment_change_time = -1.0e12;
+    frame_shift = '0;
+    frame_count = 0;
+    frame_rising = 1'b0;
+    frame_rise_time = 0.0;
+    frames_checked = 0;
+    frames_one_head = 0;
+    frames_valid = 0;
+    worst_servo_latency = 0.0;
+    last_frame_flags = 2'b00;
+    last_frame_fields = '0;
+    last_frame_seen = 1'b0;
+endfunction
+
 function automatic void build_pilot_tables();
     for (int q = 0; q < 64; q++) begin
         cosine_table[q] = $rtoi($floor(127.0 * $cos(6.283185307179586 * real'(q) / 64.0) + 0.5));
@@ -300,6 +325,11 @@
     drop_front_window();
 endfunction
 
+// a window has ended and its frame has not started yet
+function automatic logic frame_due();
+    return windows.size() > 0 && frame_count == 0 && !frame_rising && $realtime >= real'(windows[0].end_ps) / 1000.0;
+endfunction
+
 // servo link, sampled on the rising edge of servo_clk
 always @(posedge servo_frame) begin
     if (judging && rst_n) begin
diff -ruN a/tb/spi_host.svh b/tb/spi_host.svh
--- a/tb/spi_host.svh	2026-12-22 03:49:48.000000000 +0000
+++ b/tb/spi_host.svh	2026-12-22 06:43:37.711679554 +0000
@@ -13,6 +13,13 @@
 logic [31:0] request_received = '0;
 logic        request_pending = 1'b0;
 
+// only between tests, when no frame is in progress
+function automatic void restart_spi_host();
+    spi_free_time = 0.0;
+    reset_release_time = 0.0;
+    spi_frames = 0;
+endfunction
+
 // frames are run by one process, because the simulator copies a task into each of its callers
 task automatic spi_frame(input int length, input logic [31:0] command, input int clocks, output logic [31:0] received);
     request_length = length;
diff -ruN a/tb/test_mode.svh b/tb/test_mode.svh
--- a/tb/test_mode.svh	2026-12-22 03:49:48.000000000 +0000
+++ b/tb/test_mode.svh	2026-12-22 06:43:37.711963585 +0000
@@ -9,6 +9,13 @@
 int      capture_frames = 0;
 realtime capture_frame_rise = 0.0;
 
+function automatic void restart_test_mode();
+    capture_checking = 1'b0;
+    capture_bits.delete();
+    capture_frames = 0;
+    capture_frame_rise = 0.0;
+endfunction
+
 // the first and last 16 samples of the window sit at one extreme and the
 // samples around it near the other, so a window that starts s samples early
 // moves the sum of its samples by 63 s, and one that starts late by 47 s
diff -ruN a/tb/track_builder.svh b/tb/track_builder.svh
--- a/tb/track_builder.svh	2026-12-22 03:49:48.000000000 +0000
+++ b/tb/track_builder.svh	2026-12-22 06:43:37.709073709 +0000
@@ -69,6 +69,16 @@
     plan_decoy = 1'b0;
 endfunction
 
+function automatic void restart_track_builder();
+    plan_clear();
+    tracks_built = 0;
+    for (int head = 0; head < 2; head++) begin
+        build_bit[head].delete();
+        build_gate[head].delete();
+        build_comma[head].delete();
+    end
+endfunction
+
 function automatic void plan_block(input int head, input int address, input int fault = FAULT_NONE,
                                    input int fault_word = 0, input int fill = -1);
     block_plan_t entry;
diff -ruN a/tb/weaverbird_tb.sv b/tb/weaverbird_tb.sv
--- a/tb/weaverbird_tb.sv	2026-12-22 03:49:48.000000000 +0000
+++ b/tb/weaverbird_tb.sv	2026-12-22 06:49:09.021869197 +0000
@@ -64,7 +64,9 @@
     int     errors = 0;
     string  first_error = "";
     realtime watchdog_limit = 5.0e6;
+    realtime watchdog_deadline = 5.0e6;
     realtime afe_period = 12.5;
+    realtime afe_low_extra = 0.0;
     real     afe_duty = 0.5;
     longint  core_cycles = 0;
 
@@ -121,7 +123,8 @@
     initial begin : afe_clock
         #(1.3);
         forever begin
-            #(afe_period * (1.0 - afe_duty));
+            #(afe_period * (1.0 - afe_duty) + afe_low_extra);
+            afe_low_extra = 0.0;
             afe_clk = 1'b1;
             #(afe_period * afe_duty);
             afe_clk = 1'b0;
@@ -187,9 +190,20 @@
         end
     end
 
-    // BIST_FINISHED may be set in the same step as bist_done rises
+    // a frame start sets PILOT_FRAME, and PILOT_MISSED where PILOT_FRAME was still set
+    always @(posedge servo_frame) begin
+        if (judging && rst_n) begin
+            if (frame_flag_held()) begin
+                sticky_model[6] = 1'b1;
+            end
+            sticky_model[5] = 1'b1;
+        end
+    end
+
+    // BIST_FINISHED may be set in the same step as bist_done rises, and the frame bits a few cycles before servo_frame
     always @(posedge irq) begin
-        if (judging && rst_n && (sticky_model & irq_enable_model) == 5'b00000 && !(bist_running && irq_enable_model[4])) begin
+        if (judging && rst_n && (sticky_model & irq_enable_model) == 7'd0 && !(bist_running && irq_enable_model[4]) &&
+            !(frame_due() && (irq_enable_model[5] || (irq_enable_model[6] && frame_flag_held())))) begin
             bench_error("irq rose with no enabled sticky event");
         end
     end
@@ -221,8 +235,9 @@
         running_now[1] = 1'b0;
         bist_running = 1'b0;
         bist_refused = 1'b0;
-        sticky_model = 5'b00000;
-        irq_enable_model = 5'b00000;
+        sticky_model = 7'd0;
+        irq_enable_model = 7'd0;
+        frame_clear_time = -1.0e12;
         clear_chip_taps();
         pilot_increment_model[0] = 16'h0000;
         pilot_increment_model[1] = 16'h0000;
@@ -243,9 +258,13 @@
         set_control({14'h0000, enables});
     endtask
 
+    function automatic void print_summary();
+        $display("SUMMARY %s bytes %0d halves %0d frames %0d spi frames %0d errors %0d", test_name, bytes_received,
+                 halves_received, frames_checked, spi_frames, errors);
+    endfunction
+
     task automatic finish_run();
-        $display("SUMMARY bytes %0d halves %0d frames %0d spi frames %0d errors %0d", bytes_received, halves_received,
-                 frames_checked, spi_frames, errors);
+        print_summary();
         if (errors == 0) begin
             $display("BENCH PASS");
         end else begin
@@ -254,10 +273,67 @@
         $finish;
     endtask
 
+    `include "pilot_frame.svh"
     `include "runs.svh"
 
+    task automatic run_test(input string name);
+        case (name)
+            "workload": run_workload();
+            "bist": run_bist();
+            "resets": run_resets();
+            "head_switch": run_head_switch();
+            "disable": run_disable();
+            "spi": run_spi();
+            "parity": run_parity();
+            "ready": run_ready();
+            "scramble": run_scramble();
+            "equalizer": run_equalizer();
+            "test_mode": run_test_mode();
+            "bist_fault": run_bist_fault();
+            "pilot_frame": run_pilot_frame();
+            default: bench_error($sformatf("unknown test %s", name));
+        endcase
+    endtask
+
+    // A chained test starts as if the run began with it. rst_n falls, any head switch pulse still in flight
+    // ends, and every model and checker then returns to its start, so only the error count carries over.
+    task automatic restart_bench(input int next_seed);
+        rst_n = 1'b0;
+        judging = 1'b0;
+        tape.delete();
+        #(4.0 * afe_period);
+
+        restart_track_builder();
+        restart_sample_driver();
+        restart_channel();
+        restart_chip_model();
+        restart_servo_checker();
+        restart_byte_checker();
+        restart_spi_host();
+        restart_test_mode();
+        restart_pilot_frame();
+        afe_period = 12.5;
+        afe_low_extra = 0.0;
+        fmt_clk_last = 0.0;
+        servo_clk_last = 0.0;
+        fmt_clk_edges = 0;
+        servo_clk_edges = 0;
+        bist_done_time = 0.0;
+        afe_a_gate = 1'b0;
+        afe_b_gate = 1'b0;
+        afe_a_sample = 6'd0;
+        afe_b_sample = 6'd0;
+        head_switch = 1'b0;
+        test_mode = 1'b0;
+        scan_en = 1'b0;
+        seed = next_seed;
+        void'($urandom(seed));
+    endtask
+
     initial begin : main
-        real period;
+        real   period;
+        string next_test;
+        int    next_seed;
 
         $timeformat(-9, 3, " ns", 12);
         if ($value$plusargs("period_ns=%f", period)) begin
@@ -271,38 +347,34 @@
         #0;
         build_decode_tables();
         build_pilot_tables();
-        for (int head = 0; head < 2; head++) begin
-            tone_clock[head] = 0;
-            for (int k = 0; k < RESPONSE_LENGTH; k++) begin
-                symbol_history[head][k] = -1.0;
-            end
-        end
+        restart_channel();
         check_line_code();
-        $display("RUN %s seed %0d core period %0.3f ns afe_clk high %0.0f%%", test_name, seed, core_period, 100.0 * afe_duty);
 
+        // each test of a chained run gets the whole limit
         fork
             begin
-                #(watchdog_limit);
-                bench_error($sformatf("watchdog: run not finished after %0.1f ms", watchdog_limit / 1.0e6));
+                while ($realtime < watchdog_deadline) begin
+                    #(watchdog_deadline - $realtime);
+                end
+                bench_error($sformatf("watchdog: %s not finished after %0.1f ms", test_name, watchdog_limit / 1.0e6));
                 finish_run();
             end
         join_none
 
-        case (test_name)
-            "workload": run_workload();
-            "bist": run_bist();
-            "resets": run_resets();
-            "head_switch": run_head_switch();
-            "disable": run_disable();
-            "spi": run_spi();
-            "parity": run_parity();
-            "ready": run_ready();
-            "scramble": run_scramble();
-            "equalizer": run_equalizer();
-            "test_mode": run_test_mode();
-            "bist_fault": run_bist_fault();
-            default: bench_error($sformatf("unknown test %s", test_name));
-        endcase
+        watchdog_deadline = $realtime + watchdog_limit;
+        $display("RUN %s seed %0d core period %0.3f ns afe_clk high %0.0f%%", test_name, seed, core_period, 100.0 * afe_duty);
+        run_test(test_name);
+
+        if ($value$plusargs("then=%s", next_test)) begin
+            print_summary();
+            next_seed = seed + 1;
+            void'($value$plusargs("then_seed=%d", next_seed));
+            restart_bench(next_seed);
+            test_name = next_test;
+            watchdog_deadline = $realtime + watchdog_limit;
+            $display("RUN %s seed %0d, chained at %0.3f us", test_name, seed, $realtime / 1000.0);
+            run_test(test_name);
+        end
         finish_run();
     end
 
