#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
HANDOFF=$(realpath "$1")
OUT=$2
CORNER=ss_100C_1v60

# GOOD VIEWS
sh tests/handoff/run.sh "$HANDOFF" "$OUT/good" "func shift" $CORNER

# FAULTY COPIES
# Each copy links the good views but for one file: the model of the fast corner in place of the slow
# one, a host input budget and a scan input budget 50 ps late, and a LEF whose blockage covers the
# supply pins on met5.
copy() {
  rm -rf "$OUT/$1"
  mkdir -p "$OUT/$1"
  for file in "$HANDOFF"/*; do
    ln -s "$file" "$OUT/$1/$(basename "$file")"
  done
  rm "$OUT/$1/$2"
}

copy wrong_corner bsm_top_func_$CORNER.lib
ln -s "$HANDOFF/bsm_top_func_ff_n40C_1v95.lib" "$OUT/wrong_corner/bsm_top_func_$CORNER.lib"

copy late_budget bsm_func_$CORNER.sdc
awk '/^set_input_delay -clock core_clk -max [0-9.]+ \$host_inputs$/ { $5 = sprintf("%.3f", $5 + 0.05); shifted = 1 }
     { print } END { if (!shifted) exit 1 }' "$HANDOFF/bsm_func_$CORNER.sdc" > "$OUT/late_budget/bsm_func_$CORNER.sdc"

copy late_scan_budget bsm_shift_$CORNER.sdc
awk '/^set_input_delay -clock scan_clk -max [0-9.]+ \$scan_inputs$/ { $5 = sprintf("%.3f", $5 + 0.05); shifted = 1 }
     { print } END { if (!shifted) exit 1 }' "$HANDOFF/bsm_shift_$CORNER.sdc" > "$OUT/late_scan_budget/bsm_shift_$CORNER.sdc"

copy blocked_supply bsm_top.lef
awk '{ print } met4 { print "    LAYER met5 ;"; print; met4 = 0 } /^ *LAYER met4 ;$/ { met4 = 1 }' "$HANDOFF/bsm_top.lef" \
  > "$OUT/blocked_supply/bsm_top.lef"

# Each copy must fail, and for its own fault.
failed=0
expect() {
  if sh tests/handoff/run.sh "$OUT/$1" "$OUT/check_$1" "${3:-func}" $CORNER > "$OUT/check_$1.log" 2>&1; then
    echo "handoff selftest: the $1 copy passed"
    failed=1
  elif ! grep -q "$2" "$OUT/check_$1.log"; then
    echo "handoff selftest: the $1 copy failed without '$2'"
    tail -5 "$OUT/check_$1.log"
    failed=1
  else
    echo "handoff selftest: the $1 copy failed: $(grep -m1 "$2" "$OUT/check_$1.log")"
  fi
}
expect wrong_corner "^FAIL parent func $CORNER"
expect late_budget "^FAIL standalone func $CORNER host_in_data"
expect late_scan_budget "^FAIL standalone shift $CORNER scan_in" shift
expect blocked_supply "blockage on met5"
[ "$failed" -eq 0 ]
echo "handoff selftest: the check passes the views and fails each faulty copy"
