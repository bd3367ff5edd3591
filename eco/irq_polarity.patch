--- a/design.json
+++ b/design.json
@@ -66,7 +66,7 @@
       "+test=parity +seed=7 +then=ready +then_seed=8",
       "+test=scramble +seed=9 +afe_duty=0.35",
       "+test=equalizer +seed=10",
-      "+test=test_mode +seed=11",
+      "+test=test_mode +seed=11 +then=irq_polarity +then_seed=14",
       "+test=bist_fault +seed=12 +macro_fault0=u_core.u_buffer_a.u_track_2.u_macro:bridge:5a:17 +macro_fault1=u_core.u_buffer_b.u_table.u_macro:stuck1:c3:6 +macro_fault2=u_core.u_buffer_a.u_track_3.u_macro:stuck0:91:30",
       "+test=pilot_frame +seed=13"
     ],
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -98,7 +98,7 @@
      - north
      - out
      - sg13g2_IOPadOut16mA
-     - interrupt, active high, level
+     - interrupt, level, active high (active low with IRQ_LOW set)
    * - ``head_switch``
      - south
      - in
@@ -383,7 +383,8 @@
      - RW
      - 0
      - bit 0 A_ENABLE, bit 1 B_ENABLE, bit 2 A_SOFT_RESET, bit 3
-       B_SOFT_RESET, bit 8 BIST_START (write 1 to start, reads 0)
+       B_SOFT_RESET, bit 4 IRQ_LOW, bit 8 BIST_START (write 1 to start,
+       reads 0)
    * - 0x02
      - STATUS
      - R, W1C
@@ -461,8 +462,26 @@
 four core cycles, tap by tap, so the outputs around the change mix old and
 new taps.
 
-``irq`` is high while any of STATUS bits 14:8 is set together with its
-enable in IRQ_ENABLE. It follows them one core cycle later.
+``irq`` is asserted while any of STATUS bits 14:8 is set together with its
+enable in IRQ_ENABLE. It follows them one core cycle later. With IRQ_LOW
+clear, asserted means high. With IRQ_LOW set, ``irq`` is active low: the pin
+drives the inverse of the interrupt. The pin is a register, so it never
+glitches, and it follows a write of IRQ_LOW one core cycle after IRQ_LOW
+loads.
+
+``rst_n`` clears IRQ_LOW and the ``irq`` register as soon as it is asserted,
+so the pin is low from the assertion of ``rst_n`` until firmware sets
+IRQ_LOW. A board with an active-low interrupt line sees the line asserted
+during that time and must ignore it until IRQ_LOW is set. A channel's soft
+reset leaves IRQ_LOW unchanged.
+
+``irq`` is a push-pull output in both polarities. It cannot share a wired
+active-low line with open-drain sources, because it drives the line high
+while no interrupt is pending, so an active-low board gives it a line of its
+own.
+
+IRQ_LOW was added in release 2.1. A release 2.0 part reads the bit as 0 and
+ignores writes to it.
 
 A_DIFFERENCE to PILOT_FLAGS change together when a frame starts on the servo
 link, and hold until the next frame starts. PILOT_FRAME is set on the
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -195,11 +195,24 @@
         end
     end
 
+    // interrupt polarity
+    // irq_low stays on the ungated clock with its own hold multiplexer, so
+    // that it needs no clock that the layout does not already give a spare.
+    logic irq_low;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            irq_low <= 1'b0;
+        end else begin
+            irq_low <= write_control ? request_data[4] : irq_low;
+        end
+    end
+
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             irq <= 1'b0;
         end else begin
-            irq <= |(sticky & irq_enable);
+            irq <= (|(sticky & irq_enable)) ^ irq_low;
         end
     end
 
@@ -381,7 +394,7 @@
         end else begin
             case (request_address)
                 ID:            read_value = 16'h5752;
