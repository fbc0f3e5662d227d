ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
include $(ROOT)/tools/tools.mk
.DEFAULT_GOAL := selftest

HERE := tests/clocks
OUT := build/checks/selftest
TRIAL := $(BUILD)/cts_trial.odb
FLOORPLAN := $(BUILD)/floorplan.odb
EXPECT := sh $(HERE)/expect.sh
CLOCKS = env CLOCK_CORNER=ss CHECK_DB=$(2) CHECK_OUT=$(OUT)/$(1) $(3) $(PNR_RUN) flow/clock_report.tcl
RESETS = env CLOCK_CORNER=ss CHECK_DB=$(2) CHECK_OUT=$(OUT)/$(1) $(3) $(PNR_RUN) flow/reset_timing.tcl
OUTLINE = env CHECK_DB=$(2) CHECK_OUT=$(OUT)/$(1) $(PNR_RUN) flow/check_outline.tcl

.PHONY: selftest databases good limits layout parasitics outline

# The checks run on the trial tree with placement estimates, and on the floorplan. Each database is
# built by the flow only where it is missing, and a copy that a fault is made in goes to build/checks.
selftest: good limits layout parasitics outline
	@echo "clock and reset selftest: the checks pass the trial tree and the floorplan and fail every bad input"

databases:
	@test -f $(TRIAL) || $(MAKE) -f Makefile $(TRIAL)
	@test -f $(FLOORPLAN) || $(MAKE) -f Makefile $(FLOORPLAN)

good: databases
	$(EXPECT) pass "clock_report: 13 passed, 0 failed" -- $(call CLOCKS,good,$(TRIAL))
	test "$$(grep -c '/CLK \|/clk[01] ' $(OUT)/good/cts_trial_sinks_ss.txt)" = \
	    "$$(awk '$$1 == "core_clk" && $$2 == "all" { print $$3 }' $(OUT)/good/cts_trial_clocks_ss.txt)"
	$(EXPECT) pass "reset_timing: 6 passed, 0 failed" -- $(call RESETS,good,$(TRIAL))

# LIMITS TIGHTER THAN THE FIGURES
limits: databases
	$(EXPECT) fail "FAIL clock_insertion core_clk" "FAIL clock_insertion tuner_clk" "FAIL clock_insertion audio_clk" -- \
	    $(call CLOCKS,insertion,$(TRIAL),CHECK_LIMIT_core_clk_insertion=1.0 CHECK_LIMIT_tuner_clk_insertion=1.0 CHECK_LIMIT_audio_clk_insertion=1.0)
	$(EXPECT) fail "FAIL clock_skew core_clk" -- $(call CLOCKS,skew,$(TRIAL),CHECK_LIMIT_skew=0.05)
	$(EXPECT) fail "FAIL synchronizer_delay" -- $(call CLOCKS,synchronizer,$(TRIAL),CHECK_LIMIT_synchronizer_delay=0.3)
	$(EXPECT) fail "FAIL gray_spread" -- $(call CLOCKS,gray,$(TRIAL),CHECK_LIMIT_gray_spread=0.05)
	$(EXPECT) fail "FAIL reset_recovery core_clk" -- $(call RESETS,recovery,$(TRIAL),CHECK_LIMIT_recovery=10)
	$(EXPECT) fail "FAIL reset_removal core_clk" -- $(call RESETS,removal,$(TRIAL),CHECK_LIMIT_removal=5)
	$(EXPECT) fail "FAIL limits: CHECK_LIMIT_skew=0.9 is looser" -- $(call CLOCKS,looser,$(TRIAL),CHECK_LIMIT_skew=0.9)

