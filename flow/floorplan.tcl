# ------------------------------------------------------------------
# floorplan.tcl    outline, macros, pins, rows and taps
# ------------------------------------------------------------------

set stage_input $env(BUILD)/1_synth.v
source flow/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

proc master_area {master} {
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# Snap a length in um to a whole number of grid steps
proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

# ==================================================================
# Outline
# ==================================================================

# Plain flops become scan flops after the floorplan, so they are counted
# at the size of their scan twins
set twins [dict create]
foreach pair $env(SCAN_TWINS) {
  lassign [split $pair :] plain scan
  dict set twins $plain $scan
}

set cell_area  0.0
set scan_area  0.0
set macro_area 0.0
set cell_count 0
set flop_count 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set area [master_area $master]
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {[regexp {^(\w+?)(_ASAP7_75t_\w+)$} [$master getName] -> base flavour] && [dict exists $twins $base]} {
    set twin [[ord::get_db] findMaster [dict get $twins $base]$flavour]
    set area [master_area $twin]
    incr flop_count
  }
  set scan_area [expr {$scan_area + $area}]
}

set growth      $env(CELL_GROWTH)
set utilization $env(CORE_UTILIZATION)
set aspect      $env(ASPECT)
set core_area   [expr {($growth * $scan_area + $macro_area) / $utilization}]

# Sites are 0.054 um wide and rows 0.27 um tall; macros stand on a
# 2.16 um grid in y, where rows and the M4 tracks of their pins meet
set site_width 0.054
set row_height 0.27
set macro_grid 2.16
set margin     $env(CORE_MARGIN)
if {abs($margin / $macro_grid - round($margin / $macro_grid)) > 1e-6} {
  error "floorplan: a core margin of $margin um puts macros flush with the core off the M4 tracks"
}

set core_width  [snap_up [expr {sqrt($core_area / $aspect)}] $site_width]
set core_height [snap_up [expr {$aspect * $core_width}] $row_height]

# The outline was fixed at RTL freeze, so the formula is only reported
if {[info exists env(CORE_WIDTH)] && $env(CORE_WIDTH) ne ""} {
  puts [format "  formula outline     %8.3f x %.3f um" $core_width $core_height]
  set core_width  [snap_up $env(CORE_WIDTH) $site_width]
  set core_height [snap_up $env(CORE_HEIGHT) $row_height]
}

puts "Outline"
puts [format "  standard cells      %8d  %10.1f um2" $cell_count $cell_area]
puts [format "  of them flops       %8d" $flop_count]
puts [format "  with scan flops               %10.1f um2" $scan_area]
puts [format "  macros                        %10.1f um2" $macro_area]
puts [format "  core (%.2f x cells + macros) / %.2f = %.1f um2" $growth $utilization $core_area]

# ==================================================================
# Macro rows in the north
# ==================================================================

# Macros found by their instance names, in name order
proc find_macros {pattern} {
  global block
  set found [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      dict set found [$inst getName] $inst
    }
  }
  if {[dict size $found] == 0} {
    error "floorplan: no macro matches $pattern"
  }
  lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}
}

proc width_of {inst} {
  um [[$inst getMaster] getWidth]
}

proc height_of {inst} {
  um [[$inst getMaster] getHeight]
}

set cache  [concat [find_macros *u_data_ram_*] [find_macros *u_header_ram_*]]
set state  [find_macros *u_state_ram_*]

# Pairs of like macros face each other across a channel: the western one
# mirrored so that its pins face east, the eastern one as drawn. The
# channel widens by up to one M5 track so that the eastern pins stand on
# tracks, which the width here allows for.
set channel     $env(CHANNEL)
set track_reach 0.048
proc pair_width {west {east ""}} {
  global channel track_reach
  set width [expr {[width_of $west] + $channel + $track_reach}]
  if {$east ne ""} {
    set width [expr {$width + [width_of $east]}]
  }
  return $width
}

