// Posted write FIFO

module apb_posted_fifo #(
    parameter WIDTH = 42
) (
    input              write_clock,
    input              write_reset_n,
    input              push,
    input  [WIDTH-1:0] push_data,
    output             full,
    output             empty_seen,

    input              read_clock,
    input              read_reset_n,
    output             read_valid,
    output [WIDTH-1:0] read_data,
    input              pop
);

    reg [WIDTH-1:0] entry [0:3];

    reg  [2:0] write_pointer;
    reg  [2:0] write_gray;
    reg  [2:0] read_pointer;
    reg  [2:0] read_gray;
    wire [2:0] write_gray_synced;
    wire [2:0] read_gray_synced;

    // Advance the write pointer
    wire [2:0] write_pointer_next = write_pointer + 3'd1;

    always @(posedge write_clock or negedge write_reset_n) begin
        if (!write_reset_n) begin
            write_pointer <= 3'd0;
            write_gray <= 3'd0;
        end else if (push) begin
            write_pointer <= write_pointer_next;
            write_gray <= write_pointer_next ^ {1'b0, write_pointer_next[2:1]};
        end
    end

    always @(posedge write_clock) begin
        if (push)
            entry[write_pointer[1:0]] <= push_data;
    end

    synchronizer #(.WIDTH(3)) u_read_pointer_sync (
        .clock    (write_clock),
        .reset_n  (write_reset_n),
        .data_in  (read_gray),
        .data_out (read_gray_synced)
    );

    assign full = write_gray == {~read_gray_synced[2:1], read_gray_synced[0]};
    assign empty_seen = write_gray == read_gray_synced;

    // Advance the read pointer
    wire [2:0] read_pointer_next = read_pointer + 3'd1;

    always @(posedge read_clock or negedge read_reset_n) begin
        if (!read_reset_n) begin
            read_pointer <= 3'd0;
            read_gray <= 3'd0;
        end else if (pop) begin
            read_pointer <= read_pointer_next;
            read_gray <= read_pointer_next ^ {1'b0, read_pointer_next[2:1]};
        end
    end

    synchronizer #(.WIDTH(3)) u_write_pointer_sync (
        .clock    (read_clock),
        .reset_n  (read_reset_n),
        .data_in  (write_gray),
        .data_out (write_gray_synced)
    );

    assign read_valid = read_gray != write_gray_synced;
    assign read_data = entry[read_pointer[1:0]];

endmodule
