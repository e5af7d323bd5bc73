Run 30: the read latches' reset value, and both levels signed off again
=======================================================================

A fault that reset the six counters' HI latches of the register file to 1
instead of 0 passed every bench run: each test read a HI register only after
its LO register, which loads the latch, so the reset value never reached a
port. The interface's section Multi-byte values states that the latches reset
to 0 with the ring domain, and its section A ring reset that a ring reset
alone returns them to their reset values. No RTL was changed in this run.

The ring test
-------------

``test=ring`` now reads every HI register (``0x0C``, ``0x0E``, ``0x11``,
``0x13``, ``0x15``, ``0x17``, ``0x19``, ``0x1B``) right after power-up, before
any LO read, and expects 0. At its end, with ``CNT_UNMATCHED`` and
``CNT_MISSED`` both at 256 and their latches holding 0x01, it resets the ring
domain alone for its minimum length and reads ``CNT_UNMATCHED_HI`` and
``CNT_MISSED_HI`` before their LO registers, again expecting 0.

The fault is listed in the bench copies as ``read_latch_reset_one``.
``make bench-broken`` shows the run passing on the RTL and failing on the
copy:

::

   rtl                  test=ring   0.3 s  BENCH PASS                         passes
   read_latch_reset_one test=ring   0.3 s  BENCH FAIL 16 errors in test ring  caught, ERROR 2220.934 ns: ring_out_data is 0x01 at ring edge 277, expected 0x00 (mask 0xff)

The 16 errors are the six counter latches after power-up and the two after
the ring reset, each reported twice, once by the ring monitor against the
register model and once by the test's own expectation. The two sensor
latches are read too; no copy with a fault in them was run.

A bench fault met on the way
----------------------------

The slice's first sign-off of this run failed its ``coverage`` check:
``test=workload`` stopped at once in the coverage build with a null handle
read at the predictor's frame start, ``current == null || current.beats >=
64``. In that build the simulator had compiled the ``||`` as a bitwise or,
which reads both sides; a build of the same sources into another folder a few
minutes earlier had kept it short-circuit and passed, and each binary gave
its own result on every run. Five such tests in the predictor and one in the
window test now read a handle or a queue's first entry only after an ``if`` or
a ``return`` has checked it. The queues of structures and integers were left
as they were, since an empty one reads as a default value and no run can stop
there.

Build and sign-off
------------------

The build folder was empty at the start of this run, so both levels were
synthesized and laid out again on eight threads from the scripts of commit
``957b840``, whose layout inputs equal those of Run 29 (``af40404``). The clock stage
made the same steps as in Run 29 (rounds of 38, 3 and 0 steps, 37 early
leaves, 4 buffers above late leaves, 6 slice branch buffers). Both routed
DEFs differ from Run 29's files (top md5 ``ff02b529`` against ``09b60c92``,
slice ``8fa97485`` against ``9cb2f99a``), while every figure that sign-off
records is the same to its last digit (``signoff run --record`` left
``runs/signoff.csv`` unchanged), and the spare lists and the pin order equal
the committed ones byte for byte. Run 29's files were not kept, so what
differs in them was not found.

Both sign-off runs are on commit ``954771b``:

::

   SIGNOFF PASS dmap_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS dmap: 30 passed; not applicable: frozen, antenna, faults, record

The slice's ``record`` check wrote its figures rather than compare them, so
the slice counts 28 checks where Run 29 counted 29. Mutants: slice 30 of 30
with one proved equivalent (100%) and 15 of 20 in control (75%); top 26 of 30
(86.7%) and 17 of 20 (85%), the same survivors as in Run 29.

.. list-table:: Sign-off and the project's checks, Run 30
   :header-rows: 1
   :widths: 40 36 24

   * - Figure
     - Run 30
     - Target
   * - Top setup at SS, hold at FF
     - +10.272 ps (``post_llr[268]``), +5.332 ps
     - at least +10 ps and +4 ps
   * - Top port skew, power
     - 8.54 ps, 277.35 mW
     - at most 10 ps, 280.9 mW
   * - Slice setup, hold, power
     - +43.2 ps, +9.58 ps, 48.42 mW
     - above +40 ps, at least +6 ps
   * - Clock table, SS: east port registers, slices
     - -8.5 to +7.4 ps; -7.5 to -2.6 ps
     - within 10 ps
   * - Clock table, FF: east port registers, slices
     - -4.2 to +6.5 ps; -8.9 to -4.3 ps
     - within 10 ps
   * - Flat setup and hold, sign-off's extraction
     - +10.272 ps, +5.332 ps in every mode
     - at least +8 ps and +3 ps
   * - IR drop, slice plus top, VDD and VSS
     - 1.64%, 1.87%
     - at most 2.5%
   * - SLVT share, slice and top
     - 6.6%, 8.0%
     - top at most 10%
   * - Hand-off read-back, SS setup and FF hold
     - +2.8 ps, +3.6 ps
     - not negative
   * - Spare reach, slice and top
     - 16.3 to 18.4 um, 23.0 to 24.2 um
     - at most 25 um

Route checks of both levels, the routed top's floorplan rules, scan shift
through 8 of 8 and 41 of 41 chains, the feed points of the slice, the reset,
latency and bench runs (in Verilator, in four states, with the probes, from
random starts), the broken bench copies (9 and 10, all caught), the spare
checks and the hand-off with its read-back, its broken copies and its
comparison with sign-off all passed on this build. They ran one by one on the
build folder, as ``make own-checks handoff-checks`` lists them, not as one
command.

The landing check (``bash .ci/run``) passed from a fresh clone of commit
``954771b`` with an empty home folder in 65 minutes (exit 0); both its routed
DEFs equal this build's byte for byte (``ff02b529``, ``8fa97485``), so the
layout repeats on this machine at eight threads. ``make signoff`` then ran as
one command from a fresh clone of commit ``4788a06`` (records only on top of
``954771b``) with an empty build folder (79 minutes, exit 0): SIGNOFF PASS on
both levels (28 and 30 checks, its record checks comparing the figures and
passing), the same DEFs and figures, and every own check and the hand-off
with its read-back passed.

Not run or not checked
----------------------

* Run 28's record gives the slice an SLVT share of 7.1%; this build reads
  6.6% (2,989 of 45,425 cells) with the same sign-off figures, power included.
  Which of the two counts read another netlist was not found.
