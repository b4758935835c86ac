# ------------------------------------------------------------------
# finish.tcl    fill, final checkpoint and routed timing
# ------------------------------------------------------------------

set stage_input $env(BUILD)/5_2_detail_route.odb
source flow/load_corners.tcl

set report $build/reports/6_final.txt

# ==================================================================
# Fill
# ==================================================================

# Every row is filled, as the kit's layout rules ask
filler_placement $env(FILL_CELLS)
global_connect
check_placement -verbose

# ==================================================================
# Checks
# ==================================================================

drt::check_drc -output_file $build/reports/6_final_drc.rpt
set handle  [open $build/reports/6_final_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $handle]]
close $handle

# The kit's technology LEF has no antenna rules, so this finds nothing
set antennas [check_antennas -report_file $build/reports/6_final_antennas.txt]

# ==================================================================
# Final checkpoint
# ==================================================================

# The DEF holds the router's patches, which sign-off reads from it
save_checkpoint 6_final

# Taps, fill and decap carry no logic, so the netlist leaves them out
write_verilog -remove_cells [concat $env(TAP_CELL) $env(FILL_CELLS)] $build/6_final.v

# ==================================================================
# Routed timing
# ==================================================================

# The final DEF is extracted by OpenROAD's extractor, which sign-off
# uses too, because the router's own extraction read fast-corner hold
# up to 3 ps better on the same layout (R10). The kit has one set of
# extraction rules, which serves both corners.
set env(EXTRACT_DEF)  $build/6_final.def
set env(EXTRACT_SPEF) $build/6_final.spef
exec openroad -no_init -no_splash -threads $env(THREADS) -exit flow/extract.tcl >@ stdout 2>@ stderr
foreach corner $env(CORNERS) {
  read_spef -corner $corner $build/6_final.spef
}

# The input budgets' reference register is picked again on these wires,
# and the parasitics are read once more after the constraints
read_sdc $env(SDC_FILE)
foreach corner $env(CORNERS) {
  read_spef -corner $corner $build/6_final.spef
}

set out [open $report w]
puts $out "Routed design, extracted wires"
puts $out ""
puts $out [format "%-22s %12d" "router DRC markers" $markers]
puts $out [format "%-22s %12d" "antenna violations" $antennas]
puts $out ""
puts $out [format "%-8s %-8s %12s %14s" corner check "worst (ps)" "total (ps)"]
foreach corner $env(CORNERS) {
  foreach {check side} {setup max hold min} {
    puts $out [format "%-8s %-8s %12.1f %14.1f" $corner $check \
      [worst_slack -corner $corner -$side] [total_negative_slack -corner $corner -$side]]
  }
}
close $out

report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -corner [lindex $env(CORNERS) 0] -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -corner [lindex $env(CORNERS) end] -fields {slew cap fanout} -digits 1 >> $report

# Worst hold ends at the fast corner, one path each
report_checks -path_delay min -corner [lindex $env(CORNERS) end] -group_path_count 20 -endpoint_path_count 1 \
  -format summary -digits 2 > $build/reports/6_final_hold.txt
