// FFT twiddle table fetch

module fft_twiddle_fetch #(
    parameter LOW_WIDTH = 6,
    parameter ANGLE_SHIFT = 1,
    parameter [9:0] INDEX_RESET = 10'd0
) (
    input                clock,
    input                reset_n,
    input                step,
    input                hold,
    input                flush,
    input                host_request,
    input                host_write,
    input  [7:0]         host_address,
    input  [31:0]        host_write_data,
    output reg           select_n,
    output reg           write_n,
    output reg [7:0]     address,
    output reg [31:0]    write_data,
    input  [31:0]        read_data,
    output reg [31:0]    read_capture,
    output signed [15:0] cosine,
    output signed [15:0] sine
);

    localparam EXPONENT_WIDTH = LOW_WIDTH + 4;
    localparam [LOW_WIDTH-1:0] LOW_LAST = {LOW_WIDTH{1'b1}};

    reg [9:0] consume_index_code;
    reg [EXPONENT_WIDTH-1:0] consume_exponent_code;
    reg [9:0] fetch_index_code;
    reg [EXPONENT_WIDTH-1:0] fetch_exponent_code;
    reg read_sampled;

    wire fetch;
    wire [7:0] fold_address;
    wire fold_diagonal;
    wire [2:0] fold_octant;
    wire [31:0] head_word;
    wire [3:0] head_side;

    // Step the exponent e = low * bitrev4(high) along the index
    function [EXPONENT_WIDTH-1:0] next_exponent;
        input [9:0] index;
        input [EXPONENT_WIDTH-1:0] exponent;
        reg [3:0] reversed;
        begin
            reversed = {index[LOW_WIDTH], index[LOW_WIDTH+1], index[LOW_WIDTH+2], index[LOW_WIDTH+3]};
            if (index[LOW_WIDTH-1:0] == LOW_LAST)
                next_exponent = {EXPONENT_WIDTH{1'b0}};
            else
                next_exponent = exponent + {{(EXPONENT_WIDTH-4){1'b0}}, reversed};
        end
    endfunction

    // Reset the exponent to the value at INDEX_RESET
    localparam [9:0] RESET_INDEX = INDEX_RESET;
    localparam [3:0] RESET_REVERSED = {RESET_INDEX[LOW_WIDTH], RESET_INDEX[LOW_WIDTH+1],
                                       RESET_INDEX[LOW_WIDTH+2], RESET_INDEX[LOW_WIDTH+3]};
    localparam [EXPONENT_WIDTH-1:0] RESET_EXPONENT = RESET_INDEX[LOW_WIDTH-1:0] * RESET_REVERSED;

    // Decode the stored counters
    // Each is kept XOR its reset value, so that its flops reset to zero. The region clock
    // is stopped through reset, and a two-state simulator that sees no reset edge leaves
    // them at zero.
    wire [9:0] consume_index = consume_index_code ^ RESET_INDEX;
    wire [EXPONENT_WIDTH-1:0] consume_exponent = consume_exponent_code ^ RESET_EXPONENT;
    wire [9:0] fetch_index = fetch_index_code ^ RESET_INDEX;
    wire [EXPONENT_WIDTH-1:0] fetch_exponent = fetch_exponent_code ^ RESET_EXPONENT;

    wire [9:0] consume_index_next = step ? consume_index + 10'd1 : consume_index;
    wire [EXPONENT_WIDTH-1:0] consume_exponent_next =
        step ? next_exponent(consume_index, consume_exponent) : consume_exponent;

    // Track the point at the multiplier
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            consume_index_code <= 10'd0;
            consume_exponent_code <= {EXPONENT_WIDTH{1'b0}};
        end else begin
            consume_index_code <= consume_index_next ^ RESET_INDEX;
            consume_exponent_code <= consume_exponent_next ^ RESET_EXPONENT;
        end
    end

    // Track the next point to fetch
    // A flush restarts the fetch at the multiplier, because queued words may be stale.
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            fetch_index_code <= 10'd0;
            fetch_exponent_code <= {EXPONENT_WIDTH{1'b0}};
        end else if (flush) begin
            fetch_index_code <= consume_index_next ^ RESET_INDEX;
            fetch_exponent_code <= consume_exponent_next ^ RESET_EXPONENT;
        end else if (fetch) begin
            fetch_index_code <= (fetch_index + 10'd1) ^ RESET_INDEX;
            fetch_exponent_code <= next_exponent(fetch_index, fetch_exponent) ^ RESET_EXPONENT;
        end
    end

    wire [10:0] fetch_angle = {{(11-EXPONENT_WIDTH){1'b0}}, fetch_exponent} << ANGLE_SHIFT;

    octant_fold u_fold (
        .angle         (fetch_angle),
        .table_address (fold_address),
        .diagonal      (fold_diagonal),
        .octant        (fold_octant)
    );

    // Drive the memory port from the host or the prefetch
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            select_n <= 1'b1;
            write_n <= 1'b1;
            read_sampled <= 1'b0;
        end else begin
            select_n <= !(host_request || fetch);
            write_n <= !(host_request && host_write);
            read_sampled <= !select_n && write_n;
        end
    end

    always @(posedge clock) begin
        if (host_request) begin
            address <= host_address;
            write_data <= host_write_data;
        end else if (fetch) begin
            address <= fold_address;
        end
    end

    // Capture read data after every read, stalled or not
    always @(posedge clock) begin
        if (read_sampled)
            read_capture <= read_data;
    end

    fft_read_queue #(
        .DATA_WIDTH (32),
        .SIDE_WIDTH (4)
    ) u_queue (
        .clock        (clock),
        .reset_n      (reset_n),
        .step         (step),
        .hold         (hold),
        .flush        (flush),
        .fetch_side   ({fold_diagonal, fold_octant}),
        .capture_data (read_capture),
        .fetch        (fetch),
        .head_data    (head_word),
        .head_side    (head_side)
    );

    octant_map u_map (
        .octant     (head_side[2:0]),
        .diagonal   (head_side[3]),
        .table_word (head_word),
        .cosine     (cosine),
        .sine       (sine)
    );

endmodule
