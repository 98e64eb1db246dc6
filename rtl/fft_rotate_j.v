// FFT rotation by -j

module fft_rotate_j #(
    parameter PAIR_LSB = 8,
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

    reg [9:0] index_code;

    wire [9:0] index = index_code ^ INDEX_RESET;

    wire rotate = index[PAIR_LSB+1] & index[PAIR_LSB];

    // Saturate the negation of -32768
    wire signed [15:0] negated_re = (in_re == -16'sd32768) ? 16'sd32767 : -in_re;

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

    always @(posedge clock) begin
        if (step) begin
            out_re <= rotate ? in_im : in_re;
            out_im <= rotate ? negated_re : in_im;
        end
    end

endmodule
