Run 20: release 1.1, the hand-off's timing model and the test misses
====================================================================

Release 1.1 hands off the layouts of Run 19, unchanged, with the timing
model made to agree with sign-off and the bench's misses read to their
causes. ``make signoff`` ran once as one command from a clean checkout of
commit ``e4f7d33`` with an empty build folder, on eight threads
(61 minutes). Its routed DEFs equal Run 19's byte for byte (top md5
``8e433d4d``, slice ``99ade294``).

The timing model against sign-off
---------------------------------

Run 19's hand-off read-back timed ``post_llr[580]`` at -7.6 ps at SS, where
the top's sign-off passes the same port with +12.2 ps (and its worst input,
``post_valid``, with +1.5 ps). We set the read-back's paths beside sign-off's
in its ``func`` sessions and found two causes, both in how the hand-off was
made.

* Extraction. The views were written from the router's own extraction, which
  reads the top's clock tree much slower than the extraction that sign-off
  runs on the same routed database (``clk_trunk_1`` 52.7 against 36.9 ps, the
  early capture clock of ``east_data[580]`` 381.6 against 360.4 ps, the
  register at the mean 427.9 against 382.1 ps late). The router's
  ``-exact`` pricing gave the same figures. Data paths agreed within 0.1 ps.
  Every input arc of the model carries the capture clock, and the insertion
  table carries the launch clock, so both moved, by different amounts.
* The reference of the budgets. The budgets count from the mean clock
  arrival with every input driven by ``BUFx4_ASAP7_75t_R``, the clock pins
  included. The model is written without the driving cell, as it must be,
  and the insertion table was measured in the same session, so its mean at
  SS was 366.8 ps where sign-off's is 373.4 ps (``ring_clk`` 104.9 against
  144.3 ps, whose pin net is heavier).

The OCV derates and the uncertainty were not a cause: the model carries the
5% derates on its arcs (late data, early capture clock), as sign-off times
them, and the read-back adds the 20 ps and 8 ps of uncertainty once, as the
constraints do. The corner was not a cause either.

