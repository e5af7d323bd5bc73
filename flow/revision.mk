# The slice's first metal revision, in a build folder of its own; tools/revision.mk runs its sessions

REVISION := dmap_slice_rev1
REVISION_BASE := dmap_slice
REVISION_SETTINGS := flow/$(REVISION)/settings.tcl
REVISION_MODES := func shift capture
BASE_PNR := build/$(REVISION_BASE)/pnr
BASE_SPEF := $(SIGNOFF_SPEF_$(REVISION_BASE))
REVISION_PNR := build/$(REVISION)/pnr
REVISION_ROUTE := build/$(REVISION)/route
REVISION_TIMING := build/$(REVISION)/timing
REVISION_VIEWS := build/$(REVISION)/views
REVISION_REPORT := build/$(REVISION)/revision.rpt
REVISION_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# The base's scripts read a level's finished layout as 7_finish in their folder, so the
# revision's extraction and views read it through links of that name in a folder of its own
REVISION_STAGE := build/$(REVISION)/stage

REVISION_PATCH := $(REVISION_PNR)/8_patch.odb $(REVISION_PNR)/8_patch.def $(REVISION_PNR)/changed_nets.txt \
  $(REVISION_PNR)/changed_pins.tsv $(REVISION_PNR)/spares.tsv $(REVISION_PNR)/through_pins.txt
REVISION_FINISH := $(REVISION_PNR)/8_revision.odb $(REVISION_PNR)/8_revision.def $(REVISION_PNR)/8_revision.v \
  $(REVISION_PNR)/$(REVISION_BASE).lef $(REVISION_PNR)/8_revision_checks.rpt $(REVISION_PNR)/8_revision_drc.rpt
REVISION_SPEF := $(REVISION_PNR)/8_revision_signoff.spef
REVISION_VIEW_FILES := $(REVISION_VIEWS)/$(REVISION_BASE).lef \
  $(foreach corner,$(VIEW_CORNERS),$(REVISION_VIEWS)/$(REVISION_BASE)_$(corner).lib)
REVISION_TABLES := $(foreach stage,base revision,$(foreach mode,$(REVISION_MODES),\
  $(foreach corner,FF SS,$(REVISION_TIMING)/$(stage)_$(mode)_$(corner).tsv)))

$(REVISION_PNR) $(REVISION_ROUTE) $(REVISION_TIMING) $(REVISION_VIEWS) $(REVISION_STAGE):
	mkdir -p $@

# Unchanged nets held as special wiring, the changed ones left to the router
$(REVISION_ROUTE)/held.def: $(REVISION_PNR)/8_patch.def $(REVISION_PNR)/changed_nets.txt $(REVISION_PNR)/changed_pins.tsv \
    flow/revision_def.py $(REVISION_SETTINGS) | $(REVISION_ROUTE)
	$(PYTHON) flow/revision_def.py hold --def $< --changed $(REVISION_PNR)/changed_nets.txt \
	  --pins $(REVISION_PNR)/changed_pins.tsv --settings $(REVISION_SETTINGS) \
	  $(foreach lef,$(REVISION_LEFS),--lef $(lef)) --out $@ > $(REVISION_ROUTE)/held.txt; \
	  status=$$?; cat $(REVISION_ROUTE)/held.txt; test $$status = 0

# The routed changed nets in the patched layout
$(REVISION_ROUTE)/spliced.def: $(REVISION_PNR)/8_patch.def $(REVISION_ROUTE)/routed.def \
    $(REVISION_PNR)/changed_nets.txt flow/revision_def.py
	$(PYTHON) flow/revision_def.py splice --patched $< --routed $(REVISION_ROUTE)/routed.def \
	  --changed $(REVISION_PNR)/changed_nets.txt --out $@

