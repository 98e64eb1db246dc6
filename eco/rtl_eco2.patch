diff -ru a/rtl/control.v b/rtl/control.v
--- a/rtl/control.v
+++ b/rtl/control.v
@@ -98,7 +98,7 @@
     localparam [9:0] INDEX_SHARPNESS        = 10'h00E;
     localparam [9:0] INDEX_CUT_COUNT        = 10'h00F;
 
-    localparam [31:0] ID_VALUE = 32'h4F430001;
+    localparam [31:0] ID_VALUE = 32'h4F430002;
 
     // The dispersion pipeline still moves points for a while after the
     // last input, so the FFT region stays open this many cycles longer.
@@ -123,7 +123,8 @@
     reg [31:0] drop_count;
     reg [31:0] cut_count;
     reg  [3:0] irq_status;
-    reg  [3:0] irq_enable;
+    reg  [4:0] irq_enable;
+    reg        irq_stopped;
 
     reg  [1:0] line_number;
     reg        line_parameters_due;
@@ -189,8 +190,13 @@
             flush_count <= 11'd0;
             capture_arm <= 1'b0;
             acquisition_start <= 1'b0;
+            irq_stopped <= 1'b0;
         end else begin
             acquisition_start <= start_run;
+            // IRQ_STATUS bit 4 is cleared by its write, and set below when the
+            // flush ends, which wins over a clear in the same cycle
+            if (write_irq_status && request_write_data[4])
+                irq_stopped <= 1'b0;
             case (state)
                 STATE_IDLE: begin
                     if (start_run) begin
@@ -217,8 +223,10 @@
                 default: begin
                     if (!settled)
                         flush_count <= flush_count + 11'd1;
-                    else if (drained)
+                    else if (drained) begin
                         state <= STATE_IDLE;
+                        irq_stopped <= 1'b1;
+                    end
                 end
             endcase
         end
@@ -237,7 +245,7 @@
             capture_span <= 12'h600;
             estimator_dither <= 8'd0;
             estimator_step <= 8'd0;
-            irq_enable <= 4'd0;
+            irq_enable <= 5'd0;
         end else begin
             if (write_control)
                 estimator_enable <= request_write_data[1];
@@ -250,7 +258,7 @@
             if (write_step)
                 estimator_step <= request_write_data[7:0];
             if (write_irq_enable)
-                irq_enable <= request_write_data[3:0];
+                irq_enable <= request_write_data[4:0];
         end
     end
 
@@ -389,7 +397,7 @@
             irq_level <= 1'b0;
         end else begin
             irq_status <= (irq_status & ~irq_clear) | irq_events;
-            irq_level <= |(irq_status & irq_enable);
+            irq_level <= |(irq_status & irq_enable[3:0]) || (irq_stopped && irq_enable[4]);
         end
     end
 
@@ -413,8 +421,8 @@
             INDEX_LINE_COUNT:       register_data = line_count;
             INDEX_OVERRUN_COUNT:    register_data = overrun_count;
             INDEX_DROP_COUNT:       register_data = drop_count;
-            INDEX_IRQ_STATUS:       register_data = {28'd0, irq_status};
-            INDEX_IRQ_ENABLE:       register_data = {28'd0, irq_enable};
+            INDEX_IRQ_STATUS:       register_data = {27'd0, irq_stopped, irq_status};
+            INDEX_IRQ_ENABLE:       register_data = {27'd0, irq_enable};
             INDEX_SHARPNESS:        register_data = sharpness[40:9];
             INDEX_CUT_COUNT:        register_data = cut_count;
             default:                register_missing = 1'b1;
