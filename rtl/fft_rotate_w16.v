// FFT rotation by W16 constants

module fft_rotate_w16 #(
    parameter LOW_LSB = 6,
    parameter [9:0] INDEX_RESET = 10'd0
) (
    input                    clock,
    input                    reset_n,
    input                    step,
    input  signed [15:0]     in_re,
    input  signed [15:0]     in_im,
    output reg signed [15:0] out_re,
    output reg signed [15:0] out_im
);

    localparam [1:0] MODE_PASS = 2'd0;
    localparam [1:0] MODE_ONE = 2'd1;
    localparam [1:0] MODE_TWO = 2'd2;
    localparam [1:0] MODE_THREE = 2'd3;

    localparam signed [15:0] COS_1 = 16'sd30274;
    localparam signed [15:0] COS_2 = 16'sd23170;
    localparam signed [15:0] COS_3 = 16'sd12540;

    reg [9:0] index_code;

    wire [9:0] index = index_code ^ INDEX_RESET;
    reg [1:0] mode;
    reg signed [16:0] first;
    reg signed [16:0] second;
    reg signed [32:0] re_left;
    reg signed [32:0] re_right;
    reg signed [32:0] im_left;
    reg signed [32:0] im_right;
    reg signed [33:0] sum_re;
    reg signed [33:0] sum_im;

    // Form the exponent from the two index pairs
    wire [1:0] low_pair = index[LOW_LSB+1:LOW_LSB];
    wire [1:0] high_pair = {index[LOW_LSB+2], index[LOW_LSB+3]};
    wire [3:0] exponent = low_pair * high_pair;

    wire signed [16:0] wide_re = {in_re[15], in_re};
    wire signed [16:0] wide_im = {in_im[15], in_im};

    // Count input points
    // The count is kept XOR its reset value, so that its flops reset to zero. The region
    // clock is stopped through reset, and a two-state simulator that sees no reset edge
    // leaves them at zero.
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            index_code <= 10'd0;
        else if (step)
            index_code <= (index + 10'd1) ^ INDEX_RESET;
    end

    // Fold exponents 4, 6 and 9 onto 0, 2 and 1
    // Exponents 4 and 6 first turn the point by -j, and 9 negates it.
    always @(posedge clock) begin
        if (step) begin
            case (exponent)
                4'd1: begin
                    mode <= MODE_ONE;
                    first <= wide_re;
                    second <= wide_im;
                end
                4'd2: begin
                    mode <= MODE_TWO;
                    first <= wide_re;
                    second <= wide_im;
                end
                4'd3: begin
                    mode <= MODE_THREE;
                    first <= wide_re;
                    second <= wide_im;
                end
                4'd4: begin
                    mode <= MODE_PASS;
                    first <= wide_im;
                    second <= -wide_re;
                end
                4'd6: begin
                    mode <= MODE_TWO;
                    first <= wide_im;
                    second <= -wide_re;
                end
                4'd9: begin
                    mode <= MODE_ONE;
                    first <= -wide_re;
                    second <= -wide_im;
                end
                default: begin
                    mode <= MODE_PASS;
                    first <= wide_re;
                    second <= wide_im;
                end
            endcase
        end
    end

    // Multiply by the three constants once and pick the products of the mode
    wire signed [32:0] first_one = first * COS_1;
    wire signed [32:0] first_two = first * COS_2;
    wire signed [32:0] first_three = first * COS_3;
    wire signed [32:0] second_one = second * COS_1;
    wire signed [32:0] second_two = second * COS_2;
    wire signed [32:0] second_three = second * COS_3;
    wire signed [32:0] first_unity = {first[16], first, 15'd0};
    wire signed [32:0] second_unity = {second[16], second, 15'd0};

    always @(posedge clock) begin
        if (step) begin
            case (mode)
                MODE_ONE: begin
                    re_left <= first_one;
                    re_right <= second_three;
                    im_left <= second_one;
                    im_right <= first_three;
                end
                MODE_TWO: begin
                    re_left <= first_two;
                    re_right <= second_two;
                    im_left <= second_two;
                    im_right <= first_two;
                end
                MODE_THREE: begin
                    re_left <= first_three;
                    re_right <= second_one;
                    im_left <= second_three;
                    im_right <= first_one;
                end
                default: begin
                    re_left <= first_unity;
                    re_right <= 33'sd0;
                    im_left <= second_unity;
                    im_right <= 33'sd0;
                end
            endcase
        end
    end

    // Add the products
    always @(posedge clock) begin
        if (step) begin
            sum_re <= re_left + re_right;
            sum_im <= im_left - im_right;
        end
    end

    // Scale and saturate
    wire signed [18:0] scaled_re = sum_re[33:15];
    wire signed [18:0] scaled_im = sum_im[33:15];

    always @(posedge clock) begin
        if (step) begin
            if (scaled_re > 19'sd32767)
                out_re <= 16'sd32767;
            else if (scaled_re < -19'sd32768)
                out_re <= -16'sd32768;
            else
                out_re <= scaled_re[15:0];

            if (scaled_im > 19'sd32767)
                out_im <= 16'sd32767;
            else if (scaled_im < -19'sd32768)
                out_im <= -16'sd32768;
            else
                out_im <= scaled_im[15:0];
        end
    end

endmodule
