# ------------------------------------------------------------------
# cts.tcl    clock trees, then timing repair on them
# ------------------------------------------------------------------

set ::clock_tree_built 0
set stage_input $env(BUILD)/3_2_detail_place.odb
source flow/load_corners.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==================================================================
# Memory clock pins
# ==================================================================

# Memories are clocked from the register tree, not from a tree of their
# own, so their clock pins come off the net while the tree is built
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  lappend macro_clocks [list $pin [$net getName]]
  $pin disconnect
}

# ==================================================================
# Clock trees
# ==================================================================

estimate_parasitics -placement

set tree_options {}
if {[info commands tree_limits] ne ""} {
  set tree_options [tree_limits $env(CTS_MAX_SKEW)]
}

# Clock nets get their rule all at once after the tree, so the builder
# gives none of its own
clock_tree_synthesis \
  -buf_list                     $env(CTS_BUFFERS) \
  -root_buf                     $env(CTS_ROOT_BUFFER) \
  -sink_clustering_size         $env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $env(CTS_CLUSTER_DIAMETER) \
  -apply_ndr                    none \
  {*}$tree_options

# ==================================================================
# Memory clock pins on the leaves
# ==================================================================

proc is_tree_buffer {inst} {
  global env
  expr {[[$inst getMaster] getName] in [concat $env(CTS_BUFFERS) $env(CTS_ROOT_BUFFER)]}
}

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
  return NULL
}

# Leaf nets below a clock net: nets of the tree that drive registers.
# Nets that drive only clock gates are left out, because the builder
# feeds a gate well ahead of the registers behind it.
proc leaf_nets {root} {
  global env
  set leaves {}
  set queue  [list $root]
  while {[llength $queue]} {
    set net       [lindex $queue 0]
    set queue     [lrange $queue 1 end]
    set registers 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst   [$term getInst]
      set master [$inst getMaster]
      if {[is_tree_buffer $inst]} {
        lappend queue [output_net $inst]
      } elseif {[$master isSequential] && ![string match $env(CLOCK_GATE_CELLS) [$master getName]]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_location {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set box [[$term getInst] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}

# Each memory clock pin gets a buffer of its own in front of it, fed
# from the nearest net that feeds register leaves, so that it arrives
# with those leaves' registers without loading a leaf. A memory clock
# pin loads up to 25 fF, more than a leaf buffer's cluster.
proc input_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      return [$term getNet]
    }
  }
  return NULL
}

set feeds          [dict create]
set memory_buffers {}
foreach entry $macro_clocks {
  set name [lindex $entry 1]
  if {[dict exists $feeds $name]} {
    continue
  }
  set parents [dict create]
  foreach leaf [leaf_nets [$block findNet $name]] {
    foreach term [$leaf getITerms] {
      if {[$term isOutputSignal]} {
        set parent [input_net [$term getInst]]
        dict set parents [$parent getName] [list $parent {*}[driver_location $parent]]
      }
    }
  }
  if {[dict size $parents] == 0} {
    error "cts: the tree of $name has no register leaves"
  }
  dict set feeds $name [dict values $parents]
}

set index 0
foreach entry $macro_clocks {
  lassign $entry pin name
  lassign [$pin getAvgXY] found x y
  set best     ""
  set distance inf
  foreach feed [dict get $feeds $name] {
    lassign $feed net feed_x feed_y
    set length [expr {abs($feed_x - $x) + abs($feed_y - $y)}]
    if {$length < $distance} {
      set best     $net
      set distance $length
    }
  }
  $pin connect $best

  # The buffer stands outside the halo, on the side that the pins face
  set box      [[$pin getInst] getBBox]
  set side     [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
  set buffer_x [expr {$x / double($dbu) + $side * ($env(MACRO_HALO) + 1.0)}]
  set buffer [insert_buffer -buffer_cell $env(CTS_MEMORY_BUFFER) \
    -load_pins [list [[$pin getInst] getName]/[[$pin getMTerm] getName]] \
    -location [list $buffer_x [expr {$y / double($dbu)}]] \
    -buffer_name memory_clock_$index -net_name memory_clock_$index]
  lappend memory_buffers [list $buffer $pin $name]
  incr index
}
puts [format "Memory clock pins on buffers beside register leaves: %d" $index]

# A memory far from its feed's driver arrives late. Its buffer then
# takes its input one level up the tree, where that brings the pin
# nearer to the registers' mean arrival at the slow corner, unless the
# longer wire breaks the tree's slew limit at the buffer's input (up to
# 165 ps was seen there).
set ::clock_tree_built 1
set slow [lindex $env(CORNERS) 0]

proc pin_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 \
    [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]]
  set head "($clock ^) r "
  set at   [string first $head $text]
  scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late
  expr {($early + $late) / 2}
}

