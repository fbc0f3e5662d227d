ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
HERE := $(ROOT)/tests/scan
OUT := $(ROOT)/build/dft/scan
SMALL := $(OUT)/small.v

NETLIST ?= $(SMALL)
KIND ?= cut
INSTANCE ?= chain9_flop4
TO ?= chain6_flop3

.PHONY: check fault selftest

check: $(NETLIST)
	$(HERE)/run.sh $(NETLIST)

$(SMALL): $(HERE)/make_netlist.py
	python3 $(HERE)/make_netlist.py $@

# One flop's scan input is rewired (KIND cut, invert or short), and the check must fail.
fault: $(NETLIST)
	python3 $(HERE)/scan_fault.py $(NETLIST) $(OUT)/fault_$(KIND).v --kind $(KIND) --instance '$(INSTANCE)' --to '$(TO)'
	$(HERE)/run.sh $(OUT)/fault_$(KIND).v

# The small netlist passes and each of its faulty copies fails.
selftest: $(SMALL)
	$(HERE)/run.sh $(SMALL)
	for kind in cut invert short; do \
	  python3 $(HERE)/scan_fault.py $(SMALL) $(OUT)/fault_$$kind.v --kind $$kind --instance chain9_flop4 --to chain6_flop3 || exit 1; \
	  if $(HERE)/run.sh $(OUT)/fault_$$kind.v; then echo "scan: the $$kind fault was not found"; exit 1; fi; \
	done
	python3 $(HERE)/scan_fault.py $(SMALL) $(OUT)/fault_macro_clock.v --kind macro_clock --instance u_sram --to core_clk_root
	if $(HERE)/run.sh $(OUT)/fault_macro_clock.v; then echo "scan: the macro clock fault was not found"; exit 1; fi
	@echo "scan selftest: the check passes the small netlist and fails its four faults"
