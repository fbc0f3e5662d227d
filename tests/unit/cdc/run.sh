#!/bin/sh
# usage: tests/unit/cdc/run.sh [SEED]
cd "$(dirname "$0")/../../.." || exit 1
seed=${1:-1}
out=build/cdc
cells="${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
mkdir -p "$out" || exit 1

cat > "$out/files.f" <<LIST
rtl/bsm_sync2.sv
rtl/bsm_reset_sync.sv
rtl/bsm_clock_mux.sv
rtl/bsm_clock_reset.sv
rtl/bsm_tuner_rx.sv
rtl/bsm_sample_fifo.sv
rtl/bsm_tuner_monitor.sv
rtl/bsm_front_end.sv
rtl/bsm_blend_fifo.sv
rtl/bsm_blend_out.sv
tests/unit/cdc/cdc_tb.sv
$cells/primitives.v
$cells/sky130_fd_sc_hd.v
LIST

status=0
for test in figures stops tuner_reset audio_reset core_reset source; do
  log="$out/$test.log"
  tools/simulate -f "$out/files.f" --top cdc_tb --seed "$seed" +test=$test > "$log" 2>&1
  simulated=$?
  if [ $simulated -eq 0 ] && grep -q '^BENCH PASS' "$log" && python3 tests/unit/cdc/check.py "$log" > "$out/$test.model"; then
    echo "PASS $test: $(cat "$out/$test.model")"
  else
    echo "FAIL $test, see $log"
    grep -m 5 -E 'ERROR|BENCH FAIL|MODEL FAIL' "$log" "$out/$test.model" 2>/dev/null
    status=1
  fi
  grep '^FIGURE' "$log" | sed 's/^/  /'
done
exit $status
