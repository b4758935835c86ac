# ------------------------------------------------------------------
# detail_route.tcl    detailed routes on the tracks
# ------------------------------------------------------------------

set stage_input $env(BUILD)/5_1_global_route.odb
source flow/load_corners.tcl

set report $build/reports/5_2_detail_route.txt

# ==================================================================
# Detailed routes
# ==================================================================

detailed_route -output_drc $build/reports/5_2_route_drc.rpt -verbose 1

# The kit's technology LEF has no antenna rules, so this finds nothing
set antennas [check_antennas -report_file $build/reports/5_2_antennas.txt]

# ==================================================================
# Repair on extracted wires
# ==================================================================

# Routed clock wires are slower than their estimate, so the tree is
# evened out again on extracted wires first
if {[info commands balance_clock_tree] ne ""} {
  balance_clock_tree $env(CTS_MAX_SKEW) $env(CTS_MAX_SLEW) $env(KIT)/rcx_patterns.rules
}

# Port budgets count from the register nearest the mean arrival, which
# was picked when the constraints were read, before any wire was known.
# The constraints are read again on extracted wires, so that hold repair
# sees input paths as sign-off does (in R10 the first pick came 6 ps
# late at the fast corner).
extract_parasitics -for_timing -ext_model_file $env(KIT)/rcx_patterns.rules
read_sdc $env(SDC_FILE)

# The router's own repair reroutes what it changes, extracts again and
# undoes rounds that lose
if {[info commands repair_routed] ne ""} {
  repair_routed $env(KIT)/rcx_patterns.rules $env(HOLD_MARGIN) $env(SLEW_MARGIN)
}

# ==================================================================
# Report
# ==================================================================

# Markers are counted again after the repair's own routing
drt::check_drc -output_file $build/reports/5_2_route_drc.rpt
set handle  [open $build/reports/5_2_route_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $handle]]
close $handle

set out [open $report w]
puts $out "Detailed routes"
puts $out ""
puts $out [format "%-22s %12d" "router DRC markers" $markers]
puts $out [format "%-22s %12d" "antenna violations" $antennas]
close $out

save_checkpoint 5_2_detail_route
