# Stage 6 slew: slew and load limits mended on sign-off's extraction of the routed
# ECO (a level's slew stage, between the balance and the finish)
#
# The router's extraction reads a few long routed nets of the top far lighter than
# sign-off's: the scan output of one chain, 244 um from the east strip to the south
# pins behind one INVx13, read 21 ps of slew at its output buffer there and 333 ps
# in sign-off, against the limit of 320 ps, so no repair of the flow saw it. This
# session reads the balance's layout with sign-off's extraction of the ECO (the
# clock and balance stages change masters only, no wire), times plainly as sign-off
# does, and repairs every slew and load limit with slew_stage_margin percent in
# hand. Only the new and resized cells are placed and their nets routed.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl
load_stage 6_balance
set_propagated_clock [all_clocks]
read_spef $pnr_dir/6_eco_signoff.spef
set_dont_use $repair_dont_use
run_hook plain_timing

puts "--- before the slew repair"
report_check_types -max_slew -max_capacitance -violators

# The fillers go first, or the repair finds no room beside the nets
remove_fillers
run_hook edits_begin
repair_design -slew_margin $slew_stage_margin -cap_margin $slew_stage_margin \
  -max_utilization $repair_max_utilization
run_hook edits_end

# Keep-outs one row high (the row ends of flow/dmap/rail_ends.tcl) have served the
# placement and the repairs; without fillers over them the n-wells of the cut rows
# reach no tap. They go, and the fillers then go back in every gap, these included.
set block [ord::get_db_block]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set cleared 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMax] - [$box yMin] == $row_height} {
    odb::dbBlockage_destroy $blockage
    incr cleared
  }
}
puts "slew stage: $cleared keep-outs one row high cleared for the fillers"
filler_placement $fill_cells
check_placement -verbose
global_connect

save_stage 6_slew 1

file delete -force $pnr_dir/6_slew.rpt
report_to 6_slew.rpt report_design_area
report_to 6_slew.rpt report_worst_slack -max
report_to 6_slew.rpt report_worst_slack -min
report_to 6_slew.rpt report_check_types -max_slew -max_capacitance -violators
