# ------------------------------------------------------------------
# scan_stitch.tcl    scan chains stitched by placement
# ------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

set chain_count   $env(SCAN_CHAINS)
set lockup_master [$db findMaster $env(SCAN_LOCKUP)]
set gate_master   [$db findMaster $env(SCAN_OUT_GATE)]
set scan_enable   [$block findNet scan_en]

foreach {name value} [list SCAN_LOCKUP $lockup_master SCAN_OUT_GATE $gate_master] {
  if {$value eq "NULL"} {
    error "scan_stitch: no cell $env($name)"
  }
}

# ==================================================================
# Netlist helpers
# ==================================================================

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Traces pass through buffers and inverters and stop at any other cell
proc is_repeater {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc repeater_input {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      return $term
    }
  }
  return ""
}

# Port that clocks a pin, through the tree's buffers and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL" || ![string match ICG* [[$inst getMaster] getName]]} {
      if {![is_repeater $inst]} {
        return ""
      }
      set input [repeater_input $inst]
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Cells left without a load after the rewiring go, and so do the
# repeaters and tie cells that fed only them
proc drop_unloaded {names} {
  global block
  set dropped 0
  while {[llength $names] > 0} {
    set names [lassign $names name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [net_loads $net] > 0} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
      continue
    }
    set inst [$driver getInst]
    if {![is_repeater $inst] && ![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    foreach term [$inst getITerms] {
      set input [$term getNet]
      if {$input ne "NULL" && [$term isInputSignal]} {
        lappend names [$input getName]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr dropped
  }
  return $dropped
}

proc place_beside {inst anchor} {
  set box [$anchor getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  set group [$anchor getGroup]
  if {$group ne "NULL"} {
    $group addInst $inst
  }
}

# ==================================================================
# Flops, clocks and synchronizers
# ==================================================================

# A flop whose data comes from an asynchronous input through buffers
# or inverters alone is a synchronizer's first stage
set first_stages [dict create]
foreach port $env(SCAN_ASYNC_INPUTS) {
  set pending [list [$block findNet $port]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[[$term getMTerm] getName] eq "D"} {
        dict set first_stages [$inst getName] 1
      }
    }
  }
}

set flops   {}
set domains [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$clock ni $env(SCAN_CLOCKS)} {
    error "scan_stitch: [$inst getName] is clocked from '$clock'"
  }
  set box [$inst getBBox]
  lappend flops [list [$inst getName] [expr {[$box xCenter]}] [expr {[$box yCenter]}] $clock]
  dict incr domains $clock
}

puts "Scan flops by clock"
dict for {clock count} $domains {
  puts [format "  %-10s %7d" $clock $count]
}

# ==================================================================
# Port flops
# ==================================================================

# Every chain starts, and where it can ends, on a flop beside the scan
# ports. The long way out to its part is then a whole cycle between
# flops, not the half cycle that the ports leave in the flow's timing.
set port_x 0.0
set port_y 0.0
set port_count 0
foreach term [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[} [$term getName]]} {
    set box [$term getBBox]
    set port_x [expr {$port_x + [$box xCenter]}]
    set port_y [expr {$port_y + [$box yCenter]}]
    incr port_count
  }
}
if {$port_count != 2 * $chain_count} {
  error "scan_stitch: $port_count scan ports for $chain_count chains"
}
set port_x [expr {$port_x / $port_count}]
set port_y [expr {$port_y / $port_count}]

set port_clock [lindex $env(SCAN_CLOCKS) 0]
set nearby {}
foreach item $flops {
  lassign $item name x y clock
  if {$clock eq $port_clock && ![dict exists $first_stages $name]} {
    lappend nearby [list $name [expr {abs($x - $port_x) + abs($y - $port_y)}]]
  }
}
set port_flops [lmap item [lrange [lsort -real -index 1 $nearby] 0 [expr {2 * $chain_count - 1}]] {lindex $item 0}]
set reserved [dict create]
foreach name $port_flops {
  dict set reserved $name 1
}
set flops [lmap item $flops {expr {[dict exists $reserved [lindex $item 0]] ? [continue] : $item}}]

# ==================================================================
# Partition
# ==================================================================

