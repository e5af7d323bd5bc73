# Layout stages run by laypnr; flow/flow.mk holds the engine-free rules

PNR ?= laypnr
PNR_THREADS ?= 4
PNR_HOOKS ?= tools/pnr_hooks.tcl
export PNR_HOOKS

$(PNR_DIR)/%.odb: $(PNR_DIR)/%.stamp
	$(PNR) -threads $(PNR_THREADS) -no_splash -exit -log $(PNR_DIR)/$*.log $(FLOW_DIR)/$*.tcl
