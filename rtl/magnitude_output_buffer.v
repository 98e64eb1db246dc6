// Two-entry stream buffer

module magnitude_output_buffer (
    input         clock,
    input         reset_n,
    input         push,
    input  [31:0] push_data,
    input         push_first,
    input         push_last,
    input         pop,
    output        full,
    output        not_empty,
    output [31:0] head_data,
    output        head_first,
    output        head_last
);

    reg [31:0] entry_data [0:1];
    reg  [1:0] entry_first;
    reg  [1:0] entry_last;
    reg        write_pointer;
    reg        read_pointer;
    reg  [1:0] count;

    // Store on push
    always @(posedge clock) begin
        if (push)
            entry_data[write_pointer] <= push_data;
    end

    // Clear the flags at reset, so that tuser and tlast are never unknown
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            entry_first <= 2'b00;
            entry_last <= 2'b00;
        end else if (push) begin
            entry_first[write_pointer] <= push_first;
            entry_last[write_pointer] <= push_last;
        end
    end

    // Move pointers
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            count <= 2'd0;
        end else begin
            if (push)
                write_pointer <= ~write_pointer;
            if (pop)
                read_pointer <= ~read_pointer;
            if (push && !pop)
                count <= count + 2'd1;
            else if (pop && !push)
                count <= count - 2'd1;
        end
    end

    assign full = count[1];
    assign not_empty = |count;
    assign head_data = entry_data[read_pointer];
    assign head_first = entry_first[read_pointer];
    assign head_last = entry_last[read_pointer];

endmodule
