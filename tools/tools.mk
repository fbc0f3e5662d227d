# The tools behind each step. A Makefile at the top of the project includes this file and runs make
# from the project's root.

TOOLS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

SYNTH := gatesyn
PNR := laypnr
EQUIV := eqcheck
SIMULATE := tools/simulate
SIGNOFF := signoff

THREADS := 4
export TMPDIR ?= /tmp

TOP := bsm_top
BUILD := build/bsm
RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
VIEWS := $(BUILD)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
PNR_RUN := $(PNR) -threads $(THREADS) -no_splash -exit

# Stages follow the content of their sources, not their dates, so that a new checkout with the build
# link reuses every stage whose inputs are unchanged. Each source has a digest file that is rewritten
# only when the source's content changes.
HASHES := $(BUILD)/hashes
hashed = $(patsubst %,$(HASHES)/%.sha,$(1))
$(HASHES)/%.sha: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $* > $@.new && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }
.PHONY: FORCE
FORCE:

# Runs a step with its log in the build folder, and shows the log's end if the step fails.
define logged
	@mkdir -p $(dir $(2))
	@echo "$(1) > $(2)"
	@$(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
endef

.PHONY: views synth floorplan pdn scan stitch place cts-trial check-place check-floorplan equiv

# SRAM VIEWS
views: $(VIEWS)
$(VIEWS): $(call hashed,flow/sram_views.py)
	python3 flow/sram_views.py $(BUILD)/views

# SYNTHESIS
synth: $(BUILD)/synth/synth.v
$(BUILD)/synth/synth.v: $(call hashed,$(RTL) design.json constraints/bsm_func.sdc tools/synth.tcl) $(VIEWS)
	$(call logged,$(SYNTH) tools/synth.tcl $(BUILD)/synth $(BUILD)/views $(TOP) constraints/bsm_func.sdc $(RTL),$(BUILD)/synth.log)
	@grep -h 'FLOW-040' $(BUILD)/synth.log || true

# PLACE AND ROUTE
STAGE_INPUTS := $(call hashed,flow/setup.tcl constraints/bsm_func.sdc)
floorplan: $(BUILD)/floorplan.odb
$(BUILD)/floorplan.odb: $(BUILD)/synth/synth.v $(call hashed,flow/floorplan.tcl flow/pins.txt) $(STAGE_INPUTS)
	$(call logged,$(PNR_RUN) flow/floorplan.tcl,$(BUILD)/floorplan.log)

pdn: $(BUILD)/pdn.odb
$(BUILD)/pdn.odb: $(BUILD)/floorplan.odb $(call hashed,flow/pdn.tcl) $(STAGE_INPUTS)
	$(call logged,$(PNR_RUN) flow/pdn.tcl,$(BUILD)/pdn.log)

scan: $(BUILD)/scan.odb
$(BUILD)/scan.odb: $(BUILD)/pdn.odb $(call hashed,flow/scan.tcl) $(STAGE_INPUTS)
	$(call logged,env SCAN_STEP=swap $(PNR_RUN) flow/scan.tcl,$(BUILD)/scan.log)

stitch: $(BUILD)/stitch.odb
$(BUILD)/stitch.odb: $(BUILD)/scan.odb $(call hashed,flow/scan.tcl) $(STAGE_INPUTS)
	$(call logged,env SCAN_STEP=stitch $(PNR_RUN) flow/scan.tcl,$(BUILD)/stitch.log)

place: $(BUILD)/place.odb
$(BUILD)/place.odb: $(BUILD)/stitch.odb $(call hashed,flow/place.tcl flow/spares.tcl) $(STAGE_INPUTS)
	$(call logged,$(PNR_RUN) flow/place.tcl,$(BUILD)/place.log)
	@cat $(BUILD)/place_slack.txt

$(BUILD)/place.def: $(BUILD)/place.odb

cts-trial: $(foreach corner,ss tt ff,$(BUILD)/cts_trial_clocks_$(corner).txt)
	@cat $(BUILD)/cts_trial_clocks_ss.txt $(BUILD)/cts_trial_slack.txt
$(BUILD)/cts_trial.odb: $(BUILD)/place.odb $(call hashed,flow/cts_trial.tcl) $(STAGE_INPUTS)
	$(call logged,$(PNR_RUN) flow/cts_trial.tcl,$(BUILD)/cts_trial.log)
$(BUILD)/cts_trial_clocks_%.txt: $(BUILD)/cts_trial.odb $(call hashed,flow/clock_report.tcl flow/check_common.tcl flow/check_limits.tcl constraints/bsm_func.sdc)
	$(call logged,env CLOCK_CORNER=$* $(PNR_RUN) flow/clock_report.tcl,$(BUILD)/cts_trial_clocks_$*.log)

# CHECKS
check-place: $(BUILD)/place.odb flow/check_place.tcl constraints/bsm_shift.sdc
	$(call logged,env CHECK_MODE=func $(PNR_RUN) flow/check_place.tcl,$(BUILD)/check_place_func.log)
	$(call logged,env CHECK_MODE=shift $(PNR_RUN) flow/check_place.tcl,$(BUILD)/check_place_shift.log)
	@grep -h "^check_place" $(BUILD)/check_place_func.log $(BUILD)/check_place_shift.log

check-floorplan: $(BUILD)/place.odb flow/check_floorplan.py
	python3 flow/check_floorplan.py $(BUILD)/place.def --floorplan $(BUILD)/floorplan.def \
	    --chains $(BUILD)/scan_chains.txt --settings flow --pins flow/pins.txt
	sh tests/flow/run.sh
	python3 flow/check_spares.py $(BUILD)/place.def --islands $(BUILD)/spare_islands.txt
	sh tests/spares/run.sh $(BUILD)/place.def $(BUILD)/spare_islands.txt

# EQUIVALENCE
# The checker refuses inputs in its own folder and paths through links, so it runs in the real build
# folder with its inputs one level below.
EQUIV_DIR = $(realpath $(BUILD))/equiv
LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    $(BUILD)/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
    $(BUILD)/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
equiv: $(BUILD)/synth/synth.v tools/equiv.yaml
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(call logged,$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(LIBERTY)) -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/ref.findings $(RTL),$(BUILD)/equiv_ref.log)
	cp $(BUILD)/synth/synth.v $(EQUIV_DIR)/in/synth.v
	cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/in/stages
	cp $(LIBERTY) $(EQUIV_DIR)/in/
	sed 's/@THREADS@/$(THREADS)/' tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml > ../equiv.log 2>&1; status=$$?; tail -5 ../equiv.log; exit $$status

