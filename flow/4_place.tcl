# Stage 4: timing-driven placement, scan chains, electrical repair, legal placement
source $::env(FLOW_DIR)/common.tcl
source $flow_dir/scan.tcl
source $flow_dir/spares.tcl
load_stage 3_pdn

set_dont_use $dont_use_cells
run_hook placement

if {[info exists place_script]} {
  source $place_script
}
global_placement -timing_driven -density $place_density

# Chains by location, once the flops have their rough places
scan_stitch $pnr_dir/scan_chains.txt

# Spare groups join after the chains, which take only clocked registers
if {[info exists spare_script]} {
  source $spare_script
}

# A buffer on every port, so that no port meets logic directly
buffer_ports -inputs -outputs
if {[info procs hold_port_buffers] ne {}} {
  hold_port_buffers
}

estimate_parasitics -placement
repair_design
detailed_placement

puts "--- before setup repair"
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Setup repair without SLVT, which the products already use up to their share
set_dont_use $repair_dont_use
repair_timing -setup
if {[info procs restore_port_buffers] ne {}} {
  restore_port_buffers
}
detailed_placement
improve_placement
check_placement -verbose

# New buffers and scan cells join the supplies
global_connect

save_stage 4_place 1

# Reports at SS on estimated wires
estimate_parasitics -placement
file delete -force $pnr_dir/4_place.rpt
report_to 4_place.rpt report_design_area
report_to 4_place.rpt report_worst_slack -max
report_to 4_place.rpt report_tns
report_to 4_place.rpt report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1
report_to 4_place.rpt report_checks -path_delay min -group_path_count 3 -digits 1
report_to 4_place.rpt report_check_types -max_slew -max_capacitance -max_fanout -violators
report_to 4_place.rpt report_net -connections $scan_enable_port

# Congestion estimate from a global route that may overflow
if {[info exists global_route_script]} {
  source $global_route_script
}
global_route -allow_congestion -congestion_report_file $pnr_dir/4_place_congestion.rpt -verbose
