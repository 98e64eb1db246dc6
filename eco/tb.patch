--- a/tb/oct_processor_tb.sv
+++ b/tb/oct_processor_tb.sv
@@ -19,6 +19,7 @@
   localparam logic [15:0] ADDRESS_IRQ_STATUS = 16'h0030;
   localparam logic [15:0] ADDRESS_IRQ_ENABLE = 16'h0034;
   localparam logic [15:0] ADDRESS_SHARPNESS = 16'h0038;
+  localparam logic [15:0] ADDRESS_CUT_COUNT = 16'h003C;
   localparam logic [15:0] RESAMPLE_BASE = 16'h1000;
   localparam logic [15:0] BACKGROUND_BASE = 16'h2000;
   localparam logic [15:0] DISPERSION_BASE = 16'h3000;
@@ -262,9 +263,10 @@
       ADDRESS_LINE_COUNT: return 32'hFFFF_FFFF;
       ADDRESS_OVERRUN_COUNT: return 32'hFFFF_FFFF;
       ADDRESS_DROP_COUNT: return 32'hFFFF_FFFF;
-      ADDRESS_IRQ_STATUS: return 32'h7;
-      ADDRESS_IRQ_ENABLE: return 32'h7;
+      ADDRESS_IRQ_STATUS: return 32'hF;
+      ADDRESS_IRQ_ENABLE: return 32'hF;
       ADDRESS_SHARPNESS: return 32'hFFFF_FFFF;
+      ADDRESS_CUT_COUNT: return 32'hFFFF_FFFF;
       default: return 32'h0;
     endcase
   endfunction
@@ -280,10 +282,10 @@
 
   string register_names [0:15] = '{"ID", "CONTROL", "STATUS", "AVERAGE_COUNT", "CAPTURE_SPAN", "DISPERSION_C2",
     "DISPERSION_C3", "ESTIMATOR_DITHER", "ESTIMATOR_STEP", "LINE_COUNT", "OVERRUN_COUNT", "DROP_COUNT", "IRQ_STATUS",
-    "IRQ_ENABLE", "SHARPNESS", "address 003c"};
+    "IRQ_ENABLE", "SHARPNESS", "CUT_COUNT"};
 
   function automatic string register_name(input logic [15:0] address);