# ROUTING
# The stages below start from the clock tree's database.
TREE_STAGE := cts_trial
CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
.PHONY: repair route eco gds handoff signoff

repair: $(BUILD)/repair.odb
$(BUILD)/repair.odb: $(BUILD)/$(TREE_STAGE).odb $(call hashed,flow/repair.tcl flow/modes.tcl constraints/bsm_shift.sdc) $(STAGE_INPUTS)
	$(call logged,env TREE_STAGE=$(TREE_STAGE) $(PNR_RUN) flow/repair.tcl,$(BUILD)/repair.log)
	@cat $(BUILD)/repair_corners.txt

route: $(BUILD)/routed.def
# Grouped targets, so that make takes both files as remade by the one recipe and the ECO stage follows
# a new route in the same run.
$(BUILD)/routed.def $(BUILD)/routed.odb &: $(BUILD)/repair.odb $(call hashed,flow/route.tcl flow/finish.tcl flow/modes.tcl constraints/bsm_shift.sdc tools/route_hook.tcl) $(STAGE_INPUTS)
	$(call logged,env ROUTE_HOOK=tools/route_hook.tcl $(PNR_RUN) flow/route.tcl,$(BUILD)/route.log)
	@grep -h "^route:" $(BUILD)/route.log
	@cat $(BUILD)/routed_corners.txt

