# Four-state reset check of both levels in Poppy; include from the top Makefile or run with make -f tools/reset.mk

RESET_BUILD ?= build/reset_fourstate
RESET_THREADS ?= 4
RESET_RTL ?= rtl
PYTHON ?= python3

RESET_LEVELS := dmap dmap_slice
RESET_TOP_dmap := dmap_reset_tb
RESET_TOP_dmap_slice := dmap_slice_reset_tb
RESET_PACKAGES_dmap := tb/sensor_stim_pkg.sv
RESET_MODELS_dmap := views/fakeram7_64x256.sv views/fakeregfile_128x64.sv views/ondie_sensor_model.sv tb/icg_cell_model.sv
RESET_MODELS_dmap_slice := views/fakeregfile_128x64.sv tb/icg_cell_model.sv

# RTL list of a level, moved under RESET_RTL when a copy is checked
reset_rtl_files = $(patsubst rtl/%,$(RESET_RTL)/%,$(shell $(PYTHON) -c \
  'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))'))

.PHONY: reset-fourstate reset-fourstate-broken $(addprefix reset-fourstate-,$(RESET_LEVELS))

# Both levels run one after the other, and both run even when the first fails
reset-fourstate:
	@failed=0; for level in $(RESET_LEVELS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) reset-fourstate-$$level || failed=1; \
	done; test $$failed = 0

# No --x-initial, -initreg or --two-state, so every register and memory starts unknown
$(addprefix reset-fourstate-,$(RESET_LEVELS)): reset-fourstate-%:
	@mkdir -p $(RESET_BUILD)/$*
	@files="$(call reset_rtl_files,$*)"; \
	test -n "$$files" || { echo "$*: no RTL list from designs/$*.json"; exit 1; }; \
	start=$$(date +%s.%N); status=0; \
	poppy sim --threads $(RESET_THREADS) --build-threads $(RESET_THREADS) --cache $(RESET_BUILD)/$*/cache \
	  --timescale 1ns/1ps --top $(RESET_TOP_$*) $(RESET_PACKAGES_$*) $$files $(RESET_MODELS_$*) tb/$(RESET_TOP_$*).sv \
	  > $(RESET_BUILD)/$*/sim.log 2>&1 || status=$$?; \
	end=$$(date +%s.%N); \
	verdict=$$(grep -x 'RESET PASS\|RESET FAIL' $(RESET_BUILD)/$*/sim.log | tail -1); \
	printf '%-11s %6.1f s  exit %s  %s\n' $* $$(echo "$$end - $$start" | bc) $$status "$${verdict:-no verdict}"; \
	if [ $$status = 0 ] && [ "$$verdict" = "RESET PASS" ]; then exit 0; fi; \
	grep -v '^$$' $(RESET_BUILD)/$*/sim.log | tail -20; exit 1

reset-fourstate-broken:
	$(PYTHON) tests/check_reset_broken.py --build $(RESET_BUILD)
