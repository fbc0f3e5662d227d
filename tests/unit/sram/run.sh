#!/bin/sh
# usage: tests/unit/sram/run.sh [SEED [TEST ...]]
cd "$(dirname "$0")/../../.." || exit 1
: "${TMPDIR:=/tmp}"
export TMPDIR
seed=${1:-1}
[ $# -gt 0 ] && shift
tests=${*:-random reset_in_burst scan_in_burst}
out=build/sram
sram="${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_sram_macros/verilog"
cells="${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
mkdir -p "$out/kit" || exit 1

# The kit's models print every access unless VERBOSE is 0, so the bench runs on quiet copies.
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$sram/$macro.v" > "$out/kit/$macro.v" || exit 1
  grep -q 'parameter VERBOSE = 0' "$out/kit/$macro.v" || { echo "FAIL: VERBOSE not found in $macro.v"; exit 1; }
done

cat > "$out/files.f" <<LIST
rtl/bsm_clock_gate.sv
rtl/bsm_sram_512x32.sv
rtl/bsm_sram_256x32.sv
$out/kit/sky130_sram_2kbyte_1rw1r_32x512_8.v
$out/kit/sky130_sram_1kbyte_1rw1r_32x256_8.v
$cells/primitives.v
$cells/sky130_fd_sc_hd.v
tests/unit/sram/sram_pin_check.sv
tests/unit/sram/sram_traffic.sv
tests/unit/sram/sram_unit.sv
tests/unit/sram/tb_sram.sv
LIST

status=0
for test in $tests; do
  log="$out/$test.log"
  start=$(date +%s)
  timeout 120 tools/simulate -f "$out/files.f" --top tb_sram --timescale 1ns/1ps --seed "$seed" +test="$test" +seed="$seed" > "$log" 2>&1
  simulated=$?
  seconds=$(( $(date +%s) - start ))
  if [ $simulated -eq 0 ] && [ "$(grep '^BENCH ' "$log" | tail -n 1)" = "BENCH PASS" ]; then
    echo "PASS $test in $seconds s"
  else
    echo "FAIL $test in $seconds s (exit $simulated), see $log"
    grep -m 8 -E 'ERROR' "$log"
    status=1
  fi
  grep -E '^FIGURE|NOTE ' "$log" | sed 's/^/  /'
done
exit $status