# ECO ON THE ROUTED DATABASE
# Extraction runs in OpenROAD, as sign-off's does, three corners side by side.
eco: $(BUILD)/final.def
$(BUILD)/final.def $(BUILD)/final.odb $(BUILD)/final.v $(BUILD)/bsm_top.lef &: $(BUILD)/routed.odb $(call hashed,flow/eco.tcl flow/finish.tcl flow/extract.tcl flow/modes.tcl constraints/bsm_shift.sdc tools/route_hook.tcl) $(STAGE_INPUTS)
	$(call logged,env ROUTE_HOOK=tools/route_hook.tcl $(PNR_RUN) flow/eco.tcl,$(BUILD)/eco.log)
	@grep -h "^eco:" $(BUILD)/eco.log
	@cat $(BUILD)/final_corners.txt

gds: $(BUILD)/final.gds
$(BUILD)/final.gds: $(BUILD)/final.def $(call hashed,flow/stream.py) $(VIEWS)
	python3 flow/stream.py $(BUILD)/final.def $(BUILD)/final.gds --views $(BUILD)/views \
	    --picture $(BUILD)/layout.png --width 600

# HAND-OFF VIEWS
# One folder for chip integration, from the routed database. Each timing model comes from a
# session of its own, one corner and one mode, and the constraints count the port budgets from the
# clock at the block's port.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_DB := $(BUILD)/final.odb
MODES := func shift
HANDOFF := $(addprefix $(HANDOFF_DIR)/bsm_top,.v .def .gds .lef) \
    $(foreach corner,$(CORNERS),$(HANDOFF_DIR)/bsm_top_$(corner).spef \
        $(foreach mode,$(MODES),$(HANDOFF_DIR)/bsm_top_$(mode)_$(corner).lib $(HANDOFF_DIR)/bsm_$(mode)_$(corner).sdc))

# At the top level it also writes the views of the delivered release, ECO 4, in a folder of their own.
ECO_HANDOFF ?= yes
handoff: $(HANDOFF) $(if $(filter yes,$(ECO_HANDOFF)),eco4-handoff)

$(HANDOFF_DIR)/bsm_top.v: $(HANDOFF_DB:.odb=.v)
$(HANDOFF_DIR)/bsm_top.def: $(HANDOFF_DB:.odb=.def)
$(HANDOFF_DIR)/bsm_top.gds: $(HANDOFF_DB:.odb=.gds)
$(addprefix $(HANDOFF_DIR)/bsm_top,.v .def .gds):
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/bsm_top.lef: $(HANDOFF_DB) $(call hashed,flow/handoff_lef.tcl)
	$(call logged,env HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DB=$(HANDOFF_DB) $(PNR_RUN) flow/handoff_lef.tcl,$(HANDOFF_DIR)/lef.log)

# The func session extracts the corner's parasitics, which the shift session and the constraints read.
$(HANDOFF_DIR)/bsm_top_func_%.lib $(HANDOFF_DIR)/bsm_top_%.spef: $(HANDOFF_DB) $(call hashed,flow/views.tcl constraints/bsm_func.sdc)
	$(call logged,env VIEW_DIR=$(HANDOFF_DIR) HANDOFF_DB=$(HANDOFF_DB) VIEW_CORNER=$* VIEW_MODE=func $(PNR_RUN) flow/views.tcl,$(HANDOFF_DIR)/views_func_$*.log)
$(HANDOFF_DIR)/bsm_top_shift_%.lib: $(HANDOFF_DIR)/bsm_top_%.spef $(call hashed,flow/views.tcl constraints/bsm_shift.sdc)
	$(call logged,env VIEW_DIR=$(HANDOFF_DIR) HANDOFF_DB=$(HANDOFF_DB) VIEW_CORNER=$* VIEW_MODE=shift $(PNR_RUN) flow/views.tcl,$(HANDOFF_DIR)/views_shift_$*.log)

$(HANDOFF_DIR)/bsm_func_%.sdc: $(HANDOFF_DIR)/bsm_top_%.spef $(call hashed,flow/handoff_sdc.tcl constraints/bsm_func.sdc)
	$(call logged,env HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_CORNER=$* HANDOFF_MODE=func $(PNR_RUN) flow/handoff_sdc.tcl,$(HANDOFF_DIR)/sdc_func_$*.log)
