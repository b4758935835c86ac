#!/usr/bin/env bash
# ------------------------------------------------------------------
# run_checks.sh    own checks must fail on their bad inputs
# ------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0

# The check must exit non-zero and name the planted fault
expect_failure() {
  local name=$1
  local fault=$2
  shift 2
  local output
  if output=$("$@" 2>&1); then
    echo "FAIL $name: the check passed a bad input"
    failed=$((failed + 1))
  elif ! grep -q -- "$fault" <<< "$output"; then
    echo "FAIL $name: the check failed without naming '$fault'"
    failed=$((failed + 1))
  else
    echo "PASS $name: the check rejected its bad input"
    passed=$((passed + 1))
  fi
}

expect_failure check_pending_unlisted "negative and not listed" \
  python3 scripts/check_pending.py --report tests/cases/place_timing_unlisted.txt --pending tests/cases/pending_empty
expect_failure check_pending_missing "does not exist" \
  python3 scripts/check_pending.py --report tests/cases/no_such_report.txt --pending tests/cases/pending_empty
expect_failure check_pending_below_row "FAIL  placed_setup_slack   worst -100.0 ps, total -9875.0 ps, 200 endpoints (below the listed -12.4 ps on 1 endpoint)" \
  python3 scripts/check_pending.py --report tests/cases/place_timing_regressed.txt --pending tests/cases/pending_slack_rows
expect_failure check_pending_more_ends "FAIL  placed_setup_slack   worst -8.0 ps, total -19.5 ps, 3 endpoints (more endpoints than the listed -12.4 ps on 1 endpoint)" \
  python3 scripts/check_pending.py --report tests/cases/place_timing_more_ends.txt --pending tests/cases/pending_slack_rows
expect_failure check_pending_c0_row "FAIL  placed_setup_slack   worst -12.5 ps, total -40.0 ps, 6 endpoints (below the listed -5.0 ps on 2 endpoints)" \
  python3 scripts/check_pending.py --report tests/cases/place_timing_unlisted.txt --pending tests/cases/pending_slack_rows \
  --key-prefix c0_
expect_failure check_pending_unparsed_row "FAIL  placed_setup_slack   worst -12.5 ps, total -40.0 ps, 6 endpoints (open item unparsed" \
  python3 scripts/check_pending.py --report tests/cases/place_timing_unlisted.txt --pending tests/cases/pending_slack_unparsed
expect_failure check_pending_slack_stale "FAIL  placed_setup_slack   worst 2.5 ps, total 0.0 ps, 0 endpoints (met, so" \
  python3 scripts/check_pending.py --report tests/cases/place_timing_met.txt --pending tests/cases/pending_slack_rows
expect_failure check_pending_routed_count "FAIL  routed_slow_setup_slack  worst -3.0 ps, total -5.2 ps (no count of failing endpoints" \
  python3 scripts/check_pending.py --report tests/cases/place_timing_met.txt --routed tests/cases/routed_setup_missed.txt \
  --pending tests/cases/pending_routed_slack
expect_failure check_pending_router_drc "router_drc               3 markers (not listed" \
  python3 scripts/check_pending.py --report tests/cases/place_timing_met.txt --routed tests/cases/routed_drc.txt \
  --pending tests/cases/pending_empty
expect_failure check_pending_unrouted "FAIL  unrouted_nets            3 (not listed" \
  python3 scripts/check_pending.py --report tests/cases/place_timing_met.txt \
  --integrity tests/cases/integrity_unrouted.txt --pending tests/cases/pending_empty
expect_failure check_pending_seeds_unlisted "FAIL  header_limit_seeds       1 seeds with a late header on a0 and b1 (not listed" \
  python3 scripts/check_pending.py --seeds tests/cases/seeds_summary_missed.txt --pending tests/cases/pending_empty
