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
