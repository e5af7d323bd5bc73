# Spare cells of a routed level: their check, their list and their cost

SPARES_DIR = build/$(LEVEL)/spares
SPARES_DEF ?= $(PNR_DIR)/7_finish.def
SPARES_FLOORPLAN = $(PNR_DIR)/floorplan.json

.PHONY: check-spares check-spares-broken spare-list spare-report
check-spares: $(SPARES_DEF)
	$(PYTHON) $(FLOW_DIR)/check_spares.py --level $(LEVEL) --def $(SPARES_DEF) --floorplan $(SPARES_FLOORPLAN) \
	  $(SPARES_FLAGS)

check-spares-broken: $(SPARES_DEF)
	$(PYTHON) tests/check_spares_broken.py --level $(LEVEL) --def $(SPARES_DEF) \
	  $(if $(filter dmap,$(LEVEL)),--floorplan $(SPARES_FLOORPLAN))

spare-list: $(SPARES_DEF)
	$(PYTHON) $(FLOW_DIR)/spare_list.py --level $(LEVEL) --def $(SPARES_DEF) --out $(SPARES_DIR)/$(LEVEL)_spares.csv

spare-report: $(SPARES_DEF)
	$(PYTHON) $(FLOW_DIR)/spare_report.py --level $(LEVEL) --def $(SPARES_DEF) --out $(SPARES_DIR)/report.txt
