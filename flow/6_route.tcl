# Stage 6: global route, repair on routed estimates, fill, detailed route
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl
load_stage 5_cts
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
unset_case_analysis [get_ports $scan_enable_port]
restore_scan_input_hold
set_dont_use $dont_use_cells

global_route -congestion_report_file $pnr_dir/6_route_congestion.rpt
estimate_parasitics -global_routing

# Repairs on global routes; their cells get routes at the end of the session
global_route -start_incremental
set_dont_use $repair_dont_use
repair_timing -setup -max_utilization $repair_max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization
detailed_placement
global_route -end_incremental

# Fill before the detailed route, so that no filler meets a finished wire
filler_placement $fill_cells
global_connect

detailed_route -output_drc $pnr_dir/6_route_drc.rpt
run_hook after_route
check_placement -verbose

save_stage 6_route 1

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
file delete -force $pnr_dir/6_route.rpt
report_to 6_route.rpt report_design_area
report_to 6_route.rpt report_worst_slack -max
report_to 6_route.rpt report_worst_slack -min
report_to 6_route.rpt report_tns
report_to 6_route.rpt report_clock_skew
report_to 6_route.rpt report_checks -path_delay max -group_path_count 3 -digits 1 -fields {cap slew}
report_to 6_route.rpt report_checks -path_delay min -group_path_count 3 -digits 1
report_to 6_route.rpt report_check_types -max_slew -max_capacitance -max_fanout -violators
