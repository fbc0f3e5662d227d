#!/bin/sh
cd "$(dirname "$0")/../.."
script=flow/power_breakdown.py
work=$(mktemp -d "${TMPDIR:-/tmp}/power_selftest.XXXXXX")
trap 'rm -rf "$work"' EXIT
passed=0
failed=0
pass() { passed=$((passed + 1)); echo "ok   $1"; }
fail() { failed=$((failed + 1)); echo "FAIL $1"; }

# RUN FOLDER
# The tuner tree buffer clkbuf_0__00644_ is found only by the trace. _100_ toggles at the core clock rate but
# drives data only, so it must stay in logic.
make_run() {
    run=$1
    mkdir -p "$run/power" "$run/activity" "$run/layout"
    {
        printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n'
        while read -r name cell internal switching leakage total; do
            printf '%s\tsky130_%s\t%s\t%s\t%s\t%s\n' "$name" "$cell" "$internal" "$switching" "$leakage" "$total"
        done <<'EOF'
core_clk_port1 fd_sc_hd__clkbuf_8 1e-05 2e-05 0.0 3e-05
scan_clk_port4 fd_sc_hd__clkbuf_8 0.0 0.0 0.0 0.0
u_clock_reset.u_mux_core.u_cell fd_sc_hd__mux2_8 1e-05 1e-05 0.0 2e-05
clock_core_root_0 fd_sc_hd__clkbuf_16 1e-04 3e-04 0.0 4e-04
u_fft.u_clock_gate_datapath.u_cell fd_sc_hd__sdlclkp_4 2e-05 1e-05 0.0 3e-05
clock_datapath_leaf_0 fd_sc_hd__clkinv_8 5e-05 5e-05 0.0 1e-04
tuner_clk_port2 fd_sc_hd__clkbuf_8 1e-05 1e-05 0.0 2e-05
clkbuf_0__00644_ fd_sc_hd__clkbuf_16 2e-05 2e-05 0.0 4e-05
u_fft.u_store.u_macro sram_2kbyte_1rw1r_32x512_8 4e-03 1e-04 2e-05 4.12e-03
u_fft.u_store.u_macro_7 fd_sc_hd__conb_1 0.0 0.0 0.0 0.0
u_fft.sel$_DFF_P_ fd_sc_hd__sdfxtp_1 1e-04 1e-05 0.0 1.1e-04
u_fft.acc[0]$_DFF_P_ fd_sc_hd__sdfxtp_1 5e-05 1e-05 0.0 6e-05
u_fft.acc[1]$_DFF_P_ fd_sc_hd__sdfxtp_1 5e-05 1e-05 0.0 6e-05
u_tracker.hist[0][1]$_DFFE_PP_ fd_sc_hd__sdfrtp_1 1e-04 0.0 0.0 1e-04
u_sample_fifo.storage[3]$_DFF_P_ fd_sc_hd__sdfxtp_1 2e-05 1e-05 0.0 3e-05
_100_ fd_sc_hd__nand2_1 1e-05 4e-05 0.0 5e-05
rebuffer5 fd_sc_hd__buf_2 1e-05 1e-05 0.0 2e-05
ANTENNA_1 fd_sc_hd__diode_2 0.0 0.0 0.0 0.0
FILLER_0 fd_sc_hd__fill_1 0.0 0.0 0.0 0.0
TAP_1 fd_sc_hd__tapvpwrvgnd_1 0.0 0.0 0.0 0.0
EOF
    } > "$run/power/instances.tsv"

    cat > "$run/layout/final.v" <<'EOF'
module bsm_top (core_clk, tuner_clk, audio_clk, scan_clk, scan_mode, din);
 input core_clk;
 input tuner_clk;
 input audio_clk;
 input scan_clk;
 input scan_mode;
 input din;
 wire core_clk_buf;
 sky130_fd_sc_hd__clkbuf_8 core_clk_port1 (.A(core_clk), .X(core_clk_buf));
 sky130_fd_sc_hd__clkbuf_8 scan_clk_port4 (.A(scan_clk), .X(scan_clk_buf));
 sky130_fd_sc_hd__mux2_8 \u_clock_reset.u_mux_core.u_cell  (.A0(core_clk_buf), .A1(scan_clk_buf), .S(scan_mode),
    .X(cclk_root));
 sky130_fd_sc_hd__clkbuf_16 clock_core_root_0 (.A(cclk_root), .X(cclk));
 sky130_fd_sc_hd__sdlclkp_4 \u_fft.u_clock_gate_datapath.u_cell  (.CLK(cclk), .GATE(en), .SCE(scan_mode), .GCLK(gclk));
 sky130_fd_sc_hd__clkinv_8 clock_datapath_leaf_0 (.A(gclk), .Y(gclk_n));
 sky130_fd_sc_hd__clkbuf_8 tuner_clk_port2 (.A(tuner_clk), .X(tclk0));
 sky130_fd_sc_hd__clkbuf_16 clkbuf_0__00644_ (.A(tclk0), .X(tclk));
 sky130_sram_2kbyte_1rw1r_32x512_8 \u_fft.u_store.u_macro  (.csb0(sel), .csb1(tie_hi), .clk0(cclk), .clk1(cclk),
    .dout0({d0, d1}));
 sky130_fd_sc_hd__conb_1 \u_fft.u_store.u_macro_7  (.HI(tie_hi));
 sky130_fd_sc_hd__sdfxtp_1 \u_fft.sel$_DFF_P_  (.CLK(cclk), .D(din), .Q(sel));
 sky130_fd_sc_hd__sdfxtp_1 \u_fft.acc[0]$_DFF_P_  (.CLK(gclk_n), .D(x), .Q(q0));
 sky130_fd_sc_hd__sdfxtp_1 \u_fft.acc[1]$_DFF_P_  (.CLK(gclk_n), .D(d1), .Q(q1));
 sky130_fd_sc_hd__sdfrtp_1 \u_tracker.hist[0][1]$_DFFE_PP_  (.CLK(cclk), .D(q0), .Q(h));
 sky130_fd_sc_hd__sdfxtp_1 \u_sample_fifo.storage[3]$_DFF_P_  (.CLK(tclk), .D(din), .Q(s));
 sky130_fd_sc_hd__nand2_1 _100_ (.A(d0), .B(d1), .Y(x));
 sky130_fd_sc_hd__buf_2 rebuffer5 (.A(x), .X(en));
 sky130_fd_sc_hd__diode_2 ANTENNA_1 (.DIODE(x));
endmodule
EOF

    {
        while read -r name rate duty; do
            printf 'set "::so::activity(%s)" {%s %s}\n' "$name" "$rate" "$duty"
        done <<'EOF'
core_clk 1e+08 0.5
tuner_clk 1.25e+07 0.5
audio_clk 1e+07 0.5
scan_clk 0 0
scan_mode 0 0
din 1000 0.5
core_clk_port1.A 1e+08 0.5
core_clk_port1.X 1e+08 0.5
scan_clk_port4.A 0 0
scan_clk_port4.X 0 0
u_clock_reset.u_mux_core.u_cell.A0 1e+08 0.5
u_clock_reset.u_mux_core.u_cell.A1 0 0
u_clock_reset.u_mux_core.u_cell.S 0 0
u_clock_reset.u_mux_core.u_cell.X 1e+08 0.5
clock_core_root_0.A 1e+08 0.5
clock_core_root_0.X 1e+08 0.5
u_fft.u_clock_gate_datapath.u_cell.CLK 1e+08 0.5
u_fft.u_clock_gate_datapath.u_cell.GATE 10000 0.25
u_fft.u_clock_gate_datapath.u_cell.SCE 0 0
u_fft.u_clock_gate_datapath.u_cell.GCLK 2.5e+07 0.125
clock_datapath_leaf_0.A 2.5e+07 0.125
clock_datapath_leaf_0.Y 2.5e+07 0.875
tuner_clk_port2.A 1.25e+07 0.5
tuner_clk_port2.X 1.25e+07 0.5
clkbuf_0__00644_.A 1.25e+07 0.5
clkbuf_0__00644_.X 1.25e+07 0.5
u_fft.u_store.u_macro.clk0 1e+08 0.5
u_fft.u_store.u_macro.clk1 1e+08 0.5
u_fft.u_store.u_macro.csb0 2e+06 0.75
u_fft.u_store.u_macro.csb1 0 1
u_fft.sel\$_DFF_P_.CLK 1e+08 0.5
u_fft.sel\$_DFF_P_.D 1000 0.5
u_fft.sel\$_DFF_P_.Q 2e+06 0.75
u_fft.acc\[0\]\$_DFF_P_.CLK 2.5e+07 0.875
u_fft.acc\[1\]\$_DFF_P_.CLK 2.5e+07 0.875
u_tracker.hist\[0\]\[1\]\$_DFFE_PP_.CLK 1e+08 0.5
u_sample_fifo.storage\[3\]\$_DFF_P_.CLK 1.25e+07 0.5
_100_.A 5e+07 0.5
_100_.B 5e+07 0.5
_100_.Y 1e+08 0.5
rebuffer5.A 1e+08 0.5
rebuffer5.X 1e+08 0.5
ANTENNA_1.DIODE 1e+08 0.5
EOF
        # The sign-off's activity.tcl also ends with the loop that applies the array.
        cat <<'EOF'
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
EOF
    } > "$run/activity/activity.tcl"

    cat > "$run/activity/run.log" <<'EOF'
         0.0 ns  case workload: 20000 samples, 10 symbols
  2419200.0 ns  10 symbols injected in 241920 core cycles
FIGURE cycles 241920
BENCH PASS
EOF
    printf '{"top": "bsm_top", "figures": {"power_mw": %s, "clock_power_mw": 0.64}, "checks": {}}\n' "$2" \
        > "$run/report.json"
}

