Run 19: the top's clock edge at TT, and flat timing across both levels
=====================================================================

Run 18 left the top with one failing sign-off check (12 clock pins of the
east strip at 63.4 ps at TT, limit 60 ps) and flat timing failing on the LLR
outputs (-32.7 ps at SS). This run read the cause of each on the Run 18
layout, tried the changes below in scratch folders (five to seven threads;
runs repeat across thread counts, and the final layout built from the
committed scripts in ``build/dmap/pnr`` equalled trial l's routed DEF byte
for byte), judged each trial by sign-off's ``slack``, ``clocks`` and
``electrical`` groups and by flat timing, and then ran the whole sign-off of
both levels on commit ``cd98487``.

The clock edge at TT
--------------------

All 12 pins hang on one leaf net, ``clknet_leaf_257_clk_trunk_wire_1``: a
BUFx4 at (275.4, 201.2) um that drives 12 registers at y = 218 to 222 um. The
next worst pins (55 ps) hang on ``clknet_leaf_136_clk_trunk_wire_1``, a BUFx4
at (275.6, 98.6) um. The tree builder sets these leaf buffers at the strip's
corners with the spine, where the global-route script holds capacity back on
M2, M4 and M6 for the turns of the strip's data nets. In the routed DEF the
first net runs 70.3 um (56.2 um of it on M7) for a pin span of 29.3 um: from
its buffer 17.5 um south on M7, east on M6 at y = 183.6 um and back north on
M7; the second runs 57.6 um for a span of 22.9 um. These two run 41.0 and
34.7 um over their span; no other leaf net of the top runs more than 22.5 um
over its own. The detour is already in the route
stage's database, before the ECO. The buffer's own edge is 51 ps at TT and
the wire adds 12 ps (83.3 ps at SS at the far pins).

Fix: the route and ECO stages bound every clock net's routed length at 1.5
times its pins' span plus 10 um, by the router's own net-routing limits
(``clock_route_length_share``, ``clock_route_length_extra`` in
``flow/dmap/settings.tcl``; the hook in ``tools/``). Clock nets are then laid
first and give way last. 511 clock nets are bounded; 5 upper nets of the tree
end longer than asked, as the router reports. The two leaf nets take 32.9 and
31.2 um, and sign-off's worst clock-pin edge at TT is 49.1 ps
(``u_east.east_data[453]``). The slice sets no share and routes as before
(its routed DEF is unchanged).

Flat timing
-----------

Flat timing counts each port's budget from the mean clock arrival of all
registers, the slices' included; the top's own sign-off counts from the mean
of the top's registers. Read in the router's extraction at SS (flat sessions
and the ECO session of trial a):

.. list-table::
   :header-rows: 1

   * - Where
     - Top's registers
     - Slices' registers
     - All
   * - after the tree (estimated wires)
     - 373.9 ps
     - about 361 ps (pin 184, view 177)
     - n/a
   * - routed, trial a
     - 422.1 ps
     - 378.6 ps
     - 387.0 ps
   * - routed, trial i (slices fully balanced)
     - 420.5 ps
     - 427.0 ps
     - 425.8 ps

The routed top's branches to its own registers read 48 ps slower than the
tree builder's estimate, the short branches to the slices' clock pins 10 ps,
so the slices' registers come about 46 ps ahead of the top's and the flat
mean 36.8 ps ahead of the top's own. The LLR outputs then miss flat setup
although they keep 30 ps and more in the top's sign-off. Moving the slices'
clocks alone does not close it: the worst flat slack of the posterior
inputs and of the outputs sums to -8.2 ps on trial a (inputs +20.5, outputs
-28.7) and -16.1 ps on trial i (inputs -22.7, outputs +6.6), so no place of
the slices' clocks passes both on those cells. Each output path is the
register's QN, an inverter and one or two buffers into the port, and their
SLVT twins take 15 to 20 ps off it.

