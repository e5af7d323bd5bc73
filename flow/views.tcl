# Timing view of the routed block at one corner, from constraints without the driving cell
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl
read_libraries
read_db $pnr_dir/7_finish.odb
read_constraints
set_propagated_clock [all_clocks]
set_layers
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_timing_model -library_name ${design}_$corner $::env(VIEW_FILE)
