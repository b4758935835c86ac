#!/usr/bin/env bash
# ------------------------------------------------------------------
# held_flush.sh    directed testbench run, judged pass or fail
# ------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

# Usage: held_flush.sh pass|fail OUT RTL_DIR TB_DIR [TEST [TEXT]]
# In pass mode the last BENCH line must be BENCH PASS. In fail mode the
# run must end in BENCH FAIL and every error must contain TEXT, which by
# default is that of a header written 19 cycles after its header window.
mode=${1:?mode}
out=${2:?output folder}
rtl=${3:?RTL folder}
tb=${4:?testbench folder}
test=${5:-held_flush}
expected=${6:-19 cycles after its header window (limit 18)}
seconds=${HELD_FLUSH_SECONDS:-120}

case $mode in
  pass|fail) ;;
  *) echo "usage: $0 pass|fail OUT RTL_DIR TB_DIR [TEST [TEXT]]" >&2; exit 2 ;;
esac
if [ -z "${SIM_BENCH:-}" ]; then
  echo "FAIL $test: no simulator command"
  exit 1
fi

# File list
for file in design.json "$rtl/rxe.sv" "$tb/rxe_tb.sv"; do
  if [ ! -f "$file" ]; then
    echo "FAIL $test: $file is missing"
    exit 1
  fi
done
mkdir -p "$out"
python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))' \
  | sed -e "s#^rtl/#$rtl/#" -e "s#^tb/#$tb/#" > "$out/files.f"
ls mem/rxe_sp_*.v mem/rxe_tp_128x64.v mem/fakeram7_256x32.v >> "$out/files.f"
while read -r file; do
  if [ ! -f "$file" ]; then
    echo "FAIL $test: $file is missing"
    exit 1
  fi
done < "$out/files.f"

# Run
log=$out/$test.log
command=${SIM_BENCH//\{files\}/$out/files.f}
command=${command//\{top\}/rxe_tb}
read -ra words <<< "$command"
timeout "$seconds" "${words[@]}" "+test=$test" > "$log" 2>&1
exit_code=$?
grep -E "^$test: " "$log"
last=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -n 1)
if [ "$exit_code" -eq 124 ] || [ -z "$last" ]; then
  echo "FAIL $test: no BENCH line (exit $exit_code, log $log)"
  exit 1
fi

# Verdict
if [ "$mode" = pass ]; then
  if [ "$last" != "BENCH PASS" ]; then
    grep "^BENCH FAIL" "$log" | head -n 5
    echo "FAIL $test: $rtl must pass (log $log)"
    exit 1
  fi
  echo "$test: $rtl: $last"
  exit 0
fi

# The error count and the expected errors must agree, because the bench
# shows only the first 25 errors
errors=$(sed -n 's/^BENCH FAIL: \([0-9]*\) errors$/\1/p' "$log" | tail -n 1)
matched=$(grep "^BENCH FAIL" "$log" | grep -cF -- "$expected")
other=$(grep "^BENCH FAIL" "$log" | grep -vF -- "$expected" | grep -vE "^BENCH FAIL: [0-9]+ errors$")
if [ "$last" = "BENCH PASS" ]; then
  echo "FAIL $test: $rtl passed but must fail (log $log)"
  exit 1
fi
if [ -n "$other" ]; then
  echo "$other" | head -n 5
  echo "FAIL $test: $rtl fails in another way (log $log)"
  exit 1
fi
if [ "$matched" -eq 0 ] || [ -z "$errors" ] || [ "$errors" -ne "$matched" ]; then
  echo "FAIL $test: $rtl gives ${errors:-no} errors and $matched with \"$expected\" (log $log)"
  exit 1
fi
echo "$test: $rtl: $last, $matched errors with \"$expected\""
exit 0
