# ------------------------------------------------------------------
# pnr_hooks.tcl    laypnr commands called by the flow's stages
# ------------------------------------------------------------------

# After libraries, design and constraints are read
# Setup repair goes on closing the ends within reach when the worst one
# stays missed; without it a single far miss at placement cut the whole
# repair short and left hundreds of other ends failing
#
# Every port keeps a buffer of its own, which sign-off asks for; repair
# took the one of rfl_valid out
proc after_load {} {
  set_effort normal
  set_opt_config -close_reachable 1 -keep_port_buffers 1
}

# Worst paths of a placed stage, by register, for programs
proc failing_paths {file} {
  report_failing_paths -format tsv -max_count 200 -file $file
}

# Bound on the skew of a new tree, which the router's tree builder
# would otherwise spend on timing
proc tree_limits {max_skew} {
  list -max_skew $max_skew
}

# Evens out a standing tree, memory clock pins included; on a routed
# design the router reroutes and extracts with the given rules
proc balance_clock_tree {max_skew max_slew {rules ""}} {
  set options [list -max_skew $max_skew -max_slew $max_slew]
  if {$rules ne ""} {
    lappend options -extract_args [list -ext_model_file $rules]
  }
  repair_clock_tree {*}$options
}

# Repair on extracted wires after detailed routing; the router routes
# and extracts again after each round and undoes rounds that lose
proc repair_routed {rules hold_margin slew_margin} {
  repair_routed_timing \
    -extract_args [list -ext_model_file $rules] \
    -hold_margin  $hold_margin \
    -design_args  [list -slew_margin $slew_margin]
}