# Cells, supplies and unchanged nets as in the base, the changed nets as routed, on the revision's layers
$(REVISION_PNR)/8_revision_compare.txt: $(BASE_PNR)/7_finish.def $(REVISION_PNR)/8_revision.def \
    $(REVISION_ROUTE)/routed.def flow/revision_def.py $(REVISION_SETTINGS)
	$(PYTHON) flow/revision_def.py compare --base $< --final $(REVISION_PNR)/8_revision.def \
	  --routed $(REVISION_ROUTE)/routed.def --changed $(REVISION_PNR)/changed_nets.txt \
	  --settings $(REVISION_SETTINGS) \
	  $(foreach lef,$(REVISION_LEFS),--lef $(lef)) > $@.tmp; status=$$?; cat $@.tmp; \
	  test $$status = 0 && mv $@.tmp $@

$(REVISION_PNR)/8_revision.gds: $(REVISION_PNR)/8_revision.def $(FLOW_DIR)/merge_gds.py
	$(PYTHON) $(FLOW_DIR)/merge_gds.py --level $(REVISION_BASE) --def $< --out $@

$(REVISION_STAGE)/7_finish.%: $(REVISION_PNR)/8_revision.% | $(REVISION_STAGE)
	ln -sf ../pnr/$(notdir $<) $@

# Parasitics of the revised layout, extracted as the base's are
$(REVISION_SPEF): $(REVISION_STAGE)/7_finish.def flow/handoff_extract.tcl flow/common.tcl
	LEVEL=$(REVISION_BASE) PNR_DIR=$(REVISION_STAGE) PNR_HOOKS= HANDOFF_VIEW_MAP= SPEF_FILE=$@ \
	  $(OPENROAD) -threads $(EXTRACT_THREADS) -no_splash -exit flow/handoff_extract.tcl \
	  > $(@:.spef=_extract.log) 2>&1 || (tail -20 $(@:.spef=_extract.log); false)

# The abstract, cut into landing segments as the base's, and held equal to the base's;
# the layout read from DEF lists the supply pins first, so the order of the pins is free
$(REVISION_VIEWS)/$(REVISION_BASE).lef: $(REVISION_PNR)/$(REVISION_BASE).lef $(FLOW_DIR)/dmap_slice/landings.py \
    build/$(REVISION_BASE)/views/$(REVISION_BASE).lef flow/revision_def.py | $(REVISION_VIEWS)
	$(PYTHON) $(FLOW_DIR)/dmap_slice/landings.py --lef $< --out $@.tmp --sources $(REVISION_VIEWS)/power_sources.toml
	$(PYTHON) flow/revision_def.py abstract --base build/$(REVISION_BASE)/views/$(REVISION_BASE).lef --revised $@.tmp
	cmp build/$(REVISION_BASE)/views/power_sources.toml $(REVISION_VIEWS)/power_sources.toml
	mv $@.tmp $@

# Figures of the revision against the base, held to the goals
$(REVISION_REPORT): $(REVISION_TABLES) $(REVISION_PNR)/spares.tsv $(REVISION_PNR)/8_revision_compare.txt $(REVISION_ROUTE)/held.def \
    $(REVISION_PNR)/8_revision_checks.rpt $(REVISION_PNR)/8_revision_drc.rpt flow/revision_report.py $(REVISION_SETTINGS)
	$(PYTHON) flow/revision_report.py --settings $(REVISION_SETTINGS) --timing $(REVISION_TIMING) \
	  --pnr $(REVISION_PNR) --route $(REVISION_ROUTE) --modes $(REVISION_MODES) > $@.tmp; status=$$?; cat $@.tmp; \
	  test $$status = 0 && mv $@.tmp $@

.PHONY: revision revision-broken
revision: $(REVISION_PNR)/8_revision.gds $(REVISION_VIEW_FILES) $(REVISION_REPORT)

# Splices and layouts broken on purpose must fail the comparison
revision-broken: $(REVISION_PNR)/8_revision_compare.txt
	$(PYTHON) tests/check_revision_broken.py --base $(BASE_PNR)/7_finish.def --final $(REVISION_PNR)/8_revision.def \
	  --routed $(REVISION_ROUTE)/routed.def --changed $(REVISION_PNR)/changed_nets.txt --settings $(REVISION_SETTINGS) \
	  $(foreach lef,$(REVISION_LEFS),--lef $(lef)) --out build/$(REVISION)/broken
