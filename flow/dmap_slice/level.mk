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
