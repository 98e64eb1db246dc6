// Dispersion stage miter

module dispersion_miter (
    input         clock,
    input         reset_n,
    input         clock_enable,
    input         point_valid,
    input  [15:0] point_data,
    input         point_first,
    input         point_last,
    input         point_real,
    input         flush_point_valid,
    input         flush_point_first,
    input         flush_point_last,
    input  [16:0] line_c2,
    input  [16:0] line_c3,
    input  [1:0]  line_pattern,
    input  [3:0]  line_average,
    input         table_strobe,
    input         table_write,
    input  [3:0]  table_select,
    input  [8:0]  table_address,
    input  [31:0] table_write_data
);

    wire        original_fft_in_valid;
    wire [15:0] original_fft_in_re;
    wire [15:0] original_fft_in_im;
    wire        original_fft_in_last;
    wire  [6:0] original_fft_in_tag;
    wire [31:0] original_table_read_data;

    wire        mutant_fft_in_valid;
    wire [15:0] mutant_fft_in_re;
    wire [15:0] mutant_fft_in_im;
    wire        mutant_fft_in_last;
    wire  [6:0] mutant_fft_in_tag;
    wire [31:0] mutant_table_read_data;

    dispersion original (
        .clock             (clock),
        .reset_n           (reset_n),
        .clock_enable      (clock_enable),
        .point_valid       (point_valid),
        .point_data        (point_data),
        .point_first       (point_first),
        .point_last        (point_last),
        .point_real        (point_real),
        .flush_point_valid (flush_point_valid),
        .flush_point_first (flush_point_first),
        .flush_point_last  (flush_point_last),
        .line_c2           (line_c2),
        .line_c3           (line_c3),
        .line_pattern      (line_pattern),
        .line_average      (line_average),
        .fft_in_valid      (original_fft_in_valid),
        .fft_in_re         (original_fft_in_re),
        .fft_in_im         (original_fft_in_im),
        .fft_in_last       (original_fft_in_last),
        .fft_in_tag        (original_fft_in_tag),
        .table_strobe      (table_strobe),
        .table_write       (table_write),
        .table_select      (table_select),
        .table_address     (table_address),
        .table_write_data  (table_write_data),
        .table_read_data   (original_table_read_data)
    );

    dispersion_mutant mutant (
        .clock             (clock),
        .reset_n           (reset_n),
        .clock_enable      (clock_enable),
        .point_valid       (point_valid),
        .point_data        (point_data),
        .point_first       (point_first),
        .point_last        (point_last),
        .point_real        (point_real),
        .flush_point_valid (flush_point_valid),
        .flush_point_first (flush_point_first),
        .flush_point_last  (flush_point_last),
        .line_c2           (line_c2),
        .line_c3           (line_c3),
        .line_pattern      (line_pattern),
        .line_average      (line_average),
        .fft_in_valid      (mutant_fft_in_valid),
        .fft_in_re         (mutant_fft_in_re),
        .fft_in_im         (mutant_fft_in_im),
        .fft_in_last       (mutant_fft_in_last),
        .fft_in_tag        (mutant_fft_in_tag),
        .table_strobe      (table_strobe),
        .table_write       (table_write),
        .table_select      (table_select),
        .table_address     (table_address),
        .table_write_data  (table_write_data),
        .table_read_data   (mutant_table_read_data)
    );

    // Start from a reset
    reg initial_cycle = 1'b1;

    always @(posedge clock)
        initial_cycle <= 1'b0;

    always @(*) begin
        if (initial_cycle)
            assume (!reset_n);
    end

    // Hold the line pattern for six cycles after a first point, with no other first point
    wire      first_point = (point_valid & point_first) | (flush_point_valid & flush_point_first);
    reg [2:0] pattern_hold = 3'd0;
    reg [1:0] held_pattern = 2'd0;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            pattern_hold <= 3'd0;
        end else if (first_point) begin
            pattern_hold <= 3'd6;
            held_pattern <= line_pattern;
        end else if (pattern_hold != 3'd0) begin
            pattern_hold <= pattern_hold - 3'd1;
        end
    end

`ifndef ANY_PATTERN
    always @(*) begin
        if (pattern_hold != 3'd0)
            assume (line_pattern == held_pattern && !first_point);
    end
`endif

    // Share the table macro between the copies
    // Both copies stand for one memory, so the read data is taken as equal after every access
    // and the macro inputs are proved equal whenever they select the macro.
    reg port0_selected = 1'b0;
    reg port1_selected = 1'b0;

    always @(posedge clock) begin
        port0_selected <= !original.u_dispersion_table.u_macro.csb0;
        port1_selected <= !original.u_dispersion_table.u_macro.csb1;
    end

    always @(*) begin
        if (port0_selected)
            assume (original.u_dispersion_table.u_macro.dout0 == mutant.u_dispersion_table.u_macro.dout0);
        if (port1_selected)
            assume (original.u_dispersion_table.u_macro.dout1 == mutant.u_dispersion_table.u_macro.dout1);
    end

    always @(*) begin
        assert (original.u_dispersion_table.u_macro.csb0 == mutant.u_dispersion_table.u_macro.csb0);
        assert (original.u_dispersion_table.u_macro.csb1 == mutant.u_dispersion_table.u_macro.csb1);
        if (!original.u_dispersion_table.u_macro.csb0) begin
            assert (original.u_dispersion_table.u_macro.web0 == mutant.u_dispersion_table.u_macro.web0);
            assert (original.u_dispersion_table.u_macro.wmask0 == mutant.u_dispersion_table.u_macro.wmask0);
            assert (original.u_dispersion_table.u_macro.addr0 == mutant.u_dispersion_table.u_macro.addr0);
            assert (original.u_dispersion_table.u_macro.din0 == mutant.u_dispersion_table.u_macro.din0);
        end
        if (!original.u_dispersion_table.u_macro.csb1)
            assert (original.u_dispersion_table.u_macro.addr1 == mutant.u_dispersion_table.u_macro.addr1);
    end

    // Keep every register of both copies equal but the mutated one
    // These facts are proved along with the outputs and let induction start from any state.
`define SAME(name) assert (original.name == mutant.name)
    always @(*) begin
        `SAME(c2);
        `SAME(c3);
        `SAME(average);
        `SAME(phase_start);
        `SAME(d1_part_c2);
        `SAME(d1_part_high);
        `SAME(d1_part_low);
        `SAME(d2_part_c2);
        `SAME(d2_part_c3);
        `SAME(d3_start_early);
        `SAME(phase_first);
        `SAME(d1_start);
        `SAME(d2_start);
        `SAME(d3_start);
        `SAME(delay_valid);
        `SAME(delay_first);
        `SAME(delay_last);
        `SAME(delay_real);
        `SAME(delay_data[0]);
        `SAME(delay_data[1]);
        `SAME(delay_data[2]);
        `SAME(phase);
        `SAME(d1);
        `SAME(d2);
        `SAME(d3);
        `SAME(lookup_select_n);
        `SAME(lookup_address);
        `SAME(lookup_landing);
        `SAME(lookup_word);
        `SAME(lookup_valid);
        `SAME(lookup_first);
        `SAME(lookup_last);
        `SAME(lookup_real);
        `SAME(lookup_diagonal);
        `SAME(lookup_octant[0]);
        `SAME(lookup_octant[1]);
        `SAME(lookup_octant[2]);
        `SAME(lookup_data[0]);
        `SAME(lookup_data[1]);
        `SAME(lookup_data[2]);
        `SAME(lookup_data[3]);
        `SAME(factor_cosine);
        `SAME(factor_minus_sine);
        `SAME(output_valid);
        `SAME(output_last);
        `SAME(output_real);
        `SAME(output_re);
        `SAME(output_im);
        `SAME(output_pattern);
        `SAME(output_average);
        `SAME(host_select_n);
        `SAME(host_write_n);
        `SAME(host_address);
        `SAME(host_write_data);
        `SAME(host_landing);
        `SAME(host_ready);
        `SAME(host_word);
        `SAME(host_read_data);
    end
`undef SAME

    // Reach the tag load of a frame
    always @(*) begin
        cover (original.lookup_valid[3] && original.lookup_first[3] && !initial_cycle);
    end

    // Compare every output in every cycle
    always @(*) begin
        assert (original_fft_in_valid == mutant_fft_in_valid);
        assert (original_fft_in_re == mutant_fft_in_re);
        assert (original_fft_in_im == mutant_fft_in_im);
        assert (original_fft_in_last == mutant_fft_in_last);
        assert (original_fft_in_tag == mutant_fft_in_tag);
        assert (original_table_read_data == mutant_table_read_data);
    end

endmodule