# GOOD RUN
good="$work/good"
make_run "$good" 10.19
if python3 "$script" "$good" --json "$work/good.json" --rst "$work/good.rst" --groups 'u_fft\.acc' \
    > "$work/good.txt" 2> "$work/good.err"; then
    pass "runs on the synthetic run folder"
else
    fail "runs on the synthetic run folder: $(cat "$work/good.err")"
fi

# Figures worked out by hand
if python3 - "$work/good.json" <<'EOF'
import json, math, sys
try:
    result = json.load(open(sys.argv[1]))
except (OSError, ValueError) as error:
    print(f"FAIL no JSON to check: {error}")
    sys.exit(1)
result["port"] = {port["port"]: port for port in result["sram_ports"]}
result["group"] = {group["group"]: group for group in result["register_groups"]}
wrong = 0


def check(what, path, want):
    global wrong
    got = path
    if isinstance(path, str):
        got = result
        for key in path.split("/"):
            got = got.get(key) if isinstance(got, dict) else None
    if isinstance(want, (str, bool)):
        ok = got == want
    else:
        ok = isinstance(got, (int, float)) and math.isclose(got, want, abs_tol=1e-6)
    print(f"{'ok  ' if ok else 'FAIL'} {what}: {got!r}" + ("" if ok else f", expected {want!r}"))
    wrong += not ok


