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
HANDOFF_TOP_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/dmap_$(corner).spef)
HANDOFF_SLICE_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/dmap_slice_$(corner).spef)
HANDOFF_FILES := $(HANDOFF_OUT)/dmap.gds $(HANDOFF_OUT)/dmap.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/dmap_$(corner).lib) $(HANDOFF_OUT)/clock_insertion.txt \
  $(HANDOFF_OUT)/dmap.v $(HANDOFF_OUT)/dmap_slice.v $(HANDOFF_TOP_SPEF) $(HANDOFF_SLICE_SPEF) \
  $(HANDOFF_SDC) $(HANDOFF_SENSOR) $(HANDOFF_OUT)/dmap_pin_order.csv

$(HANDOFF_OUT) $(HANDOFF_WORK):
	mkdir -p $@

# Results of each level
# The hand-off packs the routed databases as they are and never rebuilds a level,
# so a stamp with the checksums of a level's results stands for them in the rules.
HANDOFF_TOP_RESULTS = $(addprefix $(HANDOFF_TOP_PNR)/,7_finish.odb 7_finish.def 7_finish.v 7_finish.gds floorplan.json \
  slice/dmap_slice.lef slice/dmap_slice_SS.lib slice/dmap_slice_FF.lib)
HANDOFF_SLICE_RESULTS = $(HANDOFF_SLICE_PNR)/7_finish.odb $(HANDOFF_SLICE_PNR)/7_finish.v \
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

# SPEF of each level at each corner, from one extraction
$(HANDOFF_TOP_SPEF): $(HANDOFF_WORK)/dmap.spef | $(HANDOFF_OUT)
	cp $< $@

$(HANDOFF_SLICE_SPEF): $(HANDOFF_WORK)/dmap_slice.spef | $(HANDOFF_OUT)
	cp $< $@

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

# The commit can change without any file, so the manifest is always written again
$(HANDOFF_OUT)/manifest.txt: $(HANDOFF_FILES) FORCE
	$(PYTHON) flow/handoff_manifest.py --dir $(HANDOFF_OUT) --out $@ --insertion $(HANDOFF_OUT)/clock_insertion.txt \
	  $(HANDOFF_FILES)

.PHONY: handoff pin-order
handoff: $(HANDOFF_OUT)/manifest.txt

pin-order: $(HANDOFF_OUT)/dmap_pin_order.csv
