# ------------------------------------------------------------------
# pdn.tcl    power grid and bump pads
# ------------------------------------------------------------------

set stage_input $env(BUILD)/2_1_floorplan.odb
source flow/load.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ==================================================================
# Supplies
# ==================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==================================================================
# Bump lattice
# ==================================================================

# Each rail's bumps stand on a square pitch, the VSS array half a pitch
# off the VDD array in x and y. The lattice is centred on the core and
# reaches as near its edges as the die lets the pads stand.
set bump_pitch [expr {double($env(BUMP_PITCH))}]
set pad_size   [expr {double($env(BUMP_PAD))}]
set half_pitch [expr {$bump_pitch / 2}]

set core     [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set margin   [expr {$core_llx - [[$block getDieArea] xMin] / double($dbu)}]
set reach    [expr {$pad_size / 2 - $margin}]

set columns [expr {int(floor(($core_urx - $core_llx - 2 * $reach) / $half_pitch))}]
set rows    [expr {int(floor(($core_ury - $core_lly - 2 * $reach) / $half_pitch))}]
set first_x [expr {$core_llx + ($core_urx - $core_llx - $columns * $half_pitch) / 2}]
set first_y [expr {$core_lly + ($core_ury - $core_lly - $rows * $half_pitch) / 2}]

# ==================================================================
# Core grid
# ==================================================================

# M8 and M9 carry no signals and hold a dense mesh of 1.6 um straps.
# Their pitch divides the bump pitch an odd number of times, so that a
# strap of its own rail runs through the centre of every pad.
set strap_width 1.6
set strap_pitch [expr {$bump_pitch / $env(BUMP_STRAPS)}]
set strap_space [expr {$strap_pitch / 2 - $strap_width}]

proc strap_offset {first origin} {
  global strap_pitch strap_width
  set offset [expr {fmod($first - $origin, $strap_pitch)}]
  if {$offset < $strap_width / 2} {
    set offset [expr {$offset + $strap_pitch}]
  }
  return $offset
}

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 5.056 -pitch 11.20 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_space -pitch $strap_pitch \
  -offset [strap_offset $first_y $core_lly]
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_space -pitch $strap_pitch \
  -offset [strap_offset $first_x $core_llx]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays above M6 break the cut spacing rules of V6 and
# V8, so their cuts are spread
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ==================================================================
# Macro grid
# ==================================================================

# The memories bring their supply on M4 and block only M1 to M4, so the
# core's M5 and M6 straps run over them and take vias down to their pins
define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo $env(MACRO_HALO)
add_pdn_connect -grid memories -layers {M4 M5}

pdngen -dont_add_pins -failed_via_report $build/reports/2_2_pdn_vias.txt

# ==================================================================
# Bump pads
# ==================================================================

# Each bump lands on a square pad on the Pad layer, which is the supply
# pin there. M9 is limited to 2 um, so a pad stands on the M9 straps of
# its rail below it through V9 arrays. The technology LEF's own V9 cut
# is 32 nm, which the deck does not take, so the arrays are drawn with
# 40 nm cuts on a 0.2 um pitch.
set pad_layer [$tech findLayer Pad]
set m9        [$tech findLayer M9]
set v9        [$tech findLayer V9]
set half_pad  [expr {$pad_size / 2}]
set pad_vias  [dict create]

proc pad_via {width height} {
  global block m9 v9 pad_layer pad_vias
  set name "pad_v9_${width}_${height}"
  if {[dict exists $pad_vias $name]} {
    return [dict get $pad_vias $name]
  }
  set cut   40
  set pitch 200
  set columns [expr {($width  - 2 * 20 - $cut) / $pitch + 1}]
  set rows    [expr {($height - 2 * 20 - $cut) / $pitch + 1}]
  set edge_x  [expr {($width  - ($columns - 1) * $pitch - $cut) / 2}]
  set edge_y  [expr {($height - ($rows - 1) * $pitch - $cut) / 2}]

  set via    [odb::dbVia_create $block $name]
  set params [$via getViaParams]
  $params setBottomLayer $m9
  $params setCutLayer $v9
  $params setTopLayer $pad_layer
  $params setXCutSize $cut
  $params setYCutSize $cut
  $params setXCutSpacing [expr {$pitch - $cut}]
  $params setYCutSpacing [expr {$pitch - $cut}]
  $params setNumCutCols $columns
  $params setNumCutRows $rows
  $params setXBottomEnclosure $edge_x
  $params setYBottomEnclosure $edge_y
  $params setXTopEnclosure $edge_x
  $params setYTopEnclosure $edge_y
  $via setViaParams $params
  dict set pad_vias $name $via
  return $via
}

proc add_pad {net x y} {
  global block dbu pad_layer m9 half_pad
  set box [lmap value [list [expr {$x - $half_pad}] [expr {$y - $half_pad}] \
                            [expr {$x + $half_pad}] [expr {$y + $half_pad}]] \
             {expr {round($value * $dbu)}}]
  lassign $box pad_llx pad_lly pad_urx pad_ury
  set swire [lindex [$net getSWires] 0]
  odb::dbSBox_create $swire $pad_layer {*}$box STRIPE

  set term [$block findBTerm [$net getName]]
  if {$term eq "NULL"} {
    set term [odb::dbBTerm_create $net [$net getName]]
    $term setIoType INOUT
    $term setSigType [$net getSigType]
    $term setSpecial
  }
  set pin [odb::dbBPin_create $term]
  odb::dbBox_create $pin $pad_layer {*}$box
  $pin setPlacementStatus FIRM

  set straps 0
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $m9} {
        continue
      }
      set llx [expr {max([$shape xMin], $pad_llx)}]
      set urx [expr {min([$shape xMax], $pad_urx)}]
      set lly [expr {max([$shape yMin], $pad_lly)}]
      set ury [expr {min([$shape yMax], $pad_ury)}]
      if {$urx - $llx < 0.4 * $dbu || $ury - $lly < 0.4 * $dbu} {
        continue
      }
      set via [pad_via [expr {$urx - $llx}] [expr {$ury - $lly}]]
      odb::dbSBox_create $swire $via [expr {($llx + $urx) / 2}] [expr {($lly + $ury) / 2}] STRIPE
      incr straps
    }
  }
  return $straps
}

set pads [dict create]
foreach {name shift} [list VDD 0.0 VSS $half_pitch] {
  set net [$block findNet $name]
  for {set x [expr {$first_x + $shift}]} {$x <= $core_urx - $reach + 0.001} {set x [expr {$x + $bump_pitch}]} {
    for {set y [expr {$first_y + $shift}]} {$y <= $core_ury - $reach + 0.001} {set y [expr {$y + $bump_pitch}]} {
      set straps [add_pad $net $x $y]
      if {$straps < 2} {
        error [format "bump %s at %.3f %.3f stands on %d M9 straps" $name $x $y $straps]
      }
      dict incr pads $name
      puts [format "  bump %s at %8.3f %8.3f on %d straps" $name $x $y $straps]
    }
  }
}
puts [format "Bump pads of %.1f um on a %.1f um pitch: %d VDD, %d VSS; M8 and M9 straps on %.3f um" \
        $pad_size $bump_pitch [dict get $pads VDD] [dict get $pads VSS] $strap_pitch]

check_power_grid -net VDD
check_power_grid -net VSS

save_checkpoint 2_2_pdn