$(HANDOFF_DIR)/bsm_shift_%.sdc: $(HANDOFF_DIR)/bsm_top_%.spef $(call hashed,flow/handoff_sdc.tcl constraints/bsm_shift.sdc)
	$(call logged,env HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_CORNER=$* HANDOFF_MODE=shift $(PNR_RUN) flow/handoff_sdc.tcl,$(HANDOFF_DIR)/sdc_shift_$*.log)

# SIGN-OFF
# The sign-off command, then every own check on the routed layout. The target fails if any of them
# failed. SIGNOFF_FLAGS takes --record or --release.
SIGNOFF_FLAGS ?=
SIGNOFF_OUT := build/signoff/full

signoff: $(BUILD)/final.gds $(HANDOFF)
	@status=0; \
	echo "== sign-off of bsm"; \
	$(SIGNOFF) run signoff/bsm.toml -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	echo "== own checks of the routed layout"; \
	python3 flow/ir_rails.py $(SIGNOFF_OUT)/ir || status=1; \
	sh tests/scan/run.sh $(BUILD)/final.v || status=1; \
	sh tests/xcheck/run.sh --rtl rtl $(BUILD)/final.v || status=1; \
	sh tests/clockstop/run.sh --out build/clockstop/rtl || status=1; \
	sh tests/clockstop/run.sh --out build/clockstop/final $(BUILD)/final.v || status=1; \
	sh tests/sramclock/run.sh --out build/sramclock/final $(BUILD)/final.v || status=1; \
	python3 flow/power_breakdown.py $(SIGNOFF_OUT) --rst $(BUILD)/power_breakdown.rst > $(BUILD)/power_breakdown.txt || status=1; \
	for corner in ss tt ff; do \
	    env CLOCK_CORNER=$$corner CHECK_DB=$(BUILD)/final.odb CLOCK_STAGE=final CHECK_OUT=$(BUILD) $(PNR_RUN) flow/clock_report.tcl \
	        > $(BUILD)/final_clocks_$$corner.log 2>&1 || status=1; \
	    grep -h "^FAIL\|^clock_report:" $(BUILD)/final_clocks_$$corner.log || tail -20 $(BUILD)/final_clocks_$$corner.log; \
	done; \
	for corner in ss ff; do \
	    env CLOCK_CORNER=$$corner CHECK_DB=$(BUILD)/final.odb CLOCK_STAGE=final CHECK_OUT=$(BUILD) $(PNR_RUN) flow/reset_timing.tcl \
	        > $(BUILD)/final_resets_$$corner.log 2>&1 || status=1; \
	    grep -h "^FAIL\|^reset_timing:" $(BUILD)/final_resets_$$corner.log || tail -20 $(BUILD)/final_resets_$$corner.log; \
	done; \
	python3 flow/pin_map.py $(BUILD)/final.def --check doc/integration.rst || status=1; \
	python3 flow/check_spares.py $(BUILD)/final.def --islands $(BUILD)/spare_islands.txt || status=1; \
	echo "== checks of the floorplan, the constraints and the hand-off views"; \
	$(PNR_RUN) flow/check_outline.tcl > $(BUILD)/floorplan_outline.log 2>&1 || status=1; \
	grep -h "^FAIL\|^check_outline:" $(BUILD)/floorplan_outline.log || tail -20 $(BUILD)/floorplan_outline.log; \
	python3 flow/check_crossings.py || status=1; \
	$(MAKE) -f tests/handoff/Makefile check ECO_HANDOFF=no || status=1; \
	$(MAKE) -f tests/handoff/Makefile selftest ECO_HANDOFF=no || status=1; \
	$(MAKE) signoff-eco4 SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" || status=1; \
	exit $$status

include $(TOOLS_DIR)equiv_place.mk
include $(TOOLS_DIR)equiv_1.3.mk

