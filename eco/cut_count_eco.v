// Line-cut count patch

module cut_count_eco (
    input         core_clk,
    input         core_reset_n,
    input         resampler_clock,
    input         resampler_reset_n,

    // resampler state and next state
    input         start_now,
    input         line_cut,
    input         line_cut_next,
    input         next_pending,
    input         next_gap,
    input         capture_reset_seen,
    input         clock_enable,

    // bridge registers
    input   [2:0] posted_read_gray,
    input   [2:0] posted_write_gray,
    input   [1:0] posted_read_pointer,
    input  [10:0] posted_entry0,
    input  [10:0] posted_entry1,
    input  [10:0] posted_entry2,
    input  [10:0] posted_entry3,
    input         request_toggle,
    input         request_seen,
    input         held_write,
    input  [15:2] held_address,
    input         held_write_data,

    // control registers and next state
    input         table_busy,
    input   [2:0] table_wait,
    input         table_write,
    input  [31:0] transfer_data_next,
    input         response_error_next,
    input         irq_level_next,
    output [31:0] transfer_data_patched,
    output        response_error_patched,
    output        irq_level_patched
);

    localparam [9:0] INDEX_IRQ_STATUS = 10'h00C;
    localparam [9:0] INDEX_IRQ_ENABLE = 10'h00D;
    localparam [9:0] INDEX_CUT_COUNT  = 10'h00F;

    // Recover the cut and start of the resampler
    // line_cut rises outside a line start only when the running line is cut.
    wire cut_now = !start_now & !line_cut & line_cut_next;

    // Remember a reset that reached the held start first
    reg next_cut;

    always @(posedge resampler_clock or negedge resampler_reset_n) begin
        if (!resampler_reset_n) begin
            next_cut <= 1'b0;
        end else if (start_now) begin
            next_cut <= 1'b0;
        end else if (capture_reset_seen & next_pending & !next_gap) begin
            next_cut <= 1'b1;
        end
    end

    // Decide a counted cut a cycle ahead
    wire cut_counted = cut_now & (next_pending | capture_reset_seen);
    wire start_counted = start_now & (next_cut | (capture_reset_seen & !next_gap));
    reg  line_cut_pulse;

    always @(posedge resampler_clock or negedge resampler_reset_n) begin
        if (!resampler_reset_n) begin
            line_cut_pulse <= 1'b0;
        end else begin
            line_cut_pulse <= cut_counted | start_counted;
        end
    end

    wire line_cut_event = line_cut_pulse & clock_enable;

    // Rebuild the host request
    wire        posted_valid = posted_read_gray != posted_write_gray;
    wire        request_new = (request_toggle != request_seen) & !posted_valid;
    wire        held_register = held_address[15:12] == 4'h0;
    wire [10:0] posted_entry = posted_read_pointer == 2'd0 ? posted_entry0 :
                               posted_read_pointer == 2'd1 ? posted_entry1 :
                               posted_read_pointer == 2'd2 ? posted_entry2 : posted_entry3;
    wire  [9:0] write_index = posted_valid ? posted_entry[10:1] : held_address[11:2];
    wire        write_data = posted_valid ? posted_entry[0] : held_write_data;
    wire        register_write = posted_valid | (request_new & held_write & held_register);
    wire        register_read = request_new & !held_write & held_register;

    // Decode the new register and bits
    wire table_read_done = table_busy & (table_wait == 3'd4) & !table_write;
    wire read_cut_count = register_read & (held_address[11:2] == INDEX_CUT_COUNT);
    wire read_irq_status = register_read & (held_address[11:2] == INDEX_IRQ_STATUS);
    wire read_irq_enable = register_read & (held_address[11:2] == INDEX_IRQ_ENABLE);
    wire write_irq_status = register_write & (write_index == INDEX_IRQ_STATUS);
    wire write_irq_enable = register_write & (write_index == INDEX_IRQ_ENABLE);

    // Count cut lines
    reg [31:0] cut_count;
    reg        irq_status;
    reg        irq_enable;

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            cut_count <= 32'd0;
        end else if (line_cut_event) begin
            cut_count <= cut_count + 32'd1;
        end
    end

    // Keep interrupt bit 3
    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            irq_status <= 1'b0;
            irq_enable <= 1'b0;
        end else begin
            irq_status <= (irq_status & !(write_irq_status & write_data)) | line_cut_event;
            if (write_irq_enable)
                irq_enable <= write_data;
        end
    end

    // Merge the read-back, the error and the interrupt
    // A table read that ends in the same cycle loads its own data, as before.
    wire [31:0] count_read = (read_cut_count & !table_read_done) ? cut_count : 32'd0;
    wire        bit3_read = !table_read_done & ((read_irq_status & irq_status) | (read_irq_enable & irq_enable));

    assign transfer_data_patched = transfer_data_next | count_read | {28'd0, bit3_read, 3'd0};
    assign response_error_patched = response_error_next & !read_cut_count;
    assign irq_level_patched = irq_level_next | (irq_status & irq_enable);

endmodule