set pairs {}
foreach {west east} $cache {
  lappend pairs [list $west $east]
}
set state_pairs {}
foreach {west east} $state {
  lappend state_pairs [list $west $east]
}

# The queue-state macros are shorter than a cache row, so they stand in
# a column of their own at the east end of the rows; stacked at the row
# pitch they would leave slivers. Their lowest pin lies 0.05 um above the
# bottom edge, too near the obstruction of a macro abutting below, so the
# pairs are a channel apart, each on the macro grid.
set column_width  [tcl::mathfunc::max 0 {*}[lmap pair $state_pairs {pair_width {*}$pair}]]
set state_height  [height_of [lindex $state 0]]
set state_pitch   [snap_up [expr {$channel + $state_height}] $macro_grid]
set column_height [expr {$state_height + ([llength $state_pairs] - 1) * $state_pitch}]

# Pairs go first-fit into rows no wider than the limit less the column,
# which also keeps the east strip free
set row_limit [expr {min($env(CACHE_ROW_WIDTH), $core_width - $env(EAST_STRIP)) - $column_width}]
set rows      {}
set row_used  {}
foreach pair $pairs {
  set width  [pair_width {*}$pair]
  set placed 0
  for {set row 0} {$row < [llength $rows]} {incr row} {
    if {[lindex $row_used $row] + $width <= $row_limit} {
      lset rows $row [concat [lindex $rows $row] [list $pair]]
      lset row_used $row [expr {[lindex $row_used $row] + $width}]
      set placed 1
      break
    }
  }
  if {!$placed} {
    lappend rows [list $pair]
    lappend row_used $width
  }
}
if {[llength $rows] > 3} {
  error "floorplan: the cache macros need [llength $rows] rows of at most $row_limit um"
}

set cache_height [tcl::mathfunc::max {*}[lmap inst $cache {height_of $inst}]]
set row_pitch    [snap_up $cache_height $macro_grid]
if {$row_pitch - $cache_height > 1e-6} {
  error "floorplan: cache macros of $cache_height um leave slivers between rows on the $macro_grid um grid"
}

# The core's height is set so that the top row stands flush with the
# north edge on the macro grid
set core_llx    $margin
set core_lly    $margin
set top_row_y   [snap_up [expr {$core_lly + $core_height - $cache_height}] $macro_grid]
set core_height [expr {$top_row_y + $cache_height - $core_lly}]
set core_urx    [expr {$core_llx + $core_width}]
set core_ury    [expr {$core_lly + $core_height}]

puts [format "  core                %8.3f x %.3f um (%.1f um2)" $core_width $core_height [expr {$core_width * $core_height}]]
puts [format "  die                 %8.3f x %.3f um" [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]

initialize_floorplan -site $env(SITE) \
  -die_area  [list 0 0 [expr {$core_urx + $margin}] [expr {$core_ury + $margin}]] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $env(KIT)/openRoad/make_tracks.tcl
set_routing_layers -signal $env(SIGNAL_LAYERS) -clock $env(CLOCK_LAYERS)

proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# The memory pins lie on M4 along one edge, under an M4 obstruction
# that covers the macro. Macros whose pins met an M5 track at their inner
# edge left the router shorts and spacing faults against it, so every
# macro that does not abut another stands with an M5 track half an M4
# width inside its pin edge.
set tech    [ord::get_db_tech]
set m5_grid [$block findTrackGrid [$tech findLayer M5]]
lassign [$m5_grid getGridPatternX 0] track_origin track_count track_step
set pin_inset [expr {[[$tech findLayer M4] getWidth] / 2}]

proc pin_offset {inst orientation} {
  global pin_inset
  set master [$inst getMaster]
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    set box   [lindex [[lindex [$term getMPins] 0] getGeometry] 0]
    set point [expr {[$box xMin] + $pin_inset}]
    if {$orientation eq "MY"} {
      return [expr {[$master getWidth] - $point}]
    }
    return $point
  }
}

