# Stage 6 ECO: the last setup and hold violations, mended on the routed database
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl
load_stage 6_route
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
unset_case_analysis [get_ports $scan_enable_port]
restore_scan_input_hold
set_dont_use $repair_dont_use
if {[info exists eco_dont_use]} {
  set_dont_use $eco_dont_use
}
run_hook before_route
if {[info exists eco_script]} {
  source $eco_script
}

# Only cells that the repair adds or resizes move, and only their nets are routed again
run_hook eco
check_placement -verbose
global_connect

save_stage 6_eco 1

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
file delete -force $pnr_dir/6_eco.rpt
report_to 6_eco.rpt report_design_area
report_to 6_eco.rpt report_worst_slack -max
report_to 6_eco.rpt report_worst_slack -min
report_to 6_eco.rpt report_tns
report_to 6_eco.rpt report_checks -path_delay max -group_path_count 3 -digits 1 -fields {cap slew}
report_to 6_eco.rpt report_checks -path_delay min -group_path_count 3 -digits 1
