#!/usr/bin/env bash
# ------------------------------------------------------------------
# equiv_netlists.sh    eqcheck of one netlist against another
# ------------------------------------------------------------------
# equiv_netlists.sh GOLDEN CANDIDATE FOLDER [--fault]
# Reads DESIGN and LIBS_SLOW from the Makefile.
# Exit 0 only on a proof; no answer (2) is a failure too.

set -euo pipefail

if [ $# -lt 3 ] || [ $# -gt 4 ]; then
  echo "usage: tools/equiv_netlists.sh GOLDEN CANDIDATE FOLDER [--fault]" >&2
  exit 5
fi
for netlist in "$1" "$2"; do
  if [ ! -s "$netlist" ]; then
    echo "equiv_netlists: no netlist at $netlist" >&2
    exit 5
  fi
done
golden=$(realpath "$1")
candidate=$(realpath "$2")
fault=${4:-}
threads=${EQUIV_THREADS:-4}
budget=${EQUIV_BUDGET:-1800}
differences=${EQUIV_DIFFERENCES:-16}

# eqcheck refuses paths through symbolic links and inputs in its own
# folder, so it runs in the real folder with the inputs one below
mkdir -p "$3"
work=$(realpath "$3")
cd "$(dirname "$0")/.."
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir "$work/in"

libs=()
for lib in $LIBS_SLOW; do
  libs+=("$(realpath "$lib")")
done

cp "$golden" "$work/in/golden.v"
cp "$candidate" "$work/in/candidate.v"

# The planted fault swaps the buffer or tie that drives the reserved
# cpl_data[63] for an inverter or a tie high in the candidate
if [ "$fault" = "--fault" ]; then
  perl -0777 -i -pe '
    my @cells = split /(?<=;)/;
    my ($index) = grep { $cells[$_] =~ /\.(?:Y|L)\(cpl_data\[63\]\s*\)/ } 0 .. $#cells;
    defined $index or die "equiv_netlists: no driver of cpl_data[63]\n";
    $cells[$index] =~ s/\bBUFx\d+f?_ASAP7_75t_(\w+)/INVx2_ASAP7_75t_$1/
      or $cells[$index] =~ s/\bTIELOx1_ASAP7_75t_(\w+)(.*?)\.L\(/TIEHIx1_ASAP7_75t_$1$2.H(/s
      or die "equiv_netlists: the driver of cpl_data[63] is no buffer or tie low\n";
    my ($name) = $cells[$index] =~ /(\S+_ASAP7_75t_\S+\s+\S+)/;
    print STDERR "equiv_netlists: fault planted at $name, which now drives cpl_data[63] high\n";
    $_ = join "", @cells;
  ' "$work/in/candidate.v"
elif [ -n "$fault" ]; then
  echo "equiv_netlists: unknown option $fault" >&2
  exit 5
fi

# ==================================================================
# Job
# ==================================================================

lib_list=$(printf "'%s', " "${libs[@]}")
sed -e "s|@TOP@|$DESIGN|g" -e "s|@LIBS@|${lib_list%, }|" \
    -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" -e "s|@DIFFERENCES@|$differences|" \
    tools/equiv_netlists.yaml > "$work/job.yaml"

# ==================================================================
# Proof
# ==================================================================

echo "equiv_netlists: $candidate against $golden, $threads threads, ${budget} s"
status=0
(cd "$work" && eqcheck --config job.yaml) > "$work/run.log" 2>&1 || status=$?
tail -n 20 "$work/run.log"

case $status in
  0) echo "equiv_netlists: PASS" ;;
  1) echo "equiv_netlists: FAIL, not equivalent" ;;
  2) echo "equiv_netlists: FAIL, no answer" ;;
  *) echo "equiv_netlists: FAIL, exit $status, see $work/run.log" ;;
esac
exit $status
