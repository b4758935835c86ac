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

# Reads the stepping's constraints in one mode, with propagated clocks.
# The mode variable of sign-off wins over the flow's own.
proc read_mode {mode {skip {}}} {
  global env out
  set ::clock_tree_built 1
  set env(SIGNOFF_MODE) $mode
  if {$skip eq ""} {
    read_sdc $env(HANDOFF_SDC)
    return
  }

  # Lines that start with a skipped command are left out of a copy
  set handle [open $env(HANDOFF_SDC)]
  set kept {}
  set dropped 0
  foreach line [split [read $handle] \n] {
    if {[lindex [split [string trim $line]] 0] in $skip} {
      incr dropped
      continue
    }
    lappend kept $line
  }
  close $handle
  if {$dropped == 0} {
    error "read_mode: $env(HANDOFF_SDC) has no line with [join $skip {, }]"
  }
  set copy $out/reports/[file rootname [file tail $env(HANDOFF_SDC)]]_$mode.model.sdc
  set handle [open $copy w]
  puts -nonewline $handle [join $kept \n]
  close $handle
  read_sdc $copy
}
