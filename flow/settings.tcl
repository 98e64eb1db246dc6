# oct_processor layout settings

# Design and kit
set design oct_processor
set build_dir $::env(BUILD_DIR)
set results_dir $build_dir/results
set reports_dir $build_dir/reports
file mkdir $results_dir $reports_dir
set kit_dir $::env(PDK_ROOT)/sky130A/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $kit_dir/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
# The kit's cell LEF gives the diode a gate area as well as its diffusion, which the
# antenna check adds to every protected net and so passes nets that the sign-off's
# abstract, without it, fails. The run-time copy drops the diode's gate area.
set cell_lef $build_dir/lib/sky130_fd_sc_hd.lef
set sram_lefs [list \
    $kit_dir/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
    $kit_dir/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef]
set slow_lib $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_libs [lsort [glob $build_dir/lib/*.lib]]
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/oct_processor.func.sdc"}]
set site unithd
set dont_use {*probe_p_8 *probec_p_8 *lpflow*}

# Floorplan
# The core is frozen at the outline that the synthesized netlist gave at 46% and
# 1.6:1 (7,006 sites by 741 rows). Macro places are given for a reference core of
# 3190 x 1995 um and are scaled to it.
set utilization 0.46
set aspect_ratio 1.6
set frozen_core {7006 741}
set core_margin 10.0
set macro_edge_clearance 40.0
set macro_channel 60.0
set macro_halo 6.0
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set plan_core {3190.0 1995.0}
set macro_plan {
    u_resampler/u_resample_table   north  60.0 R0
    u_dispersion/u_dispersion_table north 843.0 R0
    u_fft/*u_delay256              north  1623.0 R0
    u_magnitude/u_accumulator0     north  2447.0 R0
    u_fft/*u_delay64               island 1400.0 R0
    u_fft/u_twiddle                island 1980.0 R0
    u_resampler/u_background       south  60.0 MX
    u_fft/*u_delay512              south  843.0 MX
    u_fft/*u_delay128              south  1826.0 MX
    u_magnitude/u_accumulator1     south  2447.0 MX
}
set island_y 1000.0
set apb_pin_span {1323.0 1623.0}
set root_channel {1526.0 1826.0}
set sram_grid_step 6.9
set sram_grid_offset 0.8

# Pins
set west_pins {dig_clk dig_rst_n dig_sweep_start dig_data* fab_clk dma_rst_n dma_in_* dma_credit_out*}
set east_pins {axis_* dma_out_* dma_credit_in*}
set north_pins {apb_clk apb_rst_n apb_*}
set south_pins {core_rst_n scan_en scan_mode scan_in* scan_out*}
set side_pin_layer met3
set top_pin_layer met2

# Power grid
set rail_width 0.48
set met4_strap_width 1.6
set met4_strap_pitch 100.0
set met5_strap_width 3.2
set met5_strap_pitch 120.0

# Scan
set scan_chains {core_clk 13 dig_clk 1 apb_clk 1 fab_clk 1}
set scan_enable_fanout 32
set scan_buffer sky130_fd_sc_hd__buf_8

# Clocks whose single chain joins two groups at opposite die edges
# The chain of such a clock walks one group, crosses the die once and walks the other,
# in place of turning across the die at every band. Empty, every chain turns in bands.
set scan_crossing_clocks {}

# Placement
# Tie cells and and2_0 bring a notched NPC shape to their side edges, which breaks
# npc.2 against some neighbours (o21ai, a21boi, buf_1 and others) when they abut. They
# keep one site free on either side at every legalization.
set place_density 0.60
set padded_masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}
set min_routing_layer met1
set max_routing_layer met4

# Routing estimate
set route_adjustment 0.3

# Clock trees
# An SRAM clock pin's last inverter that lands on its own macro moves to the macro's
# nearest edge when this is 0, and to the pin's edge when it is 1.
set macro_pin_side 0

# Balancing buffers of dig_clk and fab_clk whose edge passes 0.24 ns at the slow corner
# become clkbuf_16 when this is 1.
set sharpen_balance 0

# Routing repair
# Extra options of the design repair on global routes, and whether it runs once more
# after timing repair.
set route_repair_options {}
set route_repair_after_timing 0

# Pass-through placement
# Each pass-through group is fixed beside its pins within this distance of its die
# edge when it is above 0; at 0 the placer places the groups.
set passthrough_edge_distance 0.0

# Route of dma_rst_n to the east pass-through group
# A chain of these repeaters at this pitch carries the clear east when the pitch is
# above 0; at 0 the clear is left to the repair.
set clear_repeater_cell sky130_fd_sc_hd__buf_12
set clear_repeater_pitch 0.0

# Spare cells
# Spare modules stand on a grid of this pitch when it is above 0, each with these
# cells and a tie cell, and more are added until every core_clk register lies within
# the reach of a module, in Manhattan distance.
set spare_pitch 0.0
set spare_reach 250.0
set spare_module {inv_2 inv_2 nand2_2 nor2_2 a21oi_2 mux2_2 xor2_2 buf_4 sdfrtp_1}
set spare_tie sky130_fd_sc_hd__conb_1

# Decap cells
# These fill every gap that takes one before detailed routing; none when empty.
set decap_cells {}

# Clock gate aim
# The trunk stage delays each regional gate until its clock pin lands in this band at
# the slow corner, on global routes.
set gate_aim {1.205 1.245}

# Regional gates that stand as several copies, each at the centre of its share of the
# region's clock pins, and the number of copies
set gate_copies {fft 4}

# Settings of another build
# A speed grade names a file of its own settings, read after these.
if {[info exists ::env(FLOW_OVERRIDES)] && $::env(FLOW_OVERRIDES) ne ""} {
    source $::env(FLOW_OVERRIDES)
}

# Load a saved stage
proc load_stage {database} {
    global tech_lef cell_lef sram_lefs slow_lib sram_libs func_sdc platform_dir dont_use
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $sram_lefs {
        read_lef $lef
    }
    read_liberty $slow_lib
    foreach lib $sram_libs {
        read_liberty $lib
    }
    read_db $database
    with_output_to_variable ::sdc_messages {
        read_sdc $func_sdc
    }
    puts $::sdc_messages
    source $platform_dir/setRC.tcl
    set_dont_use $dont_use
}
