Run 29: port skew and the slices' clocks
========================================

Run 28 left the top with one goal of release 1.2 missed, port skew at 14.93 ps
against 10 ps, and the project's clock table missing its 10 ps on the slices'
registers (15 to 26 ps before the top's mean at SS). This run reads both in
the clock stage and the tree, changes the clock stage, and lays the top out
again on eight threads. The RTL and the slice's layout are unchanged.

Port skew
---------

The early registers of Run 28 sat on leaves 6 and 11 of the east strip's tap
``clk_tap_strip_south_inner_outer``. The clock stage's log gave the reason it
kept them as they were:

::

   clock leaves: clkbuf_leaf_6_clk_tap_strip_south_inner_outer_clock kept as it was (port registers -14.3 to +8.7 ps, setup -3.22, hold 5.02 ps)

At the stage's start the worst setup was -3.10 ps, on ``post_llr[596]``, a
posterior input that the balance stage after it brings to its 10.5 ps aim.
With the slower twin the stage read -3.22 ps there, more than the tenth of a
ps that its rule allows from the start, so the twin was refused. Setup is now read without the posterior inputs, whose
paths form a path group of their own; without them the stage's worst setup
was +19.48 ps, on an output. The leaves were then taken, and the spread fell
to -11.4 to +8.0 ps.

The rest was one register at FF, ``u_west.beat_count[2]`` at -11.65 ps on leaf
0 of ``clk_tap_center_north_west``, a tap behind a ``BUFx3``. When leaf 1 of the
same tap took its slower twin, that sibling moved to -11.75 ps, one
thousandth of a ps past the rule, and leaf 1 was refused. Leaf 0 took its own
slower twin later in the pass, but leaf 1 was never tried again. The second
pass now repeats until a round changes nothing (three rounds at most): on this
top the rounds made 38, 3 and 0 steps, and the port registers read -8.5 to
+8.0 ps at the stage.

The slices' clocks
------------------

The slices' own insertion delay is 169.5 to 170.4 ps at SS in the slice of
Run 28, where the integration notes gave 181.0 to 184.7 ps from the slice's
views of Run 22, and the top's mean arrival at SS moved from 429.4 ps
(Run 27) to 449.6 ps. After the tree, each
slice's driver was at ``BUFx2``, the slowest cell of the tree balance's ladder,
and still 19.6, 19.6, 10.0 and 7.9 ps before its target.

Three changes of the tree ahead of routing each left a detailed route that
did not converge. The two of this run put the slices within 2 ps of their
targets after the tree, and their routes stalled beside the pins of the middle
reorder column (``u_col1``, x = 181 to 190 um); where the first one's
violations lay was not recorded.

.. list-table:: Tree changes ahead of routing
   :header-rows: 1
   :widths: 40 30 30

   * - Change
     - After the tree
     - Detailed route
   * - Tap offsets written again from Run 28's top (Run 28)
     - not recorded
     - 15 to 47 violations through two new starts, stopped
   * - A seventh stage on each side's shared branch
     - -1.8, +1.9, +0.9, +1.6 ps; 4,171 hold buffers
     - 23 to 131 violations after 20 minutes, mostly on M6 over the column's
       pin edge, stopped
   * - A seventh stage on each slice's own branch
     - +1.9, +1.9, -1.0, +1.2 ps; 3,730 hold buffers
     - 127 to 449 violations after 15 minutes, at the same edge, stopped

With the tree of Run 28 the route there converges (3,976 hold buffers). The
hold repair after the tree puts 93 buffers in front of that column, 40 of
them on its inputs; a change to the tree moves them, which we take to be why
the route stalls there, though that was not shown.

The clock stage now does the slices' part on the routed layout instead. Buffers
whose every sink is a slice's clock pin take slower Vt twins, one step at a
time from the slice's driver upwards, each kept only if the slices move towards
9 ps and the port registers, setup and hold keep the stage's terms. No cell or
wire is added, but the delay is set after routing, which release 1.2's target
for the slices asked to avoid.

::

   clock leaves: u_slice0 registers -7.4 ps at SS, -8.8 ps at FF
   clock leaves: u_slice1 registers -7.7 ps at SS, -9.0 ps at FF
   clock leaves: u_slice2 registers -3.2 ps at SS, -4.3 ps at FF
   clock leaves: u_slice3 registers -2.9 ps at SS, -4.6 ps at FF
   clock leaves: 6 steps of slice branch buffers

A first version went down from the trunk. Its first step, on the buffer that
the trunk drives, moved the top's registers through the trunk's load, sign-off's
register at the mean arrival changed, and the posterior inputs' balance ended
at +9.91 ps of setup, under the goal. Going from the driver up leaves the
trunk alone: the register at the mean and the balance (+10.30 ps on
``post_llr[268]``, all of whose cells are SLVT) stay as without the step.

Results
-------

The build is the top of the tree of Run 28 with the new clock stage. Lines
from the two reports, both on commit ``af40404``:

::

   SIGNOFF PASS dmap_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  clocks       24 of 24 items passed
           port_skew/func/SS/clk: 0.0085352 ns (at most 0.033895), u_east.amp_llr[537]$_DFF_P_/CLK at 0.4413, mean 0.4499
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS dmap: 30 passed; not applicable: frozen, antenna, faults, record

The slice's layout was not built again; its DEF (``9cb2f99a``) signs off with
Run 28's figures. Its sign-off ran again for the bench's arithmetic test, which now stops at the end of its vector file instead
of reading the last line twice. The top's sign-off of 29b, the same top
without the slices' steps, read the same setup, hold and port skew, and a
power 0.003 mW higher.

.. list-table:: Sign-off and the project's checks, Run 28 against Run 29
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Run 28
     - Run 29
     - Target
   * - Top verdict
     - SIGNOFF OPEN, goals open (port skew)
     - SIGNOFF PASS, 30 checks
     - PASS
   * - Top setup at SS, hold at FF
     - +10.507 ps, +5.689 ps
     - +10.272 ps (``post_llr[268]``), +5.332 ps (``post_llr[283]``)
     - at least +10 ps and +4 ps
   * - Top port skew
     - 14.93 ps
     - 8.54 ps (SS, every mode, ``u_east.amp_llr[537]``)
     - at most 10 ps
   * - Top power, leakage
     - 277.37 mW, 1.119 mW
     - 277.35 mW, 1.117 mW
     - at most 280.9 mW
   * - Top IR drop, VDD, VSS, VDD_SNS
     - 1.40%, 1.62%, 1.79%
     - 1.40%, 1.62%, 1.79%
     - at most 2.2%
   * - Clock table at SS: east port registers, slices
     - -15.0 to +7.5 ps; -26.3 to -14.7 ps
     - -8.5 to +7.4 ps; -7.5 to -2.6 ps
     - within 10 ps
   * - Clock table at FF: east port registers, slices
     - -4.8 to +6.5 ps; -14.7 to -7.9 ps
     - -4.2 to +6.5 ps; -8.9 to -4.3 ps
     - within 10 ps
   * - Clock-pin slew at TT, top
     - 48.0 ps
     - 48.0 ps
     - at most 60 ps
   * - SLVT share, top
     - 8.0%
     - 8.0%
     - at most 10%
   * - Hand-off read-back, SS setup and FF hold
     - +2.7 ps, +3.4 ps
     - +2.8 ps, +3.6 ps
     - not negative
   * - Flat setup and hold, sign-off's extraction
     - +10.507 ps, +5.689 ps
     - +10.3 ps (``post_llr[268]``), +5.3 ps; inside the slices +43.2 and +9.6 ps
     - at least +8 ps and +3 ps
   * - IR drop, slice plus top, VDD and VSS
     - 1.64%, 1.87%
     - 1.64%, 1.87%
     - at most 2.5%

Scan shift passed through 41 of 41 chains at the top and 8 of 8 in the slice,
the top's routed netlist is equivalent to the RTL, the routing, floorplan and
spare checks of both levels passed (spare reach unchanged, 16.3 to 18.4 um in
the slice and 23.0 to 24.2 um at the top), and the reset, latency and bench
runs of ``make signoff``'s own checks passed, the broken bench copies caught.

Not run or not checked
----------------------

* The figures above came from parts run one by one on the build folder.
  ``make signoff`` then ran as one command from a fresh clone of ``d1d9fbc``
  with an empty build folder (86 minutes, exit 0) and gave the same DEFs,
  verdicts and figures; the landing check passed from a fresh clone of
  ``8e8569f`` with an empty home folder (72 minutes), with the same top DEF.
* The top's setup goal holds by 0.27 ps on ``post_llr[268]``, whose cells are
  all SLVT; the balance stage left it 0.2 ps short of its own aim.
* Why the top's mean arrival moved 20 ps later in Run 28 was not traced.
* Slice mutant 4 can change no output (README, Open). Sign-off's proof of it,
  which has a time limit, proved it equivalent in this run's slice sign-off;
  it had timed out in Run 28 and in a trial configuration of this run with
  its time-outs tripled, which was not kept.
