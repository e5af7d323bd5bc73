# Stage 5: clock tree, then setup and hold repair behind it
source $::env(FLOW_DIR)/common.tcl
load_stage 4_place
set_dont_use $dont_use_cells

# Clock wires run on M5, whose resistance is a third of the platform's estimate
set_wire_rc -clock -layer M5
if {[info exists cts_script]} {
  source $cts_script
}
set cts_options {}
if {[info exists cts_clock_nets]} {
  lappend cts_options -clk_nets $cts_clock_nets
}
if {[info exists cts_apply_ndr]} {
  lappend cts_options -apply_ndr $cts_apply_ndr
}
run_hook tree_options
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew {*}$cts_options
set_propagated_clock [all_clocks]
if {[info exists cts_after_script]} {
  source $cts_after_script
}

# Port budgets count from the mean arrival of the tree, so the constraints are read again
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# scan_en is left free here, so that the shift paths of the chains get their hold repair too
unset_case_analysis [get_ports $scan_enable_port]
restore_scan_input_hold
if {[info exists hold_after_route]} {
  set_false_path -hold -from [get_ports $hold_after_route]
}

set_dont_use $repair_dont_use
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

save_stage 5_cts 1

estimate_parasitics -placement
file delete -force $pnr_dir/5_cts.rpt
report_to 5_cts.rpt report_design_area
report_to 5_cts.rpt report_clock_skew
report_to 5_cts.rpt report_clock_latency
report_to 5_cts.rpt report_worst_slack -max
report_to 5_cts.rpt report_worst_slack -min
report_to 5_cts.rpt report_tns
report_to 5_cts.rpt report_checks -path_delay max -group_path_count 3 -digits 1 -fields {cap slew}
report_to 5_cts.rpt report_checks -path_delay min -group_path_count 3 -digits 1
report_to 5_cts.rpt report_check_types -max_slew -max_capacitance -max_fanout -violators