check("list total mW", "total/list/total_mw", 5.19)
check("fixed macro mW", "total/macro_fixed_mw", 5.0)
check("total mW", "total/total_mw", 10.19)
check("reconciled", "total/reconciled", True)

check("macro access mW", "by_kind/macro/total_mw", 4.12)
check("clock network mW", "by_kind/clock/total_mw", 0.64)
check("clock network cells", "by_kind/clock/cells", 8)
check("registers mW", "by_kind/register/total_mw", 0.36)
check("registers", "by_kind/register/cells", 5)
check("logic mW (with fill, tap, diode, tie)", "by_kind/logic/total_mw", 0.07)
check("logic cells", "by_kind/logic/cells", 6)

check("u_fft total mW", "by_unit/u_fft/total_mw", 9.38)
check("u_fft macro fixed mW", "by_unit/u_fft/macro_fixed_mw", 5.0)
check("u_fft clock (its clock gate) mW", "by_unit/u_fft/clock_mw", 0.03)
check("u_fft registers mW", "by_unit/u_fft/register_mw", 0.23)
check("u_clock_reset clock (test mux) mW", "by_unit/u_clock_reset/clock_mw", 0.02)
check("clock network row mW", "by_unit/clock network/total_mw", 0.59)
check("top-level buffers and other mW", "by_unit/top-level buffers and other/total_mw", 0.07)
check("units add up mW", sum(unit["total_mw"] for unit in result["by_unit"].values()), 10.19)

check("trace finds the tuner tree buffer",
      "clock_network_by_rule/tuner_clk tree cells not named clock_* (found by the trace)/cells", 1)
check("trace finds the test clock mux", "clock_network_by_rule/test clock muxes (found by the trace)/cells", 1)

check("port A duty", "port/A/port_duty", 0.25)
check("port A user", "port/A/unit", "u_fft")
check("port A clock / core_clk", "port/A/clock_ratio", 1.0)
check("port B duty", "port/B/port_duty", 0.0)
check("port B user", "port/B/unit", "unused")
check("port A clock share mW", "port/A/port_clock_share_mw", 2.0)

check("register groups", len(result["group"]), 4)
check("u_fft.acc flops", "group/u_fft.acc/flops", 2)
check("u_fft.acc mW", "group/u_fft.acc/total_mw", 0.12)
check("u_fft.acc clock duty", "group/u_fft.acc/clock_duty_min", 0.25)
check("u_fft.acc clock", "group/u_fft.acc/clock", "gated")
check("u_tracker.hist clock duty", "group/u_tracker.hist/clock_duty_max", 1.0)
check("u_sample_fifo.storage clock", "group/u_sample_fifo.storage/clock", "tuner_clk")

