// FFT complex twiddle multiplier

module fft_twiddle_multiplier (
    input                    clock,
    input                    step,
    input  signed [15:0]     in_re,
    input  signed [15:0]     in_im,
    input  signed [15:0]     cosine,
    input  signed [15:0]     sine,
    output reg signed [15:0] out_re,
    output reg signed [15:0] out_im
);

    reg signed [15:0] data_re;
    reg signed [15:0] data_im;
    reg signed [16:0] data_sum;
    reg signed [15:0] cosine_value;
    reg signed [16:0] cosine_minus_sine;
    reg signed [16:0] cosine_plus_sine;
    reg signed [33:0] shared_product;
    reg signed [33:0] im_product;
    reg signed [33:0] re_product;
    reg signed [33:0] sum_re;
    reg signed [33:0] sum_im;

    wire signed [18:0] scaled_re = sum_re[33:15];
    wire signed [18:0] scaled_im = sum_im[33:15];

    // Register the operands and the pre-additions
    // Three products give re*cos + im*sin and im*cos - re*sin exactly.
    always @(posedge clock) begin
        if (step) begin
            data_re <= in_re;
            data_im <= in_im;
            data_sum <= in_re + in_im;
            cosine_value <= cosine;
            cosine_minus_sine <= cosine - sine;
            cosine_plus_sine <= cosine + sine;
        end
    end

    // Form the three products
    always @(posedge clock) begin
        if (step) begin
            shared_product <= cosine_value * data_sum;
            im_product <= data_im * cosine_minus_sine;
            re_product <= data_re * cosine_plus_sine;
        end
    end

    // Combine the products
    always @(posedge clock) begin
        if (step) begin
            sum_re <= shared_product - im_product;
            sum_im <= shared_product - re_product;
        end
    end

    // Scale and saturate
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
