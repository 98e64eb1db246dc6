// FFT radix-2 butterfly

module fft_butterfly (
    input                combine,
    input  signed [15:0] delayed_re,
    input  signed [15:0] delayed_im,
    input  signed [15:0] input_re,
    input  signed [15:0] input_im,
    output signed [15:0] out_re,
    output signed [15:0] out_im,
    output signed [15:0] feedback_re,
    output signed [15:0] feedback_im
);

    wire signed [16:0] sum_re = delayed_re + input_re;
    wire signed [16:0] sum_im = delayed_im + input_im;
    wire signed [16:0] difference_re = delayed_re - input_re;
    wire signed [16:0] difference_im = delayed_im - input_im;

    // Pass the delayed value out while the first half fills the delay
    assign out_re = combine ? sum_re[16:1] : delayed_re;
    assign out_im = combine ? sum_im[16:1] : delayed_im;

    // Feed the difference back in the second half
    assign feedback_re = combine ? difference_re[16:1] : input_re;
    assign feedback_im = combine ? difference_im[16:1] : input_im;

endmodule