# Smallest x at or east of the given one with the pins on a track
proc on_track {inst x orientation} {
  global dbu track_origin track_step
  set offset [pin_offset $inst $orientation]
  set point  [expr {round($x * $dbu) + $offset}]
  set track  [expr {int(ceil(double($point - $track_origin) / $track_step))}]
  expr {($track_origin + $track * $track_step - $offset) / double($dbu)}
}

# Places of pairs from x eastwards, abutting back to back, and their
# east end
proc pair_places {pairs x} {
  global channel
  set places {}
  foreach pair $pairs {
    lassign $pair west east
    lappend places [list $west $x MY]
    set x [expr {$x + [width_of $west]}]
    if {$east ne ""} {
      set x [on_track $east [expr {$x + $channel}] R0]
      lappend places [list $east $x R0]
      set x [expr {$x + [width_of $east]}]
    }
  }
  list $places $x
}

proc place_pairs {pairs x y} {
  lassign [pair_places $pairs $x] places end
  foreach place $places {
    lassign $place inst x orientation
    place $inst $x $y $orientation
  }
  return $end
}

# Rows stand from the north edge down, each pushed against the west edge
set y        $top_row_y
set row_ends {}
foreach row $rows {
  set x [place_pairs $row $core_llx $y]
  lappend row_ends $x
  puts [format "  cache row at y %7.2f: %d macros, %.1f um wide" $y [llength [concat {*}$row]] [expr {$x - $core_llx}]]
  set y [expr {$y - $row_pitch}]
}
set cache_bottom [expr {$y + $row_pitch}]

# The column abuts the rows beside it; a shorter row there would leave a
# gap under the channel width
set beside       [expr {int(ceil($column_height / $row_pitch - 1e-6))}]
set column_x     [tcl::mathfunc::max {*}[lrange $row_ends 0 [expr {$beside - 1}]]]
foreach end [lrange $row_ends 0 [expr {$beside - 1}]] {
  if {$end < $column_x && $end > $column_x - $channel} {
    error "floorplan: a cache row ends [expr {$column_x - $end}] um short of the queue-state column"
  }
}
if {$column_x + $column_width > $core_urx - $env(EAST_STRIP)} {
  error "floorplan: the queue-state column reaches into the east strip"
}
set y          [expr {$core_ury - $state_height}]
set column_end $column_x
foreach pair $state_pairs {
  set column_end [expr {max($column_end, [place_pairs [list $pair] $column_x $y])}]
  set y          [expr {$y - $state_pitch}]
}
puts [format "  queue-state column at x %7.2f: %d macros, %.1f um tall" $column_x [llength $state] $column_height]
set cache_east [expr {max($column_end, [tcl::mathfunc::max {*}$row_ends])}]
if {$cache_east - $core_llx > $env(CACHE_ROW_WIDTH)} {
  error "floorplan: the cache rows are [expr {$cache_east - $core_llx}] um wide"
}

# ==================================================================
# Staging row along the south edge
# ==================================================================

# Pairs face shared channels. The row ends at the east strip and keeps
# the southwest corner for the clock entry and the control logic
set staging [find_macros *u_stage_ram*]
set staging_pairs {}
foreach {west east} $staging {
  lappend staging_pairs [list $west $east]
}

# A first trial fixes the span; the row then moves west by whole track
# steps, which keeps every pin on its track
set staging_east [expr {$core_urx - $env(EAST_STRIP)}]
set trial_west   [on_track [lindex $staging 0] $core_llx MY]
set span         [expr {[lindex [pair_places $staging_pairs $trial_west] 1] - $trial_west}]
set steps        [expr {int(floor(($staging_east - $trial_west - $span) / ($track_step / double($dbu)) + 1e-6))}]
set staging_west [expr {$trial_west + $steps * $track_step / double($dbu)}]
if {$staging_west < $core_llx + $env(CORNER_KEEP)} {
  error "floorplan: the staging row of $span um leaves [expr {$staging_west - $core_llx}] um of southwest corner"
}
place_pairs $staging_pairs $staging_west $core_lly
set staging_top [expr {$core_lly + [snap_up [height_of [lindex $staging 0]] $macro_grid]}]
puts [format "  staging row from x %7.2f to %7.2f" $staging_west [expr {$staging_west + $span}]]

