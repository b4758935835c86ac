#!/usr/bin/env bash
# ------------------------------------------------------------------
# seeds.sh    one bench run over many seeds, on A0, B1 and C0
# ------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: $0 --test NAME --seeds FIRST:LAST --b1-src DIR [--c0-src DIR] [--steps \"a0 b1 c0\"] [--out DIR] [--jobs N]" >&2
  exit 2
}

test=
seeds=
b1_src=
c0_src=
steps="a0 b1"
out=build/seeds
jobs=4
while [ $# -gt 0 ]; do
  case $1 in
    --test)   test=${2:?}; shift 2 ;;
    --seeds)  seeds=${2:?}; shift 2 ;;
    --b1-src) b1_src=${2:?}; shift 2 ;;
    --c0-src) c0_src=${2:?}; shift 2 ;;
    --steps)  steps=${2:?}; shift 2 ;;
    --out)    out=${2:?}; shift 2 ;;
    --jobs)   jobs=${2:?}; shift 2 ;;
    *)        usage ;;
  esac
done
[ -n "$test" ] && [ -n "$seeds" ] && [ -n "$b1_src" ] || usage
first=${seeds%%:*}
last=${seeds##*:}

if [ -z "${SIM_BENCH:-}" ]; then
  SIM_BENCH=$(make -s --no-print-directory -f tools/tools.mk --eval 'show: ; @echo $(SIM_BENCH)' show)
fi
if [ -z "$SIM_BENCH" ]; then
  echo "FAIL seeds: no simulator command"
  exit 1
fi

# A0 and B1 run B1's testbench, whose runs are A0's with more added, and
# C0 runs its own copy
status=0
mkdir -p "$out"
: > "$out/summary.txt"
for step in $steps; do
  rtl=rtl
  tb=$b1_src/tb
  case $step in
    a0) ;;
    b1) rtl=$b1_src/rtl ;;
    c0) [ -n "$c0_src" ] || usage; rtl=$c0_src/rtl; tb=$c0_src/tb ;;
    *)  usage ;;
  esac
  dir=$out/$step
  mkdir -p "$dir"
  python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))' \
    | sed -e "s#^rtl/#$rtl/#" -e "s#^tb/#$tb/#" > "$dir/files.f"
  ls mem/rxe_sp_*.v mem/rxe_tp_128x64.v mem/fakeram7_256x32.v >> "$dir/files.f"
  command=${SIM_BENCH//\{files\}/$dir/files.f}
  command=${command//\{top\}/rxe_tb}
  export command dir test
  seq "$first" "$last" | xargs -P "$jobs" -I{} bash -c \
    'timeout 600 $command +test=$test +seed={} > $dir/$test.{}.log 2>&1; echo $? > $dir/$test.{}.status'

  failed=()
  other=0
  for seed in $(seq "$first" "$last"); do
    log=$dir/$test.$seed.log
    if ! grep -q "^BENCH \(PASS\|FAIL\)" "$log"; then
      echo "FAIL seeds: $step $test seed $seed did not run to its end (log $log)"
      exit 1
    fi
    if ! tail -n 1 "$log" | grep -q "^BENCH PASS$"; then
      failed+=("$seed")
      grep -m 2 "^BENCH FAIL: packet" "$log" | sed "s/^/  $step seed $seed: /"
      if grep "^BENCH FAIL: " "$log" | grep -v "cycles after its header window (limit 18)$" \
         | grep -qv "^BENCH FAIL: [0-9]* errors$"; then
        other=$((other + 1))
      fi
    fi
  done
  echo "$step $test: $((last - first + 1 - ${#failed[@]})) of $((last - first + 1)) seeds pass${failed:+, failing seeds ${failed[*]}}, $other failing otherwise than by a late header" \
    | tee -a "$out/summary.txt"
  if [ "${#failed[@]}" -ne 0 ]; then status=1; fi
done
exit $status
