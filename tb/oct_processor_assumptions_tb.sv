// Unit input checks
`timescale 1ns/1ps

module oct_processor_assumptions_tb;

  // Run the whole testbench inside the checks
  oct_processor_tb bench ();

  // Name the inputs of the W1024 twiddle queue
  wire queue_clock = bench.dut.u_fft.u_fetch1024.u_queue.clock;
  wire queue_reset_n = bench.dut.u_fft.u_fetch1024.u_queue.reset_n;
  wire queue_step = bench.dut.u_fft.u_fetch1024.u_queue.step;
  wire queue_hold = bench.dut.u_fft.u_fetch1024.u_queue.hold;
  wire queue_flush = bench.dut.u_fft.u_fetch1024.u_queue.flush;

  // Count quiet cycles after a reset or a flush
  int queue_settled = 0;
  bit queue_seen_step = 1'b0;

  always @(posedge queue_clock or negedge queue_reset_n) begin
    if (!queue_reset_n)
      queue_settled <= 0;
    else if (queue_flush)
      queue_settled <= 0;
    else if (queue_settled < 4)
      queue_settled <= queue_settled + 1;
  end

  // Check that the queue steps only once it has settled
  always @(posedge queue_clock) begin
    if (queue_hold != queue_flush)
      bench.fail("twiddle_queue_hold_with_flush", "hold and flush differ at the W1024 twiddle queue");
    if (queue_step && (queue_flush || queue_settled < 4))
      bench.fail("twiddle_queue_settled_before_step",
                 $sformatf("the W1024 twiddle queue stepped %0d cycles after a reset or flush", queue_settled));
    if (queue_step && !queue_seen_step) begin
      queue_seen_step = 1'b1;
      bench.note("twiddle queue settled before its first step");
    end
  end

  // Name the inputs of the magnitude stage
  wire magnitude_clock = bench.dut.u_magnitude.clock;
  wire magnitude_reset_n = bench.dut.u_magnitude.reset_n;
  wire magnitude_valid = bench.dut.u_magnitude.out_valid;
  wire [9:0] magnitude_position = bench.dut.u_magnitude.out_position;
  wire [6:0] magnitude_tag = bench.dut.u_magnitude.out_tag;

  // Follow the frame order
  logic [9:0] magnitude_next_position = 10'd0;
  logic magnitude_frame_open = 1'b0;
  logic [6:0] magnitude_frame_tag = 7'd0;
  bit magnitude_seen_frame = 1'b0;

  always @(posedge magnitude_clock or negedge magnitude_reset_n) begin
    if (!magnitude_reset_n) begin
      magnitude_next_position <= 10'd0;
      magnitude_frame_open <= 1'b0;
    end else if (magnitude_valid) begin
      magnitude_next_position <= magnitude_position + 10'd1;
      if (magnitude_position == 10'd0) begin
        magnitude_frame_open <= 1'b1;
        magnitude_frame_tag <= magnitude_tag;
      end else if (magnitude_position == 10'd1023) begin
        magnitude_frame_open <= 1'b0;
      end
    end
  end

  // Check position order and a steady tag
  always @(posedge magnitude_clock) begin
    if (magnitude_valid && magnitude_position != magnitude_next_position)
      bench.fail("magnitude_position_order",
                 $sformatf("position %0d reached the magnitude stage where %0d was due",
                           magnitude_position, magnitude_next_position));
    if (magnitude_frame_open && magnitude_tag != magnitude_frame_tag)
      bench.fail("magnitude_steady_tag",
                 $sformatf("the frame tag changed from %h to %h within a frame", magnitude_frame_tag, magnitude_tag));
    if (magnitude_valid && magnitude_position == 10'd1023 && !magnitude_seen_frame) begin
      magnitude_seen_frame = 1'b1;
      bench.note("first frame in order at the magnitude stage");
    end
  end

  // Name the inputs of the dispersion stage
  wire dispersion_clock = bench.dut.u_dispersion.clock;
  wire dispersion_reset_n = bench.dut.u_dispersion.reset_n;
  wire dispersion_first = (bench.dut.u_dispersion.point_valid & bench.dut.u_dispersion.point_first)
                        | (bench.dut.u_dispersion.flush_point_valid & bench.dut.u_dispersion.flush_point_first);
  wire [1:0] dispersion_pattern = bench.dut.u_dispersion.line_pattern;

  // Hold the line pattern for six cycles after a first point, with no other first point
  logic [2:0] dispersion_pattern_hold = 3'd0;
  logic [1:0] dispersion_held_pattern = 2'd0;
  bit dispersion_seen_line = 1'b0;

  always @(posedge dispersion_clock or negedge dispersion_reset_n) begin
    if (!dispersion_reset_n) begin
      dispersion_pattern_hold <= 3'd0;
    end else if (dispersion_first) begin
      dispersion_pattern_hold <= 3'd6;
      dispersion_held_pattern <= dispersion_pattern;
    end else if (dispersion_pattern_hold != 3'd0) begin
      dispersion_pattern_hold <= dispersion_pattern_hold - 3'd1;
    end
  end

  // Check the pattern and the spacing of first points
  always @(posedge dispersion_clock) begin
    if (dispersion_pattern_hold != 3'd0 && dispersion_pattern != dispersion_held_pattern)
      bench.fail("dispersion_steady_pattern",
                 $sformatf("the line pattern changed from %0d to %0d within six cycles of a first point",
                           dispersion_held_pattern, dispersion_pattern));
    if (dispersion_pattern_hold != 3'd0 && dispersion_first)
      bench.fail("dispersion_first_point_spacing", "a first point came within six cycles of the previous one");
    if (dispersion_pattern_hold == 3'd1 && !dispersion_seen_line) begin
      dispersion_seen_line = 1'b1;
      bench.note("line pattern held after the first point at the dispersion stage");
    end
  end

endmodule
