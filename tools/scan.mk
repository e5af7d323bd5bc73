# Scan shift simulation of a routed netlist in Poppy

POPPY ?= poppy
SCAN_THREADS ?= 4
SCAN_SEED ?= 1
PYTHON ?= python3

SCAN_NETLIST ?= build/$(LEVEL)/pnr/7_finish.v
SCAN_CHAINS ?= build/$(LEVEL)/pnr/scan_chains.txt
SCAN_OUT ?= build/scan_shift/$(LEVEL)
SCAN_SDC = constraints/$(LEVEL)/shift.sdc

# The top runs the slices' own routed netlist and their chain listing
SCAN_BLOCK_NETLISTS_dmap ?= build/dmap_slice/pnr/7_finish.v
SCAN_BLOCK_CHAINS_dmap ?= dmap_slice=build/dmap_slice/pnr/scan_chains.txt

# Kit cell models of the R flavor. The folder's dff.v redefines the kit's flops, so it stays out.
SCAN_CELL_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v))
SCAN_MODELS_dmap_slice := views/fakeregfile_128x64.sv
SCAN_MODELS_dmap := tb/sensor_stim_pkg.sv views/fakeram7_64x256.sv views/ondie_sensor_model.sv \
  views/fakeregfile_128x64.sv

# Four states from X. Specify blocks are off, because the kit's path delays are all zero.
SCAN_SIM_FLAGS := -nospecify --timescale 1ns/1ps --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS)

.PHONY: scan-shift scan-shift-broken

scan-shift:
	rm -rf $(SCAN_OUT)
	mkdir -p $(SCAN_OUT)
	$(PYTHON) flow/scan_shift.py bench --top $(LEVEL) --netlist $(SCAN_NETLIST) \
	  $(foreach netlist,$(SCAN_BLOCK_NETLISTS_$(LEVEL)),--netlist $(netlist)) \
	  --chains $(LEVEL)=$(SCAN_CHAINS) $(foreach listing,$(SCAN_BLOCK_CHAINS_$(LEVEL)),--chains $(listing)) \
	  --sdc $(SCAN_SDC) --cell-models $(SCAN_CELL_MODELS) --macro-models $(SCAN_MODELS_$(LEVEL)) \
	  --seed $(SCAN_SEED) --out $(SCAN_OUT)
	@start=$$(date +%s.%N); \
	$(POPPY) sim $(SCAN_SIM_FLAGS) --top scan_shift_tb $(SCAN_CELL_MODELS) \
	  $(SCAN_OUT)/cells_vt.v $(SCAN_MODELS_$(LEVEL)) $(SCAN_BLOCK_NETLISTS_$(LEVEL)) $(SCAN_NETLIST) \
	  $(SCAN_OUT)/scan_shift_tb.sv > $(SCAN_OUT)/sim.log 2>&1; \
	echo $$? > $(SCAN_OUT)/sim.status; \
	printf 'simulation: %.1f s, exit %s\n' $$(echo "$$(date +%s.%N) - $$start" | bc) $$(cat $(SCAN_OUT)/sim.status)
	$(PYTHON) flow/scan_shift.py report --out $(SCAN_OUT) --log $(SCAN_OUT)/sim.log --status $(SCAN_OUT)/sim.status

# Broken copies of the netlist must fail the check, and the netlist itself pass
scan-shift-broken:
	$(PYTHON) tests/check_scan_shift_broken.py --level $(LEVEL) --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --out $(SCAN_OUT)/broken
