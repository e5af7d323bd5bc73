# Slice only: the abstract that the top reads

# The supply pins become landing segments under the top's M7 straps, and their middles
# the feed points of the slice's own IR-drop run
VIEW_LEF_SCRIPT = $(PYTHON) $(FLOW_DIR)/dmap_slice/landings.py --lef $< --out $@ \
  --sources $(VIEWS_DIR)/power_sources.toml
$(VIEWS_DIR)/dmap_slice.lef: $(FLOW_DIR)/dmap_slice/landings.py $(FLOW_DIR)/dmap/layout.py \
  $(FLOW_DIR)/dmap/settings.tcl $(FLOW_DIR)/physical.py

.PHONY: check-landings
check-landings: $(VIEWS_DIR)/dmap_slice.lef
	$(PYTHON) $(FLOW_DIR)/dmap_slice/landings.py --sources $(VIEWS_DIR)/power_sources.toml \
	  --compare signoff/dmap_slice.common.toml

# The outline follows the top's die, spine and strip
$(PNR_DIR)/floorplan.tcl $(PNR_DIR)/floorplan.json: $(FLOW_DIR)/dmap/settings.tcl $(FLOW_DIR)/dmap/layout.py

# The hold stage between the ECO and the finish (flow/6_hold.tcl): the ECO's layout
# extracted as sign-off extracts it and timed plainly at FF and SS
PNR_STAGES := 1_floorplan 2_pins 3_pdn 4_place 5_cts 6_route 6_eco 6_hold 7_finish
PNR_FINISH_FROM = 6_hold
STAGE_INPUTS_6_hold = $(PNR_DIR)/6_eco.odb $(ECO_SIGNOFF_SPEF) $(FLOW_COMMON) $(FLOW_DIR)/6_hold.tcl
$(PNR_DIR)/6_hold.stamp: $(PNR_DIR)/6_eco.odb $(ECO_SIGNOFF_SPEF)
$(PNR_DIR)/7_finish.stamp: $(PNR_DIR)/6_hold.odb
$(PNR_DIR)/6_hold.def: $(PNR_DIR)/6_hold.odb ;
