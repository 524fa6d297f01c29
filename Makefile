# ============================================================================
# Makefile : build, test and sign-off targets of uhuru_sync
# ============================================================================
# Usage: make test | make flow | make signoff | make views | make clean
# Every result goes under build/ (a plain folder, or a link made by hand).

SHELL   := /bin/bash
CONFIG  := signoff/uhuru_sync.toml
FLOW    := flow/run.sh
RESULTS := build/flow/results/asap7/uhuru_sync/base
THREADS ?= 8

.PHONY: test model-test vectors-check unit bench-signoff ci-flow early check \
        flow route signoff views clean

# ----------------------------------------------------------------------------
# CI: model, bench, synthesis through detailed placement, early constraints
# ----------------------------------------------------------------------------
test: model-test vectors-check unit bench-signoff ci-flow early check

model-test:
	python3 model/test_model.py

vectors-check:
	python3 model/gen_vectors.py --check

unit:
	for script in tests/unit/*/run.sh; do bash $$script || exit 1; done

bench-signoff:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function -j 4

ci-flow:
	$(FLOW) synth
	test -f flow/die_area.mk || $(FLOW) size
	$(FLOW) floorplan
	$(FLOW) place

early:
	signoff run $(CONFIG) --early $(RESULTS)/3_place.odb --out build/signoff/early

# Detailed placement is included: before legalisation the SRAM keep-outs hold cells.
check:
	$(FLOW) check

# ----------------------------------------------------------------------------
# Full flow and sign-off (hours; outside CI)
# ----------------------------------------------------------------------------
flow:
	$(FLOW) all

route:
	$(FLOW) finish

signoff: route
	signoff run $(CONFIG) -j $(THREADS)

# The hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) need the routed
# database of the first full pass, which does not exist yet.
views:
	@echo "views: not built yet: the flow stops at detailed placement"
	@exit 1

clean:
	rm -rf build/flow build/signoff