expect_failure check_pending_seeds_c0 "FAIL  header_limit_seeds       c0 refill: 1 of 400 seeds fail" \
  python3 scripts/check_pending.py --seeds tests/cases/seeds_summary_c0_missed.txt --pending signoff/pending --clean-only
expect_failure check_floorplan_wrong_pin "FAIL  pin_side               wr0_valid west" \
  python3 scripts/check_floorplan.py tests/cases/floorplan_wrong_pin.def --lef mem/rxe_sp_256x64.lef

# Six macros alone on a small outline, so the macro count and scan checks
# fail as well and each case names the utilization line
expect_failure check_floorplan_routed_over_row \
  "FAIL  utilization            64.90% (cells 0 um2, macros 4339 um2), 61.0 to 63.0%, missed, over the listed 64.38%" \
  python3 scripts/check_floorplan.py tests/cases/floorplan_routed_over.def --lef mem/rxe_sp_256x64.lef --routed \
  --pending tests/cases/pending_routed_utilization
expect_failure check_floorplan_routed_c0_row \
  "FAIL  utilization            64.90% (cells 0 um2, macros 4339 um2), 61.0 to 63.0%, missed, over the listed 64.50%" \
  python3 scripts/check_floorplan.py tests/cases/floorplan_routed_over.def --lef mem/rxe_sp_256x64.lef --routed \
  --pending tests/cases/pending_routed_utilization --key-prefix c0_
expect_failure check_floorplan_routed_unparsed \
  "FAIL  utilization            64.90% (cells 0 um2, macros 4339 um2), 61.0 to 63.0%, open item unparsed" \
  python3 scripts/check_floorplan.py tests/cases/floorplan_routed_over.def --lef mem/rxe_sp_256x64.lef --routed \
  --pending tests/cases/pending_routed_utilization_unparsed
expect_failure check_floorplan_routed_stale \
  "FAIL  utilization            62.50% (cells 0 um2, macros 4339 um2), 61.0 to 63.0%, met, so" \
  python3 scripts/check_floorplan.py tests/cases/floorplan_routed_met.def --lef mem/rxe_sp_256x64.lef --routed \
  --pending tests/cases/pending_routed_utilization

cell_lef=${FLOW_HOME:-}/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
expect_failure check_chains_broken "breaks after 1 flops at net q_7_0" \
  python3 scripts/check_chains.py tests/cases/scan_chain_broken.def --lef "$cell_lef"
expect_failure check_chains_sync_end "ends on u_core_reset.capture" \
  python3 scripts/check_chains.py tests/cases/scan_chain_sync_end.def --lef "$cell_lef"

expect_failure check_targets_skew "FAIL  clk_skew_fast            75.0 ps" \
  python3 scripts/check_targets.py --summary tests/cases/targets_skew_unlisted.json --units tests/cases/place_units_met.txt --pending tests/cases/pending_empty
expect_failure check_targets_corner "no corner 'fast' for clock 'ctl_clk'" \
  python3 scripts/check_targets.py --summary tests/cases/targets_missing_corner.json --units tests/cases/place_units_met.txt --pending tests/cases/pending_empty
expect_failure check_targets_stale "clk_skew_slow            52.7 ps, limit at most 60 ps (met, so" \
  python3 scripts/check_targets.py --summary tests/cases/targets_met.json --units tests/cases/place_units_met.txt --pending tests/cases/targets_pending_stale
expect_failure check_targets_cells "FAIL  placed_cells             171,230" \
  python3 scripts/check_targets.py --summary tests/cases/targets_met.json --units tests/cases/place_units_oversize.txt \
  --pending tests/cases/pending_empty
expect_failure check_targets_cells_over_row "FAIL  placed_cells             171,230, limit 76,500 to 93,500 (missed, over the listed 122,015)" \
  python3 scripts/check_targets.py --summary tests/cases/targets_met.json --units tests/cases/place_units_oversize.txt \
  --pending tests/cases/targets_pending_cells
