# Layout settings of the slice partition
# Plain set lines only: flow/settings.py reads this file too.

# Design
set design dmap_slice
set sdc_file constraints/dmap_slice/func.sdc
set extra_lefs {lef/fakeregfile_128x64.lef}
set extra_libs {lib/NLDM/fakeregfile_128x64.lib}

# Floorplan
set target_utilization 0.62
set utilization_tolerance 0.04
set area_growth 1.10
set core_margin 1.08
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_halo 1.0

# Pins
set pin_edge bottom
set pin_layers {M5}
set pin_min_tracks 2
set pin_end_margin 2.0
set pin_length 0.384

# Routing layers
set min_signal_layer M2
set max_signal_layer M6
set min_clock_layer M4
set max_clock_layer M6

# Power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_pitch 1.35
set m5_strap_offset 0.336
set m6_strap_width 0.288
set m6_strap_pitch 5.4
set m6_strap_offset 1.35
set power_pin_layer M6

# Timing
# Sign-off times the slice by the cell tables, without crosstalk
set timing_tables_alone 1

# Placement
set place_density 0.70
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ* SDFL* DFFASRHQN*}
set repair_dont_use {*_ASAP7_75t_SL}

# Clock tree and repair behind it
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_max_skew 30
set setup_margin 55
set hold_margin 7
# The floorplan band allows 4 points over the planned 62%
set repair_max_utilization 66

# ECO on the routed database, against sign-off's reading
set eco_setup_margin 48
set eco_hold_margin 8

# Hold at FF on sign-off's extraction, timed plainly (flow/6_hold.tcl). The
# stages before work at SS alone: their aim at sign-off reads hold at the window
# memories' pins some 20 ps under sign-off at FF, and with FF in them it asked
# for 1,800 to 2,300 hold buffers and filled the core.
set hold_stage_margin 6.5
set hold_stage_corners {SS FF}

# Routing and fill
set route_retries 3
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Scan
set scan_swap_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_chains {clk {0 1 2 3 4 5 6 7}}
set scan_enable_port scan_en
set scan_buffer BUFx2_ASAP7_75t_R
set scan_exclude {}

# Spare groups, created after global placement
set spare_script flow/dmap_slice/spares.tcl
set spare_pitch 25
set spare_reach 20
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_tie_pin L
set spare_masters {inv1 INVx1_ASAP7_75t_R inv4 INVx4_ASAP7_75t_R buf2 BUFx2_ASAP7_75t_R buf4 BUFx4_ASAP7_75t_R buf2l BUFx2_ASAP7_75t_L buf2s BUFx2_ASAP7_75t_SL nand2 NAND2x1_ASAP7_75t_R nor2 NOR2x1_ASAP7_75t_R aoi21 AOI21x1_ASAP7_75t_R oai21 OAI21x1_ASAP7_75t_R xor2 XOR2x1_ASAP7_75t_R dff SDFHx1_ASAP7_75t_R hold HB1xp67_ASAP7_75t_R}
set spare_mix {inv1 inv4 buf2 buf4 buf2l buf2s nand2 nor2 aoi21 oai21 xor2 dff hold}
set spare_window_mix {hold hold hold hold buf2 buf2}
