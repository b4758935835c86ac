# ------------------------------------------------------------------
# eco_b1.tcl    B1 bubble-request cones patched into routed B0
# ------------------------------------------------------------------

# The loader and its checkpoints write into the B1 folder
set stage_input $env(B1_INPUT)/6_final.odb
set env(BUILD)  $env(B1_OUTPUT)
source flow/load_corners.tcl

set block  [ord::get_db_block]
set db     [ord::get_db]
set report $build/reports/b1_eco.txt
set out    [open $report w]
puts $out "B1 ECO on $stage_input"
puts $out "  parasitics  $env(B1_INPUT)/6_final.spef (B0's own extraction)"
puts $out "  netlist     $env(B1_NETLIST)"
puts $out "  patch       $env(B1_PATCH)"
puts $out ""

# ==================================================================
# B0 parasitics
# ==================================================================

foreach corner $env(CORNERS) {
  read_spef -corner $corner $env(B1_INPUT)/6_final.spef
}

# ==================================================================
# Patch
# ==================================================================

# Names in the patch carry no escapes, and the database escapes the
# brackets of register names, so both are looked up without them
proc plain {name} {
  string map {\\ {}} $name
}

set insts [dict create]
foreach inst [$block getInsts] {
  dict set insts [plain [$inst getName]] $inst
}
set nets [dict create]
foreach net [$block getNets] {
  dict set nets [plain [$net getName]] $net
}

set new_cells {}
set new_nets  {}
set new_pins  {}
set endpoints {}
set old_cone  [dict create]
set handle [open $env(B1_PATCH)]
foreach line [split [read $handle] \n] {
  set words [split [string trim $line]]
  switch -- [lindex $words 0] {
    cell     { lappend new_cells [lrange $words 1 2] }
    net      { lappend new_nets  [lindex $words 1] }
    pin      { lappend new_pins  [lrange $words 1 3] }
    endpoint { lappend endpoints [lrange $words 1 3] }
    old      { dict set old_cone [lindex $words 1] 1 }
  }
}
close $handle
if {[llength $endpoints] == 0} {
  error "eco_b1: the patch names no changed endpoint"
}

proc find_inst {name} {
  global insts
  if {![dict exists $insts $name]} {
    error "eco_b1: no instance $name in B0"
  }
  dict get $insts $name
}

proc find_net {name} {
  global nets
  if {![dict exists $nets $name]} {
    error "eco_b1: no net $name in B0"
  }
  dict get $nets $name
}

