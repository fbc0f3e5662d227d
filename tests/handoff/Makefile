ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
include $(ROOT)/tools/tools.mk
.DEFAULT_GOAL := check

HERE := $(ROOT)/tests/handoff
HANDOFF_DIR ?= $(BUILD)/handoff
OUT := $(ROOT)/build/handoff
RUN := PNR_RUN="$(PNR_RUN)" HANDOFF_DB="$(HANDOFF_DB)"

.PHONY: check selftest

check: handoff
	$(RUN) sh $(HERE)/run.sh $(HANDOFF_DIR) $(OUT)/check

selftest: handoff
	$(RUN) sh $(HERE)/selftest.sh $(HANDOFF_DIR) $(OUT)/selftest
