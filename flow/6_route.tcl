# Stage 6: global route, repair on routed estimates, fill, detailed route
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl
load_stage 5_cts
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
unset_case_analysis [get_ports $scan_enable_port]
restore_scan_input_hold
if {[info exists hold_after_route]} {
  set_false_path -hold -from [get_ports $hold_after_route]
}
set_dont_use $dont_use_cells

if {[info exists global_route_script]} {
  source $global_route_script
}
run_hook before_route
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

# A route that leaves a few violations, most often at a macro's pins beside its supply
# rails, gets new starts with other seeds on the nets that are still unsound
proc router_violations {} {
  set handle [open $::pnr_dir/6_route_drc.rpt]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}
for {set seed 1} {$seed <= $route_retries && [router_violations] > 0} {incr seed} {
  puts "route: [router_violations] violations left, new start with seed $seed"
  detailed_route -output_drc $pnr_dir/6_route_drc.rpt -or_seed $seed
}
run_hook after_route

# The repair after the route reroutes its nets, so the report is taken again on the final wires
detailed_route -check_only -output_drc $pnr_dir/6_route_drc.rpt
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
