# Flat timing sessions, one per mode and corner
# flat.mk runs this file in a make of its own, with the sessions and their
# settings on the command line, once the inputs are up to date. It only
# compares dates, so a session runs again when an input is newer than its
# summary. The main makefile includes it too, and gets nothing from it there.

ifdef FLAT_SESSIONS

FLAT_SESSION_INPUTS := $(wildcard $(FLAT_NETLISTS) $(FLAT_TOP_SPEF) $(FLAT_BLOCK_SPEF) $(FLAT_SDC_DIR)/*.sdc \
  $(FLAT_SEQ_DIR)/*.lib) flow/flat_timing.tcl flow/flat_reference.tcl

# A session that stops leaves its exit status and no summary, which the check
# fails, so make goes on to the others.
flat_session = rm -f $(FLAT_DIR)/$(1)_$(2).json $(FLAT_DIR)/$(1)_$(2).rpt; \
  FLAT_TOP=$(FLAT_TOP) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_CHECK=$(3) FLAT_SDC=$(FLAT_SDC_DIR)/$(1).sdc \
  FLAT_NETLISTS="$(FLAT_NETLISTS)" FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_BLOCK=$(FLAT_BLOCK) FLAT_BLOCK_SPEF=$(FLAT_BLOCK_SPEF) \
  FLAT_SEQ_DIR=$(FLAT_SEQ_DIR) FLAT_MACRO_LIBS="$(FLAT_MACRO_LIBS_$(2))" FLAT_SENSOR=$(FLAT_SENSOR) \
  FLAT_OUT=$(FLAT_DIR)/$(1)_$(2) \
  FLAT_REFERENCE_SHIFT=$(FLAT_REFERENCE_SHIFT) \
  $(FLAT_TIMER) flow/flat_timing.tcl > $(FLAT_DIR)/$(1)_$(2).log 2>&1; \
  echo $$? > $(FLAT_DIR)/$(1)_$(2).status

$(FLAT_DIR)/%_SS.json: $(FLAT_SESSION_INPUTS)
	@echo "flat timing: $* setup at SS"
	@$(call flat_session,$*,SS,setup)

$(FLAT_DIR)/%_FF.json: $(FLAT_SESSION_INPUTS)
	@echo "flat timing: $* hold at FF"
	@$(call flat_session,$*,FF,hold)

.PHONY: flat-sessions
flat-sessions: $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session).json)

endif
