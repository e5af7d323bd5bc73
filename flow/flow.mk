# Layout rules that do not depend on the engine; tools/pnr.mk runs the stages

.DELETE_ON_ERROR:

LEVEL ?= dmap_slice
PYTHON ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_DIR := flow
PNR_DIR = build/$(LEVEL)/pnr
PNR_NETLIST = build/$(LEVEL)/synth/$(LEVEL).v
PNR_SDC = constraints/$(LEVEL)/func.sdc
# The stage that the finish starts from; a level's own level.mk may put one after the ECO
PNR_FINISH_FROM = 6_eco
export LEVEL PLATFORM_DIR FLOW_DIR PNR_DIR PNR_NETLIST PNR_SDC PNR_FINISH_FROM

PNR_STAGES := 1_floorplan 2_pins 3_pdn 4_place 5_cts 6_route 6_eco 7_finish
FLOW_COMMON = $(FLOW_DIR)/common.tcl $(wildcard $(FLOW_DIR)/$(LEVEL)/*.tcl) $(PNR_HOOKS)
FLOW_PYTHON := $(FLOW_DIR)/physical.py $(FLOW_DIR)/$(LEVEL)/settings.tcl $(wildcard $(FLOW_DIR)/$(LEVEL)/*.py)
FLOORPLAN_PY = $(firstword $(wildcard $(FLOW_DIR)/$(LEVEL)/floorplan.py) $(FLOW_DIR)/floorplan.py)
PINS_PY = $(firstword $(wildcard $(FLOW_DIR)/$(LEVEL)/pins.py) $(FLOW_DIR)/pins.py)

# Content of each stage's inputs
STAGE_INPUTS_1_floorplan = $(PNR_NETLIST) $(PNR_SDC) $(FLOW_COMMON) $(FLOW_DIR)/scan.tcl $(FLOW_DIR)/port_registers.tcl \
  $(FLOW_DIR)/1_floorplan.tcl $(PNR_DIR)/floorplan.tcl
STAGE_INPUTS_2_pins = $(PNR_DIR)/1_floorplan.odb $(FLOW_COMMON) $(FLOW_DIR)/2_pins.tcl $(PNR_DIR)/pins.tcl
STAGE_INPUTS_3_pdn = $(PNR_DIR)/2_pins.odb $(FLOW_COMMON) $(FLOW_DIR)/3_pdn.tcl
STAGE_INPUTS_4_place = $(PNR_DIR)/3_pdn.odb $(FLOW_COMMON) $(FLOW_DIR)/scan.tcl $(FLOW_DIR)/port_registers.tcl $(FLOW_DIR)/spares.tcl \
  $(FLOW_DIR)/4_place.tcl
STAGE_INPUTS_5_cts = $(PNR_DIR)/4_place.odb $(FLOW_COMMON) $(FLOW_DIR)/5_cts.tcl
STAGE_INPUTS_6_route = $(PNR_DIR)/5_cts.odb $(FLOW_COMMON) $(FLOW_DIR)/6_route.tcl $(PNR_HOOKS)
STAGE_INPUTS_6_eco = $(PNR_DIR)/6_route.odb $(FLOW_COMMON) $(FLOW_DIR)/6_eco.tcl
STAGE_INPUTS_7_finish = $(PNR_DIR)/$(PNR_FINISH_FROM).odb $(FLOW_COMMON) $(FLOW_DIR)/7_finish.tcl

$(PNR_DIR):
	mkdir -p $@

$(PNR_DIR)/floorplan.tcl $(PNR_DIR)/floorplan.json &: $(PNR_NETLIST) $(FLOORPLAN_PY) $(FLOW_PYTHON) | $(PNR_DIR)
	$(PYTHON) $(FLOORPLAN_PY) --level $(LEVEL) --netlist $(PNR_NETLIST) --out $(PNR_DIR)/floorplan

$(PNR_DIR)/pins.tcl $(PNR_DIR)/pins.csv &: $(PNR_DIR)/floorplan.json $(PINS_PY) $(FLOW_PYTHON)
	$(PYTHON) $(PINS_PY) --level $(LEVEL) --netlist $(PNR_NETLIST) \
	  --floorplan $(PNR_DIR)/floorplan.json --out $(PNR_DIR)/pins

$(PNR_DIR)/1_floorplan.stamp: $(PNR_DIR)/floorplan.tcl
$(PNR_DIR)/2_pins.stamp: $(PNR_DIR)/1_floorplan.odb $(PNR_DIR)/pins.tcl
$(PNR_DIR)/3_pdn.stamp: $(PNR_DIR)/2_pins.odb
$(PNR_DIR)/4_place.stamp: $(PNR_DIR)/3_pdn.odb
$(PNR_DIR)/5_cts.stamp: $(PNR_DIR)/4_place.odb
$(PNR_DIR)/6_route.stamp: $(PNR_DIR)/5_cts.odb
$(PNR_DIR)/6_eco.stamp: $(PNR_DIR)/6_route.odb
$(PNR_DIR)/7_finish.stamp: $(PNR_DIR)/6_eco.odb

$(PNR_DIR)/%.stamp: FORCE | $(PNR_DIR)
	@$(PYTHON) $(FLOW_DIR)/stamp.py $@ $(STAGE_INPUTS_$*)

# The DEF and netlist come with the stage's database. The empty recipes make
# make read their dates again, so that what follows them is redone in the same run.
$(PNR_DIR)/4_place.def: $(PNR_DIR)/4_place.odb ;
$(PNR_DIR)/5_cts.def: $(PNR_DIR)/5_cts.odb ;
$(PNR_DIR)/6_route.def: $(PNR_DIR)/6_route.odb ;
$(PNR_DIR)/6_eco.def: $(PNR_DIR)/6_eco.odb ;
$(PNR_DIR)/7_finish.def $(PNR_DIR)/7_finish.v $(PNR_DIR)/$(LEVEL).lef: $(PNR_DIR)/7_finish.odb ;

# The routed ECO of a level extracted as sign-off extracts it, for the stages that
# a level puts between the ECO and the finish
ECO_SIGNOFF_SPEF = $(PNR_DIR)/6_eco_signoff.spef

$(ECO_SIGNOFF_SPEF): $(PNR_DIR)/6_eco.def $(FLOW_DIR)/handoff_extract.tcl $(FLOW_DIR)/common.tcl
	PNR_HOOKS= HANDOFF_VIEW_MAP= EXTRACT_DEF=$< SPEF_FILE=$@ \
	  $(OPENROAD) -threads $(EXTRACT_THREADS) -no_splash -exit $(FLOW_DIR)/handoff_extract.tcl \
	  > $(@:.spef=_extract.log) 2>&1 || (tail -20 $(@:.spef=_extract.log); false)

$(PNR_DIR)/7_finish.gds: $(PNR_DIR)/7_finish.def $(FLOW_DIR)/merge_gds.py
	$(PYTHON) $(FLOW_DIR)/merge_gds.py --level $(LEVEL) --def $< --out $@

# Hand-off views for the level above; tools/pnr.mk writes the timing views
VIEWS_DIR = build/$(LEVEL)/views
VIEW_CORNERS := SS TT FF

$(VIEWS_DIR):
	mkdir -p $@

# A level may rewrite its abstract on the way (VIEW_LEF_SCRIPT, from its level.mk)
$(VIEWS_DIR)/$(LEVEL).lef: $(PNR_DIR)/$(LEVEL).lef | $(VIEWS_DIR)
	$(if $(VIEW_LEF_SCRIPT),$(VIEW_LEF_SCRIPT),cp $< $@)

.PHONY: floorplan pins pdn place cts route eco finish gds views place-slice place-top check-floorplan picture FORCE
floorplan: $(PNR_DIR)/1_floorplan.odb
pins: $(PNR_DIR)/2_pins.odb
pdn: $(PNR_DIR)/3_pdn.odb
place: $(PNR_DIR)/4_place.odb
cts: $(PNR_DIR)/5_cts.odb
route: $(PNR_DIR)/6_route.odb
eco: $(PNR_DIR)/6_eco.odb
finish: $(PNR_DIR)/7_finish.odb
gds: $(PNR_DIR)/7_finish.gds
views: $(VIEWS_DIR)/$(LEVEL).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(LEVEL)_$(corner).lib)

place-slice:
	$(MAKE) place LEVEL=dmap_slice

place-top:
	$(MAKE) place LEVEL=dmap

check-floorplan: $(PNR_DIR)/4_place.def
	$(PYTHON) $(FLOW_DIR)/check_floorplan.py --level $(LEVEL) --def $(PNR_DIR)/4_place.def

picture: $(PNR_DIR)/4_place.def
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(PNR_DIR)/4_place.def IMAGE_FILE=$(PNR_DIR)/4_place.png \
	  openroad -no_splash -exit $(FLOW_DIR)/picture.tcl

FORCE:

# Each stage's inputs as its stamp reads them; the list must not depend on
# whether make runs from the shell or under another make
.PHONY: stage-inputs
stage-inputs:
	@$(foreach stage,$(PNR_STAGES),echo "$(stage): $(STAGE_INPUTS_$(stage))";)

.PHONY: check-floorplan-broken
check-floorplan-broken: $(PNR_DIR)/4_place.def
	$(PYTHON) tests/check_floorplan_broken.py --level $(LEVEL) --def $(PNR_DIR)/4_place.def

-include $(FLOW_DIR)/$(LEVEL)/level.mk

# Landing rules of a routed level: constraints, macros, supplies, routes, router DRC and slack
.PHONY: check-route check-route-broken
check-route: $(PNR_DIR)/7_finish.def
	$(PYTHON) $(FLOW_DIR)/check_route.py --level $(LEVEL) --pnr-dir $(PNR_DIR)

check-route-broken: $(PNR_DIR)/7_finish.def
	$(PYTHON) tests/check_route_broken.py --level $(LEVEL) --pnr-dir $(PNR_DIR)
