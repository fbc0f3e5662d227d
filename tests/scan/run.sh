#!/bin/sh
set -e
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
cd "$ROOT"
: "${PDK_ROOT:=/opt/pdk}"
: "${TMPDIR:=/tmp}"
export TMPDIR

NETLIST=$1
if [ -z "$NETLIST" ] || [ ! -f "$NETLIST" ]; then
  echo "usage: tests/scan/run.sh NETLIST (no netlist '$NETLIST')"
  exit 2
fi
OUT=build/dft/scan_$(basename "$(dirname "$NETLIST")")_$(basename "$NETLIST" .v)
mkdir -p "$OUT/kit"

# Every scan flop of the netlist must lie on a chain, and no chain can be
# longer than all of them together. Spare flops have a tied clock and sit on
# no chain, so they are not counted, but for those that an ECO took (a list
# of spare names as the second argument, one a line).
USED=${2:-/dev/null}
if [ ! -r "$USED" ]; then
  echo "scan: no list of used spares '$USED'"
  exit 1
fi
SCAN_FLOPS=$(grep -oE '(^|[[:space:]])sky130_fd_sc_hd__sdf[a-z]+_[0-9]+[[:space:]]+[^[:space:]]+' "$NETLIST" |
  awk -v used="$USED" 'BEGIN { while ((getline name < used) > 0) taken[name] = 1 }
       $NF !~ /^spare_[0-9]+_/ || ($NF in taken)' | wc -l)
if [ "$SCAN_FLOPS" -eq 0 ]; then
  echo "scan: $NETLIST holds no scan flop"
  exit 1
fi
MAX_LENGTH=$((SCAN_FLOPS + 1))
MACROS=$(grep -cE '^[[:space:]]*sky130_sram_[a-z0-9_]+[[:space:]]' "$NETLIST" || true)

# SRAM models
SRAM=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
CELLS=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$SRAM/$macro.v" > "$OUT/kit/$macro.v"
done

# FILE LIST
# Flops and latches switch one unit after their clock while clock buffers
# have none, so that shifting does not race through the clock tree.
cat > "$OUT/files.f" <<LIST
-nospecify
-DUNIT_DELAY=#1
$(realpath "$NETLIST")
$OUT/kit/sky130_sram_2kbyte_1rw1r_32x512_8.v
$OUT/kit/sky130_sram_1kbyte_1rw1r_32x256_8.v
$CELLS/primitives.v
$CELLS/sky130_fd_sc_hd.v
tests/scan/macro_clocks.sv
tests/scan/scan_tb.sv
LIST

# RUN
echo "scan: $NETLIST, $SCAN_FLOPS scan flops, log in $OUT/sim.log"
status=0
tools/simulate -f "$OUT/files.f" --top scan_tb --timescale 1ns/1ps --seed 1 \
  +max_length=$MAX_LENGTH +scan_flops=$SCAN_FLOPS +macros=$MACROS > "$OUT/sim.log" 2>&1 || status=$?
grep -E "^(chain|FAIL|scan flops|macro clock pins|[0-9]+ shifts)" "$OUT/sim.log" || true
if [ $status -ne 0 ] || [ "$(grep '^SCAN ' "$OUT/sim.log" | tail -n 1)" != "SCAN PASS" ]; then
  grep -iE "error" "$OUT/sim.log" | head -20 || true
  echo "scan: FAILED"
  exit 1
fi
echo "scan: passed"
