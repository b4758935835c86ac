# ------------------------------------------------------------------
# handoff_no_driving_cell.sdc    view constraints without driving cells
# ------------------------------------------------------------------

set_units -time ps -capacitance fF
