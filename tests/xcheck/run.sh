#!/bin/sh
set -e
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
cd "$ROOT"
: "${PDK_ROOT:=/opt/pdk}"
: "${TMPDIR:=/tmp}"
export TMPDIR

RTL_DIR=rtl
NETLIST=
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) RTL_DIR=$2; shift 2 ;;
    -*) echo "xcheck: unknown option $1 (tests/xcheck/run.sh [--rtl DIR] [NETLIST])"; exit 2 ;;
    *) NETLIST=$1; shift ;;
  esac
done

OUT=build/dft/xcheck
if [ -n "$NETLIST" ]; then
  [ -f "$NETLIST" ] || { echo "xcheck: no netlist $NETLIST"; exit 2; }
  OUT=build/dft/xcheck_$(basename "$NETLIST" .v)
elif [ "$RTL_DIR" != rtl ]; then
  OUT=build/dft/xcheck_$(basename "$(dirname "$RTL_DIR")")
fi
mkdir -p "$OUT/kit"

# SRAM models
# The kit's models print every access unless VERBOSE is 0, and a netlist leaves
# no place for a defparam, so the run uses copies with that default changed.
SRAM=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
CELLS=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$SRAM/$macro.v" > "$OUT/kit/$macro.v"
done

# FILE LIST
{
  if [ -n "$NETLIST" ]; then
    echo "-nospecify"
    echo "-DUNIT_DELAY=#1"
    realpath "$NETLIST"
  else
    python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' |
      sed "s|^rtl/|$RTL_DIR/|"
  fi
  echo "$OUT/kit/sky130_sram_2kbyte_1rw1r_32x512_8.v"
  echo "$OUT/kit/sky130_sram_1kbyte_1rw1r_32x256_8.v"
  echo "$CELLS/primitives.v"
  echo "$CELLS/sky130_fd_sc_hd.v"
  echo tests/xcheck/xcheck_tb.sv
} > "$OUT/files.f"

# RUN
echo "xcheck: $([ -n "$NETLIST" ] && echo "netlist $NETLIST" || echo "RTL in $RTL_DIR"), log in $OUT/sim.log"
status=0
tools/simulate -f "$OUT/files.f" --top xcheck_tb --timescale 1ns/1ps --seed 1 > "$OUT/sim.log" 2>&1 || status=$?
grep -E "FAIL|READ_DATA|done|unknown samples|rror" "$OUT/sim.log" | head -40 || true
if [ $status -ne 0 ] || [ "$(grep '^XCHECK ' "$OUT/sim.log" | tail -n 1)" != "XCHECK PASS" ]; then
  tail -n 5 "$OUT/sim.log"
  echo "xcheck: FAILED"
  exit 1
fi
echo "xcheck: passed"
