# oct_processor clock crossings

# Every crossing is bounded by the shorter period of its two clocks (12.0 ns) with latency
# ignored, and its hold check is dropped. The bound keeps Gray-coded pointers within one
# code of each other in flight and lets held words settle before their qualifier is seen.
set crossing_bound 12.0

# Capture FIFO write pointer
# Gray code, so at most one bit changes between dig_clk and core_clk samples.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_capture/write_gray*] -to [get_cells u_capture/u_write_pointer_sync/first_stage*]
set_false_path -hold -from [get_cells u_capture/write_gray*] -to [get_cells u_capture/u_write_pointer_sync/first_stage*]

# Capture FIFO read pointer
# Gray code back into dig_clk for the full flag.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_capture/read_gray*] -to [get_cells u_capture/u_read_pointer_sync/first_stage*]
set_false_path -hold -from [get_cells u_capture/read_gray*] -to [get_cells u_capture/u_read_pointer_sync/first_stage*]

# Capture arm and read-side reset
# Levels from core_clk, each through its own two-flop synchronizer in dig_clk.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells u_capture/u_write_controls_sync/first_stage*]
set_false_path -hold -from [get_clocks core_clk] -to [get_cells u_capture/u_write_controls_sync/first_stage*]

# Capture FIFO words
# A word is written one dig_clk cycle before its pointer moves and is read only after the
# pointer has passed the synchronizer, so the word is stable when core_clk uses it.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_capture/storage*] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells u_capture/storage*] -to [get_clocks core_clk]

# Capture span
# Written only while acquisition is stopped, so it is static whenever dig_clk reads it.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_control/capture_span*] -to [get_clocks dig_clk]
set_false_path -hold -from [get_cells u_control/capture_span*] -to [get_clocks dig_clk]

# Posted write FIFO pointers
# Gray code in both directions between apb_clk and core_clk.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_apb/u_posted_fifo/write_gray*] -to [get_cells u_apb/u_posted_fifo/u_write_pointer_sync/first_stage*]
set_false_path -hold -from [get_cells u_apb/u_posted_fifo/write_gray*] -to [get_cells u_apb/u_posted_fifo/u_write_pointer_sync/first_stage*]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_apb/u_posted_fifo/read_gray*] -to [get_cells u_apb/u_posted_fifo/u_read_pointer_sync/first_stage*]
set_false_path -hold -from [get_cells u_apb/u_posted_fifo/read_gray*] -to [get_cells u_apb/u_posted_fifo/u_read_pointer_sync/first_stage*]

# Posted write FIFO entries
# An entry is read in core_clk only after its write pointer has been synchronized.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_apb/u_posted_fifo/entry*] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells u_apb/u_posted_fifo/entry*] -to [get_clocks core_clk]

# Request toggle and held request
# The held address and data are loaded before the toggle flips and stay until the answer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_apb/request_toggle*] -to [get_cells u_apb/u_request_sync/first_stage*]
set_false_path -hold -from [get_cells u_apb/request_toggle*] -to [get_cells u_apb/u_request_sync/first_stage*]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_apb/held_*] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells u_apb/held_*] -to [get_clocks core_clk]

# Acknowledge toggle and response
# The response is held in core_clk from before the acknowledge flips until the next request.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_apb/acknowledge_toggle*] -to [get_cells u_apb/u_acknowledge_sync/first_stage*]
set_false_path -hold -from [get_cells u_apb/acknowledge_toggle*] -to [get_cells u_apb/u_acknowledge_sync/first_stage*]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells {u_apb/apb_prdata* u_apb/apb_pslverr*}]
set_false_path -hold -from [get_clocks core_clk] -to [get_cells {u_apb/apb_prdata* u_apb/apb_pslverr*}]

# Interrupt level
# A level from a core_clk register, taken by a two-flop synchronizer in apb_clk.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells u_apb/u_irq_sync/first_stage*]
set_false_path -hold -from [get_clocks core_clk] -to [get_cells u_apb/u_irq_sync/first_stage*]

# Loss toggle
# Flips once for a capture that loses a word, taken by a two-flop synchronizer in core_clk.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_capture/loss_toggle*] -to [get_cells u_capture/u_loss_sync/first_stage*]
set_false_path -hold -from [get_cells u_capture/loss_toggle*] -to [get_cells u_capture/u_loss_sync/first_stage*]

# Untold loss
# A level from a dig_clk register, high while a loss waits for its capture's start word to
# be taken, taken by a two-flop synchronizer in core_clk.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_capture/loss_waiting*] -to [get_cells u_capture/u_loss_waiting_sync/first_stage*]
set_false_path -hold -from [get_cells u_capture/loss_waiting*] -to [get_cells u_capture/u_loss_waiting_sync/first_stage*]

# Loss records
# The counts of lost start words and of captures that lost a word, in Gray code from dig_clk
# registers, taken by two-flop synchronizers in core_clk.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {u_capture/lost_gray* u_capture/drop_gray*}] -to [get_cells u_capture/u_record_sync/first_stage*]
set_false_path -hold -from [get_cells {u_capture/lost_gray* u_capture/drop_gray*}] -to [get_cells u_capture/u_record_sync/first_stage*]

# Reset levels
# Each side of the APB bridge takes the other side's reset synchronizer output through a
# two-flop synchronizer of its own.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells u_apb/u_core_ready_sync/first_stage*]
set_false_path -hold -from [get_clocks core_clk] -to [get_cells u_apb/u_core_ready_sync/first_stage*]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks apb_clk] -to [get_cells u_apb/u_apb_ready_sync/first_stage*]
set_false_path -hold -from [get_clocks apb_clk] -to [get_cells u_apb/u_apb_ready_sync/first_stage*]

# Asynchronous resets
# Each raw reset asserts at once in its own clock's logic and is released through the reset
# synchronizers there, and core_clk takes dig_rst_n as a level, so only the delays to them
# are bounded.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {core_rst_n dig_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n dig_rst_n apb_rst_n}]