# LAYOUT FAULTS
# A core_clk sink far from its tree, synchronizers that the checks can no longer find by name, a macro
# port gate behind an inverter, registers on inverter leaves below an inverting hub, and a negative-edge
# register on the tree as built, which is counted, and below that hub, where it sees the rising edge.
# A register clocked through an AND gate cannot be traced and stays in the sink table.
# A pair named by instance, as for a synchronizer drawn on spare flops, is found under any name.
NAMED_PAIR := u_clock_reset.flat_sync_tuner_reset.first$$_DFF_PP0_ u_clock_reset.flat_sync_tuner_reset.second$$_DFF_PP0_
layout: databases
	$(call logged,$(PNR_RUN) $(HERE)/move_sink.tcl,$(OUT)/move_sink.log)
	$(EXPECT) fail "FAIL clock_skew core_clk" "FAIL clock_insertion core_clk" "FAIL synchronizer_delay" -- \
	    $(call CLOCKS,moved_sink,build/checks/moved_sink.odb)
	$(call logged,$(PNR_RUN) $(HERE)/rename_synchronizers.tcl,$(OUT)/rename_synchronizers.log)
	$(EXPECT) fail "FAIL synchronizer_delay: no synchronizer found" "FAIL gray_spread: no Gray pointer" -- \
	    $(call CLOCKS,renamed,build/checks/renamed.odb)
	$(EXPECT) fail "FAIL reset_untimed: core_clk" -- $(call RESETS,renamed,build/checks/renamed.odb)
	$(EXPECT) fail "PASS synchronizer_delay worst of 1" "FAIL gray_spread: no Gray pointer" -- \
	    $(call CLOCKS,named_pair,build/checks/renamed.odb,SYNC_PAIRS='$(NAMED_PAIR)')
	$(EXPECT) fail "Error: clock_report.tcl" -- \
	    $(call CLOCKS,named_missing,build/checks/renamed.odb,SYNC_PAIRS='$(word 1,$(NAMED_PAIR)) no_such_flop')
	$(call logged,$(PNR_RUN) $(HERE)/invert_gate.tcl,$(OUT)/invert_gate.log)
	$(EXPECT) fail "FAIL clock_edge: u_fft.u_twiddle_ram.u_macro/clk0 is clocked by the falling edge" -- \
	    $(call CLOCKS,inverted_gate,build/checks/inverted_gate.odb)
	$(call logged,$(PNR_RUN) $(HERE)/invert_hub.tcl,$(OUT)/invert_hub.log)
	$(EXPECT) fail 'FAIL clock_edge: u_blend_fifo.drop_count[0]$$_DFFE_PP0P_/CLK is clocked by the falling edge' \
	    "PASS clock_edge: every one of the 20 macro clock pins" -- \
	    $(call CLOCKS,inverted_hub,build/checks/inverted_hub.odb)
	test -s $(OUT)/inverted_hub/inverted_hub_sinks_ss.txt
	$(call logged,$(PNR_RUN) $(HERE)/negative_edge.tcl,$(OUT)/negative_edge.log)
	$(EXPECT) pass "PASS clock_edge: every one of the 7180 register and latch clock pins is clocked by the edge that it expects (7179 registers on the rising edge, 1 negative-edge registers on the falling edge" \
	    "clock_report: 13 passed, 0 failed" -- $(call CLOCKS,negative_edge,build/checks/negative_edge.odb)
	$(call logged,env FAULT_SOURCE=build/checks/inverted_hub.odb FAULT_TARGET=build/checks/negative_edge_inverted.odb $(PNR_RUN) $(HERE)/negative_edge.tcl,$(OUT)/negative_edge_inverted.log)
	$(EXPECT) fail 'FAIL clock_edge: u_blend_fifo.drop_count[0]$$_DFFE_PP0P_/CLK_N is clocked by the rising edge' -- \
	    $(call CLOCKS,negative_edge_inverted,build/checks/negative_edge_inverted.odb)
	$(call logged,$(PNR_RUN) $(HERE)/and_clock.tcl,$(OUT)/and_clock.log)
	$(EXPECT) fail 'FAIL clock_edge: u_blend_fifo.drop_count[1]$$_DFFE_PP0P_/CLK does not trace back to core_clk' -- \
	    $(call CLOCKS,and_clock,build/checks/and_clock.odb)
	grep -q 'drop_count\[1\].* untraced ' $(OUT)/and_clock/and_clock_sinks_ss.txt

# PARASITICS
# A routed database without its own parasitics, parasitics older than the database, and a routed
# database in a folder of its own, whose parasitics and reports lie beside it
parasitics: databases
	$(call logged,$(PNR_RUN) $(HERE)/route_one_net.tcl,$(OUT)/route_one_net.log)
	rm -rf build/checks/eco
	$(call logged,$(PNR_RUN) $(HERE)/copy_routed.tcl,$(OUT)/copy_routed.log)
	$(EXPECT) pass "wires extracted (build/checks/eco/final_ss.spef)" "clock_report: 13 passed" -- \
	    env CLOCK_CORNER=ss CHECK_DB=build/checks/eco/final.odb $(PNR_RUN) flow/clock_report.tcl
	$(EXPECT) pass "wires extracted (build/checks/eco/final_ss.spef)" "reset_timing: 6 passed" -- \
	    env CLOCK_CORNER=ss CHECK_DB=build/checks/eco/final.odb $(PNR_RUN) flow/reset_timing.tcl
	test -s build/checks/eco/final_clocks_ss.txt && test -s build/checks/eco/final_resets_ss.txt
	$(EXPECT) fail "FAIL clock_report: build/checks/routed.odb is routed" -- $(call CLOCKS,routed,build/checks/routed.odb)
	$(EXPECT) fail "FAIL reset_timing: build/checks/routed.odb is routed" -- $(call RESETS,routed,build/checks/routed.odb)
	touch -d 2000-01-01 build/checks/stale.spef
	$(EXPECT) fail "FAIL clock_report: build/checks/stale.spef is older" -- \
	    $(call CLOCKS,stale,$(TRIAL),CHECK_SPEF=build/checks/stale.spef)
	$(EXPECT) fail "FAIL reset_timing: build/checks/stale.spef is older" -- \
	    $(call RESETS,stale,$(TRIAL),CHECK_SPEF=build/checks/stale.spef)

# OUTLINE
outline: databases
	$(EXPECT) pass "PASS outline_utilization" "PASS outline_aspect" -- $(call OUTLINE,good,$(FLOORPLAN))
	$(call logged,$(PNR_RUN) $(HERE)/shorten_core.tcl,$(OUT)/shorten_core.log)
	$(EXPECT) fail "FAIL outline_utilization" "FAIL outline_aspect" -- $(call OUTLINE,short_core,build/checks/short_core.odb)