expect_failure check_targets_cells_unparsed "FAIL  placed_cells             171,230, limit 76,500 to 93,500 (open item unparsed" \
  python3 scripts/check_targets.py --summary tests/cases/targets_met.json --units tests/cases/place_units_oversize.txt \
  --pending tests/cases/targets_pending_cells_unparsed
expect_failure check_targets_cells_stale "FAIL  placed_cells             84,728, limit 76,500 to 93,500 (met, so" \
  python3 scripts/check_targets.py --summary tests/cases/targets_met.json --units tests/cases/place_units_met.txt \
  --pending tests/cases/targets_pending_cells
expect_failure check_targets_utilization_over_row "FAIL  routed_utilization       64.90%, limit 61 to 63% (missed, over the listed 64.38%)" \
  python3 scripts/check_targets.py --summary tests/cases/targets_utilization_over.json --units tests/cases/place_units_met.txt \
  --pending tests/cases/pending_routed_utilization
expect_failure check_targets_utilization_c0_row "FAIL  routed_utilization       64.90%, limit 61 to 63% (missed, over the listed 64.50%)" \
  python3 scripts/check_targets.py --summary tests/cases/targets_utilization_over.json --units tests/cases/place_units_met.txt \
  --pending tests/cases/pending_routed_utilization --key-prefix c0_
expect_failure check_targets_utilization_unparsed "FAIL  routed_utilization       64.90%, limit 61 to 63% (open item unparsed" \
  python3 scripts/check_targets.py --summary tests/cases/targets_utilization_over.json --units tests/cases/place_units_met.txt \
  --pending tests/cases/pending_routed_utilization_unparsed
expect_failure check_targets_skew_over_row "FAIL  clk_skew_fast            75.0 ps, limit at most 60 ps (missed, over the listed 70.0 ps)" \
  python3 scripts/check_targets.py --summary tests/cases/targets_skew_unlisted.json --units tests/cases/place_units_met.txt \
  --pending tests/cases/targets_pending_skew
expect_failure check_targets_insertion_below_row \
  "FAIL  ctl_clk_insertion_slow   405.2 ps, limit 420 to 480 ps (missed, below the listed 410.0 ps)" \
  python3 scripts/check_targets.py --summary tests/cases/targets_insertion_low.json --units tests/cases/place_units_met.txt \
  --pending tests/cases/targets_pending_insertion

expect_failure pin_table_moved "clk: input clock south M5 9.324 in the layout" \
  python3 scripts/pin_table.py tests/cases/pin_order_moved.def --check tests/cases/pin_order_clocks.csv

expect_failure handoff_driving_cell "calls none of set_driving_cell" \
  make -s handoff_bad

expect_failure lib_figures_no_period "not found: clk minimum_period" \
  python3 scripts/lib_figures.py tests/cases/lib_no_period.lib

expect_failure bump_current_unfed "1 VDD pads have no M9 cut in the map" \
  python3 scripts/bump_current.py tests/cases/bump_current_unfed/pads.def tests/cases/bump_current_unfed --nets VDD

expect_failure check_eco_flop "FAIL  added_flops               1" \
  python3 scripts/check_eco.py tests/cases/eco_a0.def tests/cases/eco_b0_bad.def \
  --lef "$cell_lef" --lef "${cell_lef/_R_/_L_}" --lef "${cell_lef/_R_/_SL_}" \
  --fill 'FILLER*' 'DECAP*' --tap TAPCELL_ASAP7_75t_L

expect_failure frozen_except_stale "1 removed cells unlisted, 1 listed cells not removed" \
  python3 scripts/frozen_except.py tests/cases/frozen_except_report.txt tests/cases/frozen_except_stale.toml

expect_failure reset_x_no_reset "FAIL reset_x: rx_tready unknown" \
  bash scripts/reset_x.sh --out build/checks/reset_x --case tests/cases/reset_x_no_reset.sv

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
