// Sharpness estimator

module estimator (
    input             clock,
    input             reset_n,
    input             clock_enable,
    input             bin_valid,
    input      [15:0] bin_intensity,
    input             bin_last,
    input             bin_real,
    input      [1:0]  bin_pattern,
    output            step_valid,
    output reg [1:0]  step_c2,
    output reg [1:0]  step_c3,
    output reg [40:0] sharpness,
    output            busy
);

    // Input and square stages
    reg        input_valid;
    reg [15:0] input_intensity;
    reg        input_last;
    reg        input_real;
    reg  [1:0] input_pattern;
    reg        input_first;
    reg        expect_first;
    reg        square_valid;
    reg [31:0] square;
    reg        square_last;
    reg        square_first;
    reg        square_real;
    reg  [1:0] square_pattern;

    // Line sum
    reg [40:0] line_sum;
    reg        line_done;
    reg        line_real;
    reg  [1:0] line_pattern;

    // Group state
    reg [40:0] group_sum0;
    reg [40:0] group_sum1;
    reg [40:0] group_sum2;
    reg [40:0] group_sum3;
    reg        group_whole;
    reg  [1:0] previous_pattern;
    reg        compare_pending;
    reg        result_pending;
    reg        step_pulse;
    reg [41:0] sum_even;
    reg [41:0] sum_odd;
    reg [41:0] sum_outer;
    reg [41:0] sum_inner;

    // Extend the chain of real lines in pattern order
    wire next_in_order = (line_pattern == previous_pattern + 2'd1);
    wire group_chain = (line_pattern == 2'd0) ? line_real : (group_whole && line_real && next_in_order);

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            input_valid <= 1'b0;
            expect_first <= 1'b1;
            square_valid <= 1'b0;
            line_done <= 1'b0;
            group_whole <= 1'b0;
            previous_pattern <= 2'd3;
            compare_pending <= 1'b0;
            result_pending <= 1'b0;
            step_pulse <= 1'b0;
            step_c2 <= 2'd0;
            step_c3 <= 2'd0;
            sharpness <= 41'd0;
        end else begin
            // Mark the first bin of each line
            input_valid <= bin_valid;
            if (bin_valid)
                expect_first <= bin_last;

            // Pass the square stage
            square_valid <= input_valid;

            // End a line with its last bin
            line_done <= square_valid && square_last;

            // File the finished line
            if (line_done) begin
                group_whole <= group_chain;
                previous_pattern <= line_pattern;
                if (line_real)
                    sharpness <= line_sum;
            end
            compare_pending <= line_done && group_chain && (line_pattern == 2'd3);

            // Compare the pair sums
            result_pending <= compare_pending;
            step_pulse <= result_pending;
            if (result_pending) begin
                step_c2 <= (sum_even > sum_odd) ? 2'b01 : (sum_even < sum_odd) ? 2'b11 : 2'b00;
                step_c3 <= (sum_outer > sum_inner) ? 2'b01 : (sum_outer < sum_inner) ? 2'b11 : 2'b00;
            end
        end
    end

    always @(posedge clock) begin
        // Register the bin
        if (bin_valid) begin
            input_intensity <= bin_intensity;
            input_last <= bin_last;
            input_real <= bin_real;
            input_pattern <= bin_pattern;
            input_first <= expect_first;
        end

        // Square the log
        if (input_valid) begin
            square <= input_intensity * input_intensity;
            square_last <= input_last;
            square_first <= input_first;
            square_real <= input_real;
            square_pattern <= input_pattern;
        end

        // Accumulate the line
        if (square_valid) begin
            line_sum <= square_first ? {9'd0, square} : line_sum + {9'd0, square};
            line_real <= square_real;
            line_pattern <= square_pattern;
        end

        // Keep each pattern's sum
        if (line_done && line_real) begin
            case (line_pattern)
                2'd0:    group_sum0 <= line_sum;
                2'd1:    group_sum1 <= line_sum;
                2'd2:    group_sum2 <= line_sum;
                default: group_sum3 <= line_sum;
            endcase
        end

        // Form the pair sums
        if (compare_pending) begin
            sum_even <= group_sum0 + group_sum2;
            sum_odd <= group_sum1 + group_sum3;
            sum_outer <= group_sum0 + group_sum3;
            sum_inner <= group_sum1 + group_sum2;
        end
    end

    assign step_valid = step_pulse && clock_enable;
    assign busy = input_valid || square_valid || line_done || compare_pending || result_pending
                  || step_pulse || !expect_first;

endmodule
