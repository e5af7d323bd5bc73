Run 28: slice power, the chains' ends, row ends and a slew stage
================================================================

Run 27 left two goals of release 1.2 missed at the top: power 286.19 mW
against 280.9 mW, and port skew 25.15 ps against 10 ps. This run reads the
cause of each, changes the flow at that cause and lays both levels out again
on eight threads. The RTL is unchanged.

Slice power
-----------

Sign-off's instance table of the Run 27 slice showed 1,212 scan flops at
``SDFHx4`` (3.43 mW, 2.83 uW each against 1.82 uW at ``SDFHx1``) and 718 at
``SDFHx2``, where synthesis had left all but 40 at drive 1. The placement
stage's setup repair had sized 11,200 cells up. Its reading of the placed
slice was -24 ps of setup after the tree, where sign-off read +60 ps on the
routed slice: the slice's stages aimed at a sign-off reading with crosstalk,
while sign-off times both levels by the cell tables, as the top's stages
already aimed. A power recovery (``repair_timing
-recover_power``, 30 ps of setup kept) after the tree's setup repair changed
no cell, because on that reading there was no slack to give.

.. list-table:: Slice trials, each read by sign-off's ``power`` and ``slack``
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Trial
     - Power
     - Setup (SS)
     - Hold (FF)
     - Cells
   * - Run 27 (crosstalk aim, setup margins 25 and 15 ps)
     - 51.05 mW
     - +60.0 ps
     - +9.47 ps
     - 6,931 um2
   * - Tables' aim, margins 25 and 15 ps
     - 48.20 mW
     - +20.6 ps
     - +8.9 ps
     - 6,390 um2
   * - Tables' aim, margins 45 and 40 ps (four threads)
     - 48.59 mW
     - +44.0 ps
     - +8.6 ps
     - not read
   * - Tables' aim, margins 55 and 48 ps (the build; three and eight threads alike)
     - 48.42 mW
     - +43.2 ps
     - +9.58 ps
     - 6,431 um2

Release 1.3 keeps the slice's setup above +40 ps, so the second trial, whose
setup was +20.6 ps, was not taken; the build is the fourth (SIGNOFF PASS, 28
checks). With the tables' aim the placement repair sized 918 cells up
instead of 11,200, and the tree stage added 224 hold buffers instead of 833.

Port skew
---------

Run 27's port skew was one register, ``u_col0.column_data[225]``, at +25.1 ps
at FF in shift mode. It was the first flop of chain 32, which the snake took
at the band's south-east corner; in shift mode its SI is a port input. It hung
on its own leaf of the column's gated tree, 100 um of wire from the branch
buffer above it. The chain's two ends are now taken from the registers that
are port registers in functional mode already, on the free clock and outside
the synchronizers (flow notes, section Scan), so that shift mode adds no port
register of its own. The port tracing that the clock stage used moved to
``flow/port_registers.tcl`` for both.

The clock stage also gained the second pass that Run 27 had tried in a scratch
session: buffers above a late leaf at its fastest, up to five levels, to faster
twins, and leaves of early port registers to slower twins.

Slew and IR drop on the first top
---------------------------------

The first top of this run, on the slice of the tables' aim with the margins of
25 and 15 ps, met power (275.29 mW), port skew (9.0 ps), setup (+10.036 ps)
and hold (+6.048 ps), and failed two limits:

::

   FAIL  electrical   13 of 19 items passed
           fail slew/func/SS: 1 pins over; worst output10707/A 0.333 ns (at most 0.32)
   FAIL  ir           2 of 3 items passed
           fail drop/VDD: 2.3686 % (at most 2.2), 14.9 mV at _23078_ (262.251, 202.77)

``output10707`` drives ``scan_out[33]``. Its input net runs 244 um from the
east strip to the scan pins on the south edge behind one ``INVx13``; the
router's extraction read 21 ps of slew at its end and sign-off's 333 ps. The
top now has a stage ``6_slew`` after the balance, which repairs slew and load
limits with 5% in hand on sign-off's extraction of the ECO (flow notes, section
Top slew on sign-off's extraction). On that top it put three buffers on two
nets.

The drop lay on one rail stretch: the rows beside the east memory column
begin 0.7 um east of a ``VDD`` M5 strap, which they do not reach, and 4.7 um
short of the next, so the cells of that stretch are fed from one side only.
Every row end farther than 2.7 um (half the strap pitch) from a strap of either
supply is now kept free of cells to 2.7 um from it, before global placement
(1,153 um2, 3,144 stretches; design plan, section Power). The drop then read
1.41% on ``VDD``.

.. list-table:: Tops of this run, read by sign-off's ``slack``, ``clocks``, ``electrical``, ``ir`` and ``power``
   :header-rows: 1
   :widths: 36 12 12 12 14 14

   * - Top
     - Setup
     - Hold
     - Port skew
     - IR drop, VDD
     - Other
   * - First: slice of margins 25 and 15 ps, no slew stage, no row ends kept
     - +10.036 ps
     - +6.048 ps
     - 9.0 ps
     - 2.37%
     - slew 0.333 ns at ``output10707/A``; power 275.29 mW
   * - Row ends kept before global placement, slew stage
     - +10.847 ps
     - +4.892 ps
     - 10.71 ps (``u_east.east_valid``, SS)
     - 1.41%
     - power 275.09 mW
   * - Row ends kept in the ECO stage instead (over 4.05 um, 894 um2)
     - stage reading +6.65 ps
     - not read
     - stage reading -13.2 ps
     - not read
     - slew 0.367 ns on ``scan_en`` pins of a reorder column; not taken
   * - Row ends before placement, slice of margins 55 and 48 ps
     - +11.712 ps
     - +5.236 ps
     - 14.57 ps (``u_east.amp_llr[237]``, SS)
     - 1.40%
     - power 277.43 mW

