// Posted write FIFO

module apb_posted_fifo #(
    parameter WIDTH = 42
) (
    input              write_clock,
    input              write_adopt,
    input              push,
    input  [WIDTH-1:0] push_data,
    output             full,
    output             empty_seen,

    input              read_clock,
    input              read_clear,
    input              read_adopt,
    output             read_valid,
    output [WIDTH-1:0] read_data,
    input              pop
);

    reg [WIDTH-1:0] entry [0:3];

    reg  [2:0] write_gray;
    reg  [2:0] read_pointer;
    reg  [2:0] read_gray;
    wire [2:0] write_gray_synced;
    wire [2:0] read_gray_synced;

    // Convert a seen pointer back to binary
    function [2:0] gray_to_binary;
        input [2:0] gray;
        begin
            gray_to_binary = {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
        end
    endfunction

    // Advance the write pointer, or take the read pointer to empty the FIFO
    // The write side keeps its pointer in Gray code alone. A push that meets the
    // write side's reset can then only leave the old pointer or the next one.
    wire [2:0] write_pointer = gray_to_binary(write_gray);
    wire [2:0] write_pointer_next = write_pointer + 3'd1;

    always @(posedge write_clock) begin
        if (write_adopt)
            write_gray <= read_gray_synced;
        else if (push)
            write_gray <= write_pointer_next ^ {1'b0, write_pointer_next[2:1]};
    end

    // Write the free entry in every cycle
    // The entry is read only after the pointer has passed it, so a push that meets
    // the write side's reset can't leave a half-written entry to be read.
    always @(posedge write_clock) begin
        if (!full)
            entry[write_pointer[1:0]] <= push_data;
    end

    synchronizer #(.WIDTH(3)) u_read_pointer_sync (
        .clock    (write_clock),
        .reset_n  (1'b1),
        .data_in  (read_gray),
        .data_out (read_gray_synced)
    );

    assign full = write_gray == {~read_gray_synced[2:1], read_gray_synced[0]};
    assign empty_seen = write_gray == read_gray_synced;

    // Advance the read pointer, or take the write pointer to empty the FIFO
    wire [2:0] read_pointer_next = read_pointer + 3'd1;

    always @(posedge read_clock) begin
        if (read_clear) begin
            read_pointer <= 3'd0;
            read_gray <= 3'd0;
        end else if (read_adopt) begin
            read_pointer <= gray_to_binary(write_gray_synced);
            read_gray <= write_gray_synced;
        end else if (pop) begin
            read_pointer <= read_pointer_next;
            read_gray <= read_pointer_next ^ {1'b0, read_pointer_next[2:1]};
        end
    end

    synchronizer #(.WIDTH(3)) u_write_pointer_sync (
        .clock    (read_clock),
        .reset_n  (1'b1),
        .data_in  (write_gray),
        .data_out (write_gray_synced)
    );

    assign read_valid = (read_gray != write_gray_synced) & !read_clear & !read_adopt;
    assign read_data = entry[read_pointer[1:0]];

endmodule
