#!/bin/sh
cd "$(dirname "$0")/../.."
output=$(python3 flow/check_floorplan.py tests/flow/misplaced_macros.def --chains tests/flow/misplaced_chains.txt)
status=$?
passed=0
failed=0
expect() {
    if printf '%s\n' "$output" | grep -q "$1"; then
        passed=$((passed + 1))
    else
        echo "missing: $1"
        failed=$((failed + 1))
    fi
}
# A flipped store bank, RAMs 40 um apart and a tuner pin on the south edge
if [ "$status" -eq 1 ]; then passed=$((passed + 1)); else echo "check exited $status, 1 expected"; failed=$((failed + 1)); fi
expect "FAIL u_store_bank2 is N, FS wanted"
expect "FAIL u_survivor_ram and u_twiddle_ram 39.8 um apart"
expect "FAIL pin tuner_i is not on the west edge"
expect "FAIL 0 soft blockages"

# The placed layout against a pin table with scan_mode moved one site east
moved=build/checks/pins_moved.txt
mkdir -p build/checks
awk '$1 == "scan_mode" { $4 += 460; $6 += 460 } { print }' flow/pins.txt > "$moved"
output=$(python3 flow/check_floorplan.py build/bsm/place.def --floorplan build/bsm/floorplan.def \
    --chains build/bsm/scan_chains.txt --pins "$moved")
status=$?
if [ "$status" -eq 1 ]; then passed=$((passed + 1)); else echo "check exited $status, 1 expected"; failed=$((failed + 1)); fi
expect "FAIL pin scan_mode is ('met2', 1731140, 0, 1731280, 485), the pin table has ('met2', 1731600, 0, 1731740, 485)"
expect "FAIL 1 pins differ from the pin table"
count=$(printf '%s\n' "$output" | grep -c "^FAIL")
if [ "$count" -eq 2 ]; then passed=$((passed + 1)); else echo "$count failures, the two of scan_mode expected"; failed=$((failed + 1)); fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
