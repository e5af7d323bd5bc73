# Layout settings of the top level
# Plain set lines only: flow/physical.py reads this file too.

# Design
set design dmap
set sdc_file constraints/dmap/func.sdc
set extra_lefs {lef/fakeram7_64x256.lef views/ondie_sensor.lef build/dmap/pnr/slice/dmap_slice.lef}
# Setup is repaired at SS and hold at FF; the reorder macros have a typical view only
set corners {SS FF}
# The slices' own layout goes into the top's GDS in place of their abstract
set extra_gds {build/dmap_slice/pnr/7_finish.gds}
set extra_libs_SS {lib/NLDM/fakeram7_64x256.lib views/ondie_sensor_ss.lib build/dmap/pnr/slice/dmap_slice_SS.lib}
set extra_libs_FF {lib/NLDM/fakeram7_64x256.lib views/ondie_sensor_ff.lib build/dmap/pnr/slice/dmap_slice_FF.lib}
# The typical list serves the top's own timing view alone, so it reads the slice's view where the slice writes it
set extra_libs_TT {lib/NLDM/fakeram7_64x256.lib views/ondie_sensor_tt.lib build/dmap_slice/views/dmap_slice_TT.lib}

# Slice views as the top reads them: the slice's own, or an outline until those exist
set slice_lef build/dmap/pnr/slice/dmap_slice.lef

# Floorplan
set floorplan_script flow/dmap/floorplan.tcl
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_halo 1.0
set die_margin_x 0.864
set die_margin_y 1.08
set slice_channel 11.664
set east_strip 20.736
set memory_channel 12.096
set memory_halo 2.0
set memory_gap 5.4
set memory_middle_gap 1.08
set sensor_keepout 6.0
set east_end_min 10.0
# The reorder macros and the sensor are turned, which takes their pins off the
# routing tracks at an exact place; the placer then moves each onto its tracks.
set macros_on_tracks 1

# Pins
set pin_end_margin 2.0
set pin_length 0.384
set pin_min_tracks 2
set west_pin_layers {M4 M6}
set east_pin_layers {M4 M6}
set south_pin_layers {M5 M3 M7}
set east_pin_span 200.0

# Routing layers
set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer M4
set max_clock_layer M7
set sensor_blocked_layers {M1 M2 M3 M4}

# Power grid: rails and M5/M6 straps in spine and strip, M7 to M9 over the whole die
set pdn_script flow/dmap/pdn.tcl
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_pitch 5.4
set m5_strap_offset 1.35
set m6_strap_width 0.288
set m6_strap_pitch 5.4
set m6_strap_offset 1.35
set m7_strap_width 0.544
# M7 pitch at most this, so that the straps fall alike over west and east slices
set m7_strap_pitch 5.0
# M8 and M9 straps per bump pitch: an odd count puts the ground straps under the VSS bumps.
# Nine a pitch at 1.776 um keep the 1 um spacing that the kit asks beside wide straps.
set m8_strap_width 1.776
set m8_straps_per_bump 9
set m9_strap_width 1.776
set m9_straps_per_bump 9
set bump_pitch 50.0
set bump_pad 16.0
set sensor_bump_offset 20.0

# Timing
# Sign-off times the top by the cell tables, without crosstalk, and its port
# budgets are fixed times from the interface, not shares of the period.
set timing_tables_alone 1

# Placement
set place_script flow/dmap/place.tcl
set port_buffer_exempt {test_mode}
set place_density 0.60
# Row ends more than half the M5 strap pitch from a strap of either supply stay free
# of cells to half the pitch from it (flow/dmap/rail_ends.tcl)
set rail_end_gap 2.7
set rail_end_reach 2.7
# Repair put clock inverters (CKINVDC) on long scan hops; they stay for the clock tree alone
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ* SDFL* DFFASRHQN* CKINVDC*}
# Repairs use no SLVT cells, and no RVT buffers: hold cells on the posterior inputs, whose
# delay at FF comes back about 2.2 times at SS in RVT against 1.9 times in LVT, would
# otherwise take the setup window that the port budgets leave
set repair_dont_use {*_ASAP7_75t_SL BUF*_ASAP7_75t_R}

# Scan: eight clk chains and one ring_clk chain of the top's own registers
set scan_swap_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_chains {clk {32 33 34 35 36 37 38 39} ring_clk {40}}
set scan_enable_port scan_en
set scan_buffer BUFx2_ASAP7_75t_R
set scan_exclude {}
# The chains' ends are port registers in shift mode: they are taken from the port
# registers of the functional mode on the free clock, outside the synchronizers
# (flow/scan.tcl, scan_end_choice)
set scan_end_held_ports {scan_en test_mode}
set scan_end_exclude {*_sync*}
# Shift mode times the reset ports as inputs of their clocks
set shift_timed_resets {clk rst_n ring_clk ring_rst_n}

# Spare groups, created after global placement; the posterior inputs' repair bars hold cells,
# so the strip's extra groups carry LVT and SLVT buffers
set spare_script flow/dmap/spares.tcl
set spare_pitch 25
set spare_reach 20
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_tie_pin L
set spare_masters {inv1 INVx1_ASAP7_75t_R inv4 INVx4_ASAP7_75t_R buf2 BUFx2_ASAP7_75t_R buf4 BUFx4_ASAP7_75t_R buf2l BUFx2_ASAP7_75t_L buf2s BUFx2_ASAP7_75t_SL nand2 NAND2x1_ASAP7_75t_R nor2 NOR2x1_ASAP7_75t_R aoi21 AOI21x1_ASAP7_75t_R oai21 OAI21x1_ASAP7_75t_R xor2 XOR2x1_ASAP7_75t_R dff SDFHx1_ASAP7_75t_R}
set spare_mix {inv1 inv4 buf2 buf4 buf2l buf2s nand2 nor2 aoi21 oai21 xor2 dff}
set spare_posterior_mix {buf2l buf2l buf2s buf2s}
set spare_corner_clearance 14

