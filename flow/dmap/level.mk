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
STAGE_INPUTS_5_cts += $(FLOW_DIR)/clock_sinks.tcl $(FLOW_DIR)/fanout.tcl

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
