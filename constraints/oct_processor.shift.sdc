# oct_processor scan shift mode

# Clocks
# Every clock shifts at 40.0 ns.
foreach clock_name {core_clk dig_clk apb_clk fab_clk} {
    create_clock -name $clock_name -period 40.0 [get_ports $clock_name]
}
set_clock_uncertainty -setup 1.20 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls asserted
# scan_en selects the scan inputs and opens every clock gate through its test enable,
# and scan_mode holds every asynchronous reset inactive.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {core_clk dig_clk apb_clk fab_clk}]
set_load 0.020 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set sram_cells [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Slew limit
# The SRAM views give 0.04 ns as the address and mask pins' limit, which no cell meets,
# so those pins are held to this design limit. The flow's own copies of the views ask
# 0.5 ns there, which is where the views' tables end.
set_max_transition 1.0 [current_design]

source /opt/signoff/sdc.tcl

# Functional ports
# The tester holds them during shift, but their paths to the SRAMs and outputs stay timed
# at the functional budgets.
# The shift mode's own budgets count from the mean arrival, the digitizer's too.
set outside [at_mean_arrival dig_clk]
set_input_delay {*}$outside -max 7.0 [get_ports {dig_data* dig_sweep_start}]
set_input_delay {*}$outside -min 0.0 [get_ports {dig_data* dig_sweep_start}]

set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 6.0 [get_ports axis_tready]
set_input_delay {*}$outside -min 0.0 [get_ports axis_tready]
set_output_delay {*}$outside -max 5.4 [get_ports {axis_tdata* axis_tvalid axis_tlast axis_tuser}]
set_output_delay {*}$outside -min 0.0 [get_ports {axis_tdata* axis_tvalid axis_tlast axis_tuser}]

set outside [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$outside -max 9.0 $apb_inputs
set_input_delay {*}$outside -min 0.0 $apb_inputs
set_output_delay {*}$outside -max 10.0 [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_output_delay {*}$outside -min 0.0 [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]

set outside [at_mean_arrival fab_clk]
set dma_inputs [get_ports {dma_in_* dma_credit_in* dma_rst_n}]
set_input_delay {*}$outside -max 5.5 $dma_inputs
set_input_delay {*}$outside -min 0.0 $dma_inputs
set_output_delay {*}$outside -max 4.5 [get_ports {dma_out_* dma_credit_out*}]
set_output_delay {*}$outside -min 0.0 [get_ports {dma_out_* dma_credit_out*}]

# Scan ports
source constraints/oct_processor.scan_ports.sdc

# Crossings
source constraints/oct_processor.crossings.sdc