# ==================================================================
# Key and indirection macros west of the centre
# ==================================================================

# One row of key and indirection macros stands south of the commit band,
# from the ingress strip eastwards. Two key columns stand back to back:
# the western one faces the ingress strip, the eastern one faces the
# first table across a channel. The tables follow as back-to-back pairs
# with a channel between pairs, so that each pin edge faces a channel.
set tables [find_macros *u_table_ram_*]
set keys   [find_macros *u_key_ram_*]

set column_size  [expr {([llength $keys] + 1) / 2}]
set key_height   [height_of [lindex $keys 0]]
set key_width    [width_of [lindex $keys 0]]
set block_height [expr {max([height_of [lindex $tables 0]], $column_size * $key_height)}]
set centre_x     [expr {($core_llx + $core_urx) / 2}]
set block_x      [on_track [lindex $keys 0] [expr {$core_llx + $env(INGRESS_STRIP)}] R0]
set block_y      [snap_down [expr {$cache_bottom - $env(COMMIT_BAND) - $block_height}] $macro_grid]

set x $block_x
foreach column [list [lrange $keys 0 [expr {$column_size - 1}]] [lrange $keys $column_size end]] \
        orientation {R0 MY} {
  set y $block_y
  foreach key $column {
    place $key $x $y $orientation
    set y [expr {$y + $key_height}]
  }
  set x [expr {$x + $key_width}]
}
foreach {west east} $tables {
  set x [on_track $west [expr {$x + $channel}] R0]
  place $west $x $block_y R0
  set x [expr {$x + [width_of $west]}]
  if {$east ne ""} {
    place $east $x $block_y MY
    set x [expr {$x + [width_of $east]}]
  }
  set block_east $x
}
if {$block_east - [width_of [lindex $tables end]] / 2 > $centre_x} {
  error "floorplan: the key and table row ends at $block_east um, east of the centre"
}
puts [format "  key and table row from x %7.2f to %7.2f, y %7.2f to %7.2f" \
  $block_x $block_east $block_y [expr {$block_y + $block_height}]]

# Every macro keeps a halo free of standard cells
set halo [expr {round($env(MACRO_HALO) * $dbu)}]
foreach inst [concat $cache $state $staging $tables $keys] {
  odb::dbBox_create $inst $halo $halo $halo $halo
}

set placed [llength [concat $cache $state $staging $tables $keys]]
set all [llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
if {$placed != $all} {
  error "floorplan: $placed of $all macros matched a floorplan pattern"
}

# ==================================================================
# Pins by interface
# ==================================================================

proc port_names {patterns} {
  global block
  set names {}
  foreach term [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$term getName]]} {
        lappend names [$term getName]
        break
      }
    }
  }
  return $names
}

# Pin spans count from the die's southwest corner
set third     [expr {$core_height / 3}]
set csr_top   $env(CSR_PIN_SPAN)
set clock_end [expr {$core_llx + $env(CORNER_KEEP) / 2}]

# The refill and completion pins stand east of the memories, over free
# rows, so that their registers sit under them and the port budget is
# not spent crossing the memory rows
set north_west [expr {$cache_east + $env(MACRO_HALO)}]

