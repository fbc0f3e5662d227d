#!/bin/sh
cd "$(dirname "$0")/../.."
DEF=${1:-build/bsm/final.def}
ISLANDS=${2:-$(dirname "$DEF")/spare_islands.txt}
if [ ! -f "$DEF" ] || [ ! -f "$ISLANDS" ]; then
    echo "spares: no DEF '$DEF' or no islands file '$ISLANDS'"
    exit 1
fi
OUT=build/spares
mkdir -p "$OUT"
passed=0
failed=0

# Runs the check and requires its exit status and a line of its output that holds LINE.
expect() {
    want=$1
    line=$2
    shift 2
    output=$(python3 flow/check_spares.py "$@" 2>&1)
    status=$?
    if { [ "$want" = pass ] && [ "$status" -ne 0 ]; } || { [ "$want" = fail ] && [ "$status" -ne 1 ]; }; then
        printf '%s\n' "$output" | tail -10
        echo "spares: exit status $status where the check should $want ($*)"
        failed=$((failed + 1))
    elif ! printf '%s\n' "$output" | grep -qF -- "$line"; then
        printf '%s\n' "$output" | tail -10
        echo "spares: no line with '$line' ($*)"
        failed=$((failed + 1))
    else
        echo "spares $want: $(printf '%s\n' "$output" | grep -F -m 1 -- "$line")"
        passed=$((passed + 1))
    fi
}

# Builds one faulty copy and gives the line that the check must print for it.
fault() {
    text=$(python3 tests/spares/spare_fault.py "$DEF" "$ISLANDS" "$@") || { echo "$text"; return 1; }
    printf '%s\n' "$text" | grep -v '^expect: '
    printf '%s\n' "$text" | sed -n 's/^expect: //p' > "$OUT/expected.txt"
}

# UNCHANGED
expect pass "check_spares: 0 failures" "$DEF" --islands "$ISLANDS"

# ONE ISLAND REMOVED
# The ECO mode must miss it as well.
if fault "$OUT/island_removed.def" --kind island; then
    expect fail "$(cat "$OUT/expected.txt")" "$OUT/island_removed.def" --islands "$ISLANDS"
    : > "$OUT/none_used.txt"
    expect fail "$(cat "$OUT/expected.txt")" "$OUT/island_removed.def" --islands "$ISLANDS" --used "$OUT/none_used.txt"
else
    failed=$((failed + 2))
fi

# A REGISTER OUT OF REACH
if fault "$OUT/register_far.def" --kind reach --islands-out "$OUT/register_far_islands.txt"; then
    expect fail "$(cat "$OUT/expected.txt")" "$OUT/register_far.def" --islands "$OUT/register_far_islands.txt"
else
    failed=$((failed + 1))
fi

# A SPARE INPUT UNTIED
if fault "$OUT/input_untied.def" --kind untie; then
    expect fail "$(cat "$OUT/expected.txt")" "$OUT/input_untied.def" --islands "$ISLANDS"
else
    failed=$((failed + 1))
fi

# TWO SPARES TAKEN BY AN ECO
# They fail the base mode and pass the ECO mode, which lists them as used.
if fault "$OUT/eco.def" --kind eco --used "$OUT/eco_used.txt"; then
    expect fail "$(cat "$OUT/expected.txt")" "$OUT/eco.def" --islands "$ISLANDS"
    expect pass "check_spares: 0 failures" "$OUT/eco.def" --islands "$ISLANDS" --used "$OUT/eco_used.txt"
else
    failed=$((failed + 2))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