# METAL-ONLY ECOS
# An ECO's patched RTL is synthesized as release 1.4's was. Its layout changes the final database of the
# release before it in connections alone, routes the changed nets in a session that holds every other
# wire as special wiring, and splices their routes back into the patched DEF. ECO 2 starts from release
# 1.4, ECO 3 from ECO 2 and ECO 4 from ECO 3.
ECO2 := build/eco2
ECO3 := build/eco3
ECO4 := build/eco4
ECO_BASE_eco2 := $(BUILD)
ECO_BASE_eco3 := $(ECO2)
ECO_BASE_eco4 := $(ECO3)
eco_rtl = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)/design.json)
.PHONY: eco2-synth eco2 eco2-gds eco2-extract eco3-synth eco3 eco3-gds eco3-extract eco4-synth eco4 eco4-gds eco4-extract

eco2-synth: $(ECO2)/synth/synth.v
eco3-synth: $(ECO3)/synth/synth.v
eco4-synth: $(ECO4)/synth/synth.v
eco2: $(ECO2)/final.odb
eco3: $(ECO3)/final.odb
eco4: $(ECO4)/final.odb
eco2-gds: $(ECO2)/final.gds
eco3-gds: $(ECO3)/final.gds
eco4-gds: $(ECO4)/final.gds
eco2-extract: $(foreach corner,ss tt ff,$(ECO2)/final_$(corner).spef)
eco3-extract: $(foreach corner,ss tt ff,$(ECO3)/final_$(corner).spef)
eco4-extract: $(foreach corner,ss tt ff,$(ECO4)/final_$(corner).spef)

define eco_layout
$(1)/synth/synth.v: $(1)/design.json $$(call hashed,tools/synth.tcl constraints/bsm_func.sdc) $$(VIEWS)
	$$(call logged,$$(SYNTH) tools/synth.tcl $(1)/synth $$(BUILD)/views $$(TOP) constraints/bsm_func.sdc $$(call eco_rtl,$(1)),$(1)/synth.log)
	@grep -h 'FLOW-040' $(1)/synth.log || true

$(1)/patched.def $(1)/changed_nets.txt $(1)/used_spares.txt &: $(2)/final.odb $$(call hashed,flow/$(3).tcl flow/eco_common.tcl)
	$$(call logged,$$(PNR_RUN) flow/$(3).tcl,$(1)/$(3).log)
	@grep -h "^$(3):" $(1)/$(3).log

$(1)/final.def: $(1)/patched.def $$(call hashed,flow/eco_route.py flow/eco_route.tcl)
	python3 flow/eco_route.py hold $(1)/patched.def $(1)/changed_nets.txt $(1)/scratch.def
	$$(call logged,env ECO_DIR=$(1) $$(PNR_RUN) flow/eco_route.tcl,$(1)/route.log)
	@grep -h "DRT-0199\|ANT-000" $(1)/route.log | tail -3
	python3 flow/eco_route.py splice $(1)/patched.def $(1)/routed_scratch.def $(1)/changed_nets.txt $(1)/final.def
	rm -f $(1)/scratch.def $(1)/routed_scratch.def

$(1)/final.odb $(1)/final.v &: $(1)/final.def $$(call hashed,flow/eco_views.tcl)
	$$(call logged,env ECO_DIR=$(1) $$(PNR_RUN) flow/eco_views.tcl,$(1)/views.log)

$(1)/final.gds: $(1)/final.def $$(call hashed,flow/stream.py) $$(VIEWS)
	python3 flow/stream.py $(1)/final.def $(1)/final.gds --views $$(BUILD)/views \
	    --picture $(1)/layout.png --width 600

# Parasitics for our own clock and reset reports, extracted as sign-off extracts. They follow the
# database, whose date the hand-off views compare with theirs.
$(1)/final_%.spef: $(1)/final.def $(1)/final.odb $$(call hashed,flow/extract.tcl)
	$$(call logged,env EXTRACT_DEF=$(1)/final.def EXTRACT_RC=$$(if $$(filter ss,$$*),max,$$(if $$(filter tt,$$*),nom,min)) \
	    EXTRACT_SPEF=$$@ openroad -threads 1 -no_splash -exit flow/extract.tcl,$(1)/extract_$$*.log)
