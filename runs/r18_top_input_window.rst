Run 18: the posterior inputs' window at the top
==============================================

Run 16 left the top's hold at FF open on the east posterior inputs (-9.7 ps
on 81 endpoints, setup +2.8 ps at SS on the same inputs). This run read the
clock arrivals and the per-endpoint slacks of that layout, tried the changes
below in scratch folders (seven threads; the baseline rebuilt there equalled
Run 16's routed DEF byte for byte, so runs repeat across thread counts), judged
each by sign-off's ``slack`` group, and built the final layout from the
committed scripts.

What limits the window
----------------------

Sign-off times each port from the register nearest that corner's mean
arrival, with 440 ps of the 678 ps period outside. A posterior input then
needs its delay cells long enough for hold at FF and short enough for setup
at SS. With ``s`` the setup slack at SS and ``h`` the hold slack at FF of one
endpoint, and delay cells that come about 2.7 times slower at SS than at FF
(RVT buffers as the path reports show them, derates included), no buffering
can pass both unless ``s + 2.7 h`` is positive. On Run 16's layout that figure
was 30 to 45 ps for the registers in the strip's middle rows and 0.2 to 10 ps
for the 60 registers at its south and north ends (y under 75 um or over
225 um). Those registers sit behind leaves that came 15 to 22 ps after the
mean at both corners (read from the SS and FF clock arrivals of all 6,424
registers of the top), and a register that is late by the same time at both
corners costs the window about 1.7 times that time. The end leaves hang on
two upper nets that run 78 to 92 um from their buffer at the strip's middle
rows.

The sign-off extraction reads a wire at the layer's own resistance whatever
its width: the net ``clknet_5_7__f_clk_trunk_wire_1`` has a 68.5 um M7 run
at the five-times width of Run 14 that it reads as 859 ohm (12.5 ohm/um, the
layer's value at its default width), and 1,547 ohm from the driver to the
farthest leaf, where the router's own extraction reads 562 ohm and 23.1 fF
against sign-off's 14.2 fF. The wide rule therefore bought nothing at
sign-off, and it made the flow's repair see a faster tree to the strip than
sign-off times.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Sign-off (``slack``)
     - Worst ``s + 2.7 h`` (ps)
   * - a
     - none (baseline, seven threads)
     - as Run 16; DEF equal
     - +0.2
   * - b
     - leaf buffers of the strip moved to their registers' middle and held in
       the strip's region
     - setup -5.6 ps (57 endpoints), hold -10.1 ps (37)
     - -5.7
   * - c
     - b, and the upper clock nets at the tree builder's own rule
     - setup -21.3 ps (413), hold -3.1 ps (3)
     - +0.1
   * - d
     - c without b, tree skew limit 12 ps instead of 30
     - not run: the tree builder gave 53 ps of skew and the flow read
       -21 ps of setup
     - n/a
   * - e
     - upper clock nets at the tree builder's own rule alone
     - setup -41.3 ps (519), hold passes
     - -12.6
   * - f
     - e, with SLVT cells free for every repair
     - setup -23.7 ps (238), hold -0.03 ps (1)
     - -18.4
   * - g
     - a repeater halfway along each long hop to the strip's ends
       (``flow/dmap/clock_rules.tcl``)
     - setup -8.0 ps (62), hold -4.2 ps (33)
     - -2.1
   * - h
     - g, with every repair buffer in SLVT
     - setup -3.7 ps (6), hold -9.3 ps at FF on a scan input of the west
       port registers (9); SLVT 45.0% of the top's cells, over the 28% limit
     - +25.6
   * - i
     - SLVT ECO (below) and the LLR and sign output inverters at x3
     - not run: the upsized inverters overlapped their neighbours on the
       routed database and the placement check stopped the stage
     - n/a
   * - j
     - g, with the SLVT ECO on the posterior inputs
       (``flow/dmap/eco.tcl``)
     - setup passes (worst +10.9 ps), hold -3.4 ps at FF (53), -0.7 ps at
       TT (2); ``electrical`` fails: post_frame_start and post_valid lost
       their port buffers; SLVT 12.5%
     - +25.2

Trial h showed the lever: SLVT cells slow down less from FF to SS than RVT
ones (1.67 against 1.90 times in the kit's tables at a light load), so each
picosecond of hold at FF costs less setup at SS, and the window at the
strip's ends opened from about 0 to 25 ps. Trial j keeps that gain with SLVT
only on the posterior inputs: before the routed ECO, the 3,219 buffers on
those paths take their SLVT twins (same footprint, no new routing), and the
ECO's repair may add only SLVT buffers. Its remaining hold miss was the ECO's
own reading, 8.5 ps above sign-off's, on endpoints with 25 ps and more of
setup to spare.

   * - k
     - j, with the ECO's hold margin at 12 ps and the input port buffers held
       as they are through the repairs (``flow/dmap/port_buffers.tcl``)
     - whole run: ``slack`` passes in every mode and corner, ``electrical``
       passes; ``clocks`` fails: 63 port registers at SS up to 36.5 ps after
       the mean (limit 33.9) and 13 clock pins at TT with a 71.3 ps edge
       (limit 60), all behind the repeaters' leaves (run stopped after the
       timing groups)
     - n/a

Final layout
------------

Trial k without the repeaters: the SLVT delay cells on the posterior
inputs (``flow/dmap/eco.tcl``), the input port buffers held as they are
through the repairs, and the tree of Run 16. The repeaters had not widened
the window alone (trial g), and with them the strip's end registers broke
the clock checks (trial k). At an ECO hold margin of 12 ps, sign-off's
``slack`` read hold at FF -3.1 ps on 22 posterior inputs at the strip's
south end, whose setup at SS kept 15 ps and more (worst ``s + 2.7 h``
+14.4 ps); the margin went to 16 ps (commit ``f855c3b``), the layout of the
figures below.

Whole sign-off of the top on that layout, with ``--record`` (the slice's
layout files equal Run 16's, routed DEF md5 ``99ade294``, so its Run 16
sign-off stands)::

    SIGNOFF FAIL dmap (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, faults, record
    PASS  slack        54 of 54 items passed
    FAIL  clocks       21 of 24 items passed
            fail slew/func/TT: 63.429 ps (at most 60), u_east.east_data[478]$_DFF_P_/CLK; 12 of 6824 pins over

- Timing: setup and hold pass in every mode and corner: worst setup +0.008 ps
  at SS (func and capture), worst hold +0.9 ps at FF (capture). The Run 16
  hold row was taken out of ``signoff/pending``.
- Clocks: 12 clock pins of east strip registers have a 63.4 ps edge at TT
  (limit 60); Run 16's layout had 50.6 ps. The cause was not read in this
  run; the row stands in ``signoff/pending`` (added after this run, which
  therefore printed FAIL and not OPEN).
- Every other check passes, IR, DRC, LVS, power and mutants included.
- SLVT share of the top 17.2% (limit 28%), from 0.2%.

Own checks on the same layout: ``make check-route`` and
``make check-floorplan-top-routed`` pass; ``make scan-shift`` (top),
``make equivalence-top`` on the routed netlist and the hand-off with its
read-back and broken-view test pass. ``make flat-timing`` fails on setup
only: -32.7 ps at SS on the LLR outputs (``amp_llr[501]``), the budgets
counted from the mean of all registers, 36.8 ps before the top's own; hold
at FF passes (+3.5 ps inside the slices, +8.6 ps at the top), across the
slices' edges +106.4 and +26.7 ps. CI passed from a fresh clone of
``f855c3b`` with an empty HOME in 30 minutes and built the same top (its
flat timing read the same -32.7 ps).

Not run on this layout: the four-state and random reset runs and the latency
runs (RTL and bench unchanged since Run 16, where they passed), and
``make ir-sum`` against this run's IR reports.
