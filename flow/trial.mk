# Trial functional patch of the top on its spare cells, in a scratch build

TRIAL_DIR ?= build/trial
TRIAL_PATCH ?= tests/cases/trial_patch_id.patch
TRIAL_BASE_DEF ?= build/dmap/pnr/7_finish.def
TRIAL_SIGNOFF_JOBS ?= 4
PYTHON ?= python3
SIGNOFF ?= signoff
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

TRIAL_RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/dmap.json"))["files"]))')
TRIAL_RTL := $(addprefix $(TRIAL_DIR)/src/,$(TRIAL_RTL_FILES))
TRIAL_LIBERTY = $(foreach vt,LVT RVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
TRIAL_CONE_LIBERTY = $(foreach part,AO INVBUF OA SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(part)_RVT_SS_nldm_2*.lib.gz))
TRIAL_LEF = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_64x256.lef views/ondie_sensor.lef build/dmap_slice/views/dmap_slice.lef
# Both proofs compare in functional mode, so the patch is found there too
TRIAL_LAYOUT_INPUTS = --base-def $(TRIAL_BASE_DEF) --liberty $(TRIAL_LIBERTY) --lef $(TRIAL_LEF) \
  --hold scan_en=0 test_mode=0
TRIAL_SCRIPT := flow/functional_patch.py

# Changed RTL, a copy beside the frozen one
$(TRIAL_RTL) &: $(TRIAL_PATCH) $(TRIAL_RTL_FILES)
	rm -rf $(TRIAL_DIR)/src
	mkdir -p $(TRIAL_DIR)/src
	cp -r rtl $(TRIAL_DIR)/src/
	patch -p1 -d $(TRIAL_DIR)/src < $(TRIAL_PATCH)

# Endpoints that change, and each as its base net corrected by the difference of the cones
$(TRIAL_DIR)/compare/changed.json $(TRIAL_DIR)/compare/difference.v &: $(TRIAL_DIR)/synth/dmap.v \
    $(TRIAL_BASE_DEF) $(TRIAL_SCRIPT)
	mkdir -p $(TRIAL_DIR)/compare
	$(PYTHON) $(TRIAL_SCRIPT) compare $(TRIAL_LAYOUT_INPUTS) --netlist $(TRIAL_DIR)/synth/dmap.v \
	  --skip-ports 'scan_out*' --out $(TRIAL_DIR)/compare | tee $(TRIAL_DIR)/compare/compare.txt

# Gates of the corrected endpoints that the base lacks
$(TRIAL_DIR)/cone/cone.v $(TRIAL_DIR)/cone/cone.json &: $(TRIAL_DIR)/compare/difference_synth.v $(TRIAL_SCRIPT)
	mkdir -p $(TRIAL_DIR)/cone
	$(PYTHON) $(TRIAL_SCRIPT) cone $(TRIAL_LAYOUT_INPUTS) --changed $(TRIAL_DIR)/compare/changed.json \
	  --netlist $(TRIAL_DIR)/compare/difference_synth.v --out $(TRIAL_DIR)/cone | tee $(TRIAL_DIR)/cone/cone.txt

# The cone's synthesis may use the spares' functions only
$(TRIAL_DIR)/cone/barred.txt: flow/dmap/settings.tcl $(TRIAL_SCRIPT)
	mkdir -p $(TRIAL_DIR)/cone
	$(PYTHON) $(TRIAL_SCRIPT) barred --settings flow/dmap/settings.tcl --liberty $(TRIAL_CONE_LIBERTY) --out $@

