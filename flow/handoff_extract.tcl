# Parasitics of one routed level for the hand-off, extracted as sign-off extracts them
source $::env(FLOW_DIR)/common.tcl
foreach name [info vars extra_*] {
  set $name [string map $::env(HANDOFF_VIEW_MAP) [set $name]]
}
set corner SS
read_libraries
# The routed layout, or the stage that EXTRACT_DEF names
if {[info exists ::env(EXTRACT_DEF)]} {
  read_def $::env(EXTRACT_DEF)
} else {
  read_def $pnr_dir/7_finish.def
}

# The extraction takes cut resistance from the technology, which the kit's LEF
# leaves empty, so the cuts get the platform's figures (setRC.tcl, in ohms).
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
