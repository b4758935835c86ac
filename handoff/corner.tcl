# ------------------------------------------------------------------
# corner.tcl    parasitics and timing model at one corner
# ------------------------------------------------------------------

set corner  $env(HANDOFF_CORNER)
set corners [list $corner]
source handoff/load.tcl

# ==================================================================
# Extraction
# ==================================================================

# The kit's rules hold one model, which every corner takes
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $env(KIT)/rcx_patterns.rules
write_spef $out/${design}_$corner.spef
read_spef -corner $corner $out/${design}_$corner.spef

# ==================================================================
# Timing model
# ==================================================================

# The model is taken in func mode. The top gives each input its own
# driver, so the tile's driving cells stay out of the input arcs.
read_mode func {set_driving_cell}
write_timing_model -corner $corner -library_name ${design}_$env(HANDOFF_STEP)_$corner \
  -cell_name $design $out/${design}_$corner.lib
