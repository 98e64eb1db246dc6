// Capture FIFO

module capture (
    input         dig_clk,
    input         dig_rst_n,
    input  [23:0] dig_data,
    input         dig_sweep_start,
    input         core_clk,
    input         core_rst_n,
    input         scan_mode,
    input         scan_en,
    input         capture_arm,
    input  [11:0] capture_span,
    output        fifo_valid,
    output [25:0] fifo_word,
    input         fifo_pop,
    output        capture_reset_seen
);

    // Combine the two domain resets
    wire both_reset_n = dig_rst_n & core_rst_n;
    wire write_reset_n;
    wire read_reset_n;
    wire core_side_reset_n;

    reset_synchronizer u_write_reset (
        .clock       (dig_clk),
        .reset_n_in  (both_reset_n),
        .scan_mode   (scan_mode),
        .reset_n_out (write_reset_n)
    );

    reset_synchronizer u_read_reset (
        .clock       (core_clk),
        .reset_n_in  (both_reset_n),
        .scan_mode   (scan_mode),
        .reset_n_out (read_reset_n)
    );

    // Track the core reset alone to tell which side caused a read reset
    reset_synchronizer u_core_sense (
        .clock       (core_clk),
        .reset_n_in  (core_rst_n),
        .scan_mode   (scan_mode),
        .reset_n_out (core_side_reset_n)
    );

    // Keep Gray pointers in both domains
    reg  [5:0] write_binary;
    reg  [5:0] write_gray;
    reg  [5:0] read_binary;
    reg  [5:0] read_gray;
    wire [5:0] read_gray_synced;
    wire [5:0] write_gray_synced;

    synchronizer #(.WIDTH(6)) u_read_pointer_sync (
        .clock    (dig_clk),
        .reset_n  (write_reset_n),
        .data_in  (read_gray),
        .data_out (read_gray_synced)
    );

    synchronizer #(.WIDTH(6)) u_write_pointer_sync (
        .clock    (core_clk),
        .reset_n  (read_reset_n),
        .data_in  (write_gray),
        .data_out (write_gray_synced)
    );

    // Bring the read side state and the arm level into dig_clk
    wire [1:0] write_controls_synced;

    synchronizer #(.WIDTH(2)) u_write_controls_sync (
        .clock    (dig_clk),
        .reset_n  (write_reset_n),
        .data_in  ({read_reset_n, capture_arm}),
        .data_out (write_controls_synced)
    );

    wire read_side_ready = write_controls_synced[1];
    wire armed = write_controls_synced[0];

    // Register the digitizer inputs
    reg [23:0] sample_word;
    reg        sample_start;

    always @(posedge dig_clk) begin
        sample_word <= dig_data;
        sample_start <= dig_sweep_start;
    end

    // Hold the words
    reg [25:0] storage [0:31];

    // Decide which words belong to a capture
    reg  [11:0] words_left;
    reg         gap_pending;
    wire        span_empty = (capture_span == 12'd0);
    wire        sweep_word = sample_start & read_side_ready;
    wire        start_capture = sweep_word & armed & !span_empty;
    wire        continue_capture = (words_left != 12'd0) & read_side_ready;
    wire        capture_word = start_capture | continue_capture;

    // Store a sweep start that arrives while disarmed with gap set instead of
    // restarting the count, so the line in progress ends as filler and no new
    // line begins.
    wire        cut_while_disarmed = continue_capture & sample_start & !armed;

    wire        fifo_full = (write_gray == {~read_gray_synced[5:4], read_gray_synced[3:0]});
    wire        write_enable = capture_word & !fifo_full;
    wire [5:0]  write_binary_next = write_binary + 6'd1;

    // Count the capture span. capture_span changes only while acquisition is
    // stopped, so it is used in dig_clk without a synchronizer.
    always @(posedge dig_clk or negedge write_reset_n) begin
        if (!write_reset_n) begin
            words_left <= 12'd0;
        end else if (start_capture) begin
            words_left <= capture_span - 12'd1;
        end else if (continue_capture) begin
            words_left <= words_left - 12'd1;
        end
    end

    // Flag a dropped word on the next stored word
    always @(posedge dig_clk or negedge write_reset_n) begin
        if (!write_reset_n) begin
            gap_pending <= 1'b0;
        end else if (capture_word & fifo_full) begin
            gap_pending <= 1'b1;
        end else if (write_enable) begin
            gap_pending <= 1'b0;
        end
    end

    // Advance the write pointer
    always @(posedge dig_clk or negedge write_reset_n) begin
        if (!write_reset_n) begin
            write_binary <= 6'd0;
            write_gray <= 6'd0;
        end else if (write_enable) begin
            write_binary <= write_binary_next;
            write_gray <= write_binary_next ^ (write_binary_next >> 1);
        end
    end

    // Clock the storage only while a capture can write
    // The 32 words are most of the dig_clk flops, and the digitizer keeps running
    // while acquisition is stopped.
    reg  storage_clock_enable;
    wire storage_clock;

    always @(posedge dig_clk or negedge write_reset_n) begin
        if (!write_reset_n)
            storage_clock_enable <= 1'b0;
        else
            storage_clock_enable <= armed | (words_left != 12'd0);
    end

    clock_gate u_storage_gate (
        .clock       (dig_clk),
        .enable      (storage_clock_enable | armed),
        .test_enable (scan_en),
        .gated_clock (storage_clock)
    );

    // Store the word
    always @(posedge storage_clock) begin
        if (write_enable) begin
            storage[write_binary[4:0]] <= {gap_pending | cut_while_disarmed,
                                           start_capture,
                                           sample_word};
        end
    end

    // Read the word straight from the storage. A word is written at least two
    // core_clk cycles before its pointer arrives, so this path is timed as an
    // asynchronous crossing.
    assign fifo_valid = (read_gray != write_gray_synced);
    assign fifo_word = storage[read_binary[4:0]];

    // Advance the read pointer on a pop
    wire [5:0] read_binary_next = read_binary + 6'd1;

    always @(posedge core_clk or negedge read_reset_n) begin
        if (!read_reset_n) begin
            read_binary <= 6'd0;
            read_gray <= 6'd0;
        end else if (fifo_pop & fifo_valid) begin
            read_binary <= read_binary_next;
            read_gray <= read_binary_next ^ (read_binary_next >> 1);
        end
    end

    // Pulse once when the read side leaves a reset that the core did not share
    reg read_started;
    reg core_was_running;
    reg reset_seen;

    always @(posedge core_clk or negedge read_reset_n) begin
        if (!read_reset_n) begin
            read_started <= 1'b0;
            reset_seen <= 1'b0;
        end else begin
            read_started <= 1'b1;
            reset_seen <= !read_started & core_was_running;
        end
    end

    always @(posedge core_clk or negedge core_side_reset_n) begin
        if (!core_side_reset_n) begin
            core_was_running <= 1'b0;
        end else begin
            core_was_running <= 1'b1;
        end
    end

    assign capture_reset_seen = reset_seen;

endmodule
