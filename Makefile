include tools/tools.mk

.PHONY: all test unit bench cases ci ci-flow selftests signoff-bench signoff-early check-crossings clean

all: test

# TESTS
UNITS := fft mixer pids cdc tracker host sram

unit:
	@for unit in $(UNITS); do echo "== unit $$unit"; sh tests/unit/$$unit/run.sh || exit 1; done

cases:
	python3 tests/gen_cases.py

bench: cases
	sh tests/bench/run.sh

test: unit bench

# ECO 2
# Release 1.4's sources stay as committed. The patches in eco/ are applied in name order to a copy,
# and a design description of its own points into the copy. Any hunk that does not apply exactly
# fails the target.
ECO2_SOURCES := $(shell git ls-files rtl tb model doc design.json constraints tests)
ECO2_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco2-source
eco2-source: $(ECO2)/design.json

$(ECO2)/design.json: $(ECO2)/sources.txt $(call hashed,$(ECO2_SOURCES) $(ECO2_PATCHES) eco/design_json.py)
	rm -rf $(ECO2)/src $@
	mkdir -p $(ECO2)/src
	cp --parents $(ECO2_SOURCES) $(ECO2)/src
	@for patch in $(ECO2_PATCHES); do \
	    echo "patch $$patch"; \
	    patch -d $(ECO2)/src -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	@leftover=$$(find $(ECO2)/src -name '*.orig' -o -name '*.rej'); \
	if [ -n "$$leftover" ]; then echo "left by patch: $$leftover"; exit 1; fi
	python3 eco/design_json.py $(ECO2)/src --out $@

# The list of sources and patches, rewritten only when it changes, so that a file added or removed
# also redoes the copy.
$(ECO2)/sources.txt: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(ECO2_SOURCES) $(ECO2_PATCHES) > $@.new && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

# Our own checks, each shown failing on a bad input. The floorplan check's bad inputs need the placed
# layout, so check-floorplan runs them in the flow part.
selftests:
	sh tests/unit/cdc/fault.sh
	sh tests/unit/sram/fault.sh
	sh tests/sramclock/selftest.sh
	sh tests/power/run.sh
	$(MAKE) -f tests/scan/Makefile selftest
	$(MAKE) -f tests/xcheck/Makefile selftest
	$(MAKE) -f tests/clocks/Makefile selftest
	$(MAKE) -f tests/clockstop/Makefile selftest
	sh tests/integration/run.sh
	sh tests/ir/run.sh

# MUTANT PROOFS
# Survivors that no test can catch, each proved to change no output, and each proof seen to find a
# real fault at the same place.
.PHONY: mutant-proofs
mutant-proofs:
	sh tests/mutants/run.sh

# SIGN-OFF COMMAND
# The bench, coverage and mutant runs are separate simulations, so they take more jobs than the
# layout tools' pinned thread count. Their results do not depend on it.
BENCH_JOBS ?= 12
signoff-bench:
	$(SIGNOFF) run signoff/bsm.toml --only lock,design,bench,coverage,mutants -j $(BENCH_JOBS) --out build/signoff/bench

signoff-early: $(BUILD)/place.def
	$(SIGNOFF) run signoff/bsm.toml --early $(BUILD)/place.def -j $(THREADS) --out build/signoff/early

# CONTINUOUS INTEGRATION
# The flow runs through placement, with its checks, equivalence of the synthesized and placed
# netlists and the early sign-off run.
ci-flow: place check-place check-floorplan equiv equiv-1.3 equiv-1.3-selftest equiv-place equiv-place-selftest check-crossings \
    signoff-early

check-crossings:
	python3 flow/check_crossings.py

# SPARE CELLS
# The islands of the final layout, then the check's bad inputs, which are faulty copies of that layout
.PHONY: check-spares
check-spares: $(BUILD)/final.def
	python3 flow/check_spares.py $(BUILD)/final.def --islands $(BUILD)/spare_islands.txt
	sh tests/spares/run.sh $(BUILD)/final.def $(BUILD)/spare_islands.txt

ci: unit selftests signoff-bench ci-flow

clean:
	rm -rf build/*
