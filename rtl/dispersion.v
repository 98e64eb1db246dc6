// Dispersion correction

module dispersion (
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
    output        fft_in_valid,
    output [15:0] fft_in_re,
    output [15:0] fft_in_im,
    output        fft_in_last,
    output [6:0]  fft_in_tag,
    input         table_strobe,
    input         table_write,
    input  [3:0]  table_select,
    input  [8:0]  table_address,
    input  [31:0] table_write_data,
    output [31:0] table_read_data
);

    // Merge the resampler points with the flush points
    wire        merged_valid = point_valid | flush_point_valid;
    wire [15:0] merged_data = point_valid ? point_data : 16'd0;
    wire        merged_first = (point_valid & point_first) | (flush_point_valid & flush_point_first);
    wire        merged_last = (point_valid & point_last) | (flush_point_valid & flush_point_last);
    wire        merged_real = point_valid & point_real;

    // Latch the line coefficients and tag fields at the first point
    reg signed [16:0] c2;
    reg signed [16:0] c3;
    reg         [1:0] pattern;
    reg         [3:0] average;

    always @(posedge clock) begin
        if (merged_valid & merged_first) begin
            c2 <= line_c2;
            c3 <= line_c3;
            pattern <= line_pattern;
            average <= line_average;
        end
    end

    // Form the initial phase terms by shifts and adds
    wire signed [39:0] c2_wide = {{23{c2[16]}}, c2};
    wire signed [39:0] c3_wide = {{23{c3[16]}}, c3};

    reg signed [39:0] phase_start;
    reg signed [39:0] d1_part_c2;
    reg signed [39:0] d1_part_high;
    reg signed [39:0] d1_part_low;
    reg signed [39:0] d2_part_c2;
    reg signed [39:0] d2_part_c3;
    reg signed [39:0] d3_start_early;

    // Expand 784897 as 2^19 + 2^18 - 2^10 - 2^9 + 1 and 3066 as 2^11 + 2^10 - 2^2 - 2^1
    always @(posedge clock) begin
        phase_start <= (c2_wide - c3_wide) <<< 32;
        d1_part_c2 <= (c2_wide - (c2_wide <<< 10)) <<< 14;
        d1_part_high <= ((c3_wide <<< 19) + (c3_wide <<< 18)) <<< 5;
        d1_part_low <= (c3_wide - (c3_wide <<< 10) - (c3_wide <<< 9)) <<< 5;
        d2_part_c2 <= c2_wide <<< 15;
        d2_part_c3 <= ((c3_wide <<< 2) + (c3_wide <<< 1) - (c3_wide <<< 11) - (c3_wide <<< 10)) <<< 5;
        d3_start_early <= ((c3_wide <<< 2) + (c3_wide <<< 1)) <<< 5;
    end

    reg [39:0] phase_first;
    reg [39:0] d1_start;
    reg [39:0] d2_start;
    reg [39:0] d3_start;

    always @(posedge clock) begin
        phase_first <= phase_start;
        d1_start <= d1_part_c2 + d1_part_high + d1_part_low;
        d2_start <= d2_part_c2 + d2_part_c3;
        d3_start <= d3_start_early;
    end

    // Delay the points until their line terms are ready
    localparam DELAY = 3;

    reg [DELAY-1:0] delay_valid;
    reg [DELAY-1:0] delay_first;
    reg [DELAY-1:0] delay_last;
    reg [DELAY-1:0] delay_real;
    reg      [15:0] delay_data [0:DELAY-1];
    integer slot;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            delay_valid <= {DELAY{1'b0}};
        end else begin
            delay_valid <= {delay_valid[DELAY-2:0], merged_valid};
        end
    end

    always @(posedge clock) begin
        delay_first <= {delay_first[DELAY-2:0], merged_first};
        delay_last <= {delay_last[DELAY-2:0], merged_last};
        delay_real <= {delay_real[DELAY-2:0], merged_real};
        delay_data[0] <= merged_data;
        for (slot = 1; slot < DELAY; slot = slot + 1) begin
            delay_data[slot] <= delay_data[slot - 1];
        end
    end

    wire        step_valid = delay_valid[DELAY-1];
    wire        step_first = delay_first[DELAY-1];

    // Step the phase by forward differences
    reg  [39:0] phase;
    reg  [39:0] d1;
    reg  [39:0] d2;
    reg  [39:0] d3;
    wire [39:0] phase_now = step_first ? phase_first : phase;
    wire [39:0] d1_now = step_first ? d1_start : d1;
    wire [39:0] d2_now = step_first ? d2_start : d2;
    wire [39:0] d3_now = step_first ? d3_start : d3;

    always @(posedge clock) begin
        if (step_valid) begin
            phase <= phase_now + d1_now;
            d1 <= d1_now + d2_now;
            d2 <= d2_now + d3_now;
            d3 <= d3_now;
        end
    end

    // Fold the angle onto the first octant
    wire [7:0] fold_address;
    wire       fold_diagonal;
    wire [2:0] fold_octant;

    octant_fold u_fold (
        .angle         (phase_now[39:29]),
        .table_address (fold_address),
        .diagonal      (fold_diagonal),
        .octant        (fold_octant)
    );

    // Read the table on port 1
    reg        lookup_select_n;
    reg  [7:0] lookup_address;
    reg        lookup_landing;
    reg [31:0] lookup_word;
    wire [31:0] lookup_read_data;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            lookup_select_n <= 1'b1;
            lookup_landing <= 1'b0;
        end else begin
            lookup_select_n <= !step_valid;
            lookup_landing <= !lookup_select_n;
        end
    end

    always @(posedge clock) begin
        lookup_address <= fold_address;
    end

    always @(posedge clock) begin
        if (lookup_landing) begin
            lookup_word <= lookup_read_data;
        end
    end

    // Carry the point beside the lookup
    localparam LOOKUP = 4;

    reg [LOOKUP-1:0] lookup_valid;
    reg [LOOKUP-1:0] lookup_first;
    reg [LOOKUP-1:0] lookup_last;
    reg [LOOKUP-1:0] lookup_real;
    reg [LOOKUP-2:0] lookup_diagonal;
    reg        [2:0] lookup_octant [0:LOOKUP-2];
    reg       [15:0] lookup_data   [0:LOOKUP-1];

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            lookup_valid <= {LOOKUP{1'b0}};
        end else begin
            lookup_valid <= {lookup_valid[LOOKUP-2:0], step_valid};
        end
    end

    always @(posedge clock) begin
        lookup_first <= {lookup_first[LOOKUP-2:0], step_first};
        lookup_last <= {lookup_last[LOOKUP-2:0], delay_last[DELAY-1]};
        lookup_real <= {lookup_real[LOOKUP-2:0], delay_real[DELAY-1]};
        lookup_diagonal <= {lookup_diagonal[LOOKUP-3:0], fold_diagonal};
        lookup_octant[0] <= fold_octant;
        lookup_data[0] <= delay_data[DELAY-1];
        for (slot = 1; slot < LOOKUP; slot = slot + 1) begin
            lookup_data[slot] <= lookup_data[slot - 1];
        end
        for (slot = 1; slot < LOOKUP - 1; slot = slot + 1) begin
            lookup_octant[slot] <= lookup_octant[slot - 1];
        end
    end

    // Map the entry to cosine and sine
    wire signed [15:0] cosine;
    wire signed [15:0] sine;

    octant_map u_map (
        .octant     (lookup_octant[2]),
        .diagonal   (lookup_diagonal[2]),
        .table_word (lookup_word),
        .cosine     (cosine),
        .sine       (sine)
    );

    reg signed [15:0] factor_cosine;
    reg signed [16:0] factor_minus_sine;

    always @(posedge clock) begin
        factor_cosine <= cosine;
        factor_minus_sine <= -{sine[15], sine};
    end

    // Multiply the point by cos and -sin
    wire signed [15:0] sample = lookup_data[LOOKUP-1];
    wire signed [31:0] product_re = sample * factor_cosine;
    wire signed [32:0] product_im = sample * factor_minus_sine;

    reg        output_valid;
    reg        output_last;
    reg        output_real;
    reg [15:0] output_re;
    reg [15:0] output_im;
    reg  [1:0] output_pattern;
    reg  [3:0] output_average;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            output_valid <= 1'b0;
        end else begin
            output_valid <= lookup_valid[LOOKUP-1];
        end
    end

    always @(posedge clock) begin
        output_last <= lookup_last[LOOKUP-1];
        output_real <= lookup_real[LOOKUP-1];
        output_re <= product_re[30:15];
        output_im <= product_im[30:15];
    end

    // Move the tag fields to the output with the first point of a frame
    always @(posedge clock) begin
        if (lookup_valid[LOOKUP-1] & lookup_first[LOOKUP-1]) begin
            output_pattern <= pattern;
            output_average <= average;
        end
    end

    assign fft_in_valid = output_valid & clock_enable;
    assign fft_in_re = output_re;
    assign fft_in_im = output_im;
    assign fft_in_last = output_last;
    assign fft_in_tag = {output_real, output_pattern, output_average};

    // Serve host access on port 0
    reg        host_select_n;
    reg        host_write_n;
    reg  [7:0] host_address;
    reg [31:0] host_write_data;
    reg        host_landing;
    reg        host_ready;
    reg [31:0] host_word;
    reg [31:0] host_read_data;
    wire [31:0] port0_data;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            host_select_n <= 1'b1;
            host_landing <= 1'b0;
            host_ready <= 1'b0;
        end else begin
            host_select_n <= !(table_strobe & table_select[2]);
            host_landing <= !host_select_n;
            host_ready <= host_landing;
        end
    end

    always @(posedge clock) begin
        if (table_strobe) begin
            host_write_n <= !table_write;
            host_address <= table_address[7:0];
            host_write_data <= table_write_data;
        end
    end

    always @(posedge clock) begin
        if (host_landing) begin
            host_word <= port0_data;
        end
        if (host_ready) begin
            host_read_data <= host_word;
        end
    end

    assign table_read_data = host_read_data;

    sram_256x32 u_dispersion_table (
        .clock            (clock),
        .port0_select_n   (host_select_n),
        .port0_write_n    (host_write_n),
        .port0_mask       (4'hF),
        .port0_address    (host_address),
        .port0_write_data (host_write_data),
        .port0_read_data  (port0_data),
        .port1_select_n   (lookup_select_n),
        .port1_address    (lookup_address),
        .port1_read_data  (lookup_read_data)
    );

endmodule
