# Read queue pop proof

[tasks]
proof
reach
bad

[options]
proof: mode prove
reach: mode cover
reach: depth 10
bad: mode prove

[engines]
proof: abc pdr
reach: smtbmc z3
bad: abc pdr

[script]
proof: read_slang --top read_queue_miter read_queue_miter.sv fft_read_queue.v fft_read_queue_mutant.v
reach: read_slang --top read_queue_miter read_queue_miter.sv fft_read_queue.v fft_read_queue_mutant.v
bad: read_slang --top read_queue_miter -D EARLY_STEP read_queue_miter.sv fft_read_queue.v fft_read_queue_mutant.v
prep -top read_queue_miter
memory_map
setundef -zero -init

[files]
read_queue_miter.sv
../rtl/fft_read_queue.v
../build/proofs/read_queue_pop_mutant/fft_read_queue_mutant.v
