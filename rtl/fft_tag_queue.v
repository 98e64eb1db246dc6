// FFT frame tag queue

module fft_tag_queue (
    input            clock,
    input            reset_n,
    input            push,
    input      [6:0] push_tag,
    input            pop,
    output     [6:0] head_tag,
    output           not_empty,
    output           real_pending
);

    localparam DEPTH = 4;

    reg [6:0] entry [0:DEPTH-1];
    reg [DEPTH-1:0] occupied;
    integer slot;

    wire [DEPTH-1:0] occupied_after_pop = pop ? (occupied >> 1) : occupied;
    wire [DEPTH-1:0] free_slot = ~occupied_after_pop & {occupied_after_pop[DEPTH-2:0], 1'b1};
    wire [DEPTH-1:0] real_flags = {entry[3][6], entry[2][6], entry[1][6], entry[0][6]};

    assign head_tag = entry[0];
    assign not_empty = occupied[0];
    assign real_pending = |(occupied & real_flags);

    // Keep the occupied entries packed at the head
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            occupied <= {DEPTH{1'b0}};
        else if (push)
            occupied <= {occupied_after_pop[DEPTH-2:0], 1'b1};
        else
            occupied <= occupied_after_pop;
    end

    // Shift on a pop and fill the first free entry on a push
    always @(posedge clock) begin
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin
            if (push && free_slot[slot])
                entry[slot] <= push_tag;
            else if (pop && slot < DEPTH - 1)
                entry[slot] <= entry[slot+1];
        end
    end

endmodule