# Fill is placed anew and counts in no list of changes
proc is_fill {master} {
  foreach pattern $::env(FILL_CELLS) {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# ==================================================================
# Cone figures
# ==================================================================

set limit       [expr {$env(ECO_SLEW_LIMIT) * 1.0}]
set slow        [lindex $env(CORNERS) 0]
set fast        [lindex $env(CORNERS) end]
set hold_margin $env(ECO_HOLD_MARGIN)

proc endpoint_slack {pin corner side} {
  set paths [sta::find_timing_paths -to [get_pins $pin] -path_delay $side -corner [sta::find_corner $corner] \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return 1e9
  }
  get_property [lindex $paths 0] slack
}

# Worst setup, hold and transition over the changed endpoints and the
# pins of the given cells
proc cone_figures {cells} {
  global endpoints slow fast limit
  set setup 1e9
  set hold  1e9
  foreach item $endpoints {
    lassign $item name pin
    set pin_name "[[find_inst $name] getName]/$pin"
    set setup [expr {min($setup, [endpoint_slack $pin_name $slow max])}]
    set hold  [expr {min($hold, [endpoint_slack $pin_name $fast min])}]
  }
  set slew 0.0
  set over 0
  set count 0
  foreach inst $cells {
    foreach term [$inst getITerms] {
      if {[$term getNet] eq "NULL" || [[$term getNet] getSigType] ne "SIGNAL"} continue
      set pin [get_pins "[$inst getName]/[[$term getMTerm] getName]"]
      set value [get_property $pin slew_max]
      set slew [expr {max($slew, $value)}]
      incr count
      if {$value > $limit} {
        incr over
      }
    }
  }
  list $setup $hold $slew $over $count
}

proc write_figures {title figures} {
  global out limit
  lassign $figures setup hold slew over count
  puts $out $title
  puts $out [format "  %-40s %10.1f ps" "worst setup at the endpoints (slow)" $setup]
  puts $out [format "  %-40s %10.1f ps" "worst hold at the endpoints (fast)" $hold]
  puts $out [format "  %-40s %10.1f ps over %d pins" "worst transition in the cone" $slew $count]
  puts $out [format "  %-40s %10d" "pins over the $limit ps limit" $over]
  puts $out ""
  flush $out
}

proc write_design_slack {title} {
  global out
  puts $out $title
  puts $out [format "  %-8s %-8s %12s %14s" corner check "worst (ps)" "total (ps)"]
  foreach corner $::env(CORNERS) {
    foreach {check side} {setup max hold min} {
      puts $out [format "  %-8s %-8s %12.1f %14.1f" $corner $check \
        [worst_slack -corner $corner -$side] [total_negative_slack -corner $corner -$side]]
    }
  }
  puts $out ""
  flush $out
}

set old_cells {}
dict for {name flag} $old_cone {
  lappend old_cells [find_inst $name]
}
write_design_slack "B0, extracted"
write_figures "B0 cones of the changed endpoints, extracted" [cone_figures $old_cells]

set b0_setup [worst_slack -corner $slow -max]
set b0_hold  [worst_slack -corner $fast -min]

# ==================================================================
# Start state
# ==================================================================

remove_fillers

# Cells, places and connections of B0, to tell afterwards what changed
proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]
}

proc net_pins {net} {
  lsort [lmap pin [$net getITerms] { string cat [[$pin getInst] getName] / [[$pin getMTerm] getName] }]
}

proc snapshot {cells_var nets_var} {
  global block
  upvar $cells_var cells $nets_var nets
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [cell_state $inst]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
}
snapshot b0_cells b0_nets
set round_cells $b0_cells
set round_nets  $b0_nets

# B0's cells stay locked while cells are added, sized and legalized, or
# the repair shifts neighbours of its buffers by a site
proc lock_b0 {} {
  global block b0_cells b0_locked
  set b0_locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $b0_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend b0_locked [$inst getName]
    }
  }
}

# Cells of the old cones may be gone by then
proc unlock_b0 {} {
  global block b0_locked
  foreach name $b0_locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }
  set b0_locked {}
}
lock_b0

set b0_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $env(TAP_CELL)} {
    incr b0_count
  }
}

global_route -start_incremental

# ==================================================================
# New cones
# ==================================================================

# A pin of a dont_touch cell or net is connected with the flag lifted
proc attach {term net} {
  set inst [$term getInst]
  set inst_flag [$inst isDoNotTouch]
  set net_flag  [$net isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  set old [$term getNet]
  if {$old ne "NULL"} {
    set old_flag [$old isDoNotTouch]
    $old setDoNotTouch 0
    $term disconnect
    $old setDoNotTouch $old_flag
  }
  $term connect $net
  $inst setDoNotTouch $inst_flag
  $net setDoNotTouch $net_flag
}

foreach item $new_cells {
  lassign $item name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco_b1: no master $master_name for $name"
  }
  dict set insts $name [odb::dbInst_create $block $master $name]
}
foreach name $new_nets {
  dict set nets $name [odb::dbNet_create $block $name]
}
foreach item $new_pins {
  lassign $item cell pin net_name
  set term [[find_inst $cell] findITerm $pin]
  if {$term eq "NULL"} {
    error "eco_b1: $cell has no pin $pin"
  }
  attach $term [find_net $net_name]
}

