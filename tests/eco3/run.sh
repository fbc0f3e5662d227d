#!/bin/sh
# usage: tests/eco3/run.sh [--unit | --four-state NETLIST]
set -e
cd "$(dirname "$0")/../.."
ROOT=$(pwd)
OUT=build/eco3_bench
SOURCE=build/eco3/src
BEFORE=build/eco2/src
mkdir -p "$OUT"
rm -f "$OUT/unmet"

. tests/eco_root.sh

if [ "$1" = --four-state ]; then
  four_state eco3 "$OUT" "$2"
fi

make eco2-source eco3-source
unmet=0

# CLOCKING UNIT BENCH
# Every run of the patched copy's bench passes on its RTL. On release 1.5's RTL the gap sweep must
# find the word that is delivered and counted as partial.
make_root "$OUT/patched" "$SOURCE"
echo "== clocking unit bench on the patched copy"
sh "$OUT/patched/tests/unit/cdc/run.sh" || { echo "eco3: the clocking unit bench fails on the patched copy"; unmet=$((unmet + 1)); }

# Release 1.5's sources with the gap sweep alone
rm -rf "$OUT/before_src"
cp -r "$BEFORE" "$OUT/before_src"
patch -d "$OUT/before_src" -p1 --fuzz=0 --batch --no-backup-if-mismatch < eco/eco3_sweep.patch > /dev/null
make_root "$OUT/before" "$OUT/before_src"
echo "== gap sweep on release 1.5's RTL"
if sh "$OUT/before/tests/unit/cdc/run.sh" > "$OUT/before.log" 2>&1; then
  echo "NOT CAUGHT: the clocking unit bench passes on release 1.5's RTL"
  unmet=$((unmet + 1))
elif [ "$(grep -c "^FAIL" "$OUT/before.log")" -eq 1 ] && grep -q "^FAIL gap_sweep" "$OUT/before.log" && grep -q "partial_word pulsed 1 times, expected 0" "$OUT/before/build/cdc/gap_sweep.log"; then
  echo "caught: $(grep -m1 'partial_word pulsed 1 times, expected 0' "$OUT/before/build/cdc/gap_sweep.log" | sed 's/.*gap of/gap of/')"
else
  echo "NOT CAUGHT: release 1.5's RTL fails the clocking unit bench, but not by a double count in the gap sweep"
  unmet=$((unmet + 1))
fi

# FAULTY COPIES
# Each fault changes one term of the mend in a copy, and the clocking unit bench must fail with the
# named error.
FAULTS="
judged_late            core cycles after the hold rose, expected 4
judged_early           3 core cycles after the hold rose, expected 4
busy_ignored           expected 1 hold and 0
flag_ignored           partial_word pulsed 1 times, expected 0
open_cleared_by_reset  partial_word pulsed 0 times, expected 1
open_frozen_in_reset   between two stops: PARTIAL_WORDS rose by 1, expected 2
"
echo "$FAULTS" | { while read -r fault message; do
  [ -n "$fault" ] || continue
  make_root "$OUT/fault" "$SOURCE"
  if ! patch -d "$OUT/fault" -p1 --fuzz=0 --batch --no-backup-if-mismatch < "tests/eco3/$fault.patch" > /dev/null; then
    echo "NOT CAUGHT: tests/eco3/$fault.patch does not apply"
    echo "$fault" >> "$OUT/unmet"
    continue
  fi
  if sh "$OUT/fault/tests/unit/cdc/run.sh" > "$OUT/fault_$fault.log" 2>&1; then
    echo "NOT CAUGHT: $fault, the clocking unit bench passes"
    echo "$fault" >> "$OUT/unmet"
  elif grep -qF -- "$message" "$OUT"/fault/build/cdc/*.log; then
    echo "caught: $fault ($message)"
  else
    echo "NOT CAUGHT: $fault fails the bench, but not with '$message'"
    echo "$fault" >> "$OUT/unmet"
  fi
done; }
if [ -f "$OUT/unmet" ]; then
  unmet=$((unmet + $(wc -l < "$OUT/unmet")))
  rm -f "$OUT/unmet"
fi

# TOP BENCH AND FOUR-STATE RUN
# --unit stops here, because CI runs the top bench through the sign-off command.
if [ "$1" = --unit ]; then
  [ "$unmet" -eq 0 ] || { echo "eco3: $unmet expectations not met"; exit 1; }
  echo "eco3: the clocking unit bench passes on the patched copy and fails on release 1.5's RTL and on every fault"
  exit 0
fi
echo "== bench on the patched copy"
sh "$OUT/patched/tests/bench/run.sh" || { echo "eco3: the bench fails on the patched copy"; unmet=$((unmet + 1)); }
# The word flag's clear left unwired in bsm_top, which the unit bench cannot see: the top-level
# clock_stop run must count a short restart's word twice.
make_root "$OUT/fault" "$SOURCE"
patch -d "$OUT/fault" -p1 --fuzz=0 --batch --no-backup-if-mismatch < tests/eco3/open_reset_unwired.patch > /dev/null
message="PARTIAL_WORDS rose by 1 at the second stop, expected 0"
if sh "$OUT/fault/tests/bench/run.sh" "+test=clock_stop +seed=1" > "$OUT/fault_open_reset_unwired.log" 2>&1; then
  echo "NOT CAUGHT: open_reset_unwired, the clock_stop run passes"
  unmet=$((unmet + 1))
elif grep -qF -- "$message" "$OUT"/fault/build/bench/*.log; then
  echo "caught: open_reset_unwired ($message)"
else
  echo "NOT CAUGHT: open_reset_unwired fails the clock_stop run, but not with '$message'"
  unmet=$((unmet + 1))
fi

echo "== four-state run on the patched copy"
sh "$OUT/patched/tests/xcheck/run.sh" || { echo "eco3: the four-state run fails on the patched copy"; unmet=$((unmet + 1)); }
rm -rf "$OUT"/*/build/bench/obj

if [ "$unmet" -gt 0 ]; then
  echo "eco3: $unmet expectations not met"
  exit 1
fi
echo "eco3: the patched copy passes, and the clocking unit bench fails on release 1.5's RTL and on every fault"
