# ============================================================================
# Makefile : build, test and sign-off targets of uhuru_sync
# ============================================================================
# Usage: make test | make flow | make route | make measure | make signoff | make views
#        make eco ECO=eco/NAME   (a functional ECO on the routed database)
# Every result goes under build/ (a plain folder, or a link made by hand).

SHELL   := /bin/bash
.SHELLFLAGS := -o pipefail -c
CONFIG  := signoff/uhuru_sync.toml
FLOW    := flow/run.sh
RESULTS := build/flow/results/asap7/uhuru_sync/base
# The variant that is measured: base (the routed block) or an ECO's name
VARIANT ?= base
FINAL    = build/flow/results/asap7/uhuru_sync/$(VARIANT)
THREADS ?= 8

# A functional ECO: ECO names its folder of patches (eco/NAME)
ECO      ?=
ECO_NAME  = $(notdir $(patsubst %/,%,$(ECO)))
ECO_SRC   = build/eco/$(ECO_NAME)/src
ECO_DIR   = build/flow/results/asap7/uhuru_sync/$(ECO_NAME)

.PHONY: test model-test vectors-check unit bench-signoff ci-placed ci-flow early check \
        flow route eco-src eco-synth eco measure signoff views clean

# ----------------------------------------------------------------------------
# CI: model and unit tests, the function checks of the RTL and bench, and the
# flow through placement (variant ci) with the early constraint check and the
# floorplan check on its database. The function checks and the flow run side
# by side at pinned thread counts: 6 jobs and 8 threads.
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
# useful skew on the registers that miss setup after global route, then the
# timing ECO stage (VT swaps on the routed database, final report and GDS
# again): the routed database (variant base).
flow:
	$(FLOW) all

route: flow
	NUM_CORES=12 $(FLOW) grt
	NUM_CORES=12 $(FLOW) skew
	NUM_CORES=12 $(FLOW) finish
	NUM_CORES=8 $(FLOW) eco_timing

# ----------------------------------------------------------------------------
# Functional ECO stage on the routed database (make eco ECO=eco/NAME)
# ----------------------------------------------------------------------------
# eco/NAME holds the ECO's patches against rtl/, tb/ and model/; the patched
# copy goes to build/eco/NAME/src, its synthesis is the variant NAME, and
# flow/eco.tcl copies the changed registers' cones into the routed database
# of ECO_BASE (default base) and routes them. The stage is redone only when
# the content of its inputs changes (a SHA-256 in build/eco/NAME). The ECO's
# detailed route loads every wire of the routed block (44.7 GB peak at 8
# threads for ECO 1 of release 1.1), so it runs at 8 and alone.
ECO_BASE ?= base
ECO_INPUTS = build/flow/results/asap7/uhuru_sync/$(ECO_BASE)/6_final.odb \
	build/flow/results/asap7/uhuru_sync/$(ECO_BASE)/1_2_yosys.v $(ECO_DIR)/1_2_yosys.v \
	flow/eco.tcl flow/eco_route.tcl scripts/eco_cone.py flow/config.mk flow/final_pre.tcl

eco-src:
	@test -n "$(ECO)" || { echo "make eco-src ECO=eco/NAME"; exit 1; }
	bash scripts/eco_prepare.sh $(ECO) $(ECO_SRC)

eco-synth: eco-src
	ECO_NAME=$(ECO_NAME) NUM_CORES=8 $(FLOW) eco_synth

eco: route eco-synth
	@stamp=build/eco/$(ECO_NAME)/stage.sha256; \
	now=$$(cat $(ECO_INPUTS) | sha256sum | cut -d' ' -f1); \
	if [ -f $(ECO_DIR)/6_final.gds ] && [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$now" ]; then \
		echo "eco $(ECO_NAME): up to date"; \
	else \
		rm -f $$stamp; \
		ECO_NAME=$(ECO_NAME) ECO_BASE=$(ECO_BASE) NUM_CORES=8 $(FLOW) eco && echo $$now > $$stamp; \
	fi
	@test -f build/eco/$(ECO_NAME)/stage.sha256

# The project's own measurements on the routed block, into build/measure.
# Every measurement runs; each miss is named in build/measure/failed and the
# target fails at the end, so that one miss does not hide the others.
MEASURE   = build/measure$(if $(filter-out base,$(VARIANT)),_$(VARIANT))
RESET_TB  = $(if $(filter-out base,$(VARIANT)),--tb build/eco/$(VARIANT)/src/tb)
measure: $(if $(filter-out base,$(VARIANT)),eco,route)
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
	bash scripts/reset_x.sh $(RESET_TB) $(FINAL)/1_2_yosys.v | tee $(MEASURE)/reset_x_synth.log \
		|| echo reset_x_synth >> $(MEASURE)/failed
	bash scripts/reset_x.sh $(RESET_TB) $(FINAL)/6_final.v | tee $(MEASURE)/reset_x_final.log \
		|| echo reset_x_final >> $(MEASURE)/failed
	UHURU_ODB=$(CURDIR)/$(FINAL)/6_final.odb UHURU_SPEF=$(CURDIR)/$(FINAL)/6_final.spef \
		UHURU_OUT=$(CURDIR)/$(MEASURE)/ready_paths.rpt NUM_CORES=4 \
		$(FLOW) ready_paths CORNERS=slow || echo ready_paths >> $(MEASURE)/failed
	@if [ -s $(MEASURE)/failed ]; then echo "measure: failed: $$(tr '\n' ' ' < $(MEASURE)/failed)"; exit 1; fi
	@echo "measure: pass"

# The routed block, its measurements and sign-off with --record (figures
# into runs/signoff.csv). Sign-off runs whether or not a measurement missed;
# the target fails if either did. The route stage ran first, so the steps
# after it are told not to visit it again (-o route).
# A release run is run alone: a clean clone, an empty build/, no other job on
# the machine, and neither pulled nor held while it runs. The detailed route
# peaks near 45 GB of the machine's 48 GB.
signoff: route
	status=0; \
	$(MAKE) -o route measure VARIANT=base || status=1; \
	signoff run $(CONFIG) -j $(THREADS) --record || status=1; \
	exit $$status

# Hand-off views into build/views (VIEWS=DIR elsewhere), by flow/views_all.sh:
# LEF abstract with every reserved M7 track open, Liberty models of func and
# shift at SS and FF (one session each), final netlist, GDS, SPEF, and one
# plain SDC per mode whose port budgets count from one named register clock
# pin per clock. Then the LEF's M7 check, the flat read-back (plain OpenSTA,
# judged against the sign-off timing, which must have run) and the model
# read-back (judged against the flat one), per mode and corner.
VIEWS := $(CURDIR)/build/views

views: route
	flow/views_all.sh $(VIEWS) base $(CURDIR)/build/signoff/uhuru_sync

clean:
	rm -rf build/flow build/signoff build/measure build/measure_* build/views build/eco