# A stepping laid out again on A0's floorplan takes every pin from the
# released pin table, at its layer and centre, in A0's pin sizes. The
# table rounds a centre to 1 nm, so each pin is pushed back onto the die
# edge, where A0's pins stand; otherwise pins are placed by interface
# along their edges
if {[info exists env(PIN_TABLE)] && $env(PIN_TABLE) ne ""} {
  set handle [open $env(PIN_TABLE)]
  foreach line [split [read $handle] \n] {
    if {$line eq "" || [string match #* $line] || [string match pin,* $line]} continue
    lassign [split $line ,] pin direction interface edge layer position x y
    place_pin -pin_name $pin -layer $layer -location [list $x $y] \
      -pin_size [dict get $env(PIN_SIZES) $layer] -force_to_die_boundary
  }
  close $handle

  # A size of an odd number of database units comes out one unit larger,
  # so such a pin is cut back on its side away from the die edge
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  foreach term [$block getBTerms] {
    foreach bpin [$term getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {![dict exists $env(PIN_SIZES) [$layer getName]]} continue
        lassign [dict get $env(PIN_SIZES) [$layer getName]] width height
        set width  [expr {round($width * $dbu)}]
        set height [expr {round($height * $dbu)}]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        if {$x2 - $x1 == $width && $y2 - $y1 == $height} continue
        if {$x2 - $x1 > $width} {
          if {$x1 == [$die xMin]} { set x2 [expr {$x1 + $width}] } else { set x1 [expr {$x2 - $width}] }
        }
        if {$y2 - $y1 > $height} {
          if {$y1 == [$die yMin]} { set y2 [expr {$y1 + $height}] } else { set y1 [expr {$y2 - $height}] }
        }
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
      }
    }
  }
} else {
  set_io_pin_constraint -region left:[expr {$csr_top}]-[expr {$cache_bottom}]          -pin_names [port_names {rx_*}]
  set_io_pin_constraint -region left:$core_lly-$csr_top                                 -pin_names [port_names {csr_*}]
  set_io_pin_constraint -region right:[expr {$core_lly + $third}]-[expr {$core_lly + 2 * $third}] -pin_names [port_names {wr0_*}]
  set_io_pin_constraint -region right:$core_lly-[expr {$core_lly + $third}]             -pin_names [port_names {wr1_*}]
  set_io_pin_constraint -region top:$north_west-$core_urx                                -pin_names [port_names {rfl_* cpl_*}]
  set_io_pin_constraint -region bottom:$core_llx-$clock_end                             -pin_names [port_names {clk ctl_clk rst_n ctl_rst_n}]
  set_io_pin_constraint -region bottom:$clock_end-[expr {$core_llx + $env(CORNER_KEEP)}] -pin_names [port_names {scan_*}]

  place_pins -hor_layers {M4 M6} -ver_layers {M5}
}

# ==================================================================
# Rows and taps
# ==================================================================

tapcell -distance $env(TAP_DISTANCE) -tapcell_master $env(TAP_CELL) -endcap_master $env(TAP_CELL) \
  -halo_width_x $env(MACRO_HALO) -halo_width_y $env(MACRO_HALO)

# ==================================================================
# Commit and refill region
# ==================================================================

# Rectangles as {x1 y1 x2 y2} in um
proc subtract {rects cut} {
  lassign $cut cx1 cy1 cx2 cy2
  set pieces {}
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    if {$cx1 >= $x2 || $cx2 <= $x1 || $cy1 >= $y2 || $cy2 <= $y1} {
      lappend pieces $rect
      continue
    }
    if {$cx1 > $x1} { lappend pieces [list $x1 $y1 $cx1 $y2] }
    if {$cx2 < $x2} { lappend pieces [list $cx2 $y1 $x2 $y2] }
    set mx1 [expr {max($x1, $cx1)}]
    set mx2 [expr {min($x2, $cx2)}]
    if {$cy1 > $y1} { lappend pieces [list $mx1 $y1 $mx2 $cy1] }
    if {$cy2 < $y2} { lappend pieces [list $mx1 $cy2 $mx2 $y2] }
  }
  return $pieces
}

proc boxes_area {boxes} {
  set area 0.0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set area [expr {$area + ($x2 - $x1) * ($y2 - $y1)}]
  }
  return $area
}

set halo_um $env(MACRO_HALO)

# Commit and refill read and write all 28 cache and queue-state macros,
# so their cells are guided into the channels between the rows and a
# band south of them
set commit_box [list $core_llx [expr {$cache_bottom - $env(COMMIT_BAND)}] \
                 [expr {min($cache_east + $channel, $core_urx)}] $core_ury]
