# ------------------------------------------------------------------
# global_place.tcl    timing-driven global placement and repair
# ------------------------------------------------------------------

set stage_input $env(BUILD)/2_3_scan.odb
source flow/load.tcl

set_dont_use $env(PLACE_DONT_USE)

# ==================================================================
# Global placement
# ==================================================================

# The timing passes weight nets but leave the netlist as it is: the
# buffers and sizes of the early passes, kept by default, were 15,911 of
# R10's placed cells, and the repair after the scan chains buffers the
# finished placement instead (record of run R11c, section 4)
global_placement -timing_driven -virtual_cts -keep_resize_below_overflow 0 \
  -density $env(PLACE_DENSITY) -random_seed $env(PLACE_SEED)

# ==================================================================
# North input registers
# ==================================================================

# The refill and completion registers that take the north inputs are moved
# under their pins, east of the top memory row, and leave the commit
# region. Their loads lie south of the rows, which pulled one such
# register 140 um away and left the 400 ps port budget to cross the
# memories (-220 ps).
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set halo  [expr {round($env(MACRO_HALO) * $dbu)}]

set top_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMax] >= [$core yMax] - $halo} {
    lappend top_row [list [expr {[[$inst getBBox] xMin] - $halo}] [expr {[[$inst getBBox] xMax] + $halo}]]
  }
}
set gaps {}
set x [$core xMin]
foreach span [lsort -integer -index 0 $top_row] {
  lassign $span west east
  if {$west > $x} {
    lappend gaps [list $x $west]
  }
  set x [expr {max($x, $east)}]
}
if {$x < [$core xMax]} {
  lappend gaps [list $x [$core xMax]]
}
if {[llength $gaps] == 0} {
  error "global_place: the top memory row leaves no channel"
}

# Registers that an input port feeds, behind the buffers and inverters
# that the placer's timing estimate may have put on it
proc port_registers {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} {
          if {$inst ni $found} {
            lappend found $inst
          }
        } elseif {[regexp {^(BUF|INV)} [$master getName]] && [$iterm isInputSignal]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# Registers are spread down the channel nearest their pin, a few to a
# row, so that legalization moves them little
set north_regs {}
set fill {}
foreach term [$block getBTerms] {
  if {![string match rfl_* [$term getName]] && ![string match cpl_* [$term getName]]} {
    continue
  }
  set net [$term getNet]
  if {$net eq "NULL" || [$term getIoType] ne "INPUT"} {
    continue
  }
  set pin_x [[$term getBBox] xCenter]
  set best  {}
  foreach gap $gaps {
    lassign $gap west east
    set centre   [expr {($west + $east) / 2}]
    set distance [expr {abs($centre - $pin_x)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $west $east]
    }
  }
  lassign $best distance west east
  foreach inst [port_registers $net] {
    set master [$inst getMaster]
    set row_height [$master getHeight]
    set count [expr {[dict exists $fill $west] ? [dict get $fill $west] : 0}]
    dict set fill $west [expr {$count + 1}]
    set slots [expr {max(1, int(($east - $west) / (2 * [$master getWidth])))}]
    set x [expr {$west + ($count % $slots) * 2 * [$master getWidth]}]
    set y [expr {[$core yMax] - (1 + $count / $slots) * $row_height}]
    set group [$inst getGroup]
    if {$group ne "NULL"} {
      $group removeInst $inst
    }
    $inst setLocation $x $y
    lappend north_regs [list $inst [$term getName]]
  }
}
set moved [llength $north_regs]
if {$moved == 0} {
  error "global_place: no register takes a rfl_ or cpl_ input"
}
puts "global_place: $moved north input registers moved under their pins"

# ==================================================================
# Scan chains
# ==================================================================

# Chains follow the placed flops, and are stitched ahead of the port
# buffers and repair so that their nets get both
source flow/scan_stitch.tcl

# ==================================================================
# Ports and design rules
# ==================================================================

estimate_parasitics -placement

# Every port that switches gets its own buffer at the edge
buffer_ports -inputs -outputs

# The north input registers' port buffers stand beside them
foreach item $north_regs {
  lassign $item inst port
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    if {$buffer ne $inst && ![[$buffer getMaster] isSequential]} {
      lassign [$inst getLocation] x y
      $buffer setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
    }
  }
}

# Each tie output gets its own cell beside its load
repair_tie_fanout -separation 1 [lindex $env(TIE_LOW) 0]/[lindex $env(TIE_LOW) 1]
repair_tie_fanout -separation 1 [lindex $env(TIE_HIGH) 0]/[lindex $env(TIE_HIGH) 1]

# Slew, capacitance and fanout, scan_en's tree among them
repair_design

# ==================================================================
# Regions
# ==================================================================

# The unit regions have guided global placement and go now. Repair and
# tree buffers join no group, and the legalizer keeps such cells out of
# every region: with the commit region kept, its repair buffers were
# pushed to the region's edges and chains of them ran 800 um (-207 ps).
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

save_checkpoint 3_1_global_place