endef

$(eval $(call eco_layout,$(ECO2),$(ECO_BASE_eco2),eco2))
$(eval $(call eco_layout,$(ECO3),$(ECO_BASE_eco3),eco3))
$(eval $(call eco_layout,$(ECO4),$(ECO_BASE_eco4),eco4))

# ECO 2 SIGN-OFF
# The sign-off command on the ECO layout, then our own checks of it: the scan flush through the new
# flop, the new sink's edge in the clock report, recovery and removal at its reset pin, the spares
# left, and the four-state run of the patched RTL and netlist.
ECO2_FLOP = $(shell grep -m1 _sdf $(ECO2)/used_spares.txt)
SIGNOFF_ECO2_OUT := build/signoff/eco2
.PHONY: signoff-eco2 eco2-handoff

eco2-handoff: $(ECO2)/final.odb $(ECO2)/final.gds eco2-extract
	$(MAKE) handoff HANDOFF_DIR=$(ECO2)/handoff HANDOFF_DB=$(ECO2)/final.odb ECO_HANDOFF=no

signoff-eco2: $(ECO2)/final.gds $(ECO2)/synth/synth.v eco2-extract eco2-handoff
	@status=0; \
	echo "== sign-off of bsm_eco2"; \
	$(SIGNOFF) run signoff/bsm_eco2.toml -j $(THREADS) --out $(SIGNOFF_ECO2_OUT) $(SIGNOFF_FLAGS) || status=1; \
	echo "== own checks of the ECO 2 layout"; \
	python3 flow/ir_rails.py $(SIGNOFF_ECO2_OUT)/ir || status=1; \
	sh tests/scan/run.sh $(ECO2)/final.v $(ECO2)/used_spares.txt || status=1; \
	sh tests/eco2/run.sh --four-state $(ECO2)/final.v || status=1; \
	for corner in ss tt ff; do \
	    env CLOCK_CORNER=$$corner CHECK_DB=$(ECO2)/final.odb CLOCK_STAGE=final CHECK_OUT=$(ECO2) $(PNR_RUN) flow/clock_report.tcl \
	        > $(ECO2)/final_clocks_$$corner.log 2>&1 || status=1; \
	    grep -h "^FAIL\|^clock_report:" $(ECO2)/final_clocks_$$corner.log || tail -20 $(ECO2)/final_clocks_$$corner.log; \
	    grep -h "^$(ECO2_FLOP)/CLK .* rising " $(ECO2)/final_sinks_$$corner.txt || { echo "no rising edge at $(ECO2_FLOP)/CLK"; status=1; }; \
	done; \
	for corner in ss ff; do \
	    env CLOCK_CORNER=$$corner CHECK_DB=$(ECO2)/final.odb CLOCK_STAGE=final CHECK_OUT=$(ECO2) RESET_PINS=$(ECO2_FLOP)/RESET_B \
	        $(PNR_RUN) flow/reset_timing.tcl > $(ECO2)/final_resets_$$corner.log 2>&1 || status=1; \
	    grep -h "^FAIL\|^reset_timing:\|$(ECO2_FLOP)" $(ECO2)/final_resets_$$corner.log || tail -20 $(ECO2)/final_resets_$$corner.log; \
	done; \
	python3 flow/check_spares.py $(ECO2)/final.def --islands $(BUILD)/spare_islands.txt --used $(ECO2)/used_spares.txt || status=1; \
	python3 flow/pin_map.py $(ECO2)/final.def --check doc/integration.rst || status=1; \
	$(MAKE) -f tests/handoff/Makefile check HANDOFF_DIR=$(ECO2)/handoff HANDOFF_DB=$(ECO2)/final.odb ECO_HANDOFF=no \
	    OUT=$(CURDIR)/$(ECO2)/handoff_check || status=1; \
	exit $$status

