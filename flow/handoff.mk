# Hand-off of the routed top for chip integration; tools/handoff.mk writes its views

HANDOFF_TOP_PNR ?= build/dmap/pnr
HANDOFF_SLICE_PNR ?= build/dmap_slice/pnr
HANDOFF_SLICE_VIEWS ?= build/dmap_slice/views
HANDOFF_OUT ?= build/handoff
HANDOFF_WORK ?= $(HANDOFF_OUT)_work
HANDOFF_CORNERS := SS TT FF
PYTHON ?= python3

HANDOFF_SDC := $(foreach level,dmap dmap_slice,$(patsubst constraints/%,$(HANDOFF_OUT)/sdc/%,$(wildcard constraints/$(level)/*.sdc)))
HANDOFF_SENSOR := $(patsubst views/%,$(HANDOFF_OUT)/%,views/ondie_sensor.lef views/ondie_sensor_model.sv \
  $(foreach corner,ss tt ff,views/ondie_sensor_$(corner).lib))
HANDOFF_TOP_SPEF := $(HANDOFF_OUT)/dmap.spef
HANDOFF_SLICE_SPEF := $(HANDOFF_OUT)/dmap_slice.spef
HANDOFF_FILES := $(HANDOFF_OUT)/dmap.gds $(HANDOFF_OUT)/dmap.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/dmap_$(corner).lib) $(HANDOFF_OUT)/clock_insertion.txt \
  $(HANDOFF_OUT)/dmap.v $(HANDOFF_OUT)/dmap_slice.v $(HANDOFF_TOP_SPEF) $(HANDOFF_SLICE_SPEF) \
  $(HANDOFF_SDC) $(HANDOFF_SENSOR) $(HANDOFF_OUT)/dmap_pin_order.csv \
  $(HANDOFF_OUT)/dmap_spares.csv $(HANDOFF_OUT)/dmap_slice_spares.csv

$(HANDOFF_OUT) $(HANDOFF_WORK):
	mkdir -p $@

# The top's settings name the slice views of the build folders; a hand-off of
# other databases reads the views that were built with them.
HANDOFF_VIEW_MAP = build/dmap/pnr/slice $(HANDOFF_TOP_PNR)/slice build/dmap_slice/views $(HANDOFF_SLICE_VIEWS)
HANDOFF_TOP_ENV = LEVEL=dmap PNR_DIR=$(HANDOFF_TOP_PNR)

# Results of each level
# The hand-off packs the routed databases as they are and never rebuilds a level,
# so a stamp with the checksums of a level's results stands for them in the rules.
HANDOFF_TOP_RESULTS = $(addprefix $(HANDOFF_TOP_PNR)/,7_finish.odb 7_finish.def 7_finish.v 7_finish.gds floorplan.json \
  slice/dmap_slice.lef slice/dmap_slice_SS.lib slice/dmap_slice_FF.lib)
HANDOFF_SLICE_RESULTS = $(HANDOFF_SLICE_PNR)/7_finish.odb $(HANDOFF_SLICE_PNR)/7_finish.def $(HANDOFF_SLICE_PNR)/7_finish.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE_VIEWS)/dmap_slice_$(corner).lib)
HANDOFF_TOP_STAMP := $(HANDOFF_WORK)/dmap.stamp
HANDOFF_SLICE_STAMP := $(HANDOFF_WORK)/dmap_slice.stamp

$(HANDOFF_TOP_STAMP): FORCE | $(HANDOFF_WORK)
	@$(PYTHON) flow/stamp.py $@ $(HANDOFF_TOP_RESULTS)

$(HANDOFF_SLICE_STAMP): FORCE | $(HANDOFF_WORK)
	@$(PYTHON) flow/stamp.py $@ $(HANDOFF_SLICE_RESULTS)

# Layout with the slices' own
$(HANDOFF_OUT)/dmap.gds: $(HANDOFF_TOP_STAMP) | $(HANDOFF_OUT)
	cp $(HANDOFF_TOP_PNR)/7_finish.gds $@

# Abstract: supplies at their bumps, every metal closed but round the pins
$(HANDOFF_OUT)/dmap.lef: $(HANDOFF_WORK)/dmap_router.lef $(HANDOFF_TOP_STAMP) flow/dmap/abstract.py \
    flow/dmap/settings.tcl flow/physical.py | $(HANDOFF_OUT)
	$(PYTHON) flow/dmap/abstract.py --lef $< --floorplan $(HANDOFF_TOP_PNR)/floorplan.json --out $@

# Clock arrival of every corner in one table
$(HANDOFF_OUT)/clock_insertion.txt: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/insertion_$(corner).txt) \
    | $(HANDOFF_OUT)
	printf '%s\n' "# Clock arrival in ps at the sinks behind each clock pin of dmap, on the routed top with extracted" \
	  "# parasitics. The mean lies midway between early and late, and the registers' mean is what the" \
	  "# port budgets count from." > $@
	head -n 1 $< >> $@
	for file in $^; do tail -n +2 $$file; done >> $@

# Netlists as routed, the slice as a module of its own
$(HANDOFF_OUT)/dmap.v: $(HANDOFF_TOP_STAMP) | $(HANDOFF_OUT)
	cp $(HANDOFF_TOP_PNR)/7_finish.v $@

$(HANDOFF_OUT)/dmap_slice.v: $(HANDOFF_SLICE_STAMP) | $(HANDOFF_OUT)
	cp $(HANDOFF_SLICE_PNR)/7_finish.v $@

# SPEF of each level
# The kit has one set of extraction rules, so each level gets one file. The
# extraction is sign-off's, because the router's own read the top's clock tree
# up to 46 ps slower at SS and moved every port arc of the timing model.
OPENROAD ?= openroad
HANDOFF_EXTRACT_THREADS ?= 4

$(HANDOFF_TOP_SPEF): $(HANDOFF_TOP_STAMP) flow/handoff_extract.tcl flow/common.tcl | $(HANDOFF_OUT) $(HANDOFF_WORK)
	$(HANDOFF_TOP_ENV) PNR_HOOKS= HANDOFF_VIEW_MAP="$(HANDOFF_VIEW_MAP)" SPEF_FILE=$@ \
	  $(OPENROAD) -threads $(HANDOFF_EXTRACT_THREADS) -no_splash -exit flow/handoff_extract.tcl \
	  > $(HANDOFF_WORK)/dmap_extract.log 2>&1 || (tail -20 $(HANDOFF_WORK)/dmap_extract.log; false)

$(HANDOFF_SLICE_SPEF): $(HANDOFF_SLICE_STAMP) flow/handoff_extract.tcl flow/common.tcl | $(HANDOFF_OUT) $(HANDOFF_WORK)
	LEVEL=dmap_slice PNR_DIR=$(HANDOFF_SLICE_PNR) PNR_HOOKS= HANDOFF_VIEW_MAP= SPEF_FILE=$@ \
	  $(OPENROAD) -threads $(HANDOFF_EXTRACT_THREADS) -no_splash -exit flow/handoff_extract.tcl \
	  > $(HANDOFF_WORK)/dmap_slice_extract.log 2>&1 || (tail -20 $(HANDOFF_WORK)/dmap_slice_extract.log; false)

# Constraints of each mode, with the files they source beside them
$(HANDOFF_OUT)/sdc/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@

# Sensor views
$(HANDOFF_OUT)/ondie_sensor%: views/ondie_sensor% | $(HANDOFF_OUT)
	cp $< $@

# Pin order from the routed top
$(HANDOFF_OUT)/dmap_pin_order.csv: $(HANDOFF_TOP_STAMP) flow/dmap/pin_order.py | $(HANDOFF_OUT)
	$(PYTHON) flow/dmap/pin_order.py --def $(HANDOFF_TOP_PNR)/7_finish.def --out $@

# Spare lists of both levels, from the databases that the hand-off packs
$(HANDOFF_OUT)/dmap_spares.csv: $(HANDOFF_TOP_STAMP) flow/spare_list.py | $(HANDOFF_OUT)
	$(PYTHON) flow/spare_list.py --level dmap --def $(HANDOFF_TOP_PNR)/7_finish.def --out $@

$(HANDOFF_OUT)/dmap_slice_spares.csv: $(HANDOFF_SLICE_STAMP) flow/spare_list.py | $(HANDOFF_OUT)
	$(PYTHON) flow/spare_list.py --level dmap_slice --def $(HANDOFF_SLICE_PNR)/7_finish.def --out $@

# The commit can change without any file, so the manifest is always written again
$(HANDOFF_OUT)/manifest.txt: $(HANDOFF_FILES) FORCE
	$(PYTHON) flow/handoff_manifest.py --dir $(HANDOFF_OUT) --out $@ --insertion $(HANDOFF_OUT)/clock_insertion.txt \
	  $(HANDOFF_FILES)

.PHONY: handoff pin-order handoff-compare
handoff: $(HANDOFF_OUT)/manifest.txt

# Port slacks of the read-back against the top's sign-off, by port class
HANDOFF_SIGNOFF_DIR ?= build/signoff/dmap
handoff-compare:
	$(PYTHON) flow/handoff_compare.py --readback $(HANDOFF_READBACK_DIR) --signoff $(HANDOFF_SIGNOFF_DIR) \
	  > $(HANDOFF_WORK)/compare.txt; status=$$?; cat $(HANDOFF_WORK)/compare.txt; test $$status = 0

pin-order: $(HANDOFF_OUT)/dmap_pin_order.csv
