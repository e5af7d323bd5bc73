# Clock tap offsets in ps at SS and FF: how much farther each tap's registers and each
# slice's registers lay from the top's mean arrival on the routed database, in sign-off's
# extraction, than after the tree on estimated wires. Written by flow/clock_offsets.py
# from the clock tables of Run 21, trial c8; not edited by hand.
set clock_offsets(clk_tap_center_north_east) {-8.4 -4.9}
set clock_offsets(clk_tap_center_north_west) {-12.0 -6.6}
set clock_offsets(clk_tap_center_south_east) {-2.6 -1.9}
set clock_offsets(clk_tap_center_south_west) {-1.7 -1.5}
set clock_offsets(clk_tap_center_south_west_1) {-3.3 -2.4}
set clock_offsets(clk_tap_strip_north_end_inner) {4.8 3.1}
set clock_offsets(clk_tap_strip_north_end_outer) {9.3 6.0}
set clock_offsets(clk_tap_strip_north_inner_inner) {3.7 2.9}
set clock_offsets(clk_tap_strip_north_inner_outer) {5.5 3.8}
set clock_offsets(clk_tap_strip_north_outer_inner) {-1.6 -0.3}
set clock_offsets(clk_tap_strip_north_outer_outer) {-2.9 -1.4}
set clock_offsets(clk_tap_strip_south_end_inner) {6.0 4.1}
set clock_offsets(clk_tap_strip_south_end_outer) {9.2 6.0}
set clock_offsets(clk_tap_strip_south_inner_inner) {4.6 3.8}
set clock_offsets(clk_tap_strip_south_inner_outer) {8.0 5.5}
set clock_offsets(clk_tap_strip_south_outer_inner) {-0.1 -0.3}
set clock_offsets(clk_tap_strip_south_outer_outer) {-1.6 -0.9}
set clock_offsets(clk_tap_west_east_north) {-21.4 -13.1}
set clock_offsets(clk_tap_west_east_south) {-20.7 -12.7}
set clock_offsets(clk_tap_west_west_north) {-17.8 -11.3}
set clock_offsets(clk_tap_west_west_south) {-19.5 -12.2}
set clock_offsets(u_col0.u_gate.u_icg) {-8.3 -4.6}
set clock_offsets(u_col1.u_gate.u_icg) {1.5 0.4}
set clock_offsets(u_col2.u_gate.u_icg) {10.7 5.5}
set clock_offsets(u_slice0) {-13.5 -8.7}
set clock_offsets(u_slice1) {-13.3 -8.5}
set clock_offsets(u_slice2) {-1.9 -1.5}
set clock_offsets(u_slice3) {-0.7 -0.9}
