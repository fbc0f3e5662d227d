#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
: "${PDK_ROOT:=/opt/pdk}"
export PDK_ROOT

HANDOFF=$1
OUT=$2
MODES=${3:-func shift}
CORNERS=${4:-ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
if [ -z "$HANDOFF" ] || [ -z "$OUT" ]; then
  echo "usage: tests/handoff/run.sh HANDOFF_FOLDER OUT [MODES [CORNERS]]"
  exit 2
fi
if [ -z "$PNR_RUN" ]; then
  echo "handoff: PNR_RUN names no router command (tools/tools.mk gives it)"
  exit 2
fi

# The model reads its tables between their points, which moved a port's slack by up to 7 ps against
# the routed block. 15 ps leaves room for another layout, and a budget or view that is off by more fails.
TOLERANCE=0.015

# VIEWS
for file in bsm_top.v bsm_top.def bsm_top.gds bsm_top.lef; do
  [ -s "$HANDOFF/$file" ] || { echo "handoff: $HANDOFF/$file is missing"; exit 1; }
done
for corner in $CORNERS; do
  [ -s "$HANDOFF/bsm_top_$corner.spef" ] || { echo "handoff: $HANDOFF/bsm_top_$corner.spef is missing"; exit 1; }
  for mode in $MODES; do
    for file in "bsm_top_${mode}_$corner.lib" "bsm_${mode}_$corner.sdc"; do
      [ -s "$HANDOFF/$file" ] || { echo "handoff: $HANDOFF/$file is missing"; exit 1; }
    done
    # The constraints must stand without the block's sign-off helper.
    if grep -nE 'signoff|at_mean_arrival|mean_clock_arrival|-reference_pin' "$HANDOFF/bsm_${mode}_$corner.sdc"; then
      echo "handoff: bsm_${mode}_$corner.sdc still leans on the sign-off helper"
      exit 1
    fi
  done
done

rm -rf "$OUT"
mkdir -p "$OUT"

# One timing session, its log beside its figures
timed() {
  name=$1
  script=$2
  shift 2
  if ! env "$@" PORTS_OUT="$OUT/$name.txt" $PNR_RUN "$script" > "$OUT/$name.log" 2>&1; then
    tail -20 "$OUT/$name.log"
    echo "handoff: $name failed, see $OUT/$name.log"
    exit 1
  fi
}

# The routed database that the views were made from, with the parasitics of its routing step beside it
DATABASE=${HANDOFF_DB:-build/bsm/final.odb}

for corner in $CORNERS; do
  short=${corner%%_*}
  for mode in $MODES; do
    # The routed block under its own constraints. The hand-off counts the scan budgets from the mean
    # arrival of scan_clk, and so does this session.
    case $mode in shift) mean_clocks=scan_clk ;; *) mean_clocks="" ;; esac
    timed "own_${mode}_$corner" tests/handoff/block_ports.tcl PORTS_MODE="$mode" PORTS_CORNER="$corner" \
      PORTS_DESIGN="$DATABASE" PORTS_SPEF="${DATABASE%.odb}_$short.spef" PORTS_SDC="constraints/bsm_$mode.sdc" \
      PORTS_MEAN_CLOCKS="$mean_clocks"

    # The handed-off netlist, parasitics and stand-alone constraints
    timed "standalone_${mode}_$corner" tests/handoff/block_ports.tcl PORTS_MODE="$mode" PORTS_CORNER="$corner" \
      PORTS_DESIGN="$HANDOFF/bsm_top.v" PORTS_SPEF="$HANDOFF/bsm_top_$corner.spef" \
      PORTS_SDC="$HANDOFF/bsm_${mode}_$corner.sdc"

    # The handed-off LEF and model under the parent
    timed "parent_${mode}_$corner" tests/handoff/parent_ports.tcl PORTS_MODE="$mode" PORTS_CORNER="$corner" \
      PORTS_LEF="$HANDOFF/bsm_top.lef" PORTS_LIBERTY="$HANDOFF/bsm_top_${mode}_$corner.lib" \
      PORTS_SDC="$HANDOFF/bsm_${mode}_$corner.sdc" PORTS_DEF="$HANDOFF/bsm_top.def"
  done
done

status=0
python3 tests/handoff/compare.py "$OUT" --modes "$MODES" --corners "$CORNERS" --tolerance "$TOLERANCE" \
  > "$OUT/compare.txt" || status=$?
cat "$OUT/compare.txt"
exit $status
