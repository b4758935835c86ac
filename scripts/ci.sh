#!/usr/bin/env bash
# ------------------------------------------------------------------
# ci.sh    checks run on every landing
# ------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s)"
  fi
  tail -n 25 "$out/$name.log"
}

# Function: lock, design, bench, mutants and coverage
step signoff_function signoff run signoff/rxe.toml --only lock,design,bench,mutants,coverage \
  --out build/signoff/ci_function

# Flow at full size through detailed routing and the GDS
step flow_place make place
step flow_route make route

# Own checks: each fails on its bad input, then on the placed design
step own_checks_bad_inputs make check_scripts
step floorplan_targets make check_floorplan
step routed_targets make check_routed check_sources
step slack_drc_integrity make check_pending integrity_bad

# Scan chains traced and shifted, and the four-state reset run
step scan_chains make check_chains check_chains_routed
step routed_clock_targets make check_targets
step scan_shift make scan_shift
step reset_x make reset_x

# The routed netlist against the RTL, and a copy with a planted fault
step equivalence make equiv equiv_bad

# Constraints and taps on the placed design
step signoff_early signoff run signoff/rxe.toml --early build/rxe/3_2_detail_place.def \
  --out build/signoff/ci_early

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
