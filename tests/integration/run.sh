#!/bin/sh
cd "$(dirname "$0")/../.."
work=build/integration/selftest
rm -rf "$work"
mkdir -p "$work/constraints"
passed=0
failed=0

# Runs a command and wants its exit status and, where given, a line of its output.
expect() {
    want_status=$1
    want_text=$2
    shift 2
    output=$("$@" 2>&1)
    status=$?
    if [ "$status" -ne "$want_status" ]; then
        echo "$*: exit $status, $want_status expected"
        printf '%s\n' "$output" | tail -5
        failed=$((failed + 1))
    elif [ -n "$want_text" ] && ! printf '%s\n' "$output" | grep -qF -- "$want_text"; then
        echo "$*: no line with '$want_text'"
        printf '%s\n' "$output" | tail -5
        failed=$((failed + 1))
    else
        passed=$((passed + 1))
    fi
}

# CROSSING TABLES
expect 0 "0 failed" python3 flow/check_crossings.py

# A crossing row taken out of the table
awk '/^   \* - Tuner monitor toggle$/ { skip = 1; next } skip && /^   \* - / { skip = 0 } !skip' \
    doc/integration.rst > "$work/missing_row.rst"
expect 1 "FAIL crossing from u_tuner_monitor.toggle in the sign-off configuration has 0 rows" \
    python3 flow/check_crossings.py --doc "$work/missing_row.rst"

# A bound and a scheme that the table states wrongly
sed -e '/^   \* - ``sync_second``$/,/^   \* - /s/^     - 1\.8$/     - 2.0/' \
    -e '0,/``qualified``/s/``qualified``/``synchroniser``/' doc/integration.rst > "$work/wrong_values.rst"
expect 1 "FAIL exception sync_second of mode func: bound 2 in the table, 1.8 in the constraints" \
    python3 flow/check_crossings.py --doc "$work/wrong_values.rst"
expect 1 "FAIL crossing 'Sample FIFO words': scheme 'synchroniser' in the table, 'qualified'" \
    python3 flow/check_crossings.py --doc "$work/wrong_values.rst"

# A new exception in the constraints that the table does not list
cp constraints/*.sdc "$work/constraints/"
printf 'set test_pins [get_pins {*u_extra.first/D}]\nset_max_delay 4.0 -to $test_pins\n' >> "$work/constraints/bsm_func.sdc"
sed "s#\"constraints/#\"$work/constraints/#g" signoff/bsm_eco4.toml > "$work/bsm_eco4.toml"
expect 1 "FAIL exception test_pins of mode func is not in the exception table" \
    python3 flow/check_crossings.py --config "$work/bsm_eco4.toml" --constraints "$work/constraints"

# A table that cannot be found is a failure, not a pass
sed '/:name: crossings$/d' doc/integration.rst > "$work/no_table.rst"
expect 1 "FAIL cannot compare: no list-table named crossings" \
    python3 flow/check_crossings.py --doc "$work/no_table.rst"

# PIN MAP
cat > "$work/small.def" <<'EOF'
VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
PINS 9 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 50000 245 ) N ;
    - data[0] + NET data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 10000 ) N ;
    - data[1] + NET data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 12000 ) N ;
    - data[2] + NET data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 14000 ) N ;
    - data[3] + NET data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 16000 ) N ;
    - flag[0] + NET flag[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 99600 20000 ) N ;
    - flag[1] + NET flag[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 99600 24000 ) N ;
    - flag[2] + NET flag[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 99600 22000 ) N ;
    - VPWR + NET VPWR + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER met5 ( -40000 -800 ) ( 40000 800 )
        + LAYER met5 ( -40000 -20800 ) ( 40000 -19200 )
        + FIXED ( 50000 40000 ) N ;
END PINS
END DESIGN
EOF
expect 0 "0.40, 16.00" python3 flow/pin_map.py "$work/small.def"
expect 0 "20.00 to 24.00, bits out of order" python3 flow/pin_map.py "$work/small.def"
expect 0 "x 10.00 to 90.00, pitch 20.00" python3 flow/pin_map.py "$work/small.def"

printf 'Pins\n====\n\n.. list-table:: Pins\n   :header-rows: 1\n   :name: pin-map\n\n   * - Port\n\nAfter the table.\n' \
    > "$work/pins.rst"
expect 0 "updated" python3 flow/pin_map.py "$work/small.def" --update "$work/pins.rst"
expect 0 "matches" python3 flow/pin_map.py "$work/small.def" --check "$work/pins.rst"
expect 0 "After the table." cat "$work/pins.rst"

# A pin moved in the document, and a DEF without pins
sed 's/0\.40, 16\.00/0.40, 16.50/' "$work/pins.rst" > "$work/moved_pin.rst"
expect 1 "FAIL the pin map in $work/moved_pin.rst differs" \
    python3 flow/pin_map.py "$work/small.def" --check "$work/moved_pin.rst"
sed '/^PINS/,/^END PINS/d' "$work/small.def" > "$work/no_pins.def"
expect 1 "has no UNITS, DIEAREA or PINS section" python3 flow/pin_map.py "$work/no_pins.def"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