Fix (``flow/handoff_extract.tcl``, ``flow/handoff_views.tcl``): each level
gets one SPEF from the extraction that sign-off runs (OpenROAD's, with the
platform's cut resistances), equal to sign-off's own SPEF but for its date
line; the timing model is written from it; the insertion table is measured
after the functional driving cell is put back on every input. The
read-back then runs at SS, TT and FF and fails on any negative slack.

One difference stays, on the outputs. Sign-off times an output against the
register at the mean and credits the clock path that it shares with the
launching register (12 ps of reconvergence pessimism on ``amp_llr[465]``
with a reference register in the west, more with one in the east strip). A
Liberty model carries no such path, so its output slacks are lower than
sign-off's by the credit. For the chip this is the safe side, since the
outside register shares no clock buffer with the block's own.

Port slacks of the read-back against sign-off's at the same corner (``make
handoff-compare``, model minus sign-off, in ps)::

    corner check ports      count left    model sign-off diff min   mean    max  (worst slack and model minus sign-off, ps)
    SS     setup sym_*        514    0    100.6    100.3     -2.6    0.4    0.8
    SS     setup post_*       769    1      2.0      1.5      0.4    0.6    0.9
    SS     setup amp_*        770    0     41.9     65.2    -27.1  -25.1  -23.3
    SS     setup sign_*       386    0     42.2     66.0    -26.9  -25.1  -23.3
    SS     setup ring_in_*      2    7   3248.7   3245.1     -0.6    1.6    3.7
    SS     setup ring_out_*     9    0   3596.3   3595.0     -5.5   -2.5    1.4
    SS     hold  sym_*        514    0     52.0     51.4      0.3    0.9    6.5
    SS     hold  post_*       769    1     33.7     32.7      0.4    0.8    1.8
    SS     hold  amp_*        770    0     33.9     61.3    -27.8  -26.1  -24.6
    SS     hold  sign_*       386    0     37.5     64.7    -27.5  -26.1  -24.6
    SS     hold  ring_in_*      7    2     90.1     89.6    -50.3   -6.7    2.5
    SS     hold  ring_out_*     9    0    185.8    186.1     -0.3    2.7    6.2
    TT     setup sym_*        514    0    180.6    180.6     -4.3   -0.1    0.2
    TT     setup post_*       769    1     63.8     63.7     -0.2    0.1    0.2
    TT     setup amp_*        770    0     88.4    105.1    -19.2  -17.8  -16.4
    TT     setup sign_*       386    0     87.9    104.4    -19.0  -17.8  -16.5
    TT     setup ring_in_*      2    7   3487.8   3483.8     -0.5    1.7    4.0
    TT     setup ring_out_*     9    0   3731.2   3732.4     -5.4   -3.6   -1.1
    TT     hold  sym_*        514    0     32.3     32.3     -0.1    0.4    5.8
    TT     hold  post_*       770    0     15.7     15.4      0.0    0.3    1.2
    TT     hold  amp_*        770    0     26.8     46.5    -19.7  -18.6  -17.2
    TT     hold  sign_*       386    0     27.9     47.5    -19.7  -18.6  -17.3
    TT     hold  ring_in_*      7    2     58.7     59.4    -35.2   -5.7    1.2
    TT     hold  ring_out_*     9    0    129.5    128.1      1.4    3.1    5.3
    FF     setup sym_*        514    0    221.1    221.4     -3.6   -0.1    0.2
    FF     setup post_*       769    1     93.9     93.9     -0.3    0.1    0.1
    FF     setup amp_*        770    0    105.0    117.6    -14.9  -13.8  -12.4
    FF     setup sign_*       386    0    111.7    124.5    -14.8  -13.8  -12.8
    FF     setup ring_in_*      2    7   3616.2   3613.1     -0.6    1.3    3.1
    FF     setup ring_out_*     9    0   3806.7   3808.8     -4.9   -3.7   -2.1
    FF     hold  sym_*        514    0     19.0     19.0     -0.1    0.3    4.6
    FF     hold  post_*       770    0      1.2      1.1     -0.0    0.2    1.1
    FF     hold  amp_*        770    0     20.9     36.1    -15.2  -14.3  -13.1
    FF     hold  sign_*       386    0     21.6     36.9    -15.3  -14.4  -13.2
    FF     hold  ring_in_*      7    2     41.0     41.2    -23.8   -3.5    1.2
    FF     hold  ring_out_*     9    0     92.9     91.8      1.1    2.2    3.7

The comparison reads sign-off's listing, which keeps one path per endpoint,
so a port whose register has a worse path from elsewhere has no slack of its
own there and is counted apart (``left``). The read-back before the fix gave
-7.6 ps at SS on ``post_llr[580]``; after it the worst input at SS is
``post_valid`` at +2.0 ps (sign-off +1.526) and at FF ``post_llr[589]`` at
+1.2 ps of hold (sign-off +1.053).

The hand-off now ships one SPEF per level, named for the level
(``dmap.spef``, ``dmap_slice.spef``), where it shipped three copies of one
extraction named for the corners. The manifest and the integration notes say
so. The flat timing check still reads the router's extraction (``make
spef``); it was not moved to the sign-off extraction in this release.

The test misses
---------------

``test=commit`` in four states. The test aims a ``COMMIT`` at each beat
offset of the input frame and counted the landing as the landing edge less
the current frame's start, modulo 64. When a new frame started between the
aim and the landing, that difference was negative (-1 to -11). Verilator
keeps the low bits of a negative bit index, so ``covered[-3]`` set bit 61,
which is right only while frames run back to back; the four-state simulator
drops the write, so offsets 53 to 63 could never count. The aim also took
the ``COMMIT`` byte as sampled four ring edges after the post, where it is
three. This was a fault of the bench. The bench now records every west frame
start, measures the post-to-sample delay and the simulated ``clk`` period
(the time precision rounds it to 0.678 ns), and covers both halves of every
beat, because the set reaches the slices a fixed time after the ring edge,
give or take one ``clk`` edge that the phase decides. It takes 128 to 135
commits for seeds 1 to 9 and covers 128 of 128 half beats in both
simulators. A copy that switches a landed set at once
(``commit_mid_frame``) and one that switches on a frame start one edge after
the slice loads it (``commit_switch_before_costs``) fail it in both
simulators; the old test passed the second in four states, and caught it in
Verilator only because the wrapped index happened to cover every offset.
``make bench-fourstate`` now also judges each run by its verdict line, since
the bench ends with ``$finish`` whatever its verdict.

