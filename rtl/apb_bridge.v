// APB to core bridge

module apb_bridge (
    input             apb_clk,
    input             apb_rst_n,
    input             apb_reset_n,
    input             core_clk,
    input             core_rst_n,
    input             scan_mode,

    // APB slave
    input             apb_psel,
    input             apb_penable,
    input             apb_pwrite,
    input      [15:0] apb_paddr,
    input      [31:0] apb_pwdata,
    output reg [31:0] apb_prdata,
    output reg        apb_pready,
    output reg        apb_pslverr,
    output reg        apb_irq,

    // core side
    output            request_valid,
    output            request_write,
    output     [15:0] request_address,
    output     [31:0] request_write_data,
    input             response_valid,
    input      [31:0] response_read_data,
    input             response_error,
    input             irq_level
);

    localparam [2:0] STATE_IDLE   = 3'd0;
    localparam [2:0] STATE_POSTED = 3'd1;
    localparam [2:0] STATE_DRAIN  = 3'd2;
    localparam [2:0] STATE_WAIT   = 3'd3;
    localparam [2:0] STATE_DONE   = 3'd4;

    // Reset the core side from its own port
    wire core_side_reset_n;

    reset_synchronizer u_core_crossing_reset (
        .clock       (core_clk),
        .reset_n_in  (core_rst_n),
        .scan_mode   (scan_mode),
        .reset_n_out (core_side_reset_n)
    );

    // See each reset only as a synchronized level
    // The crossing's pointers and toggles have no reset. While one side is seen in
    // reset, the other side takes its pointers and toggles, which empties the crossing.
    // The core side clears them while both are in reset.
    wire core_ready;
    wire apb_ready;
    wire core_running;

    synchronizer u_core_ready_sync (
        .clock    (apb_clk),
        .reset_n  (1'b1),
        .data_in  (core_side_reset_n),
        .data_out (core_ready)
    );

    synchronizer u_apb_ready_sync (
        .clock    (core_clk),
        .reset_n  (1'b1),
        .data_in  (apb_reset_n),
        .data_out (apb_ready)
    );

    synchronizer u_core_running_sync (
        .clock    (core_clk),
        .reset_n  (1'b1),
        .data_in  (core_side_reset_n),
        .data_out (core_running)
    );

    wire core_clear = !apb_ready && !core_running;
    wire core_adopt = !apb_ready && core_running;

    // Queue posted register writes
    wire        posted_push;
    wire        posted_full;
    wire        posted_empty;
    wire        posted_ready;
    wire        posted_valid;
    wire [41:0] posted_entry;

    apb_posted_fifo #(.WIDTH(42)) u_posted_fifo (
        .write_clock   (apb_clk),
        .write_adopt   (!core_ready),
        .push          (posted_push),
        .push_data     ({apb_paddr[11:2], apb_pwdata}),
        .full          (posted_full),
        .empty_seen    (posted_empty),
        .read_clock    (core_clk),
        .read_clear    (core_clear),
        .read_adopt    (core_adopt),
        .read_valid    (posted_ready),
        .read_data     (posted_entry),
        .pop           (posted_valid)
    );

    // Take no posted write while the core side is in reset
    assign posted_valid = posted_ready && core_running;

    // Hold the non-posted request until the core answers
    reg        request_toggle;
    reg        held_write;
    reg [15:0] held_address;
    reg [31:0] held_write_data;
    wire       acknowledge_seen;

    // Answer APB transfers. A transfer ends with PSLVERR while the core side is
    // seen in reset, even one that is already waiting.
    reg  [2:0] state;
    wire       send_request = state == STATE_DRAIN && core_ready && posted_empty;
    wire       posted_access = apb_pwrite && apb_paddr[15:12] == 4'h0;
    wire       answered = acknowledge_seen == request_toggle;

    assign posted_push = apb_reset_n && core_ready && !posted_full &&
                         ((state == STATE_IDLE && apb_psel && posted_access) || state == STATE_POSTED);

    always @(posedge apb_clk or negedge apb_reset_n) begin
        if (!apb_reset_n) begin
            state <= STATE_IDLE;
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata <= 32'd0;
        end else begin
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata <= 32'd0;
            case (state)
                STATE_IDLE: begin
                    if (apb_psel) begin
                        if (!core_ready || (posted_access && !posted_full)) begin
                            apb_pready <= 1'b1;
                            apb_pslverr <= !core_ready;
                            state <= STATE_DONE;
                        end else if (posted_access) begin
                            state <= STATE_POSTED;
                        end else begin
                            state <= STATE_DRAIN;
                        end
                    end
                end
                STATE_POSTED: begin
                    if (!core_ready || !posted_full) begin
                        apb_pready <= 1'b1;
                        apb_pslverr <= !core_ready;
                        state <= STATE_DONE;
                    end
                end
                STATE_DRAIN: begin
                    if (!core_ready) begin
                        apb_pready <= 1'b1;
                        apb_pslverr <= 1'b1;
                        state <= STATE_DONE;
                    end else if (posted_empty) begin
                        state <= STATE_WAIT;
                    end
                end
                STATE_WAIT: begin
                    if (!core_ready) begin
                        apb_pready <= 1'b1;
                        apb_pslverr <= 1'b1;
                        state <= STATE_DONE;
                    end else if (answered) begin
                        apb_pready <= 1'b1;
                        apb_pslverr <= response_error;
                        apb_prdata <= response_read_data;
                        state <= STATE_DONE;
                    end
                end
                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // Launch the request once every posted write has gone
    always @(posedge apb_clk) begin
        if (!core_ready)
            request_toggle <= acknowledge_seen;
        else if (send_request)
            request_toggle <= !request_toggle;
    end

    always @(posedge apb_clk) begin
        if (state == STATE_IDLE && apb_psel) begin
            held_write <= apb_pwrite;
            held_address <= apb_paddr;
            held_write_data <= apb_pwdata;
        end
    end

    // Pass requests to the core and return its answers
    wire request_toggle_core;
    reg  request_seen;
    reg  request_waiting;
    reg  acknowledge_toggle;

    synchronizer u_request_sync (
        .clock    (core_clk),
        .reset_n  (1'b1),
        .data_in  (request_toggle),
        .data_out (request_toggle_core)
    );

    wire request_new = request_toggle_core != request_seen && !posted_valid && apb_ready && core_running;
    wire answer = response_valid && request_waiting && !request_new;

    always @(posedge core_clk or negedge core_side_reset_n) begin
        if (!core_side_reset_n) begin
            request_waiting <= 1'b0;
        end else if (!apb_ready) begin
            request_waiting <= 1'b0;
        end else if (request_new) begin
            request_waiting <= 1'b1;
        end else if (answer) begin
            request_waiting <= 1'b0;
        end
    end

    // Keep the toggles equal while either side is in reset
    always @(posedge core_clk) begin
        if (core_clear) begin
            request_seen <= 1'b0;
            acknowledge_toggle <= 1'b0;
        end else if (core_adopt) begin
            request_seen <= request_toggle_core;
            acknowledge_toggle <= request_toggle_core;
        end else if (!core_running) begin
            request_seen <= acknowledge_toggle;
        end else begin
            if (request_new)
                request_seen <= request_toggle_core;
            if (answer)
                acknowledge_toggle <= !acknowledge_toggle;
        end
    end

    synchronizer u_acknowledge_sync (
        .clock    (apb_clk),
        .reset_n  (1'b1),
        .data_in  (acknowledge_toggle),
        .data_out (acknowledge_seen)
    );

    // Present posted writes first
    assign request_valid = posted_valid || request_new;
    assign request_write = posted_valid ? 1'b1 : held_write;
    assign request_address = posted_valid ? {4'h0, posted_entry[41:32], 2'b00} : held_address;
    assign request_write_data = posted_valid ? posted_entry[31:0] : held_write_data;

    // Bring the interrupt level into apb_clk
    wire irq_synced;

    synchronizer u_irq_sync (
        .clock    (apb_clk),
        .reset_n  (apb_reset_n),
        .data_in  (irq_level),
        .data_out (irq_synced)
    );

    always @(posedge apb_clk or negedge apb_reset_n) begin
        if (!apb_reset_n)
            apb_irq <= 1'b0;
        else
            apb_irq <= irq_synced;
    end

endmodule
