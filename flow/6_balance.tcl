# Stage 6 balance: the level's port paths balanced on sign-off's extraction of the
# routed ECO, by changes that move no wire (the level's balance_script)
#
# The router's own extraction reads the ports of the top a few ps off sign-off's,
# by an amount that differs from port to port, and a session with both corners
# takes one register at the mean arrival for both, where sign-off's sessions of one
# corner take one each. Here the layout of the clock stage is read with sign-off's
# extraction of the ECO (6_eco_signoff.spef; the clock stage changed masters only,
# no wire) and the SDC counts the port budgets from the registers that
# flow/port_reference.tcl found for each corner on the clock stage's layout.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl
foreach name $corners {
  source $pnr_dir/6_clock_reference_$name.tcl
}
load_stage 6_clock
set_propagated_clock [all_clocks]
read_spef $pnr_dir/6_eco_signoff.spef

source $balance_script

check_placement -verbose
save_stage 6_balance 1

file delete -force $pnr_dir/6_balance.rpt
report_to 6_balance.rpt report_design_area
report_to 6_balance.rpt report_worst_slack -max
report_to 6_balance.rpt report_worst_slack -min
report_to 6_balance.rpt report_tns
report_to 6_balance.rpt report_checks -path_delay max -group_path_count 3 -digits 1 -fields {cap slew}
report_to 6_balance.rpt report_checks -path_delay min -group_path_count 3 -digits 1
