#!/bin/sh
# Runs the unit bench on a copy of the RTL with a deliberate fault, and
# passes only if the bench fails on the fill assertion.
# usage: tests/unit/cdc/fault.sh [PATCH]
cd "$(dirname "$0")/../../.." || exit 1
patch_file=${1:-tests/unit/cdc/faults/far_end_cleared_at_once.patch}
copy=build/cdc_fault
rm -rf "$copy"
mkdir -p "$copy"
cp -r rtl tests tools "$copy"/
(cd "$copy" && patch -s -p1 < "$OLDPWD/$patch_file") || exit 1
(cd "$copy" && sh tests/unit/cdc/run.sh 1) > "$copy/run.log" 2>&1
if grep -q "read_fill_bounded" "$copy"/build/cdc/*.log; then
  echo "cdc fault found: $(basename "$patch_file")"
  exit 0
fi
echo "cdc fault not found: $(basename "$patch_file")"
exit 1
