--- a/tb/oct_processor_tb.sv
+++ b/tb/oct_processor_tb.sv
@@ -24,7 +24,7 @@
   localparam logic [15:0] BACKGROUND_BASE = 16'h2000;
   localparam logic [15:0] DISPERSION_BASE = 16'h3000;
   localparam logic [15:0] TWIDDLE_BASE = 16'h4000;
-  localparam logic [31:0] ID_VALUE = 32'h4F43_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4F43_0002;
 
   localparam real DIG_PERIOD = 16.0;
   localparam real APB_PERIOD = 20.0;
@@ -263,8 +263,8 @@
       ADDRESS_LINE_COUNT: return 32'hFFFF_FFFF;
       ADDRESS_OVERRUN_COUNT: return 32'hFFFF_FFFF;
       ADDRESS_DROP_COUNT: return 32'hFFFF_FFFF;
-      ADDRESS_IRQ_STATUS: return 32'hF;
-      ADDRESS_IRQ_ENABLE: return 32'hF;
+      ADDRESS_IRQ_STATUS: return 32'h1F;
+      ADDRESS_IRQ_ENABLE: return 32'h1F;
       ADDRESS_SHARPNESS: return 32'hFFFF_FFFF;
       ADDRESS_CUT_COUNT: return 32'hFFFF_FFFF;
       default: return 32'h0;
