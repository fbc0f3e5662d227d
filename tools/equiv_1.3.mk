# EQUIVALENCE WITH RELEASE 1.3
# Release 1.4 draws the ID revision and the reserved STATUS bits from tie cells, where release 1.3 folds them
# into its read logic. The synthesized netlist is proven against release 1.3's RTL as its release commit holds it.
BASE_RELEASE := ae4a8e7ef1703fde14eae8998432345d4b00ee11
EQUIV_BASE_DIR = $(realpath $(BUILD)/..)/equiv_1.3
EQUIV_BASE_INPUTS = $(BUILD)/synth/synth.v tools/equiv_1.3.yaml $(VIEWS)

.PHONY: equiv-1.3 equiv-1.3-selftest

# Writes release 1.3's RTL, its reference, the netlist and the job into FOLDER: $(call equiv_base_job,FOLDER)
define equiv_base_job
	rm -rf $(1) && mkdir -p $(1)/in
	@git cat-file -e $(BASE_RELEASE)^{commit} 2>/dev/null || { \
	    echo "equiv-1.3: git or the release 1.3 commit $(BASE_RELEASE) is not available, so there is no reference"; exit 1; }
	git show $(BASE_RELEASE):design.json > $(1)/in/design.json
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(1)/in/design.json > $(1)/in/files.txt
	while read -r file; do mkdir -p $(1)/in/$$(dirname $$file) && git show $(BASE_RELEASE):$$file > $(1)/in/$$file || exit 1; done < $(1)/in/files.txt
	$(call logged,$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(LIBERTY)) -o $(1)/in/ref.v --findings $(1)/in/ref.findings $$(sed 's|^|$(1)/in/|' $(1)/in/files.txt),$(1)/ref.log)
	cp $(BUILD)/synth/synth.v $(1)/in/synth.v
	cp $(LIBERTY) $(1)/in/
	sed 's/@THREADS@/$(THREADS)/' tools/equiv_1.3.yaml > $(1)/job.yaml
endef

equiv-1.3: $(EQUIV_BASE_INPUTS)
	$(call equiv_base_job,$(EQUIV_BASE_DIR)/proof)
	cd $(EQUIV_BASE_DIR)/proof && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -h 'Verdict:' run.log || tail -5 run.log; exit $$status

# The same job on a netlist whose revision bit 1 takes the HI output of its tie cell in the place of LO,
# as a metal change would, so that the ID reads 0x4253_4D03. It must not pass. Release 1.3's RTL holds two
# register bits that synthesis drops as unused (u_mixer.u_cordic.tag[2] and hold_tag[2]). With them left
# without a partner, eqcheck 0.14.0 reported this fault as no answer (exit 2, unmatched registers) and named
# the tie cell as the first suspect. The fault counts as found on exit 1, or on exit 2 when the diagnosis
# names that cell as a suspect.
EQUIV_BASE_FAULT := u_config.g_revision[1].u_tie.u_cell

equiv-1.3-selftest: $(EQUIV_BASE_INPUTS)
	$(call equiv_base_job,$(EQUIV_BASE_DIR)/selftest)
	sed -i '/$(subst [,\[,$(subst ],\],$(subst .,\.,$(EQUIV_BASE_FAULT)))) /,/);/{s/\.HI(/.LO_(/;s/\.LO(/.HI(/;s/\.LO_(/.LO(/}' \
	    $(EQUIV_BASE_DIR)/selftest/in/synth.v
	@diff $(BUILD)/synth/synth.v $(EQUIV_BASE_DIR)/selftest/in/synth.v > $(EQUIV_BASE_DIR)/selftest/fault.diff; \
	    cat $(EQUIV_BASE_DIR)/selftest/fault.diff; \
	    if [ $$(grep -c '^>' $(EQUIV_BASE_DIR)/selftest/fault.diff) -ne 2 ]; then \
	        echo "equiv-1.3-selftest: the outputs of $(EQUIV_BASE_FAULT) were not exchanged"; exit 1; fi
	cd $(EQUIV_BASE_DIR)/selftest && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -h 'Verdict:' run.log || tail -5 run.log; \
	    if [ $$status -eq 2 ] && grep -qF 'diagnosis: suspect: $(EQUIV_BASE_FAULT) ' run.log; then \
	        echo "equiv-1.3-selftest: the fault was found, named as a suspect of an inconclusive difference"; exit 0; fi; \
	    if [ $$status -ne 1 ]; then echo "equiv-1.3-selftest: exit $$status where 1 was due"; exit 1; fi; \
	    echo "equiv-1.3-selftest: the fault was found"
