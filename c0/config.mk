# ------------------------------------------------------------------
# config.mk    C0 flow settings over A0's
# ------------------------------------------------------------------

# ==================================================================
# Constraints
# ==================================================================

# B0's constraints: hold uncertainty 10 ps and data nets at 120 ps
export SDC_FILE     = constraints/rxe_b0.sdc
SDC_INCLUDES        = constraints/rxe.sdc

# ==================================================================
# Repair margins
# ==================================================================

# Hold and data-net transition are repaired to the limits themselves,
# which is A0's aim (5 ps over its 5 ps, and 25% under its 160 ps). A
# trial at 2 ps and 10% added 4,970 hold buffers and 6,412 repair
# buffers, 1.3 points of utilization; the closing ECO takes the ends
# that the sign-off's extraction still finds short.
export HOLD_MARGIN  = 0
export SLEW_MARGIN  = 0
