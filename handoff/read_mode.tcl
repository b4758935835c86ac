# ------------------------------------------------------------------
# read_mode.tcl    stepping constraints of one mode
# ------------------------------------------------------------------

# Reads the stepping's constraints in one mode, with propagated clocks.
# The mode variable of sign-off wins over the flow's own.
proc read_mode {mode {skip {}}} {
  global env
  set ::clock_tree_built 1
  set env(SIGNOFF_MODE) $mode

  # Skipped commands do nothing while the constraints are read. B0's SDC
  # sources A0's, so leaving lines out of a copy of the top file would miss
  # them.
  set ::read_mode_skipped 0
  foreach command $skip {
    rename ::$command ::read_mode_kept_$command
    proc ::$command {args} {incr ::read_mode_skipped}
  }
  set status [catch {read_sdc $env(HANDOFF_SDC)} message options]
  foreach command $skip {
    rename ::$command {}
    rename ::read_mode_kept_$command ::$command
  }
  if {$status} {
    return -options $options $message
  }

  if {$skip eq ""} {
    return
  }
  if {$::read_mode_skipped == 0} {
    error "read_mode: $env(HANDOFF_SDC) calls none of [join $skip {, }]"
  }
  puts "read_mode: $mode, $::read_mode_skipped calls of [join $skip {, }] left out"
}
