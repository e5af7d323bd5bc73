# dmap, functional mode (times in ps, loads in fF)

# Clocks
create_clock -name clk -period 677.9 [get_ports clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
set_clock_uncertainty -setup 20 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# Test controls held off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
# The timing view for the chip is written without the driving cell, which would
# otherwise be counted into every arc of the view.
if {![info exists ::top_timing_views] || !$::top_timing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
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

# West port
set_input_delay {*}$clk_outside -max 300 [get_ports sym_*]
set_input_delay {*}$clk_outside -min 0 [get_ports sym_*]

# East port
# Sign-off times each corner in a session of its own, so its slow corner counts the
# posterior inputs' late budget from one register and its fast corner the early
# budget from another. The layout's balance stage, which has both corners in one
# session, names these two registers (port_reference, found by
# flow/port_reference.tcl) and times the inputs as sign-off does.
if {[info exists ::port_reference]} {
  set post_late [list -clock clk -reference_pin [get_pins [dict get $::port_reference SS]]]
  set post_early [list -clock clk -reference_pin [get_pins [dict get $::port_reference FF]] -add_delay]
} else {
  set post_late $clk_outside
  set post_early $clk_outside
}
set_input_delay {*}$post_late -max 440 [get_ports post_*]
set_input_delay {*}$post_early -min 0 [get_ports post_*]
set_output_delay {*}$clk_outside -max 440 [get_ports {amp_* sign_*}]
set_output_delay {*}$clk_outside -min 0 [get_ports {amp_* sign_*}]

# Register ring
set_input_delay {*}$ring_outside -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# Scan pins
# Scan data moves only while shifting, and shift mode times these pins at the
# 5 ns scan period. Here the chain heads and ends get that period as a bound
# and no hold check, because no functional or capture cycle reads them.
set_max_delay -ignore_clock_latency 5000 -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay -ignore_clock_latency 5000 -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# Reset pins
# Each reset pin is asynchronous and reaches only the first stage of its own
# reset synchronizer, so it gets a bound of one clk period and no hold check.
set_max_delay -ignore_clock_latency 677.9 -from [get_ports rst_n] -to [get_pins {u_rst_sync_clk.stage1*/D}]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 677.9 -from [get_ports ring_rst_n] -to [get_pins {u_rst_sync_ring.stage1*/D}]
set_false_path -hold -from [get_ports ring_rst_n]

source [file join [file dirname [info script]] crossings.sdc]