``ring_out_valid`` without reset. The node loads ``ring_out_valid`` from its
parser's ``forward``, and the parser has its own reset. Four ring edges
after the pin falls the parser is reset, ``forward`` is 0, and one edge later
``ring_out_valid`` is low whether it has a reset or not. Its only symptom is
a high output at ring edge 5, where the ports must already be closed, and no
run judged that edge. An unknown parser state falls into the idle branch of
its ``case``, and an all-ones start is an invalid state that does too, so no
start state alone shows it. The reset simulations now judge every control
output while the reset is low, from the edge at which the interface closes
the ports, and when the ring reset falls the ring inputs open a packet, so
that the node is forwarding when the reset reaches it. The copy then fails
every run with unknown inputs (four-state, all zeros, all ones and three
random seeds); the idle run cannot catch it, because the node never forwards
there. Starts from all zeros and all ones were added to ``make
reset-random`` at both levels.

S2, the torn snapshot. With ``DMAP_TB_PROBES`` the bench asserts that each
held register stays still while requested (``config_held_still``,
``status_held_still``) and that its side does not load it from the fifth
edge of its own reset until the minimum length after release
(``config_load_after_reset``, ``status_load_after_reset``). The copies
without the minimum-length wait fail these in ``test=config_reset`` (1,520
errors) and ``test=status_reset`` (245), in Verilator and in four states.
They never tear a snapshot in simulation, so only the load rule catches
them. The assertions read the loading side's own reset, as the crossing's
design states the rule; taken as the other side's reset, the RTL itself
would fail, since the status side may load once while only the ring side is
in reset, which is harmless because the ring side does not copy then.
``constraints/dmap/crossings.sdc`` names the four assertions.

The minimum reset length is now given once, as rising edges of each pin's
own clock: 95 ``clk`` edges (64.4 ns) for ``rst_n`` and 8 ``ring_clk``
edges (64 ns) for ``ring_rst_n``. The bench, the reset simulations and the
latency bench hold every reset for exactly that many edges, moving the pins
at least 20 ps from any edge, and fail on another count. The bench's old
power-on pulse of 64.5 ns had been sampled by 91 to 95 ``clk`` edges and 7
or 8 ring edges. Bench copies that hold 94 and 9 edges, the reset benches
one edge off and the latency bench one ``clk`` edge long each fail.

S5, posterior gaps past due + 85. The predictor abandons an accepted
posterior frame still incomplete after due + 85 and counts it as short, the
FEC model spreads idle cycles between a frame's beats, and the last part of
``test=late`` sends frames on both sides of the limit (lateness and gaps of
0 and 22, 0 and 23, 22 and 0, 22 and 1, 10 and 12, 10 and 13, 3 and 40) and
a group in which a slow frame's deadline meets the next frame's start. Six
frames are abandoned. It also runs alone as ``+test=slow``. The sign-off
bench already lists twelve runs, its most, so S5 runs inside ``test=late``.
Copies that move the deadline to due + 86 or drop it fail both runs.

Every copy named above is listed in ``tests/cases/bench_copies_*.json``;
``make bench-broken`` builds the bench against each and requires each
listed run to end in BENCH FAIL, after the same runs pass on the RTL. It was
seen to fail on an entry whose edit changes nothing and on one whose text
does not occur.

Surviving mutants
-----------------

