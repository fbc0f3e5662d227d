include tools/tools.mk

.PHONY: all test unit bench cases ci ci-flow selftests signoff-bench signoff-bench-delivered eco3-unit eco4-unit signoff-early \
    check-crossings clean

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

# ECOS
# Release 1.4's sources stay as committed. An ECO's patches, those of the ECOs before it first, are
# applied in the order given to a copy, and a design description of its own points into the copy. Any
# hunk that does not apply exactly fails the target.
ECO_SOURCES := $(shell git ls-files rtl tb model doc design.json constraints tests)
ECO_PATCHES_eco2 := eco/bench.patch eco/function.patch
ECO_PATCHES_eco3 := $(ECO_PATCHES_eco2) eco/eco3_sweep.patch eco/eco3_function.patch eco/eco3_bench.patch
ECO_PATCHES_eco4 := $(ECO_PATCHES_eco3) eco/eco4_bench.patch eco/eco4_function.patch

.PHONY: eco2-source eco3-source eco4-source
eco2-source: build/eco2/design.json
eco3-source: build/eco3/design.json
eco4-source: build/eco4/design.json

build/eco2/design.json: $(call hashed,$(ECO_PATCHES_eco2))
build/eco3/design.json: $(call hashed,$(ECO_PATCHES_eco3))
build/eco4/design.json: $(call hashed,$(ECO_PATCHES_eco4))
build/eco%/design.json: build/eco%/sources.txt $(call hashed,$(ECO_SOURCES) eco/design_json.py)
	rm -rf $(@D)/src $@
	mkdir -p $(@D)/src
	cp --parents $(ECO_SOURCES) $(@D)/src
	@for patch in $(ECO_PATCHES_eco$*); do \
	    echo "patch $$patch"; \
	    patch -d $(@D)/src -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	@leftover=$$(find $(@D)/src -name '*.orig' -o -name '*.rej'); \
	if [ -n "$$leftover" ]; then echo "left by patch: $$leftover"; exit 1; fi
	python3 eco/design_json.py $(@D)/src --out $@

# The list of sources and patches, rewritten only when it changes, so that a file added or removed
# also redoes the copy.
.PRECIOUS: build/eco%/sources.txt
build/eco%/sources.txt: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(ECO_SOURCES) $(ECO_PATCHES_eco$*) > $@.new && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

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

# The delivered release, 1.7, is release 1.4 with ECO 2, ECO 3 and ECO 4. Its RTL and bench are the
# patched copy.
DELIVERED := eco4
signoff-bench-delivered: build/$(DELIVERED)/design.json
	$(SIGNOFF) run signoff/bsm_$(DELIVERED).toml --only lock,design,bench,coverage,mutants -j $(BENCH_JOBS) \
	    --out build/signoff/bench_$(DELIVERED)

eco3-unit:
	sh tests/eco3/run.sh --unit

eco4-unit:
	sh tests/eco4/run.sh --unit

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

ci: unit selftests signoff-bench signoff-bench-delivered eco3-unit eco4-unit ci-flow

clean:
	rm -rf build/*
