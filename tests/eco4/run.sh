#!/bin/sh
# usage: tests/eco4/run.sh [--unit | --four-state NETLIST]
set -e
cd "$(dirname "$0")/../.."
ROOT=$(pwd)
OUT=build/eco4_bench
SOURCE=build/eco4/src
BEFORE=build/eco3/src
mkdir -p "$OUT"
rm -f "$OUT/unmet"

. tests/eco_root.sh

if [ "$1" = --four-state ]; then
  four_state eco4 "$OUT" "$2"
fi

make eco3-source eco4-source
unmet=0

# CLOCKING UNIT BENCH
# Every run of the patched copy's bench passes on its RTL.
make_root "$OUT/patched" "$SOURCE"
echo "== clocking unit bench on the patched copy"
sh "$OUT/patched/tests/unit/cdc/run.sh" || { echo "eco4: the clocking unit bench fails on the patched copy"; unmet=$((unmet + 1)); }

# Release 1.6's sources with the new tests alone
# Release 1.6 counts a word that a short tuner_rst_n pulse discarded in every case of tuner_pulse, and
# a word that tuner_rst_n discarded up to the second core edge after the hold in tuner_reset. Long
# pulses reach the core end and were already right, so none of them may fail.
rm -rf "$OUT/before_src"
cp -r "$BEFORE" "$OUT/before_src"
patch -d "$OUT/before_src" -p1 --fuzz=0 --batch --no-backup-if-mismatch < eco/eco4_bench.patch > /dev/null
make_root "$OUT/before" "$OUT/before_src"
echo "== tuner_rst_n tests on release 1.6's RTL"
pulse_log="$OUT/before/build/cdc/tuner_pulse.log"
reset_log="$OUT/before/build/cdc/tuner_reset.log"
if sh "$OUT/before/tests/unit/cdc/run.sh" > "$OUT/before.log" 2>&1; then
  echo "NOT CAUGHT: the clocking unit bench passes on release 1.6's RTL"
  unmet=$((unmet + 1))
elif [ "$(grep -c "^FAIL" "$OUT/before.log")" -ne 2 ] || ! grep -q "^FAIL tuner_pulse" "$OUT/before.log" \
    || ! grep -q "^FAIL tuner_reset" "$OUT/before.log"; then
  echo "NOT CAUGHT: release 1.6's RTL fails other runs than tuner_pulse and tuner_reset"
  grep "^FAIL" "$OUT/before.log"
  unmet=$((unmet + 1))
else
  for case_name in A B0 B1 B2; do
    short=$(grep -c "short tuner_rst_n pulse .* in case $case_name after bit .*: PARTIAL_WORDS rose by 1, expected 0" "$pulse_log" || true)
    cases=$(grep -c "^FIGURE tuner_pulse $case_name width \([0-9]\|10\)\." "$pulse_log" || true)
    if [ "$short" -ne "$cases" ] || [ "$cases" -eq 0 ]; then
      echo "NOT CAUGHT: case $case_name, $short of $cases short pulses counted on release 1.6's RTL"
      unmet=$((unmet + 1))
    else
      echo "caught: case $case_name, $short of $cases short pulses counted (PARTIAL_WORDS rose by 1, expected 0)"
    fi
  done
  if grep -q "long tuner_rst_n pulse" "$pulse_log"; then
    echo "NOT CAUGHT: a long pulse fails on release 1.6's RTL, where it was already right"
    unmet=$((unmet + 1))
  fi
  window=$(grep -c "cycles after the hold rose: 1 holds, PARTIAL_WORDS rose by 1, expected 1 hold and 0" "$reset_log" || true)
  if [ "$window" -eq 0 ]; then
    echo "NOT CAUGHT: tuner_reset fails on release 1.6's RTL, but not by a count after tuner_rst_n"
    unmet=$((unmet + 1))
  else
    echo "caught: tuner_reset, $window falls of tuner_rst_n counted on release 1.6's RTL ($(grep '^FIGURE reset_around_hold_first_counted' "$reset_log"))"
  fi
fi

# FAULTY COPIES
# Each fault changes one term of the mend in a copy, and the named run of the clocking unit bench must
# fail with the named error.
FAULTS="
open_without_pin          tuner_pulse  : PARTIAL_WORDS rose by 1, expected 0;
open_from_request         gap_sweep    partial_word pulsed 0 times, expected 1;
open_cleared_by_rx_reset  gap_sweep    partial_word pulsed 0 times, expected 1;
open_without_clear        stops        between two stops: PARTIAL_WORDS rose by 2, expected 1
"
echo "$FAULTS" | { while read -r fault run message; do
  [ -n "$fault" ] || continue
  make_root "$OUT/fault" "$SOURCE"
  if ! patch -d "$OUT/fault" -p1 --fuzz=0 --batch --no-backup-if-mismatch < "tests/eco4/$fault.patch" > /dev/null; then
    echo "NOT CAUGHT: tests/eco4/$fault.patch does not apply"
    echo "$fault" >> "$OUT/unmet"
    continue
  fi
  if sh "$OUT/fault/tests/unit/cdc/run.sh" > "$OUT/fault_$fault.log" 2>&1; then
    echo "NOT CAUGHT: $fault, the clocking unit bench passes"
    echo "$fault" >> "$OUT/unmet"
  elif grep -qF -- "$message" "$OUT/fault/build/cdc/$run.log"; then
    echo "caught: $fault ($run: $message)"
  else
    echo "NOT CAUGHT: $fault fails the bench, but not $run with '$message'"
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
  [ "$unmet" -eq 0 ] || { echo "eco4: $unmet expectations not met"; exit 1; }
  echo "eco4: the clocking unit bench passes on the patched copy and fails on release 1.6's RTL and on every fault"
  exit 0
fi
echo "== bench on the patched copy"
sh "$OUT/patched/tests/bench/run.sh" || { echo "eco4: the bench fails on the patched copy"; unmet=$((unmet + 1)); }

# The new reset left unwired in bsm_top, which the unit bench cannot see: the top-level reset_tuner run
# must count the word of a short pulse during a stop.
make_root "$OUT/fault" "$SOURCE"
patch -d "$OUT/fault" -p1 --fuzz=0 --batch --no-backup-if-mismatch < tests/eco4/open_reset_unwired.patch > /dev/null
message="(A): PARTIAL_WORDS rose by 1, expected 0"
if sh "$OUT/fault/tests/bench/run.sh" "+test=reset_tuner +seed=1" > "$OUT/fault_open_reset_unwired.log" 2>&1; then
  echo "NOT CAUGHT: open_reset_unwired, the reset_tuner run passes"
  unmet=$((unmet + 1))
elif grep -qF -- "$message" "$OUT"/fault/build/bench/*.log; then
  echo "caught: open_reset_unwired ($message)"
else
  echo "NOT CAUGHT: open_reset_unwired fails the reset_tuner run, but not with '$message'"
  unmet=$((unmet + 1))
fi

echo "== four-state run on the patched copy"
sh "$OUT/patched/tests/xcheck/run.sh" || { echo "eco4: the four-state run fails on the patched copy"; unmet=$((unmet + 1)); }
rm -rf "$OUT"/*/build/bench/obj

if [ "$unmet" -gt 0 ]; then
  echo "eco4: $unmet expectations not met"
  exit 1
fi
echo "eco4: the patched copy passes, and the clocking unit bench fails on release 1.6's RTL and on every fault"
