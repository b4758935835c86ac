#!/usr/bin/env bash
# ------------------------------------------------------------------
# equiv.sh    eqcheck of a netlist against the RTL
# ------------------------------------------------------------------
# equiv.sh NETLIST FOLDER [--fault]
# Reads DESIGN, RTL_FILES, LIBS_SLOW and BUILD from the Makefile.
# Exit 0 only on a proof; no answer (2) is a failure too.

set -euo pipefail

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: tools/equiv.sh NETLIST FOLDER [--fault]" >&2
  exit 5
fi
if [ ! -s "$1" ]; then
  echo "equiv: no netlist at $1" >&2
  exit 5
fi
netlist=$(realpath "$1")
fault=${3:-}
threads=${EQUIV_THREADS:-4}
budget=${EQUIV_BUDGET:-1800}

# eqcheck refuses paths through symbolic links and inputs in its own
# folder, so it runs in the real folder with the inputs one below
mkdir -p "$2"
work=$(realpath "$2")
cd "$(dirname "$0")/.."
hints=$(realpath "$BUILD/synth_hints")
if [ ! -f "$hints/hints.lec" ]; then
  echo "equiv: no synthesis hints in $hints" >&2
  exit 5
fi

rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir "$work/in"

libs=()
for lib in $LIBS_SLOW; do
  libs+=("$(realpath "$lib")")
done

# ==================================================================
# Reference
# ==================================================================

# scan_out is tied low in the RTL and carries the chains in the
# netlist, so it comes off both sides
gatesyn ref --top "$DESIGN" $(printf -- '--lib %s ' "${libs[@]}") --remove-port scan_out \
  --threads "$threads" --findings "$work/in/ref.findings" -o "$work/in/ref.v" $RTL_FILES \
  > "$work/ref.log" 2>&1 || { cat "$work/ref.log"; exit 4; }

# ==================================================================
# Netlist
# ==================================================================

perl -0777 -pe '
  s{^(module\s+\w+\s*\()(.*?)(\)\s*;)}{
    my ($head, $ports, $tail) = ($1, $2, $3);
    my @kept = grep { !/^\s*scan_out\s*$/ } split /,/, $ports;
    $head . join(",", @kept) . $tail
  }mse or die "equiv: no module header\n";
  s{^(\s*)output(\s+\[15:0\]\s+scan_out\s*;)}{$1wire$2}m or die "equiv: no scan_out output\n";
' "$netlist" > "$work/in/net.v"

# The planted fault turns the driver of the reserved cpl_data[63], held
# low, into an inverter or a tie high, so the bit reads 1 in every state.
# A fault behind registers, such as one on csr_rresp, asks for a search
# through many cycles and ran past the budget.
if [ "$fault" = "--fault" ]; then
  perl -0777 -i -pe '
    my @cells = split /(?<=;)/;
    my ($index) = grep { $cells[$_] =~ /\.(?:Y|L)\(cpl_data\[63\]\s*\)/ } 0 .. $#cells;
    defined $index or die "equiv: no driver of cpl_data[63]\n";
    $cells[$index] =~ s/\bBUFx\d+f?_ASAP7_75t_(\w+)/INVx2_ASAP7_75t_$1/
      or $cells[$index] =~ s/\bTIELOx1_ASAP7_75t_(\w+)(.*?)\.L\(/TIEHIx1_ASAP7_75t_$1$2.H(/s
      or die "equiv: the driver of cpl_data[63] is no buffer or tie low\n";
    my ($name) = $cells[$index] =~ /(\S+_ASAP7_75t_\S+\s+\S+)/;
    print STDERR "equiv: fault planted at $name, which now drives cpl_data[63] high\n";
    $_ = join "", @cells;
  ' "$work/in/net.v"
elif [ -n "$fault" ]; then
  echo "equiv: unknown option $fault" >&2
  exit 5
fi

# ==================================================================
# Job
# ==================================================================

lib_list=$(printf "'%s', " "${libs[@]}")
sed -e "s|@TOP@|$DESIGN|g" -e "s|@LIBS@|${lib_list%, }|" -e "s|@HINTS@|$hints|" \
    -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" \
    tools/equiv.yaml > "$work/job.yaml"

# ==================================================================
# Proof
# ==================================================================

echo "equiv: $netlist against the RTL, $threads threads, ${budget} s"
status=0
(cd "$work" && eqcheck --config job.yaml) > "$work/run.log" 2>&1 || status=$?
tail -n 20 "$work/run.log"

case $status in
  0) echo "equiv: PASS" ;;
  1) echo "equiv: FAIL, not equivalent" ;;
  2) echo "equiv: FAIL, no answer" ;;
  *) echo "equiv: FAIL, exit $status, see $work/run.log" ;;
esac
exit $status
