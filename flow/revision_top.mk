# The top on the slice's metal revision: the base's own layout with the revised slice's views and layout

REVISION_TOP_PNR := build/dmap_rev1/pnr
REVISION_SLICE_DIR := build/dmap_slice_rev1
REVISION_TOP_OWN := 7_finish.odb 7_finish.def 7_finish.v floorplan.json scan_chains.txt
REVISION_TOP_SLICE := dmap_slice.lef dmap_slice_SS.lib dmap_slice_TT.lib dmap_slice_FF.lib

$(REVISION_TOP_PNR) $(REVISION_TOP_PNR)/slice:
	mkdir -p $@

# The top's own results are the base's, copied so that the revision's folder stands alone
$(addprefix $(REVISION_TOP_PNR)/,$(REVISION_TOP_OWN)): $(REVISION_TOP_PNR)/%: build/dmap/pnr/% | $(REVISION_TOP_PNR)
	cp $< $@

$(addprefix $(REVISION_TOP_PNR)/slice/,$(REVISION_TOP_SLICE)): $(REVISION_TOP_PNR)/slice/%: $(REVISION_SLICE_DIR)/views/% \
    | $(REVISION_TOP_PNR)/slice
	cp $< $@

$(REVISION_TOP_PNR)/7_finish.gds: $(REVISION_TOP_PNR)/7_finish.def $(REVISION_SLICE_DIR)/pnr/8_revision.gds flow/merge_gds.py
	$(PYTHON) flow/merge_gds.py --level dmap --def $< --out $@ --macro-gds $(REVISION_SLICE_DIR)/pnr/8_revision.gds

.PHONY: revision-top
revision-top: $(REVISION_TOP_PNR)/7_finish.gds $(addprefix $(REVISION_TOP_PNR)/,$(REVISION_TOP_OWN)) \
  $(addprefix $(REVISION_TOP_PNR)/slice/,$(REVISION_TOP_SLICE))

# The top's own layout in the revision is the base's, byte for byte
.PHONY: revision-top-same
revision-top-same: $(REVISION_TOP_PNR)/7_finish.def
	cmp build/dmap/pnr/7_finish.def $(REVISION_TOP_PNR)/7_finish.def
	cmp build/dmap/pnr/7_finish.v $(REVISION_TOP_PNR)/7_finish.v
	@echo "revision-top-same: the top's own DEF and netlist are the base's"
