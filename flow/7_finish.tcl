# Stage 7: the routed layout and its netlist and abstract for the level above
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl
load_stage 6_route

save_stage 7_finish 1
write_verilog -remove_cells [concat $fill_cells $tap_master] $pnr_dir/7_finish.v
write_abstract_lef -bloat_occupied_layers $pnr_dir/$design.lef
