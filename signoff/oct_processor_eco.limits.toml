# Shuffleboard-OCT spectral processor, ECO builds: limits of the specification
kind = "block"
kit = "sky130hd"
cells = 78000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 12.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = ["dig_clk"]
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.48]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.20]

# The digitizer's data arrive with dig_clk, so its budget counts from dig_clk at the pin.
[[timing.port]]
name = ["dig_*"]
modes = ["func"]
input_ns = [0.0, 7.0]
against = "pin"

[[timing.port]]
name = ["axis_tready"]
modes = ["func"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = ["axis_*"]
modes = ["func"]
output_ns = [0.0, 5.4]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["dma_*"]
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["core_clk", "dig_clk", "apb_clk", "fab_clk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[goal]]
figure = "bench_aline_khz"
min = 81.0

[[goal]]
figure = "die_area_um2"
min = 6600000
max = 6601500
