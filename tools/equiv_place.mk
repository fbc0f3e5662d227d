# EQUIVALENCE OF THE PLACED NETLIST
# The placed netlist holds the scan flops, the stitched chains and the placement buffers. The job holds
# scan_en and scan_mode at 0, which also holds every scan_out at 0 on both sides.
EQUIV_PLACE_DIR = $(realpath $(BUILD)/..)/equiv_place
EQUIV_PLACE_INPUTS = $(BUILD)/place.odb tools/write_placed.tcl tools/equiv_place.yaml $(VIEWS)

.PHONY: equiv-place equiv-place-selftest

# Writes the netlist and the reference into FOLDER/in: $(call equiv_place_job,FOLDER,FAULT)
define equiv_place_job
	rm -rf $(1) && mkdir -p $(1)/in
	$(call logged,env PLACED_DB=$(BUILD)/place.odb PLACED_NETLIST=$(1)/in/place.v PLACED_FAULT=$(2) $(PNR_RUN) tools/write_placed.tcl,$(1)/write_placed.log)
	@grep -h '^write_placed:' $(1)/write_placed.log
	$(call logged,$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(LIBERTY)) -o $(1)/in/ref.v --findings $(1)/in/ref.findings $(RTL),$(1)/ref.log)
	cp -r $(BUILD)/synth/stages $(1)/in/stages
	cp $(LIBERTY) $(1)/in/
	sed 's/@THREADS@/$(THREADS)/' tools/equiv_place.yaml > $(1)/job.yaml
endef

equiv-place: $(EQUIV_PLACE_INPUTS) $(RTL)
	$(call equiv_place_job,$(EQUIV_PLACE_DIR)/proof,)
	cd $(EQUIV_PLACE_DIR)/proof && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -h 'Verdict:' run.log || tail -5 run.log; exit $$status

# The same job on a netlist with D and SCD exchanged at the scan flop behind host_in_ready must not
# pass. With cloned_gates: allow, the port gates' clones stay without a partner, and eqcheck reports a
# difference that rests near them as no answer (exit 2) rather than as a difference (exit 1). The fault
# counts as found on exit 1, or on exit 2 when the diagnosis names that flop as a suspect. A pass, or
# no answer that names another place, fails the selftest.
equiv-place-selftest: $(EQUIV_PLACE_INPUTS) $(RTL)
	$(call equiv_place_job,$(EQUIV_PLACE_DIR)/selftest,host_in_ready)
	cd $(EQUIV_PLACE_DIR)/selftest && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -h 'Verdict:' run.log || tail -5 run.log; \
	    if [ $$status -eq 2 ] && grep -q 'diagnosis: suspect: u_host_rx.host_in_ready[$$]' run.log; then \
	        echo "equiv-place-selftest: the fault was found, named as a suspect of an inconclusive difference"; exit 0; fi; \
	    if [ $$status -ne 1 ]; then echo "equiv-place-selftest: exit $$status where 1 was due"; exit 1; fi; \
	    echo "equiv-place-selftest: the fault was found"
