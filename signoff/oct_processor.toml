include = "signoff/oct_processor.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/oct_processor/results/1_synth.v"
def = "build/oct_processor/results/6_final.def"
gds = "build/oct_processor/results/6_final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/oct_processor/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/oct_processor/lib/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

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
to = ["u_capture.u_write_reset.first_stage", "u_capture.u_write_reset.second_stage"]
modes = ["func"]
reason = "the digitizer reset clears the capture's write side through a reset synchronizer in dig_clk; core_clk sees it only as a synchronized level"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset.first_stage", "u_apb_reset.second_stage"]
modes = ["func"]
reason = "the APB reset clears the bridge's apb_clk side through a reset synchronizer in apb_clk; core_clk sees it only as a synchronized level"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.first_stage", "u_core_reset.second_stage", "u_capture.u_read_reset.first_stage", "u_capture.u_read_reset.second_stage", "u_apb.u_core_crossing_reset.first_stage", "u_apb.u_core_crossing_reset.second_stage"]
modes = ["func"]
reason = "the core reset clears core_clk registers alone, through reset synchronizers in core_clk; dig_clk and apb_clk see it only as a synchronized level"

[[crossing]]
scheme = "synchroniser"
from = ["dig_rst_n"]
to = ["u_capture.u_read_controls_sync.first_stage"]
modes = ["func"]
reason = "core_clk takes the digitizer reset itself as a level through a two-flop synchronizer, which holds the capture's read side and lets it take over the write pointer"

[[crossing]]
scheme = "reset"
from = ["u_apb.u_core_crossing_reset.second_stage", "u_apb_reset.second_stage", "u_capture.u_read_reset.second_stage"]
to = ["u_apb.u_core_ready_sync.first_stage", "u_apb.u_apb_ready_sync.first_stage", "u_capture.u_write_controls_sync.first_stage"]
modes = ["func"]
reason = "each side's reset synchronizer output reaches the other clock only as a level through a two-flop synchronizer, which holds that side's logic and lets it take over the crossing's pointers"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.acknowledge_toggle", "u_apb.request_toggle", "u_apb.u_posted_fifo.read_gray", "u_apb.u_posted_fifo.write_gray", "u_capture.read_gray", "u_capture.write_gray", "u_capture.loss_toggle", "u_capture.loss_waiting", "u_capture.lost_gray", "u_capture.drop_gray", "u_control.capture_arm", "u_control.irq_level"]
reason = "Gray-coded FIFO pointers and loss counts, request, acknowledge and loss toggles and level controls, each bit through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_address", "u_apb.held_write", "u_apb.held_write_data", "u_apb.u_posted_fifo.entry", "u_capture.storage", "u_control.response_error", "u_control.transfer_data"]
reason = "FIFO words and held request and response words, read only after the pointer or toggle that announces them has passed its synchronizer"

[[crossing]]
scheme = "static"
from = ["u_control.capture_span"]
reason = "CAPTURE_SPAN is written only while acquisition is stopped, and a core reset, which also sets it, holds the capture's write side from the cycle in which dig_clk sees it"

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
