# 95.2 MHz grade layout settings

# Clock trees
# On the grade's placement the last inverter of u_delay64's clk0 chain landed on its
# macro and was moved to the far edge, and the 600 um wire round the macro broke the
# antenna rule at the pin.
set macro_pin_side 1

# On the grade's placement three fab_clk leaves span up to 600 um, and their balancing
# buffers gave 0.17 to 0.21 ns edges at the typical corner.
set sharpen_balance 1
