// Magnitude stage miter

module magnitude_miter (
    input         clock,
    input         reset_n,
    input         clock_enable,
    input         out_valid,
    input  [15:0] out_re,
    input  [15:0] out_im,
    input  [9:0]  out_position,
    input  [6:0]  out_tag,
    input         acquisition_start,
    input         axis_tready
);

    wire [31:0] original_axis_tdata;
    wire        original_axis_tvalid;
    wire        original_axis_tlast;
    wire        original_axis_tuser;
    wire        original_bin_valid;
    wire [15:0] original_bin_intensity;
    wire        original_bin_last;
    wire        original_bin_real;
    wire  [1:0] original_bin_pattern;
    wire        original_busy;
    wire        original_position_sent;
    wire        original_position_dropped;
    wire        original_line_accepted;

    wire [31:0] mutant_axis_tdata;
    wire        mutant_axis_tvalid;
    wire        mutant_axis_tlast;
    wire        mutant_axis_tuser;
    wire        mutant_bin_valid;
    wire [15:0] mutant_bin_intensity;
    wire        mutant_bin_last;
    wire        mutant_bin_real;
    wire  [1:0] mutant_bin_pattern;
    wire        mutant_busy;
    wire        mutant_position_sent;
    wire        mutant_position_dropped;
    wire        mutant_line_accepted;

    magnitude original (
        .clock             (clock),
        .reset_n           (reset_n),
        .clock_enable      (clock_enable),
        .out_valid         (out_valid),
        .out_re            (out_re),
        .out_im            (out_im),
        .out_position      (out_position),
        .out_tag           (out_tag),
        .acquisition_start (acquisition_start),
        .axis_tdata        (original_axis_tdata),
        .axis_tvalid       (original_axis_tvalid),
        .axis_tlast        (original_axis_tlast),
        .axis_tuser        (original_axis_tuser),
        .axis_tready       (axis_tready),
        .bin_valid         (original_bin_valid),
        .bin_intensity     (original_bin_intensity),
        .bin_last          (original_bin_last),
        .bin_real          (original_bin_real),
        .bin_pattern       (original_bin_pattern),
        .busy              (original_busy),
        .position_sent     (original_position_sent),
        .position_dropped  (original_position_dropped),
        .line_accepted     (original_line_accepted)
    );

    magnitude_mutant mutant (
        .clock             (clock),
        .reset_n           (reset_n),
        .clock_enable      (clock_enable),
        .out_valid         (out_valid),
        .out_re            (out_re),
        .out_im            (out_im),
        .out_position      (out_position),
        .out_tag           (out_tag),
        .acquisition_start (acquisition_start),
        .axis_tdata        (mutant_axis_tdata),
        .axis_tvalid       (mutant_axis_tvalid),
        .axis_tlast        (mutant_axis_tlast),
        .axis_tuser        (mutant_axis_tuser),
        .axis_tready       (axis_tready),
        .bin_valid         (mutant_bin_valid),
        .bin_intensity     (mutant_bin_intensity),
        .bin_last          (mutant_bin_last),
        .bin_real          (mutant_bin_real),
        .bin_pattern       (mutant_bin_pattern),
        .busy              (mutant_busy),
        .position_sent     (mutant_position_sent),
        .position_dropped  (mutant_position_dropped),
        .line_accepted     (mutant_line_accepted)
    );

    // Start from a reset
    reg initial_cycle = 1'b1;

    always @(posedge clock)
        initial_cycle <= 1'b0;

    always @(*) begin
        if (initial_cycle)
            assume (!reset_n);
    end

    // Expect positions in order, from 0 after a reset
    reg [9:0] next_position = 10'd0;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            next_position <= 10'd0;
        else if (out_valid)
            next_position <= out_position + 10'd1;
    end

