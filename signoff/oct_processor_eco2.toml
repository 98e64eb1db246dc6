include = "signoff/oct_processor_eco2.limits.toml"
design = "eco2/design.json"
patience = 4

# The metal-only ECO is proved against the resynthesized RTL with both patches.
[files]
synth = "build/oct_processor_eco2/synthesis/results/1_synth.v"
def = "build/oct_processor_eco2/results/6_final.def"
gds = "build/oct_processor_eco2/results/6_final.gds"

# The ECO rewires spare cells of release 1.4's routed layout in metal only.
[frozen]
start = "build/oct_processor_spare/results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]

# ECO goals, from the estimate made on the patch before the first run: 19 gate and
# flop output nets, 19 existing nets that gain or lose a pin, the 10 tie nets of the
# five spare modules, and up to 32 held nets released for pin access
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 80

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/oct_processor_spare/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/oct_processor_spare/lib/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.4]
output_ns = [0.0, 4.5]

[[timing.macro_pin]]
name = ["*/u_macro/addr0*", "*/u_macro/addr1*", "*/u_macro/wmask0*"]
reason = "the SRAM views set 0.04 ns on the address and mask pins, which no cell meets; the SDC's 1.0 ns design limit holds them, and the flow aims at 0.5 ns there"

[[mode]]
name = "func"
sdc = ["constraints/oct_processor.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/oct_processor.shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["dig_rst_n"]
to = ["u_capture.u_read_reset.first_stage", "u_capture.u_read_reset.second_stage", "u_capture.u_write_reset.first_stage", "u_capture.u_write_reset.second_stage"]
modes = ["func"]
reason = "the digitizer reset clears both sides of the capture FIFO through a reset synchronizer in each clock"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb.u_apb_crossing_reset.first_stage", "u_apb.u_apb_crossing_reset.second_stage", "u_apb.u_core_crossing_reset.first_stage", "u_apb.u_core_crossing_reset.second_stage", "u_apb_reset.first_stage", "u_apb_reset.second_stage"]
modes = ["func"]
reason = "the APB reset clears the bridge's state machine and both sides of its crossing through a reset synchronizer in each clock"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "u_capture.u_read_reset.second_stage"]
modes = ["func"]
reason = "the core reset reaches the core, the capture write side and the bridge only through reset synchronizers, and the capture read side's reset state reaches the write side through one"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.acknowledge_toggle", "u_apb.request_toggle", "u_apb.u_posted_fifo.read_gray", "u_apb.u_posted_fifo.write_gray", "u_capture.read_gray", "u_capture.write_gray", "u_control.capture_arm", "u_control.irq_level"]
reason = "Gray-coded FIFO pointers, request and acknowledge toggles and level controls, each bit through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_address", "u_apb.held_write", "u_apb.held_write_data", "u_apb.u_posted_fifo.entry", "u_capture.storage", "u_control.response_error", "u_control.transfer_data"]
reason = "FIFO words and held request and response words, read only after the pointer or toggle that announces them has passed its synchronizer"

[[crossing]]
scheme = "static"
from = ["u_control.capture_span"]
reason = "CAPTURE_SPAN is written only while acquisition is stopped, so it is constant whenever dig_clk reads it"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every access is a 32-bit word, so the two byte-address bits carry no information"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the bridge completes a transfer from PSEL and its own state, so that an access phase under way when its state machine leaves reset still completes"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched by location in the layout flow"

[power]
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"
# Feed each full-length met5 strap at its two ends, 1 um inside the west and east
# die edges, where the chip's grid joins it. The pins run the whole strap, which
# would otherwise feed every point of it.
sources.VPWR = [
    ["met5", 1.12, 130.88], ["met5", 3241.88, 130.88], ["met5", 1.12, 250.88], ["met5", 3241.88, 250.88],
    ["met5", 1.12, 370.88], ["met5", 3241.88, 370.88], ["met5", 1.12, 490.88], ["met5", 3241.88, 490.88],
    ["met5", 1.12, 610.88], ["met5", 3241.88, 610.88], ["met5", 1.12, 730.88], ["met5", 3241.88, 730.88],
    ["met5", 1.12, 850.88], ["met5", 3241.88, 850.88], ["met5", 1.12, 970.88], ["met5", 3241.88, 970.88],
    ["met5", 1.12, 1090.88], ["met5", 3241.88, 1090.88], ["met5", 1.12, 1210.88], ["met5", 3241.88, 1210.88],
    ["met5", 1.12, 1330.88], ["met5", 3241.88, 1330.88], ["met5", 1.12, 1450.88], ["met5", 3241.88, 1450.88],
    ["met5", 1.12, 1570.88], ["met5", 3241.88, 1570.88], ["met5", 1.12, 1690.88], ["met5", 3241.88, 1690.88],
    ["met5", 1.12, 1810.88], ["met5", 3241.88, 1810.88], ["met5", 1.12, 1930.88], ["met5", 3241.88, 1930.88],
]
sources.VGND = [
    ["met5", 1.12, 70.88], ["met5", 3241.88, 70.88], ["met5", 1.12, 190.88], ["met5", 3241.88, 190.88],
    ["met5", 1.12, 310.88], ["met5", 3241.88, 310.88], ["met5", 1.12, 430.88], ["met5", 3241.88, 430.88],
    ["met5", 1.12, 550.88], ["met5", 3241.88, 550.88], ["met5", 1.12, 670.88], ["met5", 3241.88, 670.88],
    ["met5", 1.12, 790.88], ["met5", 3241.88, 790.88], ["met5", 1.12, 910.88], ["met5", 3241.88, 910.88],
    ["met5", 1.12, 1030.88], ["met5", 3241.88, 1030.88], ["met5", 1.12, 1150.88], ["met5", 3241.88, 1150.88],
    ["met5", 1.12, 1270.88], ["met5", 3241.88, 1270.88], ["met5", 1.12, 1390.88], ["met5", 3241.88, 1390.88],
    ["met5", 1.12, 1510.88], ["met5", 3241.88, 1510.88], ["met5", 1.12, 1630.88], ["met5", 3241.88, 1630.88],
    ["met5", 1.12, 1750.88], ["met5", 3241.88, 1750.88], ["met5", 1.12, 1870.88], ["met5", 3241.88, 1870.88],
    ["met5", 1.12, 1990.88], ["met5", 3241.88, 1990.88],
]
