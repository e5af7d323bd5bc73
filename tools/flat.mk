# Flat timing across both levels, run by laypnr, and laypnr's own SPEF of each level

FLAT_THREADS ?= 4
ROUTED_NETLIST_dmap ?= build/dmap/pnr/7_finish.v
ROUTED_NETLIST_dmap_slice ?= build/dmap_slice/pnr/7_finish.v

# Extraction that flat timing reads
# signoff is OpenROAD's, as sign-off extracts (flow/extract.mk), and router is laypnr's own.
FLAT_EXTRACTION ?= signoff
ifeq ($(filter signoff router,$(FLAT_EXTRACTION)),)
$(error FLAT_EXTRACTION is signoff or router, not '$(FLAT_EXTRACTION)')
endif
ROUTER_SPEF_dmap := build/dmap/pnr/7_finish.spef
ROUTER_SPEF_dmap_slice := build/dmap_slice/pnr/7_finish.spef
extracted_spef = $(if $(filter router,$(FLAT_EXTRACTION)),$(ROUTER_SPEF_$(1)),$(SIGNOFF_SPEF_$(1)))
SPEF_dmap ?= $(call extracted_spef,dmap)
SPEF_dmap_slice ?= $(call extracted_spef,dmap_slice)

# laypnr's SPEF of one routed level
define spef_rule
$$(ROUTER_SPEF_$(1)): build/$(1)/pnr/7_finish.odb flow/spef.tcl flow/common.tcl
	mkdir -p $$(@D)
	LEVEL=$(1) PNR_DIR=build/$(1)/pnr SPEF_FILE=$$@ \
	  $$(PNR) -threads $$(FLAT_THREADS) -no_splash -exit -log $$(@:.spef=_spef.log) flow/spef.tcl > /dev/null
endef
$(eval $(call spef_rule,dmap))
$(eval $(call spef_rule,dmap_slice))

.PHONY: spef
spef: $(SPEF_$(LEVEL))

# Flat timing
# Each mode and corner gets a session of its own, because the timer mixes the
# clocks of corners that share one. A session that stops leaves its exit
# status and no summary, which the check fails, so make goes on to the others.
FLAT_TOP ?= dmap
FLAT_BLOCK_dmap := dmap_slice
FLAT_SENSOR_dmap := u_sensor
FLAT_MODES ?= func shift capture
# The port budgets count from the register that the top's sign-off takes
# (flow/flat_reference.tcl), or with a shift of n from the one n places further
# down its ranking, to show how far the figures move with the reference.
FLAT_REFERENCE_SHIFT ?= 0
# Each extraction and each shifted reference keeps its own folder, because make judges the sessions by date alone
FLAT_DIR ?= build/$(FLAT_TOP)/pnr/flat_timing$(if $(filter router,$(FLAT_EXTRACTION)),_router)$(if \
  $(filter-out 0,$(FLAT_REFERENCE_SHIFT)),_shift$(FLAT_REFERENCE_SHIFT))
FLAT_SDC_DIR ?= constraints/$(FLAT_TOP)
FLAT_BLOCK = $(FLAT_BLOCK_$(FLAT_TOP))
FLAT_LEVELS = $(FLAT_BLOCK) $(FLAT_TOP)
FLAT_NETLISTS = $(foreach level,$(FLAT_LEVELS),$(ROUTED_NETLIST_$(level)))
FLAT_SPEFS = $(foreach level,$(FLAT_LEVELS),$(SPEF_$(level)))
MACRO_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
FLAT_MACRO_LIBS_SS = $(MACRO_LIB_DIR)/fakeregfile_128x64.lib $(MACRO_LIB_DIR)/fakeram7_64x256.lib views/ondie_sensor_ss.lib
FLAT_MACRO_LIBS_FF = $(MACRO_LIB_DIR)/fakeregfile_128x64.lib $(MACRO_LIB_DIR)/fakeram7_64x256.lib views/ondie_sensor_ff.lib

# The sessions link from Liberty alone on purpose, because they only time (LPN-0068)
FLAT_ALLOWED := --allow-message LPN-0068

