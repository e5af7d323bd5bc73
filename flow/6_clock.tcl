# Stage 6 clock: clock leaves of the level's port registers, on sign-off's
# extraction of the routed ECO, by changes that move no wire (the level's
# clock_leaf_script; flow/6_balance.tcl tells how the layout is read)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl
foreach name $corners {
  source $pnr_dir/6_eco_reference_$name.tcl
}
load_stage 6_eco
set_propagated_clock [all_clocks]
read_spef $pnr_dir/6_eco_signoff.spef

source $clock_leaf_script

check_placement -verbose
save_stage 6_clock 1
