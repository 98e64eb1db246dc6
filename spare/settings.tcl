# Spare-cell layout settings

# Pass-through beside its pins
# Data stage one and credit stage two within 150 um of the west die edge, data stage
# two and credit stage one within 150 um of the east die edge.
set passthrough_edge_distance 150.0

# Route of the clear
# dma_rst_n reaches the east group about 3.1 mm from its pin. buf_12 repeaters at
# about 600 um drive the wire in even segments.
set clear_repeater_pitch 600.0

# Scan order of the pass-through
# The fab_clk chain walks the east group, crosses once and walks the west group. Turned
# in 40 um bands across both groups, it crossed the die at every band, and each of the
# crossings from the east group hung about 3.3 mm of wire on a data output that switches
# with the DMA traffic in both power windows.
set scan_crossing_clocks {fab_clk}

# Spare cells
# About 65 modules on a grid of about 250 um over the rows outside the macros.
set spare_pitch 250.0

# Decap cells in every gap that takes one, before detailed routing
set decap_cells {decap_12 decap_8 decap_6 decap_4 decap_3}

# Clock gates
# Each gate aims at the window's low end on global routes. The magnitude region's gate
# stands as two copies, like the FFT region's four: with the spare flops among its
# sinks its tree reached from x 1,908 to 3,137 um, stood 2.16 ns below its gate and
# put the latest core_clk pin at 3.509 ns at ss. Two copies, each at the centre of
# its share of the pins, brought the latest pin to 3.27 ns on global routes.
# The resampler region's 1,215 pins, its spare flops and the dispersion's among them,
# reach from y 22 to 2,024 um, while its gate stands on the trunk at y 636 um. On the
# placement of release 1.7 its tree went up to y 1,515 um and back, stood 2.2 ns below
# the gate, and every group balanced to it put the latest pin at 3.573 ns at ss. It
# stands as two copies as well.
set gate_aim {1.255 1.295}
set gate_copies {fft 4 magnitude 2 resampler 2}

# Clock trees, as the grade found them on a new placement
# An SRAM clock pin's last inverter moves to the pin's own edge of its macro, and
# slow balancing buffers of dig_clk and fab_clk become clkbuf_16, since the fab_clk
# leaves of the two groups lie about 3.1 mm apart.
set macro_pin_side 1
set sharpen_balance 1

# Routing repair
# The design repair keeps a tenth of the slew limit in hand and runs again after
# timing repair.
set route_repair_options {-slew_margin 10}
set route_repair_after_timing 1
