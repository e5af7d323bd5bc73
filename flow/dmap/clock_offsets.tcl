# Clock tap offsets in ps at SS and FF: how much farther each tap's registers and each
# slice's registers lay from the top's mean arrival on the routed database, in sign-off's
# extraction, than after the tree on estimated wires. Written by flow/clock_offsets.py
# from the clock tables of the first build of the release 1.3 base; not edited by hand.
set clock_offsets(clk_tap_center_north_east) {-7.6 -4.2}
set clock_offsets(clk_tap_center_north_west) {-9.0 -5.2}
set clock_offsets(clk_tap_center_south_east) {-3.5 -2.2}
set clock_offsets(clk_tap_center_south_west) {-2.7 -1.7}
set clock_offsets(clk_tap_center_south_west_1) {-3.1 -1.7}
set clock_offsets(clk_tap_strip_north_end_inner) {5.3 2.9}
set clock_offsets(clk_tap_strip_north_end_outer) {6.6 4.2}
set clock_offsets(clk_tap_strip_north_inner_inner) {0.5 0.9}
set clock_offsets(clk_tap_strip_north_inner_outer) {2.1 1.8}
set clock_offsets(clk_tap_strip_north_outer_inner) {-3.9 -1.8}
set clock_offsets(clk_tap_strip_north_outer_outer) {-5.3 -2.8}
set clock_offsets(clk_tap_strip_south_end_inner) {3.2 2.1}
set clock_offsets(clk_tap_strip_south_end_outer) {5.8 4.0}
set clock_offsets(clk_tap_strip_south_inner_inner) {2.2 2.0}
set clock_offsets(clk_tap_strip_south_inner_outer) {5.1 3.4}
set clock_offsets(clk_tap_strip_south_outer_inner) {-1.7 -1.0}
set clock_offsets(clk_tap_strip_south_outer_outer) {-1.2 -0.5}
set clock_offsets(clk_tap_west_east_north) {-18.6 -11.3}
set clock_offsets(clk_tap_west_east_south) {-19.2 -11.9}
set clock_offsets(clk_tap_west_west_north) {-23.6 -14.1}
set clock_offsets(clk_tap_west_west_south) {-24.6 -14.4}
set clock_offsets(u_col0.u_gate.u_icg) {-8.7 -5.3}
set clock_offsets(u_col1.u_gate.u_icg) {10.8 6.1}
set clock_offsets(u_col2.u_gate.u_icg) {11.6 6.0}
set clock_offsets(u_slice0) {-11.2 -6.9}
set clock_offsets(u_slice1) {-11.1 -6.9}
set clock_offsets(u_slice2) {-0.1 -0.5}
set clock_offsets(u_slice3) {2.2 1.1}
