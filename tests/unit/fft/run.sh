#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."
: "${TMPDIR:=/tmp}"
export TMPDIR
OUT=build/fft/unit
KIT_MODELS="${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_sram_macros/verilog"
mkdir -p "$OUT/models"

python3 tests/unit/fft/make_vectors.py "$OUT/vectors"

# The macro models print every access unless VERBOSE is 0. Quiet copies live in the
# build folder, because a hierarchical defparam does not build in Verilator.
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  sed 's/VERBOSE = 1 ;/VERBOSE = 0 ;/' "$KIT_MODELS/$macro.v" > "$OUT/models/$macro.v"
done

cat > "$OUT/rtl.f" <<LIST
rtl/bsm_sram_512x32.sv
rtl/bsm_sram_256x32.sv
rtl/bsm_input_ring.sv
rtl/bsm_fft_butterfly.sv
rtl/bsm_fft.sv
LIST
cat > "$OUT/files.f" <<LIST
$OUT/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
$OUT/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
-f $OUT/rtl.f
tests/unit/fft/tb_fft.sv
LIST

# LINT
printf '`verilator_config\nlint_off -file "*/models/*"\n' > "$OUT/lint.vlt"
for top in bsm_input_ring bsm_fft; do
  verilator --lint-only -Wall --top-module "$top" "$OUT/lint.vlt" \
    "$OUT"/models/*.v -f "$OUT/rtl.f"
done

# SIMULATOR
status=0
tools/simulate -f "$OUT/files.f" --top tb_fft --timescale 1ns/1ps \
  +vectors="$OUT/vectors" > "$OUT/sim.log" 2>&1 || status=$?
grep -v "warning" "$OUT/sim.log" | tail -n 4
test "$status" -eq 0
grep -v "warning" "$OUT/sim.log" | tail -n 1 | grep -q "^BENCH PASS"

# VERILATOR
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --Mdir "$OUT/verilator" --top-module tb_fft -f "$OUT/files.f" > "$OUT/verilator.log" 2>&1
"$OUT/verilator/Vtb_fft" +vectors="$OUT/vectors" > "$OUT/verilator_sim.log" 2>&1
grep -v "^- " "$OUT/verilator_sim.log" | tail -n 1 | grep -q "^BENCH PASS"
echo "Verilator run: BENCH PASS"
