// Read queue miter

module read_queue_miter (
    input         clock,
    input         reset_n,
    input         step,
    input         hold,
    input         flush,
    input  [3:0]  fetch_side,
    input  [31:0] capture_data
);

    wire        original_fetch;
    wire [31:0] original_head_data;
    wire  [3:0] original_head_side;
    wire        mutant_fetch;
    wire [31:0] mutant_head_data;
    wire  [3:0] mutant_head_side;

    fft_read_queue #(
        .DATA_WIDTH (32),
        .SIDE_WIDTH (4)
    ) original (
        .clock        (clock),
        .reset_n      (reset_n),
        .step         (step),
        .hold         (hold),
        .flush        (flush),
        .fetch_side   (fetch_side),
        .capture_data (capture_data),
        .fetch        (original_fetch),
        .head_data    (original_head_data),
        .head_side    (original_head_side)
    );

    fft_read_queue_mutant #(
        .DATA_WIDTH (32),
        .SIDE_WIDTH (4)
    ) mutant (
        .clock        (clock),
        .reset_n      (reset_n),
        .step         (step),
        .hold         (hold),
        .flush        (flush),
        .fetch_side   (fetch_side),
        .capture_data (capture_data),
        .fetch        (mutant_fetch),
        .head_data    (mutant_head_data),
        .head_side    (mutant_head_side)
    );

    // Start from a reset
    reg initial_cycle = 1'b1;

    always @(posedge clock)
        initial_cycle <= 1'b0;

    always @(*) begin
        if (initial_cycle)
            assume (!reset_n);
    end

    // Count quiet cycles after a reset or a flush
    reg [2:0] settled = 3'd0;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            settled <= 3'd0;
        else if (flush)
            settled <= 3'd0;
        else if (settled != 3'd4)
            settled <= settled + 3'd1;
    end

    // Hold and flush together, no step until the queue has settled
    always @(*) begin
        assume (hold == flush);
`ifndef EARLY_STEP
        if (step)
            assume (settled == 3'd4 && !flush);
`endif
    end

    // Reach a step of a settled queue
    always @(*) begin
        cover (step && settled == 3'd4 && original_fetch);
    end

    // Compare every output in every cycle
    always @(*) begin
        assert (original_fetch == mutant_fetch);
        assert (original_head_data == mutant_head_data);
        assert (original_head_side == mutant_head_side);
    end

endmodule
