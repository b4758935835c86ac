# ------------------------------------------------------------------
# read_mode_bad.tcl    driving-cell skip on an SDC without one
# ------------------------------------------------------------------

# Timing views are written with the driving cells left out. An SDC that
# has none must stop the view, since a renamed or moved command would
# otherwise be kept in every arc without a word.
source handoff/read_mode.tcl
read_mode func {set_driving_cell}
puts "read_mode_bad: $env(HANDOFF_SDC) was read without an error"
