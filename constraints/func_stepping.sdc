# Functional mode of stx, production stepping
source [file join [file dirname [info script]] func.sdc]

# Hold uncertainty
set_clock_uncertainty -hold 0.06 [all_clocks]

# Paths between the clocks
# The 150 ps that the chip may put between the two clock pins stays on top of the stepping's
# hold uncertainty.
set_clock_uncertainty -hold 0.21 -from clk_core -to clk_ctrl
set_clock_uncertainty -hold 0.21 -from clk_ctrl -to clk_core

# Core nets
# The limit is set on the design, so it binds every net inside the block, port pins included.
# The wires outside the ports belong to the chip top and its own limits.
set_max_transition 1.0 [current_design]
