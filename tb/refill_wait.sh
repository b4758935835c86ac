#!/usr/bin/env bash
# ------------------------------------------------------------------
# refill_wait.sh    directed refill runs at both wait limits
# ------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

# Usage: refill_wait.sh pass|fail OUT RTL_DIR
# RTL_DIR holds rxe_pkg.sv and rxe_refill.sv. In pass mode both runs
# must end in BENCH PASS, in fail mode both must end in BENCH FAIL.
mode=${1:?mode}
out=${2:?output folder}
rtl=${3:?RTL folder}
seconds=${REFILL_WAIT_SECONDS:-120}
target=refill_wait
[ "$mode" = fail ] && target=refill_wait_bad

if [ -z "${SIM_BENCH:-}" ]; then
  echo "FAIL $target: no simulator command"
  exit 1
fi
for file in "$rtl/rxe_pkg.sv" "$rtl/rxe_refill.sv" tests/rxe_refill_wait_tb.sv; do
  if [ ! -f "$file" ]; then
    echo "FAIL $target: $file is missing"
    exit 1
  fi
done
mkdir -p "$out"
printf '%s\n' "$rtl/rxe_pkg.sv" "$rtl/rxe_refill.sv" tests/rxe_refill_wait_tb.sv > "$out/files.f"

# Runs
status=0
for top in rxe_refill_wait_tb rxe_refill_wait2_tb; do
  log=$out/$top.log
  command=${SIM_BENCH//\{files\}/$out/files.f}
  command=${command//\{top\}/$top}
  read -ra words <<< "$command"
  timeout "$seconds" "${words[@]}" > "$log" 2>&1
  exit_code=$?
  last=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -n 1)
  grep -E "^refill_wait: (WAIT|longest|wait held)" "$log" | sed "s/^/$top: /"
  if [ "$exit_code" -eq 124 ] || [ -z "$last" ] || ! tail -n 1 "$log" | grep -qE "^BENCH (PASS|FAIL)"; then
    echo "FAIL $target: $top did not end with a BENCH line (exit $exit_code, log $log)"
    status=1
    continue
  fi
  if [ "$mode" = pass ] && [ "$last" != "BENCH PASS" ]; then
    grep "^BENCH FAIL" "$log" | head -n 5
    echo "FAIL $target: $top on $rtl (log $log)"
    status=1
  elif [ "$mode" = fail ] && [ "$last" = "BENCH PASS" ]; then
    echo "FAIL $target: $top passed on $rtl, which must fail (log $log)"
    status=1
  else
    echo "$target: $top on $rtl: $last"
  fi
done
exit $status
