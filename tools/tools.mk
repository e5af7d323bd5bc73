# Synthesis (gatesyn) and equivalence (eqcheck) of both levels

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
EQCHECK_THREADS ?= 4
EQCHECK_WALL_S ?= 3600
PYTHON ?= python3

design_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')

ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_SS_LIBS := $(foreach vt,LVT RVT SLVT,\
  $(foreach part,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
    SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz,$(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_$(part)))
SLICE_VIEW_LIB := build/dmap_slice/views/dmap_slice_SS.lib

SYNTH_LIBS_dmap_slice := $(ASAP7_SS_LIBS) $(ASAP7_DIR)/lib/NLDM/fakeregfile_128x64.lib
SYNTH_LIBS_dmap := $(ASAP7_SS_LIBS) $(ASAP7_DIR)/lib/NLDM/fakeram7_64x256.lib views/ondie_sensor_ss.lib \
  $(wildcard $(SLICE_VIEW_LIB))
SYNTH_BOXES_dmap := dmap_slice
SCAN_CONSTANTS_dmap_slice := {scan_en: 0}
SCAN_CONSTANTS_dmap := {scan_en: 0, test_mode: 0}
CLOCKS_dmap_slice := ['clk']
CLOCKS_dmap := ['clk', 'ring_clk']
# Two asynchronous clocks at the top: eqcheck's pulse rule would refuse the
# crossings, which the crossing check of signoff judges instead.
EQCHECK_EXTRA_dmap := control_rule: off

# Synthesis
define synth_rules
build/$(1)/synth/$(1).v: tools/synth.tcl designs/$(1).json $$(call design_files,$(1)) constraints/$(1)/func.sdc \
    $(filter views/% build/%,$(SYNTH_LIBS_$(1)))
	rm -rf build/$(1)/synth
	mkdir -p build/$(1)/synth
	$(GATESYN) tools/synth.tcl $(1) build/$(1)/synth $$(call design_files,$(1)) > build/$(1)/synth/synth.log 2>&1 \
	  || (tail -20 build/$(1)/synth/synth.log; false)
	@grep -h "FLOW-040\|FLOW-042" build/$(1)/synth/synth.log
endef
$(eval $(call synth_rules,dmap_slice))
$(eval $(call synth_rules,dmap))

# Equivalence of the netlist with the RTL
# eqcheck refuses links and inputs in its own folder, so it runs in the real
# build folder with its inputs one level below. Scan outputs leave both sides.
EQ_NETLIST_dmap_slice ?= build/dmap_slice/synth/dmap_slice.v
EQ_NETLIST_dmap ?= build/dmap/synth/dmap.v

define eqcheck_rules
equivalence-$(2): $$(EQ_NETLIST_$(1))
	rm -rf build/$(1)/eqcheck
	mkdir -p build/$(1)/eqcheck/in
	$(GATESYN) ref --top $(1) $(foreach lib,$(SYNTH_LIBS_$(1)),--lib $(lib)) $(foreach box,$(SYNTH_BOXES_$(1)),--blackbox $(box)) \
	  --remove-port scan_out -o build/$(1)/eqcheck/in/ref.v --findings build/$(1)/eqcheck/findings.txt \
	  $$(call design_files,$(1)) > build/$(1)/eqcheck/ref.log 2>&1 || (tail -20 build/$(1)/eqcheck/ref.log; false)
	perl -0777 -pe 's{^(module\s+\w+\s*\()(.*?)(\);)}{my ($$$$head, $$$$ports, $$$$tail) = ($$$$1, $$$$2, $$$$3); \
	  $$$$ports =~ s/\s*,\s*scan_out\b|\bscan_out\s*,\s*//; $$$$head . $$$$ports . $$$$tail}mse; \
	  s/^(\s*)output(\s+(?:\[[0-9:]+\]\s+)?scan_out;)/$$$${1}wire$$$$2/m' $$(EQ_NETLIST_$(1)) > build/$(1)/eqcheck/in/net.v
	cp -r build/$(1)/synth/stages build/$(1)/eqcheck/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SYNTH_LIBS_$(1)),'$(abspath $(lib))'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: $(CLOCKS_$(1))" \
	  "constants: $(SCAN_CONSTANTS_$(1))" \
	  $(if $(EQCHECK_EXTRA_$(1)),"$(EQCHECK_EXTRA_$(1))") \
	  "hints: ['in/stages']" \
	  "threads: $(EQCHECK_THREADS)" \
	  "budget_wall_s: $(EQCHECK_WALL_S)" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > build/$(1)/eqcheck/job.yaml
	cd $$$$(realpath build/$(1)/eqcheck) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$$$?; tail -5 run.log; test $$$$status = 0
endef
comma := ,
$(eval $(call eqcheck_rules,dmap_slice,slice))
$(eval $(call eqcheck_rules,dmap,top))

.PHONY: synth-slice synth-top equivalence-slice equivalence-top
synth-slice: build/dmap_slice/synth/dmap_slice.v
synth-top: build/dmap/synth/dmap.v
