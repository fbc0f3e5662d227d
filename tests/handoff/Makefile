ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
include $(ROOT)/tools/tools.mk
.DEFAULT_GOAL := check

HERE := $(ROOT)/tests/handoff
HANDOFF_DIR ?= $(BUILD)/handoff
OUT := $(ROOT)/build/handoff

.PHONY: check selftest

check: handoff
	PNR_RUN="$(PNR_RUN)" sh $(HERE)/run.sh $(HANDOFF_DIR) $(OUT)/check

selftest: handoff
	PNR_RUN="$(PNR_RUN)" sh $(HERE)/selftest.sh $(HANDOFF_DIR) $(OUT)/selftest
