# Scratch route of a revision's changed nets; every other net comes in as special wiring and stays as it is
source $::env(FLOW_DIR)/common.tcl
source $::env(REVISION_SETTINGS)
read_libraries
read_def $::env(ROUTE_DEF)

set_routing_layers -signal $route_min_layer-$route_max_layer
source $platform_dir/setRC.tcl
global_route -verbose
detailed_route -output_drc $::env(ROUTE_DRC)
write_def $::env(ROUTE_OUT)
