# Magnitude line pattern proof

[tasks]
proof
reach
bad

[options]
proof: mode prove
proof: depth 8
reach: mode cover
reach: depth 12
bad: mode bmc
bad: depth 14

[engines]
proof: smtbmc z3
bad: smtbmc z3
reach: smtbmc z3

[script]
proof: read_slang --top magnitude_miter -D TAG_HOLDS -D PATTERN_WHEN_VALID magnitude_miter.sv shared_units.sv sram_macros.sv sram_512x32.v magnitude_log.v magnitude_drain.v magnitude_output_buffer.v magnitude.v magnitude_mutant.v
reach: read_slang --top magnitude_miter -D TAG_HOLDS -D PATTERN_WHEN_VALID magnitude_miter.sv shared_units.sv sram_macros.sv sram_512x32.v magnitude_log.v magnitude_drain.v magnitude_output_buffer.v magnitude.v magnitude_mutant.v
bad: read_slang --top magnitude_miter -D PATTERN_WHEN_VALID magnitude_miter.sv shared_units.sv sram_macros.sv sram_512x32.v magnitude_log.v magnitude_drain.v magnitude_output_buffer.v magnitude.v magnitude_mutant.v
prep -top magnitude_miter
memory_map
setundef -undriven -anyseq
setundef -zero -init

[files]
magnitude_miter.sv
shared_units.sv
sram_macros.sv
../rtl/sram_512x32.v
../rtl/magnitude_log.v
../rtl/magnitude_drain.v
../rtl/magnitude_output_buffer.v
../rtl/magnitude.v
../build/proofs/magnitude_pattern_mutant/magnitude_mutant.v
