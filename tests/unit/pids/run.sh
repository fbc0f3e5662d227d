#!/bin/sh
# PIDS decoder testbench at every ACS_UNITS setting against the model.
set -e
cd "$(dirname "$0")/../../.."
: "${TMPDIR:=/tmp}"
export TMPDIR
: "${OUT:=build/pids/unit}"
KIT_MODELS="${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_sram_macros/verilog"
CELLS="${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
MACRO=sky130_sram_1kbyte_1rw1r_32x256_8
mkdir -p "$OUT/models"

python3 tests/unit/pids/make_vectors.py "$OUT/vectors"
sed 's/VERBOSE = 1 ;/VERBOSE = 0 ;/' "$KIT_MODELS/$MACRO.v" > "$OUT/models/$MACRO.v"

cat > "$OUT/rtl.f" <<LIST
rtl/bsm_sram_256x32.sv
rtl/bsm_clock_gate.sv
rtl/bsm_acs.sv
rtl/bsm_viterbi.sv
rtl/bsm_crc12.sv
rtl/bsm_pids.sv
LIST
cat > "$OUT/kit.f" <<LIST
$OUT/models/$MACRO.v
$CELLS/primitives.v
$CELLS/sky130_fd_sc_hd.v
LIST
cat > "$OUT/files.f" <<LIST
-f $OUT/kit.f
-f $OUT/rtl.f
tests/unit/pids/tb_pids.sv
LIST

passed=0
failed=0
record() {
  if [ "$2" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  echo "$1: $2"
}

# LINT
printf '`verilator_config\nlint_off -file "*/models/*"\nlint_off -file "%s/*"\n' "$CELLS" > "$OUT/lint.vlt"
for units in 8 16 32 64; do
  if verilator --lint-only -Wall --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= --top-module bsm_pids \
      -GACS_UNITS=$units "$OUT/lint.vlt" -f "$OUT/kit.f" -f "$OUT/rtl.f" > "$OUT/lint_$units.log" 2>&1; then
    record "lint ACS_UNITS=$units" pass
  else
    record "lint ACS_UNITS=$units" fail
  fi
done

# SIMULATOR
for units in 8 16 32 64; do
  log="$OUT/sim_$units.log"
  tools/simulate -f "$OUT/files.f" --top tb_pids --timescale 1ns/1ps -GACS_UNITS=$units \
    +vectors="$OUT/vectors" > "$log" 2>&1 || true
  grep "^FIGURE" "$log" | sed "s/^/  ACS_UNITS=$units /"
  if grep -v "warning" "$log" | tail -n 1 | grep -q "^BENCH PASS"; then
    record "simulator ACS_UNITS=$units" pass
  else
    grep -v "warning" "$log" | tail -n 5
    record "simulator ACS_UNITS=$units" fail
  fi
done

# VERILATOR
# The two settings cover both ways of storing the second decision word.
for units in 16 64; do
  build="$OUT/verilator_$units"
  if verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$build" --top-module tb_pids -GACS_UNITS=$units -f "$OUT/files.f" > "$build.log" 2>&1 \
      && "$build/Vtb_pids" +vectors="$OUT/vectors" > "$build.sim.log" 2>&1 \
      && grep -q "^BENCH PASS" "$build.sim.log"; then
    record "verilator ACS_UNITS=$units" pass
  else
    record "verilator ACS_UNITS=$units" fail
  fi
done

echo "pids: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
