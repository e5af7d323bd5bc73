# Sanetsch-DMAP
# Layout rules come first, because the tool includes name their folders.

.DEFAULT_GOAL := help

include $(wildcard flow/*.mk)
include $(wildcard tools/*.mk)

.PHONY: help
help:
	@echo "synth-slice synth-top   synthesis of the slice and of the top"
	@echo "equivalence-slice equivalence-top   netlist against RTL"
	@echo "bench bench-fourstate       testbench runs"
	@echo "floorplan pins pdn place   layout stages (LEVEL=dmap_slice or dmap)"
	@echo "ci                      the landing check that .ci/run calls"

# Landing check
# Function checks of both levels, then each level's flow as far as it goes,
# its placed database held to the floorplan and constraint targets.
CI_OUT := build/ci
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants

.PHONY: ci ci-model ci-function ci-slice ci-top
ci: ci-model ci-function ci-slice ci-top

ci-model:
	$(PYTHON) -m pytest -q tests

ci-function:
	$(SIGNOFF) run signoff/dmap_slice.toml --only $(CI_FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out $(CI_OUT)/dmap_slice.function
	$(SIGNOFF) run signoff/dmap.toml --only $(CI_FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out $(CI_OUT)/dmap.function

ci-slice:
	$(MAKE) synth-slice equivalence-slice
	$(MAKE) finish check-floorplan check-floorplan-broken LEVEL=dmap_slice
	$(SIGNOFF) run signoff/dmap_slice.toml --early build/dmap_slice/pnr/4_place.def -j $(SIGNOFF_CORES) \
	  --out $(CI_OUT)/dmap_slice.early
	$(MAKE) views gds LEVEL=dmap_slice
	$(PYTHON) flow/check_slvt.py --netlist build/dmap_slice/pnr/7_finish.v

ci-top:
	$(MAKE) synth-top equivalence-top
	$(MAKE) place check-floorplan-top check-floorplan-top-broken congestion-top LEVEL=dmap
	$(SIGNOFF) run signoff/dmap.toml --early build/dmap/pnr/4_place.def -j $(SIGNOFF_CORES) \
	  --out $(CI_OUT)/dmap.early
	$(PYTHON) flow/check_slvt.py --netlist build/dmap/synth/dmap.v
