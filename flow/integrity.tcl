# ------------------------------------------------------------------
# integrity.tcl    constraints, macros, supplies and wires of a stage
# ------------------------------------------------------------------
# INTEGRITY_STAGE names the checkpoint, INTEGRITY_REPORT the report.
# INTEGRITY_SDC, if set, is read after the constraints, and
# INTEGRITY_STRIP, if set, names a net whose wire is dropped in memory
# before the count; both serve the planted-input runs.

# ==================================================================
# Object queries
# ==================================================================

# Each query that the constraints make is counted when it finds nothing
set ::unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$query ::integrity_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::integrity_QUERY {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}

set stage_input $env(INTEGRITY_STAGE)
source flow/load.tcl
if {[info exists env(INTEGRITY_SDC)] && $env(INTEGRITY_SDC) ne ""} {
  read_sdc $env(INTEGRITY_SDC)
}

foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$query {}
  rename ::integrity_$query ::$query
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set lines {}

# ==================================================================
# Unconstrained endpoints
# ==================================================================

# check_setup lists every endpoint that lacks a check of either kind.
# The reset inputs' first stages have a bounded setup path and a false
# hold path by a written exception, so only endpoints with no setup
# path count.
with_output_to_variable listing { check_setup -verbose -unconstrained_endpoints }
set listed    {}
set announced 0
foreach line [split $listing "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$} $line -> announced]} {
    continue
  }
  if {[regexp {^\s+(\S+)$} $line -> pin]} {
    lappend listed $pin
    continue
  }
  error "integrity: unparsed check_setup line '$line'"
}
if {$announced != [llength $listed]} {
  error "integrity: check_setup announced $announced endpoints and listed [llength $listed]"
}

set unconstrained {}
set hold_only     {}
foreach pin $listed {
  set found [get_pins -quiet $pin]
  if {$found eq ""} {
    set found [get_ports -quiet $pin]
  }
  if {$found ne "" && [llength [find_timing_paths -to $found -path_delay max]] > 0} {
    lappend hold_only $pin
  } else {
    lappend unconstrained $pin
  }
}

# ==================================================================
# Macros
# ==================================================================

# Every memory is fixed inside the core, in a legal orientation, and
# clear of the others
set core     [$block getCoreArea]
set boxes    {}
set illegal  {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "$name not fixed ([$inst getPlacementStatus])"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend illegal "$name orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name outside the core"
  }
  foreach {other x0 y0 x1 y1} $boxes {
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend illegal "$name overlaps $other"
    }
  }
  lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set macros [expr {[llength $boxes] / 5}]

# ==================================================================
# Supplies
# ==================================================================

# Every supply pin of every instance is on a supply net of its own kind
set unsupplied {}
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set kind [[$term getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind || ![$net isSpecial]} {
      lappend unsupplied "[$inst getName]/[[$term getMTerm] getName]"
    }
  }
}

# ==================================================================
# Wires
# ==================================================================

if {[info exists env(INTEGRITY_STRIP)] && $env(INTEGRITY_STRIP) ne ""} {
  set stripped [$block findNet $env(INTEGRITY_STRIP)]
  if {$stripped eq "NULL" || [$stripped getWire] eq "NULL"} {
    error "integrity: no routed net $env(INTEGRITY_STRIP) to strip"
  }
  odb::dbWire_destroy [$stripped getWire]
}

# Every signal net with two or more pins has a wire
set unrouted {}
set routed   0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  } else {
    incr routed
  }
}

# ==================================================================
# Report
# ==================================================================

set out [open $env(INTEGRITY_REPORT) w]
puts $out "Integrity of [file tail $stage_input]"
puts $out ""
puts $out [format "%-26s %8d" "unconstrained endpoints" [llength $unconstrained]]
puts $out [format "%-26s %8d" "unmatched constraints" [llength $::unmatched]]
puts $out [format "%-26s %8d" "illegal macros" [llength $illegal]]
puts $out [format "%-26s %8d" "unconnected supply pins" [llength $unsupplied]]
puts $out [format "%-26s %8d" "unrouted nets" [llength $unrouted]]
puts $out ""
puts $out [format "%-26s %8d" "hold-only exceptions" [llength $hold_only]]
puts $out [format "%-26s %8d" "macros" $macros]
puts $out [format "%-26s %8d" "routed nets" $routed]
foreach {title items} [list "Unconstrained endpoints" $unconstrained "Unmatched constraints" $::unmatched \
                         "Illegal macros" $illegal "Unconnected supply pins" $unsupplied \
                         "Unrouted nets" $unrouted "Hold-only exceptions" $hold_only] {
  if {[llength $items] == 0} {
    continue
  }
  puts $out ""
  puts $out "$title"
  foreach item [lrange $items 0 49] {
    puts $out "  $item"
  }
  if {[llength $items] > 50} {
    puts $out "  ... [expr {[llength $items] - 50}] more"
  }
}
close $out