Sign-off draws the same mutants as before. Of the survivors of a run on
``8f81b2e``, top 106 and 109 are now caught by the bench (``test=ring``
reads ``CNT_MISSED`` across 255 to 256 and both counters' high bytes from
their latches, and ``test=clk_reset`` ends with a reset through the pin in
test mode). Slice 4 no longer counts as a survivor: sign-off's proof now
shows that it changes no output. For the others, no port or register that the
interface defines can change, as the table says. The design and the draw are
as they were. Where an assertion inside the design catches the mutant, it
runs with ``DMAP_TB_PROBES`` only, because the sign-off bench may not look
inside the design, so sign-off still counts the mutant as a survivor; the
copies in ``tests/cases/bench_copies_assertions.json`` show each of these
assertions failing.

.. list-table:: Survivors of Run 20 and why no port shows them
   :header-rows: 1
   :widths: 12 30 58

   * - Mutant
     - Change
     - Reason, and the check that catches it inside
   * - top 14
     - recompute gate enable, ``~reset_n`` inverted
     - The gate then opens whenever the pipeline holds a beat, so the reset
       still clears it; ``sign_llr`` can change only while ``sign_valid`` is
       low, where the interface leaves it open. ``gate_open_in_reset``.
   * - top 18
     - a window write gate's clock inverted
     - The writes of one deep half land half a cycle early, which shows only
       when a read meets a write to the same address, where the sign LLR is
       undefined and ``err_collision`` counts. ``window_clock_phase``.
   * - top 24
     - a window macro's read enable stuck at 1
     - The extra reads come only in reset, and every sign beat reads the
       window again before it uses it. ``window_read_enable``.
   * - top 98
     - ``column_busy`` of a reorder column without reset
     - Only the column's clock gate stays open; no memory enable follows it,
       so only power changes.
   * - top 101
     - the status crossing's ``load`` without reset
     - The extra load comes only while the handshake is idle, and the fresh
       load before the next request overwrites it.
       ``status_load_after_reset`` (copy ``status_load_no_reset``).
   * - top 103
     - ``read_index`` of the reorder control without reset
     - Every use is gated by ``read_active``, which is reset, and the first
       read start loads 0.
   * - top 107
     - the slice's ``pending_y`` loaded on every cycle but the apply
     - The spine holds the slice's configuration bus still between strobes,
       and nothing reads ``pending_y`` before the earliest switch, three
       edges after the strobe.
   * - slice 91
     - a window read gate's enable stuck at 1
     - The gate stays open; the macro's own enables are unchanged, so no
       register changes. ``gate_follows_work``.
   * - slice 92, 94, 99
     - ``costed`` in the slice's configuration
     - 94 and 99 differ only when ``apply`` is high on two edges in a row,
       and the top's ``cfg_valid`` is a one-cycle strobe per transfer. 92
       lets a frame start switch one edge earlier, always to the whole new
       set, which the commit window allows. Only a bench that drives the
       slice's ports alone could show them.
   * - slice 95
     - ``|start_pipe`` stuck at 0 in the recompute gate enable
     - The start pipe holds a beat without the valid pipe only after a frame
       start without valid, which the top's east port never sends, and the
       stale start leaves only while ``sign_valid`` is low. No assertion
       catches it.
   * - slice 106
     - a window write gate's enable without its reset term
     - The macro's own write enable is unchanged, so no register changes.
       ``gate_open_in_reset``.

The duplicated SLVT swap
------------------------

The top's ECO swapped the posterior inputs' buffers and the outputs' cells
to SLVT in two copies of one loop. They are now one procedure,
``swap_to_slvt`` (``d2d13f4``). That commit left a doubled quote in a
message, which stops the ECO stage, and its message claimed equal DEFs from
a run that had in fact stopped there and compared a copied DEF. The quote was
mended in ``e4f7d33``. The top's flow then ran from the floorplan in a
scratch folder, and Run 20 ran it again from the clean checkout: both gave
the routed DEF and netlist of Run 19 byte for byte (DEF md5 ``8e433d4d``,
netlist ``2c6a1126``), with the same swap counts (3,357 buffers on the
inputs, 2,874 cells on the outputs). The GDS files differ only in their date
records.

