// Four-state reset testbench
`timescale 1ns/1ps

module four_state_tb;

  localparam real DIG_PERIOD = 16.0;
  localparam real APB_PERIOD = 20.0;
  localparam real FAB_PERIOD = 10.0;
  localparam real CORE_RESET_NS = 80.0;
  localparam real DIG_RESET_NS = 64.0;
  localparam real APB_RESET_NS = 80.0;
  localparam int RUN_CYCLES = 400;
  localparam int READ_CYCLE = 60;
  localparam int READ_WAIT_LIMIT = 200;

  // Block identifier, 0x4F430002 from release 1.5 on (+id=4F430002)
  logic [31:0] id_value = 32'h4F43_0001;

  // Clocks and inputs
  real core_period = 12.0;
  logic core_clk = 1'b0;
  logic dig_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic dig_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic dma_rst_n = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = 16'd0;

  // Outputs
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire apb_irq;
  wire [31:0] axis_tdata;
  wire axis_tvalid;
  wire axis_tlast;
  wire axis_tuser;
  wire [1:0] dma_credit_out;
  wire [63:0] dma_out_data;
  wire [7:0] dma_out_strb;
  wire dma_out_valid;
  wire dma_out_last;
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
    .dig_data(24'd0),
    .dig_sweep_start(1'b0),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .axis_tdata(axis_tdata),
    .axis_tvalid(axis_tvalid),
    .axis_tlast(axis_tlast),
    .axis_tuser(axis_tuser),
    .axis_tready(1'b0),
    .dma_in_data(64'd0),
    .dma_in_strb(8'd0),
    .dma_in_valid(1'b0),
    .dma_in_last(1'b0),
    .dma_credit_out(dma_credit_out),
    .dma_out_data(dma_out_data),
    .dma_out_strb(dma_out_strb),
    .dma_out_valid(dma_out_valid),
    .dma_out_last(dma_out_last),
    .dma_credit_in(2'd0),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // Run the clocks from unrelated phases
  initial begin
    real requested;
    requested = 0.0;
    if ($value$plusargs("period_ns=%f", requested) && requested > 0.0) begin
      core_period = requested;
      $display("four_state_tb: core_clk period %0.2f ns", core_period);
    end
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.1;
    forever #(DIG_PERIOD / 2.0) dig_clk = ~dig_clk;
  end

  initial begin
    #5.3;
    forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
  end

  initial begin
    #1.7;
    forever #(FAB_PERIOD / 2.0) fab_clk = ~fab_clk;
  end

  // Control outputs
  wire [25:0] control_outputs = {apb_pready, apb_pslverr, apb_irq, axis_tvalid, axis_tlast, axis_tuser,
                                 dma_out_valid, dma_out_last, dma_credit_out, scan_out};
  string control_names [0:9] = '{"apb_pready", "apb_pslverr", "apb_irq", "axis_tvalid", "axis_tlast",
                                 "axis_tuser", "dma_out_valid", "dma_out_last", "dma_credit_out", "scan_out"};
  int control_widths [0:9] = '{1, 1, 1, 1, 1, 1, 1, 1, 2, 16};

  int error_count = 0;
  int sample_count = 0;
  int unknown_counts [0:9] = '{default: 0};
  bit checking = 1'b0;
  realtime check_start = 0.0;

  // Count unknown samples per output, print the first of each
  function automatic void report_unknown();
    int bit_index;
    bit_index = 26;
    for (int signal = 0; signal < 10; signal++) begin
      bit_index -= control_widths[signal];
      for (int offset = 0; offset < control_widths[signal]; offset++)
        if ($isunknown(control_outputs[bit_index + offset])) begin
          error_count++;
          unknown_counts[signal]++;
          if (unknown_counts[signal] == 1)
            $display("four_state_tb: %s bit %0d is %b at %0t", control_names[signal], offset,
                     control_outputs[bit_index + offset], $realtime);
        end
    end
  endfunction

  // Check the outputs on a fine grid and at every change
  initial begin
    wait (checking);
    forever begin
      sample_count++;
      if ($isunknown(control_outputs))
        report_unknown();
      #0.5;
    end
  end

  always @(control_outputs) begin
    #0;
    if (checking && $isunknown(control_outputs))
      report_unknown();
  end

  // Apply every reset together for its minimum length
  initial begin
    $timeformat(-9, 1, " ns", 0);
    $display("four_state_tb: resets asserted at 0 ns");
    fork
      #(CORE_RESET_NS) core_rst_n = 1'b1;
      #(DIG_RESET_NS) dig_rst_n = 1'b1;
      #(APB_RESET_NS) apb_rst_n = 1'b1;
      begin
        @(posedge fab_clk);
        #1.0;
        dma_rst_n = 1'b1;
      end
    join
    check_start = $realtime;
    checking = 1'b1;
    $display("four_state_tb: resets released, checking from %0t", check_start);
  end

  // Read the ID register once the core side is out of reset
  int read_errors = 0;

  task automatic read_register(input logic [15:0] address, output logic [31:0] data, output logic error);
    int wait_cycles;
    @(posedge apb_clk);
    #1.0;
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(posedge apb_clk);
    #1.0;
    apb_penable = 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge apb_clk);
      wait_cycles++;
    end while (apb_pready !== 1'b1 && wait_cycles < READ_WAIT_LIMIT);
    data = apb_prdata;
    error = apb_pslverr;
    if (apb_pready !== 1'b1) begin
      read_errors++;
      $display("four_state_tb: read of %04h got no PREADY in %0d apb_clk cycles", address, READ_WAIT_LIMIT);
    end
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    logic [31:0] data;
    logic error;
    void'($value$plusargs("id=%h", id_value));
    wait (checking);
    repeat (READ_CYCLE) @(posedge core_clk);
    $display("four_state_tb: reading ID at %0t", $realtime);
    read_register(16'h0000, data, error);
    if (error !== 1'b0 || data !== id_value) begin
      read_errors++;
      $display("four_state_tb: ID read gave %h with PSLVERR %b, expected %h", data, error, id_value);
    end else begin
      $display("four_state_tb: ID read gave %h at %0t", data, $realtime);
    end
  end

  // Finish after the run
  initial begin
    wait (checking);
    repeat (RUN_CYCLES) @(posedge core_clk);
    $display("four_state_tb: %0d core_clk cycles, %0d samples from %0t", RUN_CYCLES, sample_count, check_start);
    for (int signal = 0; signal < 10; signal++)
      if (unknown_counts[signal] > 0)
        $display("four_state_tb: %s unknown in %0d bit samples", control_names[signal], unknown_counts[signal]);
    if (error_count == 0 && read_errors == 0 && sample_count > 0) begin
      $display("four_state_tb: PASS");
    end else begin
      $display("four_state_tb: FAIL %0d unknown output bits, %0d read errors", error_count, read_errors);
      $error("four-state reset check failed");
    end
    $finish;
  end

endmodule