-                CONTROL:       read_value = {12'd0, b_soft_reset, a_soft_reset, b_enable, a_enable};
+                CONTROL:       read_value = {11'd0, irq_low, b_soft_reset, a_soft_reset, b_enable, a_enable};
                 STATUS:        read_value = {1'b0, sticky, 2'd0, bist_fail, bist_done, bist_busy,
                                              streamer_idle, b_idle, a_idle};
                 IRQ_ENABLE:    read_value = {1'b0, irq_enable, 8'd0};
--- a/tb/chip_model.svh
+++ b/tb/chip_model.svh
@@ -49,6 +49,8 @@
 realtime last_stop_time = -1.0e12;
 logic    allow_close_control = 1'b0;
 logic [3:0]  control_model = 4'h0;
+logic        irq_low_model = 1'b0;
+realtime     irq_low_change_time = -1.0e12;
 logic        running_now [2] = '{1'b0, 1'b0};
 logic        bist_running = 1'b0;
 logic        bist_refused = 1'b0;
@@ -87,6 +89,8 @@
     last_stop_time = -1.0e12;
     allow_close_control = 1'b0;
     control_model = 4'h0;
+    irq_low_model = 1'b0;
+    irq_low_change_time = -1.0e12;
     bist_running = 1'b0;
     bist_refused = 1'b0;
     bist_start_time = 0.0;
@@ -136,6 +140,10 @@
         end
     end
     control_model = {data[3:2], enables};
+    if (data[4] != irq_low_model) begin
+        irq_low_change_time = moment;
+    end
+    irq_low_model = data[4];
     set_running(0, enables[0] && !data[2], moment);
     set_running(1, enables[1] && !data[3], moment);
     for (int head = 0; head < 2; head++) begin
@@ -177,6 +185,11 @@
     endcase
 endfunction
 
+// irq follows a write of IRQ_LOW some cycles after its 24th bit, so an edge close behind one may still be of the old polarity
+function automatic logic irq_polarity_settled();
+    return $realtime - irq_low_change_time > RUN_MARGIN_CYCLES * core_period;
+endfunction
+
 // a clear of PILOT_FRAME acts some cycles after its 24th bit, so a frame start close behind it may still set PILOT_MISSED
 function automatic logic frame_flag_held();
     return sticky_model[5] || $realtime - frame_clear_time < RUN_MARGIN_CYCLES * core_period;
--- a/tb/irq_polarity.svh
+++ b/tb/irq_polarity.svh
@@ -0,0 +1,192 @@
+localparam logic [15:0] CONTROL_IRQ_LOW = 16'h0010;
+
+function automatic logic [15:0] with_polarity(input logic [15:0] control, input logic low);
+    return low ? (control | CONTROL_IRQ_LOW) : (control & ~CONTROL_IRQ_LOW);
+endfunction
+
+// frame bits set a few cycles ahead of servo_frame, with neither enabled
+task automatic wait_frame_start(input string what);
+    int starts;
+    int limit;
+
+    starts = frame_starts;
+    limit = sample_index + 2 * WINDOW;
+    while (frame_starts == starts && sample_index < limit) begin
+        @(sample_captured);
+    end
+    if (frame_starts == starts) begin
+        bench_error($sformatf("%s: no servo frame", what));
+    end
+    wait_time(100.0);
+    check_irq_step(irq_expected, 0.0, what);
+endtask
+
+// one sticky bit enabled under one polarity, IRQ_LOW flipped while it is pending, then cleared under the other
+task automatic sticky_polarity(input int bit_index, input logic low, input logic [15:0] control, input string name);
+    logic [15:0] mask;
+    int          starts;
+
+    case_name($sformatf("%s with its enable, IRQ_LOW %b, then %b while pending, cleared with IRQ_LOW %b", name, low, !low, !low));
+    mask = 16'h0001 << bit_index;
+    starts = frame_starts;
+    if (!sticky_model[bit_index - STATUS_A_OVERFLOW]) begin
+        bench_error($sformatf("bench: %s is not set ahead of its case", name));
+    end
+    irq_write(ADDRESS_CONTROL, with_polarity(control, low), low, $sformatf("IRQ_LOW %b ahead of %s", low, name));
+    expect_status_bit(bit_index, 1'b1, name);
+
+    irq_write(ADDRESS_IRQ_ENABLE, mask, !low, $sformatf("%s enabled with IRQ_LOW %b", name, low));
+    irq_write(ADDRESS_CONTROL, with_polarity(control, !low), low, $sformatf("IRQ_LOW written %b with %s pending", !low, name));
+    expect_register(ADDRESS_CONTROL, with_polarity(control, !low));
+    irq_write(ADDRESS_STATUS, mask, !low, $sformatf("%s cleared with IRQ_LOW %b", name, !low));
+    expect_status_bit(bit_index, 1'b0, $sformatf("%s after its clear", name));
+    irq_write(ADDRESS_IRQ_ENABLE, 16'h0000, !low, $sformatf("enable of %s cleared", name));
+
+    if (bit_index >= STATUS_PILOT_FRAME && frame_starts != starts) begin
+        bench_error($sformatf("bench: a servo frame started during the case of %s", name));
+    end
+endtask
+
+task automatic empty_track(output int track);
+    plan_clear();
+    plan_length = SHORT_TRACK;
+    next_track(track);
+endtask
+
+task automatic run_irq_polarity();
+    int          track;
+    logic [15:0] patterns [9] = '{16'h0001, 16'h0002, 16'h0004, 16'h0008, 16'h0010, 16'h001f, 16'hfee0, 16'hffff, 16'h0000};
+    logic [15:0] soft_reset;
+
+    case_name("irq and CONTROL after rst_n");
+    apply_reset(100.0);
+    irq_logging = 1'b1;
+    irq_log_skip();
+    expect_register(ADDRESS_CONTROL, 16'h0000);
+    check_irq_step(1'b0, 0.0, "after rst_n");
+
+    case_name("core cycle in which a write loads, from a clear of BIST_REFUSED");
+    spi_write(ADDRESS_IRQ_ENABLE, 16'h0400);
+    set_control(16'h0101);
+    set_control(16'h0000);
+    if (!sticky_model[STATUS_BIST_REFUSED - STATUS_A_OVERFLOW]) begin
+        bench_error("bench: the start was expected to be refused");
+    end
+    check_irq_step(1'b1, -1.0, "BIST_REFUSED set with its enable");
+    measure_spi_delay(STATUS_BIST_REFUSED);
+    irq_write(ADDRESS_IRQ_ENABLE, 16'h0000, 1'b0, "enable of BIST_REFUSED cleared");
+
+    case_name("IRQ_LOW with nothing pending");
+    irq_write(ADDRESS_CONTROL, CONTROL_IRQ_LOW, 1'b1, "IRQ_LOW set");
+    expect_register(ADDRESS_CONTROL, CONTROL_IRQ_LOW);
+    irq_write(ADDRESS_CONTROL, 16'h0000, 1'b0, "IRQ_LOW cleared");
+    expect_register(ADDRESS_CONTROL, 16'h0000);
+
+    case_name("each CONTROL bit written and read back, BIST_START and reserved bits read 0");
+    foreach (patterns[i]) begin
+        irq_write(ADDRESS_CONTROL, patterns[i], patterns[i][4], $sformatf("CONTROL written %h", patterns[i]));
+        expect_register(ADDRESS_CONTROL, patterns[i] & 16'h001f);
+    end
+
+    case_name("soft reset of each channel keeps IRQ_LOW, with and without an interrupt pending");
+    if (!sticky_model[STATUS_BIST_REFUSED - STATUS_A_OVERFLOW]) begin
+        bench_error("bench: BIST_REFUSED was expected to be set");
+    end
+    irq_write(ADDRESS_CONTROL, 16'h0013, 1'b1, "both channels enabled with IRQ_LOW");
+    for (int pending = 0; pending < 2; pending++) begin
+        if (pending == 1) begin
+            irq_write(ADDRESS_IRQ_ENABLE, 16'h0400, 1'b0, "BIST_REFUSED enabled with IRQ_LOW set");
+        end
+        for (int head = 0; head < 2; head++) begin
+            soft_reset = 16'h0004 << head;
+            irq_write(ADDRESS_CONTROL, 16'h0013 | soft_reset, pending == 0, $sformatf("soft reset of head %0d, IRQ_LOW set", head));
+            expect_register(ADDRESS_CONTROL, 16'h0013 | soft_reset);
+            irq_write(ADDRESS_CONTROL, 16'h0013, pending == 0, $sformatf("soft reset of head %0d released", head));
+            expect_register(ADDRESS_CONTROL, 16'h0013);
+        end
+    end
+    irq_write(ADDRESS_IRQ_ENABLE, 16'h0000, 1'b1, "enable of BIST_REFUSED cleared with IRQ_LOW set");
+    irq_write(ADDRESS_CONTROL, 16'h0000, 1'b0, "channels disabled, IRQ_LOW cleared");
+
+    sticky_polarity(STATUS_BIST_REFUSED, 1'b0, 16'h0000, "BIST_REFUSED");
+    irq_write(ADDRESS_CONTROL, 16'h0111, 1'b1, "start with head A enabled, refused");
+    irq_write(ADDRESS_CONTROL, 16'h0010, 1'b1, "head A disabled");
+    sticky_polarity(STATUS_BIST_REFUSED, 1'b1, 16'h0000, "BIST_REFUSED");
+
+    // a self-test sets ENABLE_REFUSED and BIST_FINISHED, and each is checked once in each polarity
+    for (int run = 0; run < 2; run++) begin
+        case_name($sformatf("self-test %0d with IRQ_LOW %b, enables written while it runs", run + 1, run[0]));
+        wait_time(2100.0);
+        irq_write(ADDRESS_CONTROL, with_polarity(16'h0100, run[0]), run[0], "self-test started");
+        if (!bist_running) begin
+            bench_error("bench: the start was expected to be accepted");
+        end
+        irq_write(ADDRESS_CONTROL, with_polarity(16'h0003, run[0]), run[0], "enables written during the self-test");
+        expect_register(ADDRESS_CONTROL, with_polarity(16'h0000, run[0]));
+        wait_bist_done(150000.0);
+        wait_time(100.0);
+        check_irq_step(run[0], 0.0, "self-test finished, nothing enabled");
+        sticky_polarity(STATUS_ENABLE_REFUSED, run[0], 16'h0000, "ENABLE_REFUSED");
+        sticky_polarity(STATUS_BIST_FINISHED, !run[0], 16'h0000, "BIST_FINISHED");
+    end
+
+    // a frame sets PILOT_FRAME, and PILOT_MISSED when PILOT_FRAME is still set; each case fits between two frames
+    wait_frame_start("frame ahead of PILOT_FRAME");
+    sticky_polarity(STATUS_PILOT_FRAME, 1'b0, 16'h0000, "PILOT_FRAME");
+    irq_write(ADDRESS_STATUS, 16'h4000, 1'b1, "PILOT_MISSED cleared, not enabled");
+    wait_frame_start("frame that sets PILOT_FRAME alone");
+    wait_frame_start("frame that sets PILOT_MISSED");
+    sticky_polarity(STATUS_PILOT_MISSED, 1'b1, 16'h0000, "PILOT_MISSED");
+    wait_frame_start("frame ahead of PILOT_FRAME again");
+    sticky_polarity(STATUS_PILOT_FRAME, 1'b1, 16'h0000, "PILOT_FRAME");
+    wait_frame_start("frame ahead of PILOT_MISSED again");
+    sticky_polarity(STATUS_PILOT_MISSED, 1'b0, 16'h0000, "PILOT_MISSED");
+
+    // fmt_ready low holds both halves of each head in the streamer, so every head switch from the third on overflows
+    case_name("overflow of both heads with fmt_ready low");
+    program_channels();
+    irq_write(ADDRESS_CONTROL, 16'h0013, 1'b1, "both channels enabled with IRQ_LOW");
+    ready_mode = READY_LOW;
+    for (int n = 0; n < 3; n++) begin
+        empty_track(track);
+    end
+    if (!overflow_seen[0] || !overflow_seen[1]) begin
+        bench_error("bench: an overflow was expected on both heads");
+    end
+    wait_time(3100.0);
+    check_irq_step(1'b1, 0.0, "overflow, not enabled");
+    sticky_polarity(STATUS_A_OVERFLOW, 1'b1, 16'h0003, "A_OVERFLOW");
+    sticky_polarity(STATUS_B_OVERFLOW, 1'b0, 16'h0003, "B_OVERFLOW");
+    empty_track(track);
+    wait_time(3100.0);
+    check_irq_step(1'b1, 0.0, "second overflow, not enabled");
+    sticky_polarity(STATUS_A_OVERFLOW, 1'b0, 16'h0003, "A_OVERFLOW");
+    sticky_polarity(STATUS_B_OVERFLOW, 1'b1, 16'h0003, "B_OVERFLOW");
+
+    case_name("rst_n in mid-traffic with IRQ_LOW set and irq high");
+    ready_mode = READY_HIGH;
+    wait_bus_idle(300000.0);
+    irq_write(ADDRESS_CONTROL, 16'h0013, 1'b1, "IRQ_LOW set ahead of rst_n");
+    short_track(0, 11, track);
+    short_track(0, 11, track);
+    wait_track_sample(track, WINDOW + 40);
+    if (owed_track.size() == 0 || byte_position == 0 || frame_count == 0) begin
+        bench_error("bench: the reset missed the traffic");
+    end
+    if (irq !== 1'b1) begin
+        bench_error("bench: rst_n was to fall with irq high");
+    end
+    apply_reset(200.0);
+    irq_log_skip();
+    expect_register(ADDRESS_CONTROL, 16'h0000);
+    expect_register(ADDRESS_STATUS, 16'h0007);
+    check_irq_step(1'b0, 0.0, "from rst_n to the reads after it");
+
+    case_name("IRQ_LOW written in the first SPI frame after rst_n");
+    irq_write(ADDRESS_CONTROL, CONTROL_IRQ_LOW, 1'b1, "IRQ_LOW set ahead of rst_n");
+    apply_reset(100.0);
+    irq_log_skip();
+    irq_write(ADDRESS_CONTROL, CONTROL_IRQ_LOW, 1'b1, "IRQ_LOW set in the first frame");
+    expect_register(ADDRESS_CONTROL, CONTROL_IRQ_LOW);
+    irq_write(ADDRESS_CONTROL, 16'h0000, 1'b0, "IRQ_LOW cleared");
+endtask
--- a/tb/pilot_frame.svh
+++ b/tb/pilot_frame.svh
@@ -72,7 +72,7 @@
     irq_expected = irq;
 endfunction
 
-// irq edges since the last step
+// irq edges since the last step; a negative moment takes a change at any core_clk edge
 function automatic void check_irq_step(input logic level, input realtime moment, input string what);
     int count;
 
@@ -84,8 +84,11 @@
     if (level != irq_expected) begin
         if (count != 1) begin
             bench_error($sformatf("%s: %0d irq edges where one to %b was expected", what, count, level));
-        end else if (irq_edge_value[irq_cursor] !== level || irq_edge_time[irq_cursor] < moment - 0.01 ||
-                     irq_edge_time[irq_cursor] > moment + 0.01) begin
+        end else if (moment < 0.0 && (irq_edge_value[irq_cursor] !== level || !on_core_edge(irq_edge_time[irq_cursor]))) begin
+            bench_error($sformatf("%s: irq went to %b at %t, off a core_clk rising edge or not to %b", what,
+                                  irq_edge_value[irq_cursor], irq_edge_time[irq_cursor], level));
+        end else if (moment >= 0.0 && (irq_edge_value[irq_cursor] !== level || irq_edge_time[irq_cursor] < moment - 0.01 ||
+                                       irq_edge_time[irq_cursor] > moment + 0.01)) begin
             bench_error($sformatf("%s: irq went to %b at %t, expected %b at %t", what, irq_edge_value[irq_cursor],
                                   irq_edge_time[irq_cursor], level, moment));
         end
@@ -128,15 +131,16 @@
     check_irq_step(level, moment, what);
 endtask
 
-// first clear of PILOT_FRAME, with only its enable set
-task automatic measure_spi_delay();
+// first clear of a sticky bit, PILOT_FRAME unless named, with only its enable set and IRQ_LOW clear
+task automatic measure_spi_delay(input int bit_index = STATUS_PILOT_FRAME);
     realtime clock_edge;
     realtime fall;
 
-    spi_write_timed(ADDRESS_STATUS, 16'h2000, 0.0, clock_edge);
+    spi_write_timed(ADDRESS_STATUS, 16'h0001 << bit_index, 0.0, clock_edge);
     #(40.0 * core_period);
     if (irq_edge_time.size() - irq_cursor != 1 || irq_edge_value[irq_cursor] !== 1'b0) begin
-        bench_error($sformatf("clear of PILOT_FRAME: %0d irq edges where one fall was expected", irq_edge_time.size() - irq_cursor));
+        bench_error($sformatf("clear of STATUS bit %0d: %0d irq edges where one fall was expected", bit_index,
+                              irq_edge_time.size() - irq_cursor));
         spi_delay_cycles = 3;
     end else begin
         fall = irq_edge_time[irq_cursor];
@@ -153,7 +157,7 @@
     irq_cursor = irq_edge_time.size();
     irq_expected = 1'b0;
     if (irq !== 1'b0) begin
-        bench_error("irq high after PILOT_FRAME, its only enabled bit, was cleared");
+        bench_error($sformatf("irq high after STATUS bit %0d, its only enabled bit, was cleared", bit_index));
     end
 endtask
 
--- a/tb/runs.svh
+++ b/tb/runs.svh
@@ -443,7 +443,7 @@
 
     case_name("reserved bits and unlisted addresses");
     spi_write(ADDRESS_CONTROL, 16'h00f0);
-    expect_register(ADDRESS_CONTROL, 16'h0000);
+    expect_register(ADDRESS_CONTROL, 16'h0010);
     spi_write(ADDRESS_IRQ_ENABLE, 16'hffff);
     expect_register(ADDRESS_IRQ_ENABLE, 16'h7f00);
     spi_write(ADDRESS_IRQ_ENABLE, 16'h0000);
--- a/tb/weaverbird_tb.sv
+++ b/tb/weaverbird_tb.sv
@@ -200,11 +200,22 @@
         end
     end
 
+    // the asynchronous reset reaches irq through the pad and the reset tree
+    realtime reset_fell_time = 0.0;
+
+    always @(negedge rst_n) begin
+        reset_fell_time = $realtime;
+    end
+
     // BIST_FINISHED may be set in the same step as bist_done rises, and the frame bits a few cycles before servo_frame
-    always @(posedge irq) begin
-        if (judging && rst_n && (sticky_model & irq_enable_model) == 7'd0 && !(bist_running && irq_enable_model[4]) &&
+    always @(irq) begin
+        if (judging && rst_n && irq === !irq_low_model && irq_polarity_settled() && (sticky_model & irq_enable_model) == 7'd0 &&
+            !(bist_running && irq_enable_model[4]) &&
             !(frame_due() && (irq_enable_model[5] || (irq_enable_model[6] && frame_flag_held())))) begin
-            bench_error("irq rose with no enabled sticky event");
+            bench_error($sformatf("irq went to %b, asserted with IRQ_LOW %b, with no enabled sticky event", irq, irq_low_model));
+        end
+        if (judging && !rst_n && $realtime >= reset_fell_time + 1.0 && irq !== 1'b0) begin
+            bench_error($sformatf("irq went to %b while rst_n is low", irq));
         end
     end
 
@@ -231,6 +242,8 @@
         end
         current_track = -1;
         control_model = 4'h0;
+        irq_low_model = 1'b0;
+        irq_low_change_time = -1.0e12;
         running_now[0] = 1'b0;
         running_now[1] = 1'b0;
         bist_running = 1'b0;
@@ -275,6 +288,7 @@
 
     `include "pilot_frame.svh"
     `include "runs.svh"
+    `include "irq_polarity.svh"
 
     task automatic run_test(input string name);
         case (name)
@@ -291,6 +305,7 @@
             "test_mode": run_test_mode();
             "bist_fault": run_bist_fault();
             "pilot_frame": run_pilot_frame();
+            "irq_polarity": run_irq_polarity();
             default: bench_error($sformatf("unknown test %s", name));
         endcase
     endtask