@@ -1619,13 +1619,13 @@
     note("interrupts");
     if (apb_irq !== 1'b0)
       fail("irq", "apb_irq is set with IRQ_ENABLE = 0");
-    apb_expect(ADDRESS_IRQ_STATUS, 32'h1, "irq_position_sent");
+    apb_expect(ADDRESS_IRQ_STATUS, 32'h11, "irq_position_sent");
 
-    // Keep four enable bits
+    // Keep five enable bits
     apb_write(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF, "irq_enable_bits");
     apb_read(ADDRESS_IRQ_ENABLE, data, "irq_enable_bits");
-    if (data !== 32'hF)
-      fail("irq_enable_bits", $sformatf("IRQ_ENABLE reads %h after a write of ones, expected 0000000f", data));
+    if (data !== 32'h1F)
+      fail("irq_enable_bits", $sformatf("IRQ_ENABLE reads %h after a write of ones, expected 0000001f", data));
     apb_write(ADDRESS_IRQ_ENABLE, 32'h1, "irq");
     repeat (8) @(posedge apb_clk);
     #1;
@@ -1633,13 +1633,13 @@
       fail("irq", "apb_irq is not set with IRQ_STATUS bit 0 enabled");
     apb_write(ADDRESS_IRQ_STATUS, 32'h0, "irq");
     apb_write(ADDRESS_IRQ_STATUS, 32'h6, "irq");
-    apb_expect(ADDRESS_IRQ_STATUS, 32'h1, "irq_write_one_clears");
+    apb_expect(ADDRESS_IRQ_STATUS, 32'h11, "irq_write_one_clears");
     repeat (8) @(posedge apb_clk);
     #1;
     if (apb_irq !== 1'b1)
       fail("irq", "apb_irq fell after writing zeros to IRQ_STATUS bit 0");
     apb_write(ADDRESS_IRQ_STATUS, 32'h1, "irq");
-    apb_expect(ADDRESS_IRQ_STATUS, 32'h0, "irq_write_one_clears");
+    apb_expect(ADDRESS_IRQ_STATUS, 32'h10, "irq_write_one_clears");
     repeat (8) @(posedge apb_clk);
     #1;
     if (apb_irq !== 1'b0)
@@ -1659,7 +1659,7 @@
     if (data < 1 || data > 2)
       fail("drop_count", $sformatf("DROP_COUNT is %0d after a held stream", data));
     expect_positions(3 - data, "drop_count");
-    apb_expect(ADDRESS_IRQ_STATUS, 32'h5, "irq_position_dropped");
+    apb_expect(ADDRESS_IRQ_STATUS, 32'h15, "irq_position_dropped");
     repeat (8) @(posedge apb_clk);
     #1;
     if (apb_irq !== 1'b1)
@@ -1669,7 +1669,7 @@
     #1;
     if (apb_irq !== 1'b0)
       fail("irq", "apb_irq is still set after IRQ_STATUS was cleared");
-    apb_expect(ADDRESS_IRQ_STATUS, 32'h0, "irq_write_one_clears");
+    apb_expect(ADDRESS_IRQ_STATUS, 32'h10, "irq_write_one_clears");
   endtask
 
   // Pulse dma_rst_n around traffic
@@ -2069,7 +2069,7 @@
 
     // Count no cut for a stop or its filler frames
     apb_expect(ADDRESS_CUT_COUNT, 32'd0, "stop_counts_no_cut");
-    apb_expect(ADDRESS_IRQ_STATUS, 32'h1, "stop_counts_no_cut");
+    apb_expect(ADDRESS_IRQ_STATUS, 32'h11, "stop_counts_no_cut");
   endtask
 
   // Follow line cuts
@@ -2268,8 +2268,8 @@
     expect_irq_pin(1'b0, "irq_enable_bits");
     apb_write(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF, "irq_enable_bits");
     apb_read(ADDRESS_IRQ_ENABLE, value, "irq_enable_bits");
-    if (value !== 32'hF)
-      fail("irq_enable_bits", $sformatf("IRQ_ENABLE reads %h after a write of ones, expected 0000000f", value));
+    if (value !== 32'h1F)
+      fail("irq_enable_bits", $sformatf("IRQ_ENABLE reads %h after a write of ones, expected 0000001f", value));
     expect_irq_pin(1'b1, "irq_enable_bits");
 
     note("resets around CUT_COUNT");
@@ -2280,7 +2280,7 @@
     start_run(32'd1);
     expect_counters("cut_count_kept_by_run");
     stop_run(32'd1, "cut_count_kept_by_run");
-    apb_expect(ADDRESS_IRQ_ENABLE, 32'hF, "irq_kept_by_dig_and_apb_resets");
+    apb_expect(ADDRESS_IRQ_ENABLE, 32'h1F, "irq_kept_by_dig_and_apb_resets");
     expect_irq_line_cut(1'b1, "irq_kept_by_dig_and_apb_resets");
     pulse_core_reset();
     apb_refused(1'b0, ADDRESS_CUT_COUNT, 32'd0, "cut_count_read_after_core_reset", 1'b1, 1'b1);
@@ -2377,6 +2377,321 @@
       fail("irq_line_cut", $sformatf("IRQ_STATUS is %h, bits 3 and 1 expected alone of bits 3 to 1", value));
   endtask
 
+  // Follow the stop interrupt. A stop is bounded by the rest of a line at 50 kHz, one cycle, both filler frames
+  // and 16 settling cycles, and the drain of a position comes on top.
+  localparam int LINE_REST_CYCLES = 1600;
+  localparam int FLUSH_CYCLES = 1 + 2048 + 16;
+  localparam int DRAIN_CYCLES = 600;
+  localparam int STOP_LIMIT_CYCLES = LINE_REST_CYCLES + FLUSH_CYCLES + DRAIN_CYCLES;
+  localparam logic [31:0] IRQ_STOPPED = 32'h10;
+
+  // Search for the set cycle within this many cycles of a flush with no line
+  localparam int EDGE_WINDOW = 5;
+
+  realtime stop_requested = 0.0;
+
+  task automatic expect_word(input logic [15:0] address, input logic [31:0] expected, input string check_name,
+                             input bit now = 1'b0);
+    logic [31:0] value;
+    apb_read(address, value, check_name, now);
+    if (value !== expected)
+      fail(check_name, $sformatf("%s reads %h, expected %h", register_name(address), value, expected));
+  endtask
+
+  // Retry until the bridge's core side is out of reset, and judge the first read that it takes
+  task automatic expect_after_core_reset(input logic [15:0] address, input logic [31:0] expected,
+                                         input string check_name);
+    logic [31:0] value;
+    logic error;
+    bit ended;
+    int tries;
+    tries = 0;
+    do begin
+      apb_transfer(1'b0, address, 32'd0, value, error, ended, 1'b1);
+      tries++;
+    end while (ended && error === 1'b1 && tries < 40);
+    if (!ended || error !== 1'b0)
+      fail(check_name, $sformatf("no read of %s was taken after core reset release", register_name(address)));
+    else if (value !== expected)
+      fail(check_name, $sformatf("%s reads %h in the first read taken after core reset release, expected %h",
+                                 register_name(address), value, expected));
+  endtask
+
+  task automatic request_stop(input string check_name);
+    stop_requested = $realtime;
+    apb_write(ADDRESS_CONTROL, 32'd0, check_name);
+  endtask
+
+  function automatic bit stop_overdue();
+    return $realtime - stop_requested > STOP_LIMIT_CYCLES * core_period;
+  endfunction
+
+  // Poll to the end of a stop. Every IRQ_STATUS read ahead of a STATUS read that shows no IDLE must have STOPPED
+  // clear, and the first read after IDLE must have it set.
+  task automatic wait_stopped(input bit pin_follows, input string check_name);
+    logic [31:0] flags;
+    logic [31:0] status;
+    logic pin;
+    forever begin
+      pin = apb_irq;
+      apb_read(ADDRESS_IRQ_STATUS, flags, check_name);
+      apb_read(ADDRESS_STATUS, status, check_name);
+      if (status[2] === 1'b1)
+        break;
+      if (flags[4] !== 1'b0)
+        fail(check_name, $sformatf("IRQ_STATUS is %h ahead of STATUS %h", flags, status));
+      if (pin_follows && pin !== 1'b0)
+        fail("irq_follows_stopped", $sformatf("apb_irq is %b ahead of IRQ_STATUS %h", pin, flags));
+      if (stop_overdue()) begin
+        fail("stop_time_out", $sformatf("STATUS is %h %0d cycles after RUN = 0, the bound is %0d", status,
+                                        int'(($realtime - stop_requested) / core_period), STOP_LIMIT_CYCLES));
+        return;
+      end
+    end
+    apb_read(ADDRESS_IRQ_STATUS, flags, check_name);
+    if (flags[4] !== 1'b1)
+      fail(check_name, $sformatf("IRQ_STATUS is %h once STATUS reads IDLE", flags));
+    note($sformatf("STOPPED read 1 %0d cycles after RUN = 0", int'(($realtime - stop_requested) / core_period)));
+  endtask
+
+  // Poll STATUS until the flush is over, running or idle
+  task automatic wait_flush_over(output logic [31:0] status, input string check_name);
+    forever begin
+      apb_read(ADDRESS_STATUS, status, check_name);
+      if (status[2] === 1'b1 || status[0] === 1'b1)
+        break;
+      if (stop_overdue()) begin
+        fail("stop_time_out", $sformatf("STATUS is %h %0d cycles after RUN = 0", status,
+                                        int'(($realtime - stop_requested) / core_period)));
+        break;
+      end
+    end
+  endtask
+
+  // Stop with no sweep from the apb_clk edge that follows a core_clk edge by 0 to 4 ns, and write data to address
+  // 4 * delay ns after the stop's own write. The last apb_clk cycle ahead of that write is stretched by up to 16 ns,
+  // a multiple of 4 ns, so that every phase of apb_clk against core_clk stays as it was.
+  task automatic timed_stop(input int delay, input logic [15:0] address, input logic [31:0] data,
+                            output logic [31:0] status, output logic [31:0] flags);
+    apb_write(ADDRESS_IRQ_STATUS, IRQ_STOPPED, "stopped_write_one_clears");
+    start_run(32'd1);
+    do
+      @(posedge apb_clk);
+    while ($realtime - core_edge_time >= 4.0);
+    #1;
+    stop_requested = $realtime;
+    fork
+      apb_write(ADDRESS_CONTROL, 32'd0, "stopped_event_wins", 1'b1);
+      begin
+        repeat (delay / 5 - 1) @(posedge apb_clk);
+        #1;
+        apb_stretch = 4.0 * (delay % 5);
+        @(posedge apb_clk);
+        #1;
+      end
+    join
+    apb_write(address, data, "stopped_event_wins", 1'b1);
+    wait_flush_over(status, "stopped_event_wins");
+    apb_read(ADDRESS_IRQ_STATUS, flags, "stopped_event_wins");
+  endtask
+
+  task automatic test_stopped();
+    logic [31:0] status;
+    logic [31:0] flags;
+    int low;
+    int high;
+    int middle;
+    bit low_seen;
+    bit high_seen;
+    reset_all();
+    ready_mode = 1;
+    compare_beats = 1'b0;
+
+    // Leave reset into IDLE
+    note("identifier, reset values and register bits");
+    expect_word(ADDRESS_ID, ID_VALUE, "id_release_1_5");
+    expect_word(ADDRESS_STATUS, 32'h4, "no_stopped_after_reset");
+    expect_word(ADDRESS_IRQ_STATUS, 32'd0, "no_stopped_after_reset");
+
+    // Write RUN = 0 while idle
+    apb_write(ADDRESS_CONTROL, 32'd0, "no_stopped_on_idle_stop");
+    repeat (300) @(posedge core_clk);
+    expect_word(ADDRESS_STATUS, 32'h4, "no_stopped_on_idle_stop");
+    expect_word(ADDRESS_IRQ_STATUS, 32'd0, "no_stopped_on_idle_stop");
+
+    // Write ones to both registers
+    apb_write(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF, "irq_enable_bits");
+    expect_word(ADDRESS_IRQ_ENABLE, 32'h1F, "irq_enable_bits");
+    apb_write(ADDRESS_IRQ_STATUS, 32'hFFFF_FFFF, "irq_status_bits");
+    expect_word(ADDRESS_IRQ_STATUS, 32'd0, "irq_status_bits");
+    apb_write(ADDRESS_IRQ_ENABLE, IRQ_STOPPED, "irq_enable_bits");
+    expect_word(ADDRESS_IRQ_ENABLE, IRQ_STOPPED, "irq_enable_bits");
+    expect_irq_pin(1'b0, "irq_follows_stopped");
+
+    // Load a table of step 1.5, which takes a line at the sample rate, and average 16 lines so that no position
+    // leaves
+    note("resampling table of step 1.5, N = 16");
+    for (int word = 0; word < 512; word++) begin
+      resample_words[word] = 32'h1800_1800;
+      table_write(RESAMPLE_BASE + 16'(4 * word), resample_words[word], "table_write_while_idle");
+    end
+    apb_write(ADDRESS_AVERAGE_COUNT, 32'hF, "settings");
+    apb_write(ADDRESS_CAPTURE_SPAN, line_words(), "settings");
+    constant_period = line_words() + 20;
+    constant_word = {12'd2100, 12'd1990};
+
+    // Stop in a line and reset the digitizer, once in the line and twice in the flush
+    note("stop with a line in progress, digitizer resets during the stop");
+    start_run(32'd1);
+    play_sweeps(0, 1);
+    wait_word(0, 300);
+    request_stop("stopped_line_in_progress");
+    wait_word(0, 400);
+    play_cut = 1'b1;
+    pulse_dig_reset();
+    expect_word(ADDRESS_ID, ID_VALUE, "read_after_dig_reset", 1'b1);
+    repeat (200) @(posedge core_clk);
+    pulse_dig_reset();
+    expect_word(ADDRESS_IRQ_STATUS, 32'h8, "read_after_dig_reset", 1'b1);
+    pulse_dig_reset();
+    expect_word(ADDRESS_IRQ_ENABLE, IRQ_STOPPED, "read_after_dig_reset", 1'b1);
+    wait_stopped(1'b1, "stopped_after_dig_reset");
+    expect_irq_pin(1'b1, "irq_follows_stopped");
+    expect_word(ADDRESS_IRQ_STATUS, 32'h18, "stopped_after_dig_reset");
+
+    // Clear bit 4 alone
+    apb_write(ADDRESS_IRQ_STATUS, 32'h0, "write_zero_keeps_stopped");
+    expect_word(ADDRESS_IRQ_STATUS, 32'h18, "write_zero_keeps_stopped");
+    expect_irq_pin(1'b1, "irq_follows_stopped");
+    apb_write(ADDRESS_IRQ_STATUS, IRQ_STOPPED, "stopped_write_one_clears");
+    expect_word(ADDRESS_IRQ_STATUS, 32'h8, "stopped_write_one_clears");
+    expect_irq_pin(1'b0, "irq_follows_stopped");
+
+    // Stop once the line is done, with bit 4 masked
+    note("stop with no line in progress, STOPPED masked");
+    apb_write(ADDRESS_IRQ_ENABLE, 32'h7, "irq_enable_bits");
+    start_run(32'd1);
+    play_sweeps(1, 1);
+    wait_sweeps_done();
+    repeat (300) @(posedge core_clk);
+    request_stop("stopped_without_line");
+    wait_stopped(1'b0, "stopped_without_line");
+    expect_word(ADDRESS_IRQ_STATUS, 32'h18, "stopped_without_line");
+    expect_irq_pin(1'b0, "irq_masked_stopped");
+    apb_write(ADDRESS_IRQ_ENABLE, IRQ_STOPPED, "irq_enable_bits");
+    expect_irq_pin(1'b1, "irq_follows_stopped");
+    apb_write(ADDRESS_IRQ_ENABLE, 32'h7, "irq_enable_bits");
+    expect_irq_pin(1'b0, "irq_masked_stopped");
+
+    // Clear bit 4 with bits 0 to 3
+    apb_write(ADDRESS_IRQ_STATUS, 32'h1F, "stopped_write_one_clears");
+    expect_word(ADDRESS_IRQ_STATUS, 32'h0, "stopped_write_one_clears");
+
+    // Reset APB three times during a flush
+    note("stop with no sweep, APB resets during the flush");
+    apb_write(ADDRESS_IRQ_ENABLE, IRQ_STOPPED, "irq_enable_bits");
+    start_run(32'd1);
+    request_stop("stopped_without_sweep");
+    repeat (100) @(posedge core_clk);
+    pulse_apb_reset();
+    expect_word(ADDRESS_ID, ID_VALUE, "read_after_apb_reset", 1'b1);
+    pulse_apb_reset();
+    expect_word(ADDRESS_IRQ_STATUS, 32'h0, "read_after_apb_reset", 1'b1);
+    pulse_apb_reset();
+    expect_word(ADDRESS_IRQ_ENABLE, IRQ_STOPPED, "read_after_apb_reset", 1'b1);
+    wait_stopped(1'b1, "stopped_after_apb_reset");
+    expect_irq_pin(1'b1, "irq_follows_stopped");
+    apb_write(ADDRESS_IRQ_STATUS, 32'hF, "write_zero_keeps_stopped");
+    expect_word(ADDRESS_IRQ_STATUS, IRQ_STOPPED, "write_zero_keeps_stopped");
+
+    // Write RUN and clear STOPPED during the flush
+    note("RUN and a clear during the flush");
+    start_run(32'd1);
+    expect_word(ADDRESS_IRQ_STATUS, IRQ_STOPPED, "stopped_kept_by_run");
+    request_stop("run_while_flushing_ignored");
+    repeat (100) @(posedge core_clk);
+    apb_write(ADDRESS_CONTROL, 32'd1, "run_while_flushing_ignored");
+    apb_write(ADDRESS_IRQ_STATUS, IRQ_STOPPED, "stopped_clear_during_flush");
+    expect_word(ADDRESS_STATUS, 32'h2, "run_while_flushing_ignored");
+    expect_word(ADDRESS_IRQ_STATUS, 32'h0, "stopped_clear_during_flush");
+    expect_irq_pin(1'b0, "irq_follows_stopped");
+    wait_stopped(1'b1, "stopped_once_per_stop");
+    expect_word(ADDRESS_STATUS, 32'h4, "run_while_flushing_ignored");
+    apb_write(ADDRESS_IRQ_STATUS, IRQ_STOPPED, "stopped_write_one_clears");
+    apb_write(ADDRESS_CONTROL, 32'd0, "no_stopped_on_idle_stop");
+    repeat (400) @(posedge core_clk);
+    expect_word(ADDRESS_IRQ_STATUS, 32'h0, "stopped_once_per_stop");
+    expect_word(ADDRESS_STATUS, 32'h4, "no_stopped_on_idle_stop");
+
+    // Find the last clearing write that STOPPED survives, in steps of 4 ns
+    note("clearing writes around the end of a flush");
+    low = 3 * (FLUSH_CYCLES - EDGE_WINDOW);
+    high = 3 * (FLUSH_CYCLES + EDGE_WINDOW);
+    low_seen = 1'b0;
+    high_seen = 1'b0;
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      timed_stop(middle, ADDRESS_IRQ_STATUS, IRQ_STOPPED, status, flags);
+      if (flags[4] === 1'b1) begin
+        low = middle;
+        low_seen = 1'b1;
+      end else begin
+        high = middle;
+        high_seen = 1'b1;
+      end
+    end
+    if (!low_seen) begin
+      timed_stop(low, ADDRESS_IRQ_STATUS, IRQ_STOPPED, status, flags);
+      if (flags[4] !== 1'b1)
+        fail("stop_flush_length", $sformatf("a clear %0d ns after RUN = 0 came after STOPPED", 4 * low));
+    end
+    if (!high_seen) begin
+      timed_stop(high, ADDRESS_IRQ_STATUS, IRQ_STOPPED, status, flags);
+      if (flags[4] !== 1'b0)
+        fail("stop_flush_length", $sformatf("a clear %0d ns after RUN = 0 came before STOPPED", 4 * high));
+    end
+    note($sformatf("STOPPED survives a clear %0d ns after RUN = 0, not %0d ns", 4 * low, 4 * high));
+
+    // Land RUN where the clear first won. STATUS.IDLE reads 1 from the cycle that sets STOPPED, so RUN must start
+    // acquisition there, and the clear 4 ns earlier then met the set in its own cycle.
+    timed_stop(high, ADDRESS_CONTROL, 32'd1, status, flags);
+    if (status !== 32'h1)
+      fail("stopped_event_wins", $sformatf("STATUS is %h after RUN landed where a clear beat STOPPED", status));
+    if (flags[4] !== 1'b1)
+      fail("stopped_event_wins", $sformatf("IRQ_STATUS is %h after a stop whose end RUN followed", flags));
+
+    // Stop again with no sweep
+    note("RUN = 1 then RUN = 0 with no sweep");
+    apb_write(ADDRESS_IRQ_STATUS, IRQ_STOPPED, "stopped_write_one_clears");
+    expect_word(ADDRESS_IRQ_STATUS, 32'h0, "stopped_write_one_clears");
+    request_stop("stopped_without_sweep");
+    wait_stopped(1'b1, "stopped_without_sweep");
+
+    // Reset the core in a flush, with STOPPED and its enable set
+    note("core resets");
+    apb_write(ADDRESS_IRQ_ENABLE, 32'h1F, "irq_enable_bits");
+    start_run(32'd1);
+    request_stop("core_reset_clears_stopped");
+    repeat (1000) @(posedge core_clk);
+    pulse_core_reset();
+    expect_after_core_reset(ADDRESS_IRQ_STATUS, 32'h0, "read_after_core_reset");
+    expect_word(ADDRESS_IRQ_ENABLE, 32'h0, "core_reset_clears_stopped");
+    expect_irq_pin(1'b0, "core_reset_clears_stopped");
+    while (!stop_overdue())
+      @(posedge core_clk);
+    expect_word(ADDRESS_STATUS, 32'h4, "no_stopped_after_core_reset");
+    expect_word(ADDRESS_IRQ_STATUS, 32'h0, "no_stopped_after_core_reset");
+
+    // Reset the core while idle
+    apb_write(ADDRESS_IRQ_ENABLE, 32'h1F, "irq_enable_bits");
+    expect_word(ADDRESS_IRQ_ENABLE, 32'h1F, "irq_enable_bits");
+    pulse_core_reset();
+    expect_after_core_reset(ADDRESS_IRQ_ENABLE, 32'h0, "read_after_core_reset");
+    pulse_core_reset();
+    expect_after_core_reset(ADDRESS_ID, ID_VALUE, "read_after_core_reset");
+    expect_word(ADDRESS_IRQ_STATUS, 32'h0, "no_stopped_after_core_reset");
+  endtask
+
   // Select the run
   initial begin
     int seed;
@@ -2409,6 +2724,7 @@
       "stop": test_stop();
       "pattern": test_pattern();
       "cuts": test_cuts();
+      "stopped": test_stopped();
       default: fail("run_name", {"no run named ", test_name});
     endcase
     repeat (4) @(posedge core_clk);
