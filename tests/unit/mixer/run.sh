#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."
: "${TMPDIR:=/tmp}"
export TMPDIR
OUT=build/mixer/unit
mkdir -p "$OUT"

python3 tests/unit/mixer/check_model.py
python3 tests/unit/mixer/make_vectors.py "$OUT/vectors"
read SAMPLES SEGMENTS < "$OUT/vectors/counts.txt"

cat > "$OUT/files.f" <<LIST
rtl/bsm_cordic.sv
rtl/bsm_mixer.sv
tests/unit/mixer/tb_mixer.sv
LIST

verilator --lint-only -Wall --top-module bsm_mixer rtl/bsm_cordic.sv rtl/bsm_mixer.sv

tools/simulate -f "$OUT/files.f" --top tb_mixer --timescale 1ns/1ps --seed 1 \
  +vectors="$OUT/vectors" +samples="$SAMPLES" +segments="$SEGMENTS" | tee "$OUT/sim.log"
tail -n 1 "$OUT/sim.log" | grep -q "^BENCH PASS"

verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --top-module tb_mixer -Mdir "$OUT/verilator" \
  -o tb_mixer $(cat "$OUT/files.f") > "$OUT/verilator_build.log"
"$OUT/verilator/tb_mixer" +vectors="$OUT/vectors" +samples="$SAMPLES" +segments="$SEGMENTS" \
  | tee "$OUT/verilator.log"
grep -q "^BENCH PASS" "$OUT/verilator.log"