Fix, in the routed ECO (``flow/dmap/eco.tcl``): the register, inverter and
buffers of every output of both passes (LLRs, valid and frame start) take
their SLVT twins (2,874 cells, same footprint), and the ECO measures the
slices' lead on extracted wires (each slice's clock pin arrival plus the late
clock tree path of the slice's timing view at that pin's slew, against the
late mean of the top's registers) and puts BUFx2 buffers ahead of each
slice's leaf clock buffer until about 31 ps of lead remain. One BUFx2 each
(about 16 ps) took the lead from 46.9-49.7 ps to 30.7-33.5 ps. The repair
that follows mends the paths across the slices' edges.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change (on Run 18's scripts)
     - Sign-off (``slack``, ``clocks``)
     - Flat timing, worst at SS
   * - a
     - clock nets bounded in length (above)
     - setup -0.22 ps on one endpoint (``post_llr[570]``), hold passes;
       ``clocks`` passes, edge 49.1 ps
     - -28.7 ps (outputs)
   * - b
     - a tree repair in the ECO aimed at 72 ps at SS on register clock pins
     - not run: the repair changed no clock cell
     - n/a
   * - c
     - the 18 BUFx4 leaf buffers whose farthest register lies over 20 um
       away taken to BUFx8 after the tree
     - ``clocks`` fails: 71.7 ps on 90 pins; setup -4.4 ps (4)
     - n/a
   * - d
     - a, with the outputs' external delay raised by 45 ps for the ECO's
       repair alone
     - setup -15.3 ps (6, posterior inputs)
     - -25.1 ps (outputs)
   * - e
     - d, ECO setup margin 3 ps
     - setup -0.4 ps (2), hold -7.8 ps (30)
     - -24.5 ps, hold -1.0 ps
   * - f
     - a, ECO setup margin 3 ps
     - setup -0.23 ps (``post_llr[570]`` again), hold -9.7 ps (35)
     - n/a
   * - g
     - f, ECO hold margin 18 ps
     - setup -4.3 ps (5), hold -12.8 ps at FF (67), -2.7 ps at TT (6)
     - n/a
   * - h
     - a without the five-times-wide rule on the upper clock nets
     - setup -9.4 ps (288), hold passes
     - n/a
   * - i
     - a, the slices' clocks fully balanced (two BUFx4 each)
     - ``slack``, ``clocks`` and ``electrical`` pass (setup +1.7 ps, hold
       +1.3 ps)
     - -22.7 ps (posterior inputs); outputs +6.6 ps
   * - j
     - i with one BUFx4 each and the LLR outputs' cells in SLVT
     - ``slack``, ``clocks`` and ``electrical`` pass
     - inputs -2.2 ps; outputs -3.3 ps on ``sign_frame_start``, which kept
       its RVT cells
   * - k
     - j with BUFx2 (16 ps) in place of BUFx4 (27 ps)
     - ``slack``, ``clocks`` and ``electrical`` pass
     - inputs +6.4 ps; outputs -11.1 ps on ``sign_frame_start``; LLR
       outputs +7.3 ps
   * - l
     - k with the valid and frame-start outputs in SLVT too (final)
     - ``slack``, ``clocks`` and ``electrical`` pass
     - passes in every mode: setup +6.4 ps, hold +1.2 ps

Trials f and g show why margins alone do not settle the posterior inputs:
on trial a's layout, per endpoint of the 768 ``east_data`` inputs, sign-off's
setup at SS minus the router's reading averaged -3.9 ps with a spread of
6.5 ps (-12.2 to +11.5), and hold at FF -4.8 ps (down to -20.1). On
``post_llr[570]`` the router read +10.6 ps of setup where sign-off read
-0.22 ps: the two extractions place the register at each corner's mean, from
which the budget counts, 11.8 ps apart relative to the capturing register.
Trial h shows that the wide rule of the upper clock nets is not the whole of
that difference.

Final layout
------------