`ifndef ANY_ORDER
    always @(*) begin
        if (out_valid)
            assume (out_position == next_position);
    end
`endif

    // Hold the tag from position 0 to position 1023
    reg       frame_open = 1'b0;
    reg [6:0] frame_tag = 7'd0;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            frame_open <= 1'b0;
        end else if (out_valid && out_position == 10'd0) begin
            frame_open <= 1'b1;
            frame_tag <= out_tag;
        end else if (out_valid && out_position == 10'd1023) begin
            frame_open <= 1'b0;
        end
    end

`ifdef TAG_HOLDS
    always @(*) begin
        if (frame_open)
            assume (out_tag == frame_tag);
    end
`endif

    // Note the cycle after a line start
    reg after_start = 1'b0;

    always @(posedge clock)
        after_start <= out_valid && out_position == 10'd0;

    // Prove that both copies drive the shared units alike
`define SAME_INPUT(name) assert (original.name == mutant.name)
    always @(*) begin
        `SAME_INPUT(u_accumulator0.port0_select_n);
        `SAME_INPUT(u_accumulator0.port1_select_n);
        `SAME_INPUT(u_accumulator1.port0_select_n);
        `SAME_INPUT(u_accumulator1.port1_select_n);
        if (!original.u_accumulator0.port0_select_n) begin
            `SAME_INPUT(u_accumulator0.port0_write_n);
            `SAME_INPUT(u_accumulator0.port0_mask);
            `SAME_INPUT(u_accumulator0.port0_address);
            `SAME_INPUT(u_accumulator0.port0_write_data);
        end
        if (!original.u_accumulator0.port1_select_n)
            `SAME_INPUT(u_accumulator0.port1_address);
        if (!original.u_accumulator1.port0_select_n) begin
            `SAME_INPUT(u_accumulator1.port0_write_n);
            `SAME_INPUT(u_accumulator1.port0_mask);
            `SAME_INPUT(u_accumulator1.port0_address);
            `SAME_INPUT(u_accumulator1.port0_write_data);
        end
        if (!original.u_accumulator1.port1_select_n)
            `SAME_INPUT(u_accumulator1.port1_address);
        `SAME_INPUT(u_drain.start);
        `SAME_INPUT(u_drain.start_scale);
        `SAME_INPUT(u_drain.even_sum);
        `SAME_INPUT(u_drain.odd_sum);
    end
`undef SAME_INPUT

    // Keep every register of both copies equal but the mutated ones
    // These facts are proved along with the outputs and let induction start from any state.
`define SAME(name) assert (original.name == mutant.name)
    always @(*) begin
        `SAME(line_open);
        `SAME(line_real);
        `SAME(line_first);
        `SAME(line_final);
        `SAME(line_count);
        `SAME(lines_done);
        `SAME(position_count);
        `SAME(stage_valid);
        `SAME(stage_real);
        `SAME(stage_first);
        `SAME(stage_final);
        `SAME(stage_last);
        `SAME(stage_bin[0]);
        `SAME(stage_bin[1]);
        `SAME(stage_bin[2]);
        `SAME(stage_bin[3]);
        `SAME(stage_bin[4]);
        `SAME(stage_count[0]);
        `SAME(stage_count[1]);
        `SAME(stage_count[2]);
        `SAME(stage_count[3]);
        `SAME(stage_count[4]);
        `SAME(fill_bank);
        `SAME(drain_bank);
        `SAME(sent_pulse);
        `SAME(dropped_pulse);
        `SAME(accepted_pulse);
        `SAME(drain_start);
        `SAME(drain_scale);
        `SAME(bank0_port0_select_n);
        `SAME(bank0_port0_write_n);
        `SAME(bank0_port0_address);
        `SAME(bank0_port0_write_data);
        `SAME(bank0_port1_select_n);
        `SAME(bank0_port1_address);
        `SAME(bank1_port0_select_n);
        `SAME(bank1_port0_write_n);
        `SAME(bank1_port0_address);
        `SAME(bank1_port0_write_data);
        `SAME(bank1_port1_select_n);
        `SAME(bank1_port1_address);
        `SAME(bank0_port0_reading);
        `SAME(bank0_port1_reading);
        `SAME(bank1_port0_reading);
        `SAME(bank1_port1_reading);
        `SAME(bank0_port0_data);
        `SAME(bank0_port1_data);
        `SAME(bank1_port0_data);
        `SAME(bank1_port1_data);
`ifdef PATTERN_WHEN_VALID
`ifdef TAG_HOLDS
        if (frame_open && !after_start)
            `SAME(line_pattern);
        if (original.stage_valid[0])
            `SAME(stage_pattern[0]);
        if (original.stage_valid[1])
            `SAME(stage_pattern[1]);
        if (original.stage_valid[2])
            `SAME(stage_pattern[2]);
        if (original.stage_valid[3])
            `SAME(stage_pattern[3]);
        if (original.stage_valid[4])
            `SAME(stage_pattern[4]);
`endif
`else
        `SAME(line_pattern);
        `SAME(stage_pattern[0]);
        `SAME(stage_pattern[1]);
        `SAME(stage_pattern[2]);
        `SAME(stage_pattern[3]);
        `SAME(stage_pattern[4]);
`endif
    end
`undef SAME

    // Relate the line state to the position order
`ifndef ANY_ORDER
    always @(*) begin
        assert (original.line_open == (next_position != 10'd0));
        assert (original.line_open == frame_open);
`ifdef TAG_HOLDS
        if (frame_open)
            assert (original.line_pattern == frame_tag[5:4]);
`endif
    end
`endif

    // Track the reads in flight in the drain
    // A read is counted from its issue until its beat leaves, and beats leave in index order.
    wire [2:0] drain_items = {1'b0, original.u_drain.u_output_buffer.count}
                           + {2'b00, original.u_drain.product_valid} + {2'b00, original.u_drain.data_valid}
                           + {2'b00, original.u_drain.issue_delay1} + {2'b00, original.u_drain.issue_delay2};
    wire       head_last = original.u_drain.u_output_buffer.entry_last[original.u_drain.u_output_buffer.read_pointer];
    wire       second_last = original.u_drain.u_output_buffer.entry_last[!original.u_drain.u_output_buffer.read_pointer];
    wire [7:0] last_index = 8'd255;

    always @(*) begin
        assert (original.u_drain.u_output_buffer.count != 2'd3);
        assert (original.u_drain.u_output_buffer.write_pointer
                == (original.u_drain.u_output_buffer.read_pointer ^ original.u_drain.u_output_buffer.count[0]));
        assert (original.u_drain.outstanding == drain_items);
        assert (original.u_drain.outstanding <= 3'd4);
        if (original.u_drain.issued[8])
            assert (original.u_drain.issued[7:0] == 8'd0);
        if (!original.u_drain.running)
            assert (drain_items == 3'd0);
        if (original.u_drain.issue_delay1 && original.u_drain.index_delay1 == last_index)
            assert (original.u_drain.issued[8]);
        if (original.u_drain.issue_delay2 && original.u_drain.index_delay2 == last_index)
            assert (original.u_drain.issued[8] && !original.u_drain.issue_delay1);
        if (original.u_drain.data_valid && original.u_drain.data_index == last_index)
            assert (original.u_drain.issued[8] && !original.u_drain.issue_delay1 && !original.u_drain.issue_delay2);
        if (original.u_drain.product_valid && original.u_drain.product_last)
            assert (original.u_drain.issued[8] && drain_items == {1'b0, original.u_drain.u_output_buffer.count} + 3'd1);
        if (original.u_drain.u_output_buffer.count == 2'd2 && second_last)
            assert (original.u_drain.issued[8] && drain_items == 3'd2);
        if (original.u_drain.u_output_buffer.count != 2'd0 && head_last)
            assert (original.u_drain.issued[8] && drain_items == 3'd1);
    end

    // Reach a bin of an open frame and a write of its sum
    always @(*) begin
        cover (original_bin_valid && frame_open);
        cover (!original.u_accumulator0.port0_select_n && !original.u_accumulator0.port0_write_n);
    end

    // Compare every output in every cycle
    // The estimator registers bin_pattern only while bin_valid is asserted, so with
    // PATTERN_WHEN_VALID the pattern is compared in those cycles alone.
    always @(*) begin
        assert (original_axis_tdata == mutant_axis_tdata);
        assert (original_axis_tvalid == mutant_axis_tvalid);
        assert (original_axis_tlast == mutant_axis_tlast);
        assert (original_axis_tuser == mutant_axis_tuser);
        assert (original_bin_valid == mutant_bin_valid);
        assert (original_bin_intensity == mutant_bin_intensity);
        assert (original_bin_last == mutant_bin_last);
        assert (original_bin_real == mutant_bin_real);
`ifdef PATTERN_WHEN_VALID
        if (original_bin_valid)
            assert (original_bin_pattern == mutant_bin_pattern);
`else
        assert (original_bin_pattern == mutant_bin_pattern);
`endif
        assert (original_busy == mutant_busy);
        assert (original_position_sent == mutant_position_sent);
        assert (original_position_dropped == mutant_position_dropped);
        assert (original_line_accepted == mutant_line_accepted);
    end

endmodule
