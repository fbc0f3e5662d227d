#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
ROOT=$(pwd)
HERE=tests/eco2
OUT=build/eco2_bench
SOURCE=build/eco2/src
mkdir -p "$OUT"
rm -f "$OUT/unmet"

# FAULTS
# Each line names a fault, the run that must fail on it and the start of the error that it must
# report. xcheck is the four-state run.
FAULTS="
no_set                    workload  STATUS.lock_lost not set after the noise ended the lock
no_set                    retune    STATUS after the loss of station B
loss_over_restart         workload  STATUS locked, block_sync and lock_lost after a restart at the last loss
restart_not_clearing      retune    STATUS at the first read after the restart of a tuner clock stop
clear_restarts            workload  workload CONTROL_WORD
clear_restarts            retune    relock after station B
clear_restarts            retune    clear, second loss and relock
clear_restarts            retune    restart at a tuner clock stop with lock_lost set
loss_after_nine           retune    loss after the threshold station
restart_fall_sets         retune    STATUS.lock_lost set by the restart that ended the lock of station A
loss_edge_only            retune    STATUS after a clear while the loss is the last update
loss_edge_only            retune    STATUS after a clear at the loss event
cleared_by_relock         retune    STATUS after the relock
tuner_reset_clears        retune    STATUS at the first core cycle after a tuner reset alone
host_held_by_tuner_reset  retune    the STATUS READ was not taken at the first core_clk edge after the tuner reset
audio_reset_clears        retune    STATUS at the first core cycle after an audio reset alone
clear_missing             retune    STATUS after a clear while locked
gated_clock               retune    STATUS at the first poll after a second loss and relock
lost_reset                retune    STATUS locked, block_sync and lock_lost at the first read after a core reset
clear_read_back           host      read-write round 1: CONTROL
clear_read_back           retune    after a clear while locked: CONTROL
old_revision              host      reset values: ID
old_revision              retune    ID read as the reset asserted
old_revision              xcheck    power-on reset: ID reads
"

# A root with the patched RTL and bench, on which the bench runner and the four-state run work
# as on the project's own.
make_root() {
  rm -rf "$1"
  mkdir -p "$1/tests/bench" "$1/tests/xcheck"
  cp -r "$SOURCE/rtl" "$SOURCE/tb" "$SOURCE/design.json" "$1/"
  cp "$SOURCE/tests/bench/run.sh" "$1/tests/bench/"
  cp "$SOURCE/tests/xcheck/run.sh" "$SOURCE/tests/xcheck/xcheck_tb.sv" "$1/tests/xcheck/"
  ln -s "$ROOT/$SOURCE/tests/cases" "$1/tests/cases"
  ln -s "$ROOT/tools" "$1/tools"
}

run_in() {
  if [ "$2" = xcheck ]; then
    sh "$1/tests/xcheck/run.sh" > "$1/xcheck.log" 2>&1
  else
    sh "$1/tests/bench/run.sh" "+test=$2" > "$1/bench_$2.log" 2>&1
  fi
}

log_of() {
  if [ "$2" = xcheck ]; then
    echo "$1/build/dft/xcheck/sim.log"
  else
    echo "$1/build/bench/test_$2.log"
  fi
}

# FOUR-STATE RUN ALONE
# --four-state NETLIST runs the patched copy's four-state bench on its RTL and on the netlist, as the
# sign-off target does for the ECO layout.
if [ "$1" = --four-state ]; then
  [ -f "$2" ] || { echo "eco2: no netlist '$2'"; exit 2; }
  netlist=$(realpath "$2")
  make eco2-source
  make_root "$OUT/four_state"
  sh "$OUT/four_state/tests/xcheck/run.sh" || exit 1
  sh "$OUT/four_state/tests/xcheck/run.sh" "$netlist"
  exit $?
fi

for fault in "$@"; do
  echo "$FAULTS" | grep -q "^$fault " || { echo "eco2: no fault $fault (tests/eco2/run.sh [FAULT ...])"; exit 2; }
done

unmet=0

# PATCHED COPY
make eco2-source

if [ $# -eq 0 ]; then
  make_root "$OUT/patched"
  echo "== bench on the patched copy"
  sh "$OUT/patched/tests/bench/run.sh" || { echo "eco2: the bench fails on the patched copy"; unmet=$((unmet + 1)); }
  echo "== four-state run on the patched copy"
  sh "$OUT/patched/tests/xcheck/run.sh" || { echo "eco2: the four-state run fails on the patched copy"; unmet=$((unmet + 1)); }
fi

# FAULTY COPIES
# Each fault is built once, and each of its runs once.
built=
echo "$FAULTS" | while read -r fault run message; do
  [ -n "$fault" ] || continue
  if [ $# -gt 0 ] && ! echo " $* " | grep -q " $fault "; then
    continue
  fi
  dir=$OUT/fault_$fault
  if [ "$built" != "$fault" ]; then
    echo "== $fault"
    [ -z "$built" ] || rm -rf "$OUT/fault_$built/build/bench/obj"
    make_root "$dir"
    if ! patch -d "$dir" -p1 --fuzz=0 --batch --no-backup-if-mismatch < "$HERE/$fault.patch" > /dev/null; then
      echo "eco2: $fault.patch does not apply to the patched copy"
      echo "$fault patch" >> "$OUT/unmet"
    fi
    built=$fault
  fi
  if [ ! -f "$dir/ran_$run" ]; then
    if run_in "$dir" "$run"; then
      status=passed
    else
      status=failed
    fi
    echo "$status" > "$dir/ran_$run"
  fi
  status=$(cat "$dir/ran_$run")
  if [ "$status" = failed ] && grep -qF "$message" "$(log_of "$dir" "$run")"; then
    echo "caught: $fault by $run ($message)"
  else
    echo "NOT CAUGHT: $fault by $run ($message), the run $status"
    echo "$fault $run" >> "$OUT/unmet"
  fi
done

rm -rf "$OUT"/fault_*/build/bench/obj

if [ -f "$OUT/unmet" ]; then
  unmet=$((unmet + $(wc -l < "$OUT/unmet")))
  rm -f "$OUT/unmet"
fi
if [ "$unmet" -gt 0 ]; then
  echo "eco2: $unmet expectations not met"
  exit 1
fi
echo "eco2: the patched copy passes and every fault is caught"