# Each changed endpoint leaves its old cone for the new one; the scan
# twin's data pin keeps the plain flop's name D
set old_nets {}
foreach item $endpoints {
  lassign $item name pin net_name
  set term [[find_inst $name] findITerm $pin]
  if {$term eq "NULL"} {
    error "eco_b1: $name has no pin $pin"
  }
  lappend old_nets [$term getNet]
  attach $term [find_net $net_name]
}
global_connect

# ==================================================================
# Dead cells
# ==================================================================

# Cells of the old cones, hold buffers included, go once nothing reads
# their outputs; cells outside the cones stay even when unread
proc unread {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      return 0
    }
  }
  return 1
}

set pending $old_nets
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {$net eq "NULL" || [$net isSpecial] || ![unread $net]} continue
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver eq "" || ![dict exists $old_cone [plain [$driver getName]]]} continue
  set driver_nets {}
  foreach term [$driver getITerms] {
    set driver_net [$term getNet]
    if {$driver_net eq "NULL" || [$driver_net isSpecial]} continue
    lappend driver_nets $driver_net
    if {[$term isInputSignal]} {
      lappend pending $driver_net
    }
  }
  dict unset insts [plain [$driver getName]]
  odb::dbInst_destroy $driver
  foreach driver_net $driver_nets {
    if {[llength [$driver_net getITerms]] == 0 && [llength [$driver_net getBTerms]] == 0} {
      set pending [lsearch -all -inline -not -exact $pending $driver_net]
      dict unset nets [plain [$driver_net getName]]
      odb::dbNet_destroy $driver_net
    }
  }
}

# ==================================================================
# Placement of the new cells
# ==================================================================

# Each new cell starts between the cells it connects to: the driver of
# each input and the readers of its output. A register output that the
# cone shares pulls only by its driver, so the new cells gather beside
# the cone and not at the middle of a wide net.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set neighbours [dict create]
foreach item $new_cells {
  set name [lindex $item 0]
  set inst [find_inst $name]
  set list {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      if {([$term isInputSignal] && [$other isOutputSignal]) || ([$term isOutputSignal] && [$other isInputSignal])} {
        lappend list [$other getInst]
      }
    }
  }
  dict set neighbours $name $list
}

set anchor_x 0.0
set anchor_y 0.0
foreach item $endpoints {
  lassign [centre [find_inst [lindex $item 0]]] x y
  set anchor_x [expr {$anchor_x + $x / [llength $endpoints]}]
  set anchor_y [expr {$anchor_y + $y / [llength $endpoints]}]
}
set where [dict create]
dict for {name list} $neighbours {
  dict set where $name [list $anchor_x $anchor_y]
}
for {set round 0} {$round < 40} {incr round} {
  dict for {name list} $neighbours {
    if {[llength $list] == 0} continue
    set x 0.0
    set y 0.0
    foreach inst $list {
      set other [plain [$inst getName]]
      lassign [expr {[dict exists $where $other] ? [dict get $where $other] : [centre $inst]}] cx cy
      set x [expr {$x + $cx / [llength $list]}]
      set y [expr {$y + $cy / [llength $list]}]
    }
    dict set where $name [list $x $y]
  }
}
dict for {name point} $where {
  set inst [find_inst $name]
  set master [$inst getMaster]
  lassign $point x y
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

# Every cell that stands as in the last round is locked while the new
# and resized ones find legal sites
proc legalize_new {} {
  global block round_cells
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $round_cells $name]
        && [dict get $round_cells $name] eq [cell_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
legalize_new

# ==================================================================
# Repair of the changed cones
# ==================================================================

# Nets whose pins changed since the given state, or whose cells are
# new, moved or resized
proc changed_nets {cells nets} {
  global block
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq [cell_state $inst]} continue
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]
        || ([$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1)} {
      dict set changed $name $net
    }
  }
  return $changed
}

