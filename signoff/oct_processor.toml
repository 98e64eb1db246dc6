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

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched by location in the layout flow"

[power]
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"
