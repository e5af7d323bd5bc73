Run 15: static IR drop of the top with the slices' power
=========================================================

Run 13 left the top's static IR drop at 3.87% on VDD and 4.08% on VSS once
each slice counted with the 49.1 mW of its own run (limit then 2.0%, now
2.2%). Sign-off takes each slice pin's current at the middle of that pin, and
the solver's current map showed every M6 strap's current entering at one
point, 4.7 um of M6 from the nearest top via on the west slices. A trial with
one M7 strap pair over each slice's center line reached 2.98% and 3.19%.

Each run below is ``signoff run --only ir`` on a routed top, with each slice
at 49.1 mW. The drop maps are the solver's voltage files (``ir/NET.voltage.csv``)
read in 25 um tiles.

15a. Landing segments. The slice's abstract now publishes each M6 strap as
1 um pin segments under the top's M7 straps, which repeat every 4.536 um on
each net, and the top lands a 4 x 7 cut VIA67 stack on each segment's middle.
The stripe offsets were also found to count to a stripe's middle, not its
edge, so the M7, M8 and M9 straps had sat half a width off the landings and
the bumps; they are on them now. The bump array is laid out from the die
center, so the two ``VDD_SNS`` bumps displace only the center VDD bump.

::

    fail drop/VDD: 2.3146 % (at most 2.2), 14.6 mV at clkbuf_leaf_79_clk_trunk_wire_1 (276.048, 99.09)
    fail drop/VSS: 2.2068 % (at most 2.2), 13.9 mV at clkbuf_1_0__f_clk_trunk_wire_1 (157.086, 165.24)

The map no longer peaked at the slices. VDD peaked at 14 to 15 mV in the
east strip near the spine's corners, where the strip's port registers and
clock leaves draw current 30 to 50 um east of the last VDD bump column
(x = 250.1 um). VSS peaked at 13.9 mV at the clock tree's root buffers just
south of the sensor keep-out, and the sensor's own ground pin read 13.3 mV
(2.11%).

15b. Bumps and mesh. A column of five VDD bumps now stands over the east
strip, on the outermost M9 power strap whose pad fits the die (x = 289.0
um), and the sensor's ground has a VSS bump of its own south of its ground
bars, on the nearest M9 ground strap west of the center (147.3, 125.1). M8
and M9 carry nine 1.776 um straps of each net per 50 um bump pitch in place
of five 2 um straps, which is as dense as the 1 um spacing beside wide straps
allows (64% of each layer against 40%). A first whole sign-off run of this layout
still fed the grid at the 24 VDD and 36 VSS bumps of the array alone,
because the configuration's feed points had not been written again, and the
drop passed there at 1.96%. Run 16 feeds it at all 29 VDD and 37 VSS bumps.

.. list-table:: Static IR drop at the top (each slice at 49.1 mW)
   :header-rows: 1

   * - Run
     - VDD
     - VSS
     - VSS at the sensor
     - VDD_SNS
   * - 13e, one point a strap
     - 3.87%
     - 4.08%
     - not read
     - 1.78%
   * - 15a, landing segments
     - 2.31%
     - 2.21%
     - 2.11%
     - 1.78%
   * - 15b, bumps and M8/M9 mesh (Run 16)
     - 1.58%
     - 1.84%
     - 1.60%
     - 1.78%

The slice's own drop fed at the landing points is in Run 14 (0.27%).

In Run 16 the worst VDD and VSS points are clock leaf buffers in the spine's
east end at its corners with the strip, (275.1, 201.7) and (276.4, 98.8). The
summed drop of slice and top is 1.85% on VDD and 2.09% on VSS (``make
ir-sum``).
