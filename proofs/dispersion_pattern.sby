# Dispersion pattern proof

[tasks]
proof
reach
bad

[options]
proof: mode prove
proof: depth 10
reach: mode cover
reach: depth 12
bad: mode prove
bad: depth 10

[engines]
proof: smtbmc z3
reach: smtbmc z3
bad: smtbmc z3

[script]
proof: read_slang --top dispersion_miter dispersion_miter.sv sram_macros.sv sram_256x32.v octant_fold.v octant_map.v dispersion.v dispersion_mutant.v
reach: read_slang --top dispersion_miter dispersion_miter.sv sram_macros.sv sram_256x32.v octant_fold.v octant_map.v dispersion.v dispersion_mutant.v
bad: read_slang --top dispersion_miter -D ANY_PATTERN dispersion_miter.sv sram_macros.sv sram_256x32.v octant_fold.v octant_map.v dispersion.v dispersion_mutant.v
prep -top dispersion_miter
memory_map
setundef -undriven -anyseq
setundef -zero -init

[files]
dispersion_miter.sv
sram_macros.sv
../rtl/sram_256x32.v
../rtl/octant_fold.v
../rtl/octant_map.v
../rtl/dispersion.v
../build/proofs/dispersion_pattern_mutant/dispersion_mutant.v
