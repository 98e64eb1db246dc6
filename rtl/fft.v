// 1024-point FFT

module fft (
    input         clock,
    input         reset_n,
    input         clock_enable,
    input         in_valid,
    input  [15:0] in_re,
    input  [15:0] in_im,
    input         in_last,
    input  [6:0]  in_tag,
    output        out_valid,
    output [15:0] out_re,
    output [15:0] out_im,
    output [9:0]  out_position,
    output [6:0]  out_tag,
    output        busy,
    output        real_pending,
    input         table_strobe,
    input         table_write,
    input  [3:0]  table_select,
    input  [8:0]  table_address,
    input  [31:0] table_write_data,
    output [31:0] table_read_data
);

    // Steps of latency in front of each element, from the input port
    localparam integer STAGE1_START = 1;
    localparam integer ROTATE1_START = STAGE1_START + 512 + 1;
    localparam integer STAGE2_START = ROTATE1_START + 1;
    localparam integer W16_FIRST_START = STAGE2_START + 256 + 1;
    localparam integer STAGE3_START = W16_FIRST_START + 4;
    localparam integer ROTATE3_START = STAGE3_START + 128 + 1;
    localparam integer STAGE4_START = ROTATE3_START + 1;
    localparam integer W1024_START = STAGE4_START + 64 + 1;
    localparam integer STAGE5_START = W1024_START + 4;
    localparam integer ROTATE5_START = STAGE5_START + 32 + 1;
    localparam integer STAGE6_START = ROTATE5_START + 1;
    localparam integer W16_SECOND_START = STAGE6_START + 16 + 1;
    localparam integer STAGE7_START = W16_SECOND_START + 4;
    localparam integer ROTATE7_START = STAGE7_START + 8 + 1;
    localparam integer STAGE8_START = ROTATE7_START + 1;
    localparam integer W64_START = STAGE8_START + 4 + 1;
    localparam integer STAGE9_START = W64_START + 4;
    localparam integer ROTATE9_START = STAGE9_START + 2 + 1;
    localparam integer STAGE10_START = ROTATE9_START + 1;
    localparam integer OUTPUT_START = STAGE10_START + 1;

    wire step = in_valid;

    // Input register
    reg signed [15:0] input_re;
    reg signed [15:0] input_im;

    always @(posedge clock) begin
        if (step) begin
            input_re <= in_re;
            input_im <= in_im;
        end
    end

    // Stage 1, delay 512
    wire signed [15:0] stage1_re;
    wire signed [15:0] stage1_im;
    wire        delay512_write_select_n;
    wire [8:0]  delay512_write_address;
    wire [31:0] delay512_write_data;
    wire        delay512_read_select_n;
    wire [8:0]  delay512_read_address;
    wire [31:0] delay512_read_data;

    fft_sram_stage #(
        .DELAY_LOG2    (9),
        .ADDRESS_WIDTH (9),
        .INDEX_RESET   (10'd0 - STAGE1_START[9:0])
    ) u_stage1 (
        .clock          (clock),
        .reset_n        (reset_n),
        .step           (step),
        .in_re          (input_re),
        .in_im          (input_im),
        .out_re         (stage1_re),
        .out_im         (stage1_im),
        .write_select_n (delay512_write_select_n),
        .write_address  (delay512_write_address),
        .write_data     (delay512_write_data),
        .read_select_n  (delay512_read_select_n),
        .read_address   (delay512_read_address),
        .read_data      (delay512_read_data)
    );

    sram_512x32 u_delay512 (
        .clock            (clock),
        .port0_select_n   (delay512_write_select_n),
        .port0_write_n    (1'b0),
        .port0_mask       (4'b1111),
        .port0_address    (delay512_write_address),
        .port0_write_data (delay512_write_data),
        .port0_read_data  (),
        .port1_select_n   (delay512_read_select_n),
        .port1_address    (delay512_read_address),
        .port1_read_data  (delay512_read_data)
    );

    wire signed [15:0] rotate1_re;
    wire signed [15:0] rotate1_im;

    fft_rotate_j #(
        .PAIR_LSB    (8),
        .INDEX_RESET (10'd0 - ROTATE1_START[9:0])
    ) u_rotate1 (
        .clock   (clock),
        .reset_n (reset_n),
        .step    (step),
        .in_re   (stage1_re),
        .in_im   (stage1_im),
        .out_re  (rotate1_re),
        .out_im  (rotate1_im)
    );

    // Stage 2, delay 256
    wire signed [15:0] stage2_re;
    wire signed [15:0] stage2_im;
    wire        delay256_write_select_n;
    wire [7:0]  delay256_write_address;
    wire [31:0] delay256_write_data;
    wire        delay256_read_select_n;
    wire [7:0]  delay256_read_address;
    wire [31:0] delay256_read_data;

    fft_sram_stage #(
        .DELAY_LOG2    (8),
        .ADDRESS_WIDTH (8),
        .INDEX_RESET   (10'd0 - STAGE2_START[9:0])
    ) u_stage2 (
        .clock          (clock),
        .reset_n        (reset_n),
        .step           (step),
        .in_re          (rotate1_re),
        .in_im          (rotate1_im),
        .out_re         (stage2_re),
        .out_im         (stage2_im),
        .write_select_n (delay256_write_select_n),
        .write_address  (delay256_write_address),
        .write_data     (delay256_write_data),
        .read_select_n  (delay256_read_select_n),
        .read_address   (delay256_read_address),
        .read_data      (delay256_read_data)
    );

    sram_256x32 u_delay256 (
        .clock            (clock),
        .port0_select_n   (delay256_write_select_n),
        .port0_write_n    (1'b0),
        .port0_mask       (4'b1111),
        .port0_address    (delay256_write_address),
        .port0_write_data (delay256_write_data),
        .port0_read_data  (),
        .port1_select_n   (delay256_read_select_n),
        .port1_address    (delay256_read_address),
        .port1_read_data  (delay256_read_data)
    );

    wire signed [15:0] w16_first_re;
    wire signed [15:0] w16_first_im;

    fft_rotate_w16 #(
        .LOW_LSB     (6),
        .INDEX_RESET (10'd0 - W16_FIRST_START[9:0])
    ) u_w16_first (
        .clock   (clock),
        .reset_n (reset_n),
        .step    (step),
        .in_re   (stage2_re),
        .in_im   (stage2_im),
        .out_re  (w16_first_re),
        .out_im  (w16_first_im)
    );

    // Stage 3, delay 128
    wire signed [15:0] stage3_re;
    wire signed [15:0] stage3_im;
    wire        delay128_write_select_n;
    wire [7:0]  delay128_write_address;
    wire [31:0] delay128_write_data;
    wire        delay128_read_select_n;
    wire [7:0]  delay128_read_address;
    wire [31:0] delay128_read_data;

    fft_sram_stage #(
        .DELAY_LOG2    (7),
        .ADDRESS_WIDTH (8),
        .INDEX_RESET   (10'd0 - STAGE3_START[9:0])
    ) u_stage3 (
        .clock          (clock),
        .reset_n        (reset_n),
        .step           (step),
        .in_re          (w16_first_re),
        .in_im          (w16_first_im),
        .out_re         (stage3_re),
        .out_im         (stage3_im),
        .write_select_n (delay128_write_select_n),
        .write_address  (delay128_write_address),
        .write_data     (delay128_write_data),
        .read_select_n  (delay128_read_select_n),
        .read_address   (delay128_read_address),
        .read_data      (delay128_read_data)
    );

    sram_256x32 u_delay128 (
        .clock            (clock),
        .port0_select_n   (delay128_write_select_n),
        .port0_write_n    (1'b0),
        .port0_mask       (4'b1111),
        .port0_address    (delay128_write_address),
        .port0_write_data (delay128_write_data),
        .port0_read_data  (),
        .port1_select_n   (delay128_read_select_n),
        .port1_address    (delay128_read_address),
        .port1_read_data  (delay128_read_data)
    );

    wire signed [15:0] rotate3_re;
    wire signed [15:0] rotate3_im;

    fft_rotate_j #(
        .PAIR_LSB    (6),
        .INDEX_RESET (10'd0 - ROTATE3_START[9:0])
    ) u_rotate3 (
        .clock   (clock),
        .reset_n (reset_n),
        .step    (step),
        .in_re   (stage3_re),
        .in_im   (stage3_im),
        .out_re  (rotate3_re),
        .out_im  (rotate3_im)
    );

    // Stage 4, delay 64
    wire signed [15:0] stage4_re;
    wire signed [15:0] stage4_im;
    wire        delay64_write_select_n;
    wire [7:0]  delay64_write_address;
    wire [31:0] delay64_write_data;
    wire        delay64_read_select_n;
    wire [7:0]  delay64_read_address;
    wire [31:0] delay64_read_data;

    fft_sram_stage #(
        .DELAY_LOG2    (6),
        .ADDRESS_WIDTH (8),
        .INDEX_RESET   (10'd0 - STAGE4_START[9:0])
    ) u_stage4 (
        .clock          (clock),
        .reset_n        (reset_n),
        .step           (step),
        .in_re          (rotate3_re),
        .in_im          (rotate3_im),
        .out_re         (stage4_re),
        .out_im         (stage4_im),
        .write_select_n (delay64_write_select_n),
        .write_address  (delay64_write_address),
        .write_data     (delay64_write_data),
        .read_select_n  (delay64_read_select_n),
        .read_address   (delay64_read_address),
        .read_data      (delay64_read_data)
    );

    sram_256x32 u_delay64 (
        .clock            (clock),
        .port0_select_n   (delay64_write_select_n),
        .port0_write_n    (1'b0),
        .port0_mask       (4'b1111),
        .port0_address    (delay64_write_address),
        .port0_write_data (delay64_write_data),
        .port0_read_data  (),
        .port1_select_n   (delay64_read_select_n),
        .port1_address    (delay64_read_address),
        .port1_read_data  (delay64_read_data)
    );

    // Twiddle table access from the host
    // The prefetch is held and flushed for the whole access, because the host owns
    // port 0 and queued words may be stale after a write.
    wire host_request = table_strobe && table_select[3];
    reg [2:0] host_pending;
    reg [2:0] host_reading;
    reg [31:0] table_read_value;

    wire host_window = host_request || (host_pending != 3'b000);

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            host_pending <= 3'b000;
            host_reading <= 3'b000;
        end else begin
            host_pending <= {host_pending[1:0], host_request};
            host_reading <= {host_reading[1:0], host_request && !table_write};
        end
    end

    // Twiddle memory, port 0 for W1024 and port 1 for W64
    wire        twiddle0_select_n;
    wire        twiddle0_write_n;
    wire [7:0]  twiddle0_address;
    wire [31:0] twiddle0_write_data;
    wire [31:0] twiddle0_read_data;
    wire [31:0] twiddle0_capture;
    wire        twiddle1_select_n;
    wire [7:0]  twiddle1_address;
    wire [31:0] twiddle1_read_data;

    sram_256x32 u_twiddle (
        .clock            (clock),
        .port0_select_n   (twiddle0_select_n),
        .port0_write_n    (twiddle0_write_n),
        .port0_mask       (4'b1111),
        .port0_address    (twiddle0_address),
        .port0_write_data (twiddle0_write_data),
        .port0_read_data  (twiddle0_read_data),
        .port1_select_n   (twiddle1_select_n),
        .port1_address    (twiddle1_address),
        .port1_read_data  (twiddle1_read_data)
    );

    always @(posedge clock) begin
        if (host_reading[2])
            table_read_value <= twiddle0_capture;
    end

    assign table_read_data = table_read_value;

    // W1024 rotation after stage 4
    wire signed [15:0] w1024_cosine;
    wire signed [15:0] w1024_sine;
    wire signed [15:0] w1024_re;
    wire signed [15:0] w1024_im;

    fft_twiddle_fetch #(
        .LOW_WIDTH   (6),
        .ANGLE_SHIFT (1),
        .INDEX_RESET (10'd0 - W1024_START[9:0])
    ) u_fetch1024 (
        .clock           (clock),
        .reset_n         (reset_n),
        .step            (step),
        .hold            (host_window),
        .flush           (host_window),
        .host_request    (host_request),
        .host_write      (table_write),
        .host_address    (table_address[7:0]),
        .host_write_data (table_write_data),
        .select_n        (twiddle0_select_n),
        .write_n         (twiddle0_write_n),
        .address         (twiddle0_address),
        .write_data      (twiddle0_write_data),
        .read_data       (twiddle0_read_data),
        .read_capture    (twiddle0_capture),
        .cosine          (w1024_cosine),
        .sine            (w1024_sine)
    );

    fft_twiddle_multiplier u_w1024 (
        .clock  (clock),
        .step   (step),
        .in_re  (stage4_re),
        .in_im  (stage4_im),
        .cosine (w1024_cosine),
        .sine   (w1024_sine),
        .out_re (w1024_re),
        .out_im (w1024_im)
    );

    // Stages 5 to 8 with flop delays
    wire signed [15:0] stage5_re;
    wire signed [15:0] stage5_im;
    wire signed [15:0] rotate5_re;
    wire signed [15:0] rotate5_im;
    wire signed [15:0] stage6_re;
    wire signed [15:0] stage6_im;
    wire signed [15:0] w16_second_re;
    wire signed [15:0] w16_second_im;
    wire signed [15:0] stage7_re;
    wire signed [15:0] stage7_im;
    wire signed [15:0] rotate7_re;
    wire signed [15:0] rotate7_im;
    wire signed [15:0] stage8_re;
    wire signed [15:0] stage8_im;

    fft_flop_stage #(
        .DELAY_LOG2  (5),
        .INDEX_RESET (10'd0 - STAGE5_START[9:0])
    ) u_stage5 (
        .clock   (clock),
        .reset_n (reset_n),
        .step    (step),
        .in_re   (w1024_re),
        .in_im   (w1024_im),
        .out_re  (stage5_re),
        .out_im  (stage5_im)
    );

    fft_rotate_j #(
        .PAIR_LSB    (4),
        .INDEX_RESET (10'd0 - ROTATE5_START[9:0])
    ) u_rotate5 (
        .clock   (clock),
        .reset_n (reset_n),
        .step    (step),
        .in_re   (stage5_re),
        .in_im   (stage5_im),
        .out_re  (rotate5_re),
        .out_im  (rotate5_im)
    );

    fft_flop_stage #(
        .DELAY_LOG2  (4),
        .INDEX_RESET (10'd0 - STAGE6_START[9:0])
    ) u_stage6 (
        .clock   (clock),
        .reset_n (reset_n),
        .step    (step),
        .in_re   (rotate5_re),
        .in_im   (rotate5_im),
        .out_re  (stage6_re),
        .out_im  (stage6_im)
    );

    fft_rotate_w16 #(
        .LOW_LSB     (2),
        .INDEX_RESET (10'd0 - W16_SECOND_START[9:0])
    ) u_w16_second (
        .clock   (clock),
        .reset_n (reset_n),
        .step    (step),
        .in_re   (stage6_re),
        .in_im   (stage6_im),
        .out_re  (w16_second_re),
        .out_im  (w16_second_im)
    );

    fft_flop_stage #(
        .DELAY_LOG2  (3),
        .INDEX_RESET (10'd0 - STAGE7_START[9:0])
    ) u_stage7 (
        .clock   (clock),
        .reset_n (reset_n),
        .step    (step),
        .in_re   (w16_second_re),
        .in_im   (w16_second_im),
        .out_re  (stage7_re),
        .out_im  (stage7_im)
    );

    fft_rotate_j #(
        .PAIR_LSB    (2),
        .INDEX_RESET (10'd0 - ROTATE7_START[9:0])
    ) u_rotate7 (
        .clock   (clock),
        .reset_n (reset_n),
        .step    (step),
        .in_re   (stage7_re),
        .in_im   (stage7_im),
        .out_re  (rotate7_re),
        .out_im  (rotate7_im)
    );

    fft_flop_stage #(
        .DELAY_LOG2  (2),
        .INDEX_RESET (10'd0 - STAGE8_START[9:0])
    ) u_stage8 (
        .clock   (clock),
        .reset_n (reset_n),
        .step    (step),
        .in_re   (rotate7_re),
        .in_im   (rotate7_im),
        .out_re  (stage8_re),
        .out_im  (stage8_im)
    );

    // W64 rotation after stage 8
    wire signed [15:0] w64_cosine;
    wire signed [15:0] w64_sine;
    wire signed [15:0] w64_re;
    wire signed [15:0] w64_im;

    fft_twiddle_fetch #(
        .LOW_WIDTH   (2),
        .ANGLE_SHIFT (5),
        .INDEX_RESET (10'd0 - W64_START[9:0])
    ) u_fetch64 (
        .clock           (clock),
        .reset_n         (reset_n),
        .step            (step),
        .hold            (host_window),
        .flush           (host_window),
        .host_request    (1'b0),
        .host_write      (1'b0),
        .host_address    (8'd0),
        .host_write_data (32'd0),
        .select_n        (twiddle1_select_n),
        .write_n         (),
        .address         (twiddle1_address),
        .write_data      (),
        .read_data       (twiddle1_read_data),
        .read_capture    (),
        .cosine          (w64_cosine),
        .sine            (w64_sine)
    );

    fft_twiddle_multiplier u_w64 (
        .clock  (clock),
        .step   (step),
        .in_re  (stage8_re),
        .in_im  (stage8_im),
        .cosine (w64_cosine),
        .sine   (w64_sine),
        .out_re (w64_re),
        .out_im (w64_im)
    );

    // Stages 9 and 10
    wire signed [15:0] stage9_re;
    wire signed [15:0] stage9_im;
    wire signed [15:0] rotate9_re;
    wire signed [15:0] rotate9_im;

    fft_flop_stage #(
        .DELAY_LOG2  (1),
        .INDEX_RESET (10'd0 - STAGE9_START[9:0])
    ) u_stage9 (
        .clock   (clock),
        .reset_n (reset_n),
        .step    (step),
        .in_re   (w64_re),
        .in_im   (w64_im),
        .out_re  (stage9_re),
        .out_im  (stage9_im)
    );

    fft_rotate_j #(
        .PAIR_LSB    (0),
        .INDEX_RESET (10'd0 - ROTATE9_START[9:0])
    ) u_rotate9 (
        .clock   (clock),
        .reset_n (reset_n),
        .step    (step),
        .in_re   (stage9_re),
        .in_im   (stage9_im),
        .out_re  (rotate9_re),
        .out_im  (rotate9_im)
    );

    fft_flop_stage #(
        .DELAY_LOG2  (0),
        .INDEX_RESET (10'd0 - STAGE10_START[9:0])
    ) u_stage10 (
        .clock   (clock),
        .reset_n (reset_n),
        .step    (step),
        .in_re   (rotate9_re),
        .in_im   (rotate9_im),
        .out_re  (out_re),
        .out_im  (out_im)
    );

    // Output position and frame tags
    localparam [9:0] POSITION_RESET = 10'd0 - OUTPUT_START[9:0];

    reg [9:0] next_position_code;
    reg [9:0] position;
    reg frame_active;
    reg output_strobe;
    reg [6:0] frame_tag;

    wire tag_available;
    wire queued_real;
    wire [6:0] head_tag;
    wire [9:0] next_position = next_position_code ^ POSITION_RESET;
    wire frame_start = step && (next_position == 10'd0);
    wire frame_end = step && (next_position == 10'd1023);

    fft_tag_queue u_tags (
        .clock        (clock),
        .reset_n      (reset_n),
        .push         (step && in_last),
        .push_tag     (in_tag),
        .pop          (frame_end && frame_active),
        .head_tag     (head_tag),
        .not_empty    (tag_available),
        .real_pending (queued_real)
    );

    // Decide at position 0 whether the frame has a tag
    // The frame in flight at reset finds the queue empty and stays invalid. The position
    // count is kept XOR its reset value, so that all of these flops reset to zero, as the
    // index counts in the stages do.
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            next_position_code <= 10'd0;
            position <= 10'd0;
            frame_active <= 1'b0;
            output_strobe <= 1'b0;
        end else begin
            output_strobe <= step && (frame_start ? tag_available : frame_active);
            if (step) begin
                next_position_code <= (next_position + 10'd1) ^ POSITION_RESET;
                position <= next_position;
            end
            if (frame_start)
                frame_active <= tag_available;
        end
    end

    always @(posedge clock) begin
        if (frame_start)
            frame_tag <= head_tag;
    end

    assign out_valid = output_strobe && clock_enable;
    assign out_position = position;
    assign out_tag = frame_tag;

    // Keep the flags up through the strobe of the last output, which follows the pop
    assign busy = tag_available || output_strobe;
    assign real_pending = queued_real || (output_strobe && frame_tag[6]);

endmodule
