# Parasitics of one routed level for the hand-off, from its database alone
source $::env(FLOW_DIR)/common.tcl
read_db $pnr_dir/7_finish.odb

# Without -for_timing, so that a fault in the routed metal stops the session
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
