# Sessions of the slice's metal revision, run by laypnr; flow/revision.mk holds the engine-free rules

REVISION_HOOKS := tools/revision_hooks.tcl
REVISION_RUN = LEVEL=$(REVISION_BASE) PNR_DIR=$(BASE_PNR) PNR_HOOKS=$(REVISION_HOOKS) \
  REVISION_SETTINGS=$(REVISION_SETTINGS) $(PNR) -threads $(PNR_THREADS) -no_splash -exit

# Hold at FF in each mode on the base, which the change selects from
$(REVISION_TIMING)/select_%.tsv: $(BASE_PNR)/7_finish.odb $(BASE_SPEF) constraints/$(REVISION_BASE)/%.sdc \
    flow/revision_timing.tcl $(REVISION_HOOKS) | $(REVISION_TIMING)
	PNR_CORNER=FF TIMING_DB=$< TIMING_SPEF=$(BASE_SPEF) TIMING_SDC=constraints/$(REVISION_BASE)/$*.sdc \
	  TIMING_OUT=$@ TIMING_LIST_BELOW=15 $(REVISION_RUN) -log $(@:.tsv=.log) flow/revision_timing.tcl > /dev/null

# The change on the base's routed database
$(REVISION_PATCH) &: $(BASE_PNR)/7_finish.odb $(BASE_SPEF) $(foreach mode,$(REVISION_MODES),$(REVISION_TIMING)/select_$(mode).tsv) \
    flow/$(REVISION)/revision.tcl flow/revision.tcl $(REVISION_SETTINGS) $(REVISION_HOOKS) \
    $(wildcard constraints/$(REVISION_BASE)/*.sdc) | $(REVISION_PNR)
	REVISION_START=$< REVISION_SPEF=$(BASE_SPEF) \
	  REVISION_TABLES="$(foreach mode,$(REVISION_MODES),$(REVISION_TIMING)/select_$(mode).tsv)" REVISION_DIR=$(REVISION_PNR) \
	  $(REVISION_RUN) -log $(REVISION_PNR)/8_patch.log flow/$(REVISION)/revision.tcl > /dev/null

# Scratch route of the changed nets
$(REVISION_ROUTE)/routed.def: $(REVISION_ROUTE)/held.def flow/revision_route.tcl $(REVISION_SETTINGS)
	ROUTE_DEF=$< ROUTE_OUT=$@ ROUTE_DRC=$(REVISION_ROUTE)/route_drc.rpt \
	  $(REVISION_RUN) -log $(REVISION_ROUTE)/route.log flow/revision_route.tcl > /dev/null

# The spliced layout read back, checked and written
$(REVISION_FINISH) &: $(REVISION_ROUTE)/spliced.def $(REVISION_PNR)/changed_nets.txt flow/revision_finish.tcl \
    $(REVISION_SETTINGS) $(REVISION_HOOKS)
	FINISH_DEF=$< REVISION_CHANGED=$(REVISION_PNR)/changed_nets.txt REVISION_DIR=$(REVISION_PNR) \
	  $(REVISION_RUN) -log $(REVISION_PNR)/8_revision.log flow/revision_finish.tcl > /dev/null

# Hold and setup of both layouts in each mode at FF and SS, and through the changed paths
define revision_timing_rule
$$(REVISION_TIMING)/$(1)_%_FF.tsv $$(REVISION_TIMING)/$(1)_%_SS.tsv &: $(2) $(3) constraints/$$(REVISION_BASE)/%.sdc \
    $$(REVISION_PNR)/through_pins.txt flow/revision_timing.tcl $$(REVISION_HOOKS) | $$(REVISION_TIMING)
	for corner in FF SS; do \
	  PNR_CORNER=$$$$corner TIMING_DB=$(2) TIMING_SPEF=$(3) TIMING_SDC=constraints/$$(REVISION_BASE)/$$*.sdc \
	    TIMING_OUT=$$(REVISION_TIMING)/$(1)_$$*_$$$$corner.tsv TIMING_LIST_BELOW=15 \
	    TIMING_PINS=$$(REVISION_PNR)/through_pins.txt \
	    $$(REVISION_RUN) -log $$(REVISION_TIMING)/$(1)_$$*_$$$$corner.log flow/revision_timing.tcl > /dev/null || exit 1; \
	done
endef
$(eval $(call revision_timing_rule,base,$(BASE_PNR)/7_finish.odb,$(BASE_SPEF)))
$(eval $(call revision_timing_rule,revision,$(REVISION_PNR)/8_revision.odb,$(REVISION_SPEF)))

# Timing views, one session a corner, as the base's
$(REVISION_VIEWS)/$(REVISION_BASE)_%.lib: $(REVISION_STAGE)/7_finish.odb constraints/$(REVISION_BASE)/views.sdc \
    $(FLOW_DIR)/views.tcl | $(REVISION_VIEWS)
	LEVEL=$(REVISION_BASE) PNR_DIR=$(REVISION_STAGE) PNR_CORNER=$* PNR_SDC=constraints/$(REVISION_BASE)/views.sdc \
	  VIEW_FILE=$@ $(PNR) -threads $(PNR_THREADS) -no_splash -exit -log $(REVISION_VIEWS)/$*.log $(FLOW_DIR)/views.tcl
