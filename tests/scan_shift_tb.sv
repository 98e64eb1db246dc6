// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam real SHIFT_PERIOD = 40.0;
  localparam int CHAIN_COUNT = 16;
  localparam int EXTRA_CYCLES = 256;

  logic shift_clock = 1'b0;
  logic [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;

  // Outputs left open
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

  // Drive every clock from the shift clock, resets inactive
  oct_processor dut (
    .core_clk(shift_clock),
    .dig_clk(shift_clock),
    .apb_clk(shift_clock),
    .fab_clk(shift_clock),
    .core_rst_n(1'b1),
    .dig_rst_n(1'b1),
    .apb_rst_n(1'b1),
    .dma_rst_n(1'b1),
    .dig_data(24'd0),
    .dig_sweep_start(1'b0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(16'd0),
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
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(SHIFT_PERIOD / 2.0) shift_clock = ~shift_clock;

  // Pattern bit of a chain in a shift cycle
  function automatic logic pattern_bit(input int chain, input int cycle);
    logic [31:0] value;
    value = 32'h9E37_79B9 * (cycle + 1) + 32'h85EB_CA6B * (chain + 1);
    value = value ^ (value >> 15);
    value = value * 32'h2C1B_3C6D;
    value = value ^ (value >> 12);
    return value[7];
  endfunction

  // Chain lengths, bit 16 set where the chain inverts
  logic [31:0] chain_words [0:CHAIN_COUNT-1];
  int chain_length [0:CHAIN_COUNT-1];
  logic chain_inverts [0:CHAIN_COUNT-1];
  int matched [0:CHAIN_COUNT-1];
  int mismatched [0:CHAIN_COUNT-1];
  int first_mismatch [0:CHAIN_COUNT-1];

  initial begin
    string chain_file;
    int longest;
    int total_cycles;
    int failed;
    logic expected;

    // Read the chains
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("scan_shift_tb: FAIL no +chains=FILE given");
      $finish;
    end
    for (int chain = 0; chain < CHAIN_COUNT; chain++)
      chain_words[chain] = 32'hFFFF_FFFF;
    $readmemh(chain_file, chain_words);
    longest = 0;
    failed = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (chain_words[chain] === 32'hFFFF_FFFF || $isunknown(chain_words[chain])) begin
        $display("scan_shift_tb: FAIL chain %0d missing from %s", chain, chain_file);
        $finish;
      end
      chain_length[chain] = chain_words[chain][15:0];
      chain_inverts[chain] = chain_words[chain][16];
      matched[chain] = 0;
      mismatched[chain] = 0;
      first_mismatch[chain] = -1;
      if (chain_length[chain] > longest)
        longest = chain_length[chain];
    end
    total_cycles = longest + EXTRA_CYCLES;
    $display("scan_shift_tb: shifting %0d cycles of %0.1f ns, longest chain %0d", total_cycles, SHIFT_PERIOD,
             longest);

    // Shift, then compare each output with the bit sent one chain length earlier
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAIN_COUNT; chain++)
        scan_in[chain] = pattern_bit(chain, cycle);
      @(posedge shift_clock);
      #(SHIFT_PERIOD / 4.0);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (cycle - chain_length[chain] + 1 < 0)
          continue;
        expected = pattern_bit(chain, cycle - chain_length[chain] + 1) ^ chain_inverts[chain];
        if (scan_out[chain] === expected) begin
          matched[chain]++;
        end else begin
          mismatched[chain]++;
          if (first_mismatch[chain] < 0)
            first_mismatch[chain] = cycle;
        end
      end
      if (cycle % 256 == 255)
        $display("scan_shift_tb: %0d cycles shifted", cycle + 1);
    end

    // Report every chain
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (mismatched[chain] == 0 && matched[chain] > 0) begin
        $display("scan_shift_tb: chain %2d length %4d ok, %0d bits compared", chain, chain_length[chain],
                 matched[chain]);
      end else begin
        failed++;
        $display("scan_shift_tb: chain %2d length %4d wrong in %0d of %0d bits, first at cycle %0d", chain,
                 chain_length[chain], mismatched[chain], matched[chain] + mismatched[chain], first_mismatch[chain]);
      end
    end
    if (failed == 0)
      $display("scan_shift_tb: PASS");
    else
      $display("scan_shift_tb: FAIL %0d chains", failed);
    $finish;
  end

endmodule
