// FFT memory read prefetch queue

module fft_read_queue #(
    parameter DATA_WIDTH = 32,
    parameter SIDE_WIDTH = 1
) (
    input                   clock,
    input                   reset_n,
    input                   step,
    input                   hold,
    input                   flush,
    input  [SIDE_WIDTH-1:0] fetch_side,
    input  [DATA_WIDTH-1:0] capture_data,
    output                  fetch,
    output [DATA_WIDTH-1:0] head_data,
    output [SIDE_WIDTH-1:0] head_side
);

    // Three reads can be in flight, so four entries keep back-to-back steps fed
    localparam DEPTH = 4;
    localparam WIDTH = DATA_WIDTH + SIDE_WIDTH;

    reg issued;
    reg sampled;
    reg captured;
    reg [SIDE_WIDTH-1:0] issued_side;
    reg [SIDE_WIDTH-1:0] sampled_side;
    reg [SIDE_WIDTH-1:0] captured_side;
    reg [2:0] count;
    reg [2:0] owed;
    reg [WIDTH-1:0] entry [0:DEPTH-1];

    wire pop = step && (count != 3'd0);
    wire underflow = step && (count == 3'd0);
    wire discard = captured && (owed != 3'd0);
    wire push = captured && (owed == 3'd0);
    wire [WIDTH-1:0] incoming = {captured_side, capture_data};

    // Reserve an entry for every read in flight
    // A step that finds the queue empty is owed a word, and the next word to arrive is
    // dropped, so that the reads stay in line with the steps.
    wire signed [4:0] supply = $signed({2'b00, count}) + $signed({4'b0000, issued})
                             + $signed({4'b0000, sampled}) + $signed({4'b0000, captured})
                             - $signed({2'b00, owed}) - $signed({4'b0000, step});

    assign fetch = !hold && !flush && (supply < DEPTH);
    assign head_data = entry[0][DATA_WIDTH-1:0];
    assign head_side = entry[0][WIDTH-1:DATA_WIDTH];

    // Track reads in flight
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            issued <= 1'b0;
            sampled <= 1'b0;
            captured <= 1'b0;
            count <= 3'd0;
            owed <= 3'd0;
        end else if (flush) begin
            issued <= 1'b0;
            sampled <= 1'b0;
            captured <= 1'b0;
            count <= 3'd0;
            owed <= 3'd0;
        end else begin
            issued <= fetch;
            sampled <= issued;
            captured <= sampled;
            count <= count + {2'b00, push} - {2'b00, pop};
            owed <= owed + {2'b00, underflow} - {2'b00, discard};
        end
    end

    // Carry the side bits with the read
    always @(posedge clock) begin
        issued_side <= fetch_side;
        sampled_side <= issued_side;
        captured_side <= sampled_side;
    end

    // Shift toward the head on a step
    genvar slot;
    generate
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin : gen_entry
            localparam [2:0] SLOT = slot;
            wire [WIDTH-1:0] next_entry;

            if (slot < DEPTH - 1) begin : gen_shift
                assign next_entry = entry[slot+1];
            end else begin : gen_last
                assign next_entry = entry[slot];
            end

            always @(posedge clock) begin
                if (pop) begin
                    if (push && (count == SLOT + 3'd1))
                        entry[slot] <= incoming;
                    else
                        entry[slot] <= next_entry;
                end else if (push && (count == SLOT)) begin
                    entry[slot] <= incoming;
                end
            end
        end
    endgenerate

endmodule
