# ------------------------------------------------------------------
# config.mk    C0 flow settings over A0's
# ------------------------------------------------------------------

# ==================================================================
# Constraints
# ==================================================================

# Synthesis and placement keep A0's constraints, and the stages from the
# clock tree on take B0's: hold uncertainty 10 ps and data nets at
# 120 ps. With B0's constraints throughout, the placement's first repair
# buffered every data net to 120 ps before the cells had their places,
# and the setup repair after it added 6,600 buffers more than A0's; the
# crowded rows then pushed clock buffers off their nets and the skew to
# 83 ps (trial R13b).
export SDC_FILE     = constraints/rxe.sdc
ROUTE_SDC           = constraints/rxe_b0.sdc
SDC_INCLUDES        = constraints/rxe.sdc

# ==================================================================
# Repair margins
# ==================================================================

# Up to detailed placement data nets are repaired to 120 ps as in A0.
# From the clock tree on data nets are repaired to the limit itself,
# which is A0's aim (25% under its 160 ps); 10% under it added 6,412
# buffers (trial R13a). Hold repair aims just under the limit, because
# at a margin of 0 it still kept about 4.5 ps in hand at every end it
# padded, 1,470 hold buffers more (trial R13c); the ends that the
# sign-off's extraction finds short are left to the closing ECO.
PLACE_SLEW_MARGIN   = 25
export HOLD_MARGIN  = -0.5
export SLEW_MARGIN  = 0

# The repair on extracted wires after detailed routing aims at the limit
# itself: at 0.5 ps under it the flow ended with one end at -0.7 ps
ROUTED_HOLD_MARGIN  = 0

# The setup repair after the tree gives back the 7 ps that it keeps in
# hand for wires to come, since C0's routed slack came out above the
# tree's (R14: +11.5 ps after the tree, +12.6 ps routed). Global routes
# get no setup repair, because their estimate reads far later than the
# extraction (R14: -91 ps there, -18 ps on the first extraction of the
# routes), and the repair on extracted wires closes the misses that are
# real (R15: from -94.6 ps to +4.6 ps in two rounds).
export CTS_SETUP_MARGIN          = -7
export GLOBAL_ROUTE_SETUP_REPAIR = 0

# ==================================================================
# Floorplan
# ==================================================================

# Pins at A0's places, from the released pin table; placed by interface
# as in A0, 20 completion pins stood up to 5.9 um off
export PIN_TABLE    = doc/pin_order.csv
export PIN_SIZES    = M4 {0.084 0.024} M5 {0.024 0.084} M6 {0.069 0.032}
