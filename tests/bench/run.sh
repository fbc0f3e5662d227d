#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
: "${PDK_ROOT:=/opt/pdk}"
: "${TMPDIR:=/tmp}"
export TMPDIR

BUILD=build/bench
CELLS=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$BUILD"

if [ $# -gt 0 ]; then
  RUNS=$(printf "%s\n" "$@")
else
  RUNS=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
fi

# FILE LIST, also for the four-state simulator
# The SRAM models are the project's own, which check the macro pins, as in the sign-off's runs.
{
  echo tb/models/bsm_sram_models.v
  echo tb/bsm_pin_checks.sv
  echo tb/bsm_tb.sv
  ls rtl/bsm_*.sv
  echo "$CELLS/primitives.v"
  echo "$CELLS/sky130_fd_sc_hd.v"
} > "$BUILD/bench.f"

# BUILD
start=$(date +%s)
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY=#0 \
  --top-module bsm_tb -Mdir "$BUILD/obj" -o bsm_tb -f "$BUILD/bench.f" > "$BUILD/build.log" 2>&1 || {
  tail -40 "$BUILD/build.log"
  echo "bench build failed"
  exit 1
}
echo "build: $(($(date +%s) - start)) s"

# RUNS
PERIOD_NS=11.997
rm -f "$BUILD/failed"
total_start=$(date +%s.%N)
echo "$RUNS" | while read -r run; do
  [ -n "$run" ] || continue
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$BUILD/$(echo "$name" | tr '=,' '_-').log"
  run_start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$BUILD/obj/bsm_tb" $run "+period_ns=$PERIOD_NS" > "$log" 2>&1 || true
  run_end=$(date +%s.%N)
  seconds=$(awk "BEGIN { print $run_end - $run_start }")
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  if [ "$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
    verdict="BENCH FAIL"
    echo "$name" >> "$BUILD/failed"
  fi
  figure=$(grep '^FIGURE fft_cycles' "$log" || true)
  printf '%-28s %6.2f s  %s  %s\n' "$name" "$seconds" "$verdict" "$figure"
done
total_end=$(date +%s.%N)
printf 'all runs: %.2f s\n' "$(awk "BEGIN { print $total_end - $total_start }")"
if [ -f "$BUILD/failed" ]; then
  rm -f "$BUILD/failed"
  exit 1
fi
