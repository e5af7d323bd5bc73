# dmap, scan shift mode (times in ps, loads in fF)

# Clocks
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 20 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# Test controls for shift
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The reorder macros have a typical view only, so they carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Scan chains
# Chains 0 to 39 (the slices' and the top's clk chains) shift on clk, chain 40 on ring_clk.
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 40} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$clk_outside -max 2000 [get_ports $clk_scan_in]
set_input_delay {*}$clk_outside -min 0 [get_ports $clk_scan_in]
set_output_delay {*}$clk_outside -max 2000 [get_ports $clk_scan_out]
set_output_delay {*}$clk_outside -min 0 [get_ports $clk_scan_out]
set_input_delay {*}$ring_outside -max 2000 [get_ports {scan_in[40]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[40]}]
set_output_delay {*}$ring_outside -max 2000 [get_ports {scan_out[40]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[40]}]

# Functional pins
# They are still timed while shifting, because the functional D pins of the
# scan flops stay timed when scan_en selects SI.
set_input_delay {*}$clk_outside -max 2000 [get_ports {sym_* post_* rst_n}]
set_input_delay {*}$clk_outside -min 0 [get_ports {sym_* post_* rst_n}]
set_output_delay {*}$clk_outside -max 2000 [get_ports {amp_* sign_*}]
set_output_delay {*}$clk_outside -min 0 [get_ports {amp_* sign_*}]
set_input_delay {*}$ring_outside -max 2000 [get_ports {ring_in_* ring_rst_n}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_* ring_rst_n}]
set_output_delay {*}$ring_outside -max 2000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

source [file join [file dirname [info script]] crossings.sdc]
