# 95.2 MHz grade layout settings

# Clock trees
# On the grade's placement the last inverter of u_delay64's clk0 chain landed on its
# macro and was moved to the far edge, and the 600 um wire round the macro broke the
# antenna rule at the pin.
set macro_pin_side 1

# On the grade's placement three fab_clk leaves span up to 600 um, and their balancing
# buffers gave 0.17 to 0.21 ns edges at the typical corner.
set sharpen_balance 1

# Routing repair
# A chain of o21ai_0 cells in the FFT came out of routing with a 1.09 ns edge at ss
# against the 1.0 ns limit. The design repair keeps a tenth of the limit in hand and
# runs again after timing repair.
set route_repair_options {-slew_margin 10}
set route_repair_after_timing 1
