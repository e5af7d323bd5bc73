# Spare cells of a routed level

SPARES_DIR = build/$(LEVEL)/spares
SPARES_DEF ?= $(PNR_DIR)/7_finish.def
SPARES_FLOORPLAN = $(PNR_DIR)/floorplan.json

.PHONY: check-spares check-spares-broken
check-spares: $(SPARES_DEF)
	$(PYTHON) $(FLOW_DIR)/check_spares.py --level $(LEVEL) --def $(SPARES_DEF) --floorplan $(SPARES_FLOORPLAN)

check-spares-broken: $(SPARES_DEF)
	$(PYTHON) tests/check_spares_broken.py --level $(LEVEL) --def $(SPARES_DEF) \
	  $(if $(filter dmap,$(LEVEL)),--floorplan $(SPARES_FLOORPLAN))
