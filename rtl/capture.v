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
    input         start_refused,
    output        capture_reset_seen,
    output        sweep_spoiled,
    output        loss_untold,
    output [11:0] overrun_amount
);

    // Reset each side from its own port
    wire write_reset_n;
    wire read_reset_n;

    reset_synchronizer u_write_reset (
        .clock       (dig_clk),
        .reset_n_in  (dig_rst_n),
        .scan_mode   (scan_mode),
        .reset_n_out (write_reset_n)
    );

    reset_synchronizer u_read_reset (
        .clock       (core_clk),
        .reset_n_in  (core_rst_n),
        .scan_mode   (scan_mode),
        .reset_n_out (read_reset_n)
    );

    // Follow each side's own reset as a level, for its logic that has no reset
    wire write_running;
    wire read_running;

    synchronizer u_write_running_sync (
        .clock    (dig_clk),
        .reset_n  (1'b1),
        .data_in  (write_reset_n),
        .data_out (write_running)
    );

    synchronizer u_read_running_sync (
        .clock    (core_clk),
        .reset_n  (1'b1),
        .data_in  (read_reset_n),
        .data_out (read_running)
    );

    // Bring the other side's reset and the arm level across
    // These synchronizers have no reset, so that a side sees the other side's reset
    // only as a synchronized level.
    wire read_side_ready;
    wire armed;
    wire write_side_ready;

    synchronizer #(.WIDTH(2)) u_write_controls_sync (
        .clock    (dig_clk),
        .reset_n  (1'b1),
        .data_in  ({read_reset_n, capture_arm}),
        .data_out ({read_side_ready, armed})
    );

    synchronizer u_read_controls_sync (
        .clock    (core_clk),
        .reset_n  (1'b1),
        .data_in  (dig_rst_n | scan_mode),
        .data_out (write_side_ready)
    );

    // Hold the write side while either side is in reset
    // The pointers and the loss toggle have no reset. The read side clears its pointer
    // while it is in reset, and the write side takes it over while it sees the read
    // side in reset, which empties the buffer. While the read side sees the write side
    // in reset, it takes over the write pointer.
    wire write_hold = !write_running | !read_side_ready;
    wire read_hold = !write_side_ready;
    wire read_clear = !read_running;
    wire read_adopt = read_hold & read_running;

    // Keep Gray pointers in both domains
    reg  [5:0] write_binary;
    reg  [5:0] write_gray;
    reg  [5:0] read_binary;
    reg  [5:0] read_gray;
    wire [5:0] read_gray_synced;
    wire [5:0] write_gray_synced;

    synchronizer #(.WIDTH(6)) u_read_pointer_sync (
        .clock    (dig_clk),
        .reset_n  (1'b1),
        .data_in  (read_gray),
        .data_out (read_gray_synced)
    );

    synchronizer #(.WIDTH(6)) u_write_pointer_sync (
        .clock    (core_clk),
        .reset_n  (1'b1),
        .data_in  (write_gray),
        .data_out (write_gray_synced)
    );

    // Register the digitizer inputs
    reg [23:0] sample_word;
    reg        sample_start;

    always @(posedge dig_clk) begin
        sample_word <= dig_data;
        sample_start <= dig_sweep_start;
    end

    // Decide which words belong to a capture
    reg  [11:0] words_left;
    reg         spoiled;
    reg         gap_pending;
    reg         start_pending;

    wire span_empty = (capture_span == 12'd0);
    wire start_capture = sample_start & armed & !span_empty & !write_hold;
    wire continue_capture = (words_left != 12'd0) & !write_hold;
    wire disarmed_start = continue_capture & sample_start & !armed;
    wire next_word = continue_capture & !start_capture;

    // Store a waiting marker first, then the sample
    // A capture that loses a word stores none of its later words. A gap marker ends
    // it, and a start marker stands for the captures whose start words were lost
    // since the last marker. No marker is stored once the write side holds, so that
    // the read side has seen every word before dig_rst_n ends.
    wire fifo_full = (write_gray == {~read_gray_synced[5:4], read_gray_synced[3:0]});
    wire markers_waiting = gap_pending | start_pending;
    wire store_gap = !fifo_full & gap_pending & !write_hold;
    wire store_lost_start = !fifo_full & !gap_pending & start_pending & !write_hold;
    wire store_start = start_capture & !fifo_full & !markers_waiting;
    wire store_sample = next_word & !disarmed_start & !spoiled & !fifo_full;
    wire lost_start = start_capture & !store_start;
    wire first_drop = next_word & !spoiled & (fifo_full | disarmed_start);

    wire        write_enable = store_gap | store_lost_start | store_start | store_sample;
    wire [25:0] write_word = (store_start | store_sample) ? {1'b0, store_start, sample_word}
                           : store_lost_start ? {2'b11, 24'd0}
                           : {2'b10, 24'd0};
    wire [5:0]  write_binary_next = write_binary + 6'd1;

    // Count the capture span. capture_span changes only while acquisition is
    // stopped, so it is used in dig_clk without a synchronizer.
    always @(posedge dig_clk) begin
        if (write_hold) begin
            words_left <= 12'd0;
        end else if (start_capture) begin
            words_left <= capture_span - 12'd1;
        end else if (disarmed_start) begin
            words_left <= 12'd0;
        end else if (continue_capture) begin
            words_left <= words_left - 12'd1;
        end
    end

    // Track the capture's losses and the markers that wait for room
    always @(posedge dig_clk) begin
        if (write_hold) begin
            spoiled <= 1'b0;
            gap_pending <= 1'b0;
            start_pending <= 1'b0;
        end else begin
            if (store_start)
                spoiled <= 1'b0;
            else if (lost_start | first_drop)
                spoiled <= 1'b1;

            if (first_drop)
                gap_pending <= 1'b1;
            else if (store_gap)
                gap_pending <= 1'b0;

            if (store_lost_start)
                start_pending <= lost_start;
            else if (lost_start)
                start_pending <= 1'b1;
        end
    end

    // Count the losses where dig_rst_n can't clear them
    // Lost start words and captures that lose a word are counted in Gray code. Only
    // the core reset clears the counts, as it clears the counters.
    reg  [3:0] lost_binary;
    reg  [3:0] lost_gray;
    reg  [4:0] drop_binary;
    reg  [4:0] drop_gray;
    wire [3:0] lost_binary_next = lost_binary + 4'd1;
    wire [4:0] drop_binary_next = drop_binary + 5'd1;

    always @(posedge dig_clk) begin
        if (!read_side_ready) begin
            lost_binary <= 4'd0;
            lost_gray <= 4'd0;
            drop_binary <= 5'd0;
            drop_gray <= 5'd0;
        end else begin
            if (lost_start) begin
                lost_binary <= lost_binary_next;
                lost_gray <= lost_binary_next ^ (lost_binary_next >> 1);
            end
            if (first_drop) begin
                drop_binary <= drop_binary_next;
                drop_gray <= drop_binary_next ^ (drop_binary_next >> 1);
            end
        end
    end

    // Tell the read side of a loss once it has taken the capture's start word
    // The gap marker can wait behind words that the line no longer needs, so the
    // read side hears of the loss at once through a toggle.
    reg  [5:0] start_slot;
    reg        loss_waiting;
    reg        loss_toggle;
    wire [5:0] read_binary_synced = read_gray_synced ^ (read_gray_synced >> 1) ^ (read_gray_synced >> 2)
                                  ^ (read_gray_synced >> 3) ^ (read_gray_synced >> 4) ^ (read_gray_synced >> 5);
    wire [5:0] start_read = read_binary_synced - start_slot;
    wire [5:0] start_written = write_binary - start_slot;
    wire       start_taken_seen = (start_read != 6'd0) & (start_read <= start_written);
    // A loss is told at the latest in the cycle before the next start word is stored,
    // so that the toggle reaches core_clk before that start word can be taken. None is
    // told once the write side holds, because the read side then takes over the write
    // pointer and every start word would look taken. The release counts it instead.
    wire       tell_loss = loss_waiting & start_taken_seen & !store_start & !write_hold;

    always @(posedge dig_clk) begin
        if (write_hold) begin
            start_slot <= 6'd0;
            loss_waiting <= 1'b0;
        end else if (store_start) begin
            start_slot <= write_binary;
            loss_waiting <= 1'b0;
        end else if (tell_loss) begin
            loss_waiting <= 1'b0;
        end else if (first_drop) begin
            loss_waiting <= 1'b1;
        end
    end

    // Let the read side know that a loss waits for its start word to be taken
    synchronizer u_loss_waiting_sync (
        .clock    (core_clk),
        .reset_n  (1'b1),
        .data_in  (loss_waiting),
        .data_out (loss_untold)
    );

    always @(posedge dig_clk) begin
        if (!read_side_ready & !write_running)
            loss_toggle <= 1'b0;
        else if (tell_loss)
            loss_toggle <= !loss_toggle;
    end

    // Advance the write pointer
    always @(posedge dig_clk) begin
        if (!read_side_ready) begin
            write_binary <= read_binary_synced;
            write_gray <= read_gray_synced;
        end else if (write_enable) begin
            write_binary <= write_binary_next;
            write_gray <= write_binary_next ^ (write_binary_next >> 1);
        end
    end

    // Hold the words
    // The storage clock runs only in the cycles that store a word, because the
    // 32 words are most of the dig_clk flops and acquisition waits between sweeps.
    reg  [25:0] storage [0:31];
    wire        storage_clock;

    clock_gate u_storage_gate (
        .clock       (dig_clk),
        .enable      (write_enable),
        .test_enable (scan_en),
        .gated_clock (storage_clock)
    );

    always @(posedge storage_clock) begin
        if (write_enable) begin
            storage[write_binary[4:0]] <= write_word;
        end
    end

    // Read the word straight from the storage. A word is written at least two
    // core_clk cycles before its pointer arrives, so this path is timed as an
    // asynchronous crossing.
    assign fifo_valid = (read_gray != write_gray_synced) & !read_hold & read_running;
    assign fifo_word = storage[read_binary[4:0]];

    // Advance the read pointer on a pop
    wire [5:0] write_binary_synced = write_gray_synced ^ (write_gray_synced >> 1) ^ (write_gray_synced >> 2)
                                   ^ (write_gray_synced >> 3) ^ (write_gray_synced >> 4) ^ (write_gray_synced >> 5);
    wire       word_taken = fifo_pop & fifo_valid;
    wire [5:0] read_binary_next = read_binary + 6'd1;

    always @(posedge core_clk) begin
        if (read_clear) begin
            read_binary <= 6'd0;
            read_gray <= 6'd0;
        end else if (read_adopt) begin
            read_binary <= write_binary_synced;
            read_gray <= write_gray_synced;
        end else if (word_taken) begin
            read_binary <= read_binary_next;
            read_gray <= read_binary_next ^ (read_binary_next >> 1);
        end
    end

    // Find the release of dig_rst_n
    reg write_side_was_ready;

    always @(posedge core_clk or negedge read_reset_n) begin
        if (!read_reset_n)
            write_side_was_ready <= 1'b1;
        else
            write_side_was_ready <= write_side_ready;
    end

    wire reset_release = !write_side_was_ready & write_side_ready;

    // Keep where the dropped words begin
    reg [5:0] dropped_from;

    always @(posedge core_clk or negedge read_reset_n) begin
        if (!read_reset_n)
            dropped_from <= 6'd0;
        else if (read_hold & write_side_was_ready)
            dropped_from <= read_binary;
    end

    // Classify the dropped words in the cycle of the release
    // The write side stores its last word two dig_clk cycles after dig_rst_n falls and
    // none again until four after the release, so every dropped word has passed the
    // pointer's synchronizer and still stands in the storage. Only the order of start
    // words and gap markers among them matters.
    wire [31:0] start_flags;
    wire [31:0] gap_flags;

    genvar slot;
    generate
        for (slot = 0; slot < 32; slot = slot + 1) begin : flags
            assign start_flags[slot] = storage[slot][24];
            assign gap_flags[slot] = storage[slot][25] & !storage[slot][24];
        end
    endgenerate

    wire [63:0] start_twice = {start_flags, start_flags};
    wire [63:0] gap_twice = {gap_flags, gap_flags};
    wire [31:0] start_dropped = start_twice[{1'b0, dropped_from[4:0]} +: 32];
    wire [31:0] gap_dropped = gap_twice[{1'b0, dropped_from[4:0]} +: 32];
    wire [5:0]  dropped_words = write_binary_synced - dropped_from;

    reg     dropped_start;
    reg     dropped_gap_first;
    integer word;

    always @(*) begin
        dropped_start = 1'b0;
        dropped_gap_first = 1'b0;
        for (word = 0; word < 32; word = word + 1) begin
            if (word < dropped_words) begin
                if (gap_dropped[word] & !dropped_start)
                    dropped_gap_first = 1'b1;
                if (start_dropped[word])
                    dropped_start = 1'b1;
            end
        end
    end

    // Bring the loss records across
    wire       loss_synced;
    wire [3:0] lost_gray_synced;
    wire [4:0] drop_gray_synced;

    synchronizer u_loss_sync (
        .clock    (core_clk),
        .reset_n  (1'b1),
        .data_in  (loss_toggle),
        .data_out (loss_synced)
    );

    synchronizer #(.WIDTH(9)) u_record_sync (
        .clock    (core_clk),
        .reset_n  (1'b1),
        .data_in  ({drop_gray, lost_gray}),
        .data_out ({drop_gray_synced, lost_gray_synced})
    );

    // Count lost start words as they arrive
    wire [3:0] lost_binary_synced = lost_gray_synced ^ (lost_gray_synced >> 1) ^ (lost_gray_synced >> 2)
                                  ^ (lost_gray_synced >> 3);
    reg  [3:0] lost_counted;
    wire [3:0] lost_news = lost_binary_synced - lost_counted;

    always @(posedge core_clk or negedge read_reset_n) begin
        if (!read_reset_n)
            lost_counted <= 4'd0;
        else
            lost_counted <= lost_binary_synced;
    end

    // Follow the loss of the sweep whose start word was taken last
    // A start word that the resampler refuses counts as its sweep's loss. At the
    // release of dig_rst_n, every capture loss whose gap marker was not read is
    // counted, except that of the last sweep taken when that sweep already counts.
    // Its gap marker is the dropped one ahead of every dropped start word, or the
    // only one left when no start word was dropped.
    wire [4:0]  drop_binary_synced = drop_gray_synced ^ (drop_gray_synced >> 1) ^ (drop_gray_synced >> 2)
                                   ^ (drop_gray_synced >> 3) ^ (drop_gray_synced >> 4);
    reg         loss_seen;
    reg         latest_spoiled;
    reg  [4:0]  gaps_read;
    reg  [11:0] overrun_count;
    wire        word_gap = fifo_word[25];
    wire        word_start = fifo_word[24];
    wire        start_taken = word_taken & word_start;
    wire        start_spoiled = word_gap | start_refused;
    wire        gap_taken = word_taken & word_gap & !word_start;
    wire        loss_told = (loss_synced != loss_seen);
    wire        loss_news = loss_told | gap_taken;
    wire [4:0]  gaps_unread = drop_binary_synced - gaps_read;
    wire        latest_gap = dropped_start ? dropped_gap_first : (gaps_unread != 5'd0);
    wire        told_spoiled = latest_spoiled | loss_told;
    wire [4:0]  release_count = gaps_unread - {4'd0, latest_gap & told_spoiled};

    always @(posedge core_clk) begin
        loss_seen <= loss_synced;
    end

    always @(posedge core_clk or negedge read_reset_n) begin
        if (!read_reset_n) begin
            latest_spoiled <= 1'b0;
            gaps_read <= 5'd0;
            overrun_count <= 12'd0;
        end else if (read_hold | reset_release) begin
            // A loss told just before the reset still counts for its sweep
            if (loss_told | (reset_release & latest_gap))
                latest_spoiled <= 1'b1;
            if (reset_release)
                gaps_read <= drop_binary_synced;
            overrun_count <= {8'd0, lost_news} + {11'd0, loss_told & !latest_spoiled}
                           + (reset_release ? {7'd0, release_count} : 12'd0);
        end else begin
            if (start_taken)
                latest_spoiled <= start_spoiled;
            else if (loss_news)
                latest_spoiled <= 1'b1;
            if (gap_taken)
                gaps_read <= gaps_read + 5'd1;
            overrun_count <= {8'd0, lost_news}
                           + {11'd0, !start_taken & loss_news & !latest_spoiled}
                           + {11'd0, start_taken & !word_gap & start_refused};
        end
    end

    // Spoil the last sweep taken in the cycle that finds its dropped loss, one cycle
    // ahead of the reset, so that a reset never cuts a line whose sweep overran first
    assign sweep_spoiled = latest_spoiled | (reset_release & latest_gap);
    assign overrun_amount = overrun_count;

    // Pulse once when dig_rst_n is seen to end while the core runs
    reg reset_seen;

    always @(posedge core_clk or negedge read_reset_n) begin
        if (!read_reset_n)
            reset_seen <= 1'b0;
        else
            reset_seen <= reset_release;
    end

    assign capture_reset_seen = reset_seen;

endmodule
