# Four-state reset check of both levels in Poppy; include from the top Makefile or run with make -f tools/reset.mk

RESET_BUILD ?= build/reset_fourstate
RESET_THREADS ?= 3
RESET_RTL ?= rtl
RESET_SEEDS ?= 1 2 3
RESET_TB ?= tb
PYTHON ?= python3

RESET_LEVELS := dmap dmap_slice
RESET_INPUTS := idle unknown
RESET_TOP_dmap := dmap_reset_tb
RESET_TOP_dmap_slice := dmap_slice_reset_tb
RESET_PACKAGES_dmap := tb/sensor_stim_pkg.sv
RESET_MODELS_dmap := views/fakeram7_64x256.sv views/fakeregfile_128x64.sv views/ondie_sensor_model.sv tb/icg_cell_model.sv
RESET_MODELS_dmap_slice := views/fakeregfile_128x64.sv tb/icg_cell_model.sv

# RTL list of a level, moved under RESET_RTL when a copy is checked
reset_rtl_files = $(patsubst rtl/%,$(RESET_RTL)/%,$(shell $(PYTHON) -c \
  'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))'))

RESET_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: reset-fourstate reset-fourstate-broken reset-random reset-sim $(addprefix reset-fourstate-,$(RESET_LEVELS))

# Both levels run one after the other, and both run even when the first fails
reset-fourstate:
	@failed=0; for level in $(RESET_LEVELS); do \
	  $(RESET_MAKE) reset-fourstate-$$level || failed=1; \
	done; test $$failed = 0

# Idle inputs, then inputs that toggle through 0, 1 and X while each reset is low
$(addprefix reset-fourstate-,$(RESET_LEVELS)): reset-fourstate-%:
	@failed=0; for inputs in $(RESET_INPUTS); do \
	  $(RESET_MAKE) reset-sim RESET_LEVEL=$* RESET_RUN=$$inputs RESET_OPTIONS=+inputs=$$inputs || failed=1; \
	done; test $$failed = 0

# The level itself in two states, from all zeros, from all ones and from a
# random start once per seed. All ones puts every valid at the opposite of its
# reset value, so a valid that keeps its start value through the reset shows.
reset-random:
	@failed=0; for level in $(RESET_LEVELS); do for run in zeros ones $(addprefix random,$(RESET_SEEDS)); do \
	  case $$run in zeros) start=0 ;; ones) start=1 ;; *) start=random:$${run#random} ;; esac; \
	  $(RESET_MAKE) reset-sim RESET_LEVEL=$$level RESET_RUN=$$run \
	    RESET_OPTIONS="+inputs=unknown --two-state=$$start --two-state-module $$level" || failed=1; \
	done; done; test $$failed = 0

# One simulation. No --x-initial or -initreg, so every register and memory
# outside a --two-state part starts unknown.
reset-sim:
	@mkdir -p $(RESET_BUILD)/$(RESET_LEVEL)
	@files="$(call reset_rtl_files,$(RESET_LEVEL))"; \
	test -n "$$files" || { echo "$(RESET_LEVEL): no RTL list from designs/$(RESET_LEVEL).json"; exit 1; }; \
	log=$(RESET_BUILD)/$(RESET_LEVEL)/$(RESET_RUN).log; \
	start=$$(date +%s.%N); status=0; \
	poppy sim --threads $(RESET_THREADS) --build-threads $(RESET_THREADS) --cache $(RESET_BUILD)/$(RESET_LEVEL)/cache \
	  --timescale 1ns/1ps --top $(RESET_TOP_$(RESET_LEVEL)) $(RESET_PACKAGES_$(RESET_LEVEL)) $$files \
	  $(RESET_MODELS_$(RESET_LEVEL)) $(RESET_TB)/$(RESET_TOP_$(RESET_LEVEL)).sv $(RESET_OPTIONS) > $$log 2>&1 || status=$$?; \
	end=$$(date +%s.%N); \
	verdict=$$(grep -x 'RESET PASS\|RESET FAIL' $$log | tail -1); \
	printf '%-11s %-9s %6.1f s  exit %s  %s\n' $(RESET_LEVEL) $(RESET_RUN) $$(echo "$$end - $$start" | bc) $$status \
	  "$${verdict:-no verdict}"; \
	if [ $$status = 0 ] && [ "$$verdict" = "RESET PASS" ]; then exit 0; fi; \
	grep -v '^$$' $$log | tail -20; exit 1

reset-fourstate-broken:
	$(PYTHON) tests/check_reset_broken.py --build $(RESET_BUILD)