# Only new cells and the nets whose pins changed since B0 are open to
# repair, so that no other part of B0 is buffered or sized
proc guard_unchanged {} {
  global block b0_cells b0_nets flags
  set open [changed_nets $b0_cells $b0_nets]
  set flags [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $b0_cells $name]} continue
    dict set flags inst:$name [$inst isDoNotTouch]
    $inst setDoNotTouch 1
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $open [$net getName]]} continue
    dict set flags net:[$net getName] [$net isDoNotTouch]
    $net setDoNotTouch 1
  }
}

proc release_unchanged {} {
  global block flags
  foreach inst [$block getInsts] {
    set key inst:[$inst getName]
    if {[dict exists $flags $key]} {
      $inst setDoNotTouch [dict get $flags $key]
    }
  }
  foreach net [$block getNets] {
    set key net:[$net getName]
    if {[dict exists $flags $key]} {
      $net setDoNotTouch [dict get $flags $key]
    }
  }
}

# Cells and nets that the repair adds take the ECO's prefix
proc name_additions {} {
  global block b0_cells prefix
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $b0_cells $name] || [string match $prefix* $name]} continue
    $inst rename $prefix$name
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$term isOutputSignal]
          && ![string match $prefix* [$net getName]]} {
        $net rename $prefix[$net getName]
      }
    }
  }
}

proc added_cells {} {
  global block b0_cells
  lmap inst [$block getInsts] {
    expr {[dict exists $b0_cells [$inst getName]] || [is_fill [[$inst getMaster] getName]] ? [continue] : $inst}
  }
}

proc cone_setup {} {
  global endpoints slow
  set setup 1e9
  foreach item $endpoints {
    lassign $item name pin
    set setup [expr {min($setup, [endpoint_slack "[[find_inst $name] getName]/$pin" $slow max])}]
  }
  return $setup
}

# Data nets to the transition limit less the margin, setup where the
# cones come within the setup margin, hold to the B0 margin. The whole
# design's slack counts only on extracted wires, since the estimate of
# B0's routed nets misses elsewhere by up to a hundred picoseconds.
proc repair_cones {extracted} {
  global env slow hold_margin b0_setup
  guard_unchanged
  repair_design -slew_margin $env(ECO_SLEW_MARGIN)
  if {[cone_setup] < $env(ECO_B1_SETUP_MARGIN)
      || ($extracted && [worst_slack -corner $slow -max] < min(0.0, $b0_setup))} {
    repair_timing -setup -setup_margin $env(ECO_B1_SETUP_MARGIN) -skip_cell_moves -skip_placing_again
  }
  repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -skip_placing_again
  release_unchanged
  name_additions
}

set prefix $env(B1_PREFIX)
estimate_parasitics -placement
write_figures "B1 cones placed, estimated wires, before repair" [cone_figures [added_cells]]
repair_cones 0
legalize_new
write_figures "B1 cones repaired, estimated wires" [cone_figures [added_cells]]

# ==================================================================
# Routes of the changed nets
# ==================================================================

