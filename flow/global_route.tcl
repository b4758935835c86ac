# ------------------------------------------------------------------
# global_route.tcl    global routes and repair on their wires
# ------------------------------------------------------------------

set stage_input $env(BUILD)/4_1_cts.odb
source flow/load_corners.tcl

set report $build/reports/5_1_global_route.txt

# ==================================================================
# Global routes
# ==================================================================

# Capacity is held back on every signal layer for the detailed router's
# pin access and the wider clock nets
foreach {layers share} $env(ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layers $share
}

# Each gcell edge over its adjusted capacity is listed in the congestion
# report, which is written only when there is one
set congestion $build/reports/5_1_congestion.rpt
file delete $congestion
global_route -congestion_iterations 100 -verbose -congestion_report_file $congestion

# ==================================================================
# Repair on the routes
# ==================================================================

estimate_parasitics -global_routing

# Setup can be left to the repair on extracted wires, where the
# estimate on global routes reads much later than the extraction
repair_design -slew_margin $env(SLEW_MARGIN)
if {$env(GLOBAL_ROUTE_SETUP_REPAIR)} {
  repair_timing -setup
}
repair_timing -hold -hold_margin $env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

# The repaired design is routed again in full: an incremental route of
# the changed nets alone left twice the overflow
file delete $congestion
global_route -congestion_iterations 100 -verbose -congestion_report_file $congestion

# ==================================================================
# Antennas
# ==================================================================

# The kit's technology LEF has no antenna rules, so the check is run
# only to show that it finds nothing
set antennas [check_antennas -report_file $build/reports/5_1_antennas.txt]

# ==================================================================
# Report
# ==================================================================

# Overflow: the gcell edges over capacity and the tracks they lack
set edges  0
set tracks 0
if {[file exists $congestion]} {
  set handle [open $congestion]
  foreach {match excess} [regexp -all -inline {congestion:(\d+)} [read $handle]] {
    incr edges
    incr tracks $excess
  }
  close $handle
}

estimate_parasitics -global_routing
set out [open $report w]
puts $out "Global routes, estimated wires"
puts $out ""
puts $out [format "%-22s %12d tracks on %d gcell edges" "overflow" $tracks $edges]
puts $out [format "%-22s %12s %14s" "" "worst (ps)" "total (ps)"]
foreach {check side} {setup max hold min} {
  puts $out [format "%-22s %12.1f %14.1f" $check [worst_slack -$side] [total_negative_slack -$side]]
}
puts $out [format "%-22s %12d" "antenna violations" $antennas]
close $out
report_check_types -max_slew -max_capacitance -max_fanout >> $report

save_checkpoint 5_1_global_route