# Clock tree and repair behind it
# The tree builder balances the slices' clock pins with their own insertion
# delay from the slice's timing view, so the top's leaves land near the slices'.
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_max_skew 30
set cts_script flow/dmap/clock_tree.tcl
set cts_after_script flow/dmap/after_tree.tcl
set cts_apply_ndr none
set cts_no_timing 1
set cts_trunk_clearance 6.5
set clock_tree_buffer BUFx12_ASAP7_75t_L
set clock_tree_turn_pitch 8.0
set clock_tree_hop_most 40.0
set strip_hops 4
set clock_tree_margin 2.0
set center_tap_inset 4.0
set clock_gate_cell ICGx3_ASAP7_75t_L
set clock_gate_lift 3
set slice_clock_depth 6
set tap_registers_most 420
set clock_offsets_file flow/dmap/clock_offsets.tcl
set clock_root_ladder {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set setup_margin 10
set hold_margin 5
# The posterior inputs' hold is repaired on the routed database alone, in SLVT, because
# hold cells that the earlier stages add on estimated wires overshoot at SS
set hold_after_route {post_llr*}
set repair_max_utilization 80

# ECO on the routed database, against sign-off's reading. Its setup margin makes the
# repair give back hold cells of the posterior inputs where setup needs them (Run 21).
# On the base with spares the router read the ports' hold 3.5 to 4 ps over sign-off's,
# so the ECO's hold margin is set that much higher than release 1.2's.
set eco_setup_margin 10
set eco_hold_margin 8
# The ECO also bars the kit's hold cells, which slow down most from FF to SS
set eco_dont_use {HB*_ASAP7_75t_*}
set eco_script flow/dmap/eco.tcl
# The posterior inputs' buffers in SLVT, and the ECO's hold cells in SLVT alone: an SLVT
# cell's delay at FF comes back about 1.7 times at SS, an LVT one's about 1.9 times
set slvt_input_ports {^post_(llr|valid)}
# After the repair, the posterior inputs' cells take their LVT twins while setup at SS
# keeps 5 ps, or 8 ps once hold at FF reaches 11 ps, and inputs still under 11 ps of
# hold get LVT buffers (flow/dmap/eco_after.tcl).
# On the base with spares the router read the thinnest of these inputs' setup 5.7 to
# 7.9 ps under sign-off's and their hold about 4 ps over it, so 5 ps and 11 ps here
# are about 11 ps and 7 ps in sign-off.
set eco_after_script flow/dmap/eco_after.tcl
set eco_balance_setup 5
set eco_balance_setup_spare 8
set eco_balance_hold 11
set eco_balance_buffer BUFx2_ASAP7_75t_L
set eco_balance_buffer_cost 20
# and the east outputs under 60 ps of setup at SS take SLVT inverters and buffers, and up to two
# drive strengths more where that gains (the same script)
set eco_output_ports {amp_* sign_*}
set eco_output_setup 60
set eco_output_drives {2 3 4 5 6 8 10 12}

# Balance on sign-off's extraction (flow/6_balance.tcl, flow/dmap/balance.tcl): the
# routed ECO's database is extracted as sign-off extracts it, its ports are timed
# against the registers that sign-off's sessions of one corner take, and the
# posterior inputs' cells change Vt only, which moves no wire (the buffers of
# an input, or the cells of its worst path where it has no buffer chain). An input under
# balance_setup_aim of setup at SS takes faster twins while its hold at FF keeps
# balance_hold_aim; one under balance_hold_aim takes slower twins while its setup
# keeps balance_setup_aim; then SLVT cells go to LVT where setup keeps
# balance_setup_spare and hold balance_hold_aim; an input still short tries every
# combination of Vt of up to balance_search_cells cells. On the base of release 1.3
# this reading matched sign-off's to within 0.12 ps on all 771 endpoints, so the aims
# stand half a ps over the goals.
set balance_script flow/dmap/balance.tcl
set port_reference_clock clk
set balance_ports {^post_(llr|valid|frame_start)}
set balance_setup_aim 10.5
set balance_hold_aim 4.5
set balance_setup_spare 12
set balance_search_cells 5
set balance_output_ports {amp_* sign_*}
# and the port registers' clocks first, in a stage of their own (flow/6_clock.tcl,
# flow/dmap/clock_leaves.tcl): leaves of port registers over 9 ps from the mean take
# faster twins (sign-off's port skew goal is 10 ps); a late port register whose leaf
# is at its fastest steps up to balance_clock_levels buffers above it, and leaves of
# port registers over 9 ps before the mean take slower twins, in up to
# balance_clock_rounds rounds; the stage's setup leaves out the balanced inputs
set clock_leaf_script flow/dmap/clock_leaves.tcl
set balance_clock_aim 9
set balance_clock_levels 5
set balance_clock_rounds 3
set balance_constant_ports {scan_en test_mode}
# Slew and load limits with 5% in hand on sign-off's extraction (flow/6_slew.tcl),
# after the balance
set slew_stage_margin 5

# Routing and fill
# Clock nets are routed first, each within 1.5 times its pins' span and 10 um:
# two leaf nets of the strip, whose buffers stand at the strip's corners with the
# spine, went round those corners' crowded gcells on 57 and 70 um of wire and
# gave their registers a 63 ps clock edge at TT (Run 19)
set clock_route_length_share 1.5
set clock_route_length_extra 10
set global_route_script flow/dmap/global_route.tcl
set corner_reach 8.0
set corner_adjustment 0.4
set route_retries 3
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
