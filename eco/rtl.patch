diff -ru a/rtl/control.v b/rtl/control.v
--- a/rtl/control.v
+++ b/rtl/control.v
@@ -35,6 +35,7 @@
 
     // resampler
     input             line_start,
+    input             line_cut,
     input             resampler_busy,
 
     // flush points and line parameters
@@ -95,6 +96,7 @@
     localparam [9:0] INDEX_IRQ_STATUS       = 10'h00C;
     localparam [9:0] INDEX_IRQ_ENABLE       = 10'h00D;
     localparam [9:0] INDEX_SHARPNESS        = 10'h00E;
+    localparam [9:0] INDEX_CUT_COUNT        = 10'h00F;
 
     localparam [31:0] ID_VALUE = 32'h4F430001;
 
@@ -119,8 +121,9 @@
     reg [31:0] line_count;
     reg [31:0] overrun_count;
     reg [31:0] drop_count;
-    reg  [2:0] irq_status;
-    reg  [2:0] irq_enable;
+    reg [31:0] cut_count;
+    reg  [3:0] irq_status;
+    reg  [3:0] irq_enable;
 
     reg  [1:0] line_number;
     reg        line_parameters_due;
@@ -234,7 +237,7 @@
             capture_span <= 12'h600;
             estimator_dither <= 8'd0;
             estimator_step <= 8'd0;
-            irq_enable <= 3'd0;
+            irq_enable <= 4'd0;
         end else begin
             if (write_control)
                 estimator_enable <= request_write_data[1];
@@ -247,7 +250,7 @@
             if (write_step)
                 estimator_step <= request_write_data[7:0];
             if (write_irq_enable)
-                irq_enable <= request_write_data[2:0];
+                irq_enable <= request_write_data[3:0];
         end
     end
 
@@ -363,6 +366,7 @@
             line_count <= 32'd0;
             overrun_count <= 32'd0;
             drop_count <= 32'd0;
+            cut_count <= 32'd0;
         end else begin
             if (line_accepted)
                 line_count <= line_count + 32'd1;
@@ -370,16 +374,18 @@
                 overrun_count <= overrun_count + 32'd1;
             if (position_dropped)
                 drop_count <= drop_count + 32'd1;
+            if (line_cut)
+                cut_count <= cut_count + 32'd1;
         end
     end
 
     // Collect interrupts, an event wins over its clear
-    wire [2:0] irq_events = {position_dropped, overrun_event, position_sent};
-    wire [2:0] irq_clear = write_irq_status ? request_write_data[2:0] : 3'b000;
+    wire [3:0] irq_events = {line_cut, position_dropped, overrun_event, position_sent};
+    wire [3:0] irq_clear = write_irq_status ? request_write_data[3:0] : 4'b0000;
 
     always @(posedge core_clk or negedge core_reset_n) begin
         if (!core_reset_n) begin
-            irq_status <= 3'd0;
+            irq_status <= 4'd0;
             irq_level <= 1'b0;
         end else begin
             irq_status <= (irq_status & ~irq_clear) | irq_events;
@@ -407,9 +413,10 @@
             INDEX_LINE_COUNT:       register_data = line_count;
             INDEX_OVERRUN_COUNT:    register_data = overrun_count;
             INDEX_DROP_COUNT:       register_data = drop_count;
-            INDEX_IRQ_STATUS:       register_data = {29'd0, irq_status};
-            INDEX_IRQ_ENABLE:       register_data = {29'd0, irq_enable};
+            INDEX_IRQ_STATUS:       register_data = {28'd0, irq_status};
+            INDEX_IRQ_ENABLE:       register_data = {28'd0, irq_enable};
             INDEX_SHARPNESS:        register_data = sharpness[40:9];
+            INDEX_CUT_COUNT:        register_data = cut_count;
             default:                register_missing = 1'b1;
         endcase
     end
diff -ru a/rtl/oct_processor.v b/rtl/oct_processor.v
--- a/rtl/oct_processor.v
+++ b/rtl/oct_processor.v
@@ -95,6 +95,7 @@
 
     // Resampler points
     wire        line_start;
+    wire        line_cut_event;
     wire        resampler_busy;
     wire        point_valid;
     wire [15:0] point_data;
@@ -196,6 +197,7 @@
         .fifo_pop           (fifo_pop),
         .capture_reset_seen (capture_reset_seen),
         .line_start         (line_start),
+        .line_cut_event     (line_cut_event),
         .busy               (resampler_busy),
         .point_valid        (point_valid),
         .point_data         (point_data),
@@ -332,6 +334,7 @@
         .fifo_pop                   (fifo_pop),
         .fifo_discard               (fifo_discard),
         .line_start                 (line_start),
+        .line_cut                   (line_cut_event),
         .resampler_busy             (resampler_busy),
         .flush_point_valid          (flush_point_valid),
         .flush_point_first          (flush_point_first),
diff -ru a/rtl/resampler.v b/rtl/resampler.v
--- a/rtl/resampler.v
+++ b/rtl/resampler.v
@@ -11,6 +11,7 @@
     output        fifo_pop,
     input         capture_reset_seen,
     output        line_start,
+    output        line_cut_event,
     output        busy,
     output        point_valid,
     output [15:0] point_data,
@@ -134,6 +135,42 @@
         end
     end
 
+    // Tell a reset cut of the held start from its overrun. The held start
+    // word's gap flag and a dig_rst_n both set next_gap, so next_cut records
+    // that the reset came while next_gap was still clear.
+    reg        next_cut;
+
+    always @(posedge clock or negedge reset_n) begin
+        if (!reset_n) begin
+            next_cut <= 1'b0;
+        end else if (start_now) begin
+            next_cut <= 1'b0;
+        end else if (capture_reset_seen & next_pending & !next_gap) begin
+            next_cut <= 1'b1;
+        end
+    end
+
+    // Report each line that a sweep start or a dig_rst_n makes filler, once.
+    // A running line is cut while a start is held only by that start or by a
+    // reset, because an overrun cuts it only with no start held. With no start
+    // held, only a reset counts. A line that starts as filler counts when a
+    // reset reached its start word before any gap word did. An overrun and a
+    // reset never meet in one cycle: the capture buffer is empty when its read
+    // side leaves reset.
+    wire cut_counted = cut_now & (next_pending | capture_reset_seen);
+    wire start_counted = start_now & (next_cut | (capture_reset_seen & !next_gap));
+    reg  line_cut_pulse;
+
+    always @(posedge clock or negedge reset_n) begin
+        if (!reset_n) begin
+            line_cut_pulse <= 1'b0;
+        end else begin
+            line_cut_pulse <= cut_counted | start_counted;
+        end
+    end
+
+    assign line_cut_event = line_cut_pulse & clock_enable;
+
     // Hold the start of the next sweep
     always @(posedge clock or negedge reset_n) begin
         if (!reset_n) begin
