# Flat timing across both levels, run by OpenSTA, and laypnr's own SPEF of each level

STA ?= sta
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
# clocks of corners that share one. Every session times on one thread and
# FLAT_THREADS of them run at a time, because a session on four threads took
# little less time than on one. They run in a make of their own
# (flat_sessions.mk), which has no rule for the netlists and SPEF files and so
# never remakes the layout behind them.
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
FLAT_TIMER = $(STA) -no_init -no_splash -exit -threads 1

# The kit's sequential libraries with open clock gates (flow/flat_liberty.py)
FLAT_SEQ_DIR := build/flat_liberty
FLAT_SEQ_LIBS := $(foreach corner,SS FF,$(foreach flavor,RVT LVT SLVT,\
  $(FLAT_SEQ_DIR)/asap7sc7p5t_SEQ_$(flavor)_$(corner)_nldm_220123.lib))

$(FLAT_SEQ_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib flow/flat_liberty.py
	$(PYTHON) flow/flat_liberty.py $< $@

# Warnings that the sessions give on purpose
# The kit's SIMPLE libraries carry timing groups on output pins, which OpenSTA
# skips (STA-1212). clk and ring_clk have no common period (STA-1010), and every
# path between them is held by the crossings' set_max_delay instead.
FLAT_ALLOWED := --allow-message STA-1212 --allow-message STA-1010

# A level without its routed database gets no SPEF rule here, and the sessions
# run without the missing files so that the check can name them and fail.
FLAT_SPEF_RULES = $(foreach level,$(FLAT_LEVELS),$(if $(wildcard build/$(level)/pnr/7_finish.odb),$(SPEF_$(level))))
FLAT_INPUTS = $(FLAT_SPEF_RULES) $(wildcard $(FLAT_NETLISTS) $(FLAT_SPEFS) $(FLAT_SDC_DIR)/*.sdc) $(FLAT_SEQ_LIBS) \
  flow/flat_timing.tcl flow/flat_reference.tcl

$(FLAT_DIR):
	mkdir -p $@

.PHONY: flat-timing flat-timing-broken
flat-timing: $(FLAT_INPUTS) | $(FLAT_DIR)
	@$(MAKE) --no-print-directory -f tools/flat_sessions.mk -j $(FLAT_THREADS) flat-sessions \
	  FLAT_SESSIONS='$(foreach mode,$(FLAT_MODES),$(mode)_SS $(mode)_FF)' FLAT_DIR=$(FLAT_DIR) FLAT_TOP=$(FLAT_TOP) \
	  FLAT_SDC_DIR=$(FLAT_SDC_DIR) FLAT_NETLISTS='$(FLAT_NETLISTS)' FLAT_TOP_SPEF=$(SPEF_$(FLAT_TOP)) \
	  FLAT_BLOCK=$(FLAT_BLOCK) FLAT_BLOCK_SPEF=$(if $(FLAT_BLOCK),$(SPEF_$(FLAT_BLOCK))) \
	  FLAT_SEQ_DIR=$(FLAT_SEQ_DIR) FLAT_MACRO_LIBS_SS='$(FLAT_MACRO_LIBS_SS)' FLAT_MACRO_LIBS_FF='$(FLAT_MACRO_LIBS_FF)' \
	  FLAT_SENSOR=$(FLAT_SENSOR_$(FLAT_TOP)) FLAT_REFERENCE_SHIFT=$(FLAT_REFERENCE_SHIFT) FLAT_TIMER='$(FLAT_TIMER)'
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
	  $(if $(FLAT_SENSOR_$(FLAT_TOP)),--sensor $(FLAT_SENSOR_$(FLAT_TOP))) --threads $(FLAT_THREADS) \
	  -- $(MAKE) --no-print-directory $(foreach file,$(FLAT_NETLISTS) $(FLAT_SPEFS),-o $(file)) flat-timing FLAT_MODES=func
