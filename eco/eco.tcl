# ------------------------------------------------------------------
# eco.tcl    hold and slew ECO on a routed design
# ------------------------------------------------------------------

# B0 on the routed A0 design, and the closing stage of C0's flow. The
# loader and its checkpoints write into the output folder, and the
# reports take the name of the stepping made.
set stage_input $env(ECO_INPUT)/6_final.odb
set env(BUILD)  $env(ECO_OUTPUT)
set before      [expr {[info exists env(ECO_BEFORE)] ? $env(ECO_BEFORE) : "A0"}]
set after       [expr {[info exists env(ECO_AFTER)] ? $env(ECO_AFTER) : "B0"}]
set eco_name    [string tolower $after]
source flow/load_corners.tcl
source eco/misses.tcl
source $env(ECO_HOOKS)

set report $build/reports/${eco_name}_eco.txt
set block  [ord::get_db_block]

# ==================================================================
# Sign-off parasitics
# ==================================================================

# Every unchanged net keeps the sign-off's extraction of A0, so the
# repair starts from the figures that sign-off reads
foreach corner $env(CORNERS) name $env(ECO_SPEF_CORNERS) {
  read_spef -corner $corner $env(ECO_SPEF_DIR)/$name.spef
}

set out [open $report w]
puts $out "$after ECO on $stage_input"
puts $out ""
write_misses $out $before "$before, parasitics of $env(ECO_SPEF_DIR)" $env(ECO_HOLD_MARGIN)

# ==================================================================
# Start state
# ==================================================================

# Cells, places and connections of A0, to tell afterwards what changed
proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]
}
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [cell_state $inst]
}

proc net_pins {net} {
  lsort [lmap pin [$net getITerms] { string cat [[$pin getInst] getName] / [[$pin getMTerm] getName] }]
}
set start_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_nets [$net getName] [net_pins $net]
  }
}

# ==================================================================
# Repair
# ==================================================================

remove_fillers
global_route -start_incremental

# A0 cells keep their size and place, so that the clock tree, the
# memories and the placement stay as signed off. The tree cells that
# were dont_touch in A0 stay so in B0.
set tree_cells {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend tree_cells $inst
  }
}
# ==================================================================
# Hold buffers without need
# ==================================================================

# Where the stepping asks for it, hold buffers that the repairs before
# detailed routing placed on estimated wires come out one at a time,
# largest hold slack first, while the slack through each stays the given
# margin (ps) above its own delay at the fast corner. The hold repair
# below pads whatever the removal left short.
set taken_out 0
if {$env(ECO_HOLD_REMOVE_SLACK) ne ""} {
  set candidates {}
  foreach inst [get_cells -quiet hold*] {
    set name [get_full_name $inst]
    lappend candidates [list $name [get_property [get_pins $name/Y] slack_min]]
  }
  foreach item [lsort -real -decreasing -index 1 $candidates] {
    set name  [lindex $item 0]
    set slack [get_property [get_pins $name/Y] slack_min]
    set delay [expr {[get_property [get_pins $name/Y] arrival_min] - [get_property [get_pins $name/A] arrival_min]}]
    if {$slack - $delay < $env(ECO_HOLD_REMOVE_SLACK)} continue
    remove_buffers [list $name]
    incr taken_out
  }
}

set kept [get_cells *]
set_dont_touch $kept

# Scan enable tree
# A leaf of the scan enable tree drives 16 loads over up to 40 um, and a
# branch feeds up to 26 leaves once the clock-tree stage has split the
# stretched ones. repair_design's estimate of such nets misses what the
# extraction shows. A driver whose net breaks the limit less the margin on the
# sign-off's extraction takes the smallest larger drive that meets it.
set slew_limit [expr {$env(ECO_SLEW_LIMIT) * (1.0 - $env(ECO_SLEW_MARGIN) / 100.0)}]

proc net_slew {driver} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $driver/Y]]] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc tree_level {driver} {
  regexp {^scan_enable_(\d+)_} $driver -> level
  return $level
}

proc nearest_to_centre {group} {
  set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group])}]
  set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group])}]
  lrange [lindex [lsort -real -index 0 [lmap item $group {
    list [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}] [lindex $item 1] [lindex $item 2]
  }]] 0] 1 2
}

