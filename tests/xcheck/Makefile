ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
HERE := $(ROOT)/tests/xcheck
FAULT := $(ROOT)/build/dft/lost_reset

.PHONY: check fault selftest

check:
	$(HERE)/run.sh $(NETLIST)

# The check runs on a copy of the RTL with one reset removed, and must fail.
fault:
	rm -rf $(FAULT)
	mkdir -p $(FAULT)
	cp -r $(ROOT)/rtl $(FAULT)/rtl
	cd $(FAULT) && patch -p1 < $(HERE)/lost_reset.patch
	$(HERE)/run.sh --rtl $(FAULT)/rtl

selftest:
	$(HERE)/run.sh
	if $(MAKE) -f $(HERE)/Makefile fault; then echo "xcheck: the lost reset was not found"; exit 1; fi
	@echo "xcheck selftest: the check passes the RTL and fails it without the reset"
