Run 08: first clock tree and routing attempt at the top
=======================================================

The top was taken through the clock tree with the stage scripts of the
slice, the tree builder balancing the slices' clock pins with the insertion
delay in the slice's timing view. The result is far from the plan's clock
structure and far from timing:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - placement (ideal clocks)
     - +20.3
     - 0
     - n/a
   * - clock tree
     - -85.8
     - -24,253
     - -14.9

The top's own registers are clocked about 405 ps after the clock pin and the
slices' clock pins about 195 ps after it, so the tree reaches the slices'
internal registers near the top's registers, as intended. The misses are in
two places::

    post_valid (input, 440 ps budget) -> u_east.east_valid           -77.6
    u_west.west_data[273]             -> u_slice2 (east slice input)  -44 to -56

The east strip's registers are clocked 50 ps before the mean arrival that
their port budgets count from, which the plan limits to 30 ps, and the west
register to an east slice is about 300 um that repair covered with three or
four buffers of 80 to 120 ps each. A first routing attempt on the earlier
placement (before the macros were put on tracks) ran its routed repair for
over 20 minutes with 12,000 to 22,000 violations left per pass and was
stopped as not converging.

Next, as the plan states: a trunk from the south channel that passes south of
the sensor keep-out, with the east strip's and west end's port registers on
leaves balanced to the mean arrival, and the west-to-east-slice transfer on
the upper layers (M5 and M7) so that it fits one cycle.
