# dmap_slice, functional mode (times in ps, loads in fF)

# Pin budgets
# Every transfer between a slice pin and a spine register is one clock cycle.
# After 20 ps of uncertainty and about 35 ps of setup, 620 ps of the 677.9 ps
# period remain for clock-to-output and wire. The spine side needs up to about
# 360 ps (a spine register with 80 to 110 ps clock-to-output, then up to 300 um
# of buffered wire at 45 to 85 ps per 100 um), so we give it 400 ps: inputs
# arrive 400 ps after the mean clock arrival, and outputs must leave 400 ps
# before the next one. That leaves 258 ps inside the slice, where every input is
# registered beside its pin and every output comes straight from a register.
# Scan pins get 2.3 ns outside at the 5 ns shift clock: the top's 2.0 ns port
# budget plus up to 0.3 ns of wire through the south channel.

# Clock
create_clock -name clk -period 677.9 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable held off
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
# Timing views for the top are written without the driving cell, which would
# otherwise be counted into every arc of the view.
if {![info exists ::slice_timing_views] || !$::slice_timing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]
# Each output drives a long spine wire at the top, so repair gets a slew
# limit at the pin itself.
set_max_transition 100 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The window macros have a typical view only, so they carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Spine inputs and outputs
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set spine_inputs [get_ports {sym_* post_* cfg_* rst_n}]
set spine_outputs [get_ports {amp_* sign_* err_collision}]
set_input_delay {*}$outside -max 400 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 400 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# Scan pins
# Scan data moves only while shifting, and shift mode times these pins at the
# 5 ns scan period. Here the chain heads and ends get that period as a bound
# and no hold check, because no functional or capture cycle reads them.
set_max_delay -ignore_clock_latency 5000 -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay -ignore_clock_latency 5000 -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
