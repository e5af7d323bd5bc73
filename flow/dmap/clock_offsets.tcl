# Clock tap offsets in ps at SS and FF: how much farther each tap's registers and each
# slice's registers lay from the top's mean arrival on the routed database, in sign-off's
# extraction, than after the tree on estimated wires. Written by flow/clock_offsets.py
# from the clock tables of Run 21, trial c14; not edited by hand.
set clock_offsets(clk_tap_center_north_east) {-5.0 -3.4}
set clock_offsets(clk_tap_center_north_west) {-8.2 -5.2}
set clock_offsets(clk_tap_center_south_east) {-1.9 -2.1}
set clock_offsets(clk_tap_center_south_west) {-2.6 -2.3}
set clock_offsets(clk_tap_center_south_west_1) {-3.4 -2.7}
set clock_offsets(clk_tap_strip_north_end_inner) {4.3 2.5}
set clock_offsets(clk_tap_strip_north_end_outer) {9.0 5.8}
set clock_offsets(clk_tap_strip_north_inner_inner) {4.9 3.6}
set clock_offsets(clk_tap_strip_north_inner_outer) {4.8 3.5}
set clock_offsets(clk_tap_strip_north_inner_outer_1) {5.2 3.8}
set clock_offsets(clk_tap_strip_north_outer_inner) {-4.2 -1.7}
set clock_offsets(clk_tap_strip_north_outer_outer) {-3.9 -1.9}
set clock_offsets(clk_tap_strip_south_end_inner) {5.1 4.0}
set clock_offsets(clk_tap_strip_south_end_outer) {9.9 6.6}
set clock_offsets(clk_tap_strip_south_inner_inner) {5.3 4.0}
set clock_offsets(clk_tap_strip_south_inner_outer) {7.9 5.3}
set clock_offsets(clk_tap_strip_south_outer_inner) {-3.1 -1.5}
set clock_offsets(clk_tap_strip_south_outer_outer) {-2.6 -1.6}
set clock_offsets(clk_tap_west_east_north) {-18.4 -11.2}
set clock_offsets(clk_tap_west_east_south) {-19.2 -12.1}
set clock_offsets(clk_tap_west_west_north) {-21.9 -13.3}
set clock_offsets(clk_tap_west_west_south) {-22.3 -13.6}
set clock_offsets(u_col0.u_gate.u_icg) {-8.6 -5.4}
set clock_offsets(u_col1.u_gate.u_icg) {3.0 1.0}
set clock_offsets(u_col2.u_gate.u_icg) {9.2 5.9}
set clock_offsets(u_slice0) {-13.9 -9.0}
set clock_offsets(u_slice1) {-13.6 -8.7}
set clock_offsets(u_slice2) {-0.3 -0.8}
set clock_offsets(u_slice3) {2.3 1.1}
