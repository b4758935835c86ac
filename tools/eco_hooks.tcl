# ------------------------------------------------------------------
# eco_hooks.tcl    laypnr commands called by the routed ECO
# ------------------------------------------------------------------

# Hold repair that pads only the ends under the margin; the plain repair
# also keeps slack in hand at every end it touches, which took 2,947
# buffers for 27 short ends on C0
proc repair_hold_missed {margin buffer_percent} {
  repair_timing -hold -hold_margin $margin -hold_missed_only -max_buffer_percent $buffer_percent \
    -skip_cell_moves -skip_placing_again
}

