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
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
