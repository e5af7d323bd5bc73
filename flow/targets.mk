# Chip-level checks across the sign-off runs of both levels

SLICE_SIGNOFF_DIR ?= build/signoff/dmap_slice
TOP_SIGNOFF_DIR ?= build/signoff/dmap
IR_SUM_LIMIT ?= 2.5
IR_SUM_OUT ?= build/ir_sum
PYTHON ?= python3

# Static IR drop of slice and top added per supply net
.PHONY: ir-sum
ir-sum:
	@mkdir -p $(IR_SUM_OUT)
	@$(PYTHON) flow/check_ir_sum.py --slice-dir $(SLICE_SIGNOFF_DIR) --top-dir $(TOP_SIGNOFF_DIR) \
	  --limit $(IR_SUM_LIMIT) > $(IR_SUM_OUT)/ir_sum.txt; status=$$?; cat $(IR_SUM_OUT)/ir_sum.txt; test $$status = 0
