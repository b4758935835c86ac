# ------------------------------------------------------------------
# misses.tcl    hold and transition misses by class
# ------------------------------------------------------------------

# Class of a hold end: an input port, a scan path, a memory pin, or a
# path between registers
proc hold_class {end} {
  set from [sta::get_property $end startpoint]
  set to   [sta::get_property $end endpoint]
  set from_name [get_full_name $from]
  set to_name   [get_full_name $to]
  if {[string match */SI $to_name] || [string match scan_in* $from_name]} {
    return scan
  }
  if {[$from is_top_level_port]} {
    return input
  }
  set pin [[ord::get_db_block] findITerm $to_name]
  if {$pin ne "NULL" && [[[$pin getInst] getMaster] isBlock]} {
    return memory
  }
  return register
}

# Hold ends under a slack at the fast corner, by class
proc hold_misses {corner below} {
  set counts [dict create input 0 scan 0 memory 0 register 0]
  set ends [sta::find_timing_paths -path_delay min -corner [sta::find_corner $corner] \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max [expr {$below - 1e-3}]]
  foreach end $ends {
    dict incr counts [hold_class $end]
  }
  return $counts
}

# Pins over their transition limit, on the scan enable tree or on
# other data nets
proc slew_misses {file} {
  report_check_types -max_slew -violators > $file
  set counts [dict create scan_enable 0 data 0]
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} continue
    if {[string match */SE $pin] || [string match scan_enable* $pin]} {
      dict incr counts scan_enable
    } else {
      dict incr counts data
    }
  }
  close $handle
  return $counts
}

proc write_misses {out tag title margin} {
  global build
  puts $out $title
  puts $out [format "  %-8s %-8s %12s %14s" corner check "worst (ps)" "total (ps)"]
  foreach corner $::env(CORNERS) {
    foreach {check side} {setup max hold min} {
      puts $out [format "  %-8s %-8s %12.1f %14.1f" $corner $check \
        [worst_slack -corner $corner -$side] [total_negative_slack -corner $corner -$side]]
    }
  }
  set fast [lindex $::env(CORNERS) end]
  puts $out [format "  %-34s %s" "hold ends under 0 ps ($fast)" [hold_misses $fast 0.0]]
  puts $out [format "  %-34s %s" "hold ends under $margin ps ($fast)" [hold_misses $fast $margin]]
  set slews [slew_misses $build/reports/${::eco_name}_slew_$tag.txt]
  puts $out [format "  %-34s %s" "pins over the transition limit" $slews]
  puts $out ""
  flush $out
}