# Spares taken by position and the patched layout
$(TRIAL_DIR)/patched.def $(TRIAL_DIR)/patch.json &: $(TRIAL_DIR)/cone/cone_mapped.v $(TRIAL_DIR)/cone/cone.json \
    flow/dmap/settings.tcl $(TRIAL_SCRIPT)
	$(PYTHON) $(TRIAL_SCRIPT) apply $(TRIAL_LAYOUT_INPUTS) --cone $(TRIAL_DIR)/cone/cone.json \
	  --mapped $(TRIAL_DIR)/cone/cone_mapped.v --settings flow/dmap/settings.tcl \
	  --out $(TRIAL_DIR)/patched.def --record $(TRIAL_DIR)/patch.json | tee $(TRIAL_DIR)/patch.txt

# Scratch sign-off configurations: the patched layout, and the base against the new netlist
TRIAL_CONFIG_INPUTS = --config signoff/dmap.toml --design designs/dmap.json \
  --rtl-root $(TRIAL_DIR)/src --synth $(TRIAL_DIR)/synth/dmap.v --out $(TRIAL_DIR)/signoff

$(TRIAL_DIR)/signoff/trial_patched.toml: $(TRIAL_DIR)/patched.def signoff/dmap.toml $(wildcard signoff/dmap.common.toml) \
    designs/dmap.json $(TRIAL_SCRIPT)
	$(PYTHON) $(TRIAL_SCRIPT) config $(TRIAL_CONFIG_INPUTS) --layout $(TRIAL_DIR)/patched.def \
	  --frozen-start $(TRIAL_BASE_DEF) --name trial_patched

$(TRIAL_DIR)/signoff/trial_base.toml: $(TRIAL_BASE_DEF) signoff/dmap.toml $(wildcard signoff/dmap.common.toml) \
    designs/dmap.json $(TRIAL_SCRIPT)
	$(PYTHON) $(TRIAL_SCRIPT) config $(TRIAL_CONFIG_INPUTS) --layout $(TRIAL_BASE_DEF) --name trial_base

# The proof: the patched layout equals the new netlist and the changed RTL; the base
# must fail against the new netlist, or the proof says nothing. Runs go one at a time.
.PHONY: trial-patch trial-patch-proof trial-patch-frozen
trial-patch: trial-patch-proof trial-patch-frozen

trial-patch-proof: $(TRIAL_DIR)/signoff/trial_patched.toml $(TRIAL_DIR)/signoff/trial_base.toml
	$(SIGNOFF) run $(TRIAL_DIR)/signoff/trial_patched.toml --only equiv,rtl -j $(TRIAL_SIGNOFF_JOBS) \
	  --out $(TRIAL_DIR)/trial.equiv > $(TRIAL_DIR)/trial.equiv.log 2>&1; echo "exit $$?" >> $(TRIAL_DIR)/trial.equiv.log
	$(SIGNOFF) run $(TRIAL_DIR)/signoff/trial_base.toml --only equiv -j $(TRIAL_SIGNOFF_JOBS) \
	  --out $(TRIAL_DIR)/base.equiv > $(TRIAL_DIR)/base.equiv.log 2>&1; echo "exit $$?" >> $(TRIAL_DIR)/base.equiv.log
	$(PYTHON) $(TRIAL_SCRIPT) verdict --report $(TRIAL_DIR)/trial.equiv/report.json --checks equiv rtl --expect pass
	$(PYTHON) $(TRIAL_SCRIPT) verdict --report $(TRIAL_DIR)/base.equiv/report.json --checks equiv --expect fail \
	  --registers $(TRIAL_DIR)/compare/changed.json

# Frozen against the base: the same cells in the same places
trial-patch-frozen: $(TRIAL_DIR)/signoff/trial_patched.toml
	$(SIGNOFF) run $< --only frozen -j $(TRIAL_SIGNOFF_JOBS) --out $(TRIAL_DIR)/trial.frozen \
	  > $(TRIAL_DIR)/trial.frozen.log 2>&1; echo "exit $$?" >> $(TRIAL_DIR)/trial.frozen.log
	$(PYTHON) $(TRIAL_SCRIPT) verdict --report $(TRIAL_DIR)/trial.frozen/report.json --checks frozen --expect pass
