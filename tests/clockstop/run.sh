#!/bin/sh
set -e
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
cd "$ROOT"
: "${PDK_ROOT:=/opt/pdk}"
: "${TMPDIR:=/tmp}"
export TMPDIR

usage="usage: tests/clockstop/run.sh [--design FILE] [--test NAME] [--seeds 'N ...'] [--fault FILE] [--out DIR] [NETLIST]"
DESIGN=design.json
TEST=clock_stop
SEEDS="1 2"
FAULT=
OUT=
NETLIST=
while [ $# -gt 0 ]; do
  case "$1" in
    --design) DESIGN=$2; shift 2 ;;
    --test) TEST=$2; shift 2 ;;
    --seeds) SEEDS=$2; shift 2 ;;
    --fault) FAULT=$2; shift 2 ;;
    --out) OUT=$2; shift 2 ;;
    -*) echo "clockstop: unknown option $1"; echo "$usage"; exit 2 ;;
    *) NETLIST=$1; shift ;;
  esac
done

if [ -n "$NETLIST" ]; then
  [ -f "$NETLIST" ] || { echo "clockstop: no netlist $NETLIST"; exit 2; }
  : "${OUT:=build/clockstop/$(basename "$NETLIST" .v)}"
else
  : "${OUT:=build/clockstop/rtl}"
fi
[ -f "$DESIGN" ] || { echo "clockstop: no design file $DESIGN"; exit 2; }
if [ -n "$FAULT" ] && [ ! -f "$FAULT" ]; then
  echo "clockstop: no fault file $FAULT"
  exit 2
fi
mkdir -p "$OUT"

# SRAM MODELS
# The bench runs with the project's own SRAM models, which it gives the context of their pin checks.
SRAM_MODELS=tb/models/bsm_sram_models.v
CELLS=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# FILE LIST
# In a netlist, flops and latches switch one unit after their clock and every other cell at once,
# so that no capture races the zero-delay clock tree. Timing checks are off.
{
  if [ -n "$NETLIST" ]; then
    echo "-nospecify"
    echo "-DUNIT_DELAY=#1"
    realpath "$NETLIST"
  else
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$DESIGN"
  fi
  echo "$SRAM_MODELS"
  echo "$CELLS/primitives.v"
  echo "$CELLS/sky130_fd_sc_hd.v"
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$DESIGN"
  echo tests/clockstop/clockstop_monitor.sv
  [ -z "$FAULT" ] || echo "$FAULT"
} > "$OUT/files.f"

# RUNS
# The seeds run side by side, one simulator thread each. The bench gets the first clock's period,
# as in the sign-off runs, and a run that outlasts LIMIT seconds is stopped and fails.
PERIOD_NS=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$DESIGN")
LIMIT=${CLOCKSTOP_LIMIT:-900}
rm -f "$OUT"/seed_*.log "$OUT"/seed_*.status
design="RTL"
[ -z "$NETLIST" ] || design="netlist $NETLIST"
echo "clockstop: $TEST on the $design${FAULT:+ with $FAULT}, seeds $SEEDS, logs in $OUT"
for seed in $SEEDS; do
  (
    start=$(date +%s.%N)
    status=0
    timeout "$LIMIT" tools/simulate -f "$OUT/files.f" --top bsm_tb --timescale 1ns/1ps --seed "$seed" \
      "+test=$TEST" "+seed=$seed" "+period_ns=$PERIOD_NS" > "$OUT/seed_$seed.log" 2>&1 || status=$?
    echo "$status $(awk "BEGIN { printf \"%.1f\", $(date +%s.%N) - $start }")" > "$OUT/seed_$seed.status"
  ) &
done
wait

# VERDICT
# A run passes only with the simulator's exit 0, BENCH PASS as the bench's last verdict and
# CLOCKSTOP PASS from the monitor. A missing line is a failure.
failed=0
for seed in $SEEDS; do
  log=$OUT/seed_$seed.log
  if [ ! -f "$OUT/seed_$seed.status" ]; then
    echo "== seed $seed: FAIL, the run left no status"
    failed=1
    continue
  fi
  read -r status seconds < "$OUT/seed_$seed.status"
  bench=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  monitor=$(grep -E '^CLOCKSTOP (PASS|FAIL)$' "$log" | tail -n 1)
  verdict=PASS
  if [ "$status" -ne 0 ] || [ "$bench" != "BENCH PASS" ] || grep -q '^BENCH FAIL' "$log" \
     || [ "$monitor" != "CLOCKSTOP PASS" ]; then
    verdict=FAIL
    failed=1
  fi
  echo "== seed $seed: $verdict in $seconds s (exit $status, ${bench:-no bench verdict}, ${monitor:-no monitor verdict})"
  grep -E 'ERROR|FAULT|tuner_clk stops|clock_stop:|blend:|^CLOCKSTOP (tuner|audio|stops|outputs|unknown)' "$log" | head -40 || true
  [ -n "$monitor" ] || tail -n 5 "$log"
done
if [ $failed -ne 0 ]; then
  echo "clockstop: FAILED"
  exit 1
fi
echo "clockstop: passed"