Trial l as committed (``983e384`` and ``cd98487``, with the hook in
``27c5fb5``). The slice's stage inputs changed with the route and ECO
scripts, so its flow ran again; its routed DEF is unchanged (md5
``99ade294``). Whole sign-off of both levels, each with ``--record``, on the
tree of the commit that lands this record (the layouts' scripts are those of
``cd98487``; ``signoff/pending`` empty)::

    SIGNOFF PASS dmap_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS dmap: 30 passed; not applicable: frozen, antenna, faults, record
    PASS  slack        54 of 54 items passed
    PASS  clocks       24 of 24 items passed
            slew/func/TT 50.255 ps (at most 60), u_east.east_data[453]$_DFF_P_/CLK; 0 of 6824 pins over
            port_skew/func/FF/clk 0.028899 ns (at most 0.033895), u_east.amp_llr[628]$_DFF_P_/CLK
    PASS  ir           3 of 3 items passed
            drop/VDD 1.581 %, drop/VDD_SNS 1.7817 %, drop/VSS 1.9867 % (at most 2.2)

- The slice: setup +55.2 ps, hold +3.4 ps, as in Run 16 (same layout); the
  slice's run took 13 minutes on eight cores, the top's 25.
- The top: worst setup +1.526 ps at SS (func and capture) on
  ``post_valid`` to ``u_east.east_frame_start``, worst hold +1.053 ps at FF
  (func and capture) on ``post_llr[589]`` to ``u_east.east_data[589]``. Both
  are posterior inputs at the strip, whose window between hold at FF and
  setup at SS Run 18 reads; the margins left are what the ECO leaves after
  its hold margin of 16 ps and setup margin of 0 on those endpoints, less the
  per-endpoint difference between the router's extraction and sign-off's
  (trials f and g).
- Clock edge at TT 50.3 ps at worst (from 63.4), port registers within
  28.9 ps of the mean (limit 33.9).
- Static IR drop of the top: VDD 1.58%, VSS 1.99%, VDD_SNS 1.78%, VSS at the
  sensor 1.60% (limit 2.2%); ``make ir-sum`` with the slice's 0.27% passes
  every net (VDD 1.85%, VSS 2.24%, VDD_SNS 1.78%, VSS at the sensor 1.60%,
  limit 2.5%).
- SLVT share of the top 26.4% (limit 28%), from 17.2%; of the slice 8.5%.
- Die 90,144 um2 (goal at most 93,000).

Flat timing (``make flat-timing``) on the same layout::

Flat timing of dmap with dmap_slice as u_slice0, u_slice1, u_slice2, u_slice3
    func     setup  SS     all                   6.4        0.0        0      72023
    func     hold   FF     all                   1.2        0.0        0      71934
    shift    setup  SS     all                 443.9        0.0        0      72022
    shift    hold   FF     all                   1.2        0.0        0      72017
    capture  setup  SS     all                   6.4        0.0        0      72017
    capture  hold   FF     all                   1.2        0.0        0      71930
    FLAT TIMING PASS: dmap, 3 modes, 0 problems
    SENSOR TIMING PASS: u_sensor, 0 problems

The worst flat hold, +1.192 ps at FF in every mode, is the scan path from
``u_east.amp_llr[141]`` (now an SLVT register) to the scan input of
``u_east.east_data[563]``; inside the slices hold keeps +3.5 ps, across the
slices' edges +27.5 ps.

Own checks on the same layouts, each run once and passed: ``make
check-route`` (both levels), ``make check-floorplan-top-routed``, ``make
scan-shift`` (slice 8 of 8 chains, top 41 of 41), ``make reset-fourstate
reset-random latency`` (amplitude 7 cycles, sign 8, limit 11), ``make
check-landings``, ``flow/check_slvt.py`` on both routed netlists, ``make
ir-sum``, ``make equivalence-top`` on the routed netlist, and ``make
handoff-checks`` (the hand-off, its read-back and the broken-view test).
The read-back, a usability check of the views and not a sign-off, timed
the posterior inputs at SS at -7.6 ps at worst (``post_llr[580]``; -0.9 ps
on Run 18's views).

After the record landed (commit ``79303b1``), ``signoff run --release``
passed for both levels on that commit (``dmap_slice``: SIGNOFF PASS, 28
passed; ``dmap``: SIGNOFF PASS, 31 passed, the ``record`` check among them
matching ``runs/signoff.csv``). CI ran from a fresh clone of ``79303b1`` with
an empty HOME and passed in 36 minutes, with the two release runs sharing the
machine; its routed DEFs of both levels equal the ones signed off (md5
``8e433d4d`` and ``99ade294``).
