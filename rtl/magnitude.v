// Magnitude and averaging

module magnitude (
    input         clock,
    input         reset_n,
    input         clock_enable,
    input         out_valid,
    input  [15:0] out_re,
    input  [15:0] out_im,
    input  [9:0]  out_position,
    input  [6:0]  out_tag,
    input         acquisition_start,
    output [31:0] axis_tdata,
    output        axis_tvalid,
    output        axis_tlast,
    output        axis_tuser,
    input         axis_tready,
    output        bin_valid,
    output [15:0] bin_intensity,
    output        bin_last,
    output        bin_real,
    output [1:0]  bin_pattern,
    output        busy,
    output        position_sent,
    output        position_dropped,
    output        line_accepted
);

    localparam STAGES = 5;

    // Line state
    reg        line_open;
    reg        line_real;
    reg  [1:0] line_pattern;
    reg        line_first;
    reg        line_final;
    reg  [3:0] line_count;
    reg  [3:0] lines_done;
    reg  [3:0] position_count;

    // Bin pipeline beside the log
    reg [STAGES-1:0] stage_valid;
    reg [STAGES-1:0] stage_real;
    reg [STAGES-1:0] stage_first;
    reg [STAGES-1:0] stage_final;
    reg [STAGES-1:0] stage_last;
    reg        [8:0] stage_bin     [0:STAGES-1];
    reg        [1:0] stage_pattern [0:STAGES-1];
    reg        [3:0] stage_count   [0:STAGES-1];

    // Bank control
    reg        fill_bank;
    reg        drain_bank;
    reg        sent_pulse;
    reg        dropped_pulse;
    reg        accepted_pulse;
    reg        drain_start;
    reg [16:0] drain_scale;

    // Macro inputs, one set per bank
    reg        bank0_port0_select_n;
    reg        bank0_port0_write_n;
    reg  [8:0] bank0_port0_address;
    reg [31:0] bank0_port0_write_data;
    reg        bank0_port1_select_n;
    reg  [8:0] bank0_port1_address;
    reg        bank1_port0_select_n;
    reg        bank1_port0_write_n;
    reg  [8:0] bank1_port0_address;
    reg [31:0] bank1_port0_write_data;
    reg        bank1_port1_select_n;
    reg  [8:0] bank1_port1_address;

    // Macro outputs and their registers
    wire [31:0] bank0_port0_read_data;
    wire [31:0] bank0_port1_read_data;
    wire [31:0] bank1_port0_read_data;
    wire [31:0] bank1_port1_read_data;
    reg         bank0_port0_reading;
    reg         bank0_port1_reading;
    reg         bank1_port0_reading;
    reg         bank1_port1_reading;
    reg  [23:0] bank0_port0_data;
    reg  [23:0] bank0_port1_data;
    reg  [23:0] bank1_port0_data;
    reg  [23:0] bank1_port1_data;

    wire [15:0] log_value;
    wire [15:0] intensity_value;
    wire        drain_issue;
    wire  [7:0] drain_index;
    wire        drain_active;
    wire        drain_done;

    integer stage;

    // Decode the incoming position
    wire       line_start = out_valid && (out_position == 10'd0);
    wire       line_end = out_valid && (out_position == 10'd1023);
    wire       even_position = out_valid && !out_position[0];
    wire [8:0] bin_index = {out_position[1], out_position[2], out_position[3], out_position[4],
                            out_position[5], out_position[6], out_position[7], out_position[8],
                            out_position[9]};

    // Place a real line within its position
    wire [3:0] lines_base = acquisition_start ? 4'd0 : lines_done;
    wire       start_first = (lines_base == 4'd0);
    wire [3:0] start_count = start_first ? out_tag[3:0] : position_count;
    wire       start_final = (lines_base == start_count);

    // Take line flags from the tag at position 0
    wire       bin_line_real = line_start ? out_tag[6] : line_real;
    wire [1:0] bin_line_pattern = line_start ? out_tag[5:4] : line_pattern;
    wire       bin_line_first = line_start ? start_first : line_first;
    wire       bin_line_final = line_start ? start_final : line_final;
    wire [3:0] bin_line_count = line_start ? start_count : line_count;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            line_open <= 1'b0;
            line_real <= 1'b0;
            line_pattern <= 2'd0;
            line_first <= 1'b0;
            line_final <= 1'b0;
            line_count <= 4'd0;
            lines_done <= 4'd0;
            position_count <= 4'd0;
        end else begin
            // Track the frame on the bus
            if (line_start)
                line_open <= 1'b1;
            else if (line_end)
                line_open <= 1'b0;

            // Latch the line flags
            if (line_start) begin
                line_real <= out_tag[6];
                line_pattern <= out_tag[5:4];
                line_first <= start_first;
                line_final <= start_final;
                line_count <= start_count;
            end

            // Count real lines of the position
            if (line_start && out_tag[6]) begin
                position_count <= start_count;
                lines_done <= start_final ? 4'd0 : lines_base + 4'd1;
            end else if (acquisition_start) begin
                lines_done <= 4'd0;
            end
        end
    end

    magnitude_log u_log (
        .clock          (clock),
        .real_part      (out_re),
        .imaginary_part (out_im),
        .log_value      (log_value),
        .intensity_value (intensity_value)
    );

    // Shift bin flags alongside the log
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            stage_valid <= {STAGES{1'b0}};
        end else begin
            stage_valid <= {stage_valid[STAGES-2:0], even_position};
        end
    end

    always @(posedge clock) begin
        stage_real <= {stage_real[STAGES-2:0], bin_line_real};
        stage_first <= {stage_first[STAGES-2:0], bin_line_first};
        stage_final <= {stage_final[STAGES-2:0], bin_line_final};
        stage_last <= {stage_last[STAGES-2:0], (out_position == 10'd1022)};
        stage_bin[0] <= bin_index;
        stage_pattern[0] <= bin_line_pattern;
        stage_count[0] <= bin_line_count;
        for (stage = 1; stage < STAGES; stage = stage + 1) begin
            stage_bin[stage] <= stage_bin[stage-1];
            stage_pattern[stage] <= stage_pattern[stage-1];
            stage_count[stage] <= stage_count[stage-1];
        end
    end

    // Read the running sum two stages ahead of the log
    wire        fill_read = stage_valid[1] && stage_real[1] && !stage_first[1];
    wire  [8:0] fill_read_address = stage_bin[1];

    // Add the log to the sum read back
    wire        fill_write = stage_valid[STAGES-1] && stage_real[STAGES-1];
    wire  [8:0] fill_write_address = stage_bin[STAGES-1];
    wire [23:0] fill_read_sum = fill_bank ? bank1_port1_data : bank0_port1_data;
    wire [23:0] fill_base = stage_first[STAGES-1] ? 24'd0 : fill_read_sum;
    wire [23:0] fill_sum = fill_base + {8'd0, log_value};

    // Close a position after its final line
    wire        line_written = fill_write && stage_last[STAGES-1];
    wire        position_complete = line_written && stage_final[STAGES-1];

    // Look up the scale round(65536 / N)
    reg  [16:0] complete_scale;
    always @(*) begin
        case (stage_count[STAGES-1])
            4'd0:    complete_scale = 17'd65536;
            4'd1:    complete_scale = 17'd32768;
            4'd2:    complete_scale = 17'd21845;
            4'd3:    complete_scale = 17'd16384;
            4'd4:    complete_scale = 17'd13107;
            4'd5:    complete_scale = 17'd10923;
            4'd6:    complete_scale = 17'd9362;
            4'd7:    complete_scale = 17'd8192;
            4'd8:    complete_scale = 17'd7282;
            4'd9:    complete_scale = 17'd6554;
            4'd10:   complete_scale = 17'd5958;
            4'd11:   complete_scale = 17'd5461;
            4'd12:   complete_scale = 17'd5041;
            4'd13:   complete_scale = 17'd4681;
            4'd14:   complete_scale = 17'd4369;
            default: complete_scale = 17'd4096;
        endcase
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            fill_bank <= 1'b0;
            drain_bank <= 1'b0;
            drain_start <= 1'b0;
            drain_scale <= 17'd0;
            sent_pulse <= 1'b0;
            dropped_pulse <= 1'b0;
            accepted_pulse <= 1'b0;
        end else begin
            // Swap banks, or drop when the drain is late
            drain_start <= 1'b0;
            if (position_complete && !drain_active && !drain_start) begin
                fill_bank <= ~fill_bank;
                drain_bank <= fill_bank;
                drain_start <= 1'b1;
                drain_scale <= complete_scale;
            end
            dropped_pulse <= position_complete && (drain_active || drain_start);
            accepted_pulse <= line_written;
            sent_pulse <= drain_done;
        end
    end

    // Drive the macro inputs from the filling or draining side
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            bank0_port0_select_n <= 1'b1;
            bank0_port0_write_n <= 1'b1;
            bank0_port1_select_n <= 1'b1;
            bank1_port0_select_n <= 1'b1;
            bank1_port0_write_n <= 1'b1;
            bank1_port1_select_n <= 1'b1;
        end else if (fill_bank) begin
            bank1_port0_select_n <= ~fill_write;
            bank1_port0_write_n <= 1'b0;
            bank1_port1_select_n <= ~fill_read;
            bank0_port0_select_n <= ~drain_issue;
            bank0_port0_write_n <= 1'b1;
            bank0_port1_select_n <= ~drain_issue;
        end else begin
            bank0_port0_select_n <= ~fill_write;
            bank0_port0_write_n <= 1'b0;
            bank0_port1_select_n <= ~fill_read;
            bank1_port0_select_n <= ~drain_issue;
            bank1_port0_write_n <= 1'b1;
            bank1_port1_select_n <= ~drain_issue;
        end
    end

    always @(posedge clock) begin
        if (fill_bank) begin
            bank1_port0_address <= fill_write_address;
            bank1_port0_write_data <= {8'd0, fill_sum};
            bank1_port1_address <= fill_read_address;
            bank0_port0_address <= {drain_index, 1'b0};
            bank0_port1_address <= {drain_index, 1'b1};
        end else begin
            bank0_port0_address <= fill_write_address;
            bank0_port0_write_data <= {8'd0, fill_sum};
            bank0_port1_address <= fill_read_address;
            bank1_port0_address <= {drain_index, 1'b0};
            bank1_port1_address <= {drain_index, 1'b1};
        end
    end

    sram_512x32 u_accumulator0 (
        .clock            (clock),
        .port0_select_n   (bank0_port0_select_n),
        .port0_write_n    (bank0_port0_write_n),
        .port0_mask       (4'b1111),
        .port0_address    (bank0_port0_address),
        .port0_write_data (bank0_port0_write_data),
        .port0_read_data  (bank0_port0_read_data),
        .port1_select_n   (bank0_port1_select_n),
        .port1_address    (bank0_port1_address),
        .port1_read_data  (bank0_port1_read_data)
    );

    sram_512x32 u_accumulator1 (
        .clock            (clock),
        .port0_select_n   (bank1_port0_select_n),
        .port0_write_n    (bank1_port0_write_n),
        .port0_mask       (4'b1111),
        .port0_address    (bank1_port0_address),
        .port0_write_data (bank1_port0_write_data),
        .port0_read_data  (bank1_port0_read_data),
        .port1_select_n   (bank1_port1_select_n),
        .port1_address    (bank1_port1_address),
        .port1_read_data  (bank1_port1_read_data)
    );

    // Capture read data in the cycle after each read
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            bank0_port0_reading <= 1'b0;
            bank0_port1_reading <= 1'b0;
            bank1_port0_reading <= 1'b0;
            bank1_port1_reading <= 1'b0;
        end else begin
            bank0_port0_reading <= !bank0_port0_select_n && bank0_port0_write_n;
            bank0_port1_reading <= !bank0_port1_select_n;
            bank1_port0_reading <= !bank1_port0_select_n && bank1_port0_write_n;
            bank1_port1_reading <= !bank1_port1_select_n;
        end
    end

    always @(posedge clock) begin
        if (bank0_port0_reading)
            bank0_port0_data <= bank0_port0_read_data[23:0];
        if (bank0_port1_reading)
            bank0_port1_data <= bank0_port1_read_data[23:0];
        if (bank1_port0_reading)
            bank1_port0_data <= bank1_port0_read_data[23:0];
        if (bank1_port1_reading)
            bank1_port1_data <= bank1_port1_read_data[23:0];
    end

    magnitude_drain u_drain (
        .clock        (clock),
        .reset_n      (reset_n),
        .clock_enable (clock_enable),
        .start        (drain_start),
        .start_scale  (drain_scale),
        .read_issue   (drain_issue),
        .read_index   (drain_index),
        .even_sum     (drain_bank ? bank1_port0_data : bank0_port0_data),
        .odd_sum      (drain_bank ? bank1_port1_data : bank0_port1_data),
        .active       (drain_active),
        .done         (drain_done),
        .axis_tdata   (axis_tdata),
        .axis_tvalid  (axis_tvalid),
        .axis_tlast   (axis_tlast),
        .axis_tuser   (axis_tuser),
        .axis_tready  (axis_tready)
    );

    // Send every bin to the estimator
    assign bin_valid = stage_valid[STAGES-1] && clock_enable;
    assign bin_intensity = intensity_value;
    assign bin_last = stage_last[STAGES-1];
    assign bin_real = stage_real[STAGES-1];
    assign bin_pattern = stage_pattern[STAGES-1];

    // Keep the pulses inside busy so that none is left waiting behind a closed gate
    // An open line that waits for its next bins needs no clock: bins come only in
    // cycles in which the FFT region is open, and this region is open whenever that
    // one is. Between sweeps the last line waits in the FFT for the next one. A sum's
    // write needs no term of its own either, because the stage that issues it keeps
    // the region open for the edge that the macro takes it on. If the region then
    // closes, the macro inputs hold that write, and the first edge after it opens
    // again repeats it with the same address and data.
    assign busy = (|stage_valid) || drain_start || drain_active
                  || sent_pulse || dropped_pulse || accepted_pulse;
    assign position_sent = sent_pulse && clock_enable;
    assign position_dropped = dropped_pulse && clock_enable;
    assign line_accepted = accepted_pulse && clock_enable;

endmodule
