// FFT stage with memory delay

module fft_sram_stage #(
    parameter DELAY_LOG2 = 9,
    parameter ADDRESS_WIDTH = 9,
    parameter [9:0] INDEX_RESET = 10'd0
) (
    input                          clock,
    input                          reset_n,
    input                          step,
    input  signed [15:0]           in_re,
    input  signed [15:0]           in_im,
    output reg signed [15:0]       out_re,
    output reg signed [15:0]       out_im,
    output reg                     write_select_n,
    output reg [ADDRESS_WIDTH-1:0] write_address,
    output reg [31:0]              write_data,
    output reg                     read_select_n,
    output reg [ADDRESS_WIDTH-1:0] read_address,
    input  [31:0]                  read_data
);

    localparam [ADDRESS_WIDTH-1:0] POINTER_MASK = (1 << DELAY_LOG2) - 1;

    reg [9:0] index_code;

    wire [9:0] index = index_code ^ INDEX_RESET;
    reg [ADDRESS_WIDTH-1:0] write_pointer;
    reg [ADDRESS_WIDTH-1:0] fetch_pointer;
    reg read_sampled;
    reg [31:0] read_capture;

    wire fetch;
    wire fetch_hold;
    wire [31:0] delayed;
    wire signed [15:0] butterfly_re;
    wire signed [15:0] butterfly_im;
    wire signed [15:0] feedback_re;
    wire signed [15:0] feedback_im;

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

    // Register the stage output
    always @(posedge clock) begin
        if (step) begin
            out_re <= butterfly_re;
            out_im <= butterfly_im;
        end
    end

    // Write the feedback one cycle after each step
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            write_select_n <= 1'b1;
            write_pointer <= {ADDRESS_WIDTH{1'b0}};
        end else begin
            write_select_n <= !step;
            if (step)
                write_pointer <= (write_pointer + 1'b1) & POINTER_MASK;
        end
    end

    always @(posedge clock) begin
        if (step) begin
            write_address <= write_pointer;
            write_data <= {feedback_im, feedback_re};
        end
    end

    // Issue prefetch reads
    // The fetch runs up to five points ahead of the write, so it never meets the address
    // written in the same cycle once the queue is full.
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            read_select_n <= 1'b1;
            fetch_pointer <= {ADDRESS_WIDTH{1'b0}};
            read_sampled <= 1'b0;
        end else begin
            read_select_n <= !fetch;
            if (fetch)
                fetch_pointer <= (fetch_pointer + 1'b1) & POINTER_MASK;
            read_sampled <= !read_select_n;
        end
    end

    always @(posedge clock) begin
        if (fetch)
            read_address <= fetch_pointer;
    end

    // Hold a fetch of the address that this step writes
    // It can only happen while the queue catches up on steps that came right after reset.
    assign fetch_hold = step && (fetch_pointer == write_pointer);

    // Capture read data after every read, stalled or not
    // The macro holds its read data only until just after the next clock edge.
    always @(posedge clock) begin
        if (read_sampled)
            read_capture <= read_data;
    end

    fft_read_queue #(
        .DATA_WIDTH (32),
        .SIDE_WIDTH (1)
    ) u_queue (
        .clock        (clock),
        .reset_n      (reset_n),
        .step         (step),
        .hold         (fetch_hold),
        .flush        (1'b0),
        .fetch_side   (1'b0),
        .capture_data (read_capture),
        .fetch        (fetch),
        .head_data    (delayed),
        .head_side    ()
    );

endmodule
