# Synthesis steps of the trial functional patch (flow/trial.mk)

# Changed RTL, with the top's own synthesis script and settings
$(TRIAL_DIR)/synth/dmap.v: tools/synth.tcl $(TRIAL_RTL) constraints/dmap/func.sdc \
    $(filter views/% build/%,$(SYNTH_LIBS_dmap))
	rm -rf $(TRIAL_DIR)/synth
	mkdir -p $(TRIAL_DIR)/synth
	$(GATESYN) tools/synth.tcl dmap $(TRIAL_DIR)/synth $(TRIAL_RTL) > $(TRIAL_DIR)/synth/synth.log 2>&1 \
	  || (tail -20 $(TRIAL_DIR)/synth/synth.log; false)

# The difference of the cones, built for area from the whole kit
$(TRIAL_DIR)/compare/difference_synth.v: $(TRIAL_DIR)/compare/difference.v tools/cone_synth.tcl
	$(GATESYN) tools/cone_synth.tcl trial_difference $< $@ > $(TRIAL_DIR)/compare/difference_synth.log 2>&1 \
	  || (tail -20 $(TRIAL_DIR)/compare/difference_synth.log; false)

# The cone on the spares' functions only
$(TRIAL_DIR)/cone/cone_mapped.v: $(TRIAL_DIR)/cone/cone.v $(TRIAL_DIR)/cone/barred.txt tools/cone_synth.tcl
	$(GATESYN) tools/cone_synth.tcl trial_cone $< $@ $(TRIAL_DIR)/cone/barred.txt > $(TRIAL_DIR)/cone/cone_mapped.log 2>&1 \
	  || (tail -20 $(TRIAL_DIR)/cone/cone_mapped.log; false)
	@grep -A12 "^=== trial_cone" $(TRIAL_DIR)/cone/cone_mapped.log
