#!/usr/bin/env bash
# ------------------------------------------------------------------
# c0_src.sh    patched RTL and testbench copy of C0
# ------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:?usage: $0 OUT_DIR}

# C0 is A0's RTL with B1's patches and then C0's own. A patch that no
# longer applies cleanly stops the copy, so that C0 never builds from a
# half-patched source.
rm -rf "$out"
mkdir -p "$out"
cp -r rtl tb "$out"/
for patch in eco/b1_rtl.patch eco/b1_tb.patch c0/c0_rtl.patch c0/c0_tb.patch; do
  if [ -f "$patch" ]; then
    patch -d "$out" -p1 --forward --no-backup-if-mismatch --reject-file=- --quiet < "$patch"
  fi
done
echo "c0_src: $out from rtl/ and tb/ with $(ls eco/b1_*.patch c0/c0_*.patch | tr '\n' ' ')"
