#!/usr/bin/env bash
# ------------------------------------------------------------------
# b1_src.sh    patched RTL and testbench copy of B1
# ------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:?usage: $0 OUT_DIR}

# A patch that no longer applies cleanly stops the copy, so that B1
# never builds from a half-patched source
rm -rf "$out"
mkdir -p "$out"
cp -r rtl tb "$out"/
for patch in eco/b1_rtl.patch eco/b1_tb.patch; do
  if [ -f "$patch" ]; then
    patch -d "$out" -p1 --forward --no-backup-if-mismatch --reject-file=- --quiet < "$patch"
  fi
done
echo "b1_src: $out from rtl/ and tb/ with $(ls eco/b1_*.patch | tr '\n' ' ')"
