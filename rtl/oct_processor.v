// OCT spectral processor

module oct_processor #(
    parameter RESAMPLE_TAPS = 2
) (
    input         core_clk,
    input         dig_clk,
    input         apb_clk,
    input         fab_clk,
    input         core_rst_n,
    input         dig_rst_n,
    input         apb_rst_n,
    input         dma_rst_n,

    // digitizer
    input  [23:0] dig_data,
    input         dig_sweep_start,

    // host bus
    input         apb_psel,
    input         apb_penable,
    input         apb_pwrite,
    input  [15:0] apb_paddr,
    input  [31:0] apb_pwdata,
    output [31:0] apb_prdata,
    output        apb_pready,
    output        apb_pslverr,
    output        apb_irq,

    // A-line stream
    output [31:0] axis_tdata,
    output        axis_tvalid,
    output        axis_tlast,
    output        axis_tuser,
    input         axis_tready,

    // DMA pass-through
    input  [63:0] dma_in_data,
    input   [7:0] dma_in_strb,
    input         dma_in_valid,
    input         dma_in_last,
    output  [1:0] dma_credit_out,
    output [63:0] dma_out_data,
    output  [7:0] dma_out_strb,
    output        dma_out_valid,
    output        dma_out_last,
    input   [1:0] dma_credit_in,

    // test
    input         scan_en,
    input         scan_mode,
    input  [15:0] scan_in,
    output [15:0] scan_out
);

    // Tie the scan outputs, chains are stitched in layout
    assign scan_out = 16'd0;

    // Synchronize the resets
    wire core_reset_n;
    wire apb_reset_n;

    reset_synchronizer u_core_reset (
        .clock       (core_clk),
        .reset_n_in  (core_rst_n),
        .scan_mode   (scan_mode),
        .reset_n_out (core_reset_n)
    );

    reset_synchronizer u_apb_reset (
        .clock       (apb_clk),
        .reset_n_in  (apb_rst_n),
        .scan_mode   (scan_mode),
        .reset_n_out (apb_reset_n)
    );

    // Gated clocks and enables
    wire clock_resampler;
    wire clock_fft;
    wire clock_magnitude;
    wire clock_estimator;
    wire enable_resampler;
    wire enable_fft;
    wire enable_magnitude;
    wire enable_estimator;

    // Capture to resampler
    wire        capture_arm;
    wire [11:0] capture_span;
    wire        fifo_valid;
    wire [25:0] fifo_word;
    wire        fifo_pop;
    wire        fifo_discard;
    wire        capture_reset_seen;
    wire        sweep_spoiled;
    wire [11:0] overrun_amount;
    wire        start_refused;
    wire        loss_untold;
    wire        stopping;

    // Resampler points
    wire        line_start;
    wire        line_cut_event;
    wire        resampler_busy;
    wire        point_valid;
    wire [15:0] point_data;
    wire        point_first;
    wire        point_last;
    wire        point_real;

    // Flush points and line parameters
    wire        flush_point_valid;
    wire        flush_point_first;
    wire        flush_point_last;
    wire [16:0] line_c2;
    wire [16:0] line_c3;
    wire  [1:0] line_pattern;
    wire  [3:0] line_average;

    // Dispersion to FFT
    wire        fft_in_valid;
    wire [15:0] fft_in_re;
    wire [15:0] fft_in_im;
    wire        fft_in_last;
    wire  [6:0] fft_in_tag;

    // FFT to magnitude
    wire        fft_out_valid;
    wire [15:0] fft_out_re;
    wire [15:0] fft_out_im;
    wire  [9:0] fft_out_position;
    wire  [6:0] fft_out_tag;
    wire        fft_real_pending;

    // Magnitude to estimator and control
    wire        acquisition_start;
    wire        bin_valid;
    wire [15:0] bin_intensity;
    wire        bin_last;
    wire        bin_real;
    wire  [1:0] bin_pattern;
    wire        magnitude_busy;
    wire        position_sent;
    wire        position_dropped;
    wire        line_accepted;

    // Estimator to control
    wire        step_valid;
    wire  [1:0] step_c2;
    wire  [1:0] step_c3;
    wire [40:0] sharpness;
    wire        estimator_busy;

    // Table bus
    wire        table_strobe;
    wire        table_write;
    wire  [3:0] table_select;
    wire  [8:0] table_address;
    wire [31:0] table_write_data;
    wire [31:0] resampler_table_read_data;
    wire [31:0] dispersion_table_read_data;
    wire [31:0] fft_table_read_data;

    // Host requests
    wire        request_valid;
    wire        request_write;
    wire [15:0] request_address;
    wire [31:0] request_write_data;
    wire        response_valid;
    wire [31:0] response_read_data;
    wire        response_error;
    wire        irq_level;

    // Drain stale capture words while stopped
    wire        fifo_read = fifo_pop | fifo_discard;

    capture u_capture (
        .dig_clk            (dig_clk),
        .dig_rst_n          (dig_rst_n),
        .dig_data           (dig_data),
        .dig_sweep_start    (dig_sweep_start),
        .core_clk           (core_clk),
        .core_rst_n         (core_rst_n),
        .scan_mode          (scan_mode),
        .scan_en            (scan_en),
        .capture_arm        (capture_arm),
        .capture_span       (capture_span),
        .fifo_valid         (fifo_valid),
        .fifo_word          (fifo_word),
        .fifo_pop           (fifo_read),
        .start_refused      (start_refused),
        .capture_reset_seen (capture_reset_seen),
        .sweep_spoiled      (sweep_spoiled),
        .loss_untold        (loss_untold),
        .overrun_amount     (overrun_amount)
    );

    resampler #(
        .RESAMPLE_TAPS (RESAMPLE_TAPS)
    ) u_resampler (
        .clock              (clock_resampler),
        .reset_n            (core_reset_n),
        .clock_enable       (enable_resampler),
        .fifo_valid         (fifo_valid),
        .fifo_word          (fifo_word),
        .fifo_pop           (fifo_pop),
        .start_refused      (start_refused),
        .capture_reset_seen (capture_reset_seen),
        .sweep_spoiled      (sweep_spoiled),
        .loss_untold        (loss_untold),
        .stopping           (stopping),
        .line_start         (line_start),
        .line_cut_event     (line_cut_event),
        .busy               (resampler_busy),
        .point_valid        (point_valid),
        .point_data         (point_data),
        .point_first        (point_first),
        .point_last         (point_last),
        .point_real         (point_real),
        .table_strobe       (table_strobe),
        .table_write        (table_write),
        .table_select       (table_select),
        .table_address      (table_address),
        .table_write_data   (table_write_data),
        .table_read_data    (resampler_table_read_data)
    );

    dispersion u_dispersion (
        .clock             (clock_fft),
        .reset_n           (core_reset_n),
        .clock_enable      (enable_fft),
        .point_valid       (point_valid),
        .point_data        (point_data),
        .point_first       (point_first),
        .point_last        (point_last),
        .point_real        (point_real),
        .flush_point_valid (flush_point_valid),
        .flush_point_first (flush_point_first),
        .flush_point_last  (flush_point_last),
        .line_c2           (line_c2),
        .line_c3           (line_c3),
        .line_pattern      (line_pattern),
        .line_average      (line_average),
        .fft_in_valid      (fft_in_valid),
        .fft_in_re         (fft_in_re),
        .fft_in_im         (fft_in_im),
        .fft_in_last       (fft_in_last),
        .fft_in_tag        (fft_in_tag),
        .table_strobe      (table_strobe),
        .table_write       (table_write),
        .table_select      (table_select),
        .table_address     (table_address),
        .table_write_data  (table_write_data),
        .table_read_data   (dispersion_table_read_data)
    );

    fft u_fft (
        .clock            (clock_fft),
        .reset_n          (core_reset_n),
        .clock_enable     (enable_fft),
        .in_valid         (fft_in_valid),
        .in_re            (fft_in_re),
        .in_im            (fft_in_im),
        .in_last          (fft_in_last),
        .in_tag           (fft_in_tag),
        .out_valid        (fft_out_valid),
        .out_re           (fft_out_re),
        .out_im           (fft_out_im),
        .out_position     (fft_out_position),
        .out_tag          (fft_out_tag),
        .busy             (),
        .real_pending     (fft_real_pending),
        .table_strobe     (table_strobe),
        .table_write      (table_write),
        .table_select     (table_select),
        .table_address    (table_address),
        .table_write_data (table_write_data),
        .table_read_data  (fft_table_read_data)
    );

    magnitude u_magnitude (
        .clock             (clock_magnitude),
        .reset_n           (core_reset_n),
        .clock_enable      (enable_magnitude),
        .out_valid         (fft_out_valid),
        .out_re            (fft_out_re),
        .out_im            (fft_out_im),
        .out_position      (fft_out_position),
        .out_tag           (fft_out_tag),
        .acquisition_start (acquisition_start),
        .axis_tdata        (axis_tdata),
        .axis_tvalid       (axis_tvalid),
        .axis_tlast        (axis_tlast),
        .axis_tuser        (axis_tuser),
        .axis_tready       (axis_tready),
        .bin_valid         (bin_valid),
        .bin_intensity     (bin_intensity),
        .bin_last          (bin_last),
        .bin_real          (bin_real),
        .bin_pattern       (bin_pattern),
        .busy              (magnitude_busy),
        .position_sent     (position_sent),
        .position_dropped  (position_dropped),
        .line_accepted     (line_accepted)
    );

    estimator u_estimator (
        .clock         (clock_estimator),
        .reset_n       (core_reset_n),
        .clock_enable  (enable_estimator),
        .bin_valid     (bin_valid),
        .bin_intensity (bin_intensity),
        .bin_last      (bin_last),
        .bin_real      (bin_real),
        .bin_pattern   (bin_pattern),
        .step_valid    (step_valid),
        .step_c2       (step_c2),
        .step_c3       (step_c3),
        .sharpness     (sharpness),
        .busy          (estimator_busy)
    );

    control u_control (
        .core_clk                   (core_clk),
        .core_reset_n               (core_reset_n),
        .scan_en                    (scan_en),
        .clock_resampler            (clock_resampler),
        .clock_fft                  (clock_fft),
        .clock_magnitude            (clock_magnitude),
        .clock_estimator            (clock_estimator),
        .enable_resampler           (enable_resampler),
        .enable_fft                 (enable_fft),
        .enable_magnitude           (enable_magnitude),
        .enable_estimator           (enable_estimator),
        .request_valid              (request_valid),
        .request_write              (request_write),
        .request_address            (request_address),
        .request_write_data         (request_write_data),
        .response_valid             (response_valid),
        .response_read_data         (response_read_data),
        .response_error             (response_error),
        .irq_level                  (irq_level),
        .capture_arm                (capture_arm),
        .capture_span               (capture_span),
        .fifo_valid                 (fifo_valid),
        .fifo_discard               (fifo_discard),
        .overrun_amount             (overrun_amount),
        .line_start                 (line_start),
        .line_cut                   (line_cut_event),
        .resampler_busy             (resampler_busy),
        .stopping                   (stopping),
        .flush_point_valid          (flush_point_valid),
        .flush_point_first          (flush_point_first),
        .flush_point_last           (flush_point_last),
        .line_c2                    (line_c2),
        .line_c3                    (line_c3),
        .line_pattern               (line_pattern),
        .line_average               (line_average),
        .fft_real_pending           (fft_real_pending),
        .acquisition_start          (acquisition_start),
        .magnitude_busy             (magnitude_busy),
        .position_sent              (position_sent),
        .position_dropped           (position_dropped),
        .line_accepted              (line_accepted),
        .step_valid                 (step_valid),
        .step_c2                    (step_c2),
        .step_c3                    (step_c3),
        .sharpness                  (sharpness),
        .estimator_busy             (estimator_busy),
        .table_strobe               (table_strobe),
        .table_write                (table_write),
        .table_select               (table_select),
        .table_address              (table_address),
        .table_write_data           (table_write_data),
        .resampler_table_read_data  (resampler_table_read_data),
        .dispersion_table_read_data (dispersion_table_read_data),
        .fft_table_read_data        (fft_table_read_data)
    );

    apb_bridge u_apb (
        .apb_clk            (apb_clk),
        .apb_rst_n          (apb_rst_n),
        .apb_reset_n        (apb_reset_n),
        .core_clk           (core_clk),
        .core_rst_n         (core_rst_n),
        .scan_mode          (scan_mode),
        .apb_psel           (apb_psel),
        .apb_penable        (apb_penable),
        .apb_pwrite         (apb_pwrite),
        .apb_paddr          (apb_paddr),
        .apb_pwdata         (apb_pwdata),
        .apb_prdata         (apb_prdata),
        .apb_pready         (apb_pready),
        .apb_pslverr        (apb_pslverr),
        .apb_irq            (apb_irq),
        .request_valid      (request_valid),
        .request_write      (request_write),
        .request_address    (request_address),
        .request_write_data (request_write_data),
        .response_valid     (response_valid),
        .response_read_data (response_read_data),
        .response_error     (response_error),
        .irq_level          (irq_level)
    );

    passthrough u_passthrough (
        .fab_clk        (fab_clk),
        .dma_rst_n      (dma_rst_n),
        .dma_in_data    (dma_in_data),
        .dma_in_strb    (dma_in_strb),
        .dma_in_valid   (dma_in_valid),
        .dma_in_last    (dma_in_last),
        .dma_out_data   (dma_out_data),
        .dma_out_strb   (dma_out_strb),
        .dma_out_valid  (dma_out_valid),
        .dma_out_last   (dma_out_last),
        .dma_credit_in  (dma_credit_in),
        .dma_credit_out (dma_credit_out)
    );

endmodule
