#!/usr/bin/env bash
# ------------------------------------------------------------------
# signoff_all.sh    every stepping built and signed off together
# ------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/signoff_all
mkdir -p "$logs"

# ==================================================================
# Settings
# ==================================================================

# The sign-off command itself holds 16 to 22 GB through a whole run, so
# whole sign-offs run one at a time. Each of its tools holds about 4 GB,
# and its power and IR analyses about 12 GB. Below 4 tools its two timing
# audits, its longest steps, run one after the other.
jobs=${SIGNOFF_JOBS:-4}
a0_out=${SIGNOFF_OUT:-build/signoff/rxe}
declare -A width=([signoff]=${SIGNOFF_SLOTS:-1} [side]=${SIDE_SLOTS:-1})

# Beside a sign-off, a side step starts only while this much memory
# (GB) is free, which keeps it out of the sign-off's peaks
side_free=${SIDE_FREE:-16}

# B0's ECO reads A0's SPEF. With EARLY_SPEF=1 it comes from a run of the
# extraction alone, which gives the same SPEF but for its date line, so
# that B0's ECO and sign-off can start while A0's sign-off runs. That
# needs two sign-off slots, which need more memory than 47 GB.
if [ "${EARLY_SPEF:-0}" = 1 ]; then
  spef_out=build/signoff/rxe_spef
  spef_from=parasitics_a0
else
  spef_out=$a0_out
  spef_from='~signoff_a0'
fi

# Every make below must see the same folder, or the ECO's stamp changes
# and B0 is made again while its sign-off reads it
export ECO_SPEF_DIR=$spef_out/parasitics

# A dry run echoes each command and sleeps one second for each minute
# that the step is expected to take; the steps in SIGNOFF_DRY_FAIL fail
dry=${SIGNOFF_DRY:-0}
dry_fail=" ${SIGNOFF_DRY_FAIL:-} "

# ==================================================================
# Steps
# ==================================================================

declare -a order=()
declare -A pool=() minutes=() needs=() command=()

# step NAME POOL MINUTES NEEDS COMMAND...
# A step runs once its needs have passed, or have ended for a need
# written ~NAME. MINUTES is the time expected on this machine.
step() {
  local name=$1
  order+=("$name")
  pool[$name]=$2
  minutes[$name]=$3
  needs[$name]=$4
  shift 4
  command[$name]=${*@Q}
}

# Stages to the GDS and the memory views, and the B1 sources beside them
step flow                  -       13 ""                make place route mem_views
step b1_src                -        1 ""                make b1_src
step b1_synth              -        6 "b1_src"          make b1_synth
step c0_src                -        1 "b1_src"          make c0_src
step c0_flow               side    16 "flow c0_src"     make c0_route

# A0's whole sign-off, and its extraction alone at one tool at a time
step signoff_a0            signoff 87 "flow"            signoff run signoff/rxe.toml -j "$jobs" --record --out "$a0_out"
if [ "$spef_from" = parasitics_a0 ]; then
  step parasitics_a0       side    46 "flow"            signoff run signoff/rxe.toml --only parasitics -j 1 --out "$spef_out"
fi

# B0: hold and slew ECO of A0, its checks and whole sign-off
step eco                   side     4 "$spef_from"      make eco
step signoff_b0            signoff 87 "eco"             signoff run signoff/rxe_b0.toml -j "$jobs" --record --out build/signoff/rxe_b0
step eco_b1                side    10 "eco b1_synth"    make eco_b1
step eco_check             side     1 "eco"             make eco_check
step equiv_b0              side     5 "eco"             make equiv_b0

# B1: functional ECO of B0 and its checks. Its whole sign-off is a
# target of its own (make signoff_b1), since four whole sign-offs one
# after another do not fit six hours; C0 supersedes it for new parts.
step eco_b1_check          side     1 "eco_b1"          make eco_b1_check
step equiv_b1              side     5 "eco_b1"          make equiv_b1
step equiv_b1_b0           side     5 "eco_b1"          make equiv_b1_b0
step b1_planted            side     1 "eco_b1"          make check_frozen_except eco_b1_bad equiv_b1_b0_bad frozen_except_bad
step bench_b1              side     4 "b1_src"          make bench_b1 bench_b1_a0 lanes_b1
step commit_guard          side     2 "b1_src"          make commit_guard commit_guard_bad commit_flight_bad refill_wait refill_wait_bad
step model                 side     7 ""                make model

# C0: laid out again by its own flow on A0's floorplan, its benches and
# directed runs, own checks against A0, proof and whole sign-off
step signoff_c0            signoff 100 "c0_flow"        signoff run signoff/rxe_c0.toml -j "$jobs" --record --out build/signoff/rxe_c0
step bench_c0              side     4 "c0_src"          make bench_c0 held_flush held_flush_bad drop_stall drop_stall_bad commit_guard_c0 refill_wait_c0 \
                                                            ctl_withdraw ctl_withdraw_bad split_rate split_rate_bad pause_last pause_last_bad
step seeds                 side     2 "c0_src"          make check_pending_seeds
step c0_checks             side     2 "c0_flow flow"    make check_routed_c0 check_placed_c0 scan_shift_c0 floorplan_reference_bad
step equiv_c0              side     2 "c0_flow"         make equiv_c0

