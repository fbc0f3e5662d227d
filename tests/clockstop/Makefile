ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
HERE := $(ROOT)/tests/clockstop
OUT := $(ROOT)/build/clockstop

.PHONY: check selftest

# Both clock_stop seeds, on the RTL or on NETLIST
check:
	$(HERE)/run.sh $(NETLIST)

# The RTL passes, and each bad input must fail with its own message: an output unknown during an
# audio_clk stop, a tuner word lost, and a run with too few stops.
selftest:
	$(HERE)/run.sh
	if $(HERE)/run.sh --seeds 1 --fault $(HERE)/fault_unknown.sv --out $(OUT)/fault_unknown; then \
	  echo "clockstop: the unknown output was not found"; exit 1; fi
	grep -q 'CLOCKSTOP ERROR  blend_quality is unknown' $(OUT)/fault_unknown/seed_1.log
	if $(HERE)/run.sh --seeds 1 --fault $(HERE)/fault_drop.sv --out $(OUT)/fault_drop; then \
	  echo "clockstop: the lost tuner word was not found"; exit 1; fi
	grep -q 'SAMPLES_ACCEPTED .* do not match' $(OUT)/fault_drop/seed_1.log
	if $(HERE)/run.sh --seeds 1 --test ring_stop --out $(OUT)/fault_few_stops; then \
	  echo "clockstop: a run with too few stops passed"; exit 1; fi
	grep -q 'CLOCKSTOP ERROR  tuner_clk stopped 2 times, 40 required' $(OUT)/fault_few_stops/seed_1.log
	@echo "clockstop selftest: the check passes the RTL and fails its three bad inputs"
