# Stage 6 hold: the thinnest hold ends at FF mended on sign-off's extraction of the
# routed ECO (a level's hold stage, between the ECO and the finish)
#
# The slice's stages time SS alone, on the router's extraction. Sign-off reads the
# wide wires of the slice's clock tree with more resistance, so hops between the
# gated and the free branches of the tree, most of them scan hops, come out a few
# ps thinner at FF than any reading of the flow shows. This session times FF and SS
# with sign-off's extraction of the ECO's layout, every end under hold_stage_margin
# gets hold buffers, and only the new cells are placed and their nets routed.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl
# SS comes along, so that no repair breaks a slew or load limit there
set corners $hold_stage_corners
load_stage 6_eco
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
unset_case_analysis [get_ports $scan_enable_port]
restore_scan_input_hold
read_spef $pnr_dir/6_eco_signoff.spef
set_dont_use $repair_dont_use

# The stages' aim at sign-off reads hold at the window memories' pins some 20 ps
# under sign-off's own timer, so this session times plainly, as sign-off does
run_hook plain_timing

report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -digits 1

# The fillers go first, or the repair finds no room beside the ends
remove_fillers
run_hook edits_begin
repair_timing -hold -hold_margin $hold_stage_margin -max_utilization $repair_max_utilization
run_hook edits_end
# The router takes the fillers out to place the edits; they go back in every gap
filler_placement $fill_cells
check_placement -verbose
global_connect

save_stage 6_hold 1

file delete -force $pnr_dir/6_hold.rpt
report_to 6_hold.rpt report_design_area
report_to 6_hold.rpt report_worst_slack -min
report_to 6_hold.rpt report_checks -path_delay min -group_path_count 3 -digits 1
