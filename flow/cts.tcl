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
# Memory clock pins on the register tree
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

proc input_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      return $term
    }
  }
  return NULL
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Nets of a tree below its root buffer: every net that a tree buffer
# drives. Gated branches stay out, since a clock gate is no tree buffer.
proc tree_nets {root} {
  set nets  {}
  set queue [list $root]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal] || ![is_tree_buffer [$term getInst]]} {
        continue
      }
      set out [output_net [$term getInst]]
      if {$out ne "NULL"} {
        lappend nets  $out
        lappend queue $out
      }
    }
  }
  return $nets
}

proc pin_name {term} {
  return [[$term getInst] getName]/[[$term getMTerm] getName]
}

proc pin_arrival {term clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins [pin_name $term]]]
  set head "($clock ^) r "
  set at   [string first $head $text]
  scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late
  expr {($early + $late) / 2}
}

proc pin_slew {term} {
  get_property [get_pins [pin_name $term]] slew_max
}

# Farthest of a memory pin's arrivals from the registers' means, with a
# penalty where the buffer's input or the pin breaks the slew aim
proc feed_score {pin clock input tree} {
  global env slow fast
  set worst 0.0
  foreach corner [list $slow $fast] {
    set worst [expr {max($worst, abs([pin_arrival $pin $clock $corner] - [dict get $tree $corner]))}]
  }
  set slew [expr {max([pin_slew $input], [pin_slew $pin])}]
  expr {$slew <= $env(CTS_MAX_SLEW) ? $worst : $worst + 1000.0}
}

proc memory_score {memory} {
  global trees
  set clock [dict get $memory clock]
  feed_score [dict get $memory pin] $clock [dict get $memory input] [dict get $trees $clock]
}

set ::clock_tree_built 1
set slow [lindex $env(CORNERS) 0]
set fast [lindex $env(CORNERS) end]
estimate_parasitics -placement

# Each net of the tree with the places of its cells, and the registers'
# mean arrival at both corners, which the memory pins aim at
set trees [dict create]
foreach entry $macro_clocks {
  set name [lindex $entry 1]
  if {[dict exists $trees $name]} {
    continue
  }
  set nets {}
  foreach net [tree_nets [$block findNet $name]] {
    set places [lmap term [$net getITerms] {centre [$term getInst]}]
    lappend nets [list $net $places]
  }
  if {![llength $nets]} {
    error "cts: the clock $name has no tree"
  }
  dict set trees $name [dict create nets $nets \
    $slow [mean_clock_arrival $name $slow] $fast [mean_clock_arrival $name $fast]]
}

# Each memory clock pin gets a buffer of its own beside the pin, whose
# input may go to any of the nearest nets of the tree, leaves and the
# levels above them
set memories {}
set index    0
foreach entry $macro_clocks {
  lassign $entry pin name
  lassign [$pin getAvgXY] found x y

  set ranked {}
  foreach item [dict get $trees $name nets] {
    lassign $item net places
    set distance inf
    foreach place $places {
      lassign $place place_x place_y
      set distance [expr {min($distance, abs($place_x - $x) + abs($place_y - $y))}]
    }
    lappend ranked [list $distance $net]
  }
  set feeds [lmap item [lrange [lsort -real -index 0 $ranked] 0 [expr {$env(CTS_MEMORY_FEEDS) - 1}]] {
    lindex $item 1
  }]
  $pin connect [lindex $feeds 0]

  # The buffer stands outside the halo, on the side that the pins face
  set box      [[$pin getInst] getBBox]
  set side     [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
  set buffer_x [expr {$x / double($dbu) + $side * ($env(MACRO_HALO) + 1.0)}]
  set buffer [insert_buffer -buffer_cell [lindex $env(CTS_MEMORY_BUFFERS) 0] \
    -load_pins [list [pin_name $pin]] \
    -location [list $buffer_x [expr {$y / double($dbu)}]] \
    -buffer_name memory_clock_$index -net_name memory_clock_$index]
  dict set memories $index [dict create pin $pin clock $name buffer $buffer input [input_term $buffer] \
    feeds $feeds score inf feed [lindex $feeds 0] cell [lindex $env(CTS_MEMORY_BUFFERS) 0]]
  incr index
}

# Every memory tries its nth nearest net in the same round, since each
# round times the whole design once. Each keeps the feed that brings it
# nearest to the registers' mean at both corners within the slew aim,
# so a far memory takes its clock from a higher level, whose stronger
# driver carries the longer wire. The buffer's size is chosen after.
for {set rank 0} {$rank < $env(CTS_MEMORY_FEEDS)} {incr rank} {
  set tried {}
  dict for {index memory} $memories {
    set net [lindex [dict get $memory feeds] $rank]
    if {$net eq ""} {
      continue
    }
    set input [dict get $memory input]
    $input disconnect
    $input connect $net
    lappend tried $index
  }
  if {![llength $tried]} {
    break
  }
  estimate_parasitics -placement
  foreach index $tried {
    set memory [dict get $memories $index]
    set trial [memory_score $memory]
    if {$trial < [dict get $memory score]} {
      dict set memories $index score $trial
      dict set memories $index feed [[dict get $memory input] getNet]
    }
  }
}
dict for {index memory} $memories {
  set input [dict get $memory input]
  $input disconnect
  $input connect [dict get $memory feed]
}

foreach cell [lrange $env(CTS_MEMORY_BUFFERS) 1 end] {
  set master [[ord::get_db] findMaster $cell]
  dict for {index memory} $memories {
    [dict get $memory buffer] swapMaster $master
  }
  estimate_parasitics -placement
  dict for {index memory} $memories {
    set trial [memory_score $memory]
    if {$trial < [dict get $memory score]} {
      dict set memories $index score $trial
      dict set memories $index cell  $cell
    }
  }
}
dict for {index memory} $memories {
  [dict get $memory buffer] swapMaster [[ord::get_db] findMaster [dict get $memory cell]]
}
estimate_parasitics -placement

puts [format "Memory clock pins on buffers of their own: %d" [dict size $memories]]
dict for {index memory} $memories {
  puts [format "  %-52s %-28s %-20s %6.1f ps from the mean" [[[dict get $memory pin] getInst] getName] \
    [[dict get $memory feed] getName] [dict get $memory cell] [dict get $memory score]]
}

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
# Scan enable leaves
# ==================================================================

# The tree builder moves clock gates toward their registers, up to 100 um,
# which can stretch a scan-enable leaf, kept from the repairs, far past
# its span (191 um and 167 ps in one trial). Such a leaf is split again
# by location, each part on a leaf buffer of its own at its nearest load.
proc split_by_span {items span} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= 1 || $width + $height <= $span} {
    return [list $items]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  set split  [expr {[llength $sorted] / 2}]
  concat [split_by_span [lrange $sorted 0 [expr {$split - 1}]] $span] \
         [split_by_span [lrange $sorted $split end] $span]
}

