# Abstract of the routed top with every shape as it lies, for the chip's view of its pins
source $::env(FLOW_DIR)/common.tcl
read_db $pnr_dir/7_finish.odb
write_abstract_lef -bloat_factor 0 $::env(ABSTRACT_FILE)