-    if (address < 16'h003C)
+    if (address < 16'h0040)
       return register_names[address[5:2]];
     return $sformatf("address %04h", address);
   endfunction
@@ -958,9 +960,41 @@
     end
   endtask
 
+  // Locate points of the loaded resampling table in raw samples
+  function automatic int point_sample(input int point);
+    logic [25:0] position;
+    position = 26'd0;
+    for (int index = 0; index <= point; index++)
+      position += 26'(index % 2 == 1 ? resample_words[index / 2][31:16] : resample_words[index / 2][15:0]);
+    return int'(position[25:12]);
+  endfunction
+
+  // Offset of the highest resampler node from a point's sample
+  function automatic int highest_node();
+    return DESIGN_TAPS - 1 - (DESIGN_TAPS - 1) / 2;
+  endfunction
+
+  // Count the digitizer words that a whole line needs
+  function automatic int line_words();
+    return (point_sample(1023) + highest_node()) / 2 + 1;
+  endfunction
+
+  // Count the sweeps that end before their line has its samples. The next sweep start cuts each of them.
+  function automatic int case_cuts();
+    int needed;
+    int cuts;
+    needed = line_words();
+    cuts = 0;
+    for (int sweep = 0; sweep + 1 < case_sweeps; sweep++)
+      if (sweep_info[2 * sweep] < needed)
+        cuts++;
+    return cuts;
+  endfunction
+
   task automatic check_results(input string check_name);
     logic [31:0] value;
     logic [31:0] flags;
+    int cuts;
     flags = settings[13];
     apb_expect(ADDRESS_C2, settings[9], "final_coefficients");
     apb_expect(ADDRESS_C3, settings[10], "final_coefficients");
@@ -983,6 +1017,10 @@
       if (value[2] !== 1'b0)
         fail("drop_count", $sformatf("IRQ_STATUS is %h though no position may drop", value));
     end
+    cuts = case_cuts();
+    if (value[3] !== (cuts > 0))
+      fail("irq_line_cut", $sformatf("IRQ_STATUS is %h after %0d cut lines", value, cuts));
+    apb_expect(ADDRESS_CUT_COUNT, cuts, "cut_count");
 
     // Clear the overrun flag through IRQ_STATUS
     if (flags[0]) begin
@@ -1336,6 +1374,7 @@
 
   task automatic test_resets();
     logic [31:0] overruns;
+    logic [31:0] cuts;
     logic [31:0] data;
     logic error;
     bit ended;
@@ -1368,6 +1407,7 @@
     // Cut sweeps with digitizer resets
     note("digitizer resets during sweeps");
     apb_read(ADDRESS_OVERRUN_COUNT, overruns, "overrun_count");
+    apb_read(ADDRESS_CUT_COUNT, cuts, "cut_count");
     start_run(32'd1);
     for (int index = 0; index < 4; index++)
       dig_reset_episode(index, index % 2 == 0);
@@ -1375,6 +1415,9 @@
     expect_real_lines(4);
     apb_expect(ADDRESS_OVERRUN_COUNT, overruns + 2, "sweep_taken_seventh_cycle_after_dig_reset");
 
+    // Count one cut per reset, since every reset met a running line and no held sweep start
+    apb_expect(ADDRESS_CUT_COUNT, cuts + 4, "dig_reset_cuts_line");
+
     // Reset the core during sweeps
     note("core resets during sweeps");
     for (int index = 0; index < 8; index++)
@@ -1422,7 +1465,7 @@
     repeat (10) @(posedge apb_clk);
     shadow_reset();
     check_shadow("every_reset_clears_registers");
-    for (int address = 'h24; address <= 'h38; address += 4)
+    for (int address = 'h24; address <= 'h3C; address += 4)
       apb_expect(16'(address), reset_value(16'(address)), "every_reset_clears_registers");
 
     // Check for X after one sweep
@@ -1457,7 +1500,7 @@
 
     // Read reset values
     note("register reset values");
-    for (int offset = 0; offset <= 'h38; offset += 4)
+    for (int offset = 0; offset <= 'h3C; offset += 4)
       apb_expect(16'(offset), reset_value(16'(offset)), "register_reset_values");
 
     // Load and read back tables
@@ -1486,7 +1529,7 @@
 
     // Access unmapped addresses
     note("unmapped addresses");
-    unmapped = '{16'h003C, 16'h0040, 16'h0100, 16'h0FFC, 16'h5000};
+    unmapped = '{16'h0040, 16'h0044, 16'h0100, 16'h0FFC, 16'h5000};
     table_gaps = '{16'h1800, 16'h1C04, 16'h1FFC, 16'h2800, 16'h2C08, 16'h2FFC, 16'h3400, 16'h3804, 16'h3BFC, 16'h3C00,
                    16'h3FFC, 16'h4400, 16'h4808, 16'h4FFC, 16'hFFFC};
     foreach (unmapped[index])
@@ -1520,12 +1563,13 @@
       endcase
       apb_expect(alias_address, alias_value, "table_gap_changes_nothing");
     end
-    apb_write(16'h003C, 32'hFFFF_FFFF, "unmapped_address");
+    apb_write(16'h0040, 32'hFFFF_FFFF, "unmapped_address");
     apb_write(16'h0FFC, 32'hFFFF_FFFF, "unmapped_address");
     apb_write(ADDRESS_ID, 32'h0, "read_only_register");
     apb_write(ADDRESS_LINE_COUNT, 32'hFFFF_FFFF, "read_only_register");
     apb_write(ADDRESS_SHARPNESS, 32'hFFFF_FFFF, "read_only_register");
-    for (int offset = 0; offset <= 'h38; offset += 4)
+    apb_write(ADDRESS_CUT_COUNT, 32'hFFFF_FFFF, "read_only_register");
+    for (int offset = 0; offset <= 'h3C; offset += 4)
       apb_expect(16'(offset), reset_value(16'(offset)), "unmapped_address");
     apb_expect(RESAMPLE_BASE + 16'h7FC, resample_words[511], "unmapped_address");
 
@@ -1576,6 +1620,12 @@
     if (apb_irq !== 1'b0)
       fail("irq", "apb_irq is set with IRQ_ENABLE = 0");
     apb_expect(ADDRESS_IRQ_STATUS, 32'h1, "irq_position_sent");
+
+    // Keep four enable bits
+    apb_write(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF, "irq_enable_bits");
+    apb_read(ADDRESS_IRQ_ENABLE, data, "irq_enable_bits");
+    if (data !== 32'hF)
+      fail("irq_enable_bits", $sformatf("IRQ_ENABLE reads %h after a write of ones, expected 0000000f", data));
     apb_write(ADDRESS_IRQ_ENABLE, 32'h1, "irq");
     repeat (8) @(posedge apb_clk);
     #1;
@@ -2016,6 +2066,315 @@
     wait_idle("status_returns_idle");
     expect_positions(1, "stop_after_sweep_start");
     apb_expect(ADDRESS_DROP_COUNT, 32'd0, "drop_count");
+
+    // Count no cut for a stop or its filler frames
+    apb_expect(ADDRESS_CUT_COUNT, 32'd0, "stop_counts_no_cut");
+    apb_expect(ADDRESS_IRQ_STATUS, 32'h1, "stop_counts_no_cut");
+  endtask
+
+  // Follow line cuts
+  localparam int SWEEP_PERIOD = 1300;
+  localparam int PADDING_ROOM = 40;
+
+  logic [31:0] expected_cuts = 32'd0;
+  logic [31:0] expected_overruns = 32'd0;
+  logic [31:0] expected_lines = 32'd0;
+  realtime core_edge_time = 0.0;
+
+  always @(posedge core_clk)
+    core_edge_time = $realtime;
+
+  task automatic expect_counters(input string check_name);
+    apb_expect(ADDRESS_CUT_COUNT, expected_cuts, check_name);
+    apb_expect(ADDRESS_OVERRUN_COUNT, expected_overruns, check_name);
+  endtask
+
+  task automatic expect_irq_line_cut(input bit level, input string check_name);
+    logic [31:0] value;
+    apb_read(ADDRESS_IRQ_STATUS, value, check_name);
+    if (value[3] !== level)
+      fail(check_name, $sformatf("IRQ_STATUS is %h, bit 3 expected %b", value, level));
+  endtask
+
+  task automatic expect_irq_pin(input bit level, input string check_name);
+    repeat (8) @(posedge apb_clk);
+    #1;
+    if (apb_irq !== level)
+      fail(check_name, $sformatf("apb_irq is %b, expected %b", apb_irq, level));
+  endtask
+
+  // Set the period of a sweep in words, with no more data words than that
+  task automatic shape_sweep(input int sweep, input int period);
+    int index;
+    index = sweep % case_sweeps;
+    sweep_info[2 * index] = period;
+    if (sweep_info[2 * index + 1] > period)
+      sweep_info[2 * index + 1] = period;
+  endtask
+
+  // Start the next sweep where the line's point cut_point first needs it, and follow with two whole sweeps. A
+  // padding longer than the capture buffer's room spoils the first of them.
+  task automatic early_start_episode(input int sweep, input int cut_point);
+    int padding;
+    bit spoiled;
+    string next_line;
+    padding = 1024 - cut_point;
+    spoiled = padding > PADDING_ROOM;
+    shape_sweep(sweep, (point_sample(cut_point) + highest_node()) / 2);
+    shape_sweep(sweep + 1, SWEEP_PERIOD);
+    shape_sweep(sweep + 2, SWEEP_PERIOD);
+    play_sweeps(sweep, 3);
+    wait_sweeps_done();
+    expected_cuts += 1;
+    expected_overruns += spoiled;
+    expected_lines += spoiled ? 1 : 2;
+    next_line = "whole";
+    if (spoiled)
+      next_line = "overrun";
+    note($sformatf("sweep %0d cut at point %0d, %0d points padded, next sweep %s", sweep, cut_point, padding,
+                   next_line));
+    expect_counters(spoiled ? "early_start_cut_then_overrun" : "early_start_cut");
+  endtask
+
+  // Cut a running line with dig_rst_n, and keep the reset low at the next apb_clk edge
+  task automatic dig_reset_cut(input int sweep);
+    shape_sweep(sweep, SWEEP_PERIOD);
+    play_sweeps(sweep, 1);
+    wait_word(sweep, 400);
+    dig_rst_n = 1'b0;
+    play_cut = 1'b1;
+    #(DIG_RESET_NS);
+    @(posedge apb_clk);
+    #1;
+  endtask
+
+  // Release dig_rst_n so that the first core_clk edge after release comes the given number of cycles before the
+  // last core_clk edge ahead of anchor
+  task automatic release_dig_reset(input realtime anchor, input int cycles);
+    realtime edge_time;
+    realtime release_time;
+    edge_time = core_edge_time + core_period * $floor((anchor - core_edge_time) / core_period);
+    release_time = edge_time - core_period / 2.0 - cycles * core_period;
+    if (release_time < $realtime + 1.0)
+      fail("bench_timing", $sformatf("dig_rst_n release %0.1f ns is already past", release_time));
+    else
+      #(release_time - $realtime);
+    dig_rst_n = 1'b1;
+  endtask
+
+  // Count a dig_rst_n cut at the fifth core_clk edge after release. The capture's read side leaves reset at the
+  // second edge, the line becomes filler at the fourth, and the count follows one cycle later.
+  localparam int CUT_EDGE = 5;
+
+  // Read CUT_COUNT just after the given core_clk edge after dig_rst_n release. A read started now samples the
+  // register just after the second core_clk edge that follows its third apb_clk edge.
+  task automatic read_at_cut(input int sweep, input int edge_index);
+    logic [31:0] value;
+    logic [31:0] expected;
+    dig_reset_cut(sweep);
+    fork
+      apb_read(ADDRESS_CUT_COUNT, value, "cut_count_timing");
+      release_dig_reset($realtime - 1.0 + 3.0 * APB_PERIOD, edge_index - 3);
+    join
+    expected = expected_cuts + (edge_index >= CUT_EDGE);
+    if (value !== expected)
+      fail("cut_count_timing", $sformatf("CUT_COUNT reads %0d at core_clk edge %0d after dig_rst_n release, expected %0d",
+                                         value, edge_index, expected));
+    expected_cuts += 1;
+    note($sformatf("CUT_COUNT read at core_clk edge %0d after dig_rst_n release", edge_index));
+    #13000;
+  endtask
+
+  // Clear IRQ_STATUS bit 3 offset core_clk cycles after the cycle that counts a cut. A posted write started at the
+  // next apb_clk edge is applied at the third core_clk edge after its push edge, three apb_clk edges ahead.
+  task automatic clear_at_cut(input int sweep, input int offset);
+    bit expected;
+    dig_reset_cut(sweep);
+    fork
+      begin
+        @(posedge apb_clk);
+        #1;
+        apb_write(ADDRESS_IRQ_STATUS, 32'h8, "irq_line_cut_clear");
+      end
+      release_dig_reset($realtime - 1.0 + 3.0 * APB_PERIOD, offset + CUT_EDGE - 4);
+    join
+    expected_cuts += 1;
+    expected = offset <= 0;
+    expect_irq_line_cut(expected, offset == 0 ? "irq_line_cut_event_wins" : "irq_line_cut_clear");
+    expect_irq_pin(expected, "irq_follows_line_cut");
+    apb_expect(ADDRESS_CUT_COUNT, expected_cuts, "dig_reset_cuts_line");
+    note($sformatf("line cut by dig_rst_n, IRQ_STATUS bit 3 cleared %0d cycles after the cut", offset));
+
+    // Let the padding end before the next sweep
+    #13000;
+  endtask
+
+  task automatic test_cuts();
+    int needed;
+    logic [31:0] value;
+    load_case("sweep50k");
+    reset_all();
+    load_tables();
+    write_settings();
+    apb_write(ADDRESS_AVERAGE_COUNT, 32'd0, "settings");
+    ready_mode = 1;
+    compare_beats = 1'b0;
+
+    note("sweep starts that cut lines");
+    start_run(32'd1);
+    early_start_episode(0, 1012);
+    expect_irq_line_cut(1'b1, "irq_line_cut");
+    early_start_episode(3, 500);
+    stop_run(32'd1, "stop_counts_no_cut");
+    expect_counters("stop_counts_no_cut");
+    apb_expect(ADDRESS_LINE_COUNT, expected_lines, "line_count");
+
+    // Capture 20 words fewer than a line needs, so that the line waits for the next sweep start, which cuts it
+    note("capture span short of the table, then a sweep start after the stop");
+    apb_write(ADDRESS_CAPTURE_SPAN, line_words() - 20, "settings");
+    start_run(32'd1);
+    shape_sweep(5, SWEEP_PERIOD);
+    shape_sweep(6, 600);
+    shape_sweep(7, SWEEP_PERIOD);
+    play_sweeps(5, 3);
+    wait_word(6, 20);
+    expected_cuts += 1;
+    expect_counters("short_span_cut");
+
+    // Send a sweep start after RUN = 0 within the capture span. It is stored as a gap word.
+    wait_word(6, 300);
+    apb_write(ADDRESS_CONTROL, 32'd0, "start_after_stop_is_overrun");
+    wait_sweeps_done();
+    wait_idle("start_after_stop_is_overrun");
+    expected_overruns += 1;
+    expect_counters("start_after_stop_is_overrun");
+    apb_expect(ADDRESS_LINE_COUNT, expected_lines, "line_count");
+
+    note("cuts by dig_rst_n, counted and cleared cycle by cycle");
+    apb_write(ADDRESS_IRQ_ENABLE, 32'h8, "irq_enable_bits");
+    start_run(32'd1);
+    read_at_cut(6, CUT_EDGE - 1);
+    read_at_cut(7, CUT_EDGE);
+    clear_at_cut(8, 1);
+    clear_at_cut(9, 0);
+    clear_at_cut(10, -1);
+    stop_run(32'd1, "cut_count_kept_by_run");
+    expect_counters("cut_count_kept_by_run");
+
+    // Mask bit 3 while it is set
+    apb_write(ADDRESS_IRQ_STATUS, 32'h7, "irq_enable_bits");
+    apb_write(ADDRESS_IRQ_ENABLE, 32'h7, "irq_enable_bits");
+    expect_irq_line_cut(1'b1, "irq_enable_bits");
+    expect_irq_pin(1'b0, "irq_enable_bits");
+    apb_write(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF, "irq_enable_bits");
+    apb_read(ADDRESS_IRQ_ENABLE, value, "irq_enable_bits");
+    if (value !== 32'hF)
+      fail("irq_enable_bits", $sformatf("IRQ_ENABLE reads %h after a write of ones, expected 0000000f", value));
+    expect_irq_pin(1'b1, "irq_enable_bits");
+
+    note("resets around CUT_COUNT");
+    pulse_apb_reset();
+    apb_expect(ADDRESS_CUT_COUNT, expected_cuts, "cut_count_read_after_apb_reset", 1'b1);
+    pulse_dig_reset();
+    apb_expect(ADDRESS_CUT_COUNT, expected_cuts, "cut_count_read_after_dig_reset", 1'b1);
+    start_run(32'd1);
+    expect_counters("cut_count_kept_by_run");
+    stop_run(32'd1, "cut_count_kept_by_run");
+    apb_expect(ADDRESS_IRQ_ENABLE, 32'hF, "irq_kept_by_dig_and_apb_resets");
+    expect_irq_line_cut(1'b1, "irq_kept_by_dig_and_apb_resets");
+    pulse_core_reset();
+    apb_refused(1'b0, ADDRESS_CUT_COUNT, 32'd0, "cut_count_read_after_core_reset", 1'b1, 1'b1);
+    expected_cuts = 32'd0;
+    expected_overruns = 32'd0;
+    expected_lines = 32'd0;
+    expect_counters("core_reset_clears_cut_count");
+    apb_expect(ADDRESS_IRQ_STATUS, 32'h0, "core_reset_clears_cut_count");
+    apb_expect(ADDRESS_IRQ_ENABLE, 32'h0, "core_reset_clears_cut_count");
+    expect_irq_pin(1'b0, "core_reset_clears_cut_count");
+
+    // Hold the last 256 points at one position. A line then runs 256 core_clk cycles past its last sample, while
+    // the next sweep start is held and the capture buffer fills behind it.
+    note("held sweep starts");
+    for (int word = 384; word < 512; word++) begin
+      resample_words[word] = 32'd0;
+      table_write(RESAMPLE_BASE + 16'(4 * word), 32'd0, "table_write_while_idle");
+    end
+    needed = line_words();
+    apb_write(ADDRESS_CAPTURE_SPAN, needed, "settings");
+    start_run(32'd1);
+
+    // Reset the digitizer in the twelfth word of a held sweep, before the buffer overruns
+    shape_sweep(0, needed);
+    shape_sweep(1, needed);
+    play_sweeps(0, 2);
+    wait_word(1, 12);
+    play_cut = 1'b1;
+    pulse_dig_reset();
+    repeat (8) @(posedge core_clk);
+    expected_cuts += 1;
+    expect_counters("dig_reset_cuts_running_line");
+    #15000;
+    expected_cuts += 1;
+    expect_counters("dig_reset_cuts_held_line");
+    note("digitizer reset with a sweep start held, both lines counted");
+
+    // Overrun the held sweep and reset the digitizer during its padding
+    shape_sweep(2, needed);
+    shape_sweep(3, needed);
+    play_sweeps(2, 2);
+    wait_word(3, 500);
+    play_cut = 1'b1;
+    pulse_dig_reset();
+    #15000;
+    expected_overruns += 1;
+    expected_lines += 1;
+    expect_counters("dig_reset_in_overrun_padding");
+    note("held sweep overrun, digitizer reset in its padding");
+    stop_run(32'd1, "stop_counts_no_cut");
+
+    // Capture 80 words past the line's need, which overrun while the line runs its last points. The gap flag then
+    // comes with the next sweep start, whose line starts as filler.
+    apb_write(ADDRESS_CAPTURE_SPAN, needed + 80, "settings");
+    start_run(32'd1);
+    shape_sweep(4, needed + 380);
+    shape_sweep(5, SWEEP_PERIOD);
+    play_sweeps(4, 2);
+    wait_sweeps_done();
+    expected_overruns += 1;
+    expected_lines += 1;
+    expect_counters("overrun_on_held_start");
+    note("overrun carried by a held sweep start");
+    stop_run(32'd1, "stop_counts_no_cut");
+    expect_counters("stop_counts_no_cut");
+    apb_expect(ADDRESS_LINE_COUNT, expected_lines, "line_count");
+
+    // Hold only the last 40 points at one position, which the next sweep's first words outlast without an overrun.
+    // Stop just after that sweep's start, so that the sweep start ten words later is stored as a gap word. The gap
+    // word reaches the head of the buffer while the start is still held.
+    for (int word = 384; word < 492; word++) begin
+      resample_words[word] = 32'h2800_2800;
+      table_write(RESAMPLE_BASE + 16'(4 * word), resample_words[word], "table_write_while_idle");
+    end
+    needed = line_words();
+    apb_write(ADDRESS_CAPTURE_SPAN, needed, "settings");
+    start_run(32'd1);
+    shape_sweep(6, needed);
+    shape_sweep(7, 10);
+    shape_sweep(8, SWEEP_PERIOD);
+    play_sweeps(6, 3);
+    wait_word(7, 0);
+    apb_write(ADDRESS_CONTROL, 32'd0, "stop_behind_held_start");
+    wait_sweeps_done();
+    wait_idle("stop_behind_held_start");
+    expected_overruns += 1;
+    expected_lines += 1;
+    expect_counters("stop_behind_held_start");
+    apb_expect(ADDRESS_LINE_COUNT, expected_lines, "line_count");
+    note("sweep start after the stop, behind a held sweep start");
+
+    apb_read(ADDRESS_IRQ_STATUS, value, "irq_line_cut");
+    if (value[3:1] !== 3'b101)
+      fail("irq_line_cut", $sformatf("IRQ_STATUS is %h, bits 3 and 1 expected alone of bits 3 to 1", value));
   endtask
 
   // Select the run
@@ -2049,6 +2408,7 @@
       "passthrough": test_passthrough();
       "stop": test_stop();
       "pattern": test_pattern();
+      "cuts": test_cuts();
       default: fail("run_name", {"no run named ", test_name});
     endcase
     repeat (4) @(posedge core_clk);