Release run
-----------

``make signoff`` on a clean checkout of ``e4f7d33``, build folder empty,
eight threads, 3,668 s::

    SIGNOFF PASS dmap_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS dmap: 31 passed; not applicable: frozen, antenna, faults
    ROUTE CHECK PASS                       (slice: setup +4.08 ps, hold +10.55 ps in the router's view)
    ROUTE CHECK PASS                       (top: setup +1.42 ps, hold +1.19 ps in the router's view)
    check_floorplan_top: all passed
    8 of 8 chains pass                     (slice scan shift)
    41 of 41 chains pass                   (top scan shift)
    RESET PASS                             (14 runs: idle, unknown, zeros, ones, random1-3 at both levels)
    LATENCY PASS amp 7 sign 8, limit 11 cycles
    BENCH PASS                             (12 runs in four states, 4 crossing runs, 18 random starts)
    BENCH COPIES PASS                      (14 copies, 17 runs)
    FLAT TIMING PASS: dmap, 3 modes, 0 problems
    SENSOR TIMING PASS: u_sensor, 0 problems
    VDD 1.847 %, VSS 2.241 %, VDD_SNS 1.782 %, VSS at sensor 1.605 % (summed, all pass)
    SLVT 8.5% of 46584 cells; SLVT 26.4% of 34338 cells (limit 28%)
    read-back SS/TT/FF: setup worst +2.0 / +63.8 / +93.9 ps, hold worst +33.7 / +15.7 / +1.2 ps
    4 passed, 0 failed                     (broken views)

Sign-off figures of the top: setup +1.526 ps at SS on ``post_valid`` to
``u_east.east_frame_start``, hold +1.053 ps at FF on ``post_llr[589]`` to
``u_east.east_data[589]``, clock-pin slew at TT 50.3 ps, port registers
within 28.9 ps of the mean (limit 33.9), static IR drop VDD 1.58%, VSS
1.99%, VDD_SNS 1.78%, 280.9 mW. Coverage 100% of lines and branches at both
levels; mutants slice 100% and 70% in control, top 90% and 80%. Every figure
of the README's table was checked against this run.

``signoff run --release`` on both levels of the same checkout, after ``make
signoff``, each with its own output folder::

    SIGNOFF PASS dmap_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS dmap: 31 passed; not applicable: frozen, antenna, faults

The ``record`` check of each passed against ``runs/signoff.csv`` as
committed, which Run 19 wrote. The hand-off's manifest names commit
``e4f7d33``.

CI (``.ci/run``) ran on a fresh clone of ``e4f7d33`` with an empty HOME
while the release runs shared the machine, and passed in 1,992 s; its routed
DEFs of both levels equal the signed-off ones (md5 ``8e433d4d`` and
``99ade294``).

Not done, or weak
-----------------

* The top's margins stay as Run 19 left them; this release does not work on
  them.
* Flat timing and the layout stages still read the router's extraction.
* The crossing and clock-gate assertions look inside the design, so they run
  only in the probes build, outside the sign-off bench and outside CI; the
  mutants that only they catch still count as survivors in sign-off.
* Slice mutant 95 is caught by no check.
* ``test=commit`` does not commit during a busy transfer, so a copy that
  reloads the held set on a ``COMMIT`` mid-transfer passes it.
* ``gate_follows_work`` and ``window_read_enable`` restate the RTL's own
  enable terms, so they catch faults put into the RTL, not a wrong intent;
  the reorder columns' gates are not asserted.
* The reset simulations show that the minimum length is enough, not that it
  is needed.
* ``duplicates`` lists two repeats that this release adds: the closed-port
  bookkeeping in the two reset benches (separate modules, no shared package
  yet) and two result loops of ``tests/check_reset_broken.py``. They were
  left as they are, so that the release commit stays as signed off.