# Halve the flops across the longer side of their box, in proportion to
# the chains on each side, until each part holds one chain
proc partition {items parts} {
  if {$parts == 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis   [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set first  [expr {$parts / 2}]
  set split  [expr {int(round(double([llength $items]) * $first / $parts))}]
  concat [partition [lrange $sorted 0 [expr {$split - 1}]] $first] \
         [partition [lrange $sorted $split end] [expr {$parts - $first}]]
}

# ==================================================================
# Walk
# ==================================================================

# Serpentine over bands across the long axis. The band height follows
# the flop density, so that the turns and the steps along a band cost
# about the same wire.
proc serpentine {items long short ascending} {
  if {[llength $items] == 0} {
    return {}
  }
  set ls [lmap item $items {lindex $item $long}]
  set ss [lmap item $items {lindex $item $short}]
  set low    [tcl::mathfunc::min {*}$ls]
  set length [expr {[tcl::mathfunc::max {*}$ls] - $low}]
  set span   [expr {[tcl::mathfunc::max {*}$ss] - [tcl::mathfunc::min {*}$ss]}]
  set pitch  [expr {max(1.0, sqrt(3.0 * ($length + 1.0) * ($span + 1.0) / [llength $items]))}]

  set bands [dict create]
  foreach item $items {
    dict lappend bands [expr {int(([lindex $item $long] - $low) / $pitch)}] $item
  }
  set order {}
  set turn 0
  foreach band [lsort -integer [expr {$ascending ? "-increasing" : "-decreasing"}] [dict keys $bands]] {
    set direction [expr {$turn % 2 == 0 ? "-increasing" : "-decreasing"}]
    lappend order {*}[lsort -real $direction -index $short [dict get $bands $band]]
    incr turn
  }
  return $order
}

# Out along one half of the part and back along the other, so that the
# chain starts and ends on the part's side nearest the southwest corner
proc walk {items} {
  if {[llength $items] < 2} {
    return $items
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$height >= $width} {
    set long 2
    set short 1
  } else {
    set long 1
    set short 2
  }
  set sorted [lsort -real -index $short $items]
  set half   [expr {[llength $sorted] / 2}]
  concat [serpentine [lrange $sorted 0 [expr {$half - 1}]] $long $short 1] \
         [serpentine [lrange $sorted $half end] $long $short 0]
}

# ==================================================================
# Chains
# ==================================================================

# Parts go to the ports in order of their distance from the southwest
# corner, the nearest to the lowest bit
set parts {}
foreach part [partition $flops $chain_count] {
  set xs [lmap item $part {lindex $item 1}]
  set ys [lmap item $part {lindex $item 2}]
  set distance [expr {[tcl::mathop::+ {*}$xs] + [tcl::mathop::+ {*}$ys]}]
  lappend parts [list [expr {$distance / [llength $part]}] $part]
}
set parts [lmap entry [lsort -real -index 0 $parts] {lindex $entry 1}]

set orphans {}
set lockups 0
set lengths {}
set chain 0

# The flop nearest the end of a run that is no synchronizer's first
# stage moves to the end. A run of first stages alone comes back empty.
proc clear_end {names} {
  global first_stages
  for {set index [expr {[llength $names] - 1}]} {$index >= 0} {incr index -1} {
    set name [lindex $names $index]
    if {![dict exists $first_stages $name]} {
      return [concat [lreplace $names $index $index] [list $name]]
    }
  }
  return {}
}

foreach part $parts {
  # Flops of one clock after another, in the order of SCAN_CLOCKS, so
  # that the chain changes clock once at most
  set runs {}
  foreach clock $env(SCAN_CLOCKS) {
    set members [lmap item $part {expr {[lindex $item 3] eq $clock ? $item : [continue]}}]
    if {[llength $members] > 0} {
      lappend runs [lmap item [walk $members] {lindex $item 0}]
      set last_clock $clock
    }
  }

  # A chain whose last run is on the port flops' clock ends on its second
  # port flop, and any other takes that flop right after the first.
  lassign [lrange $port_flops [expr {2 * $chain}] [expr {2 * $chain + 1}]] head tail
  if {$last_clock eq $port_clock} {
    set order [concat [list $head] {*}$runs [list $tail]]
  } else {
    # No chain may end on a synchronizer's first stage
    set last_run [clear_end [lindex $runs end]]
    if {[llength $last_run] == 0} {
      error "scan_stitch: chain $chain would end on a run of synchronizer first stages"
    }
    set order [concat [list $head $tail] {*}[lrange $runs 0 end-1] $last_run]
  }

  set previous_net  [$block findNet "scan_in\[$chain\]"]
  set previous_inst ""
  set previous_clock ""
  foreach name $order {
    set inst  [$block findInst $name]
    set clock [clock_port [[$inst findITerm CLK] getNet]]

    # A lockup latch, clocked like the launching flop and open while its
    # clock is low, holds the bit for half a cycle across the clock change
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
      set latch_net [odb::dbNet_create $block scan_lockup_${chain}_q]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      place_beside $latch $previous_inst
      set previous_net $latch_net
      incr lockups
    }

    set scan_input [$inst findITerm SI]
    set old_net [$scan_input getNet]
    $scan_input disconnect
    if {$old_net ne "NULL"} {
      lappend orphans [$old_net getName]
    }
    $scan_input connect $previous_net

    set previous_net   [[$inst findITerm QN] getNet]
    set previous_inst  $inst
    set previous_clock $clock
  }

  # scan_out follows the chain only while scan_en is high, so that it
  # stays low in functional use
  set out_net [$block findNet "scan_out\[$chain\]"]
  set driver [net_driver $out_net]
  if {$driver ne ""} {
    $driver disconnect
    foreach term [[$driver getInst] getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set input [$term getNet]
      if {$input ne "NULL"} {
        lappend orphans [$input getName]
      }
    }
    odb::dbInst_destroy [$driver getInst]
  }
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
  [$gate findITerm A] connect $previous_net
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $out_net
  place_beside $gate $previous_inst

  lappend lengths [llength $order]
  incr chain
}

set dropped [drop_unloaded [lsort -unique $orphans]]

# ==================================================================
# Enable tree
# ==================================================================

# Left to the repair, scan_en's 28,000 loads came out as a buffer chain
# 59 levels deep with a 450 ps slew inside it. Loads are grouped by
# location instead, a buffer at each group's centre, level by level.
# The tree ends in one buffer, and its cells and nets are kept from the
# later repairs, which took it apart again for the multicycle setup of
# scan_en and moved its buffers away from their loads.
set leaf_master   [$db findMaster $env(SCAN_ENABLE_LEAF)]
set branch_master [$db findMaster $env(SCAN_ENABLE_BRANCH)]
foreach {name value} [list SCAN_ENABLE_LEAF $leaf_master SCAN_ENABLE_BRANCH $branch_master] {
  if {$value eq "NULL"} {
    error "scan_stitch: no cell $env($name)"
  }
}
lassign $env(SCAN_ENABLE_FANOUT) leaf_size branch_size

# A group is also split while its loads spread wider than span (in
# database units): a leaf of 16 loads in channels 90 um apart drove them
# at 239 ps
proc split_loads {items size {span inf}} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $size && $width + $height <= $span} {
    return [list $items]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  if {[llength $items] <= $size} {
    set split [expr {[llength $items] / 2}]
  } else {
    set groups [expr {([llength $items] + $size - 1) / $size}]
    set split  [expr {$size * ($groups / 2)}]
  }
  concat [split_loads [lrange $sorted 0 [expr {$split - 1}]] $size $span] \
         [split_loads [lrange $sorted $split end] $size $span]
}