flat_session = rm -f $(FLAT_DIR)/$(1)_$(2).json $(FLAT_DIR)/$(1)_$(2).rpt; \
  FLAT_TOP=$(FLAT_TOP) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_CHECK=$(3) FLAT_SDC=$(FLAT_SDC_DIR)/$(1).sdc \
  FLAT_NETLISTS="$(FLAT_NETLISTS)" FLAT_TOP_SPEF=$(SPEF_$(FLAT_TOP)) \
  FLAT_BLOCK=$(FLAT_BLOCK) FLAT_BLOCK_SPEF=$(if $(FLAT_BLOCK),$(SPEF_$(FLAT_BLOCK))) \
  FLAT_MACRO_LIBS="$(FLAT_MACRO_LIBS_$(2))" FLAT_SENSOR=$(FLAT_SENSOR_$(FLAT_TOP)) FLAT_OUT=$(FLAT_DIR)/$(1)_$(2) \
  FLAT_REFERENCE_SHIFT=$(FLAT_REFERENCE_SHIFT) \
  $(PNR) -threads $(FLAT_THREADS) -no_splash -exit -log $(FLAT_DIR)/$(1)_$(2).log flow/flat_timing.tcl > /dev/null; \
  echo $$? > $(FLAT_DIR)/$(1)_$(2).status

# A level without its routed database gets no SPEF rule here, and the sessions
# run without the missing files so that the check can name them and fail.
FLAT_SPEF_RULES = $(foreach level,$(FLAT_LEVELS),$(if $(wildcard build/$(level)/pnr/7_finish.odb),$(SPEF_$(level))))
FLAT_INPUTS = $(FLAT_SPEF_RULES) $(wildcard $(FLAT_NETLISTS) $(FLAT_SPEFS) $(FLAT_SDC_DIR)/*.sdc) flow/flat_timing.tcl flow/flat_reference.tcl

$(FLAT_DIR):
	mkdir -p $@

$(FLAT_DIR)/%_SS.json: $(FLAT_INPUTS) | $(FLAT_DIR)
	@echo "flat timing: $* setup at SS"
	@$(call flat_session,$*,SS,setup)

$(FLAT_DIR)/%_FF.json: $(FLAT_INPUTS) | $(FLAT_DIR)
	@echo "flat timing: $* hold at FF"
	@$(call flat_session,$*,FF,hold)

.PHONY: flat-timing flat-timing-broken
flat-timing: $(foreach mode,$(FLAT_MODES),$(FLAT_DIR)/$(mode)_SS.json $(FLAT_DIR)/$(mode)_FF.json)
	@$(PYTHON) flow/flat_timing.py --top $(FLAT_TOP) --dir $(FLAT_DIR) --modes $(FLAT_MODES) $(FLAT_ALLOWED) \
	  $(if $(FLAT_SENSOR_$(FLAT_TOP)),--sensor $(FLAT_SENSOR_$(FLAT_TOP))) > $(FLAT_DIR)/flat_timing.txt; \
	  status=$$?; cat $(FLAT_DIR)/flat_timing.txt; test $$status = 0

# Broken copies of the inputs, in func mode
# The check runs in a make of its own, which takes the netlists and SPEF files
# as they are and never remakes them.
FLAT_BROKEN_DIR ?= $(FLAT_DIR)/broken
flat-timing-broken: $(FLAT_INPUTS)
	$(PYTHON) tests/check_flat_timing_broken.py --out $(FLAT_BROKEN_DIR) --sdc $(FLAT_SDC_DIR)/func.sdc \
	  --spef-variable SPEF_$(or $(FLAT_BLOCK),$(FLAT_TOP)) --spef $(SPEF_$(or $(FLAT_BLOCK),$(FLAT_TOP))) \
	  $(if $(FLAT_SENSOR_$(FLAT_TOP)),--sensor $(FLAT_SENSOR_$(FLAT_TOP))) \
	  -- $(MAKE) --no-print-directory $(foreach file,$(FLAT_NETLISTS) $(FLAT_SPEFS),-o $(file)) flat-timing FLAT_MODES=func