# ECO 3 SIGN-OFF
# The sign-off command on the ECO layout, then our own checks of it: the scan flush through the new
# flops, the core flops' edges in the clock report, recovery and removal at their reset pins, the
# spares left, the clocking unit bench with the gap sweep, and the four-state run of the patched RTL
# and netlist.
ECO3_FLOPS = $(shell grep _sdf $(ECO3)/used_spares.txt)
ECO3_CORE_FLOPS = $(shell cat $(ECO3)/core_flops.txt)
SIGNOFF_ECO3_OUT := build/signoff/eco3
.PHONY: signoff-eco3 eco3-handoff

eco3-handoff: $(ECO3)/final.odb $(ECO3)/final.gds eco3-extract
	$(MAKE) handoff HANDOFF_DIR=$(ECO3)/handoff HANDOFF_DB=$(ECO3)/final.odb ECO_HANDOFF=no

$(ECO3)/core_flops.txt: $(ECO3)/patched.def
	@test -f $@

$(ECO3)/used_spares_all.txt: $(ECO2)/used_spares.txt $(ECO3)/used_spares.txt
	cat $^ > $@

signoff-eco3: $(ECO3)/final.gds $(ECO3)/synth/synth.v $(ECO3)/used_spares_all.txt $(ECO3)/core_flops.txt eco3-extract eco3-handoff
	@status=0; \
	echo "== sign-off of bsm_eco3"; \
	$(SIGNOFF) run signoff/bsm_eco3.toml -j $(THREADS) --out $(SIGNOFF_ECO3_OUT) $(SIGNOFF_FLAGS) || status=1; \
	echo "== own checks of the ECO 3 layout"; \
	python3 flow/ir_rails.py $(SIGNOFF_ECO3_OUT)/ir || status=1; \
	sh tests/scan/run.sh $(ECO3)/final.v $(ECO3)/used_spares_all.txt || status=1; \
	sh tests/eco3/run.sh --four-state $(ECO3)/final.v || status=1; \
	sh tests/eco3/run.sh || status=1; \
	for corner in ss tt ff; do \
	    env CLOCK_CORNER=$$corner CHECK_DB=$(ECO3)/final.odb CLOCK_STAGE=final CHECK_OUT=$(ECO3) $(PNR_RUN) flow/clock_report.tcl \
	        > $(ECO3)/final_clocks_$$corner.log 2>&1 || status=1; \
	    grep -h "^FAIL\|^clock_report:" $(ECO3)/final_clocks_$$corner.log || tail -20 $(ECO3)/final_clocks_$$corner.log; \
	    for flop in $(ECO3_CORE_FLOPS); do \
	        grep -h "^$$flop/CLK .* rising " $(ECO3)/final_sinks_$$corner.txt || { echo "no rising edge at $$flop/CLK"; status=1; }; \
	    done; \
	done; \
	for corner in ss ff; do \
	    env CLOCK_CORNER=$$corner CHECK_DB=$(ECO3)/final.odb CLOCK_STAGE=final CHECK_OUT=$(ECO3) \
	        RESET_PINS="$(addsuffix /RESET_B,$(ECO3_FLOPS))" \
	        $(PNR_RUN) flow/reset_timing.tcl > $(ECO3)/final_resets_$$corner.log 2>&1 || status=1; \
	    grep -h "^FAIL\|^reset_timing:\|spare_" $(ECO3)/final_resets_$$corner.log || tail -20 $(ECO3)/final_resets_$$corner.log; \
	done; \
	python3 flow/check_spares.py $(ECO3)/final.def --islands $(BUILD)/spare_islands.txt --used $(ECO3)/used_spares_all.txt || status=1; \
	python3 flow/pin_map.py $(ECO3)/final.def --check doc/integration.rst || status=1; \
	$(MAKE) -f tests/handoff/Makefile check HANDOFF_DIR=$(ECO3)/handoff HANDOFF_DB=$(ECO3)/final.odb ECO_HANDOFF=no \
	    OUT=$(CURDIR)/$(ECO3)/handoff_check || status=1; \
	exit $$status

