Run 27: both levels on the mended RTL
=====================================

Four faults of the frozen RTL were mended (design review, rows F1 to F4): a
frame start now moves to the next window slot only past a frame of 64 beats,
the reload after a ``clk`` reset starts once the ``clk`` side is out of reset
and carries the newest committed set, an armed set of noise scales and priors
keeps its own registers until a later apply is costed, and an armed set becomes
active at once until the first frame start after reset. Five design assertions
came back behind a qualifier that only the checks read. Every bench check of a
fault fails on the RTL before the mend (``eef5f01``) and passes after it. Both
levels were laid out again from the mended RTL on eight threads, and the slice
is now handed off in its base, so the base had to carry the hold repair that
release 1.3's metal revision made.

Slice hold at FF in the base
----------------------------

The slice's stages time SS alone. On the mended RTL its hold at FF in sign-off
came out +4.08 ps (ECO margins of release 1.3 and 8 ps), mostly on scan hops
between the gated and the free branches of the clock tree, where the launch
clock arrives 24 ps before the capture clock at FF:

::

   0.0053   slack (MET)    post_llr_q[110]$_DFF_P_/QN to g_amp[4].u_lane.product_low[1]$_DFF_P_/SI

Raising the stages' hold margins at SS moved that reading slowly and filled the
core, and timing FF in the stages gave a reading far under sign-off's, because
their aim at sign-off charges the window memories' 50 ps library hold in full at
FF. The trials, each read by sign-off's ``slack`` check:

.. list-table:: Slice trials on the mended RTL (route and ECO hold margins at SS)
   :header-rows: 1
   :widths: 34 33 33

   * - Trial
     - Flow
     - Sign-off
   * - Margins 7 and 8 ps, no hold stage
     - ECO reading: hold +4.8 ps (a port input)
     - hold +4.08 ps, setup +65.7 ps, 51.44 mW
   * - Margins 9 and 12 ps
     - ECO reading: hold +10.3 ps
     - hold +5.26 ps, setup +50.9 ps
   * - Margins 12 and 16 ps
     - route repair stopped at 65.3% of the core (RSZ-0025)
     - not run
   * - SS and FF in every stage
     - 2,332 hold buffers in the tree stage, route repair stopped at the
       utilization limit
     - not run
   * - FF in the ECO only
     - 1,813 hold buffers, ECO reading setup -11.05 ps
     - not run
   * - Hold stage at FF with the aim at sign-off
     - -26.9 ps at the window memories' read address, 910 ends, no room
     - not run
   * - Hold stage at FF, plain timing, margins 5 and 5 ps
     - 32 ends, "no room in the rows" (fillers in place)
     - hold -3.17 ps at ``raddr_in[4]`` of a window memory, the stage's reading
       to 0.01 ps
   * - Fillers out, margins 9 and 12 ps, stage margin 7.5 ps
     - 470 buffers, stage reading +9.59 ps
     - hold +9.61 ps, setup +43.4 ps
   * - Margins 7 and 8 ps, stage margin 6.5 ps, FF alone
     - 388 buffers, stage reading +9.56 ps
     - hold +9.47 ps, setup +47.3 ps, 51.05 mW; electrical failed on five
       drivers of window memory pins slowed to HB1xp67 (0.34 to 0.41 ns at SS)
   * - The same with SS and FF in the stage (the flow as built)
     - 388 buffers, stage reading +9.56 ps
     - SIGNOFF PASS, 28 checks: hold +9.47 ps, setup +60.0 ps, 51.05 mW

