Runs 05 and 06: first placement of the top
==========================================

The top was placed at full size around the four slices, first with an outline
view made from the slice's floorplan and pin table (run 05), then with the
routed slice's own abstract and Liberty (run 06). The die is 334.8 um square
(112,091 um2): two slices of 113.0 um, the 11.7 um channel and the 20.7 um east
strip give 259.3 um of width, and two slices of 113.1 um with the 104.4 um
spine give 332.8 um of height, rounded up to the 2.16 um grid.

Run 05 missed by 189 ps, and all of the worst paths ended at ``scan_out``::

    u_slice2 -> scan_out[22]   -189.3
    u_slice2 -> scan_out[30]   -100.3
    u_slice2 -> scan_out[27]    -86.9

The functional constraints bounded the scan ports by one clk period, so the
200 um from the slices' scan pins to the south channel had to fit in 678 ps.
No functional or capture cycle reads these ports, and shift mode times them at
the 5 ns scan period, so that period is now their bound outside shift mode. The
worst ``clk`` paths were -12.8 ps (``u_slice2/sym_data[47]``), -6.7 ps
(``u_east.spine_amp_llr[374]``) and -3.7 ps (``u_col0.write_data[89]``). The
east output registers first sat about 40 um from their pins and missed by up to
85 ps, so placement now keeps the 1,924 east port registers inside the 20.7 um
strip beside their pins.

Run 06, with the real slice views and the new bound, placed with +21.9 ps and
no negative slack, and with +20.3 ps once every port got its buffer (which the
slice's sign-off asked for, run 07). Global routing on the placed top shows no overflow. The two
cuts that the plan named are read from the global routes:

.. list-table::
   :header-rows: 1

   * - Cut
     - M2
     - M4
     - M6
     - All horizontal layers
   * - sensor, x = 167.5 um
     - 461 / 2121
     - 682 / 1591
     - 498 / 1406
     - 1641 / 5118 (32%)
   * - memory column 2, x = 259.8 um
     - 267 / 355
     - 210 / 266
     - 1300 / 1662
     - 1777 / 2283 (78%)

Each figure is nets crossing over free tracks. The easternmost memory column
is the tight cut, as the plan expected, with M6 at 78%.

Not checked in these runs: hold with a built clock tree, and the sensor's
M1 to M4 keep-out against real wires (the blockage is in place and checked,
the wires come with routing).
