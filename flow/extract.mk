# SPEF of each routed level from sign-off's extraction, which flat timing reads

OPENROAD ?= openroad
EXTRACT_THREADS ?= 4
SIGNOFF_SPEF_dmap := build/dmap/pnr/7_finish_signoff.spef
SIGNOFF_SPEF_dmap_slice := build/dmap_slice/pnr/7_finish_signoff.spef

# The hand-off's script, on the level's own build folder, so its view map is empty
define signoff_spef_rule
$$(SIGNOFF_SPEF_$(1)): build/$(1)/pnr/7_finish.def flow/handoff_extract.tcl flow/common.tcl
	LEVEL=$(1) PNR_DIR=build/$(1)/pnr PNR_HOOKS= HANDOFF_VIEW_MAP= SPEF_FILE=$$@ \
	  $$(OPENROAD) -threads $$(EXTRACT_THREADS) -no_splash -exit flow/handoff_extract.tcl \
	  > $$(@:.spef=_extract.log) 2>&1 || (tail -20 $$(@:.spef=_extract.log); false)
endef
$(eval $(call signoff_spef_rule,dmap))
$(eval $(call signoff_spef_rule,dmap_slice))
