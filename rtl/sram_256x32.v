// SRAM 256 x 32 wrapper

module sram_256x32 (
    input         clock,
    input         port0_select_n,
    input         port0_write_n,
    input  [3:0]  port0_mask,
    input  [7:0]  port0_address,
    input  [31:0] port0_write_data,
    output [31:0] port0_read_data,
    input         port1_select_n,
    input  [7:0]  port1_address,
    output [31:0] port1_read_data
);

    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (clock),
        .csb0   (port0_select_n),
        .web0   (port0_write_n),
        .wmask0 (port0_mask),
        .addr0  (port0_address),
        .din0   (port0_write_data),
        .dout0  (port0_read_data),
        .clk1   (clock),
        .csb1   (port1_select_n),
        .addr1  (port1_address),
        .dout1  (port1_read_data)
    );

endmodule
