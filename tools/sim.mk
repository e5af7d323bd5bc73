# Simulator targets of the testbench; include from the top Makefile or run with make -f tools/sim.mk

DESIGN_JSON ?= designs/dmap.json
BENCH_BUILD ?= build/bench
BENCH_THREADS ?= 4
PYTHON ?= python3

json_list = $(shell $(PYTHON) -c 'import json,sys; d=json.load(open("$(DESIGN_JSON)")); print(" ".join($(1)))' 2>/dev/null)

RTL_FILES := $(or $(call json_list,d["files"]),rtl/dmap_pkg.sv $(filter-out rtl/dmap_pkg.sv,$(wildcard rtl/*.sv)))
BENCH_FILES := $(or $(call json_list,d["bench"]["files"]),tb/sensor_stim_pkg.sv tb/dmap_tb_pkg.sv tb/dmap_tb.sv)
VIEW_MODELS := views/fakeram7_64x256.sv views/fakeregfile_128x64.sv views/ondie_sensor_model.sv tb/icg_cell_model.sv
BENCH_RUNS := $(or $(call json_list,[r.replace(" ","~") for r in d["bench"]["plusargs"]]),+test=workload +test=arith +test=commit +test=fec_echo +test=overrun +test=late +test=ring +test=ring_reset +test=clk_reset +test=both_resets~+verilator+rand+reset+2 +test=perm)
CLK_PERIOD_NS := $(or $(call json_list,[str(d["clocks"][0]["period_ns"])]),0.6779)

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -I. -Itb -Irtl -j $(BENCH_THREADS) \
  --top-module dmap_tb -o bench -CFLAGS -O1

.PHONY: bench bench-build bench-fourstate

bench-build: $(BENCH_BUILD)/obj/bench

$(BENCH_BUILD)/obj/bench: $(RTL_FILES) $(BENCH_FILES) $(VIEW_MODELS) $(wildcard tb/*.svh)
	mkdir -p $(BENCH_BUILD)
	verilator $(VERILATOR_FLAGS) --Mdir $(BENCH_BUILD)/obj tb/sensor_stim_pkg.sv $(RTL_FILES) $(VIEW_MODELS) \
	  $(filter-out tb/sensor_stim_pkg.sv,$(BENCH_FILES)) > $(BENCH_BUILD)/build.log 2>&1 || (tail -30 $(BENCH_BUILD)/build.log; false)

# Verilator runs of one binary from the project root, as the sign-off bench
# check does, each judged by its verdict line. Arguments are the binary, the
# runs, the log prefix and a label for the printed lines.
define bench_runs
failed=0; [ -n "$(strip $(2))" ] || { echo 'no bench runs given'; failed=1; }; \
	for run in $(2); do \
	  args=$$(echo $$run | tr '~' ' '); name=$$(echo $$args | sed 's/+//g; s/ /,/g'); log=$(3).$$name.log; \
	  start=$$(date +%s.%N); \
	  $(1) +verilator+seed+1 $$args +period_ns=$(CLK_PERIOD_NS) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -v '^- \|^FIGURE \|^$$' $$log | tail -1); \
	  printf '%-44s %6.2f s  %s\n' "$(if $(4),$(4) )$$name" $$(echo "$$end - $$start" | bc) "$${verdict:-no verdict}"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; test $$failed = 0
endef

bench: $(BENCH_BUILD)/obj/bench
	@$(call bench_runs,$(BENCH_BUILD)/obj/bench,$(BENCH_RUNS),$(BENCH_BUILD)/run)

# The same runs in the team's simulator, compiled and run at once, judged like the
# Verilator runs by the verdict line
bench-fourstate:
	@mkdir -p $(BENCH_BUILD)
	@failed=0; for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | tr '~' ' ' | sed 's/+verilator+[^ ]*//g'); name=$$(echo $$args | sed 's/+//g; s/ /,/g'); \
	  status=0; \
	  poppy sim --threads $(BENCH_THREADS) --timescale 1ns/1ps -I. -Itb -Irtl --top dmap_tb tb/sensor_stim_pkg.sv $(RTL_FILES) \
	    $(VIEW_MODELS) $(filter-out tb/sensor_stim_pkg.sv,$(BENCH_FILES)) $$args +period_ns=$(CLK_PERIOD_NS) \
	    > $(BENCH_BUILD)/poppy.$$name.log 2>&1 || status=$$?; \
	  verdict=$$(grep -v '^- \|^FIGURE \|^$$' $(BENCH_BUILD)/poppy.$$name.log | tail -1); \
	  printf '%-40s %s\n' $$name "$$verdict"; \
	  [ $$status = 0 ] && [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; test $$failed = 0

# Reset runs of the bench
# The crossing sweeps run in both simulators, and the reset tests once more in
# Poppy with one part in two states from a random start. The bench ends with
# $finish whatever its verdict, so these runs are judged by the verdict line.
BENCH_RESET_RUNS ?= +test=config_reset +test=status_reset
BENCH_RESET_RTL ?= rtl
BENCH_RANDOM_RUNS ?= +test=both_resets +test=clk_reset +test=ring_reset
BENCH_RANDOM_MODULES ?= dmap dmap_slice
BENCH_RANDOM_SEEDS ?= 1 2 3

BENCH_POPPY = poppy sim --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) --cache $(BENCH_BUILD)/poppy_cache \
  --timescale 1ns/1ps -I. -Itb -I$(BENCH_RESET_RTL) +define+DMAP_TB_PROBES --top dmap_tb tb/sensor_stim_pkg.sv \
  $(patsubst rtl/%,$(BENCH_RESET_RTL)/%,$(RTL_FILES)) $(VIEW_MODELS) $(filter-out tb/sensor_stim_pkg.sv,$(BENCH_FILES)) \
  +period_ns=$(CLK_PERIOD_NS)

# Poppy runs of the bench, each judged by its exit code and verdict line.
# Arguments are the runs, the log prefix and a label for the printed lines.
define bench_fourstate_runs
failed=0; [ -n "$(strip $(1))" ] || { echo 'no bench runs given'; failed=1; }; \
	for run in $(1); do \
	  args=$$(echo $$run | tr '~' ' ' | sed 's/+verilator+[^ ]*//g'); name=$$(echo $$args | sed 's/+//g; s/ /,/g'); \
	  log=$(2).$$name.log; \
	  start=$$(date +%s.%N); status=0; \
	  $(BENCH_POPPY) $$args > $$log 2>&1 || status=$$?; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep '^BENCH \(PASS\|FAIL\)' $$log | tail -1); \
	  printf '%-44s %6.2f s  exit %s  %s\n' "$(3) $$name" $$(echo "$$end - $$start" | bc) $$status "$${verdict:-no verdict}"; \
	  [ $$status = 0 ] && [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; test $$failed = 0
endef

.PHONY: bench-reset bench-reset-fourstate bench-random bench-probes bench-probes-fourstate

# The crossing and clock-gate assertions and the status crossing watch reach
# inside the design, which the sign-off bench may not, so these runs take a
# second binary built with DMAP_TB_PROBES
$(BENCH_BUILD)/probes/bench: $(BENCH_BUILD)/obj/bench
	mkdir -p $(BENCH_BUILD)/probes
	verilator $(VERILATOR_FLAGS) -DDMAP_TB_PROBES --Mdir $(BENCH_BUILD)/probes tb/sensor_stim_pkg.sv $(RTL_FILES) $(VIEW_MODELS) \
	  $(filter-out tb/sensor_stim_pkg.sv,$(BENCH_FILES)) > $(BENCH_BUILD)/probes.log 2>&1 || (tail -30 $(BENCH_BUILD)/probes.log; false)

bench-reset: $(BENCH_BUILD)/probes/bench
	@failed=0; ($(call bench_runs,$(BENCH_BUILD)/probes/bench,$(BENCH_RESET_RUNS),$(BENCH_BUILD)/run)) || failed=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-reset-fourstate || failed=1; \
	test $$failed = 0

# Every run of the sign-off bench again, with the assertions inside the design
bench-probes: $(BENCH_BUILD)/probes/bench
	@$(call bench_runs,$(BENCH_BUILD)/probes/bench,$(BENCH_RUNS),$(BENCH_BUILD)/probes/run,probes)

bench-reset-fourstate:
	@mkdir -p $(BENCH_BUILD)
	@$(call bench_fourstate_runs,$(BENCH_RESET_RUNS),$(BENCH_BUILD)/fourstate,fourstate)

bench-probes-fourstate:
	@mkdir -p $(BENCH_BUILD)/probes
	@$(call bench_fourstate_runs,$(BENCH_RUNS),$(BENCH_BUILD)/probes/fourstate,probes fourstate)

bench-random:
	@mkdir -p $(BENCH_BUILD)
	@failed=0; for module in $(BENCH_RANDOM_MODULES); do for seed in $(BENCH_RANDOM_SEEDS); do for run in $(BENCH_RANDOM_RUNS); do \
	  args=$$(echo $$run | tr '~' ' '); name=$$(echo $$args | sed 's/+//g; s/ /,/g'),$$module,random$$seed; \
	  log=$(BENCH_BUILD)/random.$$name.log; \
	  start=$$(date +%s.%N); status=0; \
	  $(BENCH_POPPY) $$args --two-state=random:$$seed --two-state-module $$module > $$log 2>&1 || status=$$?; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep '^BENCH \(PASS\|FAIL\)' $$log | tail -1); \
	  printf 'random %-40s %6.2f s  exit %s  %s\n' $$name $$(echo "$$end - $$start" | bc) $$status "$${verdict:-no verdict}"; \
	  [ $$status = 0 ] && [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; done; done; test $$failed = 0

# Bench runs seen to fail on copies of the RTL with a listed fault
# (tests/cases/bench_copies_*.json), built with DMAP_TB_PROBES
.PHONY: bench-broken
bench-broken:
	$(PYTHON) tests/check_bench_broken.py --build $(BENCH_BUILD)/copies --threads $(BENCH_THREADS)
