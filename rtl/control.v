// Core control

module control (
    input             core_clk,
    input             core_reset_n,
    input             scan_en,

    // gated clocks
    output            clock_resampler,
    output            clock_fft,
    output            clock_magnitude,
    output            clock_estimator,
    output reg        enable_resampler,
    output reg        enable_fft,
    output reg        enable_magnitude,
    output reg        enable_estimator,

    // host requests
    input             request_valid,
    input             request_write,
    input      [15:0] request_address,
    input      [31:0] request_write_data,
    output reg        response_valid,
    output     [31:0] response_read_data,
    output reg        response_error,
    output reg        irq_level,

    // capture
    output reg        capture_arm,
    output reg [11:0] capture_span,
    input             fifo_valid,
    output            fifo_discard,
    input      [11:0] overrun_amount,

    // resampler
    input             line_start,
    input             line_cut,
    input             resampler_busy,
    output            stopping,

    // flush points and line parameters
    output            flush_point_valid,
    output            flush_point_first,
    output            flush_point_last,
    output reg [16:0] line_c2,
    output reg [16:0] line_c3,
    output reg  [1:0] line_pattern,
    output reg  [3:0] line_average,

    // fft
    input             fft_real_pending,

    // magnitude
    output reg        acquisition_start,
    input             magnitude_busy,
    input             position_sent,
    input             position_dropped,
    input             line_accepted,

    // estimator
    input             step_valid,
    input       [1:0] step_c2,
    input       [1:0] step_c3,
    input      [40:0] sharpness,
    input             estimator_busy,

    // table bus
    output reg        table_strobe,
    output reg        table_write,
    output reg  [3:0] table_select,
    output reg  [8:0] table_address,
    output     [31:0] table_write_data,
    input      [31:0] resampler_table_read_data,
    input      [31:0] dispersion_table_read_data,
    input      [31:0] fft_table_read_data
);

    localparam [2:0] STATE_IDLE       = 3'd0;
    localparam [2:0] STATE_RUNNING    = 3'd1;
    localparam [2:0] STATE_STOP_LINE  = 3'd2;
    localparam [2:0] STATE_FLUSH_PUSH = 3'd3;
    localparam [2:0] STATE_FLUSH_WAIT = 3'd4;

    localparam [9:0] INDEX_ID               = 10'h000;
    localparam [9:0] INDEX_CONTROL          = 10'h001;
    localparam [9:0] INDEX_STATUS           = 10'h002;
    localparam [9:0] INDEX_AVERAGE_COUNT    = 10'h003;
    localparam [9:0] INDEX_CAPTURE_SPAN     = 10'h004;
    localparam [9:0] INDEX_DISPERSION_C2    = 10'h005;
    localparam [9:0] INDEX_DISPERSION_C3    = 10'h006;
    localparam [9:0] INDEX_ESTIMATOR_DITHER = 10'h007;
    localparam [9:0] INDEX_ESTIMATOR_STEP   = 10'h008;
    localparam [9:0] INDEX_LINE_COUNT       = 10'h009;
    localparam [9:0] INDEX_OVERRUN_COUNT    = 10'h00A;
    localparam [9:0] INDEX_DROP_COUNT       = 10'h00B;
    localparam [9:0] INDEX_IRQ_STATUS       = 10'h00C;
    localparam [9:0] INDEX_IRQ_ENABLE       = 10'h00D;
    localparam [9:0] INDEX_SHARPNESS        = 10'h00E;
    localparam [9:0] INDEX_CUT_COUNT        = 10'h00F;

    localparam [31:0] ID_VALUE = 32'h4F430002;

    // The dispersion pipeline still moves points for a while after the
    // last input, so the FFT region stays open this many cycles longer.
    localparam [4:0] TAIL_CYCLES = 5'd31;

    // Extra cycles before the final idle check, so that busy flags fed by
    // the last FFT outputs have settled.
    localparam [3:0] SETTLE_CYCLES = 4'd15;

    reg  [2:0] state;
    reg [10:0] flush_count;
    reg  [4:0] tail_count;

    reg        estimator_enable;
    reg  [3:0] average_count;
    reg [15:0] dispersion_c2;
    reg [15:0] dispersion_c3;
    reg  [7:0] estimator_dither;
    reg  [7:0] estimator_step;
    reg [31:0] line_count;
    reg [31:0] overrun_count;
    reg [31:0] drop_count;
    reg [31:0] cut_count;
    reg  [3:0] irq_status;
    reg  [4:0] irq_enable;
    reg        irq_stopped;

    reg  [1:0] line_number;
    reg        line_parameters_due;
    reg        step_pending;
    reg  [1:0] pending_c2;
    reg  [1:0] pending_c3;
    reg        line_estimator_enable;
    reg        group_enabled;
    reg        last_group_enabled;

    reg        table_busy;
    reg  [2:0] table_wait;
    reg [31:0] transfer_data;

    wire idle     = state == STATE_IDLE;
    wire running  = state == STATE_RUNNING;
    wire flushing = !idle && !running;

    assign stopping = !running;

    // Decode host requests
    wire [9:0] register_index = request_address[11:2];
    wire register_space = request_address[15:12] == 4'h0;
    wire register_write = request_valid && request_write && register_space;
    wire register_read = request_valid && !request_write && register_space;
    wire table_request = request_valid && !register_space;

    wire write_control = register_write && register_index == INDEX_CONTROL;
    wire write_average = register_write && register_index == INDEX_AVERAGE_COUNT;
    wire write_span = register_write && register_index == INDEX_CAPTURE_SPAN;
    wire write_c2 = register_write && register_index == INDEX_DISPERSION_C2;
    wire write_c3 = register_write && register_index == INDEX_DISPERSION_C3;
    wire write_dither = register_write && register_index == INDEX_ESTIMATOR_DITHER;
    wire write_step = register_write && register_index == INDEX_ESTIMATOR_STEP;
    wire write_irq_status = register_write && register_index == INDEX_IRQ_STATUS;
    wire write_irq_enable = register_write && register_index == INDEX_IRQ_ENABLE;

    wire start_run = write_control && request_write_data[0] && idle;
    wire stop_run = write_control && !request_write_data[0] && running;

    // Decode table ranges
    wire select_resample   = request_address[15:12] == 4'h1 && !request_address[11];
    wire select_background = request_address[15:12] == 4'h2 && !request_address[11];
    wire select_dispersion = request_address[15:12] == 4'h3 && request_address[11:10] == 2'b00;
    wire select_twiddle    = request_address[15:12] == 4'h4 && request_address[11:10] == 2'b00;
    wire [3:0] request_select = {select_twiddle, select_dispersion, select_background, select_resample};

    wire table_start = table_request && !table_busy && idle && request_select != 4'b0000;
    wire table_refused = table_request && !table_busy && !table_start;
    wire table_done = table_busy && table_wait == 3'd4;

    // Step the run state
    wire resampler_quiet = !resampler_busy && !enable_resampler;

    // Drop capture words once the stopping line is done
    // A capture that began before the stop goes on to its span, and a sweep start in
    // flight at the stop would otherwise wait in the FIFO for the next run.
    wire discarding = state == STATE_FLUSH_PUSH || state == STATE_FLUSH_WAIT || idle;
    assign fifo_discard = discarding && !enable_resampler && fifo_valid;
    wire flush_end = flush_count == 11'd2047;
    wire settled = flush_count[3:0] == SETTLE_CYCLES;
    wire drained = !magnitude_busy && !fft_real_pending;

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            state <= STATE_IDLE;
            flush_count <= 11'd0;
            capture_arm <= 1'b0;
            acquisition_start <= 1'b0;
            irq_stopped <= 1'b0;
        end else begin
            acquisition_start <= start_run;
            // IRQ_STATUS bit 4 is cleared by its write, and set below when the
            // flush ends, which wins over a clear in the same cycle
            if (write_irq_status && request_write_data[4])
                irq_stopped <= 1'b0;
            case (state)
                STATE_IDLE: begin
                    if (start_run) begin
                        state <= STATE_RUNNING;
                        capture_arm <= 1'b1;
                    end
                end
                STATE_RUNNING: begin
                    if (stop_run) begin
                        state <= STATE_STOP_LINE;
                        capture_arm <= 1'b0;
                    end
                end
                STATE_STOP_LINE: begin
                    flush_count <= 11'd0;
                    if (resampler_quiet)
                        state <= STATE_FLUSH_PUSH;
                end
                STATE_FLUSH_PUSH: begin
                    flush_count <= flush_count + 11'd1;
                    if (flush_end)
                        state <= STATE_FLUSH_WAIT;
                end
                default: begin
                    if (!settled)
                        flush_count <= flush_count + 11'd1;
                    else if (drained) begin
                        state <= STATE_IDLE;
                        irq_stopped <= 1'b1;
                    end
                end
            endcase
        end
    end

    // Mark the flush frames
    assign flush_point_valid = state == STATE_FLUSH_PUSH;
    assign flush_point_first = flush_point_valid && flush_count[9:0] == 10'd0;
    assign flush_point_last = flush_point_valid && flush_count[9:0] == 10'd1023;

    // Write host registers
    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            estimator_enable <= 1'b0;
            average_count <= 4'd0;
            capture_span <= 12'h600;
            estimator_dither <= 8'd0;
            estimator_step <= 8'd0;
            irq_enable <= 5'd0;
        end else begin
            if (write_control)
                estimator_enable <= request_write_data[1];
            if (write_average)
                average_count <= request_write_data[3:0];
            if (write_span)
                capture_span <= request_write_data[11:0];
            if (write_dither)
                estimator_dither <= request_write_data[7:0];
            if (write_step)
                estimator_step <= request_write_data[7:0];
            if (write_irq_enable)
                irq_enable <= request_write_data[4:0];
        end
    end

    // Keep the estimator step until the next group boundary
    wire take_line = line_start && (running || state == STATE_STOP_LINE);
    wire group_boundary = take_line && line_number == 2'd0;
    wire apply_step = group_boundary && step_pending && estimator_enable;

    // Note whether every line of a group started with the estimator enabled
    // A group's step arrives during the next group, so the flag of the group
    // before the one in progress decides whether the step is kept.
    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            line_estimator_enable <= 1'b0;
            group_enabled <= 1'b0;
            last_group_enabled <= 1'b0;
        end else if (start_run) begin
            group_enabled <= 1'b0;
            last_group_enabled <= 1'b0;
        end else if (take_line) begin
            line_estimator_enable <= estimator_enable;
            if (line_number == 2'd0) begin
                last_group_enabled <= group_enabled;
                group_enabled <= estimator_enable;
            end else begin
                group_enabled <= group_enabled && estimator_enable;
            end
        end
    end

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            step_pending <= 1'b0;
            pending_c2 <= 2'b00;
            pending_c3 <= 2'b00;
        end else begin
            if (start_run || group_boundary)
                step_pending <= 1'b0;
            if (step_valid && !start_run && last_group_enabled) begin
                step_pending <= 1'b1;
                pending_c2 <= step_c2;
                pending_c3 <= step_c3;
            end
        end
    end

    // Step the coefficients, host writes first
    function [15:0] stepped;
        input [15:0] value;
        input  [1:0] direction;
        input  [7:0] amount;
        reg   [16:0] sum;
        begin
            if (direction == 2'b01)
                sum = {value[15], value} + {9'd0, amount};
            else if (direction == 2'b11)
                sum = {value[15], value} - {9'd0, amount};
            else
                sum = {value[15], value};
            if (sum[16] != sum[15])
                stepped = sum[16] ? 16'h8000 : 16'h7FFF;
            else
                stepped = sum[15:0];
        end
    endfunction

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            dispersion_c2 <= 16'd0;
            dispersion_c3 <= 16'd0;
        end else begin
            if (write_c2)
                dispersion_c2 <= request_write_data[15:0];
            else if (apply_step)
                dispersion_c2 <= stepped(dispersion_c2, pending_c2, estimator_step);
            if (write_c3)
                dispersion_c3 <= request_write_data[15:0];
            else if (apply_step)
                dispersion_c3 <= stepped(dispersion_c3, pending_c3, estimator_step);
        end
    end

    // Take line parameters at the line start
    wire [16:0] dither = line_estimator_enable ? {9'd0, estimator_dither} : 17'd0;
    wire c2_negative = line_pattern[0];
    wire c3_negative = line_pattern[1] ^ line_pattern[0];

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            line_number <= 2'd0;
            line_parameters_due <= 1'b0;
            line_pattern <= 2'd0;
            line_average <= 4'd0;
            line_c2 <= 17'd0;
            line_c3 <= 17'd0;
        end else begin
            line_parameters_due <= take_line;
            if (start_run)
                line_number <= 2'd0;
            else if (take_line)
                line_number <= line_number + 2'd1;
            if (take_line) begin
                line_pattern <= line_number;
                line_average <= average_count;
            end

            // Add the dither once the stepped coefficients are in place
            if (line_parameters_due) begin
                line_c2 <= c2_negative ? {dispersion_c2[15], dispersion_c2} - dither : {dispersion_c2[15], dispersion_c2} + dither;
                line_c3 <= c3_negative ? {dispersion_c3[15], dispersion_c3} - dither : {dispersion_c3[15], dispersion_c3} + dither;
            end
        end
    end

    // Count unit events
    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            line_count <= 32'd0;
            overrun_count <= 32'd0;
            drop_count <= 32'd0;
            cut_count <= 32'd0;
        end else begin
            if (line_accepted)
                line_count <= line_count + 32'd1;
            overrun_count <= overrun_count + {20'd0, overrun_amount};
            if (position_dropped)
                drop_count <= drop_count + 32'd1;
            if (line_cut)
                cut_count <= cut_count + 32'd1;
        end
    end

    // Collect interrupts, an event wins over its clear
    wire       overrun_event = (overrun_amount != 12'd0);
    wire [3:0] irq_events = {line_cut, position_dropped, overrun_event, position_sent};
    wire [3:0] irq_clear = write_irq_status ? request_write_data[3:0] : 4'b0000;

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            irq_status <= 4'd0;
            irq_level <= 1'b0;
        end else begin
            irq_status <= (irq_status & ~irq_clear) | irq_events;
            irq_level <= |(irq_status & irq_enable[3:0]) || (irq_stopped && irq_enable[4]);
        end
    end

    // Select register read data
    reg [31:0] register_data;
    reg        register_missing;

    always @(*) begin
        register_data = 32'd0;
        register_missing = 1'b0;
        case (register_index)
            INDEX_ID:               register_data = ID_VALUE;
            INDEX_CONTROL:          register_data = {30'd0, estimator_enable, running};
            INDEX_STATUS:           register_data = {28'd0, irq_status[1], idle, flushing, running};
            INDEX_AVERAGE_COUNT:    register_data = {28'd0, average_count};
            INDEX_CAPTURE_SPAN:     register_data = {20'd0, capture_span};
            INDEX_DISPERSION_C2:    register_data = {16'd0, dispersion_c2};
            INDEX_DISPERSION_C3:    register_data = {16'd0, dispersion_c3};
            INDEX_ESTIMATOR_DITHER: register_data = {24'd0, estimator_dither};
            INDEX_ESTIMATOR_STEP:   register_data = {24'd0, estimator_step};
            INDEX_LINE_COUNT:       register_data = line_count;
            INDEX_OVERRUN_COUNT:    register_data = overrun_count;
            INDEX_DROP_COUNT:       register_data = drop_count;
            INDEX_IRQ_STATUS:       register_data = {27'd0, irq_stopped, irq_status};
            INDEX_IRQ_ENABLE:       register_data = {27'd0, irq_enable};
            INDEX_SHARPNESS:        register_data = sharpness[40:9];
            INDEX_CUT_COUNT:        register_data = cut_count;
            default:                register_missing = 1'b1;
        endcase
    end

    // Select table read data
    wire [31:0] table_read_data = table_select[3] ? fft_table_read_data :
                                  table_select[2] ? dispersion_table_read_data :
                                  resampler_table_read_data;

    // Run table accesses and answer requests
    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            table_busy <= 1'b0;
            table_wait <= 3'd0;
            table_strobe <= 1'b0;
            table_write <= 1'b0;
            table_select <= 4'd0;
            table_address <= 9'd0;
            response_valid <= 1'b0;
        end else begin
            table_strobe <= table_start;
            response_valid <= register_read || table_refused || table_done;
            if (table_busy)
                table_wait <= table_wait + 3'd1;

            if (table_start) begin
                table_busy <= 1'b1;
                table_wait <= 3'd0;
                table_write <= request_write;
                table_select <= request_select;
                table_address <= request_address[10:2];
            end

            if (table_done)
                table_busy <= 1'b0;
        end
    end

    // Hold the answer through a core reset
    // The bridge samples it in apb_clk once the acknowledge toggle has crossed, so it
    // has no reset and changes only with a new answer.
    always @(posedge core_clk) begin
        if (register_read) begin
            response_error <= register_missing;
            transfer_data <= register_data;
        end

        if (table_refused) begin
            response_error <= 1'b1;
            transfer_data <= 32'd0;
        end

        if (table_start)
            transfer_data <= request_write_data;

        // Take read data on the fourth cycle after the strobe
        if (table_done) begin
            response_error <= 1'b0;
            if (!table_write)
                transfer_data <= table_read_data;
        end
    end

    assign response_read_data = transfer_data;
    assign table_write_data = transfer_data;

    // Open each region for its own work and for that of the regions feeding it.
    // After RUN=0 the resampler is clocked only while busy, so that a sweep
    // start already in the FIFO cannot begin another line.
    wire table_resampler = (table_start && (select_resample || select_background)) ||
                           (table_busy && (table_select[0] || table_select[1]) && !table_done);
    wire table_fft = (table_start && (select_dispersion || select_twiddle)) ||
                     (table_busy && (table_select[2] || table_select[3]) && !table_done);
    wire resampler_work = (running && (fifo_valid || resampler_busy)) ||
                          (state == STATE_STOP_LINE && resampler_busy) ||
                          table_resampler;
    wire fft_work = resampler_work || state == STATE_STOP_LINE || flush_point_valid ||
                    tail_count != 5'd0 || table_fft;
    wire magnitude_work = fft_work || magnitude_busy || start_run;
    wire estimator_work = magnitude_work || estimator_busy;

    // Open every region during reset
    // The regions' flops then see clock edges while the reset is low, so they are reset
    // even where a simulation starts with the reset already low and sees no reset edge.
    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            tail_count <= 5'd0;
            enable_resampler <= 1'b1;
            enable_fft <= 1'b1;
            enable_magnitude <= 1'b1;
            enable_estimator <= 1'b1;
        end else begin
            if (enable_resampler || flush_point_valid)
                tail_count <= TAIL_CYCLES;
            else if (tail_count != 5'd0)
                tail_count <= tail_count - 5'd1;
            enable_resampler <= resampler_work;
            enable_fft <= fft_work;
            enable_magnitude <= magnitude_work;
            enable_estimator <= estimator_work;
        end
    end

    // Gate the region clocks
    clock_gate u_gate_resampler (
        .clock       (core_clk),
        .enable      (enable_resampler),
        .test_enable (scan_en),
        .gated_clock (clock_resampler)
    );

    clock_gate u_gate_fft (
        .clock       (core_clk),
        .enable      (enable_fft),
        .test_enable (scan_en),
        .gated_clock (clock_fft)
    );

    clock_gate u_gate_magnitude (
        .clock       (core_clk),
        .enable      (enable_magnitude),
        .test_enable (scan_en),
        .gated_clock (clock_magnitude)
    );

    clock_gate u_gate_estimator (
        .clock       (core_clk),
        .enable      (enable_estimator),
        .test_enable (scan_en),
        .gated_clock (clock_estimator)
    );

endmodule
