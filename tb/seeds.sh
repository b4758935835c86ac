#!/usr/bin/env bash
# ------------------------------------------------------------------
# seeds.sh    one bench run over many seeds, A0 and B1
# ------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: $0 --test NAME --seeds FIRST:LAST --b1-src DIR [--out DIR] [--jobs N]" >&2
  exit 2
}

test=
seeds=
b1_src=
out=build/seeds
jobs=4
while [ $# -gt 0 ]; do
  case $1 in
    --test)   test=${2:?}; shift 2 ;;
    --seeds)  seeds=${2:?}; shift 2 ;;
    --b1-src) b1_src=${2:?}; shift 2 ;;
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

# Both steppings run B1's testbench, whose runs are A0's with more added
status=0
for step in a0 b1; do
  rtl=rtl
  if [ "$step" = b1 ]; then rtl=$b1_src/rtl; fi
  dir=$out/$step
  mkdir -p "$dir"
  python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))' \
    | sed -e "s#^rtl/#$rtl/#" -e "s#^tb/#$b1_src/tb/#" > "$dir/files.f"
  ls mem/rxe_sp_*.v mem/rxe_tp_128x64.v mem/fakeram7_256x32.v >> "$dir/files.f"
  command=${SIM_BENCH//\{files\}/$dir/files.f}
  command=${command//\{top\}/rxe_tb}
  export command dir test
  seq "$first" "$last" | xargs -P "$jobs" -I{} bash -c \
    'timeout 600 $command +test=$test +seed={} > $dir/$test.{}.log 2>&1; echo $? > $dir/$test.{}.status'

  failed=()
  for seed in $(seq "$first" "$last"); do
    log=$dir/$test.$seed.log
    if ! grep -q "^BENCH \(PASS\|FAIL\)" "$log"; then
      echo "FAIL seeds: $step $test seed $seed did not run to its end (log $log)"
      exit 1
    fi
    if ! tail -n 1 "$log" | grep -q "^BENCH PASS$"; then
      failed+=("$seed")
      grep -m 2 "^BENCH FAIL: packet" "$log" | sed "s/^/  $step seed $seed: /"
    fi
  done
  echo "$step $test: $((last - first + 1 - ${#failed[@]})) of $((last - first + 1)) seeds pass${failed:+, failing seeds ${failed[*]}}"
  if [ "${#failed[@]}" -ne 0 ]; then status=1; fi
done
exit $status
