// Shared stand-ins for the mutant copy

// The mutant copy of the magnitude stage uses these in place of its log pipeline, drain and
// accumulator memories. Each passes on the outputs of the original copy's own unit, and the
// miter proves that both copies drive the unit's inputs alike in every cycle.

module magnitude_log_shared (
    input                clock,
    input  signed [15:0] real_part,
    input  signed [15:0] imaginary_part,
    output        [15:0] log_value,
    output        [15:0] intensity_value
);

    assign log_value = magnitude_miter.original.u_log.log_value;
    assign intensity_value = magnitude_miter.original.u_log.intensity_value;

endmodule

module magnitude_drain_shared (
    input         clock,
    input         reset_n,
    input         clock_enable,
    input         start,
    input  [16:0] start_scale,
    output        read_issue,
    output [7:0]  read_index,
    input  [23:0] even_sum,
    input  [23:0] odd_sum,
    output        active,
    output        done,
    output [31:0] axis_tdata,
    output        axis_tvalid,
    output        axis_tlast,
    output        axis_tuser,
    input         axis_tready
);

    assign read_issue = magnitude_miter.original.u_drain.read_issue;
    assign read_index = magnitude_miter.original.u_drain.read_index;
    assign active = magnitude_miter.original.u_drain.active;
    assign done = magnitude_miter.original.u_drain.done;
    assign axis_tdata = magnitude_miter.original.u_drain.axis_tdata;
    assign axis_tvalid = magnitude_miter.original.u_drain.axis_tvalid;
    assign axis_tlast = magnitude_miter.original.u_drain.axis_tlast;
    assign axis_tuser = magnitude_miter.original.u_drain.axis_tuser;

endmodule

module sram_512x32_shared #(
    parameter BANK = 0
) (
    input         clock,
    input         port0_select_n,
    input         port0_write_n,
    input  [3:0]  port0_mask,
    input  [8:0]  port0_address,
    input  [31:0] port0_write_data,
    output [31:0] port0_read_data,
    input         port1_select_n,
    input  [8:0]  port1_address,
    output [31:0] port1_read_data
);

    assign port0_read_data = BANK ? magnitude_miter.original.u_accumulator1.port0_read_data
                                  : magnitude_miter.original.u_accumulator0.port0_read_data;
    assign port1_read_data = BANK ? magnitude_miter.original.u_accumulator1.port1_read_data
                                  : magnitude_miter.original.u_accumulator0.port1_read_data;

endmodule