set region [odb::dbRegion_create $block commit]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}[lmap value $commit_box {expr {round($value * $dbu)}}]
set group [odb::dbGroup_create $region commit]

set area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![regexp {^u_(commit|refill)[./]} [$inst getName]]} {
    continue
  }
  $group addInst $inst
  set area [expr {$area + [master_area [$inst getMaster]]}]
}

set free_boxes [list $commit_box]
foreach inst [concat $cache $state] {
  set box [$inst getBBox]
  set free_boxes [subtract $free_boxes [list [expr {[um [$box xMin]] - $halo_um}] [expr {[um [$box yMin]] - $halo_um}] \
                                            [expr {[um [$box xMax]] + $halo_um}] [expr {[um [$box yMax]] + $halo_um}]]]
}
set free [boxes_area $free_boxes]
puts [format "  commit region y %6.2f to %6.2f, free %6.1f um2, cells %6.1f um2, density %.2f" \
  [lindex $commit_box 1] [lindex $commit_box 3] $free $area [expr {$growth * $area / $free}]]

# ==================================================================
# Parse lane regions
# ==================================================================

# Each lane gets a guide region, one strip of the west half of the
# middle band, less the ingress strip along the rx_ pins, the key and
# table row and the southwest corner
set band_south  [expr {$staging_top + $halo_um}]
set band_north  [expr {$cache_bottom - $env(COMMIT_BAND)}]
set band_west   [expr {$core_llx + $env(INGRESS_STRIP)}]
set band_east   $centre_x
set block_cut   [list [expr {$block_x - $halo_um}] [expr {$block_y - $halo_um}] \
                  [expr {$block_east + $halo_um}] [expr {$block_y + $block_height + $halo_um}]]
set corner_cut  [list $core_llx $core_lly [expr {$core_llx + $env(CORNER_KEEP)}] $csr_top]

set lanes {}
foreach inst [$block getInsts] {
  if {[regexp {^g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    dict lappend lanes $lane $inst
  }
}

# Strips are cut so that every lane gets the same area
proc band_boxes {south north} {
  global band_west band_east block_cut corner_cut
  subtract [subtract [list [list $band_west $south $band_east $north]] $block_cut] $corner_cut
}


set lane_count [dict size $lanes]
set band_area  [boxes_area [band_boxes $band_south $band_north]]
set cuts       [list $band_south]
for {set index 1} {$index < $lane_count} {incr index} {
  set low  $band_south
  set high $band_north
  for {set step 0} {$step < 40} {incr step} {
    set middle [expr {($low + $high) / 2}]
    if {[boxes_area [band_boxes $band_south $middle]] < $index * $band_area / $lane_count} {
      set low $middle
    } else {
      set high $middle
    }
  }
  lappend cuts [snap_down $high $row_height]
}
lappend cuts $band_north

set index 0
foreach lane [lsort -integer [dict keys $lanes]] {
  set south [lindex $cuts $index]
  set north [lindex $cuts [expr {$index + 1}]]
  set boxes [band_boxes $south $north]
  set region [odb::dbRegion_create $block lane_$lane]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  }
  set box_area [boxes_area $boxes]
  set group [odb::dbGroup_create $region lane_$lane]
  set area 0.0
  foreach inst [dict get $lanes $lane] {
    $group addInst $inst
    set area [expr {$area + [master_area [$inst getMaster]]}]
  }
  set density [expr {$growth * $area / $box_area}]
  puts [format "  lane %s region y %6.2f to %6.2f, %6.1f um2, cells %6.1f um2, density %.2f" \
    $lane $south $north $box_area $area $density]
  if {$density > $env(LANE_DENSITY)} {
    puts "  warning: lane $lane is denser than [expr {$env(LANE_DENSITY)}]"
  }
  incr index
}

save_checkpoint 2_1_floorplan
