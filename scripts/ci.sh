#!/usr/bin/env bash
# ------------------------------------------------------------------
# ci.sh    checks run on every landing
# ------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"

# Each step leaves its log and its exit status; steps in one lane run in
# order, and lanes run side by side
step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  echo "$status $((SECONDS - start))" > "$out/$name.status"
  return $status
}

# ==================================================================
# Lanes
# ==================================================================

# Function: lock, design, bench, mutants and coverage, then the checks
# that need no layout
function_lane() {
  step mem_views make mem_views
  step signoff_function signoff run signoff/rxe.toml --only lock,rebuilt,design,bench,mutants,coverage \
    --out build/signoff/ci_function
  step own_checks_bad_inputs make check_scripts
  step reset_x make reset_x
  step start_log make start_log start_log_bad
  step walk make walk walk_bad
  step capacity make capacity capacity_bad lanes_bad
}

# B1's patched copy: its benches, the directed commit and refill runs, the planted
# cases of its ECO checks, and its function sign-off
b1_lane() {
  step b1_bench make bench_b1 bench_b1_a0 lanes_b1
  step b1_commit_guard make commit_guard commit_guard_bad commit_flight_bad refill_wait refill_wait_bad
  step b1_planted make eco_b1_bad equiv_b1_b0_bad frozen_except_bad
  step signoff_b1_function signoff run signoff/rxe_b1.toml --only design,bench,mutants,coverage \
    --out build/signoff/ci_b1_function
}

# Flow at full size through detailed routing and the GDS, with the checks
# of the placed design beside the routing
flow_lane() {
  step flow_place make place || return 1
  step floorplan_targets make check_floorplan
  step scan_chains_placed make check_chains
  step signoff_early signoff run signoff/rxe.toml --early build/rxe/3_2_detail_place.def \
    --out build/signoff/ci_early &
  local early=$!
  step scan_shift make scan_shift &
  local shift=$!
  step flow_route make route
  wait $early $shift
}

# C0's copy: every bench run of B1 and the held flush runs, which must
# fail on A0's and B1's RTL, the directed runs, the port runs, which must
# fail on A0's and B1's RTL as well, the header check of the open items,
# and C0's function sign-off
c0_lane() {
  step c0_bench make bench_c0 held_flush held_flush_bad
  step c0_directed make commit_guard_c0 refill_wait_c0 drop_stall drop_stall_bad
  step c0_port_runs make ctl_withdraw ctl_withdraw_bad split_rate split_rate_bad pause_last pause_last_bad
  step pending_seeds make check_pending_seeds
  step signoff_c0_function signoff run signoff/rxe_c0.toml --only design,bench,mutants,coverage \
    --out build/signoff/ci_c0_function
}

# C0's flow through detailed routing and the GDS, its early check on the
# placed design, the proof of its routed netlist, and its own checks
# against A0's floorplan once A0 is routed
c0_flow_lane() {
  step c0_flow make c0_route || return 1
  step signoff_c0_early make early_c0 &
  local early=$!
  step c0_equivalence make equiv_c0
  wait $early
}

# Checks of the routed design
routed_lane() {
  step equivalence make equiv &
  local equivalence=$!
  step routed_targets make check_routed check_sources
  step slack_drc_integrity make check_pending integrity_bad
  step scan_chains_routed make check_chains_routed
  step routed_clock_targets make check_targets
  step floorplan_reference make floorplan_reference_bad
  wait $equivalence
}

# The patched copies and the memory layouts are made once, ahead of the
# lanes that read them, since two lanes making the same copy at once
# break it
step prepare make b1_src c0_src mem_gds

function_lane &
function_pid=$!
b1_lane &
b1_pid=$!
c0_lane &
c0_pid=$!
c0_flow_lane &
c0_flow_pid=$!
flow_lane && routed_lane
wait $c0_flow_pid
[ -f "$out/c0_flow.status" ] && [ "$(cut -d' ' -f1 "$out/c0_flow.status")" = 0 ] \
  && step c0_routed_checks make check_routed_c0
wait $function_pid $b1_pid $c0_pid

# ==================================================================
# Results
# ==================================================================

steps=(prepare mem_views signoff_function own_checks_bad_inputs reset_x start_log walk capacity
       b1_bench b1_commit_guard b1_planted signoff_b1_function c0_bench c0_directed c0_port_runs pending_seeds
       signoff_c0_function flow_place floorplan_targets scan_chains_placed
       signoff_early flow_route equivalence scan_shift routed_targets slack_drc_integrity
       scan_chains_routed routed_clock_targets floorplan_reference c0_flow signoff_c0_early c0_equivalence
       c0_routed_checks)
passed=0
failed=0
failures=()
for name in "${steps[@]}"; do
  echo "=== $name"
  if [ ! -f "$out/$name.status" ]; then
    echo "FAIL $name (not run)"
    failed=$((failed + 1))
    failures+=("$name")
    continue
  fi
  read -r status seconds < "$out/$name.status"
  if [ "$status" -eq 0 ]; then
    echo "PASS $name ($seconds s)"
    passed=$((passed + 1))
  else
    echo "FAIL $name ($seconds s)"
    failed=$((failed + 1))
    failures+=("$name")
  fi
  tail -n 25 "$out/$name.log"
done

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
