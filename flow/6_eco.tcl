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
# The level's own edits after the repair: the cells that they change are placed,
# and their nets routed, again
if {[info exists eco_after_script]} {
  run_hook edits_begin
  source $eco_after_script
  run_hook edits_end
  # The router takes the fillers out to place the edits; they go back in every gap
  filler_placement $fill_cells
}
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