# The placer's own repair has already buffered the net: its buffers and
# inverter pairs go, and the loads behind them come back to scan_en
set loads {}
set pending [list $scan_enable 0]
set removed 0
while {[llength $pending] > 0} {
  set pending [lassign $pending net inverted]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[is_repeater $inst]} {
      set flip [expr {[regexp {^(INV|CKINV)} [[$inst getMaster] getName]] ? 1 : 0}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet] [expr {$inverted ^ $flip}]
        }
      }
      continue
    }
    if {$inverted} {
      error "scan_stitch: [$inst getName] takes scan_en inverted"
    }
    lassign [$term getAvgXY] found x y
    if {!$found} {
      set box [$inst getBBox]
      set x [$box xCenter]
      set y [$box yCenter]
    }
    lappend loads [list $term $x $y]
    if {$net ne $scan_enable} {
      $term disconnect
      $term connect $scan_enable
    }
  }
  if {$net ne $scan_enable} {
    odb::dbInst_destroy [[net_driver $net] getInst]
    odb::dbNet_destroy $net
    incr removed
  }
}

set level 0
set enable_buffers 0
set enable_nets {}
while {[llength $loads] > 1} {
  set master [expr {$level == 0 ? $leaf_master : $branch_master}]
  set next {}
  set index 0
  set span [expr {$level == 0 ? $env(SCAN_ENABLE_SPAN) * [$block getDbUnitsPerMicron] : "inf"}]
  foreach group [split_loads $loads [expr {$level == 0 ? $leaf_size : $branch_size}] $span] {
    set name scan_enable_${level}_$index
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_y]
    if {$level <= 1} {
      lappend enable_nets $net
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]))}]

    # The buffer goes to the load nearest the centre, which lies in rows,
    # where the centre itself can fall on a memory
    set nearest [lindex [lsort -real -index 0 [lmap item $group {
      list [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}] [lindex $item 1] [lindex $item 2]
    }]] 0]
    lassign $nearest distance x y
    foreach item $group {
      set term [lindex $item 0]
      $term disconnect
      $term connect $net
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $scan_enable
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] $x $y]
    incr index
    incr enable_buffers
  }
  set loads $next
  incr level
}
# Leaves and their branches are kept from later repairs. The nets above
# them span the core, and the repair gives them repeaters (one such net
# reached 358 ps when kept).
foreach net $enable_nets {
  $net setDoNotTouch 1
  [[net_driver $net] getInst] setDoNotTouch 1
}

# ==================================================================
# Report
# ==================================================================

set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "Scan chains"
for {set chain 0} {$chain < [llength $lengths]} {incr chain} {
  puts [format "  chain %2d %7d" $chain [lindex $lengths $chain]]
}
puts [format "  spread          %5.2f %%" [expr {100.0 * ($longest - $shortest) / $longest}]]
puts [format "  lockup latches  %5d" $lockups]
puts [format "  cells dropped   %5d" $dropped]
puts [format "  enable buffers  %5d in %d levels, %d removed" $enable_buffers $level $removed]
