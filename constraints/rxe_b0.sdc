# ------------------------------------------------------------------
# rxe_b0.sdc    B0 stepping constraints over the A0 set
# ------------------------------------------------------------------

source [file join [file dirname [info script]] rxe.sdc]

# ==================================================================
# Clocks
# ==================================================================

# Hold uncertainty of B0, with the 15 ps between the clk and ctl_clk
# pins added on top as in A0
set_clock_uncertainty -hold 10 [all_clocks]
set_clock_uncertainty -hold 25 -from [get_clocks clk]     -to [get_clocks ctl_clk]
set_clock_uncertainty -hold 25 -from [get_clocks ctl_clk] -to [get_clocks clk]

# ==================================================================
# Design rules
# ==================================================================

set_max_transition 120 [current_design]
