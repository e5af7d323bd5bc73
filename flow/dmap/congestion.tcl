# Timing and route estimate of the placed top: worst paths at SS and the routes across the spine
source $::env(FLOW_DIR)/common.tcl
load_stage 4_place

estimate_parasitics -placement
file delete -force $pnr_dir/4_place_top.rpt
report_to 4_place_top.rpt report_worst_slack -max
report_to 4_place_top.rpt report_tns
report_to 4_place_top.rpt report_checks -path_delay max -group_path_count 3 -sort_by_slack -format full \
  -fields {fanout cap} -digits 1
report_to 4_place_top.rpt report_checks -path_delay max -group_path_count 3 -sort_by_slack -format end

if {[info exists global_route_script]} {
  source $global_route_script
}
global_route -allow_congestion -guide_file $pnr_dir/4_place.guide \
  -congestion_report_file $pnr_dir/4_place_congestion.rpt
