# Crossings between clk and ring_clk, read by every mode

# Handshake synchronizers
# Each four-phase request or acknowledge enters the other domain only at the
# first stage of a dmap_sync. The wire is bounded to one clk period, and hold
# has no meaning between unrelated clocks.
set sync_inputs [get_pins {u_control.*_sync.stage1*/D}]
set_max_delay -ignore_clock_latency 677.9 -to $sync_inputs
set_false_path -hold -to $sync_inputs

# Held configuration and status
# The held register is loaded only while its handshake is idle and stays
# still until the acknowledge returns, so the copy gets the same bound as the
# request and no hold check. The testbench asserts both in its crossing reset
# sweeps (config_held_still, config_load_after_reset, and status_held_still,
# status_load_after_reset below; make bench-reset).
set held_set [get_cells {u_control.u_config_crossing.held_set*}]
set copied_set [get_pins {u_control.u_config_crossing.cfg_set*/D}]
set_max_delay -ignore_clock_latency 677.9 -from $held_set -to $copied_set
set_false_path -hold -from $held_set -to $copied_set

# The status snapshot crosses back the same way.
set held_status [get_cells {u_control.u_status_crossing.held_status*}]
set copied_status [get_pins {u_control.u_status_crossing.snapshot*/D}]
set_max_delay -ignore_clock_latency 677.9 -from $held_status -to $copied_status
set_false_path -hold -from $held_status -to $copied_status