check("live ratio (24192 / 241920)", "live/ratio", 0.1)
check("live macro fixed mW", "live/by_kind/macro fixed/live_mw", 5.0)
check("live macro access mW", "live/by_kind/macro/live_mw", 4.03)
check("live clock network mW", "live/by_kind/clock/live_mw", 0.541)
check("live registers mW", "live/by_kind/register/live_mw", 0.234)
check("live logic mW", "live/by_kind/logic/live_mw", 0.007)
check("live total mW", "live/live_total_mw", 9.812)
sys.exit(1 if wrong else 0)
EOF
then
    pass "the figures worked out by hand"
else
    fail "the figures worked out by hand"
fi

# Text, RST and options
grep -q '^6\. Live operation: ESTIMATE' "$work/good.txt" \
    && pass "the live figure is labelled an estimate" || fail "no labelled live estimate"
grep -q 'u_fft.acc' "$work/good.txt" && grep -q "^5b. Register groups matching" "$work/good.txt" \
    && pass "--groups prints the matching groups" || fail "--groups printed nothing"
grep -q '^\.\. list-table:: 4\. SRAM ports' "$work/good.rst" \
    && pass "--rst writes list-tables" || fail "--rst wrote no SRAM port table"

python3 "$script" "$good" --ratio 0.5 --json "$work/ratio.json" > /dev/null 2>&1
python3 -c "
import json, sys
live = json.load(open(sys.argv[1]))['live']
sys.exit(0 if abs(live['live_total_mw'] - 9.98) < 1e-6 and live['ratio'] == 0.5 else 1)" \
    "$work/ratio.json" 2>/dev/null \
    && pass "--ratio 0.5 gives 9.98 mW live" || fail "--ratio 0.5 does not give 9.98 mW live"

# Within tolerance
near="$work/near"
make_run "$near" 10.25
python3 "$script" "$near" > /dev/null 2>&1 && pass "a total 0.06 mW off the sign-off figure reconciles" \
    || fail "a total 0.06 mW off the sign-off figure failed"

# BAD INPUTS
bad="$work/bad"
spoil() { rm -rf "$bad"; make_run "$bad" "${1:-10.19}"; }
expect_failure() {
    python3 "$script" "$bad" > "$work/bad.out" 2> "$work/bad.err"
    status=$?
    if [ $status -eq 2 ] && grep -q 'FAIL' "$work/bad.err"; then
        pass "fails on $1: $(head -c 160 "$work/bad.err")"
    else
        fail "$1: exit status $status, $(head -c 300 "$work/bad.err")"
    fi
}

spoil; cut -f1-4,6 "$good/power/instances.tsv" > "$bad/power/instances.tsv"
expect_failure "an instances.tsv without the leakage_w column"
spoil; sed -i 's/^_100_\t\(.*\)\t1e-05\t/_100_\t\1\tn\/a\t/' "$bad/power/instances.tsv"
grep -q 'n/a' "$bad/power/instances.tsv" || fail "the test did not spoil instances.tsv"
expect_failure "a power field that does not parse"
spoil; printf 'rebuffer6\tsky130_fd_sc_hd__buf_2\t1e-05\n' >> "$bad/power/instances.tsv"
expect_failure "a line with missing fields"
spoil; sed -i 's/^\(rebuffer5\t.*\)\t2e-05$/\1\t3e-05/' "$bad/power/instances.tsv"
expect_failure "a total_w that is not the sum of its parts"
spoil 10.30
expect_failure "a total 0.11 mW off the sign-off figure"
spoil 11.19
expect_failure "a total 1 mW off the sign-off figure"
spoil; printf '{"top": "bsm_top", "figures": {"area_um2": 1.0}}\n' > "$bad/report.json"
expect_failure "a report.json without a power figure"
spoil; sed -i '3s/.*/set "::so::activity(tuner_clk) {1.25e+07 0.5}/' "$bad/activity/activity.tcl"
expect_failure "an activity line that does not parse"
spoil; sed -i '/hist/d' "$bad/activity/activity.tcl"
expect_failure "a register without clock pin activity"
spoil; sed -i '/u_macro.csb0/d' "$bad/activity/activity.tcl"
expect_failure "an SRAM select without activity"
spoil; sed -i '/symbols injected/d' "$bad/activity/run.log"
expect_failure "a run.log without the workload's cycle count"
spoil; rm "$bad/activity/activity.tcl"
expect_failure "a missing activity.tcl"
spoil; rm "$bad/layout/final.v"
expect_failure "a missing netlist"
spoil; sed -i '/rebuffer5/d' "$bad/layout/final.v"
expect_failure "an instance missing from the netlist"

echo "power selftest: $passed passed, $failed failed"
[ $failed -eq 0 ]
