# Layout stages run by laypnr; flow/flow.mk holds the engine-free rules

PNR ?= laypnr
PNR_THREADS ?= 8
PNR_HOOKS ?= tools/pnr_hooks.tcl
export PNR_HOOKS

$(PNR_DIR)/%.odb: $(PNR_DIR)/%.stamp
	$(PNR) -threads $(PNR_THREADS) -no_splash -exit -log $(PNR_DIR)/$*.log $(FLOW_DIR)/$*.tcl

# One session per corner, because a session with several corners gives the fast view slow arcs
$(VIEWS_DIR)/$(LEVEL)_%.lib: $(PNR_DIR)/7_finish.odb constraints/$(LEVEL)/views.sdc $(FLOW_DIR)/views.tcl | $(VIEWS_DIR)
	PNR_CORNER=$* PNR_SDC=constraints/$(LEVEL)/views.sdc VIEW_FILE=$@ \
	  $(PNR) -threads $(PNR_THREADS) -no_splash -exit -log $(VIEWS_DIR)/$*.log $(FLOW_DIR)/views.tcl

PNR_RUN = $(PNR) -threads $(PNR_THREADS) -no_splash -exit -log