# ECO 4 SIGN-OFF
# The sign-off command on the ECO layout, then our own checks of it: the scan flush through every ECO's
# spares, the new synchronizer's pair in the clock report, recovery and removal at word_open's
# new reset, the spares left, the clocking unit bench, and the four-state run of the patched RTL and
# netlist. The synchronizer stands on spare flops, so the checks read the ECO's own constraints and
# name the pair.
ECO4_PAIR = $(shell cat $(ECO4)/pin_release_flops.txt)
ECO4_CHECK_ENV = EXTRA_SDC=constraints/bsm_eco4.sdc SYNC_PAIRS="$(ECO4_PAIR)"
SIGNOFF_ECO4_OUT := build/signoff/eco4
.PHONY: signoff-eco4 eco4-handoff

eco4-handoff: $(ECO4)/final.odb $(ECO4)/final.gds eco4-extract
	$(MAKE) handoff HANDOFF_DIR=$(ECO4)/handoff HANDOFF_DB=$(ECO4)/final.odb ECO_HANDOFF=no

$(ECO4)/pin_release_flops.txt: $(ECO4)/patched.def
	@test -f $@

$(ECO4)/used_spares_all.txt: $(ECO2)/used_spares.txt $(ECO3)/used_spares.txt $(ECO4)/used_spares.txt
	cat $^ > $@

signoff-eco4: $(ECO4)/final.gds $(ECO4)/synth/synth.v $(ECO4)/used_spares_all.txt $(ECO4)/pin_release_flops.txt eco4-extract \
    eco4-handoff
	@status=0; \
	echo "== sign-off of bsm_eco4"; \
	$(SIGNOFF) run signoff/bsm_eco4.toml -j $(THREADS) --out $(SIGNOFF_ECO4_OUT) $(SIGNOFF_FLAGS) || status=1; \
	echo "== own checks of the ECO 4 layout"; \
	python3 flow/ir_rails.py $(SIGNOFF_ECO4_OUT)/ir || status=1; \
	sh tests/scan/run.sh $(ECO4)/final.v $(ECO4)/used_spares_all.txt || status=1; \
	sh tests/eco4/run.sh --four-state $(ECO4)/final.v || status=1; \
	sh tests/eco4/run.sh || status=1; \
	for corner in ss tt ff; do \
	    env $(ECO4_CHECK_ENV) CLOCK_CORNER=$$corner CHECK_DB=$(ECO4)/final.odb CLOCK_STAGE=final CHECK_OUT=$(ECO4) \
	        $(PNR_RUN) flow/clock_report.tcl > $(ECO4)/final_clocks_$$corner.log 2>&1 || status=1; \
	    grep -h "^FAIL\|^clock_report:\|tuner_clk at" $(ECO4)/final_clocks_$$corner.log || tail -20 $(ECO4)/final_clocks_$$corner.log; \
	    grep -h "^$(word 2,$(ECO4_PAIR)) " $(ECO4)/final_clocks_$$corner.txt || { echo "no synchronizer pair $(ECO4_PAIR)"; status=1; }; \
	done; \
	for corner in ss ff; do \
	    env $(ECO4_CHECK_ENV) CLOCK_CORNER=$$corner CHECK_DB=$(ECO4)/final.odb CLOCK_STAGE=final CHECK_OUT=$(ECO4) \
	        RESET_PINS=spare_4_sdfrtp_0/RESET_B \
	        $(PNR_RUN) flow/reset_timing.tcl > $(ECO4)/final_resets_$$corner.log 2>&1 || status=1; \
	    grep -h "^FAIL\|^reset_timing:\|spare_" $(ECO4)/final_resets_$$corner.log || tail -20 $(ECO4)/final_resets_$$corner.log; \
	done; \
	python3 flow/check_spares.py $(ECO4)/final.def --islands $(BUILD)/spare_islands.txt --used $(ECO4)/used_spares_all.txt || status=1; \
	python3 flow/pin_map.py $(ECO4)/final.def --check doc/integration.rst || status=1; \
	$(MAKE) -f tests/handoff/Makefile check HANDOFF_DIR=$(ECO4)/handoff HANDOFF_DB=$(ECO4)/final.odb ECO_HANDOFF=no \
	    OUT=$(CURDIR)/$(ECO4)/handoff_check || status=1; \
	exit $$status