estimate_parasitics -placement
set raised 0
set means  [dict create]
foreach entry $memory_buffers {
  lassign $entry buffer pin name
  if {![dict exists $means $name]} {
    dict set means $name [mean_clock_arrival $name $slow]
  }
  set mean    [dict get $means $name]
  set input   [lindex [lmap term [$buffer getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
  set feed    [$input getNet]
  set driver  [lindex [lmap term [$feed getITerms] {expr {[$term isOutputSignal] ? [$term getInst] : [continue]}}] 0]
  if {$driver eq "" || ![is_tree_buffer $driver]} {
    continue
  }
  set arrival [pin_arrival $pin $name $slow]
  if {$arrival <= $mean} {
    continue
  }
  $input disconnect
  $input connect [input_net $driver]
  estimate_parasitics -placement
  set input_pin [get_pins [$buffer getName]/[[$input getMTerm] getName]]
  if {abs([pin_arrival $pin $name $slow] - $mean) < $arrival - $mean &&
      [get_property $input_pin slew_max] <= $env(CTS_MAX_SLEW)} {
    incr raised
  } else {
    $input disconnect
    $input connect $feed
  }
}
estimate_parasitics -placement
puts [format "Memory clock buffers fed one level up: %d" $raised]

# The tree is evened out once more with the memories on it
if {[info commands balance_clock_tree] ne ""} {
  estimate_parasitics -placement
  balance_clock_tree $env(CTS_MAX_SKEW) $env(CTS_MAX_SLEW)
}

# ==================================================================
# Control clock insertion
# ==================================================================

# The control clock is padded at its root to the specification's mean
# insertion, which the DMA engine matches. Buffers go in one at a time
# until the mean reaches the target; the last few then take, one by one,
# the sizes that bring the mean nearest to it. Other sizes are faster,
# so the trim only takes the overshoot back.
read_sdc $env(SDC_FILE)
estimate_parasitics -placement

set target  $env(CTL_CLOCK_INSERTION)
set port    [$block findBTerm ctl_clk]
set box     [$port getBBox]
set pad_x   [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
set pad_y   [expr {[[$block getCoreArea] yMin] / double($dbu) + 1.0}]
set padding {}

set mean [mean_clock_arrival ctl_clk $slow]
puts [format "ctl_clk mean insertion before padding: %.1f ps" $mean]
while {$mean < $target} {
  set index  [llength $padding]
  set buffer [insert_buffer -net [[$port getNet] getName] -buffer_cell $env(CTL_PAD_BUFFER) \
                -location [list $pad_x [expr {$pad_y + 0.27 * $index}]] \
                -buffer_name ctl_clk_pad_$index -net_name ctl_clk_pad_$index]
  lappend padding $buffer
  estimate_parasitics -placement
  set mean [mean_clock_arrival ctl_clk $slow]
  if {[llength $padding] > 60} {
    error "cts: ctl_clk padding stopped at 60 buffers, mean insertion $mean ps"
  }
}
foreach buffer [lrange [lreverse $padding] 0 [expr {$env(CTL_PAD_TRIM_COUNT) - 1}]] {
  set best [list [expr {abs($mean - $target)}] [[$buffer getMaster] getName] $mean]
  foreach name $env(CTL_PAD_TRIM) {
    $buffer swapMaster [[ord::get_db] findMaster $name]
    estimate_parasitics -placement
    set trial [mean_clock_arrival ctl_clk $slow]
    if {abs($trial - $target) < [lindex $best 0]} {
      set best [list [expr {abs($trial - $target)}] $name $trial]
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster [lindex $best 1]]
  set mean [lindex $best 2]
}
set_dont_touch $padding
puts [format "ctl_clk padded by %d buffers to %.1f ps" [llength $padding] $mean]

# ==================================================================
# Clock net rules
# ==================================================================

# Clock nets get double spacing. The width tables of M2 to M7 allow no
# double width (M4 and M5 jump from 24 to 120 nm), and the router writes
# a wire of an unlisted width as a minimum-width taper without the rule.
create_ndr -name clock_rule -width $env(CLOCK_NDR_WIDTH) -spacing $env(CLOCK_NDR_SPACING)
assign_ndr -ndr clock_rule -all_clocks

# ==================================================================
# Timing repair on the tree
# ==================================================================

# Port budgets count from the mean arrival at the registers, which the
# padding has moved
read_sdc $env(SDC_FILE)
estimate_parasitics -placement

# Margins leave the later hold and slew change little to add
repair_design -slew_margin $env(SLEW_MARGIN)
repair_timing -setup
repair_timing -hold -hold_margin $env(HOLD_MARGIN)

detailed_placement
check_placement -verbose

# ==================================================================
# Report
# ==================================================================

estimate_parasitics -placement
set report $build/reports/4_1_cts.txt
set out [open $report w]
puts $out "Clock tree, estimated wires"
puts $out ""
foreach corner $env(CORNERS) {
  foreach clock {clk ctl_clk} {
    puts $out [format "%-8s %-8s mean insertion %7.1f ps" $corner $clock [mean_clock_arrival $clock $corner]]
  }
}
puts $out ""
puts $out [format "%-22s %12s %14s" "" "worst (ps)" "total (ps)"]
foreach {check side} {setup max hold min} {
  puts $out [format "%-22s %12.1f %14.1f" $check [worst_slack -$side] [total_negative_slack -$side]]
}
close $out
foreach corner $env(CORNERS) {
  report_clock_latency -corner $corner >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout >> $report

save_checkpoint 4_1_cts
