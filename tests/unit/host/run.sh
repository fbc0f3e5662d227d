#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."
SEED="${1:-1}"
OUT=build/host/unit
mkdir -p "$OUT"
export TMPDIR=/tmp

python3 tests/unit/host/gen.py "$OUT/commands.hex" --seed "$SEED"

cells="${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
cat > "$OUT/files.f" <<LIST
rtl/bsm_clock_gate.sv
rtl/bsm_host_rx.sv
rtl/bsm_tie_constant.sv
rtl/bsm_config.sv
rtl/bsm_host_tx.sv
tests/unit/host/tb_host.sv
$cells/primitives.v
$cells/sky130_fd_sc_hd.v
LIST

status=0
tools/simulate --timescale 1ns/1ps -f "$OUT/files.f" --top tb_host --seed "$SEED" +commands="$OUT/commands.hex" \
  > "$OUT/transcript.log" 2>&1 || status=1
grep -E "ERROR|Error|error" "$OUT/transcript.log" | head -20 || true
python3 tests/unit/host/check.py "$OUT/transcript.log" || status=1
exit $status
