# ============================================================================
# Makefile : build, test and sign-off targets of uhuru_sync
# ============================================================================
# Usage: make test | make flow | make route | make measure | make signoff | make views
# Every result goes under build/ (a plain folder, or a link made by hand).

SHELL   := /bin/bash
.SHELLFLAGS := -o pipefail -c
CONFIG  := signoff/uhuru_sync.toml
FLOW    := flow/run.sh
RESULTS := build/flow/results/asap7/uhuru_sync/base
# The variant that is measured and signed off: base, or eco after 'make eco'
VARIANT ?= base
FINAL   := build/flow/results/asap7/uhuru_sync/$(VARIANT)
THREADS ?= 8

.PHONY: test model-test vectors-check unit bench-signoff ci-placed ci-flow early check \
        flow route eco measure signoff views clean

# ----------------------------------------------------------------------------
# CI: model and unit tests, the function checks, and the flow through
# placement (variant ci) with the early constraint check and the floorplan
# check on its database. The function checks and the flow run side by side
# at pinned thread counts: 6 jobs and 8 threads.
# ----------------------------------------------------------------------------
CI_RESULTS := build/flow/results/asap7/uhuru_sync/ci

test: model-test vectors-check unit
	$(MAKE) -j 2 bench-signoff ci-placed

model-test:
	python3 model/test_model.py

vectors-check:
	python3 model/gen_vectors.py --check

unit:
	for script in tests/unit/*/run.sh; do bash $$script || exit 1; done

bench-signoff:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function -j 6

ci-placed:
	$(MAKE) ci-flow
	$(MAKE) early
	$(MAKE) check

# Global placement without its timing and routability passes, which take
# 27 of its 28 minutes at 150,000 cells; the base variant keeps them.
# Detailed placement is included: before legalisation the SRAM keep-outs
# hold cells.
ci-flow:
	NUM_CORES=8 $(FLOW) synth FLOW_VARIANT=ci
	NUM_CORES=8 $(FLOW) floorplan FLOW_VARIANT=ci
	NUM_CORES=8 $(FLOW) place FLOW_VARIANT=ci GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0

early:
	signoff run $(CONFIG) --early $(CI_RESULTS)/3_place.odb --out build/signoff/early

check:
	NUM_CORES=8 $(FLOW) check FLOW_VARIANT=ci

# ----------------------------------------------------------------------------
# Full flow and sign-off (hours; outside CI)
# ----------------------------------------------------------------------------
# Synthesis through placement at 8 threads, the tree through GDS at 12, with
# useful skew on the registers that miss setup after global route. The
# post-route ECO stage (variant eco) runs only on demand: make eco, then
# make measure signoff VARIANT=eco.
flow:
	$(FLOW) all

route: flow
	NUM_CORES=12 $(FLOW) grt
	NUM_CORES=12 $(FLOW) skew
	NUM_CORES=12 $(FLOW) finish

eco: route
	NUM_CORES=12 $(FLOW) eco

# The project's own measurements on the routed block, into build/measure.
# Every measurement runs; each miss is named in build/measure/failed and the
# target fails at the end, so that one miss does not hide the others.
MEASURE := build/measure
measure: route
	mkdir -p $(MEASURE)
	rm -f $(MEASURE)/failed
	UHURU_ODB=$(CURDIR)/$(FINAL)/6_final.odb $(FLOW) check | tee $(MEASURE)/check_final.log \
		|| echo check_floorplan >> $(MEASURE)/failed
	grep -q "check_floorplan: 0 failed" $(MEASURE)/check_final.log \
		|| echo check_floorplan_verdict >> $(MEASURE)/failed
	python3 scripts/check_m7_tracks.py $(FINAL)/6_final.def $$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef \
		| tee $(MEASURE)/m7_tracks.log || echo m7_tracks >> $(MEASURE)/failed
	for corner in slow fast; do \
		UHURU_ODB=$(CURDIR)/$(FINAL)/6_final.odb UHURU_SPEF=$(CURDIR)/$(FINAL)/6_final.spef \
		UHURU_OUT=$(CURDIR)/$(MEASURE)/clocks_$$corner.rpt NUM_CORES=4 \
		$(FLOW) clocks CORNERS=$$corner || echo clocks_$$corner >> $(MEASURE)/failed; \
	done
	bash scripts/scan_flush.sh $(FINAL)/6_final.v | tee $(MEASURE)/scan_flush.log \
		|| echo scan_flush >> $(MEASURE)/failed
	bash scripts/reset_x.sh $(RESULTS)/1_2_yosys.v | tee $(MEASURE)/reset_x_synth.log \
		|| echo reset_x_synth >> $(MEASURE)/failed
	bash scripts/reset_x.sh $(FINAL)/6_final.v | tee $(MEASURE)/reset_x_final.log \
		|| echo reset_x_final >> $(MEASURE)/failed
	UHURU_ODB=$(CURDIR)/$(FINAL)/6_final.odb UHURU_SPEF=$(CURDIR)/$(FINAL)/6_final.spef \
		UHURU_OUT=$(CURDIR)/$(MEASURE)/ready_paths.rpt NUM_CORES=4 \
		$(FLOW) ready_paths CORNERS=slow || echo ready_paths >> $(MEASURE)/failed
	@if [ -s $(MEASURE)/failed ]; then echo "measure: failed: $$(tr '\n' ' ' < $(MEASURE)/failed)"; exit 1; fi
	@echo "measure: pass"

# Sign-off runs whether or not a measurement missed; the target fails if
# either did. The run records its figures into runs/signoff.csv, which is
# committed with the README's figures.
signoff: route
	status=0; \
	$(MAKE) measure || status=1; \
	signoff run $(CONFIG) -D variant=$(VARIANT) -j $(THREADS) --record || status=1; \
	exit $$status

# Hand-off views into build/views: LEF abstract with every reserved M7 track
# open, Liberty at SS and FF (one session each), final netlist, GDS, SPEF and
# the SDC. Then the LEF's M7 check and the read-back into a top at both
# corners; their logs go to build/views/logs.
VIEWS := $(CURDIR)/build/views

views: route
	mkdir -p $(VIEWS)/logs
	for corner in slow fast; do \
		UHURU_VIEWS_DIR=$(VIEWS) NUM_CORES=4 $(FLOW) views FLOW_VARIANT=$(VARIANT) \
			CORNERS=$$corner LOG_DIR=$(VIEWS)/logs || exit 1; \
	done
	cp $(FINAL)/6_final.gds build/views/uhuru_sync.gds
	cp $(FINAL)/6_final.v build/views/uhuru_sync.v
	cp $(FINAL)/6_final.spef build/views/uhuru_sync.spef
	cp flow/uhuru_sync.sdc build/views/uhuru_sync.sdc
	python3 scripts/check_m7_lef.py build/views/uhuru_sync.lef | tee $(VIEWS)/logs/m7_lef.log
	for corner in slow fast; do \
		UHURU_VIEWS_DIR=$(VIEWS) NUM_CORES=4 $(FLOW) views_check FLOW_VARIANT=$(VARIANT) \
			CORNERS=$$corner LOG_DIR=$(VIEWS)/logs || exit 1; \
	done

clean:
	rm -rf build/flow build/signoff build/measure build/views
