# Top only: the slice views that the top's stages read

SLICE_VIEWS_DIR = build/dmap_slice/views
SLICE_PNR_DIR = build/dmap_slice/pnr
TOP_SLICE_DIR = $(PNR_DIR)/slice

# The slice's own abstract and Liberty once they exist, else an outline made from the
# slice's floorplan and pin table, whose one timing view then serves both corners
$(TOP_SLICE_DIR)/dmap_slice.lef $(TOP_SLICE_DIR)/dmap_slice_SS.lib $(TOP_SLICE_DIR)/dmap_slice_FF.lib &: \
    $(wildcard $(SLICE_VIEWS_DIR)/dmap_slice.lef $(SLICE_VIEWS_DIR)/dmap_slice_SS.lib $(SLICE_VIEWS_DIR)/dmap_slice_FF.lib \
      $(SLICE_PNR_DIR)/floorplan.json $(SLICE_PNR_DIR)/pins.csv) $(FLOW_DIR)/dmap/slice_outline.py
	mkdir -p $(TOP_SLICE_DIR)
	if [ -f $(SLICE_VIEWS_DIR)/dmap_slice.lef ] && [ -f $(SLICE_VIEWS_DIR)/dmap_slice_SS.lib ] \
	    && [ -f $(SLICE_VIEWS_DIR)/dmap_slice_FF.lib ]; then \
	  cp $(SLICE_VIEWS_DIR)/dmap_slice.lef $(SLICE_VIEWS_DIR)/dmap_slice_SS.lib $(SLICE_VIEWS_DIR)/dmap_slice_FF.lib \
	    $(TOP_SLICE_DIR)/; \
	else \
	  $(PYTHON) $(FLOW_DIR)/dmap/slice_outline.py --floorplan $(SLICE_PNR_DIR)/floorplan.json \
	    --pins $(SLICE_PNR_DIR)/pins.csv --netlist build/dmap_slice/synth/dmap_slice.v \
	    --lef $(TOP_SLICE_DIR)/dmap_slice.lef --lib $(TOP_SLICE_DIR)/dmap_slice_SS.lib; \
	  cp $(TOP_SLICE_DIR)/dmap_slice_SS.lib $(TOP_SLICE_DIR)/dmap_slice_FF.lib; \
	fi

$(PNR_DIR)/floorplan.tcl: $(TOP_SLICE_DIR)/dmap_slice.lef
$(PNR_DIR)/7_finish.gds: $(SLICE_PNR_DIR)/7_finish.gds
STAGE_INPUTS_1_floorplan += $(TOP_SLICE_DIR)/dmap_slice.lef $(TOP_SLICE_DIR)/dmap_slice_SS.lib \
  $(TOP_SLICE_DIR)/dmap_slice_FF.lib
STAGE_INPUTS_4_place += $(FLOW_DIR)/fanout.tcl
STAGE_INPUTS_5_cts += $(FLOW_DIR)/clock_sinks.tcl $(FLOW_DIR)/port_registers.tcl $(FLOW_DIR)/fanout.tcl

.PHONY: check-floorplan-top check-floorplan-top-routed check-floorplan-top-broken congestion-top picture-top picture-top-routed
check-floorplan-top: $(PNR_DIR)/4_place.def
	$(PYTHON) $(FLOW_DIR)/check_floorplan_top.py --def $(PNR_DIR)/4_place.def --floorplan $(PNR_DIR)/floorplan.json

# The same rules on the routed top, where wires over the sensor keep-out show
check-floorplan-top-routed: $(PNR_DIR)/7_finish.def
	$(PYTHON) $(FLOW_DIR)/check_floorplan_top.py --def $(PNR_DIR)/7_finish.def --floorplan $(PNR_DIR)/floorplan.json

picture-top: $(PNR_DIR)/4_place.def
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(PNR_DIR)/4_place.def IMAGE_FILE=$(PNR_DIR)/4_place.png \
	  openroad -no_splash -exit $(FLOW_DIR)/dmap/picture.tcl

picture-top-routed: $(PNR_DIR)/7_finish.def
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(PNR_DIR)/7_finish.def IMAGE_FILE=$(PNR_DIR)/7_finish.png \
	  PICTURE_HIDDEN="M1 M8 M9 V1 V7 V8" openroad -no_splash -exit $(FLOW_DIR)/dmap/picture.tcl

