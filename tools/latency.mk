# Latency of both passes, measured in Poppy (four states)

LATENCY_BUILD ?= build/latency
LATENCY_JSON ?= designs/dmap.json
LATENCY_LIMIT ?= 11
LATENCY_THREADS ?= 3
LATENCY_TB ?= tb/dmap_latency_tb.sv
LATENCY_NAME ?= measured
PYTHON ?= python3

ifndef LATENCY_RTL_FILES
LATENCY_RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(LATENCY_JSON)"))["files"]))')
endif
LATENCY_MODELS := tb/sensor_stim_pkg.sv views/fakeram7_64x256.sv views/fakeregfile_128x64.sv views/ondie_sensor_model.sv tb/icg_cell_model.sv
LATENCY_LOG = $(LATENCY_BUILD)/$(LATENCY_NAME).log

# The run passes only on a zero exit together with the verdict line, so a
# run that dies before its verdict fails too.
.PHONY: latency latency-broken
latency:
	@test -n "$(LATENCY_RTL_FILES)" || (echo "no RTL list from $(LATENCY_JSON)"; false)
	@mkdir -p $(LATENCY_BUILD)
	@poppy sim --threads $(LATENCY_THREADS) --build-threads $(LATENCY_THREADS) --timescale 1ns/1ps -Irtl \
	  --top dmap_latency_tb $(LATENCY_MODELS) $(LATENCY_RTL_FILES) $(LATENCY_TB) \
	  +limit=$(LATENCY_LIMIT) > $(LATENCY_LOG) 2>&1; status=$$?; \
	  grep -h -i '^latency\|^reset \|error' $(LATENCY_LOG); \
	  test $$status = 0 && grep -q '^LATENCY PASS' $(LATENCY_LOG)

latency-broken:
	$(PYTHON) tests/check_latency_broken.py --out $(LATENCY_BUILD)/extra_register \
	  --make "$(MAKE) --no-print-directory -f tools/latency.mk LATENCY_BUILD=$(LATENCY_BUILD) LATENCY_THREADS=$(LATENCY_THREADS)"