On the last of these the clock stage refused to slow the early leaves of the
strip's south taps because the stage's worst setup, on a posterior input that
the balance mends afterwards, moved by 0.01 ps with the mean; the stage now
allows a tenth of a ps from its start on setup and hold, as it did on the
spread.

Tap offsets written again
-------------------------

The clock table of the last top read the slices' registers 15 to 26 ps before
the top's mean at SS, each slice's clock driver at the slowest cell of the
tree balance's ladder, and the tap offsets of ``flow/dmap/clock_offsets.tcl``
up to 8 ps off what that top measured for several taps (the slices 3 to 5 ps). Offsets written again
from that top gave a top whose detailed route kept 15 to 47 violations through
two new starts and into a third; the run was stopped, and the offsets of release 1.3 stay.

Results
-------

Lines from the two reports:

::

   SIGNOFF PASS dmap_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  goals        6 of 7 items passed
           fail port_skew_ns: 0.014931 (at most 0.01)
   SIGNOFF OPEN dmap (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, faults, record

The build is the last top of the table above, with its slew stage clearing the
one-row keep-outs before the fillers go back: without fillers over them, 248
n-wells of the cut rows reached no tap in sign-off's ``lvs`` check. With the
fillers in, sign-off read that top differently: setup +10.507 ps against
+11.712 ps, hold +5.689 ps against +5.236 ps, port skew 14.93 ps against
14.57 ps; the fillers carry no signal, and why the readings moved was not
traced. Figures
are sign-off's, from the runs with ``--record``: the slice's on commit
``2e440de`` (DEF ``8fa97485``), the top's on commit ``2a8202f`` (DEF
``16181a06``).

.. list-table:: Sign-off of both levels, Run 27 against Run 28
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Run 27
     - Run 28
     - Target
   * - Slice verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
     - PASS
   * - Slice setup at SS, hold at FF
     - +60.0 ps, +9.47 ps
     - +43.2 ps, +9.58 ps
     - above +40 ps, at least +6 ps
   * - Slice power, leakage
     - 51.05 mW, 1.137 mW
     - 48.42 mW, 0.988 mW
     - reported
   * - Top verdict
     - SIGNOFF OPEN, goals open (power, port skew)
     - SIGNOFF OPEN, 29 passed, goals open (port skew)
     - PASS
   * - Top setup at SS, hold at FF
     - +10.438 ps, +7.478 ps
     - +10.507 ps (``post_llr[641]``), +5.689 ps (``post_llr[283]``)
     - at least +10 ps and +4 ps
   * - Top port skew
     - 25.15 ps (shift, FF)
     - 14.93 ps (SS, every mode, ``u_east.amp_llr[237]``)
     - at most 10 ps
   * - Top power
     - 286.19 mW
     - 277.37 mW
     - at most 280.9 mW
   * - Top IR drop, VDD, VSS, VDD_SNS
     - 2.04%, 1.70%, 1.79%
     - 1.40%, 1.62%, 1.79%
     - at most 2.2%
   * - IR drop, slice plus top, VDD and VSS
     - 2.29%, 1.95%
     - 1.64%, 1.87%
     - at most 2.5%
   * - Flat setup and hold
     - +10.438 ps, +7.478 ps
     - +10.507 ps, +5.689 ps; inside the slices +43.2 and +9.6 ps
     - at least +8 ps and +3 ps
   * - Clock table at SS: east port registers, slices
     - -9.9 to +1.0 ps; -0.3 to +3.5 ps
     - -15.0 to +7.5 ps; -26.3 to -14.7 ps
     - within 10 ps
   * - Clock-pin slew at TT, top
     - 31.0 ps
     - 48.0 ps
     - at most 60 ps
   * - SLVT share, slice and top
     - 7.7%, 8.0%
     - 7.1%, 8.0%
     - top at most 10%
   * - Hand-off read-back, SS setup and FF hold
     - +8.7 ps, +6.3 ps
     - +2.7 ps, +3.4 ps
     - not negative
   * - Synthesized cells, slice and top
     - 39,232 and 16,033
     - 39,232 and 16,127
     - reported

Scan shift passed through 8 of 8 chains in the slice and 41 of 41 at the top,
the routing and floorplan checks of both levels passed, and the spare check of
both levels passed (reach 16.3 to 18.4 um in the slice, 23.0 to 24.2 um at the
top, whose row ends now push logic further from the grid of spares).

Not run or not checked
----------------------

* ``make signoff`` did not run as one command from a clean checkout, and the
  landing check (``bash .ci/run``) was not rehearsed on these commits. The
  parts ran one by one on the build folder: both flows, sign-off of both levels
  with ``--record``, the project's own checks of both levels, the spare lists
  and the hand-off with its read-back and comparison.
* Why the top's mean clock arrival moved about 20 ps later than in Run 27 was
  not traced; the slices' registers and the east port registers stand early by
  as much.
* Slice mutant 4 survived this run's sign-off, as it had before Run 27.
