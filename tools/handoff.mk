# Hand-off views of the routed top and their read-back, run by laypnr; flow/handoff.mk packs them

# The router's abstract with every shape, which flow/dmap/abstract.py reads round the pins
$(HANDOFF_WORK)/dmap_router.lef: $(HANDOFF_TOP_STAMP) flow/handoff_abstract.tcl flow/common.tcl | $(HANDOFF_WORK)
	$(HANDOFF_TOP_ENV) ABSTRACT_FILE=$@ $(PNR_RUN) $(HANDOFF_WORK)/abstract.log flow/handoff_abstract.tcl > /dev/null

# One session per corner, because a session with several corners gives the fast view slow arcs
$(HANDOFF_OUT)/dmap_%.lib $(HANDOFF_WORK)/insertion_%.txt: $(HANDOFF_TOP_STAMP) $(HANDOFF_SLICE_STAMP) \
    $(HANDOFF_TOP_SPEF) $(wildcard constraints/dmap/*.sdc) flow/handoff_views.tcl flow/common.tcl flow/dmap/settings.tcl \
    | $(HANDOFF_OUT) $(HANDOFF_WORK)
	$(HANDOFF_TOP_ENV) PNR_CORNER=$* PNR_SDC=constraints/dmap/views.sdc HANDOFF_VIEW_MAP="$(HANDOFF_VIEW_MAP)" \
	  SPEF_FILE=$(HANDOFF_TOP_SPEF) VIEW_FILE=$(HANDOFF_OUT)/dmap_$*.lib INSERTION_FILE=$(HANDOFF_WORK)/insertion_$*.txt \
	  $(PNR_RUN) $(HANDOFF_WORK)/views_$*.log flow/handoff_views.tcl > /dev/null

# Read-back of the abstract and the timing model at SS, TT and FF
# Each corner runs in a session of its own and leaves its exit status, so that
# every corner reports before the target fails.
HANDOFF_READBACK_DIR ?= $(HANDOFF_WORK)/readback
HANDOFF_READBACK_LEF ?= $(HANDOFF_OUT)/dmap.lef
HANDOFF_READBACK_LIB_SS ?= $(HANDOFF_OUT)/dmap_SS.lib
HANDOFF_READBACK_LIB_TT ?= $(HANDOFF_OUT)/dmap_TT.lib
HANDOFF_READBACK_LIB_FF ?= $(HANDOFF_OUT)/dmap_FF.lib
HANDOFF_READBACK_NETLIST ?= $(HANDOFF_OUT)/dmap.v
HANDOFF_READBACK_INSERTION ?= $(HANDOFF_OUT)/clock_insertion.txt
HANDOFF_READBACK_CORNERS := SS TT FF
HANDOFF_READBACK_INPUTS = $(HANDOFF_READBACK_LEF) $(HANDOFF_READBACK_NETLIST) $(HANDOFF_READBACK_INSERTION) \
  $(foreach corner,$(HANDOFF_READBACK_CORNERS),$(HANDOFF_READBACK_LIB_$(corner)))

readback_session = READBACK_CORNER=$(1) READBACK_DIR=$(HANDOFF_READBACK_DIR)/$(1) READBACK_LEF=$(HANDOFF_READBACK_LEF) \
  READBACK_LIB=$(HANDOFF_READBACK_LIB_$(1)) READBACK_NETLIST=$(HANDOFF_READBACK_NETLIST) \
  READBACK_INSERTION=$(HANDOFF_READBACK_INSERTION) \
  $(PNR_RUN) $(HANDOFF_READBACK_DIR)/$(1).log flow/handoff_readback.tcl > $(HANDOFF_READBACK_DIR)/$(1).txt 2>&1; \
  echo $$? > $(HANDOFF_READBACK_DIR)/$(1).status; grep -h "^read-back\|^FAIL\|^Error" $(HANDOFF_READBACK_DIR)/$(1).txt || true;

.PHONY: handoff-readback handoff-readback-broken
handoff-readback: $(HANDOFF_READBACK_INPUTS) flow/handoff_readback.tcl
	@rm -rf $(HANDOFF_READBACK_DIR)
	@mkdir -p $(HANDOFF_READBACK_DIR)
	@$(foreach corner,$(HANDOFF_READBACK_CORNERS),$(call readback_session,$(corner)))
	@failed=0; for corner in $(HANDOFF_READBACK_CORNERS); do \
	  status=$$(cat $(HANDOFF_READBACK_DIR)/$$corner.status); \
	  if [ "$$status" != 0 ]; then echo "FAIL read-back at $$corner ended with status $$status"; failed=1; fi; \
	done; test $$failed = 0

# A pin dropped from the abstract and an arc from the timing model, each of which
# the read-back must fail on. The make below takes the hand-off files as they are.
HANDOFF_BROKEN_DIR ?= $(HANDOFF_WORK)/broken
handoff-readback-broken: $(HANDOFF_READBACK_INPUTS) flow/handoff_readback.tcl
	$(PYTHON) tests/check_handoff_broken.py --out $(HANDOFF_BROKEN_DIR) --lef $(HANDOFF_READBACK_LEF) \
	  --lib $(HANDOFF_READBACK_LIB_SS) -- $(MAKE) --no-print-directory \
	  $(foreach file,$(HANDOFF_READBACK_INPUTS),-o $(file)) handoff-readback