# A driver that misses at the largest drive is copied onto its own
# input, and the copy takes the half of the loads away from the driver,
# split across the wider side of their spread and placed at the load
# nearest their centre. Loads and tree cells are dont_touch, so the
# flag is lifted only while a pin changes net.
proc copy_driver {driver name} {
  set block [ord::get_db_block]
  set inst  [$block findInst $driver]
  set net   [[$inst findITerm Y] getNet]
  set feed  [[$inst findITerm A] getNet]
  set loads {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    lassign [$term getAvgXY] found x y
    if {!$found} {
      set box [[$term getInst] getBBox]
      set x [$box xCenter]
      set y [$box yCenter]
    }
    lappend loads [list $term $x $y]
  }
  set xs [lmap item $loads {lindex $item 1}]
  set ys [lmap item $loads {lindex $item 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $loads]
  set split  [expr {[llength $sorted] / 2}]
  set low    [lrange $sorted 0 [expr {$split - 1}]]
  set high   [lrange $sorted $split end]
  set box    [$inst getBBox]
  set middle [lindex [lindex $sorted $split] $axis]
  set own    [expr {$axis == 1 ? [$box xCenter] : [$box yCenter]}]
  set moved  [expr {$own < $middle ? $high : $low}]

  set copy     [odb::dbInst_create $block [$inst getMaster] $name]
  set copy_net [odb::dbNet_create $block ${name}_y]
  $net setDoNotTouch 0
  foreach item $moved {
    set term [lindex $item 0]
    set load [$term getInst]
    set kept [$load isDoNotTouch]
    $load setDoNotTouch 0
    $term disconnect
    $term connect $copy_net
    $load setDoNotTouch $kept
  }
  $net setDoNotTouch 1
  set fed [$feed isDoNotTouch]
  $feed setDoNotTouch 0
  [$copy findITerm Y] connect $copy_net
  [$copy findITerm A] connect $feed
  $feed setDoNotTouch $fed
  $copy setLocation {*}[nearest_to_centre $moved]
  $copy setPlacementStatus PLACED
  $copy setDoNotTouch 1
  $copy_net setDoNotTouch 1
  return [llength $moved]
}

# Leaves go first, so that a branch sees the copies on its net; a net
# that a copy changed is timed on the estimate of its new wires
set drivers [lmap output [get_pins scan_enable_*/Y] { get_full_name [get_cells -of_objects $output] }]
set drivers [lsort -command {apply {{a b} { expr {[tree_level $a] - [tree_level $b]} }}} $drivers]
set largest [lindex $env(ECO_ENABLE_SIZES) end]
set copies  0
foreach driver $drivers {
  set start_slew [net_slew $driver]
  if {$start_slew <= $slew_limit} continue
  set start_size [get_property [get_cells $driver] ref_name]
  set sizes [lrange $env(ECO_ENABLE_SIZES) [expr {[lsearch -exact $env(ECO_ENABLE_SIZES) $start_size] + 1}] end]
  set size $start_size
  if {[llength $sizes] > 0} {
    unset_dont_touch [get_cells $driver]
    foreach size $sizes {
      replace_cell [get_cells $driver] [get_lib_cells */$size]
      if {[net_slew $driver] <= $slew_limit} break
    }
    set_dont_touch [get_cells $driver]
  }
  puts $out [format "scan enable %-26s %-20s %6.1f ps, as %-20s %6.1f ps" $driver $start_size $start_slew $size [net_slew $driver]]

  set pending [list $driver]
  while {[llength $pending] > 0} {
    set pending [lassign $pending part]
    if {[net_slew $part] <= $slew_limit} continue
    if {[incr copies] > $env(ECO_ENABLE_COPIES)} {
      error "eco: more than $env(ECO_ENABLE_COPIES) copies of scan enable drivers needed"
    }
    set name ${driver}_copy_[incr part_count($driver)]
    set moved [copy_driver $part $name]
    puts $out [format "  copy %-31s %2d loads, %-26s %6.1f ps, copy %6.1f ps" \
      $name $moved $part [net_slew $part] [net_slew $name]]
    lappend pending $part $name
  }
}
puts $out ""

# Data nets to the B0 transition limit of the SDC
repair_design -slew_margin $env(ECO_SLEW_MARGIN)

# Hold at the fast corner to the B0 uncertainty of the SDC and the
# margin; the added buffers are capped below the added-cell bound. Where
# the stepping asks for it, only the ends under the margin are padded.
if {!$env(ECO_HOLD_MISSED_ONLY)} {
  repair_timing -hold -hold_margin $env(ECO_HOLD_MARGIN) -max_buffer_percent $env(ECO_BUFFER_PERCENT) \
    -skip_cell_moves -skip_placing_again
} elseif {[info commands repair_hold_missed] ne ""} {
  repair_hold_missed $env(ECO_HOLD_MARGIN) $env(ECO_BUFFER_PERCENT)
} else {
  error "eco: hold repair of the missed ends alone needs the hook repair_hold_missed"
}

unset_dont_touch $kept
foreach inst $tree_cells {
  $inst setDoNotTouch 1
}

# ==================================================================
# Placement of the new cells
# ==================================================================

# Cells that repair moved go back to their A0 places, and every
# unchanged cell is locked while the new and resized ones are legalized
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} continue
  lassign [dict get $start_cells $name] master x y orient
  if {[[$inst getMaster] getName] eq $master} {
    $inst setOrient $orient
    $inst setOrigin $x $y
  }
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells $name]
      && [dict get $start_cells $name] eq [cell_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ==================================================================
# Changed nets
# ==================================================================

# A net is routed again when its pins changed, one of its cells is new,
# moved or resized, or the repair took up its wire
set added   0
set changed 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
  } elseif {[dict get $start_cells $name] ne [cell_state $inst]} {
    incr changed
  } else {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]
      || ([$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1)} {
    dict set touched $name $net
  }
}