The hold stage (flow notes, section Slice hold on sign-off's extraction) reads
the ECO's layout with sign-off's extraction and times plainly, and its reading
matched sign-off's to 0.02 ps on the worst end in both trials that sign-off
read.

The top's balance
-----------------

The top's balance stage left three inputs short on the way, each read on
sign-off's extraction:

* ``post_frame_start`` at +6.97 ps of setup on the first top. It reaches
  ``u_east.east_frame_start`` through two inverters and an AND gate and has no
  buffer chain, so the balance now steps the cells of an input's worst setup
  path to faster twins as well (+12.01 ps in a scratch session).
* ``post_llr[583]`` at +9.88 ps on the second, behind three SLVT buffers: its
  RVT register took 50 ps of setup time for a 96 ps slew. Registers that an
  input loads may now take faster twins while the hold of the paths that they
  start keeps the aim (+12.01 ps; 29 registers on the build below).
* ``post_frame_start`` again at +6.30 ps on the third, after ``post_valid``
  took the buffer behind their shared AND gate back to LVT in its own turn.
  Inputs short of setup at the end take faster twins once more (+11.40 ps).

Results
-------

The figures below are sign-off's, from the runs with ``--record``: the slice's
on commit ``d455849`` (DEF ``dd32abb4``), whose feed points follow the new
landings, and the top's on ``443b812`` (DEF ``d275eac0``), the balance with
the outputs' cells back to LVT.

.. list-table:: Sign-off of both levels, release 1.3 against Run 27
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.3
     - Run 27
     - Target
   * - Slice verdict
     - SIGNOFF PASS, 28 checks (base)
     - SIGNOFF PASS, 28 checks
     - PASS
   * - Slice setup at SS, hold at FF
     - +63.7 ps, +4.6 ps (base); +53.7, +7.5 ps (revision)
     - +60.0 ps, +9.47 ps
     - above +40 ps, at least +6 ps
   * - Top verdict
     - SIGNOFF PASS, 31 checks
     - SIGNOFF OPEN, 29 passed, goals open (power, port skew)
     - PASS
   * - Top setup at SS, hold at FF
     - +10.658 ps, +4.783 ps
     - +10.438 ps (``post_llr[632]``), +7.478 ps (``post_valid``)
     - at least +10 ps and +4 ps
   * - Top port skew
     - 8.11 ps
     - 25.15 ps (shift, FF, ``u_col0.column_data[225]``)
     - at most 10 ps
   * - Top power
     - 279.92 mW
     - 286.19 mW
     - at most 280.9 mW
   * - Top IR drop, VDD, VSS, VDD_SNS
     - 1.58%, 1.84%, 1.78%
     - 2.04%, 1.70%, 1.79%
     - at most 2.2%
   * - Die, top
     - 90,144 um2
     - 91,446 um2 (302.40 um square)
     - at most 93,000 um2
   * - Slice die and core
     - 12,831 and 12,340 um2
     - 13,059 and 12,564 um2
     - reported
   * - Synthesized cells, slice and top
     - 39,338 and 16,025
     - 39,232 and 16,033
     - reported
   * - Mutants caught, slice (all, control)
     - 30 of 30, 14 of 20
     - 30 of 30, 15 of 20
     - 26 of 30, 14 of 20
   * - Mutants caught, top (all, control)
     - 27 of 30, 16 of 20
     - 26 of 30, 17 of 20
     - 26 of 30, 14 of 20
   * - Coverage, lines and branches
     - 100%, 100% at both levels
     - 100%, 100% at both levels
     - 90%

Lines from the two reports:

::

   SIGNOFF PASS dmap_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        54 of 54 items passed
   PASS  goals        1 of 1 items passed
   FAIL  goals        5 of 7 items passed
           fail port_skew_ns: 0.025148 (at most 0.01)
           fail power_mw: 286.19 (at most 280.9)
   SIGNOFF OPEN dmap (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, faults, record

The first top of this RTL also failed sign-off's IR check, whose feed points
lay on no wire of the larger die, and its ``rebuilt`` check on the pin order;
the feed points and ``doc/dmap_pin_order.csv`` were written again from the new
layout. The slice's sign-off feed points were written again from the new
landings after ``make check-landings`` found 544 VDD and 576 VSS points
missing.

Power
-----

The top's power rose from 279.92 mW to 286.19 mW, over release 1.2's goal of
280.9 mW. All of the rise is in the slices: sign-off counts each slice with the
51.05 mW of its own run, against 49.15 mW in release 1.3. Release 1.3's slice
(tag ``v1.3``) rebuilt with today's tools reads 49.50 mW, and its instances'
power against the mended slice's, both in sign-off's power run on the same
workload:

.. list-table:: Slice power by part, mW (sign-off's instance table)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part
     - Release 1.3 rebuilt
     - Mended RTL
     - Change
   * - Flattened logic (amplitude and sign lanes' gates)
     - 11.442
     - 12.366
     - +0.924
   * - Clock tree
     - 3.186
     - 3.399
     - +0.213
   * - Settings (``u_config``, armed set)
     - 0.564
     - 0.753
     - +0.189
   * - Hold buffers
     - 0.535
     - 0.515
     - -0.020
   * - All instances
     - 37.501
     - 39.048
     - +1.547

The hold stage is not the cause (51.44 mW without it). The armed set's
registers account for 0.19 mW and the clock tree for 0.21 mW; the rest is in
the lanes' flattened logic, and where in the workload it arises was not traced
further. Nothing was tried against it, and the goal stands as a miss in
``signoff/pending``.

The top's SLVT share
--------------------

On the third top the balance's 871 faster steps and 29 faster registers on the
posterior inputs took the top's SLVT share to 10.5% (3,464 of 33,045 cells,
target 10%). The ECO gives SLVT twins to the cells in front of every LLR output
under 60 ps of setup on the router's reading; on sign-off's reading most of
them have far more, so the balance now steps those back to LVT while their
output keeps 12 ps of setup and 4.5 ps of hold. 831 cells went back, and the
share is 8.0% (2,633 cells) with the worst setup and hold of the stage
unchanged.

Port skew
---------

Sign-off's port skew is 25.15 ps against the goal of 10 ps, in shift mode at
FF, on ``u_col0.column_data[225]``: a scan chain end, so a port register in
shift mode, +25.1 ps after the mean behind the 39 ps leaf ``clkbuf_leaf_53``
(already SLVT) below the column's clock gate. The clock stage only swaps the
leaves of late port registers. A scratch session of a wider clock stage, in
which the buffers above late leaves took faster twins up to five levels and
leaves of early port registers took slower ones, read that register at
+18.6 ps and every other port register within -9.3 to +9 ps; since it would
still miss the goal, it was not taken into the build, and the goal stands as a
miss in ``signoff/pending``.

Mutants
-------

Both levels meet the mutant bars (slice 30 of 30 and 15 of 20, top 26 of 30
and 17 of 20). Two survivors are new. Top 23 inverts the saturation test of the
``CNT_COLLISION`` counter: the old bench reached it through the fault of F1,
which made 64 window collisions in test=window, and with the mend no traffic at
the ports can make a read meet a write, so only the counter's reset and read
at 0 are checked. Slice 95, 99 and 103 lie in the armed set's costing
(``costed``, ``armed_cost_y``) and differ only when the slice's apply strobe is
high on two edges in a row, which the top never drives. The others (top 14,
18, 24, 99, 102, 105; slice 91, 97) are Run 20's under new numbers.

Not run or not checked
----------------------

* The landing check (``bash .ci/run``) passed from a fresh clone of
  ``443b812`` with an empty ``HOME`` in 68 minutes.
* ``make signoff`` did not run as one command from a clean checkout. Its parts
  ran one by one on the build folder emptied at the start of this run: both
  levels' flows, sign-off with ``--record``, the project's own checks of both
  levels and the hand-off with its read-back and comparison.
* The slice's routing check reads the ECO stage's hold (+4.38 ps at SS on the
  router's reading), not the hold stage's; it judges only that the slack is
  reported and not negative.
* The rise of the slices' power was located by part, not traced to the
  workload's phases.
* Slice mutants 95, 99 and 103 (the armed set's costing) need a bench that
  drives the slice's own ports; the sign-off bench reaches the slice only
  through the top.
