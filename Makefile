# Sanetsch-DMAP
# Layout rules come first, because the tool includes name their folders.

.DEFAULT_GOAL := help

include $(wildcard flow/*.mk)
include $(wildcard tools/*.mk)

.PHONY: help
help:
	@echo "synth-slice synth-top   synthesis of the slice and of the top"
	@echo "equivalence-slice equivalence-top   netlist against RTL"
	@echo "bench bench-fourstate bench-probes bench-probes-fourstate bench-reset bench-random bench-broken   testbench runs"
	@echo "floorplan pins pdn place   layout stages (LEVEL=dmap_slice or dmap)"
	@echo "check-route clock-table scan-shift flat-timing reset-fourstate latency ir-sum   the project's own checks"
	@echo "check-spares spare-list spare-report   spare cells of a routed level (LEVEL=dmap_slice or dmap)"
	@echo "ci                      the landing check that .ci/run calls"
	@echo "handoff handoff-readback   hand-off views of the routed top (build/handoff) and their read-back"
	@echo "signoff                 every level to GDS, the sign-off command, the own checks and the hand-off"

# Landing check
# Function checks of both levels, then each level's flow at full size through
# detailed routing, its databases held to the floorplan, routing and constraint
# rules, its last netlist proved equal to the RTL and its chains shifted.
CI_OUT := build/ci
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
# Layout threads in CI; a run repeats exactly at a fixed count
CI_THREADS ?= 8

# A check whose miss stands in signoff/pending still runs and prints its verdict,
# but does not stop the run; any other failure does
listed_miss = $(1) || { grep -q '^$(2) ' signoff/pending && echo "open  $(2), listed in signoff/pending"; }

.PHONY: ci ci-model ci-function ci-slice ci-top ci-handoff ci-revision
ci: ci-model ci-function ci-slice ci-top ci-handoff

ci-model:
	$(PYTHON) -m pytest -q tests

ci-function:
	$(SIGNOFF) run signoff/dmap_slice.toml --only $(CI_FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out $(CI_OUT)/dmap_slice.function
	$(SIGNOFF) run signoff/dmap.toml --only $(CI_FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out $(CI_OUT)/dmap.function
	$(MAKE) reset-fourstate reset-fourstate-broken latency latency-broken bench-fourstate bench-probes bench-probes-fourstate

ci-slice:
	$(MAKE) synth-slice
	$(MAKE) finish check-floorplan check-floorplan-broken LEVEL=dmap_slice PNR_THREADS=$(CI_THREADS)
	$(SIGNOFF) run signoff/dmap_slice.toml --early build/dmap_slice/pnr/4_place.def -j $(SIGNOFF_CORES) \
	  --out $(CI_OUT)/dmap_slice.early
	$(MAKE) views gds check-route check-route-broken check-landings LEVEL=dmap_slice PNR_THREADS=$(CI_THREADS)
	$(MAKE) check-spares check-spares-broken spare-report LEVEL=dmap_slice
	$(MAKE) equivalence-slice EQ_NETLIST_dmap_slice=build/dmap_slice/pnr/7_finish.v
	$(MAKE) scan-shift scan-shift-broken LEVEL=dmap_slice
	$(PYTHON) flow/check_slvt.py --netlist build/dmap_slice/pnr/7_finish.v

ci-top:
	$(MAKE) synth-top
	$(MAKE) place check-floorplan-top check-floorplan-top-broken congestion-top LEVEL=dmap PNR_THREADS=$(CI_THREADS)
	$(SIGNOFF) run signoff/dmap.toml --early build/dmap/pnr/4_place.def -j $(SIGNOFF_CORES) \
	  --out $(CI_OUT)/dmap.early
	$(MAKE) gds check-route check-route-broken check-floorplan-top-routed LEVEL=dmap PNR_THREADS=$(CI_THREADS)
	$(MAKE) equivalence-top EQ_NETLIST_dmap=build/dmap/pnr/7_finish.v
	$(MAKE) scan-shift LEVEL=dmap
	$(call listed_miss,$(MAKE) flat-timing,flat_timing)
	$(MAKE) flat-timing-broken
	$(call listed_miss,$(PYTHON) flow/check_slvt.py --netlist build/dmap/pnr/7_finish.v --limit 10,slvt_top)
	$(MAKE) check-spares check-spares-broken spare-report LEVEL=dmap

# The hand-off of the routed top, read back
ci-handoff:
	$(MAKE) handoff handoff-readback handoff-readback-broken

# Release 1.3's metal revision of the slice, held to that release's base by
# sign-off's frozen check. Its scripts run on the base of tag v1.3; the base
# now carries its hold repair, so neither CI nor make signoff builds it.
ci-revision:
	$(MAKE) revision revision-broken PNR_THREADS=$(CI_THREADS)
	$(SIGNOFF) run signoff/dmap_slice_rev1.toml --only frozen -j $(SIGNOFF_CORES) --out $(CI_OUT)/dmap_slice_rev1.frozen
	$(MAKE) check-spares LEVEL=dmap_slice $(REVISION_SPARES)
	$(MAKE) equivalence-slice EQ_NETLIST_dmap_slice=$(REVISION_SLICE_NETLIST)
	$(MAKE) scan-shift LEVEL=dmap_slice SCAN_NETLIST=$(REVISION_SLICE_NETLIST) SCAN_OUT=build/scan_shift/dmap_slice_rev1
	$(MAKE) revision-top revision-top-same
	$(call listed_miss,$(SIGNOFF) run signoff/dmap_rev1.toml --only frozen -j $(SIGNOFF_CORES) --out $(CI_OUT)/dmap_rev1.frozen,dmap-rev1:frozen)
	$(MAKE) $(REVISION_SLICE_STAGE)
	$(MAKE) handoff handoff-readback handoff-readback-broken $(REVISION_HANDOFF)

# Whole sign-off
# Every level from the committed files to GDS, the sign-off command on each,
# then the checks of the project's own that it does not make. Runs outside CI.
SIGNOFF_OUT := build/signoff
SIGNOFF_JOBS ?= 8

# The slice's first metal revision and the top on it, with the views that they hand on
REVISION_SLICE_NETLIST := build/dmap_slice_rev1/pnr/8_revision.v
REVISION_SLICE_SPEF := build/dmap_slice_rev1/pnr/8_revision_signoff.spef
REVISION_SPARES := SPARES_DEF=build/dmap_slice_rev1/pnr/8_revision.def SPARES_DIR=build/dmap_slice_rev1/spares \
  SPARES_FLAGS=--revision
REVISION_SLICE_STAGE := $(addprefix build/dmap_slice_rev1/stage/7_finish.,odb def v)
REVISION_HANDOFF := HANDOFF_TOP_PNR=build/dmap_rev1/pnr HANDOFF_SLICE_PNR=build/dmap_slice_rev1/stage \
  HANDOFF_SLICE_VIEWS=build/dmap_slice_rev1/views

.PHONY: signoff signoff-slice signoff-top signoff-revision own-checks own-checks-revision handoff-checks
signoff: signoff-slice signoff-top own-checks handoff-checks

signoff-slice:
	$(MAKE) synth-slice
	$(MAKE) views gds LEVEL=dmap_slice
	$(SIGNOFF) run signoff/dmap_slice.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/dmap_slice

signoff-top: signoff-slice
	$(MAKE) synth-top
	$(MAKE) gds LEVEL=dmap
	$(MAKE) pin-order
	$(SIGNOFF) run signoff/dmap.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/dmap

# Release 1.3's metal revision and the top on it (tag v1.3 only, see ci-revision)
signoff-revision: signoff-top
	$(MAKE) revision
	$(SIGNOFF) run signoff/dmap_slice_rev1.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/dmap_slice_rev1
	$(MAKE) revision-top revision-top-same
	$(SIGNOFF) run signoff/dmap_rev1.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/dmap_rev1

own-checks:
	$(MAKE) check-route LEVEL=dmap_slice
	$(MAKE) check-route check-floorplan-top-routed LEVEL=dmap
	$(call listed_miss,$(MAKE) clock-table,clock_table)
	$(MAKE) scan-shift LEVEL=dmap_slice
	$(MAKE) scan-shift LEVEL=dmap
	$(MAKE) reset-fourstate reset-random latency
	$(MAKE) bench-fourstate bench-probes bench-probes-fourstate bench-reset bench-random bench-broken
	$(call listed_miss,$(MAKE) flat-timing,flat_timing)
	$(MAKE) check-landings LEVEL=dmap_slice
	$(MAKE) ir-sum SLICE_SIGNOFF_DIR=$(SIGNOFF_OUT)/dmap_slice TOP_SIGNOFF_DIR=$(SIGNOFF_OUT)/dmap
	$(PYTHON) flow/check_slvt.py --netlist build/dmap_slice/pnr/7_finish.v
	$(call listed_miss,$(PYTHON) flow/check_slvt.py --netlist build/dmap/pnr/7_finish.v --limit 10,slvt_top)
	$(MAKE) check-spares spare-report spare-list LEVEL=dmap_slice
	$(MAKE) check-spares spare-report spare-list LEVEL=dmap

# The checks that a metal revision can move, on the revised slice and the top on it
# (tag v1.3 only, see ci-revision)
own-checks-revision:
	$(MAKE) check-spares spare-list LEVEL=dmap_slice $(REVISION_SPARES)
	$(MAKE) equivalence-slice EQ_NETLIST_dmap_slice=$(REVISION_SLICE_NETLIST)
	$(MAKE) scan-shift LEVEL=dmap_slice SCAN_NETLIST=$(REVISION_SLICE_NETLIST) SCAN_OUT=build/scan_shift/dmap_slice_rev1
	$(MAKE) scan-shift LEVEL=dmap SCAN_BLOCK_NETLISTS_dmap=$(REVISION_SLICE_NETLIST) SCAN_OUT=build/scan_shift/dmap_rev1
	$(call listed_miss,$(MAKE) clock-table CLOCK_TABLE_PNR=build/dmap_rev1/pnr CLOCK_TABLE_SLICE_VIEWS=build/dmap_slice_rev1/views,clock_table)
	$(call listed_miss,$(MAKE) flat-timing ROUTED_NETLIST_dmap_slice=$(REVISION_SLICE_NETLIST) \
	  SPEF_dmap_slice=$(REVISION_SLICE_SPEF) FLAT_DIR=build/dmap_rev1/pnr/flat_timing,flat_timing)
	$(MAKE) ir-sum SLICE_SIGNOFF_DIR=$(SIGNOFF_OUT)/dmap_slice_rev1 TOP_SIGNOFF_DIR=$(SIGNOFF_OUT)/dmap_rev1 \
	  IR_SUM_OUT=build/ir_sum_rev1
	$(PYTHON) flow/check_slvt.py --netlist $(REVISION_SLICE_NETLIST)

# Hand-off of the signed-off databases, read back as chip integration would
handoff-checks:
	$(MAKE) handoff
	$(MAKE) handoff-readback handoff-readback-broken
	$(MAKE) handoff-compare HANDOFF_SIGNOFF_DIR=$(SIGNOFF_OUT)/dmap