# Own checks
step own_checks_bad_inputs side     2 ""                make check_scripts
step reset_x               side     1 ""                make reset_x
step bench_logs            side     3 ""                make start_log start_log_bad walk walk_bad
step floorplan_targets     side     1 "flow"            make check_floorplan check_routed check_sources
step slack_drc_integrity   side     2 "flow"            make check_pending integrity_bad
step scan_chains           side     1 "flow"            make check_chains check_chains_routed
step routed_clock_targets  side     1 "flow"            make check_targets
step scan_shift            side     2 "flow"            make scan_shift
step equivalence           side     8 "flow"            make equiv equiv_bad

# Views of every stepping, from the routed folders
step handoff               side    10 "flow eco eco_b1 c0_flow" make handoff

# ==================================================================
# Schedule
# ==================================================================

declare -A result=() started=() ended=() busy=([signoff]=0 [side]=0) running=()
passed=0
failed=0
failures=()
held=0
tick=

stamp() {
  date -d "@$1" '+%F %T'
}

free_gb() {
  awk '/^MemAvailable:/ { print int($2 / 1048576) }' /proc/meminfo
}

launch() {
  local name=$1
  started[$name]=$(date +%s)
  echo "=== $name ($(stamp "${started[$name]}"))"
  if [ "$dry" = 1 ]; then
    (
      echo "dry: ${command[$name]}"
      sleep "${minutes[$name]}"
      [[ $dry_fail != *" $name "* ]]
    ) > "$logs/$name.log" 2>&1 &
  else
    (eval "${command[$name]}") > "$logs/$name.log" 2>&1 &
  fi
  running[$!]=$name
  [ "${pool[$name]}" = - ] || busy[${pool[$name]}]=$((busy[${pool[$name]}] + 1))
}

finish() {
  local name=$1 status=$2 why=${3:-}
  ended[$name]=$(date +%s)
  local seconds=$((ended[$name] - ${started[$name]:-${ended[$name]}}))
  if [ "$status" -eq 0 ]; then
    result[$name]=PASS
    passed=$((passed + 1))
  else
    result[$name]=FAIL
    failed=$((failed + 1))
    failures+=("$name")
  fi
  if [ -n "$why" ]; then
    echo "$why" > "$logs/$name.log"
    echo "${result[$name]} $name ($why)"
  else
    echo "${result[$name]} $name ($seconds s)"
    tail -n 40 "$logs/$name.log"
  fi
}

# Start every step whose needs allow it, while its pool has room. A step
# whose need failed cannot run, so it fails at once.
start_ready() {
  local name need ready changed=1
  held=0
  while [ "$changed" = 1 ]; do
    changed=0
    for name in "${order[@]}"; do
      [ -z "${result[$name]:-}" ] && [ -z "${started[$name]:-}" ] || continue
      ready=1
      for need in ${needs[$name]}; do
        case ${result[${need#\~}]:-}:$need in
          PASS:* | FAIL:"~"*) ;;
          FAIL:*)
            finish "$name" 1 "not run: $need failed"
            changed=1
            continue 2
            ;;
          *) ready=0 ;;
        esac
      done
      [ "$ready" = 1 ] || continue
      if [ "${pool[$name]}" != - ] && [ "${busy[${pool[$name]}]}" -ge "${width[${pool[$name]}]}" ]; then
        continue
      fi
      if [ "${pool[$name]}" = side ] && [ "${busy[signoff]}" -gt 0 ] && [ "$(free_gb)" -lt "$side_free" ]; then
        held=1
        continue
      fi
      launch "$name"
    done
  done
}

trap 'kill "${!running[@]}" $tick 2> /dev/null; exit 130' INT TERM

# A held side step is tried again every minute
begin=$(date +%s)
start_ready
while [ "${#running[@]}" -gt 0 ]; do
  if [ "$held" = 1 ] && [ -z "$tick" ]; then
    sleep 60 &
    tick=$!
  fi
  wait -n -p done_pid "${!running[@]}" $tick
  status=$?
  if [ "$done_pid" = "$tick" ]; then
    tick=
  else
    name=${running[$done_pid]}
    unset "running[$done_pid]"
    [ "${pool[$name]}" = - ] || busy[${pool[$name]}]=$((busy[${pool[$name]}] - 1))
    finish "$name" "$status"
  fi
  start_ready
done
[ -z "$tick" ] || kill "$tick" 2> /dev/null
for name in "${order[@]}"; do
  [ -n "${result[$name]:-}" ] || finish "$name" 1 "not run: its needs never ended"
done
end=$(date +%s)

# ==================================================================
# Durations
# ==================================================================

{
  echo "# Generated by scripts/signoff_all.sh"
  printf '%-22s %-6s %-19s  %-19s  %7s\n' step result start end seconds
  for name in "${order[@]}"; do
    if [ -n "${started[$name]:-}" ]; then
      printf '%-22s %-6s %-19s  %-19s  %7d\n' "$name" "${result[$name]}" "$(stamp "${started[$name]}")" \
        "$(stamp "${ended[$name]}")" $((ended[$name] - started[$name]))
    else
      printf '%-22s %-6s %-19s  %-19s  %7s\n' "$name" "${result[$name]}" - - -
    fi
  done
  printf '%-22s %-6s %-19s  %-19s  %7d\n' total "" "$(stamp "$begin")" "$(stamp "$end")" $((end - begin))
} > "$logs/durations.txt"

echo
cat "$logs/durations.txt"
echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
