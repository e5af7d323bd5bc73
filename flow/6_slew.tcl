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
# The router takes the fillers out to place the edits; they go back in every gap
filler_placement $fill_cells
check_placement -verbose
global_connect

save_stage 6_slew 1

file delete -force $pnr_dir/6_slew.rpt
report_to 6_slew.rpt report_design_area
report_to 6_slew.rpt report_worst_slack -max
report_to 6_slew.rpt report_worst_slack -min
report_to 6_slew.rpt report_check_types -max_slew -max_capacitance -violators
