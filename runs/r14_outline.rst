Run 14: the slice shaped for a square die
==========================================

The first full pass (Run 13) used a square slice, which left about 75 um of
the die's width empty over its whole height. The slice is now shaped for the
square die, as the design plan derives in its Size section, and the top was
laid out anew on the smaller die. The runs below were judged at placement and
global route first, and each change went into the next run with its cause.

.. list-table:: Outline before and after
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 14
   * - Slice core (um)
     - 110.9 x 111.0
     - 131.3 x 94.0
   * - Slice placed utilization (sign-off)
     - 63.8%
     - 63.6%
   * - Die (um), area (um2)
     - 334.8 square, 112,091
     - 300.24 square, 90,144
   * - Spine height (um)
     - 106.4
     - 105.84
   * - East strip (um)
     - 48.6 (with the spare width)
     - 20.74
   * - Congestion, sensor cut (all horizontal layers)
     - 33%
     - 37.1%
   * - Congestion, easternmost memory column
     - 78%
     - 81.1%

Slice
-----

14a. With the new outline the window memories moved, and the router left
1,038 violations at the pin edges of the mirrored ones and then stopped
trying (``DRT-9976``). The memories' signal pins are 24 nm squares right
beside their M4 supply rails, and whether the router reaches them depends on
where the pin edge falls against the 0.144 um repeat of the vertical tracks.
The memories are now moved by whole sites to the offsets that routed clean
in the first layout (0.026 um for mirrored ones, 0.072 um for the others).
The next run left 3 violations at one pin, and a new router start with
another seed cleared them, so the route stage now retries up to three seeds
while violations remain.

14b. Setup fell from +61 ps to about +2 ps in the flow's own reading. The
worst paths are products inside a lane whose capture register sits on a leaf
29 ps earlier than its launch register; the tree's skew limit is 30 ps.
Setup repair after the tree now aims at 25 ps and the ECO at 15 ps. The
sign-off reading of the slice is +55.2 ps setup and +3.4 ps hold (Run 16).

14c. The slice's own IR drop, fed only at the landing points, was 0.45% with
landings every 9.07 um and 0.27% with landings every 4.54 um (limit 0.3%).
The drop was worst under the window memories, whose M4 supply bars reach the
M6 straps through the M5 straps only.

Top
---

14d. Global routing overflowed: 5,409 nets had to cross the strip's west
edge, where only the spine's 5,157 horizontal tracks lie, because every slice
blocks M1 to M6. The placement showed the east port buffers legalized into the
spine's east end, outside the strip that holds their registers, so each east
port crossed the edge twice. The port buffers now join their registers'
region, and the crossing fell to about 3,500 nets. Repair then stopped at the
utilization bound (73.5% of the core against 70%, with the slices and
memories counted); the bound is 80% now.

14e. Detailed routing left 144 shorts at the two corners where the strip
meets the spine: the east registers beside the slices reach the spine there.
Global routing now holds back 40% of M2, M4 and M6 in an 8 um reach round
each corner, so the turns spread along the spine's east end. The route then
closed in 5 minutes.

14f. Setup after routing was -37 ps and then -56 ps after the ECO, on the east
ports. Two causes were read from the paths. The LLR outputs kept a port buffer
(45 ps) after their register and inverter, and the budget leaves 218 ps from
the mean arrival less the clock's derates. The east inputs had up to eight
hold cells, because at FF their registers came up to 78 ps after the
reference register while at SS they came earlier: the branch to the strip ran
on long narrow wires, whose delay does not fall from SS to FF as the cells'
does. A tree with buffers at most 50 um apart (to make every branch
cell-ruled) added 100 ps of insertion delay and did not narrow the spread, so
it was dropped. The LLR outputs lost their port buffers, which brought the
top to +0.4 ps setup and +0.3 ps hold.

14g. The grid change of Run 15 moved every cell, and the east inputs failed
again (-38 ps). The upper clock nets (68 of them, above the leaves) now have
a rule of five times the width and twice the spacing, which brought the top
back to +0.65 ps setup and +5.0 ps hold in the flow's reading.

The sign-off of that layout is in Run 16.
