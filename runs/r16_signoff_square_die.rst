Run 16: whole sign-off of both levels on the square die
=======================================================

The slice and the top of Run 14, with the grid of Run 15, were taken through
the whole sign-off run, the slice first, since the top's ``levels`` check
needs the slice's run. Both runs renewed ``runs/signoff.csv`` with
``--record``. The project's own checks and the hand-off ran on the same
databases. The layouts were built from commit ``e820971`` (the runs' layout
files equal those that make builds from it).

Verdicts
--------

::

    SIGNOFF PASS dmap_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN dmap (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, faults, record

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Setup, worst mode and corner
     - +55.2 ps
     - +2.8 ps
   * - Hold, worst mode and corner
     - +3.4 ps (FF)
     - -9.7 ps (FF)
   * - Static IR drop
     - 0.27% (fed at the landing points)
     - VDD 1.58%, VSS 1.84%, VDD_SNS 1.78%; VSS at the sensor 1.60%
   * - Power
     - 49.15 mW
     - 275.5 mW, slices and sensor included
   * - Placed utilization
     - 63.6%
     - 73.8% of the core, slices and memories counted
   * - DRC, LVS
     - 0, pass
     - 0, pass
   * - Mutants (all, control)
     - 100%, 70%
     - 90% and 70%
   * - Die area
     - 12,831 um2
     - 90,144 um2 (goal at most 93,000)

By class
--------

Timing, slice. The slice's margin fell from +61.3 ps to +55.2 ps setup and
from +4.4 ps to +3.4 ps hold. The worst setup endpoints are the input
registers of the slice's symbol ports (``sym_frame_start`` to
``sym_frame_start_q``, from the port budget), and the worst hold endpoint
is an input of a window memory (from ``post_beat_q[2]``), whose typical-only
view asks 50 ps of hold that the delay cells meet with 3.4 ps to spare.

Timing, top. Setup passes in every mode and corner; its worst is
+2.8 ps at SS on the east posterior inputs (``post_llr[513]``). Hold
fails at FF on the same inputs, -9.7 ps at ``post_llr[632]``. The
endpoints behind both figures are the east strip's input registers. Sign-off
times the ports from the register at each corner's own mean arrival: at SS
that is a register of memory column 1, at FF an east register
(``east_data[748]``, 210 ps). The failing register sits on a leaf whose net
runs 50 um along the strip (45 ps at FF against 22 ps for a compact leaf),
so at FF it comes 54 ps after the reference, while at SS it comes before its
own reference. The hold cells that FF asks for then leave +30 ps of setup at
SS on that endpoint, and +2.8 ps on the worst one. Three changes to the
tree were tried (Run 14): buffers at most 50 um apart, five-times-wide
upper clock nets (this layout), and 20 um leaf clusters. With the sign-off
figures of this run, delay cells at the failing endpoints (one BUFx2 gives
about 9 ps at FF and 20 ps at SS) would close hold on 94 of the 151
endpoints that have under 3 ps and break setup on the other 57, so no ECO
was made. The row stands in ``signoff/pending``.

Electrical, DRC, LVS. Clean at both levels. The DRC deck runs on the windows
that the sign-off command samples.

IR drop. See Run 15. The top's feed points in ``signoff/dmap.toml`` were
written again from the floorplan for this run, with the east strip's VDD
column and the sensor's own VSS bump.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make flat-timing``
     - FAIL: func setup -26.0 ps at SS on the LLR outputs, hold -4.3 ps at FF
       on the posterior inputs; inside the slices +65.3 and +3.5 ps, across
       their edges +87.0 and +19.1 ps; sensor timing passes
   * - ``make scan-shift``
     - slice 8 of 8 chains, top 41 of 41
   * - ``make reset-fourstate``, ``make reset-random``
     - pass at both levels, from idle and from toggling unknown inputs, and
       from three random starts each
   * - ``make latency``
     - 7 and 8 cycles (limit 11)
   * - ``make check-route``, ``make check-floorplan-top-routed``
     - pass at both levels
   * - ``make check-landings``
     - the slice's 476 VDD and 522 VSS feed points equal its landings
   * - ``make ir-sum``
     - VDD 1.85%, VSS 2.09%, VDD_SNS 1.78%, VSS at the sensor 1.60%
   * - ``flow/check_slvt.py``
     - slice 8.5%, top 0.2% (limit 28%)
   * - ``make handoff handoff-readback handoff-readback-broken``
     - built in 42 s; read back at SS and FF; fails on a dropped pin and a
       dropped arc

Flat timing differs from the top's sign-off on the east ports because the
budgets then count from the mean arrival of all registers, the slices'
included. The LLR outputs' worst path is a register, an INVx1 that drives
13 fF to the pin with a 169 ps edge, and the port; the top's sign-off gives
that port +35.7 ps.

The hand-off read-back times every port of the one-instance wrapper at SS
and FF. Its worst setup at SS is -0.9 ps on ``post_llr[202]``, from the mean
of the registers as the timing model sees it; it checks that the views load
and time, not that the block meets timing.