proc unroute {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# The router can stop on a pin without an access point on a net that
# was not touched (DRT-1231); that net's wire is taken up as well and
# the route is run again
proc route_changes {} {
  global build out block round_cells round_nets
  set changed [changed_nets $round_cells $round_nets]
  dict for {name net} $changed {
    unroute $net
  }
  puts $out [format "%-40s %8d" "nets routed again" [dict size $changed]]
  flush $out
  global_route -end_incremental
  set tries 0
  while {[catch {detailed_route -output_drc $build/reports/b1_route_drc.rpt -verbose 1} message]} {
    if {![regexp {Pin (\S+)/(\S+) does not have access point} $message -> inst_name pin_name] || [incr tries] > 5} {
      error $message
    }
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    puts $out "detailed route stopped at $inst_name/$pin_name, net [$net getName] routed again"
    unroute $net
  }
}

# ==================================================================
# Fill, checks, checkpoint and extraction
# ==================================================================

# The DEF is written before extraction, as in B0
proc finish_changes {} {
  global build out env
  filler_placement $env(FILL_CELLS)
  global_connect
  check_placement -verbose

  unlock_b0
  drt::check_drc -output_file $build/reports/b1_drc.rpt
  set handle  [open $build/reports/b1_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  puts $out [format "%-40s %8d" "router DRC markers" $markers]
  puts $out ""

  save_checkpoint 6_final
  write_verilog -remove_cells [concat $env(TAP_CELL) $env(FILL_CELLS)] $build/6_final.v

  extract_parasitics -ext_model_file $env(KIT)/rcx_patterns.rules
  write_spef $build/6_final.spef
  foreach corner $env(CORNERS) {
    read_spef -corner $corner $build/6_final.spef
  }
}

route_changes
finish_changes
write_design_slack "B1, extracted"
set figures [cone_figures [added_cells]]
write_figures "B1 cones, extracted" $figures

# ==================================================================
# Further rounds on extracted wires
# ==================================================================

# A round repairs the cones again on the extraction when an endpoint
# misses the hold margin, a cone pin its transition limit, or the
# design's worst slack fell under B0's and under zero
proc needs_round {figures} {
  global hold_margin slow fast b0_setup b0_hold
  lassign $figures setup hold slew over
  expr {$hold < $hold_margin || $over > 0 || $setup < 0
        || [worst_slack -corner $slow -max] < min(0.0, $b0_setup)
        || [worst_slack -corner $fast -min] < min(0.0, $b0_hold)}
}

set round 1
while {[needs_round $figures] && $round <= $env(ECO_B1_ROUNDS)} {
  puts $out "Round [incr round] on extracted wires"
  remove_fillers
  snapshot round_cells round_nets
  lock_b0
  global_route -start_incremental
  repair_cones 1
  legalize_new
  route_changes
  finish_changes
  write_design_slack "B1 after round $round, extracted"
  set figures [cone_figures [added_cells]]
  write_figures "B1 cones after round $round, extracted" $figures
}

# ==================================================================
# Changes against B0
# ==================================================================

set added   {}
set resized {}
set moved   {}
set present [dict create]
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {[is_fill $master]} continue
  dict set present $name 1
  if {![dict exists $b0_cells $name]} {
    lappend added [list $name $master]
    continue
  }
  set start [dict get $b0_cells $name]
  if {[lindex $start 0] ne $master} {
    lappend resized [list $name [lindex $start 0] $master]
  } elseif {$start ne [cell_state $inst]} {
    lappend moved [list $name]
  }
}
set removed {}
dict for {name state} $b0_cells {
  if {![dict exists $present $name]} {
    lappend removed [list $name [lindex $state 0]]
  }
}

proc share {count} {
  global b0_count
  format "%d (%.3f%% of B0's %d instances)" $count [expr {100.0 * $count / $b0_count}] $b0_count
}

puts $out "Changed endpoints"
foreach item $endpoints {
  lassign $item name pin net_name
  puts $out [format "  %-44s %-4s %s" $name $pin $net_name]
}
puts $out ""
puts $out [format "%-16s %s" "cells added" [share [llength $added]]]
puts $out [format "%-16s %s" "cells removed" [share [llength $removed]]]
puts $out [format "%-16s %s" "cells resized" [share [llength $resized]]]
puts $out [format "%-16s %s" "cells moved" [share [llength $moved]]]
puts $out ""
foreach item [lsort -index 0 $added] {
  puts $out [format "added    %-52s %s" {*}$item]
}
foreach item [lsort -index 0 $removed] {
  puts $out [format "removed  %-52s %s" {*}$item]
}
foreach item [lsort -index 0 $resized] {
  puts $out [format "resized  %-52s %s -> %s" {*}$item]
}
foreach item [lsort -index 0 $moved] {
  puts $out [format "moved    %s" {*}$item]
}
close $out