proc nearest_to_centre {group} {
  set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group])}]
  set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group])}]
  lrange [lindex [lsort -real -index 0 [lmap item $group {
    list [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}] [lindex $item 1] [lindex $item 2]
  }]] 0] 1 2
}

set enable_span [expr {$env(SCAN_ENABLE_SPAN) * $dbu}]
set leaf_master [[ord::get_db] findMaster $env(SCAN_ENABLE_LEAF)]
set stretched 0
set added     0
foreach leaf [$block getInsts] {
  if {![regexp {^scan_enable_0_\d+$} [$leaf getName]]} {
    continue
  }
  set net   [output_net $leaf]
  set feed  [[input_term $leaf] getNet]
  set loads {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    lassign [$term getAvgXY] found x y
    if {!$found} {
      lassign [centre [$term getInst]] x y
    }
    lappend loads [list $term $x $y]
  }
  set groups [split_by_span $loads $enable_span]
  if {[llength $groups] <= 1} {
    continue
  }
  incr stretched
  $net setDoNotTouch 0
  $feed setDoNotTouch 0
  $leaf setDoNotTouch 0
  $leaf setLocation {*}[nearest_to_centre [lindex $groups 0]]
  set part 0
  foreach group [lrange $groups 1 end] {
    incr part
    set name    [$leaf getName]_$part
    set buffer  [odb::dbInst_create $block $leaf_master $name]
    set new_net [odb::dbNet_create $block ${name}_y]
    foreach item $group {
      set term [lindex $item 0]
      $term disconnect
      $term connect $new_net
    }
    [$buffer findITerm Y] connect $new_net
    [$buffer findITerm A] connect $feed
    $buffer setLocation {*}[nearest_to_centre $group]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    $new_net setDoNotTouch 1
    incr added
  }
  $net setDoNotTouch 1
  $feed setDoNotTouch 1
  $leaf setDoNotTouch 1
}
puts "Scan enable leaves stretched by the tree: $stretched, split with $added more buffers"

# ==================================================================
# Timing repair on the tree
# ==================================================================

# Port budgets count from the mean arrival at the registers, which the
# padding has moved
read_sdc $env(SDC_FILE)
estimate_parasitics -placement

# Margins leave the later hold and slew change little to add. A setup
# margin under 0 gives back what the repair keeps in hand for wires to
# come, where the routed slack follows this stage's closely.
repair_design -slew_margin $env(SLEW_MARGIN)
if {$env(CTS_SETUP_MARGIN) == 0} {
  repair_timing -setup
} else {
  repair_timing -setup -setup_margin $env(CTS_SETUP_MARGIN)
}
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
