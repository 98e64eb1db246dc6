# Line-cut count patch constraints

# Clocks
# The patch registers sit on the core_clk trees, whose leaves arrive about 3.3 ns
# after the port at ss. Synthesis sees ideal clocks, so the budgets below count from
# the leaves.
create_clock -name core_clk -period 12.0 [get_ports core_clk]
create_clock -name resampler_clock -period 12.0 [get_ports resampler_clock]
set_clock_uncertainty 0.6 [all_clocks]

# Inputs from the released logic
# The next states of the resampler and of the read data arrive late in the cycle,
# so the patch gets what is left of them. Register outputs arrive after about 1 ns
# of clock to output and wire.
set register_inputs [delete_from_list [all_inputs] [get_ports {core_clk resampler_clock core_reset_n resampler_reset_n start_now line_cut_next transfer_data_next* response_error_next irq_level_next}]]
set_input_delay 1.5 -clock core_clk $register_inputs
set_input_delay 7.0 -clock core_clk [get_ports {start_now line_cut_next}]
set_input_delay 8.0 -clock core_clk [get_ports {transfer_data_next* response_error_next irq_level_next}]

# Outputs to register D pins
# The D pins need their setup time and a wire.
set_output_delay 1.5 -clock core_clk [all_outputs]
set_load 0.02 [all_outputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
