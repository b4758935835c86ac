#!/usr/bin/env bash
# ------------------------------------------------------------------
# signoff_all.sh    whole sign-off run and the own checks
# ------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

out=${SIGNOFF_OUT:-build/signoff/rxe}
jobs=${SIGNOFF_JOBS:-2}
logs=build/signoff_all
mkdir -p "$logs"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s)"
  fi
  tail -n 40 "$logs/$name.log"
}

# Every stage to the GDS, redone where its inputs changed, and the
# memory views generated afresh
step flow make place route mem_views

# The sign-off command in both modes at every corner. Its default
# folder is the Makefile's ECO_SPEF_DIR less parasitics/.
step signoff signoff run signoff/rxe.toml -j "$jobs" --record --out "$out"

# B0 stepping on this A0 and its own sign-off
step eco make eco ECO_SPEF_DIR="$out/parasitics"
step eco_check make eco_check ECO_SPEF_DIR="$out/parasitics"
step equiv_b0 make equiv_b0 ECO_SPEF_DIR="$out/parasitics"
step signoff_b0 signoff run signoff/rxe_b0.toml -j "$jobs" --record --out build/signoff/rxe_b0

# Own checks
step own_checks_bad_inputs make check_scripts
step floorplan_targets make check_floorplan check_routed check_sources
step slack_drc_integrity make check_pending integrity_bad
step scan_chains make check_chains check_chains_routed
step routed_clock_targets make check_targets
step scan_shift make scan_shift
step reset_x make reset_x
step bench_logs make start_log start_log_bad walk walk_bad
step equivalence make equiv equiv_bad

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
