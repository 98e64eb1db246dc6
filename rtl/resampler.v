// k-linear resampler

module resampler #(
    parameter RESAMPLE_TAPS = 4
) (
    input         clock,
    input         reset_n,
    input         clock_enable,
    input         fifo_valid,
    input  [25:0] fifo_word,
    output        fifo_pop,
    output        start_refused,
    input         capture_reset_seen,
    input         sweep_spoiled,
    input         loss_untold,
    input         stopping,
    output        line_start,
    output        line_cut_event,
    output        busy,
    output        point_valid,
    output [15:0] point_data,
    output        point_first,
    output        point_last,
    output        point_real,
    input         table_strobe,
    input         table_write,
    input  [3:0]  table_select,
    input  [8:0]  table_address,
    input  [31:0] table_write_data,
    output [31:0] table_read_data
);

    localparam TAPS = RESAMPLE_TAPS;
    localparam LOW = -((TAPS - 1) / 2);
    localparam HIGH = LOW + TAPS - 1;
    localparam STEPS = TAPS - 2;

    // Number the pipeline stages from the issue stage
    localparam COEFFICIENT_STAGE = STEPS + 2;
    localparam SUM_STAGE = STEPS + 4;
    localparam LAST_STAGE = SUM_STAGE;
    localparam BACKGROUND_STAGE = SUM_STAGE - 3;

    localparam QUEUE_DEPTH = 4;

    // Track the line
    reg        line_active;
    reg        line_cut;
    reg        line_overran;
    reg        line_real;
    reg  [9:0] point_index;
    reg [25:0] position;
    reg        head_ready;

    // Track the next line, whose start word is already in the window
    reg  [3:0] start_wait;
    reg        next_pending;
    reg        next_gap;
    reg [15:0] next_offset;

    // Hold the last 32 samples, newest in element 31. The window is not
    // cleared between lines, so the count of samples taken runs on from the
    // current line's sample 0 into the next sweep, modulo 2^16.
    reg [15:0] sample_count;
    reg signed [11:0] window [0:31];

    // Classify the word at the FIFO head
    wire word_gap = fifo_word[25];
    wire word_start = fifo_word[24];

    // Measure the window against the head point and the next line
    wire [15:0] head = {2'b00, position[25:12]};
    wire signed [15:0] distance = sample_count - head;
    wire signed [15:0] next_distance = sample_count - next_offset;
    wire signed [15:0] next_margin = next_offset - head;
    localparam integer READY_DISTANCE = HIGH + 1;
    localparam integer ROOM_DISTANCE = 30 + LOW;

    wire head_free = !line_active | line_cut;
    wire samples_ready = (distance >= $signed(READY_DISTANCE[15:0]));
    wire window_room = (next_pending & head_free) ? (next_distance <= $signed(ROOM_DISTANCE[15:0]))
                                                  : (distance <= $signed(ROOM_DISTANCE[15:0]));

    // Cut the line once its head point needs a sample of the next sweep
    wire beyond_next = next_pending & head_ready & (next_margin <= $signed(HIGH[15:0]));

    // Take or drop the word at the FIFO head. Only one start word is held
    // ahead, and words after a gap are dropped until the next start word. After
    // RUN = 0 a start word is taken only while it can still cut the line in
    // progress, and no held start begins a line.
    wire start_wanted = !stopping | (line_active & !line_cut);
    wire take_start = fifo_valid & word_start & !next_pending & (head_free | window_room) & start_wanted;

    // Refuse a start word that comes while the line in progress pads out the
    // loss of its own sweep. That line began late, and at the maximum sweep
    // rate a line behind it would begin as late and lose words in turn.
    wire refuse_start = take_start & line_active & line_cut & line_overran;
    wire take_word = fifo_valid & !word_start & window_room
                   & (next_pending ? !next_gap : (line_active & !line_cut));
    wire drop_word = fifo_valid & !word_start & (next_pending ? next_gap : head_free);
    wire take_any = take_start | take_word;
    wire gap_next = next_pending & fifo_valid & !word_start & word_gap;
    wire gap_current = !next_pending & take_word & word_gap;

    // Spoil the sweep of the last start word taken as soon as the capture reports
    // its loss, also while its gap marker still waits behind words
    wire spoil_held = next_pending & sweep_spoiled;
    wire spoil_line = !next_pending & sweep_spoiled;

    // Read the next table entry
    wire        entry_available;
    wire [15:0] entry;

    // Decide what to issue
    wire issue_compute = line_active & !line_cut & head_ready & samples_ready & !beyond_next;
    wire issue_filler = line_active & line_cut;
    wire issue = issue_compute | issue_filler;
    wire issue_last = issue & (point_index == 10'd1023);
    wire head_load = line_active & !line_cut & (!head_ready | issue_compute) & !issue_last & entry_available;
    wire cut_now = line_active & !line_cut & !issue_last
                 & (beyond_next | capture_reset_seen | gap_current | spoil_line);

    // With a start held or a reset seen, a cut is not an overrun of the line's sweep
    wire cut_not_overrun = next_pending | capture_reset_seen;

    // Start the next line in the cycle that issues the last point. A held start
    // whose sweep is already spoiled begins no line: it is dropped in that cycle.
    wire start_cut = next_gap | gap_next | spoil_held | capture_reset_seen;
    wire line_over = !line_active | issue_last;
    wire start_now = next_pending & !stopping & !start_cut & line_over & entry_available & (start_wait == 4'd0);
    wire drop_spoiled = next_pending & !stopping & start_cut & line_over;
    wire drop_held = next_pending & stopping & !line_active;
    wire entry_taken = head_load | start_now;

    assign fifo_pop = (take_any | drop_word) & clock_enable;
    assign start_refused = refuse_start & clock_enable;

    // Sequence the line
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            line_active <= 1'b0;
            line_cut <= 1'b0;
            line_overran <= 1'b0;
            line_real <= 1'b0;
            point_index <= 10'd0;
        end else if (start_now) begin
            line_active <= 1'b1;
            line_cut <= 1'b0;
            line_overran <= 1'b0;
            line_real <= 1'b1;
            point_index <= 10'd0;
        end else begin
            if (issue_last) begin
                line_active <= 1'b0;
            end
            if (cut_now) begin
                line_cut <= 1'b1;
                line_overran <= !cut_not_overrun;
                line_real <= 1'b0;
            end
            if (issue) begin
                point_index <= point_index + 10'd1;
            end
        end
    end

    // Hold a start word taken while the capture still owes a loss report. The
    // report is told once the capture sees the start word taken, and reaches
    // this side within about nine cycles, so the line waits twelve.
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            start_wait <= 4'd0;
        end else if (take_start & loss_untold) begin
            start_wait <= 4'd12;
        end else if (start_wait != 4'd0) begin
            start_wait <= start_wait - 4'd1;
        end
    end

    // Tell a reset cut of the held start from its overrun. The held start
    // word's gap flag and a dig_rst_n both set next_gap, so next_cut records
    // that the reset came while next_gap was still clear.
    reg        next_cut;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            next_cut <= 1'b0;
        end else if (start_now | drop_spoiled | drop_held) begin
            next_cut <= 1'b0;
        end else if (capture_reset_seen & next_pending & !next_gap) begin
            next_cut <= 1'b1;
        end
    end

    // Report each line that a sweep start or a dig_rst_n makes filler, once.
    // A running line is cut while a start is held only by that start or by a
    // reset, because an overrun cuts it only with no start held. With no start
    // held, only a reset counts. A dropped held start counts when a reset
    // reached it before any gap word did. An overrun and a reset never meet in
    // one cycle: the capture buffer is empty when its read side leaves reset.
    wire cut_counted = cut_now & cut_not_overrun;
    wire start_counted = drop_spoiled & (next_cut | (capture_reset_seen & !next_gap));
    reg  line_cut_pulse;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            line_cut_pulse <= 1'b0;
        end else begin
            line_cut_pulse <= cut_counted | start_counted;
        end
    end

    assign line_cut_event = line_cut_pulse & clock_enable;

    // Hold the start of the next sweep
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            next_pending <= 1'b0;
            next_gap <= 1'b0;
            next_offset <= 16'd0;
        end else if (take_start) begin
            next_pending <= 1'b1;
            next_gap <= word_gap | refuse_start;
            next_offset <= sample_count;
        end else begin
            if (start_now | drop_spoiled | drop_held) begin
                next_pending <= 1'b0;
            end
            if (gap_next | spoil_held | capture_reset_seen) begin
                next_gap <= 1'b1;
            end
        end
    end

    // Advance the position of the head point
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            position <= 26'd0;
            head_ready <= 1'b0;
        end else if (start_now) begin
            position <= {10'd0, entry};
            head_ready <= 1'b1;
        end else if (head_load) begin
            position <= position + {10'd0, entry};
            head_ready <= 1'b1;
        end else if (issue) begin
            head_ready <= 1'b0;
        end
    end

    // Shift samples into the window
    wire signed [11:0] early_sample = {~fifo_word[11], fifo_word[10:0]};
    wire signed [11:0] late_sample = {~fifo_word[23], fifo_word[22:12]};

    integer slot;

    always @(posedge clock) begin
        if (take_any) begin
            for (slot = 0; slot < 30; slot = slot + 1) begin
                window[slot] <= window[slot + 2];
            end
            window[30] <= early_sample;
            window[31] <= late_sample;
        end
    end

    // Count from the next line's sample 0 once it starts
    wire [15:0] next_count = sample_count - next_offset;
    wire [15:0] next_count_taken = next_count + 16'd2;
    wire [15:0] count_taken = sample_count + 16'd2;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            sample_count <= 16'd0;
        end else if (start_now) begin
            sample_count <= take_any ? next_count_taken : next_count;
        end else if (take_any) begin
            sample_count <= count_taken;
        end
    end

    // Select the samples of the issued point
    localparam integer OFFSET_BASE = LOW + 32;

    wire [4:0] window_offset = OFFSET_BASE[4:0] - distance[4:0];
    wire [383:0] window_flat;

    genvar tap;
    generate
        for (tap = 0; tap < 32; tap = tap + 1) begin : flatten
            assign window_flat[tap*12 +: 12] = window[tap];
        end
    endgenerate

    wire [383:0] window_shifted = window_flat >> ({4'd0, window_offset} * 9'd12);

    // Zero the taps that fall before the line's sample 0. The window still
    // holds the end of the previous sweep there.
    wire [TAPS*12-1:0] window_samples;

    generate
        for (tap = 0; tap < TAPS; tap = tap + 1) begin : mask
            localparam integer NODE = LOW + tap;

            if (NODE < 0) begin : early
                localparam integer NEEDED = -NODE;
                wire before_line = (position[25:12] < NEEDED[13:0]);

                assign window_samples[tap*12 +: 12] = before_line ? 12'd0 : window_shifted[tap*12 +: 12];
            end else begin : late
                assign window_samples[tap*12 +: 12] = window_shifted[tap*12 +: 12];
            end
        end
    endgenerate

    // Register the issued point and carry it along
    reg [LAST_STAGE:0]  stage_valid;
    reg [LAST_STAGE:0]  stage_filler;
    reg [LAST_STAGE:0]  stage_real;
    reg           [9:0] stage_index   [0:LAST_STAGE];
    reg  [TAPS*12-1:0]  stage_samples [0:COEFFICIENT_STAGE];
    reg          [11:0] issue_fraction;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            stage_valid <= {(LAST_STAGE + 1){1'b0}};
        end else begin
            stage_valid <= {stage_valid[LAST_STAGE-1:0], issue};
        end
    end

    always @(posedge clock) begin
        if (issue) begin
            stage_filler[0] <= issue_filler;
            stage_real[0] <= issue_compute & line_real;
            stage_index[0] <= point_index;
            stage_samples[0] <= window_samples;
            issue_fraction <= position[11:0];
        end
        stage_filler[LAST_STAGE:1] <= stage_filler[LAST_STAGE-1:0];
        stage_real[LAST_STAGE:1] <= stage_real[LAST_STAGE-1:0];
        for (slot = 1; slot <= LAST_STAGE; slot = slot + 1) begin
            stage_index[slot] <= stage_index[slot - 1];
        end
        for (slot = 1; slot <= COEFFICIENT_STAGE; slot = slot + 1) begin
            stage_samples[slot] <= stage_samples[slot - 1];
        end
    end

    // Compute the coefficients
    wire [TAPS*14-1:0] coefficients;

    resampler_coefficients #(
        .TAPS (TAPS)
    ) u_coefficients (
        .clock        (clock),
        .fraction     (issue_fraction),
        .coefficients (coefficients)
    );

    // Multiply each tap
    reg signed [25:0] tap_product [0:TAPS-1];

    generate
        for (tap = 0; tap < TAPS; tap = tap + 1) begin : multiply
            wire signed [11:0] sample = stage_samples[COEFFICIENT_STAGE][tap*12 +: 12];
            wire signed [13:0] weight = coefficients[tap*14 +: 14];

            always @(posedge clock) begin
                tap_product[tap] <= sample * weight;
            end
        end
    endgenerate

    // Sum the taps
    reg signed [28:0] tap_sum;
    reg signed [28:0] sum_next;

    always @(*) begin
        sum_next = 29'sd0;
        for (slot = 0; slot < TAPS; slot = slot + 1) begin
            sum_next = sum_next + {{3{tap_product[slot][25]}}, tap_product[slot]};
        end
    end

    always @(posedge clock) begin
        tap_sum <= sum_next;
    end

    // Read the background so that it lands beside the sum
    reg        background_select_n;
    reg  [8:0] background_address;
    reg        background_landing;
    reg [31:0] background_word;
    wire [31:0] background_read_data;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            background_select_n <= 1'b1;
            background_landing <= 1'b0;
        end else begin
            background_select_n <= !(stage_valid[BACKGROUND_STAGE] & !stage_filler[BACKGROUND_STAGE]);
            background_landing <= !background_select_n;
        end
    end

    always @(posedge clock) begin
        background_address <= stage_index[BACKGROUND_STAGE][9:1];
    end

    always @(posedge clock) begin
        if (background_landing) begin
            background_word <= background_read_data;
        end
    end

    wire signed [15:0] background = stage_index[SUM_STAGE][0] ? background_word[31:16]
                                                              : background_word[15:0];

    // Subtract the background and saturate
    wire signed [20:0] point_value = tap_sum[28:8];
    wire signed [21:0] corrected = {point_value[20], point_value} - {{6{background[15]}}, background};
    wire signed [15:0] saturated = (corrected > 22'sd32767) ? 16'sh7FFF
                                 : (corrected < -22'sd32768) ? 16'sh8000
                                 : corrected[15:0];

    reg        output_valid;
    reg [15:0] output_data;
    reg        output_first;
    reg        output_last;
    reg        output_real;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            output_valid <= 1'b0;
        end else begin
            output_valid <= stage_valid[SUM_STAGE];
        end
    end

    always @(posedge clock) begin
        output_data <= stage_filler[SUM_STAGE] ? 16'd0 : saturated;
        output_first <= (stage_index[SUM_STAGE] == 10'd0);
        output_last <= (stage_index[SUM_STAGE] == 10'd1023);
        output_real <= stage_real[SUM_STAGE];
    end

    assign point_valid = output_valid & clock_enable;
    assign point_data = output_data;
    assign point_first = output_first;
    assign point_last = output_last;
    assign point_real = output_real;

    // Prefetch resampling table words
    reg        prefetch_enabled;
    reg  [8:0] table_read_address;
    reg  [8:0] next_read_address;
    reg        table_select_n;
    reg        table_landing;
    reg        table_read_keep;
    reg        table_landing_keep;
    reg        table_word_keep;
    reg [31:0] table_word;
    wire [31:0] table_read_word;

    reg [31:0] queue [0:QUEUE_DEPTH-1];
    reg  [1:0] queue_read;
    reg  [1:0] queue_write;
    reg  [2:0] queue_count;
    reg        entry_half;

    // Drop queued entries when a line is cut or the host rewrites the table
    wire host_table_write = table_strobe & table_write & table_select[0];
    wire flush = cut_now | host_table_write;

    wire [2:0] in_flight = {2'b00, table_read_keep} + {2'b00, table_landing_keep} + {2'b00, table_word_keep};
    wire       request_read = prefetch_enabled & !flush & (queue_count + in_flight < QUEUE_DEPTH);
    wire       word_used = entry_taken & entry_half;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            prefetch_enabled <= 1'b0;
        end else if (take_start) begin
            prefetch_enabled <= 1'b1;
        end else if (host_table_write) begin
            prefetch_enabled <= 1'b0;
        end
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            table_read_address <= 9'd0;
            next_read_address <= 9'd0;
            table_select_n <= 1'b1;
            table_landing <= 1'b0;
            table_read_keep <= 1'b0;
            table_landing_keep <= 1'b0;
            table_word_keep <= 1'b0;
        end else begin
            table_select_n <= !request_read;
            table_landing <= !table_select_n;
            table_read_keep <= request_read;
            table_landing_keep <= table_read_keep & !flush;
            table_word_keep <= table_landing_keep & !flush;
            if (flush) begin
                next_read_address <= 9'd0;
            end else if (request_read) begin
                table_read_address <= next_read_address;
                next_read_address <= next_read_address + 9'd1;
            end
        end
    end

    // Load the read register after every read, flushed or not, because the
    // macro output is valid for one cycle only
    always @(posedge clock) begin
        if (table_landing) begin
            table_word <= table_read_word;
        end
    end

    // Queue the words that survived any flush
    always @(posedge clock) begin
        if (table_word_keep) begin
            queue[queue_write] <= table_word;
        end
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            queue_read <= 2'd0;
            queue_write <= 2'd0;
            queue_count <= 3'd0;
            entry_half <= 1'b0;
        end else if (flush) begin
            queue_read <= 2'd0;
            queue_write <= 2'd0;
            queue_count <= 3'd0;
            entry_half <= 1'b0;
        end else begin
            if (table_word_keep) begin
                queue_write <= queue_write + 2'd1;
            end
            if (word_used) begin
                queue_read <= queue_read + 2'd1;
            end
            if (entry_taken) begin
                entry_half <= !entry_half;
            end
            queue_count <= queue_count + {2'b00, table_word_keep} - {2'b00, word_used};
        end
    end

    wire [31:0] queue_head = queue[queue_read];

    assign entry_available = (queue_count != 3'd0);
    assign entry = entry_half ? queue_head[31:16] : queue_head[15:0];

    // Serve host access on port 0 of both tables
    reg        host_resample_select_n;
    reg        host_background_select_n;
    reg        host_write_n;
    reg  [8:0] host_address;
    reg [31:0] host_write_data;
    reg        host_resample_landing;
    reg        host_background_landing;
    reg        host_resample_ready;
    reg        host_background_ready;
    reg [31:0] host_resample_word;
    reg [31:0] host_background_word;
    reg [31:0] host_read_data;
    wire [31:0] resample_port0_data;
    wire [31:0] background_port0_data;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            host_resample_select_n <= 1'b1;
            host_background_select_n <= 1'b1;
            host_resample_landing <= 1'b0;
            host_background_landing <= 1'b0;
            host_resample_ready <= 1'b0;
            host_background_ready <= 1'b0;
        end else begin
            host_resample_select_n <= !(table_strobe & table_select[0]);
            host_background_select_n <= !(table_strobe & table_select[1]);
            host_resample_landing <= !host_resample_select_n;
            host_background_landing <= !host_background_select_n;
            host_resample_ready <= host_resample_landing;
            host_background_ready <= host_background_landing;
        end
    end

    always @(posedge clock) begin
        if (table_strobe) begin
            host_write_n <= !table_write;
            host_address <= table_address;
            host_write_data <= table_write_data;
        end
    end

    always @(posedge clock) begin
        if (host_resample_landing) begin
            host_resample_word <= resample_port0_data;
        end
        if (host_background_landing) begin
            host_background_word <= background_port0_data;
        end
    end

    always @(posedge clock) begin
        if (host_resample_ready) begin
            host_read_data <= host_resample_word;
        end else if (host_background_ready) begin
            host_read_data <= host_background_word;
        end
    end

    assign table_read_data = host_read_data;

    // Connect the tables
    sram_512x32 u_resample_table (
        .clock            (clock),
        .port0_select_n   (host_resample_select_n),
        .port0_write_n    (host_write_n),
        .port0_mask       (4'hF),
        .port0_address    (host_address),
        .port0_write_data (host_write_data),
        .port0_read_data  (resample_port0_data),
        .port1_select_n   (table_select_n),
        .port1_address    (table_read_address),
        .port1_read_data  (table_read_word)
    );

    sram_512x32 u_background (
        .clock            (clock),
        .port0_select_n   (host_background_select_n),
        .port0_write_n    (host_write_n),
        .port0_mask       (4'hF),
        .port0_address    (host_address),
        .port0_write_data (host_write_data),
        .port0_read_data  (background_port0_data),
        .port1_select_n   (background_select_n),
        .port1_address    (background_address),
        .port1_read_data  (background_read_data)
    );

    // Report activity. A start word taken in the last clocked cycle sets the
    // flag at once, so that control cannot close the region on a held line.
    reg busy_flag;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            busy_flag <= 1'b0;
        end else begin
            busy_flag <= line_active | next_pending | take_start | (|stage_valid) | output_valid
                       | !host_resample_select_n | !host_background_select_n
                       | host_resample_landing | host_background_landing
                       | host_resample_ready | host_background_ready;
        end
    end

    reg line_start_pulse;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            line_start_pulse <= 1'b0;
        end else begin
            line_start_pulse <= start_now;
        end
    end

    assign line_start = line_start_pulse & clock_enable;
    assign busy = busy_flag;

endmodule
