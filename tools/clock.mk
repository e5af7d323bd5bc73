# Clock arrival table of the routed top, run by laypnr; flow/check_clock_table.py judges it
#
# The table reads the SPEF of sign-off's extraction by default (flow/extract.mk).
# CLOCK_TABLE_SPEF=router reads the router's own, and none the estimate from placement,
# each into a folder of its own.

CLOCK_TABLE_SPEF ?= signoff
CLOCK_TABLE_STAGE ?= 7_finish
# A top on other slice views (a metal revision's) reads them through the map
CLOCK_TABLE_PNR ?= build/dmap/pnr
CLOCK_TABLE_VIEW_MAP ?= build/dmap/pnr/slice $(CLOCK_TABLE_PNR)/slice build/dmap_slice/views $(CLOCK_TABLE_SLICE_VIEWS)
CLOCK_TABLE_SLICE_VIEWS ?= build/dmap_slice/views
CLOCK_TABLE_DIR ?= $(CLOCK_TABLE_PNR)/clock_table_$(CLOCK_TABLE_SPEF)
CLOCK_TABLE_CORNERS := SS TT FF
CLOCK_TABLE_SPEF_FILE = $(if $(filter signoff,$(CLOCK_TABLE_SPEF)),$(SIGNOFF_SPEF_dmap),$(if $(filter router,$(CLOCK_TABLE_SPEF)),build/dmap/pnr/7_finish.spef))
CLOCK_TABLE_FILES = $(foreach corner,$(CLOCK_TABLE_CORNERS),$(CLOCK_TABLE_DIR)/$(corner).json)

$(CLOCK_TABLE_DIR):
	mkdir -p $@

$(CLOCK_TABLE_DIR)/%.json: $(CLOCK_TABLE_PNR)/$(CLOCK_TABLE_STAGE).odb $(CLOCK_TABLE_SPEF_FILE) flow/clock_table.tcl \
    flow/clock_sinks.tcl flow/port_registers.tcl flow/fanout.tcl | $(CLOCK_TABLE_DIR)
	LEVEL=dmap PNR_DIR=$(CLOCK_TABLE_PNR) PNR_SDC=constraints/dmap/func.sdc PNR_CORNER=$* TABLE_STAGE=$(CLOCK_TABLE_STAGE) TABLE_SPEF=$(CLOCK_TABLE_SPEF_FILE) \
	  TABLE_VIEW_MAP="$(CLOCK_TABLE_VIEW_MAP)" TABLE_FILE=$@ $(PNR_RUN) $(CLOCK_TABLE_DIR)/$*.log flow/clock_table.tcl > /dev/null

.PHONY: clock-table
clock-table: $(CLOCK_TABLE_FILES)
	@$(PYTHON) flow/check_clock_table.py $(CLOCK_TABLE_FILES) > $(CLOCK_TABLE_DIR)/clock_table.txt; \
	  status=$$?; cat $(CLOCK_TABLE_DIR)/clock_table.txt; exit $$status
