// FFT stage with flop delay

module fft_flop_stage #(
    parameter DELAY_LOG2 = 5,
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

    localparam DELAY = 1 << DELAY_LOG2;

    reg [9:0] index_code;

    wire [9:0] index = index_code ^ INDEX_RESET;
    reg [31:0] delay_line [0:DELAY-1];
    integer position;

    wire signed [15:0] butterfly_re;
    wire signed [15:0] butterfly_im;
    wire signed [15:0] feedback_re;
    wire signed [15:0] feedback_im;
    wire [31:0] delayed = delay_line[DELAY-1];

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

    fft_butterfly u_butterfly (
        .combine     (index[DELAY_LOG2]),
        .delayed_re  (delayed[15:0]),
        .delayed_im  (delayed[31:16]),
        .input_re    (in_re),
        .input_im    (in_im),
        .out_re      (butterfly_re),
        .out_im      (butterfly_im),
        .feedback_re (feedback_re),
        .feedback_im (feedback_im)
    );

    // Shift the delay line
    always @(posedge clock) begin
        if (step) begin
            delay_line[0] <= {feedback_im, feedback_re};
            for (position = 1; position < DELAY; position = position + 1)
                delay_line[position] <= delay_line[position-1];
        end
    end

    // Register the stage output
    always @(posedge clock) begin
        if (step) begin
            out_re <= butterfly_re;
            out_im <= butterfly_im;
        end
    end

endmodule