proc unroute {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
dict for {name net} $touched {
  unroute $net
}
puts $out ""
puts $out [format "%-28s %8d" "hold buffers taken out" $taken_out]
puts $out [format "%-28s %8d" "cells added" $added]
puts $out [format "%-28s %8d" "cells moved or resized" $changed]
puts $out [format "%-28s %8d" "nets routed again" [dict size $touched]]
flush $out

# ==================================================================
# Routes of the changed nets
# ==================================================================

# The router can stop on a pin without an access point on a net that
# was not touched (DRT-1231); that net's wire is taken up as well and
# the route is run again
proc route_changes {} {
  global build out eco_name
  set block [ord::get_db_block]
  global_route -end_incremental
  set tries 0
  while {[catch {detailed_route -output_drc $build/reports/${eco_name}_route_drc.rpt -verbose 1} message]} {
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

# The DEF is written before extraction, as in A0's finish
proc finish_changes {} {
  global build out env eco_name
  filler_placement $env(FILL_CELLS)
  global_connect
  check_placement -verbose

  drt::check_drc -output_file $build/reports/${eco_name}_drc.rpt
  set handle  [open $build/reports/${eco_name}_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  puts $out [format "%-28s %8d" "router DRC markers" $markers]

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
puts $out ""
write_misses $out $after "$after, extracted" $env(ECO_HOLD_MARGIN)

# ==================================================================
# Transition on the extracted wires
# ==================================================================

# repair_design sizes the buffers it adds on estimated wires, and one can
# get a longer route than it expected (121 ps on R12). Each added buffer
# that drives a data pin over the limit takes the next size of its kind,
# and its nets are routed again. A0's cells stay as they are.
proc data_slew_drivers {file} {
  global start_cells before
  set drivers {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} continue
    if {[string match */SE $pin_name] || [string match scan_enable* $pin_name]} continue
    set slash [string last / $pin_name]
    set inst  [[ord::get_db_block] findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    set net   [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    set cell  {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set cell [[$term getInst] getName]
      }
    }
    if {$cell eq ""} {
      lappend drivers [list $pin_name {} port]
      continue
    }
    lappend drivers [list $pin_name $cell [expr {[dict exists $start_cells $cell] ? $before : "added"}]]
  }
  close $handle
  return $drivers
}

proc next_buffer {master} {
  global env
  if {![regexp {^(BUFx[0-9a-z]+)_(ASAP7_75t_[A-Z]+)$} $master -> size flavor]} {
    return {}
  }
  set index [lsearch -exact $env(ECO_SLEW_SIZES) $size]
  if {$index < 0 || $index + 1 >= [llength $env(ECO_SLEW_SIZES)]} {
    return {}
  }
  return [lindex $env(ECO_SLEW_SIZES) [expr {$index + 1}]]_$flavor
}

set round 0
while {[dict get [slew_misses $build/reports/${eco_name}_slew_$after.txt] data] > 0 && [incr round] <= $env(ECO_SLEW_ROUNDS)} {
  set resized {}
  foreach item [data_slew_drivers $build/reports/${eco_name}_slew_$after.txt] {
    lassign $item pin_name cell kind
    if {$cell in $resized} {
      continue
    }
    if {$kind ne "added"} {
      puts $out [format "transition round %d: %-34s driven by %s cell %s, left" $round $pin_name $kind $cell]
      continue
    }
    set master [[[$block findInst $cell] getMaster] getName]
    set larger [next_buffer $master]
    if {$larger eq ""} {
      puts $out [format "transition round %d: %-34s driven by %s %s, no larger size" $round $pin_name $cell $master]
      continue
    }
    lappend resized $cell
    lappend resizes [list $cell $master $larger]
    puts $out [format "transition round %d: %-34s %s %s as %s" $round $pin_name $cell $master $larger]
  }
  if {[llength $resized] == 0} {
    break
  }

  # Only the resized cells may move while they are legalized
  remove_fillers
  global_route -start_incremental
  foreach item $resizes {
    lassign $item cell master larger
    [$block findInst $cell] swapMaster [[ord::get_db] findMaster $larger]
  }
  set resizes {}
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getName] ni $resized && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set nets 0
  foreach cell $resized {
    foreach pin [[$block findInst $cell] getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        unroute $net
        incr nets
      }
    }
  }
  puts $out [format "%-28s %8d" "buffers resized" [llength $resized]]
  puts $out [format "%-28s %8d" "nets routed again" $nets]
  route_changes
  finish_changes
  puts $out ""
  write_misses $out $after "$after after transition round $round, extracted" $env(ECO_HOLD_MARGIN)
}
close $out
