# ------------------------------------------------------------------
# load.tcl    routed stepping with the libraries of its corners
# ------------------------------------------------------------------

set source $env(HANDOFF_SOURCE)
set out    $env(HANDOFF_OUT)
set design $env(DESIGN)
file mkdir $out/reports

set_thread_count $env(THREADS)

# ==================================================================
# Libraries and design
# ==================================================================

define_corners {*}$corners

read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
foreach corner $corners {
  foreach lib $env(LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}

read_db $source/6_final.odb

# ==================================================================
# Constraints
# ==================================================================

source handoff/read_mode.tcl
