#!/bin/sh
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
cd "$ROOT" || exit 1
: "${PDK_ROOT:=/opt/pdk}"
: "${TMPDIR:=/tmp}"
export TMPDIR

usage="usage: tests/sramclock/run.sh [--test NAME] [--seed N] [--patch FILE] [--out DIR] [NETLIST]"
DESIGN=design.json
TEST=workload
SEED=1
PATCH=
OUT=
NETLIST=
while [ $# -gt 0 ]; do
  case "$1" in
    --test|--seed|--patch|--out)
      [ $# -ge 2 ] || { echo "sramclock: $1 needs a value"; echo "$usage"; exit 2; }
      case "$1" in
        --test) TEST=$2 ;;
        --seed) SEED=$2 ;;
        --patch) PATCH=$2 ;;
        --out) OUT=$2 ;;
      esac
      shift 2 ;;
    -*) echo "sramclock: unknown option $1"; echo "$usage"; exit 2 ;;
    *) NETLIST=$1; shift ;;
  esac
done

# The test must be one of the bench's own runs.
[ -f "$DESIGN" ] || { echo "sramclock: no design file $DESIGN"; exit 2; }
python3 -c 'import json, sys
runs = {word[6:] for line in json.load(open(sys.argv[1]))["bench"]["plusargs"] for word in line.split() if word.startswith("+test=")}
sys.exit(0 if sys.argv[2] in runs else 1)' "$DESIGN" "$TEST" ||
  { echo "sramclock: $TEST is not a run of the bench"; exit 2; }
case "$SEED" in
  ''|*[!0-9]*) echo "sramclock: seed $SEED is not a number"; exit 2 ;;
esac

if [ -n "$NETLIST" ]; then
  [ -f "$NETLIST" ] || { echo "sramclock: no netlist $NETLIST"; exit 2; }
  [ -z "$PATCH" ] || { echo "sramclock: a patch applies to the RTL only"; exit 2; }
  : "${OUT:=build/sramclock/$TEST/$(basename "$NETLIST" .v)}"
elif [ -n "$PATCH" ]; then
  [ -f "$PATCH" ] || { echo "sramclock: no patch $PATCH"; exit 2; }
  PATCH=$(realpath "$PATCH")
  : "${OUT:=build/sramclock/$TEST/$(basename "$PATCH" .patch)}"
else
  : "${OUT:=build/sramclock/$TEST/rtl}"
fi
rm -rf "$OUT/kit" "$OUT/rtl" "$OUT/files.f" "$OUT/sim.log"
mkdir -p "$OUT" || exit 1

# SRAM MODELS
# The bench runs with the project's own SRAM models, which it gives the context of their pin checks.
SRAM_MODELS=tb/models/bsm_sram_models.v
CELLS=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# PATCHED RTL
# A patch (a deliberate fault for the selftest) is applied to a copy of rtl/ in the output folder.
RTL_DIR=rtl
if [ -n "$PATCH" ]; then
  cp -r rtl "$OUT/rtl" || exit 1
  (cd "$OUT" && patch -s -p1 < "$PATCH") || { echo "sramclock: $PATCH does not apply"; exit 1; }
  RTL_DIR=$OUT/rtl
fi

# FILE LIST
# In a netlist, flops and latches switch one unit after their clock and every other cell at once,
# so that no capture races the zero-delay clock tree. Timing checks are off.
PERIOD_NS=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$DESIGN") || exit 1
{
  echo "-DSRAMCLOCK_PERIOD_NS=$PERIOD_NS"
  if [ -n "$NETLIST" ]; then
    echo "-nospecify"
    echo "-DUNIT_DELAY=#1"
    realpath "$NETLIST"
  else
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$DESIGN" |
      sed "s|^rtl/|$RTL_DIR/|"
  fi
  echo "$SRAM_MODELS"
  echo "$CELLS/primitives.v"
  echo "$CELLS/sky130_fd_sc_hd.v"
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$DESIGN"
  echo tests/sramclock/sramclock_monitor.sv
} > "$OUT/files.f" || exit 1

# RUN
# Every run on the RTL takes under a minute, and the workload on a netlist about ten. A run that
# outlasts its limit is stopped and fails.
LOG=$OUT/sim.log
if [ -n "$NETLIST" ]; then
  design="netlist $NETLIST"
  LIMIT=${SRAMCLOCK_LIMIT:-1800}
else
  design="RTL"
  LIMIT=${SRAMCLOCK_LIMIT:-60}
fi
echo "sramclock: $TEST on the $design${PATCH:+ with $PATCH}, seed $SEED, period $PERIOD_NS ns, log in $LOG"
start=$(date +%s)
status=0
timeout "$LIMIT" tools/simulate -f "$OUT/files.f" --top bsm_tb --timescale 1ns/1ps --seed "$SEED" \
  "+test=$TEST" "+seed=$SEED" "+period_ns=$PERIOD_NS" > "$LOG" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

# VERDICT
# Ten macros give twenty port lines. A run passes only with the simulator's exit 0, BENCH PASS as
# the bench's last verdict, every port line present with edges, a checked stop, a checked core
# reset and no error, and no error line.
PORTS_EXPECTED=20
bench=$(grep -E '^BENCH (PASS|FAIL)' "$LOG" | tail -n 1)
ports=$(grep -c '^SRAMCLOCK PORT ' "$LOG")
bad_ports=$(awk '/^SRAMCLOCK PORT / { e = 0; c = 0; s = 0; r = 1
                   for (i = 1; i < NF; i++) {
                     if ($i == "edges") e = $(i + 1)
                     if ($i == "stops_checked") c = $(i + 1)
                     if ($i == "resets_checked") s = $(i + 1)
                     if ($i == "errors") r = $(i + 1)
                   }
                   if (e + 0 == 0 || c + 0 == 0 || s + 0 == 0 || r + 0 != 0) n++ } END { print n + 0 }' "$LOG")
error_lines=$(grep -c 'SRAMCLOCK ERROR' "$LOG")

grep '^SRAMCLOCK PORT ' "$LOG" | sed 's/^SRAMCLOCK PORT /  /'
grep -m 20 'SRAMCLOCK ERROR' "$LOG"
grep -m 2 'SRAMCLOCK NOTE' "$LOG"
notes=$(grep -c 'SRAMCLOCK NOTE' "$LOG")
resets=$(awk '/^SRAMCLOCK PORT / { for (i = 1; i < NF; i++) if ($i == "resets_checked") n += $(i + 1) } END { print n + 0 }' "$LOG")
verdict=PASS
[ "$status" -eq 0 ] || verdict=FAIL
[ "$bench" = "BENCH PASS" ] || verdict=FAIL
[ "$ports" -eq "$PORTS_EXPECTED" ] || verdict=FAIL
[ "$bad_ports" -eq 0 ] || verdict=FAIL
[ "$error_lines" -eq 0 ] || verdict=FAIL
grep -q 'SRAMCLOCK armed' "$LOG" || verdict=FAIL
[ "$status" -ne 124 ] || echo "sramclock: the run was stopped after $LIMIT s"
echo "sramclock: $verdict in $seconds s (exit $status, ${bench:-no bench verdict}, $ports of $PORTS_EXPECTED port lines, $bad_ports ports short or with errors, $error_lines error lines)"
echo "sramclock: $resets port closings checked at core reset releases, $notes ports unknown in the first reset cycle"
[ "$verdict" = PASS ]
