# Parasitics of one routed level, for timing across the hierarchy
source $::env(FLOW_DIR)/common.tcl
read_libraries
read_db $pnr_dir/7_finish.odb

# Without -for_timing, so that a fault in the routed metal stops the stage
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
