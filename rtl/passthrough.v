// DMA pass-through

module passthrough (
    input             fab_clk,
    input             dma_rst_n,

    // west to east
    input      [63:0] dma_in_data,
    input       [7:0] dma_in_strb,
    input             dma_in_valid,
    input             dma_in_last,
    output reg [63:0] dma_out_data,
    output reg  [7:0] dma_out_strb,
    output reg        dma_out_valid,
    output reg        dma_out_last,

    // east to west
    input       [1:0] dma_credit_in,
    output reg  [1:0] dma_credit_out
);

    reg [63:0] stage_data;
    reg  [7:0] stage_strb;
    reg        stage_valid;
    reg        stage_last;
    reg  [1:0] stage_credit;

    // Clear valid and credit while the fabric reset is low
    always @(posedge fab_clk) begin
        if (!dma_rst_n) begin
            stage_valid <= 1'b0;
            dma_out_valid <= 1'b0;
            stage_credit <= 2'b00;
            dma_credit_out <= 2'b00;
        end else begin
            stage_valid <= dma_in_valid;
            dma_out_valid <= stage_valid;
            stage_credit <= dma_credit_in;
            dma_credit_out <= stage_credit;
        end
    end

    // Load the beat only with its valid
    always @(posedge fab_clk) begin
        if (dma_in_valid) begin
            stage_data <= dma_in_data;
            stage_strb <= dma_in_strb;
        end
    end

    always @(posedge fab_clk) begin
        if (stage_valid) begin
            dma_out_data <= stage_data;
            dma_out_strb <= stage_strb;
        end
    end

    // Clear the last flags with the fabric reset, so that dma_out_last is never unknown
    always @(posedge fab_clk) begin
        if (!dma_rst_n) begin
            stage_last <= 1'b0;
            dma_out_last <= 1'b0;
        end else begin
            if (dma_in_valid)
                stage_last <= dma_in_last;
            if (stage_valid)
                dma_out_last <= stage_last;
        end
    end

endmodule