congestion-top: $(PNR_DIR)/4_place.odb
	$(PNR_RUN) $(PNR_DIR)/congestion.log $(FLOW_DIR)/dmap/congestion.tcl
	$(PYTHON) $(FLOW_DIR)/dmap/cuts.py --guides $(PNR_DIR)/4_place.guide --floorplan $(PNR_DIR)/floorplan.json \
	  | tee $(PNR_DIR)/4_place_cuts.rpt

check-floorplan-top-broken: $(PNR_DIR)/4_place.def
	$(PYTHON) tests/check_floorplan_top_broken.py --def $(PNR_DIR)/4_place.def --floorplan $(PNR_DIR)/floorplan.json

# The clock and balance stages between the ECO and the finish (flow/6_clock.tcl,
# flow/6_balance.tcl): the ECO's layout extracted as sign-off extracts it, and the
# registers that sign-off's session of each corner counts the port budgets from,
# found on the ECO's layout for the clock stage and on the clock stage's for the
# balance. Both stages change masters only, so the ECO's extraction serves both,
# and the slew stage after them (flow/6_slew.tcl) too.
PNR_STAGES := 1_floorplan 2_pins 3_pdn 4_place 5_cts 6_route 6_eco 6_clock 6_balance 6_slew 7_finish
PNR_FINISH_FROM = 6_slew
BALANCE_SPEF = $(ECO_SIGNOFF_SPEF)
ECO_REFERENCES = $(PNR_DIR)/6_eco_reference_SS.tcl $(PNR_DIR)/6_eco_reference_FF.tcl
CLOCK_REFERENCES = $(PNR_DIR)/6_clock_reference_SS.tcl $(PNR_DIR)/6_clock_reference_FF.tcl
STAGE_INPUTS_6_clock = $(PNR_DIR)/6_eco.odb $(BALANCE_SPEF) $(ECO_REFERENCES) $(FLOW_COMMON) $(FLOW_DIR)/6_clock.tcl \
  $(FLOW_DIR)/clock_sinks.tcl $(FLOW_DIR)/port_registers.tcl
STAGE_INPUTS_6_balance = $(PNR_DIR)/6_clock.odb $(BALANCE_SPEF) $(CLOCK_REFERENCES) $(FLOW_COMMON) \
  $(FLOW_DIR)/6_balance.tcl
$(PNR_DIR)/6_clock.stamp: $(PNR_DIR)/6_eco.odb $(BALANCE_SPEF) $(ECO_REFERENCES)
$(PNR_DIR)/6_balance.stamp: $(PNR_DIR)/6_clock.odb $(BALANCE_SPEF) $(CLOCK_REFERENCES)
STAGE_INPUTS_6_slew = $(PNR_DIR)/6_balance.odb $(BALANCE_SPEF) $(FLOW_COMMON) $(FLOW_DIR)/6_slew.tcl
$(PNR_DIR)/6_slew.stamp: $(PNR_DIR)/6_balance.odb $(BALANCE_SPEF)
$(PNR_DIR)/7_finish.stamp: $(PNR_DIR)/6_slew.odb
$(PNR_DIR)/6_clock.def: $(PNR_DIR)/6_clock.odb ;
$(PNR_DIR)/6_balance.def: $(PNR_DIR)/6_balance.odb ;
$(PNR_DIR)/6_slew.def: $(PNR_DIR)/6_slew.odb ;

# The register at the mean arrival of one corner, on the layout of one stage
define port_reference_rule
$$(PNR_DIR)/$(1)_reference_$(2).tcl: $$(PNR_DIR)/$(1).def $$(BALANCE_SPEF) $$(PNR_SDC) $$(FLOW_DIR)/port_reference.tcl \
    $$(FLOW_DIR)/common.tcl
	PNR_HOOKS= HANDOFF_VIEW_MAP= PNR_CORNER=$(2) REFERENCE_DEF=$$< REFERENCE_SPEF=$$(BALANCE_SPEF) REFERENCE_FILE=$$@ \
	  $$(OPENROAD) -threads $$(EXTRACT_THREADS) -no_splash -exit $$(FLOW_DIR)/port_reference.tcl \
	  > $$(@:.tcl=.log) 2>&1 || (tail -20 $$(@:.tcl=.log); false)
endef
$(foreach stage,6_eco 6_clock,$(foreach corner,SS FF,$(eval $(call port_reference_rule,$(stage),$(corner)))))
