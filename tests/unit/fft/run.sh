#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."
: "${TMPDIR:=/tmp}"
export TMPDIR
: "${OUT:=build/fft/unit}"
KIT_MODELS="${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_sram_macros/verilog"
CELLS="${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
mkdir -p "$OUT/models"

python3 tests/unit/fft/make_vectors.py "$OUT/vectors"
python3 tests/unit/fft/make_vectors.py "$OUT/vectors_ideal" --table ideal

# The macro models print every access unless VERBOSE is 0. Quiet copies live in the
# build folder, because a hierarchical defparam does not build in Verilator.
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  sed 's/VERBOSE = 1 ;/VERBOSE = 0 ;/' "$KIT_MODELS/$macro.v" > "$OUT/models/$macro.v"
done

cat > "$OUT/rtl.f" <<LIST
rtl/bsm_sram_512x32.sv
rtl/bsm_sram_256x32.sv
rtl/bsm_clock_gate.sv
rtl/bsm_input_ring.sv
rtl/bsm_fft_butterfly.sv
rtl/bsm_fft.sv
LIST
cat > "$OUT/kit.f" <<LIST
$OUT/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
$OUT/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
$CELLS/primitives.v
$CELLS/sky130_fd_sc_hd.v
LIST
cat > "$OUT/files.f" <<LIST
-f $OUT/kit.f
-f $OUT/rtl.f
tests/unit/fft/tb_fft.sv
LIST

# LINT
# An assertion disabled by the asynchronous reset counts as a synchronous use
# of the reset in the linter, so that one warning is left out.
printf '`verilator_config\nlint_off -file "*/models/*"\nlint_off -file "%s/*"\n' "$CELLS" > "$OUT/lint.vlt"
for top in bsm_input_ring bsm_fft; do
  verilator --lint-only -Wall -Wno-SYNCASYNCNET --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= --top-module "$top" "$OUT/lint.vlt" \
    -f "$OUT/kit.f" -f "$OUT/rtl.f"
done

# SIMULATOR
# The second run fills the rounded exact table, to show that the datapath does
# not depend on the values that the mixer writes.
for table in vectors vectors_ideal; do
  status=0
  tools/simulate -f "$OUT/files.f" --top tb_fft --timescale 1ns/1ps \
    +vectors="$OUT/$table" > "$OUT/sim_$table.log" 2>&1 || status=$?
  grep -v "warning" "$OUT/sim_$table.log" | tail -n 4
  test "$status" -eq 0
  grep -v "warning" "$OUT/sim_$table.log" | tail -n 1 | grep -q "^BENCH PASS"
done

# VERILATOR
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$OUT/verilator" --top-module tb_fft -f "$OUT/files.f" \
  > "$OUT/verilator.log" 2>&1
"$OUT/verilator/Vtb_fft" +vectors="$OUT/vectors" > "$OUT/verilator_sim.log" 2>&1
grep -v "^- " "$OUT/verilator_sim.log" | tail -n 1 | grep -q "^BENCH PASS"
echo "Verilator run: BENCH PASS"
