# ------------------------------------------------------------------
# summary.tcl    utilization, clock and flavour figures of a checkpoint
# ------------------------------------------------------------------
# SUMMARY_STAGE names the checkpoint; its SPEF is read where the stage
# wrote one, else wires are estimated from the placement.

set stage        $env(SUMMARY_STAGE)
set stage_input  $env(BUILD)/$stage.odb
source flow/load_corners.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

set spef $build/$stage.spef
if {[file exists $spef]} {
  foreach corner $env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set wires extracted
} else {
  estimate_parasitics -placement
  set wires estimated
}

# ==================================================================
# Area
# ==================================================================

# Utilization counts standard cells with taps, no fill or decap, and
# macros, over the core
set core        [$block getCoreArea]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]

set cell_area  0.0
set macro_area 0.0
set cells      0
set hold_cells 0
set hold_area  0.0
set flavours   [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {$name in $env(FILL_CELLS)} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match $env(TAP_CELL) $name]} {
    continue
  }
  incr cells

  # Hold repair names its buffers hold*
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    dict incr flavours $flavour
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set aspect      [expr {$core_height / $core_width}]
set slvt        [expr {100.0 * [dict get $flavours SL] / $cells}]
set hold_share  [expr {100.0 * $hold_area / $cell_area}]

# ==================================================================
# Clock arrivals
# ==================================================================

# Each sink's arrival is the middle of its early and late arrival at the
# corner, counted from the clock's rising edge. Sinks are the register
# clock pins and the memory clock pins; clock gates are left out.
proc sink_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match $::env(CLOCK_GATE_CELLS) [get_property $cell ref_name]]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

proc arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "($clock ^) r "
  set at   [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "summary: no rising arrival of $clock at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

set memories {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend memories [$master getName]
    }
  }
}

set clocks  [dict create]
set extreme {}
foreach clock [lmap item [all_clocks] {get_name $item}] {
  set pins   [sink_pins $clock]
  set macros 0
  foreach pin $pins {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $memories} {
      incr macros
    }
  }
  foreach corner $env(CORNERS) {
    set times [lmap pin $pins {arrival $pin $clock $corner}]
    set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low   [tcl::mathfunc::min {*}$times]
    set high  [tcl::mathfunc::max {*}$times]
    dict set clocks $clock $corner [dict create sinks [llength $pins] memory_pins $macros \
      mean_ps $mean min_ps $low max_ps $high skew_ps [expr {$high - $low}]]
    set ranked [lsort -real -index 0 [lmap pin $pins time $times {list $time [get_full_name $pin]}]]
    lappend extreme [list $clock $corner [lrange $ranked 0 2] [lrange $ranked end-2 end]]
  }
}

# ==================================================================
# Report
# ==================================================================

set out [open $build/reports/${stage}_summary.json w]
puts $out "\{"
puts $out [format {  "stage": "%s",} $stage]
puts $out [format {  "wires": "%s",} $wires]
puts $out [format {  "core_width_um": %.3f,} $core_width]
puts $out [format {  "core_height_um": %.3f,} $core_height]
puts $out [format {  "aspect": %.4f,} $aspect]
puts $out [format {  "cell_area_um2": %.1f,} $cell_area]
puts $out [format {  "macro_area_um2": %.1f,} $macro_area]
puts $out [format {  "utilization_pct": %.2f,} $utilization]
puts $out [format {  "standard_cells": %d,} $cells]
puts $out [format {  "slvt_pct": %.2f,} $slvt]
puts $out [format {  "hold_buffers": %d,} $hold_cells]
puts $out [format {  "hold_buffer_area_um2": %.1f,} $hold_area]
puts $out [format {  "hold_buffer_pct": %.2f,} $hold_share]
puts $out "  \"clocks\": \{"
set clock_lines {}
dict for {clock corners} $clocks {
  set corner_lines {}
  dict for {corner figures} $corners {
    set fields [lmap {key value} $figures {
      format {"%s": %s} $key [expr {[string is integer $value] ? $value : [format %.1f $value]}]
    }]
    lappend corner_lines [format {      "%s": {%s}} $corner [join $fields ", "]]
  }
  lappend clock_lines [format "    \"%s\": \{\n%s\n    \}" $clock [join $corner_lines ",\n"]]
}
puts $out [join $clock_lines ",\n"]
puts $out "  \}"
puts $out "\}"
close $out

puts [format "%-26s %s (%s wires)" "Stage" $stage $wires]
puts [format "%-26s %.1f x %.1f um, aspect %.3f" "Core" $core_width $core_height $aspect]
puts [format "%-26s %.2f%% (cells %.0f um2, macros %.0f um2)" "Utilization" $utilization $cell_area $macro_area]
puts [format "%-26s %.2f%% of %d cells" "SLVT" $slvt $cells]
puts [format "%-26s %d, %.0f um2, %.2f%% of cell area" "Hold buffers" $hold_cells $hold_area $hold_share]
puts [format "%-8s %-6s %6s %7s %8s %8s %8s %8s" clock corner sinks memory "mean ps" "min ps" "max ps" "skew ps"]
dict for {clock corners} $clocks {
  dict for {corner figures} $corners {
    dict with figures {
      puts [format "%-8s %-6s %6d %7d %8.1f %8.1f %8.1f %8.1f" $clock $corner $sinks $memory_pins $mean_ps $min_ps $max_ps $skew_ps]
    }
  }
}

puts ""
puts "Earliest and latest sinks"
foreach entry $extreme {
  lassign $entry clock corner early late
  foreach item [concat $early $late] {
    puts [format "%-8s %-6s %8.1f  %s" $clock $corner {*}$item]
  }
}
