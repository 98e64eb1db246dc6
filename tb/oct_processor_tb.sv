// oct_processor top-level testbench
`timescale 1ns/1ps

module oct_processor_tb;

  // Define the register map
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0008;
  localparam logic [15:0] ADDRESS_AVERAGE_COUNT = 16'h000C;
  localparam logic [15:0] ADDRESS_CAPTURE_SPAN = 16'h0010;
  localparam logic [15:0] ADDRESS_C2 = 16'h0014;
  localparam logic [15:0] ADDRESS_C3 = 16'h0018;
  localparam logic [15:0] ADDRESS_DITHER = 16'h001C;
  localparam logic [15:0] ADDRESS_STEP = 16'h0020;
  localparam logic [15:0] ADDRESS_LINE_COUNT = 16'h0024;
  localparam logic [15:0] ADDRESS_OVERRUN_COUNT = 16'h0028;
  localparam logic [15:0] ADDRESS_DROP_COUNT = 16'h002C;
  localparam logic [15:0] ADDRESS_IRQ_STATUS = 16'h0030;
  localparam logic [15:0] ADDRESS_IRQ_ENABLE = 16'h0034;
  localparam logic [15:0] ADDRESS_SHARPNESS = 16'h0038;
  localparam logic [15:0] RESAMPLE_BASE = 16'h1000;
  localparam logic [15:0] BACKGROUND_BASE = 16'h2000;
  localparam logic [15:0] DISPERSION_BASE = 16'h3000;
  localparam logic [15:0] TWIDDLE_BASE = 16'h4000;
  localparam logic [31:0] ID_VALUE = 32'h4F43_0001;

  localparam real DIG_PERIOD = 16.0;
  localparam real APB_PERIOD = 20.0;
  localparam real FAB_PERIOD = 10.0;
  localparam real CORE_RESET_NS = 80.0;
  localparam real DIG_RESET_NS = 64.0;
  localparam real APB_RESET_NS = 80.0;
  localparam int APB_WAIT_LIMIT = 2000;
  localparam int MAX_WORDS = 131072;
  localparam int MAX_BEATS = 32768;

  // Match the RESAMPLE_TAPS default
  localparam int DESIGN_TAPS = 2;

  // Declare clocks, resets and ports
  real core_period = 12.0;
  real apb_stretch = 0.0;
  logic core_clk = 1'b0;
  logic dig_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic dig_rst_n = 1'b1;
  logic apb_rst_n = 1'b1;
  logic dma_rst_n = 1'b1;
  logic [23:0] dig_data = 24'd0;
  logic dig_sweep_start = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = 16'd0;
  logic [31:0] apb_pwdata = 32'd0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire apb_irq;
  wire [31:0] axis_tdata;
  wire axis_tvalid;
  wire axis_tlast;
  wire axis_tuser;
  logic axis_tready = 1'b0;
  logic [63:0] dma_in_data = 64'd0;
  logic [7:0] dma_in_strb = 8'd0;
  logic dma_in_valid = 1'b0;
  logic dma_in_last = 1'b0;
  wire [1:0] dma_credit_out;
  wire [63:0] dma_out_data;
  wire [7:0] dma_out_strb;
  wire dma_out_valid;
  wire dma_out_last;
  logic [1:0] dma_credit_in = 2'd0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;

  oct_processor dut (
    .core_clk(core_clk),
    .dig_clk(dig_clk),
    .apb_clk(apb_clk),
    .fab_clk(fab_clk),
    .core_rst_n(core_rst_n),
    .dig_rst_n(dig_rst_n),
    .apb_rst_n(apb_rst_n),
    .dma_rst_n(dma_rst_n),
    .dig_data(dig_data),
    .dig_sweep_start(dig_sweep_start),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .axis_tdata(axis_tdata),
    .axis_tvalid(axis_tvalid),
    .axis_tlast(axis_tlast),
    .axis_tuser(axis_tuser),
    .axis_tready(axis_tready),
    .dma_in_data(dma_in_data),
    .dma_in_strb(dma_in_strb),
    .dma_in_valid(dma_in_valid),
    .dma_in_last(dma_in_last),
    .dma_credit_out(dma_credit_out),
    .dma_out_data(dma_out_data),
    .dma_out_strb(dma_out_strb),
    .dma_out_valid(dma_out_valid),
    .dma_out_last(dma_out_last),
    .dma_credit_in(dma_credit_in),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Generate clocks
  initial begin
    real requested;
    requested = 0.0;
    if ($value$plusargs("period_ns=%f", requested) && requested > 0.0)
      core_period = requested;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #3.1;
    forever begin
      #(DIG_PERIOD / 2.0);
      dig_clk = ~dig_clk;
    end
  end

  // Shift apb_clk phase on request
  initial begin
    #5.3;
    forever begin
      apb_clk = 1'b1;
      #(APB_PERIOD / 2.0);
      apb_clk = 1'b0;
      #(APB_PERIOD / 2.0 + apb_stretch);
      apb_stretch = 0.0;
    end
  end

  initial begin
    #1.7;
    forever begin
      #(FAB_PERIOD / 2.0);
      fab_clk = ~fab_clk;
    end
  end

  // Scramble pseudo-random streams
  function automatic logic [31:0] scramble(input logic [31:0] value);
    logic [31:0] mixed;
    mixed = value;
    mixed = mixed ^ (mixed << 13);
    mixed = mixed ^ (mixed >> 17);
    mixed = mixed ^ (mixed << 5);
    return mixed;
  endfunction

  logic [31:0] script_noise = 32'h1B87_3593;

  function automatic int unsigned pick(input int unsigned range);
    script_noise = scramble(script_noise);
    return script_noise % range;
  endfunction

  // Collect the verdict
  int error_count = 0;
  string first_error = "";
  bit run_over = 1'b0;
  string test_name = "workload";

  string error_queue [$];

  function automatic void fail(input string check_name, input string detail);
    error_queue.push_back({check_name, ": ", detail});
  endfunction

  // Print errors from one process. The simulator copies a function into every caller, so fail stays small.
  initial begin
    string text;
    forever begin
      wait (error_queue.size() > 0);
      text = error_queue.pop_front();
      error_count++;
      if (error_count == 1)
        first_error = text;
      if (error_count <= 20 || $test$plusargs("keep_going"))
        $display("ERROR at %0d ns in check %s", $time, text);
    end
  end

  function automatic void note(input string text);
    $display("[%0d ns] %s", $time, text);
  endfunction

  task automatic finish_run();
    string text;
    if (!run_over) begin
      run_over = 1'b1;

      // Count errors that the printer has not taken yet
      while (error_queue.size() > 0) begin
        text = error_queue.pop_front();
        error_count++;
        if (error_count == 1)
          first_error = text;
        $display("ERROR at %0d ns in check %s", $time, text);
      end
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %s (%0d errors in %s)", first_error, error_count, test_name);
      end
      $finish;
    end
  endtask

  // End the run 2 us after the first error. With +keep_going the run goes on, for diagnosis.
  initial begin
    wait (error_count > 0);
    #2000;
    if (!$test$plusargs("keep_going"))
      finish_run();
  end

  realtime watchdog_ns = 0.0;

  initial begin
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fail("watchdog", $sformatf("%s did not finish within %0d us", test_name, int'(watchdog_ns / 1000.0)));
    finish_run();
  end

  // Describe each register
  function automatic logic [31:0] field_mask(input logic [15:0] address);
    case (address)
      ADDRESS_ID: return 32'hFFFF_FFFF;
      ADDRESS_CONTROL: return 32'h3;
      ADDRESS_STATUS: return 32'hF;
      ADDRESS_AVERAGE_COUNT: return 32'hF;
      ADDRESS_CAPTURE_SPAN: return 32'hFFF;
      ADDRESS_C2: return 32'hFFFF;
      ADDRESS_C3: return 32'hFFFF;
      ADDRESS_DITHER: return 32'hFF;
      ADDRESS_STEP: return 32'hFF;
      ADDRESS_LINE_COUNT: return 32'hFFFF_FFFF;
      ADDRESS_OVERRUN_COUNT: return 32'hFFFF_FFFF;
      ADDRESS_DROP_COUNT: return 32'hFFFF_FFFF;
      ADDRESS_IRQ_STATUS: return 32'h7;
      ADDRESS_IRQ_ENABLE: return 32'h7;
      ADDRESS_SHARPNESS: return 32'hFFFF_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(input logic [15:0] address);
    case (address)
      ADDRESS_ID: return ID_VALUE;
      ADDRESS_STATUS: return 32'h4;
      ADDRESS_CAPTURE_SPAN: return 32'h600;
      default: return 32'h0;
    endcase
  endfunction

  string register_names [0:15] = '{"ID", "CONTROL", "STATUS", "AVERAGE_COUNT", "CAPTURE_SPAN", "DISPERSION_C2",
    "DISPERSION_C3", "ESTIMATOR_DITHER", "ESTIMATOR_STEP", "LINE_COUNT", "OVERRUN_COUNT", "DROP_COUNT", "IRQ_STATUS",
    "IRQ_ENABLE", "SHARPNESS", "address 003c"};

  function automatic string register_name(input logic [15:0] address);
    if (address < 16'h003C)
      return register_names[address[5:2]];
    return $sformatf("address %04h", address);
  endfunction

  localparam int WRITABLE_COUNT = 8;
  logic [15:0] writable [0:WRITABLE_COUNT-1] = '{ADDRESS_CONTROL, ADDRESS_AVERAGE_COUNT, ADDRESS_CAPTURE_SPAN,
    ADDRESS_C2, ADDRESS_C3, ADDRESS_DITHER, ADDRESS_STEP, ADDRESS_IRQ_ENABLE};

  // Track what the host wrote
  logic [31:0] shadow [0:15];

  function automatic void shadow_reset();
    for (int index = 0; index < 16; index++)
      shadow[index] = reset_value(16'(index * 4));
  endfunction

  // Hold the test case
  string case_folder = "tests/cases";
  string case_name = "";
  logic [31:0] settings [0:31];
  logic [31:0] resample_words [0:511];
  logic [31:0] background_words [0:511];
  logic [31:0] dispersion_words [0:255];
  logic [31:0] twiddle_words [0:255];
  logic [23:0] sweep_words [0:MAX_WORDS-1];
  logic [31:0] sweep_info [0:255];
  logic [31:0] expected_beats [0:MAX_BEATS-1];
  logic [31:0] write_list [0:255];
  int sweep_offset [0:127];
  int case_sweeps = 1;
  int case_positions = 0;
  int case_average = 1;
  int write_count = 0;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string base;
    string required [0:7];
    int total;
    base = {case_folder, "/", name, "/"};
    case_name = name;
    required = '{"settings.hex", "resample.hex", "background.hex", "dispersion.hex", "twiddle.hex",
                 "sweeps.hex", "sweep_info.hex", "expected.hex"};
    foreach (required[index])
      if (!file_exists({base, required[index]}))
        fail("case_files", {"missing ", base, required[index]});
    if (error_count > 0)
      finish_run();

    for (int index = 0; index < 256; index++) begin
      sweep_info[index] = 32'd0;
      write_list[index] = 32'hFFFF_FFFF;
    end
    $readmemh({base, "settings.hex"}, settings);
    $readmemh({base, "resample.hex"}, resample_words);
    $readmemh({base, "background.hex"}, background_words);
    $readmemh({base, "dispersion.hex"}, dispersion_words);
    $readmemh({base, "twiddle.hex"}, twiddle_words);
    $readmemh({base, "sweeps.hex"}, sweep_words);
    $readmemh({base, "sweep_info.hex"}, sweep_info);
    $readmemh({base, "expected.hex"}, expected_beats);
    write_count = 0;
    if (file_exists({base, "writes.hex"})) begin
      $readmemh({base, "writes.hex"}, write_list);
      while (write_count < 128 && write_list[2 * write_count] !== 32'hFFFF_FFFF)
        write_count++;
    end

    case_sweeps = settings[7];
    case_positions = settings[8];
    case_average = settings[0][3:0] + 1;
    if (case_sweeps < 1 || case_sweeps > 127)
      fail("case_files", $sformatf("%s has %0d sweeps", name, case_sweeps));
    if (case_positions * 256 > MAX_BEATS)
      fail("case_files", $sformatf("%s expects %0d positions", name, case_positions));
    if (settings[14] != DESIGN_TAPS)
      fail("case_files", $sformatf("%s was made for RESAMPLE_TAPS = %0d, the design has %0d", name, settings[14],
                                   DESIGN_TAPS));
    total = 0;
    for (int sweep = 0; sweep < case_sweeps && sweep < 128; sweep++) begin
      sweep_offset[sweep] = total;
      total += sweep_info[2 * sweep + 1];
      if (sweep_info[2 * sweep] == 0 || sweep_info[2 * sweep + 1] > sweep_info[2 * sweep])
        fail("case_files", $sformatf("%s sweep %0d has period %0d and %0d words", name, sweep,
                                     sweep_info[2 * sweep], sweep_info[2 * sweep + 1]));
    end
    if (total > MAX_WORDS)
      fail("case_files", $sformatf("%s has %0d digitizer words", name, total));
    if (error_count > 0)
      finish_run();
    note($sformatf("case %s: %0d sweeps, %0d positions, N = %0d, %0d host writes", name, case_sweeps,
                   case_positions, case_average, write_count));
  endtask

  // Drive the APB bus
  bit apb_busy = 1'b0;
  bit apb_abandon = 1'b0;
  realtime apb_end_time = 0.0;
  event apb_setup_event;

  // Run every transfer and its checks in one process. The simulator copies a task into each caller, and this
  // keeps the build small.
  localparam int RAW = 0;
  localparam int WRITE = 1;
  localparam int READ = 2;
  localparam int EXPECT = 3;
  localparam int REFUSED = 4;
  localparam int REFUSED_ZERO = 5;

  bit request_pending = 1'b0;
  int request_kind = RAW;
  bit request_write = 1'b0;
  bit request_now = 1'b0;
  logic [15:0] request_address = 16'd0;
  logic [31:0] request_data = 32'd0;
  logic [31:0] request_expected = 32'd0;
  string request_check = "";
  logic [31:0] response_data = 32'd0;
  logic response_error = 1'b0;
  bit response_ended = 1'b0;

  function automatic void judge_response();
    string access;
    string name;
    logic [31:0] mask;
    access = "read";
    if (request_write)
      access = "write";
    name = register_name(request_address);
    mask = request_address >= 16'h1000 ? 32'hFFFF_FFFF : field_mask(request_address);
    if (request_kind == RAW)
      return;
    if (!response_ended) begin
      fail(request_check, $sformatf("%s of %s did not end", access, name));
    end else if (request_kind == REFUSED || request_kind == REFUSED_ZERO) begin
      if (response_error !== 1'b1)
        fail(request_check, $sformatf("%s of %s ended without PSLVERR", access, name));
      else if (request_kind == REFUSED_ZERO && !request_write && response_data !== 32'd0)
        fail(request_check, $sformatf("refused read of %s returned %h", name, response_data));
    end else if (response_error !== 1'b0) begin
      fail(request_check, $sformatf("%s of %s ended with PSLVERR", access, name));
    end else if (request_write) begin
      if (request_address < 16'h0040)
        shadow[request_address[5:2]] = request_data & mask;
    end else if ($isunknown(response_data)) begin
      fail("no_x_on_read_data", $sformatf("%s reads %h", name, response_data));
    end else if (request_kind == EXPECT && (response_data & mask) !== (request_expected & mask)) begin
      fail(request_check, $sformatf("%s reads %h, expected %h", name, response_data & mask, request_expected & mask));
    end
  endfunction

  // Drive 1 ns after an apb_clk edge and sample 2 ns after it, because a resumed process can see the flops'
  // new values at the edge itself. With now set the setup phase starts at once, for back-to-back transfers
  // and for an access in the first cycle after a reset.
  initial begin
    int waited;
    logic ready;
    logic slave_error;
    logic [31:0] read_data;
    forever begin
      wait (request_pending);
      waited = 0;
      response_ended = 1'b0;
      response_error = 1'b0;
      response_data = 32'd0;
      if (!request_now) begin
        @(posedge apb_clk);
        #1;
      end
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = request_write;
      apb_paddr = request_address;
      apb_pwdata = request_data;
      -> apb_setup_event;
      @(posedge apb_clk);
      if (!apb_abandon) begin
        #1;
        apb_penable = 1'b1;
        forever begin
          #1;
          ready = apb_pready;
          slave_error = apb_pslverr;
          read_data = apb_prdata;
          @(posedge apb_clk);
          if (apb_abandon)
            break;
          if (ready === 1'b1) begin
            response_ended = 1'b1;
            response_error = slave_error;
            response_data = read_data;
            if ($isunknown(slave_error))
              fail("apb_response_known", $sformatf("PSLVERR is X at %s", register_name(request_address)));
            break;
          end
          if (ready !== 1'b0)
            fail("apb_response_known", $sformatf("PREADY is X during an access to %s", register_name(request_address)));
          waited++;
          if (waited >= APB_WAIT_LIMIT) begin
            fail("apb_access_ends", $sformatf("access to %s waited %0d cycles", register_name(request_address), waited));
            break;
          end
          #1;
        end
      end
      apb_end_time = $realtime;
      judge_response();
      #1;
      if (!apb_abandon) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
      request_pending = 1'b0;
    end
  end

  task automatic apb_request(input int kind, input bit write, input logic [15:0] address, input logic [31:0] data_in,
                             input logic [31:0] expected, input string check_name, input bit now);
    while (apb_busy)
      @(posedge apb_clk);
    apb_busy = 1'b1;
    request_kind = kind;
    request_write = write;
    request_address = address;
    request_data = data_in;
    request_expected = expected;
    request_check = check_name;
    request_now = now;
    request_pending = 1'b1;
    wait (!request_pending);
    apb_busy = 1'b0;
  endtask

  task automatic apb_transfer(input bit write, input logic [15:0] address, input logic [31:0] data_in,
                              output logic [31:0] data_out, output logic error, output bit ended,
                              input bit now = 1'b0);
    apb_request(RAW, write, address, data_in, 32'd0, "", now);
    data_out = response_data;
    error = response_error;
    ended = response_ended;
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] value,
                           input string check_name = "register_write", input bit now = 1'b0);
    apb_request(WRITE, 1'b1, address, value, 32'd0, check_name, now);
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] value,
                          input string check_name = "register_read", input bit now = 1'b0);
    apb_request(READ, 1'b0, address, 32'd0, 32'd0, check_name, now);
    value = response_data;
  endtask

  task automatic apb_expect(input logic [15:0] address, input logic [31:0] expected, input string check_name,
                            input bit now = 1'b0);
    apb_request(EXPECT, 1'b0, address, 32'd0, expected, check_name, now);
  endtask

  // Expect PSLVERR, and read data 0 where zero_data is set
  task automatic apb_refused(input bit write, input logic [15:0] address, input logic [31:0] value,
                             input string check_name, input bit zero_data = 1'b0, input bit now = 1'b0);
    apb_request(zero_data ? REFUSED_ZERO : REFUSED, write, address, value, 32'd0, check_name, now);
  endtask

  task automatic check_shadow(input string check_name);
    for (int index = 0; index < WRITABLE_COUNT; index++)
      apb_expect(writable[index], shadow[writable[index][5:2]], check_name);
  endtask

  task automatic wait_status(input int bit_index, input realtime limit_ns, input string check_name);
    logic [31:0] status;
    realtime start;
    start = $realtime;
    forever begin
      apb_read(ADDRESS_STATUS, status, check_name);
      if (status[bit_index] === 1'b1)
        break;
      if ($realtime - start > limit_ns) begin
        fail(check_name, $sformatf("STATUS bit %0d not set after %0d us (STATUS %h)", bit_index,
                                   int'(limit_ns / 1000.0), status));
        break;
      end
      repeat (40) @(posedge apb_clk);
    end
  endtask

  task automatic wait_idle(input string check_name);
    logic [31:0] status;
    wait_status(2, 400000.0, check_name);
    repeat (20) @(posedge core_clk);
    apb_read(ADDRESS_STATUS, status, check_name);
    if (status[2:0] !== 3'b100)
      fail(check_name, $sformatf("STATUS %h once idle, expected IDLE alone", status));
  endtask

  task automatic start_run(input logic [31:0] control);
    apb_write(ADDRESS_CONTROL, control, "start_acquisition");
    wait_status(0, 20000.0, "start_acquisition");
    repeat (6) @(posedge dig_clk);
  endtask

  task automatic stop_run(input logic [31:0] control, input string check_name);
    apb_write(ADDRESS_CONTROL, control & ~32'd1, check_name);
    wait_idle(check_name);
  endtask

  task automatic table_write(input logic [15:0] address, input logic [31:0] value, input string check_name);
    apb_write(address, value, check_name, 1'b0);
  endtask

  task automatic load_tables();
    note($sformatf("loading the four tables of %s", case_name));
    for (int word = 0; word < 512; word++)
      table_write(RESAMPLE_BASE + 16'(4 * word), resample_words[word], "table_write_while_idle");
    for (int word = 0; word < 512; word++)
      table_write(BACKGROUND_BASE + 16'(4 * word), background_words[word], "table_write_while_idle");
    for (int word = 0; word < 256; word++)
      table_write(DISPERSION_BASE + 16'(4 * word), dispersion_words[word], "table_write_while_idle");
    for (int word = 0; word < 256; word++)
      table_write(TWIDDLE_BASE + 16'(4 * word), twiddle_words[word], "table_write_while_idle");
    note("tables loaded");
  endtask

  task automatic write_settings();
    apb_write(ADDRESS_AVERAGE_COUNT, settings[0], "settings");
    apb_write(ADDRESS_CAPTURE_SPAN, settings[1], "settings");
    apb_write(ADDRESS_C2, settings[2], "settings");
    apb_write(ADDRESS_C3, settings[3], "settings");
    apb_write(ADDRESS_DITHER, settings[5], "settings");
    apb_write(ADDRESS_STEP, settings[6], "settings");
  endtask

  // Play sweeps to the digitizer port
  int play_next = 0;
  int play_left = 0;
  int play_sweep = -1;
  int play_word = 0;
  bit play_cut = 1'b0;
  int last_sweep = -1;
  int last_word = -1;
  int sweeps_started = 0;
  int sweeps_finished = 0;
  realtime sweep_start_time [0:255];
  logic [31:0] dig_noise = 32'h2545_F491;
  int constant_period = 0;
  logic [23:0] constant_word = 24'd0;

  always @(posedge dig_clk) begin
    int index;
    int period;
    int sent;
    dig_noise = scramble(dig_noise);
    if (play_cut) begin
      play_cut = 1'b0;
      play_left = 0;
      play_sweep = -1;
    end
    if (play_sweep < 0 && play_left > 0) begin
      play_sweep = play_next;
      play_word = 0;
      play_next++;
      play_left--;
    end
    if (play_sweep >= 0) begin
      index = play_sweep % case_sweeps;
      period = constant_period > 0 ? constant_period : sweep_info[2 * index];
      sent = constant_period > 0 ? constant_period : sweep_info[2 * index + 1];
      if (constant_period > 0)
        dig_data <= #1 constant_word;
      else if (play_word < sent)
        dig_data <= #1 sweep_words[sweep_offset[index] + play_word];
      else
        dig_data <= #1 dig_noise[23:0];
      dig_sweep_start <= #1 (play_word == 0);
      if (play_word == 0) begin
        sweep_start_time[sweeps_started % 256] = $realtime;
        sweeps_started++;
      end
      last_sweep = play_sweep;
      last_word = play_word;
      play_word++;
      if (play_word >= period) begin
        sweeps_finished++;
        play_sweep = -1;
      end
    end else begin
      dig_data <= #1 dig_noise[23:0];
      dig_sweep_start <= #1 1'b0;
      last_word = -1;
    end
  end

  // Queue sweeps between dig_clk edges
  task automatic play_sweeps(input int first, input int count);
    @(posedge dig_clk);
    #1;
    play_next = first;
    play_left = count;
  endtask

  task automatic wait_sweeps_done();
    wait (play_left == 0 && play_sweep < 0);
  endtask

  task automatic wait_word(input int sweep, input int word);
    wait (last_sweep == sweep && last_word >= word);
  endtask

  // Drive axis_tready
  int ready_mode = 0;
  int stall_left = 0;
  logic [31:0] ready_noise = 32'h6A09_E667;

  always @(posedge core_clk) begin
    ready_noise = scramble(ready_noise);
    case (ready_mode)
      1: begin
        if (stall_left > 0) begin
          stall_left--;
          axis_tready <= #1 1'b0;
        end else if (ready_noise[2:0] == 3'd0) begin
          stall_left = ready_noise[4:3] % 3;
          axis_tready <= #1 1'b0;
        end else begin
          axis_tready <= #1 1'b1;
        end
      end
      2: axis_tready <= #1 1'b0;
      default: axis_tready <= #1 1'b1;
    endcase
  end

  // Check the stream
  bit outputs_judged = 1'b0;
  bit compare_beats = 1'b0;
  int expected_position = 0;
  int beat_index = 0;
  int positions_received = 0;
  int positions_cut = 0;
  int beats_mismatched = 0;
  realtime tlast_time [0:255];
  logic [31:0] received_beats [0:2047];
  bit held_valid = 1'b0;
  logic [34:0] held_beat = 35'd0;
  int core_reset_edges = 0;

  always @(posedge core_clk) begin
    logic [31:0] expected;
    if (!outputs_judged) begin
      held_valid = 1'b0;
    end else if (core_rst_n !== 1'b1) begin
      core_reset_edges++;
      if (core_reset_edges > 1 && axis_tvalid !== 1'b0)
        fail("stream_idle_in_core_reset", $sformatf("axis_tvalid is %b while core_rst_n is low", axis_tvalid));
      if (beat_index != 0)
        positions_cut++;
      beat_index = 0;
      held_valid = 1'b0;
    end else begin
      core_reset_edges = 0;
      if ($isunknown(axis_tvalid))
        fail("no_x_on_stream", "axis_tvalid is X");
      if (held_valid && (axis_tvalid !== 1'b1 || {axis_tuser, axis_tlast, axis_tdata} !== held_beat[33:0]))
        fail("stream_holds_until_ready", $sformatf("beat %0d changed or was withdrawn before axis_tready", beat_index));
      if (axis_tvalid === 1'b1 && $isunknown({axis_tdata, axis_tlast, axis_tuser}))
        fail("no_x_on_stream", $sformatf("beat %0d of position %0d is %h (tuser %b tlast %b)", beat_index,
                                         positions_received, axis_tdata, axis_tuser, axis_tlast));
      held_valid = axis_tvalid === 1'b1 && axis_tready !== 1'b1;
      held_beat = {1'b0, axis_tuser, axis_tlast, axis_tdata};
      if (axis_tvalid === 1'b1 && axis_tready === 1'b1) begin
        if (axis_tuser !== (beat_index == 0) || axis_tlast !== (beat_index == 255))
          fail("stream_framing", $sformatf("beat %0d of position %0d has tuser %b tlast %b", beat_index,
                                           positions_received, axis_tuser, axis_tlast));
        if (compare_beats) begin
          if (expected_position >= case_positions) begin
            fail("position_count", $sformatf("position %0d arrived, %s expects %0d", expected_position, case_name,
                                             case_positions));
          end else begin
            expected = expected_beats[expected_position * 256 + beat_index];
            if (axis_tdata !== expected) begin
              beats_mismatched++;
              fail("beat_matches_model", $sformatf("position %0d beat %0d is %h, the model gives %h", expected_position,
                                                   beat_index, axis_tdata, expected));
            end
          end
        end
        if (positions_received < 8)
          received_beats[positions_received * 256 + beat_index] = axis_tdata;
        if (beat_index == 255) begin
          tlast_time[positions_received % 256] = $realtime;
          positions_received++;
          expected_position++;
          beat_index = 0;
          if (positions_received % 8 == 0 || !compare_beats)
            note($sformatf("position %0d received", positions_received));
        end else begin
          beat_index++;
        end
      end
    end
  end

  // Drive pass-through traffic
  bit dma_manual = 1'b0;
  bit dma_traffic = 1'b1;
  logic [31:0] dma_noise = 32'h3C6E_F372;

  always @(posedge fab_clk) begin
    if (!dma_manual) begin
      dma_noise = scramble(dma_noise);
      dma_in_valid <= #1 dma_traffic && dma_noise[1:0] != 2'd0;
      dma_in_last <= #1 dma_noise[4:2] == 3'd0;
      dma_in_strb <= #1 dma_noise[15:8];
      dma_credit_in <= #1 dma_traffic ? dma_noise[17:16] : 2'd0;
      dma_noise = scramble(dma_noise);
      dma_in_data[31:0] <= #1 dma_noise;
      dma_noise = scramble(dma_noise);
      dma_in_data[63:32] <= #1 dma_noise;
    end
  end

  // Model the pass-through. Both stages of each direction clear at the edge where dma_rst_n is low.
  bit dma_model_ready = 1'b0;
  logic model_valid_1 = 1'b0;
  logic model_valid_2 = 1'b0;
  logic [72:0] model_beat_1 = 73'd0;
  logic [72:0] model_beat_2 = 73'd0;
  logic [1:0] model_credit_1 = 2'd0;
  logic [1:0] model_credit_2 = 2'd0;
  int dma_beats_out = 0;
  int dma_credits_out = 0;

  always @(posedge fab_clk) begin
    if (dma_model_ready) begin
      if (dma_out_valid !== model_valid_2)
        fail("pass_through_two_cycles", $sformatf("dma_out_valid is %b, expected %b", dma_out_valid, model_valid_2));
      else if (model_valid_2 && {dma_out_last, dma_out_strb, dma_out_data} !== model_beat_2)
        fail("pass_through_two_cycles", $sformatf("dma_out beat %h, expected %h",
                                                  {dma_out_last, dma_out_strb, dma_out_data}, model_beat_2));
      if (dma_credit_out !== model_credit_2)
        fail("pass_through_two_cycles", $sformatf("dma_credit_out is %b, expected %b", dma_credit_out, model_credit_2));
      if (model_valid_2)
        dma_beats_out++;
      if (model_credit_2 != 2'd0)
        dma_credits_out++;
    end
    if (dma_rst_n !== 1'b1) begin
      model_valid_1 = 1'b0;
      model_valid_2 = 1'b0;
      model_credit_1 = 2'd0;
      model_credit_2 = 2'd0;
      dma_model_ready = 1'b1;
    end else begin
      model_valid_2 = model_valid_1;
      if (model_valid_1)
        model_beat_2 = model_beat_1;
      model_credit_2 = model_credit_1;
      model_valid_1 = dma_in_valid;
      if (dma_in_valid)
        model_beat_1 = {dma_in_last, dma_in_strb, dma_in_data};
      model_credit_1 = dma_credit_in;
    end
  end

  // Check PREADY during APB reset
  int apb_reset_edges = 0;

  always @(posedge apb_clk) begin
    if (apb_rst_n !== 1'b1) begin
      apb_reset_edges++;
      if (apb_reset_edges > 1 && apb_pready !== 1'b0)
        fail("pready_low_in_apb_reset", $sformatf("apb_pready is %b while apb_rst_n is low", apb_pready));
    end else begin
      apb_reset_edges = 0;
    end
  end

  // Pulse single resets
  realtime core_reset_start = -1.0;
  realtime core_reset_end = -1.0;

  task automatic pulse_core_reset(input real length_ns = CORE_RESET_NS);
    core_rst_n = 1'b0;
    core_reset_start = $realtime;
    play_cut = 1'b1;
    #(length_ns);
    core_rst_n = 1'b1;
    core_reset_end = $realtime;
    shadow_reset();
  endtask

  task automatic pulse_apb_reset(input real length_ns = APB_RESET_NS);
    apb_rst_n = 1'b0;
    apb_abandon = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    #(length_ns);
    apb_rst_n = 1'b1;
    apb_abandon = 1'b0;
  endtask

  task automatic pulse_dig_reset(input real length_ns = DIG_RESET_NS);
    dig_rst_n = 1'b0;
    #(length_ns);
    dig_rst_n = 1'b1;
  endtask

  // Assert every reset from a high level. A flop behind a stopped clock gate resets only on a reset edge.
  task automatic reset_all();
    note("applying every reset");
    outputs_judged = 1'b0;
    apb_abandon = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    #2;
    core_rst_n = 1'b0;
    dig_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    @(posedge fab_clk);
    #1 dma_rst_n = 1'b0;
    #200;
    core_rst_n = 1'b1;
    dig_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    apb_abandon = 1'b0;
    @(posedge fab_clk);
    #1 dma_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);
    shadow_reset();
    outputs_judged = 1'b1;
  endtask

  // Run a test case
  int position_mark = 0;
  int line_mark = 0;

  task automatic expect_positions(input int count, input string check_name);
    if (positions_received - position_mark != count)
      fail(check_name, $sformatf("%0d positions arrived, expected %0d", positions_received - position_mark, count));
    if (beat_index != 0)
      fail(check_name, $sformatf("a position stopped after %0d beats", beat_index));
    position_mark = positions_received;
  endtask

  // Tell an extra position, which had no real input, from a lost line
  task automatic expect_real_lines(input int count);
    int received;
    received = positions_received - position_mark;
    if (received > count)
      fail("no_line_without_real_input", $sformatf("%0d positions arrived from %0d real sweeps", received, count));
    else if (received < count)
      fail("every_sweep_gives_its_line", $sformatf("%0d positions arrived from %0d real sweeps", received, count));
    if (beat_index != 0)
      fail("no_line_without_real_input", $sformatf("a position stopped after %0d beats", beat_index));
    position_mark = positions_received;
  endtask

  task automatic issue_case_writes();
    for (int index = 0; index < write_count; index++) begin
      wait_word(write_list[2 * index][31:16], 256);
      apb_write(write_list[2 * index][15:0], write_list[2 * index + 1], "mid_run_register_write");
      note($sformatf("wrote %h to %s after word 256 of sweep %0d", write_list[2 * index + 1],
                     register_name(write_list[2 * index][15:0]), write_list[2 * index][31:16]));
    end
  endtask

  task automatic check_results(input string check_name);
    logic [31:0] value;
    logic [31:0] flags;
    flags = settings[13];
    apb_expect(ADDRESS_C2, settings[9], "final_coefficients");
    apb_expect(ADDRESS_C3, settings[10], "final_coefficients");
    apb_expect(ADDRESS_LINE_COUNT, settings[11], "line_count");
    apb_read(ADDRESS_OVERRUN_COUNT, value, check_name);
    if (settings[12] != 32'hFFFF_FFFF && value !== settings[12])
      fail("overrun_count", $sformatf("OVERRUN_COUNT is %0d, expected %0d", value, settings[12]));
    if (flags[0] && value == 0)
      fail("overrun_count", "OVERRUN_COUNT is 0 after an over-limit table");
    apb_read(ADDRESS_STATUS, value, check_name);
    if (value[3] !== flags[0])
      fail("status_overrun", $sformatf("STATUS.OVERRUN is %b, expected %b", value[3], flags[0]));
    apb_read(ADDRESS_IRQ_STATUS, value, check_name);
    if (value[0] !== (case_positions > 0))
      fail("irq_position_sent", $sformatf("IRQ_STATUS is %h after %0d positions", value, case_positions));
    if (value[1] !== flags[0])
      fail("irq_overrun", $sformatf("IRQ_STATUS is %h, overrun expected %b", value, flags[0]));
    if (!flags[0]) begin
      apb_expect(ADDRESS_DROP_COUNT, 32'd0, "drop_count");
      if (value[2] !== 1'b0)
        fail("drop_count", $sformatf("IRQ_STATUS is %h though no position may drop", value));
    end

    // Clear the overrun flag through IRQ_STATUS
    if (flags[0]) begin
      apb_write(ADDRESS_IRQ_STATUS, 32'h2, check_name);
      apb_read(ADDRESS_STATUS, value, check_name);
      if (value[3] !== 1'b0)
        fail("overrun_flag_clears", $sformatf("STATUS is %h after IRQ_STATUS bit 1 was written", value));
      apb_read(ADDRESS_IRQ_STATUS, value, check_name);
      if (value[1] !== 1'b0)
        fail("overrun_flag_clears", $sformatf("IRQ_STATUS is %h after bit 1 was written", value));
    end
  endtask

  // Play a case from reset to its results
  task automatic run_case(input string name, input int ready);
    load_case(name);
    reset_all();
    load_tables();
    write_settings();
    ready_mode = ready;
    compare_beats = !settings[13][1];
    expected_position = 0;
    position_mark = positions_received;
    note($sformatf("starting %s with CONTROL = %h", name, settings[4]));
    start_run(settings[4]);
    fork
      issue_case_writes();
    join_none
    play_sweeps(0, case_sweeps);
    wait_sweeps_done();
    note($sformatf("all %0d sweeps driven, stopping", case_sweeps));
    stop_run(settings[4], "stop_delivers_last_position");
    expect_positions(case_positions, "position_count");
    check_results("result_registers");
    note($sformatf("%s: %0d positions, %0d beats differ from the model", name, case_positions, beats_mismatched));
  endtask

  // Measure throughput and mark power windows
  realtime full_start = 0.0;
  realtime full_end = 0.0;
  logic [31:0] window_seed = 32'h5BD1_E995;

  task automatic test_workload();
    realtime steady;
    realtime idle_start;
    real lines;
    int first;
    int before_window;
    fork
      begin
        wait (sweeps_started >= 5);
        full_start = sweep_start_time[4];
        dma_noise = window_seed;
        wait (sweeps_started >= 13);
        full_end = sweep_start_time[12];
      end
    join_none
    first = positions_received;
    load_case("workload");
    reset_all();
    load_tables();
    write_settings();
    ready_mode = 1;
    compare_beats = !settings[13][1];
    expected_position = 0;
    position_mark = positions_received;
    note($sformatf("starting workload with CONTROL = %h", settings[4]));
    start_run(settings[4]);
    fork
      issue_case_writes();
    join_none
    play_sweeps(0, case_sweeps);
    wait_sweeps_done();

    // Wait for the next sweep with acquisition still running
    // The idle window is the state between sweeps, so RUN stays set and the digitizer keeps
    // running. The last line may stay in the FFT until the stop pushes it out.
    #5000;
    before_window = positions_received;
    idle_start = $realtime;
    dma_noise = window_seed;
    #(full_end - full_start);
    $display("FIGURE full_start_ns %0d", longint'(full_start));
    $display("FIGURE full_end_ns %0d", longint'(full_end));
    $display("FIGURE idle_start_ns %0d", longint'(idle_start));
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    apb_expect(ADDRESS_STATUS, 32'h1, "status_running_between_sweeps");

    note($sformatf("all %0d sweeps driven and the idle window done, stopping", case_sweeps));
    stop_run(settings[4], "stop_delivers_last_position");
    expect_positions(case_positions, "position_count");
    check_results("result_registers");
    note($sformatf("workload: %0d positions, %0d beats differ from the model", case_positions, beats_mismatched));

    // Measure between the first tlast and the last one before the idle window
    if (before_window - first < 2) begin
      fail("throughput", $sformatf("%0d positions arrived before the idle window, two are needed", before_window - first));
    end else begin
      steady = tlast_time[(before_window - 1) % 256] - tlast_time[first % 256];
      lines = real'((before_window - first - 1) * case_average);
      $display("FIGURE aline_khz %0.2f", lines * 1.0e6 / steady);
      if (lines * 1.0e6 / steady < 81.0)
        fail("throughput", $sformatf("%0.2f kHz", lines * 1.0e6 / steady));
    end
    apb_expect(ADDRESS_STATUS, 32'h4, "status_returns_idle");
  endtask

  // Refuse a table access between sweeps
  task automatic test_sweep50k();
    int gap_sweep;
    fork
      begin
        gap_sweep = -1;
        for (int sweep = case_sweeps - 2; sweep >= 1; sweep--)
          if (sweep_info[2 * sweep] >= sweep_info[2 * sweep + 1] + 32)
            gap_sweep = sweep;
        if (gap_sweep > 0)
          wait_word(gap_sweep, sweep_info[2 * gap_sweep + 1] + 4);
        else
          wait_word(1, 0);
        note($sformatf("table access after the data of sweep %0d", gap_sweep));
        apb_refused(1'b0, RESAMPLE_BASE + 16'd40, 32'd0, "table_access_between_sweeps_refused");
        apb_refused(1'b1, RESAMPLE_BASE + 16'd40, ~resample_words[10], "table_access_between_sweeps_refused");
      end
    join_none
    run_case("sweep50k", 1);
    apb_expect(RESAMPLE_BASE + 16'd40, resample_words[10], "table_access_between_sweeps_refused");
  endtask

  // Write a coefficient at a group boundary
  // Issue the write lead_words before the sweep start word, or after it where lead_words is negative.
  task automatic coefficient_at_boundary(input int sweep, input logic [15:0] address, input logic [15:0] value,
                                         input int lead_words, input bit strict);
    logic [31:0] data;
    logic [15:0] step;
    logic error;
    bit ended;
    step = 16'(settings[6][7:0]);
    if (lead_words > 0)
      wait_word(sweep - 1, sweep_info[2 * ((sweep - 1) % case_sweeps)] - lead_words);
    else
      wait_word(sweep, -lead_words);
    apb_transfer(1'b1, address, {16'd0, value}, data, error, ended);
    if (!ended || error !== 1'b0)
      fail("host_coefficient_wins", $sformatf("write of %s at line %0d failed", register_name(address), sweep));
    apb_transfer(1'b0, address, 32'd0, data, error, ended, 1'b1);
    if (!ended || error !== 1'b0)
      fail("host_coefficient_wins", $sformatf("read of %s at line %0d failed", register_name(address), sweep));
    else if (strict ? data[15:0] !== value
                    : data[15:0] !== value && data[15:0] !== value + step && data[15:0] !== value - step)
      fail("host_coefficient_wins", $sformatf("%s reads %h after the host wrote %h at line %0d", register_name(address),
                                              data[15:0], value, sweep));
    else
      note($sformatf("%s reads %h after the host wrote %h near the update of line %0d", register_name(address),
                     data[15:0], value, sweep));
  endtask

  task automatic test_estimator();
    run_case("estimator", 1);

    // Restart without comparing beats. The coefficients now differ from the model's run.
    note("second phase: host coefficient writes at the estimator's updates");
    compare_beats = 1'b0;
    position_mark = positions_received;
    start_run(settings[4]);
    fork
      coefficient_at_boundary(8, ADDRESS_C2, 16'h0123, 4, 1'b0);
      coefficient_at_boundary(12, ADDRESS_C3, 16'hFEDC, 2, 1'b0);
      coefficient_at_boundary(13, ADDRESS_C2, 16'h0321, -60, 1'b1);
    join_none
    play_sweeps(0, 14);
    wait_sweeps_done();
    stop_run(settings[4], "stop_delivers_last_position");
    expect_positions(14 / case_average, "position_count");
  endtask

  // Apply resets in mid-traffic
  task automatic reconfigure(input logic [31:0] control);
    apb_write(ADDRESS_AVERAGE_COUNT, 32'd0, "reconfigure");
    apb_write(ADDRESS_CAPTURE_SPAN, settings[1], "reconfigure");
    apb_write(ADDRESS_C2, settings[2], "reconfigure");
    apb_write(ADDRESS_C3, settings[3], "reconfigure");
    start_run(control);
  endtask

  task automatic apb_reset_episode(input int offset_index, input bit during_read);
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] value;
    logic error;
    bit ended;
    real offset;
    previous = shadow[ADDRESS_DITHER[5:2]];
    value = (previous + 32'd1 + pick(200)) & 32'hFF;
    offset = during_read ? offset_index * 9.1 : offset_index * 6.7;
    fork
      begin
        if (during_read)
          apb_transfer(1'b0, ADDRESS_ID, 32'd0, data, error, ended);
        else
          apb_transfer(1'b1, ADDRESS_DITHER, value, data, error, ended);
      end
      begin
        @(apb_setup_event);
        #(offset);
        pulse_apb_reset();
      end
    join

    // Read in the first cycle after release
    apb_read(ADDRESS_DITHER, data, "access_after_apb_reset", 1'b1);
    if (!during_read && data[7:0] !== previous[7:0] && data[7:0] !== value[7:0])
      fail("posted_write_applied_once", $sformatf("ESTIMATOR_DITHER reads %h, the host wrote %h over %h", data[7:0],
                                                  value[7:0], previous[7:0]));
    if (during_read && data[7:0] !== previous[7:0])
      fail("read_after_abandoned_read", $sformatf("ESTIMATOR_DITHER reads %h, expected %h", data, previous));
    shadow[ADDRESS_DITHER[5:2]] = data & 32'hFF;

    // Check the crossing keeps order
    value = pick(256);
    apb_write(ADDRESS_DITHER, value ^ 32'h55, "posted_write_applied_once");
    apb_write(ADDRESS_DITHER, value, "posted_write_applied_once");
    apb_expect(ADDRESS_DITHER, value, "posted_write_applied_once");
  endtask

  task automatic dig_reset_episode(input int offset_index, input bit start_at_release);
    real phase;
    string cycle_name;
    phase = 1.0 + offset_index * 4.1;
    play_sweeps(offset_index, 1);
    wait_word(offset_index, 100 + 53 * offset_index);
    @(posedge dig_clk);
    #(phase);
    dig_rst_n = 1'b0;
    play_cut = 1'b1;
    #(DIG_RESET_NS);
    @(posedge dig_clk);

    // Start a sweep in the first cycle after release, which the capture must not take
    if (start_at_release) begin
      #1;
      play_next = offset_index + 1;
      play_left = 1;
      @(posedge dig_clk);
      #(phase);
      dig_rst_n = 1'b1;
    end else begin
      #(phase);
      dig_rst_n = 1'b1;

      // Start a sweep in the seventh cycle instead. The capture takes it, and it overruns while the cut line
      // is padded with zero points.
      repeat (5) @(posedge dig_clk);
      #1;
      play_next = offset_index + 1;
      play_left = 1;
    end
    wait_sweeps_done();

    // Leave the digitizer quiet until the padding is over, so that the next sweep gives its line
    #25000;
    play_sweeps(offset_index + 2, 1);
    wait_sweeps_done();
    cycle_name = "seventh";
    if (start_at_release)
      cycle_name = "first";
    note($sformatf("digitizer reset %0d done, sweep start in the %s cycle after release, %0d positions so far",
                   offset_index, cycle_name, positions_received - position_mark));
  endtask

  task automatic core_reset_episode(input int offset_index, input bit during_read);
    logic [31:0] data;
    logic error;
    bit ended;
    real offset;
    logic [31:0] step_value;
    realtime finished;
    reconfigure(32'd1);
    play_sweeps(offset_index, 1);
    wait_word(offset_index, 150 + 37 * offset_index);
    offset = during_read ? offset_index * 13.7 : offset_index * 10.3;
    fork
      begin
        if (during_read)
          apb_transfer(1'b0, ADDRESS_CAPTURE_SPAN, 32'd0, data, error, ended);
        else
          apb_transfer(1'b1, ADDRESS_STEP, 32'h5A, data, error, ended);
        finished = apb_end_time;
      end
      begin
        @(apb_setup_event);
        #(offset);
        pulse_core_reset();

        // Access in the first cycle after release: refused or applied, never lost
        step_value = 32'h10 + offset_index;
        apb_transfer(1'b1, ADDRESS_STEP, step_value, data, error, ended, 1'b1);
        if (!ended)
          fail("access_after_core_reset", "write after core reset release did not end");
        else if (error === 1'b0)
          shadow[ADDRESS_STEP[5:2]] = step_value;
      end
    join
    if (!ended)
      fail("read_ends_in_core_reset", "an access that met a core reset did not end");
    if (during_read && ended && finished > core_reset_start + 3 * APB_PERIOD && finished < core_reset_end && error !== 1'b1)
      fail("read_ends_in_core_reset", "a read that ended during core reset had no PSLVERR");
    if (during_read && ended && error === 1'b0 && data[11:0] !== settings[1][11:0] && data[11:0] !== 12'h600)
      fail("read_ends_in_core_reset", $sformatf("CAPTURE_SPAN read %h during a core reset", data));
    repeat (10) @(posedge apb_clk);
    check_shadow("core_reset_clears_registers");
    apb_expect(ADDRESS_STATUS, 32'h4, "core_reset_clears_registers");
  endtask

  task automatic idle_table_episode(input int offset_index);
    logic [31:0] data;
    logic [31:0] original;
    logic error;
    logic read_error;
    bit ended;
    bit read_ended;
    logic [15:0] address;
    real offset;
    offset = offset_index * 17.3;

    // Reset the core during a table write
    address = RESAMPLE_BASE + 16'(4 * (400 + offset_index));
    original = resample_words[400 + offset_index];
    fork
      apb_transfer(1'b1, address, ~original, data, error, ended);
      begin
        @(apb_setup_event);
        #(offset);
        pulse_core_reset();
        apb_transfer(1'b0, address, 32'd0, data, read_error, read_ended, 1'b1);
        if (!read_ended)
          fail("access_after_core_reset", "table read after core reset release did not end");
      end
    join
    if (!ended)
      fail("table_access_ends_in_core_reset", "a table write that met a core reset did not end");
    repeat (10) @(posedge apb_clk);
    apb_read(address, data, "table_write_applied_once");
    if (data !== original && data !== ~original)
      fail("table_write_applied_once", $sformatf("table word reads %h, old %h", data, original));
    if (ended && error === 1'b0 && data !== ~original)
      fail("table_write_applied_once", "a table write that ended without PSLVERR was not applied");
    table_write(address, original, "table_write_while_idle");
    apb_expect(address, original, "table_read_back");

    // Reset APB during a table read
    address = DISPERSION_BASE + 16'(4 * (17 + offset_index));
    fork
      apb_transfer(1'b0, RESAMPLE_BASE + 16'(4 * offset_index), 32'd0, data, error, ended);
      begin
        @(apb_setup_event);
        #(offset);
        pulse_apb_reset();
        apb_expect(address, dispersion_words[17 + offset_index], "access_after_apb_reset", 1'b1);
      end
    join

    // Reset the digitizer during a table write
    address = TWIDDLE_BASE + 16'(4 * (200 + offset_index));
    original = twiddle_words[200 + offset_index];
    fork
      table_write(address, original ^ 32'h0F0F_0F0F, "table_write_during_dig_reset");
      begin
        @(apb_setup_event);
        #(offset_index * 5.3);
        pulse_dig_reset();
      end
    join
    apb_expect(address, original ^ 32'h0F0F_0F0F, "table_write_during_dig_reset");
    table_write(address, original, "table_write_while_idle");
  endtask

  task automatic test_resets();
    logic [31:0] overruns;
    logic [31:0] data;
    logic error;
    bit ended;
    load_case("workload");
    reset_all();
    load_tables();
    ready_mode = 1;
    compare_beats = 1'b0;
    position_mark = positions_received;

    // Reset APB during sweeps
    note("APB resets during sweeps");
    reconfigure(32'd1);
    play_sweeps(0, 3);
    for (int index = 0; index < 12; index++) begin
      apb_reset_episode(index, 1'b0);
      apb_reset_episode(index, 1'b1);
      if (index == 4 || index == 9) begin
        @(posedge fab_clk);
        #1 dma_rst_n = 1'b0;
        @(posedge fab_clk);
        #1 dma_rst_n = 1'b1;
      end
    end
    wait_sweeps_done();
    stop_run(32'd1, "stop_delivers_last_position");
    expect_real_lines(3);
    check_shadow("posted_write_applied_once");

    // Cut sweeps with digitizer resets
    note("digitizer resets during sweeps");
    apb_read(ADDRESS_OVERRUN_COUNT, overruns, "overrun_count");
    start_run(32'd1);
    for (int index = 0; index < 4; index++)
      dig_reset_episode(index, index % 2 == 0);
    stop_run(32'd1, "stop_delivers_last_position");
    expect_real_lines(4);
    apb_expect(ADDRESS_OVERRUN_COUNT, overruns + 2, "sweep_taken_seventh_cycle_after_dig_reset");

    // Reset the core during sweeps
    note("core resets during sweeps");
    for (int index = 0; index < 8; index++)
      core_reset_episode(index, index % 2 == 1);
    reconfigure(32'd1);
    play_sweeps(1, 1);
    wait_sweeps_done();
    stop_run(32'd1, "stop_delivers_last_position");
    expect_real_lines(1);
    apb_expect(ADDRESS_LINE_COUNT, 32'd1, "line_count_after_core_reset");

    // Reset during idle table accesses
    note("resets during table accesses while idle");
    for (int index = 0; index < 4; index++)
      idle_table_episode(index);

    // Apply every reset at once
    note("every reset at once");
    reconfigure(32'd1);
    play_sweeps(2, 1);
    wait_word(2, 300);
    fork
      apb_transfer(1'b1, ADDRESS_STEP, 32'h77, data, error, ended);
      begin
        @(apb_setup_event);
        #13.0;
        @(posedge fab_clk);
        #1 dma_rst_n = 1'b0;
        dig_rst_n = 1'b0;
        play_cut = 1'b1;
        fork
          pulse_core_reset();
          pulse_apb_reset();
        join
        dig_rst_n = 1'b1;
        @(posedge fab_clk);
        #1 dma_rst_n = 1'b1;
      end
    join
    apb_transfer(1'b0, ADDRESS_ID, 32'd0, data, error, ended, 1'b1);
    if (!ended)
      fail("access_after_every_reset", "read after release did not end");
    else if (error === 1'b0 && data !== ID_VALUE)
      fail("access_after_every_reset", $sformatf("ID reads %h", data));
    repeat (10) @(posedge apb_clk);
    shadow_reset();
    check_shadow("every_reset_clears_registers");
    for (int address = 'h24; address <= 'h38; address += 4)
      apb_expect(16'(address), reset_value(16'(address)), "every_reset_clears_registers");

    // Check for X after one sweep
    apb_write(ADDRESS_DITHER, 32'd5, "reconfigure");
    apb_write(ADDRESS_STEP, 32'd3, "reconfigure");
    reconfigure(32'd3);
    play_sweeps(3, 1);
    wait_sweeps_done();
    stop_run(32'd3, "stop_delivers_last_position");
    expect_real_lines(1);
    apb_expect(ADDRESS_C2, settings[2], "no_x_after_reset");
    apb_expect(ADDRESS_C3, settings[3], "no_x_after_reset");
    apb_read(ADDRESS_SHARPNESS, data, "no_x_after_reset");
    apb_expect(ADDRESS_LINE_COUNT, 32'd1, "line_count_after_core_reset");
  endtask

  // Check the APB rules
  task automatic test_apb();
    logic [31:0] data;
    logic [31:0] value;
    logic error;
    bit ended;
    logic [15:0] address;
    logic [15:0] unmapped [0:4];
    logic [15:0] table_gaps [0:14];
    logic [15:0] alias_address;
    logic [31:0] alias_value;
    load_case("workload");
    reset_all();
    ready_mode = 1;
    compare_beats = 1'b0;

    // Read reset values
    note("register reset values");
    for (int offset = 0; offset <= 'h38; offset += 4)
      apb_expect(16'(offset), reset_value(16'(offset)), "register_reset_values");

    // Load and read back tables
    load_tables();
    note("table read-back while idle");
    for (int index = 0; index < 8; index++) begin
      int word;
      word = index == 0 ? 0 : index == 7 ? 255 : pick(256);
      apb_expect(RESAMPLE_BASE + 16'(4 * word), resample_words[word], "table_read_back");
      apb_expect(RESAMPLE_BASE + 16'(4 * (word + 256)), resample_words[word + 256], "table_read_back");
      apb_expect(BACKGROUND_BASE + 16'(4 * (word + 256)), background_words[word + 256], "table_read_back");
      apb_expect(BACKGROUND_BASE + 16'(4 * word), background_words[word], "table_read_back");
      apb_expect(DISPERSION_BASE + 16'(4 * word), dispersion_words[word], "table_read_back");
      apb_expect(TWIDDLE_BASE + 16'(4 * word), twiddle_words[word], "table_read_back");
    end
    note("table write and immediate read-back at several apb_clk phases");
    for (int index = 0; index < 6; index++) begin
      address = TWIDDLE_BASE + 16'(4 * (60 + index));
      value = twiddle_words[60 + index] ^ 32'h8001_0001;
      apb_stretch = 2.3 * index;
      apb_write(address, value, "table_write_while_idle");
      apb_expect(address, value, "table_read_after_write", 1'b1);
      apb_write(address, twiddle_words[60 + index], "table_write_while_idle");
      apb_expect(address, twiddle_words[60 + index], "table_read_after_write", 1'b1);
    end

    // Access unmapped addresses
    note("unmapped addresses");
    unmapped = '{16'h003C, 16'h0040, 16'h0100, 16'h0FFC, 16'h5000};
    table_gaps = '{16'h1800, 16'h1C04, 16'h1FFC, 16'h2800, 16'h2C08, 16'h2FFC, 16'h3400, 16'h3804, 16'h3BFC, 16'h3C00,
                   16'h3FFC, 16'h4400, 16'h4808, 16'h4FFC, 16'hFFFC};
    foreach (unmapped[index])
      apb_refused(1'b0, unmapped[index], 32'd0, "unmapped_address", 1'b1);
    foreach (table_gaps[index])
      apb_refused(1'b0, table_gaps[index], 32'd0, "unmapped_address", 1'b1);
    apb_refused(1'b1, 16'h5000, 32'hFFFF_FFFF, "unmapped_address");
    foreach (table_gaps[index])
      apb_refused(1'b1, table_gaps[index], 32'hFFFF_FFFF, "unmapped_address");

    // Read back the word that each gap address would reach if its upper bits were ignored
    foreach (table_gaps[index]) begin
      case (table_gaps[index][15:12])
        4'h1: begin
          alias_address = RESAMPLE_BASE + {5'd0, table_gaps[index][10:2], 2'd0};
          alias_value = resample_words[table_gaps[index][10:2]];
        end
        4'h2: begin
          alias_address = BACKGROUND_BASE + {5'd0, table_gaps[index][10:2], 2'd0};
          alias_value = background_words[table_gaps[index][10:2]];
        end
        4'h3: begin
          alias_address = DISPERSION_BASE + {6'd0, table_gaps[index][9:2], 2'd0};
          alias_value = dispersion_words[table_gaps[index][9:2]];
        end
        4'h4: begin
          alias_address = TWIDDLE_BASE + {6'd0, table_gaps[index][9:2], 2'd0};
          alias_value = twiddle_words[table_gaps[index][9:2]];
        end
        default: continue;
      endcase
      apb_expect(alias_address, alias_value, "table_gap_changes_nothing");
    end
    apb_write(16'h003C, 32'hFFFF_FFFF, "unmapped_address");
    apb_write(16'h0FFC, 32'hFFFF_FFFF, "unmapped_address");
    apb_write(ADDRESS_ID, 32'h0, "read_only_register");
    apb_write(ADDRESS_LINE_COUNT, 32'hFFFF_FFFF, "read_only_register");
    apb_write(ADDRESS_SHARPNESS, 32'hFFFF_FFFF, "read_only_register");
    for (int offset = 0; offset <= 'h38; offset += 4)
      apb_expect(16'(offset), reset_value(16'(offset)), "unmapped_address");
    apb_expect(RESAMPLE_BASE + 16'h7FC, resample_words[511], "unmapped_address");

    // Write a table right after RUN
    note("table accesses while running");
    apb_write(ADDRESS_AVERAGE_COUNT, 32'd0, "register_write");
    apb_write(ADDRESS_CAPTURE_SPAN, settings[1], "register_write");
    apb_write(ADDRESS_CONTROL, 32'd1, "register_write");
    apb_refused(1'b1, BACKGROUND_BASE + 16'd28, ~background_words[7], "table_write_after_run_refused", 1'b0, 1'b1);
    apb_refused(1'b0, RESAMPLE_BASE + 16'd12, 32'd0, "table_access_while_running_refused");
    apb_refused(1'b1, DISPERSION_BASE + 16'd12, ~dispersion_words[3], "table_access_while_running_refused");
    apb_refused(1'b1, TWIDDLE_BASE + 16'd12, ~twiddle_words[3], "table_access_while_running_refused");
    apb_expect(ADDRESS_STATUS, 32'h1, "status_running");
    repeat (6) @(posedge dig_clk);

    // Read back at moving phases
    note("register write and immediate read-back during sweeps");
    play_sweeps(0, 3);
    for (int index = 0; index < 24; index++) begin
      address = index % 3 == 0 ? ADDRESS_DITHER : index % 3 == 1 ? ADDRESS_STEP : ADDRESS_C3;
      value = scramble(32'h1000 + index) & field_mask(address);
      apb_stretch = 1.7 * (index % 7);
      apb_write(address, value, "read_after_posted_write");
      apb_expect(address, value, "read_after_posted_write", 1'b1);
    end

    // Fill the posted FIFO
    for (int index = 0; index < 6; index++)
      apb_write(index % 2 == 0 ? ADDRESS_DITHER : ADDRESS_STEP, 32'h30 + index, "posted_fifo_full", index > 0);
    check_shadow("posted_fifo_full");
    wait_sweeps_done();

    // Write RUN while flushing
    apb_write(ADDRESS_CONTROL, 32'd0, "run_while_flushing_ignored");
    apb_write(ADDRESS_CONTROL, 32'd1, "run_while_flushing_ignored");
    wait_idle("run_while_flushing_ignored");
    repeat (200) @(posedge core_clk);
    apb_expect(ADDRESS_STATUS, 32'h4, "run_while_flushing_ignored");
    shadow[ADDRESS_CONTROL[5:2]] = 32'd0;
    apb_expect(BACKGROUND_BASE + 16'd28, background_words[7], "table_access_while_running_refused");
    apb_expect(RESAMPLE_BASE + 16'd12, resample_words[3], "table_access_while_running_refused");
    apb_expect(DISPERSION_BASE + 16'd12, dispersion_words[3], "table_access_while_running_refused");
    apb_expect(TWIDDLE_BASE + 16'd12, twiddle_words[3], "table_access_while_running_refused");
    expect_positions(3, "position_count");

    // Raise the position-sent interrupt
    note("interrupts");
    if (apb_irq !== 1'b0)
      fail("irq", "apb_irq is set with IRQ_ENABLE = 0");
    apb_expect(ADDRESS_IRQ_STATUS, 32'h1, "irq_position_sent");
    apb_write(ADDRESS_IRQ_ENABLE, 32'h1, "irq");
    repeat (8) @(posedge apb_clk);
    #1;
    if (apb_irq !== 1'b1)
      fail("irq", "apb_irq is not set with IRQ_STATUS bit 0 enabled");
    apb_write(ADDRESS_IRQ_STATUS, 32'h0, "irq");
    apb_write(ADDRESS_IRQ_STATUS, 32'h6, "irq");
    apb_expect(ADDRESS_IRQ_STATUS, 32'h1, "irq_write_one_clears");
    repeat (8) @(posedge apb_clk);
    #1;
    if (apb_irq !== 1'b1)
      fail("irq", "apb_irq fell after writing zeros to IRQ_STATUS bit 0");
    apb_write(ADDRESS_IRQ_STATUS, 32'h1, "irq");
    apb_expect(ADDRESS_IRQ_STATUS, 32'h0, "irq_write_one_clears");
    repeat (8) @(posedge apb_clk);
    #1;
    if (apb_irq !== 1'b0)
      fail("irq", "apb_irq is still set after IRQ_STATUS was cleared");

    // Drop a position with axis_tready low
    apb_write(ADDRESS_IRQ_ENABLE, 32'h4, "irq");
    ready_mode = 2;
    start_run(32'd1);
    play_sweeps(0, 3);
    wait_sweeps_done();
    apb_write(ADDRESS_CONTROL, 32'd0, "irq_position_dropped");
    #40000;
    ready_mode = 1;
    wait_idle("irq_position_dropped");
    apb_read(ADDRESS_DROP_COUNT, data, "irq_position_dropped");
    if (data < 1 || data > 2)
      fail("drop_count", $sformatf("DROP_COUNT is %0d after a held stream", data));
    expect_positions(3 - data, "drop_count");
    apb_expect(ADDRESS_IRQ_STATUS, 32'h5, "irq_position_dropped");
    repeat (8) @(posedge apb_clk);
    #1;
    if (apb_irq !== 1'b1)
      fail("irq", "apb_irq is not set with IRQ_STATUS bit 2 enabled");
    apb_write(ADDRESS_IRQ_STATUS, 32'h7, "irq");
    repeat (8) @(posedge apb_clk);
    #1;
    if (apb_irq !== 1'b0)
      fail("irq", "apb_irq is still set after IRQ_STATUS was cleared");
    apb_expect(ADDRESS_IRQ_STATUS, 32'h0, "irq_write_one_clears");
  endtask

  // Pulse dma_rst_n around traffic
  int directed_seen = 0;

  task automatic dma_drive(input logic valid, input logic [63:0] data, input logic [1:0] credit);
    dma_in_valid = valid;
    dma_in_data = data;
    dma_in_strb = data[7:0];
    dma_in_last = data[8];
    dma_credit_in = credit;
  endtask

  // Send beats during and after a pulse
  task automatic dma_pulse(input int length);
    logic [63:0] marker;
    @(posedge fab_clk);
    #2;
    dma_manual = 1'b1;
    for (int cycle = 0; cycle < length; cycle++) begin
      @(posedge fab_clk);
      #1;
      dma_rst_n = 1'b0;
      dma_drive(1'b1, {32'hDEAD_0000 + cycle, 32'h0BAD_BEEF}, 2'd3);
    end
    @(posedge fab_clk);
    #1;
    dma_rst_n = 1'b1;
    marker = {32'h0000_F157, 24'd0, 8'(length)};
    dma_drive(1'b1, marker, 2'd2);
    @(posedge fab_clk);
    #1;
    dma_drive(1'b0, 64'd0, 2'd0);
    @(posedge fab_clk);
    #1;
    if (dma_out_valid === 1'b1 && dma_out_data === marker && dma_credit_out === 2'd2)
      directed_seen++;
    else
      fail("pass_through_first_cycle_after_reset", $sformatf("after a %0d-cycle pulse: valid %b beat %h credit %b",
                                                             length, dma_out_valid, dma_out_data, dma_credit_out));
    dma_manual = 1'b0;
  endtask

  task automatic test_passthrough();
    int beats_before;
    reset_all();
    ready_mode = 1;
    note("pass-through traffic with dma_rst_n pulses");
    repeat (200) @(posedge fab_clk);
    dma_pulse(1);
    repeat (37) @(posedge fab_clk);
    dma_pulse(2);
    repeat (41) @(posedge fab_clk);
    dma_pulse(3);
    repeat (29) @(posedge fab_clk);
    dma_pulse(5);
    repeat (3) @(posedge fab_clk);
    dma_pulse(1);
    dma_pulse(8);

    // Pulse during random traffic
    for (int index = 0; index < 6; index++) begin
      repeat (13 + index) @(posedge fab_clk);
      #1 dma_rst_n = 1'b0;
      repeat (1 + index % 3) @(posedge fab_clk);
      #1 dma_rst_n = 1'b1;
    end
    beats_before = dma_beats_out;
    repeat (200) @(posedge fab_clk);
    if (dma_beats_out - beats_before < 50)
      fail("pass_through_two_cycles", $sformatf("only %0d beats came out in 200 cycles", dma_beats_out - beats_before));
    if (directed_seen != 6)
      fail("pass_through_first_cycle_after_reset", $sformatf("%0d of 6 marked beats seen", directed_seen));
    note($sformatf("%0d beats and %0d credits passed", dma_beats_out, dma_credits_out));
  endtask

  // Compute the expected spectrum of a synthetic line. This holds only for a table of constant step 3.0, a zero
  // background, zero coefficients and N = 1, where every point is 16 times one raw sample.
  function automatic logic signed [15:0] saturate(input longint value);
    if (value > 32767)
      return 16'sd32767;
    if (value < -32768)
      return -16'sd32768;
    return 16'(value);
  endfunction

  function automatic void octant_lookup(input logic [31:0] table_words [0:255], input int angle, output longint cosine,
                                        output longint sine);
    int octant;
    int folded;
    longint c;
    longint s;
    octant = (angle >> 8) & 7;
    folded = octant % 2 == 1 ? 256 - (angle & 255) : angle & 255;
    if (folded == 256) begin
      c = 23170;
      s = 23170;
    end else begin
      c = longint'(signed'(table_words[folded][15:0]));
      s = longint'(signed'(table_words[folded][31:16]));
    end
    case (octant)
      0: begin cosine = c; sine = s; end
      1: begin cosine = s; sine = c; end
      2: begin cosine = -s; sine = c; end
      3: begin cosine = -c; sine = s; end
      4: begin cosine = -c; sine = -s; end
      5: begin cosine = -s; sine = -c; end
      6: begin cosine = s; sine = -c; end
      default: begin cosine = c; sine = -s; end
    endcase
  endfunction

  // Weight of the node at the point itself, where the fraction is zero
  function automatic longint centre_weight();
    int low;
    longint product;
    longint divisor;
    longint gain;
    low = -((DESIGN_TAPS - 1) / 2);
    product = 4096;
    divisor = 1;
    for (int node = low; node < low + DESIGN_TAPS; node++)
      if (node != 0) begin
        product = (product * (-4096 * node)) >>> 12;
        divisor = divisor * (-node);
      end
    gain = (2 * 65536 + divisor) / (2 * divisor);
    if (divisor < 0)
      gain = -((2 * 65536 - divisor) / (-2 * divisor));
    return (product * gain) >>> 16;
  endfunction

  function automatic void reference_spectrum(input logic [11:0] samples [0:1023], input int position);
    longint re [0:1023];
    longint im [0:1023];
    longint a_re;
    longint a_im;
    longint b_re;
    longint b_im;
    longint wr;
    longint wi;
    longint cosine;
    longint sine;
    longint weight;
    longint point;
    longint power;
    int span;
    int e;
    int angle;
    int bin;
    int q;
    logic [15:0] levels [0:511];
    logic [9:0] j;
    weight = centre_weight();
    cosine = longint'(signed'(dispersion_words[0][15:0]));
    sine = longint'(signed'(dispersion_words[0][31:16]));

    // Resample and correct with zero phase
    for (int index = 0; index < 1024; index++) begin
      point = saturate(((longint'(samples[index]) - 2048) * weight) >>> 8);
      re[index] = (point * cosine) >>> 15;
      im[index] = (point * -sine) >>> 15;
    end

    // Run the ten butterfly stages and their rotations
    for (int stage = 1; stage <= 10; stage++) begin
      span = 1 << (10 - stage);
      for (int index = 0; index < 1024; index++)
        if ((index & span) == 0) begin
          a_re = re[index];
          a_im = im[index];
          b_re = re[index + span];
          b_im = im[index + span];
          re[index] = (a_re + b_re) >>> 1;
          im[index] = (a_im + b_im) >>> 1;
          re[index + span] = (a_re - b_re) >>> 1;
          im[index + span] = (a_im - b_im) >>> 1;
        end
      if (stage < 10)
        for (int index = 0; index < 1024; index++) begin
          j = index;
          e = 0;
          angle = -1;
          case (stage)
            2: e = (2 * j[7] + j[6]) * (j[9] + 2 * j[8]);
            4: angle = 2 * j[5:0] * (j[9] + 2 * j[8] + 4 * j[7] + 8 * j[6]) % 2048;
            6: e = (2 * j[3] + j[2]) * (j[5] + 2 * j[4]);
            8: angle = 32 * (2 * j[1] + j[0]) * (j[5] + 2 * j[4] + 4 * j[3] + 8 * j[2]);
            default: begin
              if ((stage == 1 && j[9] && j[8]) || (stage == 3 && j[7] && j[6]) || (stage == 5 && j[5] && j[4]) ||
                  (stage == 7 && j[3] && j[2]) || (stage == 9 && j[1] && j[0]))
                e = 4;
            end
          endcase

          // Pick the table twiddle or the W16 constant
          wr = 32767;
          wi = 0;
          if (angle >= 0) begin
            octant_lookup(twiddle_words, angle, wr, wi);
            wi = -wi;
          end else begin
            case (e)
              1: begin wr = 30274; wi = -12540; end
              2: begin wr = 23170; wi = -23170; end
              3: begin wr = 12540; wi = -30274; end
              6: begin wr = -23170; wi = -23170; end
              9: begin wr = -30274; wi = 12540; end
              default: ;
            endcase
          end
          if (e == 4) begin
            a_re = re[index];
            re[index] = saturate(im[index]);
            im[index] = saturate(-a_re);
          end else if (angle >= 0 || e > 0) begin
            a_re = re[index];
            a_im = im[index];
            re[index] = saturate((a_re * wr - a_im * wi) >>> 15);
            im[index] = saturate((a_re * wi + a_im * wr) >>> 15);
          end
        end
    end

    // Take the log power of the positive bins
    for (q = 0; q < 1024; q += 2) begin
      j = q;
      bin = {j[0], j[1], j[2], j[3], j[4], j[5], j[6], j[7], j[8], j[9]};
      power = re[q] * re[q] + im[q] * im[q];
      if (power == 0) begin
        levels[bin] = 16'd0;
      end else begin
        e = 0;
        while ((power >> (e + 1)) != 0)
          e++;
        levels[bin] = 16'(e * 2048 + ((((power << (31 - e)) & 64'hFFFF_FFFF) >> 20) & 2047));
      end
    end
    for (int beat = 0; beat < 256; beat++)
      expected_beats[position * 256 + beat] = {levels[2 * beat + 1], levels[2 * beat]};
  endfunction

  // Build sweeps of a chirp from bin 240 to bin 256, where each point takes raw sample 3i + 3. Bins 240 to 255
  // carry large values through the W64 twiddle of exponent 45, where the FFT rounding otherwise hides a one-LSB
  // twiddle error.
  localparam int CHIRP_WORDS = 1540;

  task automatic make_chirp_case(input int count);
    logic [11:0] samples [0:1023];
    logic [11:0] raw [0:2 * CHIRP_WORDS - 1];
    real phase;
    real frequency;
    case_name = "chirp";
    case_sweeps = count;
    case_positions = count;
    case_average = 1;
    for (int sweep = 0; sweep < count; sweep++) begin
      phase = 0.9 * sweep;

      // Fill the samples between points with a small pattern
      for (int index = 0; index < 2 * CHIRP_WORDS; index++)
        raw[index] = 12'(2048 + 200 * ((index * 7 + sweep) % 5) - 400);
      for (int index = 0; index < 1024; index++) begin
        samples[index] = 12'(2048 + int'(2047.0 * $cos(phase)));
        raw[3 * index + 3] = samples[index];
        frequency = 240.0 + 16.0 * index / 1024.0;
        phase += 2.0 * 3.14159265358979 * frequency / 1024.0;
      end
      sweep_offset[sweep] = sweep * CHIRP_WORDS;
      sweep_info[2 * sweep] = CHIRP_WORDS + 20;
      sweep_info[2 * sweep + 1] = CHIRP_WORDS;
      for (int word = 0; word < CHIRP_WORDS; word++)
        sweep_words[sweep * CHIRP_WORDS + word] = {raw[2 * word + 1], raw[2 * word]};
      reference_spectrum(samples, sweep);
    end
  endtask

  // Check SRAM reads under a point every other cycle. A constant input with zero background and zero
  // coefficients has a spectrum of DC alone, so a stale or unknown delay-line read shows in bins 1 to 511.
  task automatic test_pattern();
    int first;
    logic [31:0] line_total;
    logic [15:0] direct;
    load_case("sweep50k");
    reset_all();
    ready_mode = 1;
    compare_beats = 1'b0;
    note("step 3.0 table, zero background, constant input");
    for (int word = 0; word < 512; word++)
      table_write(RESAMPLE_BASE + 16'(4 * word), 32'h3000_3000, "table_write_while_idle");
    for (int word = 0; word < 512; word++)
      table_write(BACKGROUND_BASE + 16'(4 * word), 32'd0, "table_write_while_idle");
    for (int word = 0; word < 256; word++)
      table_write(DISPERSION_BASE + 16'(4 * word), dispersion_words[word], "table_write_while_idle");
    for (int word = 0; word < 256; word++)
      table_write(TWIDDLE_BASE + 16'(4 * word), twiddle_words[word], "table_write_while_idle");
    apb_write(ADDRESS_AVERAGE_COUNT, 32'd0, "settings");

    // Capture 2000 words per sweep start. The count restarts at every sweep start while running, and after the
    // stop 460 words arrive once the last line is done, more than the capture FIFO holds.
    apb_write(ADDRESS_CAPTURE_SPAN, 32'd2000, "settings");

    // Sweep 1540 words, since 1024 points of step 3 need 3073 samples
    constant_period = 1540;
    constant_word = {12'd2148, 12'd2148};
    first = positions_received;
    position_mark = positions_received;
    start_run(32'd1);
    play_sweeps(0, 4);
    wait_sweeps_done();
    stop_run(32'd1, "stop_delivers_last_position");
    constant_period = 0;
    expect_positions(4, "one_point_every_other_cycle");
    if (first + 4 > 8) begin
      fail("one_point_every_other_cycle", "positions beyond the kept beats");
    end else begin
      direct = received_beats[first * 256][15:0];
      if (direct == 16'd0)
        fail("one_point_every_other_cycle", "bin 0 is zero for a constant input");
      for (int position = first; position < first + 4; position++)
        for (int beat = 0; beat < 256; beat++)
          if (received_beats[position * 256 + beat] !== (beat == 0 ? {16'd0, direct} : 32'd0))
            fail("one_point_every_other_cycle", $sformatf("position %0d beat %0d is %h, bin 0 is %h elsewhere",
                                                          position - first, beat, received_beats[position * 256 + beat],
                                                          direct));
      note($sformatf("bin 0 reads %h in every position, bins 1 to 511 read 0", direct));
    end

    // Read a twiddle word after the FFT has stepped. The access restarts the twiddle prefetch from the point at
    // the multiplier.
    apb_expect(TWIDDLE_BASE + 16'h180, twiddle_words[96], "table_read_back");

    note("chirp across bins 240 to 256, checked against the bench's own spectrum");
    make_chirp_case(6);
    apb_read(ADDRESS_LINE_COUNT, line_total, "line_count");
    compare_beats = 1'b1;
    expected_position = 0;
    start_run(32'd1);
    play_sweeps(0, case_sweeps);
    wait_sweeps_done();
    stop_run(32'd1, "stop_delivers_last_position");
    compare_beats = 1'b0;
    expect_positions(case_sweeps, "w64_twiddle_spectrum");
    apb_expect(ADDRESS_LINE_COUNT, line_total + case_sweeps, "stale_capture_words_dropped");
    apb_expect(ADDRESS_OVERRUN_COUNT, 32'd0, "stale_capture_words_dropped");
  endtask

  // Stop and restart acquisition
  task automatic test_stop();
    logic [31:0] line_total;
    load_case("workload");
    reset_all();
    load_tables();
    write_settings();
    ready_mode = 1;
    compare_beats = 1'b1;

    note("stop in the middle of position 1");
    expected_position = 0;
    position_mark = positions_received;
    start_run(settings[4]);
    play_sweeps(0, 7);
    wait_word(6, 300);
    apb_write(ADDRESS_CONTROL, settings[4] & ~32'd1, "stop_discards_partial_position");
    wait_sweeps_done();
    wait_idle("status_returns_idle");
    expect_positions(1, "stop_discards_partial_position");
    apb_read(ADDRESS_LINE_COUNT, line_total, "line_count");

    note("restart and stop after two whole positions");

    // Restart the twiddle prefetch
    apb_expect(TWIDDLE_BASE + 16'h180, twiddle_words[96], "table_read_back");
    expected_position = 0;
    start_run(settings[4]);
    play_sweeps(0, 8);
    wait_sweeps_done();

    // Stop only after the resampler has been idle for a while, so that the flush starts from a closed FFT region
    #2000;
    stop_run(settings[4], "stop_delivers_last_position");
    expect_positions(2, "stop_delivers_last_position");
    apb_expect(ADDRESS_LINE_COUNT, line_total + 32'd8, "line_count");

    note("stop right after a sweep start");
    apb_expect(TWIDDLE_BASE + 16'h180, twiddle_words[96], "table_read_back");
    expected_position = 0;
    start_run(settings[4]);
    play_sweeps(0, 5);
    wait_word(4, 1);
    apb_write(ADDRESS_CONTROL, settings[4] & ~32'd1, "stop_after_sweep_start");
    wait_sweeps_done();
    wait_idle("status_returns_idle");
    expect_positions(1, "stop_after_sweep_start");
    apb_expect(ADDRESS_DROP_COUNT, 32'd0, "drop_count");
  endtask

  // Select the run
  initial begin
    int seed;
    string folder;
    shadow_reset();
    for (int index = 0; index < 256; index++) begin
      sweep_start_time[index] = 0.0;
      tlast_time[index] = 0.0;
    end
    if ($value$plusargs("seed=%d", seed))
      script_noise = script_noise ^ seed;
    if ($value$plusargs("cases=%s", folder))
      case_folder = folder;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    note($sformatf("run %s, core_clk %0.2f ns", test_name, core_period));
    watchdog_ns = 4.0e6;
    if ($value$plusargs("watchdog_us=%d", seed))
      watchdog_ns = seed * 1000.0;
    #2;
    case (test_name)
      "workload": test_workload();
      "sweep50k": test_sweep50k();
      "average16": run_case("average16", 1);
      "estimator": test_estimator();
      "overrun": run_case("overrun", 1);
      "resets": test_resets();
      "apb": test_apb();
      "passthrough": test_passthrough();
      "stop": test_stop();
      "pattern": test_pattern();
      default: fail("run_name", {"no run named ", test_name});
    endcase
    repeat (4) @(posedge core_clk);
    finish_run();
  end

endmodule
