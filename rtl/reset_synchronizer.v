// Reset synchronizer

module reset_synchronizer (
    input  clock,
    input  reset_n_in,
    input  scan_mode,
    output reset_n_out
);

    reg first_stage;
    reg second_stage;

    // Hold the reset inactive in scan mode so that shift reaches every flop
    wire held_reset_n = reset_n_in | scan_mode;

    always @(posedge clock or negedge held_reset_n) begin
        if (!held_reset_n) begin
            first_stage <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage <= 1'b1;
            second_stage <= first_stage;
        end
    end

    assign reset_n_out = second_stage | scan_mode;

endmodule
