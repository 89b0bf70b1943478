# Scan shift mode of stx, production stepping
source [file join [file dirname [info script]] shift.sdc]

# Hold uncertainty
# Shift mode drives both clock pins from one tester edge, so paths between the clocks get no
# pin skew on top, as in the base stepping.
set_clock_uncertainty -hold 0.06 [all_clocks]

# Core nets
# The limit is set on the design, so it binds every net inside the block, port pins included.
# The wires outside the ports belong to the chip top and its own limits.
set_max_transition 1.0 [current_design]
