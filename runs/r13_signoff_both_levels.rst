Run 13: whole sign-off of both levels
=====================================

The slice and the top were taken through the whole sign-off run on the
layouts of Run 10 and their repairs below. The first top run (13a, layout
10j) failed five checks; the fixes went into the grid, the GDS merge and the
sign-off configuration. On commit ``5ccf927`` the slice passed (13d) and the
top passed every check but static IR drop once the slices' power counted (13e).

First top run
-------------

::

    FAIL  lvs   dmap_slice is not drawn as in its library, u_slice1 (dmap_slice) is not at its place in the GDS
    FAIL  drc   rule/M4.W.2: 'Max. vertical width of M4 : 480nm' at (178.43, 154.99)
                rule/M6.W.2 at (167.40, 168.00); rule/M7.W.2 at (147.40, 168.00), (187.40, 168.00)
    FAIL  crossings  32 crossings with no [[crossing]] entry: scan_in[31] (asynchronous) to u_slice3.scan_in[7] (clk)
    FAIL  ir    drop/VDD: 11.57 % (at most 2), 72.9 mV at u_col2.u_buf1.u_macro
                drop/VDD_SNS: 8.9186 %, 56.2 mV at u_sensor
                drop/VSS: 12.525 %, 78.9 mV at u_col2.u_buf0.u_macro

Causes and fixes:

* The GDS merge took the slice's and the sensor's LEF paths as the kit's, so
  it drew empty cells and put the mirrored slices at the wrong origin. It now
  reads project views where they exist and streams the slice's own GDS.
* The sensor's supply wires broke the kit's largest widths. They were drawn
  anew, and then again for IR drop (below).
* The slices' scan inputs meet the slices' chain heads, which are sampled
  only while shifting. They are listed as a static crossing in functional and
  capture modes.
* The reorder macros' M4 supply bars were fed only by 0.12 um M5 straps from
  the gaps beside each column, because no M6 straps crossed the columns. The
  drop map showed 67 to 73 mV at the six macros and under 8 mV everywhere
  else. M6 straps at the spine's full pitch over the columns brought VDD to
  1.50%, but the router then left 1,753 violations at the easternmost column;
  at twice the pitch (a pair every 10.8 um) it routed clean. The M8 and M9
  straps went from 1.6 to 2 um.
* The sensor's supplies ran through one thin M3 stub, a few cuts of 6 to 17
  ohms and a 13 um M5 strap. They now have four M4 landings, six M5 straps,
  four M6 bars on each net, VDD_SNS stacks under its bumps, and, for the
  ground, the main M7 ground straps and an M8 bar up to the M9 ground straps.
  The solver's current map showed that about 6 mV of the ground's drop lies
  in the sensor's own pin and the stub of its width.

.. list-table:: Static IR drop at the top
   :header-rows: 1

   * - Run
     - Change
     - VDD
     - VSS
     - VDD_SNS
   * - 13a
     - layout 10j
     - 11.57%
     - 12.53%
     - 8.92%
   * - 13b
     - M6 over the columns at full pitch, sensor wires anew (router failed)
     - 1.50%
     - 2.34%
     - 1.86%
   * - 13c
     - columns at twice the pitch, 2 um M8 and M9
     - 1.55%
     - 2.21%
     - 1.97%
   * - 13c'
     - denser sensor cuts, M8 ground bar
     - 1.45%
     - 2.09%
     - 1.76%
   * - 13d
     - wider M8 ground bar out to the nearest bump columns
     - 1.70%
     - 1.97%
     - 1.78%

Last runs
---------

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Verdict
     - Setup (ps)
     - Hold (ps)
     - IR drop
     - Power (mW)
   * - 13d
     - slice
     - SIGNOFF PASS, 27 checks
     - +61.3
     - +4.4
     - 0.21%
     - 49.1
   * - 13d
     - top
     - 28 of 29 pass; levels failed
     - +7.4
     - +1.0
     - 1.97% (VSS, no slice power)
     - 74.6 (no slice power)
   * - 13e
     - top
     - 28 of 29 pass; ir failed
     - +7.4
     - +1.0
     - 4.08% (VSS, with slice power)
     - 270.9

13d ran the slice and the top side by side. The top's ``levels`` check failed
with "no run of its own has judged this GDS", because the slice's run had not
yet passed when the top's began, and so the top's IR drop counted no power
for the slices. Run alone afterwards, ``levels`` passed, and 13e repeated the
whole top run on the same layout. With each slice counted at the 49.1 mW of
its own run, the top's drop failed::

    FAIL  ir   drop/VDD: 3.8713 % (at most 2), 24.4 mV at u_slice0 (104.895, 277.02)
               drop/VSS: 4.0792 % (at most 2), 25.7 mV at u_slice3 (229.743, 57.78)

The solver's current map shows where: it takes each slice pin's current at
the pin's middle, and on the west slices the nearest top via on each M6 pin
row is 4.7 um away, which alone carries 2.7 mA through 6.2 ohms of M6. The
grid around the slices stays under 12 mV. A trial (13f) added a VDD and a
VSS M7 strap over every slice's center line, joined to every pin row and to
the M8 straps. It routed clean and brought the drop to 2.98% on VDD and
3.19% on VSS, still over the limit, so it was not kept. The miss stands in
``signoff/pending`` (``dmap:ir``, and ``ir_sum`` for the summed drop of 4.08%
on VDD and 4.28% on VSS). Top coverage was 100% of lines and 99.6% of
branches, and mutants 90% and 70%.

Flat timing of the same layouts, in the landing check of a fresh clone that
rebuilt both levels identically: +1.3 ps setup at SS and +0.0 ps hold at FF
(no failing endpoint) in func and capture, +380.6 ps and +0.0 ps in shift;
inside a slice +64.6 ps and +5.0 ps. The summed drop, slice plus top, is
1.91% on VDD and 2.17% on VSS without the slices' power (13d) and 4.08% and
4.28% with it (13e); VDD_SNS is 1.78% (the slice has no VDD_SNS).

The DRC deck ran on 232 of the die's 1,156 windows, as the sign-off command
samples them; the other windows were not checked in this run.
