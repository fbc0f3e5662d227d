#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."
out=build/tracker/unit
mkdir -p "$out"
python3 tests/unit/tracker/generate.py "$out"

cells="${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
{
  echo rtl/bsm_clock_gate.sv
  cat tests/unit/tracker/files.f
  echo "$cells/primitives.v"
  echo "$cells/sky130_fd_sc_hd.v"
} > "$out/files.f"

status=0
for case in workload drift events weak boundary rules; do
  extra=""
  [ "$case" = drift ] && extra="+jitter"
  log="$out/$case.log"
  if tools/simulate -f "$out/files.f" --top tb_tracker --timescale 1ns/1ps +dir="$out/$case" $extra >"$log" 2>&1 \
      && grep -q "^TEST PASS" "$log"; then
    echo "$case: pass ($(grep FIGURE "$log" | tr '\n' ' '))"
  else
    echo "$case: FAIL, see $log"
    grep -m 10 -i "error\|fail" "$log" || tail -5 "$log"
    status=1
  fi
done
exit $status
