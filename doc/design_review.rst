=============================
Sanetsch-DMAP design review
=============================

The plan was reviewed against the requirements before design work began, by
reviewers who had no part in it. Each finding is a concrete case worked
through the plan until it failed. A second review of the fixed plan added
four cases (S1 to S4). The design plan and the Sanetsch-DMAP interface carry
every fix. Bench runs are named by their test, and layout checks by the run
that shows them.

Findings
========

=== ============================ ======== ============================ =============================
No. Failing case                 Severity Fix, or reason for none      Covered by
=== ============================ ======== ============================ =============================
R1  One noise scale entry per    serious  Each slot keeps the scales   test=commit, test=perm
    window slot is rewritten              its frame used, copied into
    when frame f + 4 opens the            a recompute register for the
    slot, while frame f is still          whole recompute frame. The
    being recomputed, so about            permutation travels with the
    40 beats of each of the four          outstanding frame and
    frames before a commit use            changes only in a pause.
    the new scale. A permutation
    change in mid-return wrote
    some slots twice.
R2  The sign metric c'(a) =      serious  Posteriors are a posteriori  test=arith, test=fec_echo
    pi(a) - s x(a)^2 counts the           LLRs and c'(a) = pi(a) - 2
    channel term twice for a              x(a) s abs(y).
    posteriori LLRs (s = 1/128,
    y = 48, no decoder
    information gives 40 instead
    of 32).
R3  Judging overrun at a frame's serious  Overrun is judged at the     test=overrun
    arrival drops the third               first memory write, and a
    frame of every back-to-back           dropped frame's outstanding
    stream, which arrives two             entry is retired. With this
    cycles before its buffer's            rule only a stream with a
    last read.                            frame cut short can overrun.
R4  The executing ring node      serious  A done bit, set by the       test=ring
    either keeps a read packet            executing node. Only a
    or forwards it with hop               packet with hop count 0 and
    count 0, so every later node          done clear is executed.
    executes it too.
R5  After a clk reset in         serious  An outstanding-frame queue   test=clk_reset
    mid-traffic the slot                  with slot, due edge and
    counters restart while the            permutation, cleared by the
    FEC still returns older               reset. Posterior frames
    frames, so later frames are           outside their due window are
    recomputed from other                 dropped and counted.
    frames' samples without any
    sign of it.
R6  A clk reset alone returns    serious  After a clk reset the clk    test=clk_reset
    the applied configuration to          side reloads the committed
    its defaults while the ring           set, and the west and
    keeps the programmed values,          posterior ports stay closed
    so LLRs and the permutation           until it has reached the
    silently use defaults.                slices.
R7  A clock gate that closes in  serious  Each domain's synchronized   test=clk_reset,
    the first reset cycle keeps           reset is ORed into every     test=both_resets, four-state
    its registers from the                gate enable, and the minimum reset simulation
    synchronous reset, so a               reset length covers the
    stale sign_valid repeats              deepest gated pipeline.
    after reset and the
    four-state check fails at
    power-up.
R8  Packets have no start        serious  At least one idle cycle      test=ring_reset
    marker, so a ring reset               between packets,
    released between byte 0 and           resynchronization at the
    byte 1 misreads every later           first idle cycle after
    packet while valid stays              reset, and fragments dropped
    high, writes to COMMIT                and counted.
    included.
R9  Taking the window memory     serious  The window is read at edge 1 slice placement run
    output (218 ps, 240 ps                and registered at edge 2,
    derated) and the 8x8 product          with the recompute control
    in one recompute stage needs          sent two cycles ahead of the
    at least 430 ps of SLVT               posteriors.
    logic in 376 ps.
S1  Loading the recompute noise  serious  The scale is loaded at edge  test=commit
    scale at the recompute frame          2 of the frame's first beat,
    start changes it while the            together with its window
    last beat of the previous             data.
    frame is still in the
    pipeline, so with
    back-to-back frames at
    different scales that beat
    is wrong.
S2  A clk reset between the ring serious  Only request and acknowledge test=both_resets,
    side's sampling of the                are reset. Held data is not, test=clk_reset,
    status request and its data           and a side loads new held    test=config_reset and
    capture can change the held           data only after its reset    test=status_reset with
    data, and the ring side               has been released for the    their assertions (see
    reads a torn snapshot. A              minimum reset length.        Reset coverage)
    ring reset can do the same
    to the configuration.
S3  The FEC cannot know which    serious  A committed permutation is   test=perm
    frame first uses a new                applied only while input is
    permutation, so a change              stopped and no frame is
    applied at any frame                  outstanding, and the FEC
    boundary makes the two                changes its order in the
    disagree on some frame.               same pause.
S4  The sensor Liberty gave only serious  The Liberty gives a minimum  flat timing
    the 650 ps SS maximum for             output delay of 0 ps at
    the code outputs, so hold at          every corner, and hold at
    the code registers was                the code registers is met
    checked against a delay that          against it.
    no corner guarantees.
S5  Posterior beats with gaps    serious  An accepted frame must end   test=late (test=slow
    push the window reads of an           by due + 85. At due + 86 an  alone), model unit test
    accepted frame past the               incomplete frame is dropped
    writes of frame f + 4, so             and counted as short.
    sign LLRs leave with another
    frame's samples and nothing
    is flagged.
N1  The kit's window model has   minor    The wrappers carry our own   test=workload
    one shared address and ORs            1R1W and single-port models
    new data into old, so the             with the macros' pin names.
    fifth frame reads wrong
    samples.
N2  A 10-bit sensor code read as minor    Reading the low byte latches test=ring
    two bytes can tear (255 to            the whole value.
    256 reads as 511).
N3  The east pins are 1,926, not minor    Count corrected. Pins spread top placement run
    1,924, and spreading them             over about 200 um centred on
    along the whole edge needs            the spine, strip about 20 um
    about 640 vertical nets in            wide.
    each half of a 15 um strip.
N4  At the easternmost memory    minor    No M6 straps over the memory top placement run
    column about 1,090 wires              columns. The congestion map
    cross the macros on M6                is read at that cut.
    alone.
N5  The stage budget used an LVT minor    Budget per threshold         slice placement run
    flop, while full scan uses            voltage.
    SDFHx1 (106 ps at SS in
    RVT).
N6  The window margin is 23      minor    Corrected, and the queue     test=late
    beats, not 24, so a decoder           accepts 22 cycles of
    is served up to 22 cycles             lateness.
    late.
N7  A clock trunk at the die     minor    The trunk runs south of the  top placement run
    center sits on the sensor             keep-out, and the north
    keep-out.                             branches are balanced.
N8  Clock gates forced open by   minor    The gates' test pin is       top placement run
    test_mode leave their enable          driven by scan_en.
    logic untested in capture.
N9  The ring_clk scan chain's    minor    scan_in[40] and scan_out[40] flat timing
    ports were budgeted on clk.           are timed on ring_clk in
                                          shift.
X1  The east outputs were said   none     Not taken. Port budgets      flat timing, top placement
    to lose the clock tree's              count from the mean clock    run
    latency (about 190 to 350 ps          arrival at the registers,
    from the south entry) from            and the east registers are
    their 218 ps.                         held within 30 ps of it, so
                                          the latency is not charged.
                                          The same finding's
                                          correction of the inside
                                          budget from 238 to 218 ps
                                          was taken.
=== ============================ ======== ============================ =============================

R rows are the first review, S rows the second, N rows the minor findings of
the first, and X1 the finding that was not taken.

Outline and IR-drop review
==========================

After the first full pass the slice was reshaped for the square die and the
IR-drop split moved to 0.3% in a slice and 2.2% at the top. This review read
the requirements, the changed plan and the design as it stood.

=== ============================ ======== ============================ =============================
No. Failing case                 Severity Fix                          Covered by
=== ============================ ======== ============================ =============================
P1  A center-line M7 strap alone serious  Each slice M6 strap is       top IR runs 15a and 15b with
    leaves the top near 2.7%,             published as 1 um pin        the drop map read at the
    because all of a strap's              segments under the top's     slices; sign-off ``ir``,
    current lands at one point.           M7 straps (every 4.536 um),  Run 16
                                          with a via stack on each
                                          segment's middle; a VDD
                                          bump column over the east
                                          strip and a denser M8/M9
                                          mesh.
P2  On a die near 302 um the     serious  The bump array is laid out   VSS at the sensor in every
    sensor bumps could push out           from the die center, a VDD   IR run (Run 15) and in
    both VSS bumps next to the            position, so only that VDD   ``make ir-sum``
    sensor's ground bar.                  bump gives way; the sensor's
                                          ground also has a VSS bump
                                          of its own.
P3  A memory column needs 105.48 serious  The spine is derived from    sign-off ``goals``
    um of spine, not the 104.4            the memory's height, and the (die_area_um2), top
    um in the settings.                   slice's outline from the die floorplan check
                                          rule.
P4  The fixed trunk stop (166,   serious  The trunk stops are found    top clock tree run (Run 14,
    146) lies inside the sensor           from the floorplan: the      trunk at 140.2 um between
    keep-out of the smaller die.          channel's middle, the        97.2 and 128.7 um);
                                          spine's south edge and 6.5   ``make
                                          um south of the keep-out.    check-floorplan-top-routed``
P5  The M6 between a top via and serious  The slice's own sign-off is  slice ``ir`` fed at the
    the far cells was counted at          fed only at the landing      landing points (Run 14,
    neither level.                        points, and ``make           0.27%); ``make ir-sum``
                                          check-landings`` holds its
                                          feed points to the landings.
=== ============================ ======== ============================ =============================

Second top clock distribution review
====================================

For release 1.2 the top's clock was rebuilt as a structured tree of matched
branches. This review read the requirements, the whole plan and the run
records, constraints and clock scripts of release 1.1, and worked cases
through the proposed tree.

=== ============================ ======== ============================ =============================
No. Failing case                 Severity Fix                          Covered by
=== ============================ ======== ============================ =============================
C1  Each reorder column clocks   serious  Each gate is a stage of the  clock table at SS and FF
    about 786 registers and both          tree, placed at the middle   after the tree and on the
    macros through one ICGx1.             of its registers: ICGx3 in   routed database (Runs 21
    Trimmed to match at SS, the           LVT, chosen in the layout    and 22, every gate's output
    gate's larger slowdown from           behind the wrapper, driving  and its registers);
    FF to SS leaves its columns           one root at a fixed load,    ``make clock-table``;
    6 to 19 ps early at FF and            three stages above the taps. sign-off ``clocks``
    costs the posterior inputs            The root's size is chosen    (port skew)
    up to 18 ps of window.                against both corners.
C2  A net left out of the tree   minor    Every tap net, each gate's   sign-off ``clocks`` (clock
    builder's list, such as               output and ``ring_clk``'s    slew at TT, Run 22); the
    ``ring_clk`` or a gated               tap are given to the tree    clock table lists each of
    net, gets no tree and breaks          builder.                     them
    the 60 ps slew limit at TT.
C3  The router bounds each clock minor    Short branches are           route logs (bounded nets
    net at 1.5 times its pins'            lengthened with placed       that end longer than
    span plus 10 um, so a short           repeaters on longer paths    asked, Runs 21 and 22); the
    branch cannot be lengthened           (the west end's and the      clock table
    with wire.                            center's turns).
=== ============================ ======== ============================ =============================

Checked and found sound by the review: the shared south-channel entry moves
no register against the mean, the branches cross the column macros on M6 at
one track of about 1,460 at the tightest cut, the east slices' pins are
reachable through column 2's channel, and the tree is the same in every mode.
Whether the slices' registers stay with the top's at FF was not settled by
the review, because no FF insertion delay of the slice was on record. The
clock table now records it at SS, TT and FF (182.8 to 185.5 ps, 135.8 to
137.3 ps and 109.5 to 110.3 ps in Run 21).

Review of spare cells and metal-only changes
============================================

For release 1.3 both levels take spare cells in their base layers, and the
slice gets a first metal revision on them. This review read the requirements,
the whole plan and release 1.2's run records, flow scripts, project checks
and sign-off configurations, and worked cases through the planned spares and
revision. Its labels S1 to S5 are its own.

=== ============================ ======== ============================ =============================
No. Failing case                 Severity Fix                          Covered by
=== ============================ ======== ============================ =============================
S1  A spare scan flip-flop that  serious  Spare flip-flops are held by ``make check-floorplan``,
    is kept from optimization             their ``spare_`` prefix, not ``check-route`` and
    stops the tree builder, and           kept. The floorplan, route   ``scan-shift`` on the base
    an unused one fails the               and scan-shift checks exempt (Run 23), each seen to fail
    floorplan check (every scan           exactly the unused, fully    on an untied spare flip-flop
    flop on a chain) and the              tied ones; a used one must   and on a used one left off
    route check (unclocked                be on a chain of its clock.  its chain (the checks'
    registers).                                                        broken targets)
S2  The router moves neighbours  serious  The revision routes only its sign-off ``frozen`` of the
    and clock trunks on a routed          changed nets, in a scratch   slice's revision against the
    block, so a rerouted leaf             session in which every other base (``base_layers``,
    net can move a goal and the           net is held as special       ``clock_tree``, pins,
    claimed unchanged layers              wiring, and splices their    outline and ``layers``, Run
    cannot hold.                          wiring in.                   24); the clock table and
                                                                       flat timing on the revision
S3  The top's thinnest paths     serious  The top's margins are held   the base's sign-off at the
    (posterior inputs and                 in the base, where size and  top (Runs 23 and 26); the
    post_valid) cannot be                 Vt are free: the base's      revision's sign-off at the
    mended with spares, since a           clock and balance stages     slice and the top (Run 24)
    spare up to 25 um away costs          set them by Vt on sign-off's
    more setup at SS than it              extraction. The first
    gives hold at FF.                     revision lifts the slice's
                                          thinnest hold paths. The
                                          strip's spares carry LVT and
                                          SLVT buffers, no hold cells.
S4  A revised slice written to   serious  The revision builds into a   ``make signoff`` from a clean
    the slice's build folder              folder of its own. The       checkout rebuilds the base;
    rebuilds the top's base, and          top's base keeps the base    the top's revision is signed
    one written elsewhere leaves          slice's views; the top's     off on the revised slice
    the top signed off and                revision, flat timing and    (sign-off ``levels``, Run 24)
    handed off on the base                the hand-off name the
    slice.                                revised slice's views.
S5  A resynthesized cone maps    serious  A functional patch is        the trial patch of the ID
    onto most of the kit, while           synthesized against a        value, proved by sign-off's
    the spares hold a few                 library of the spares'       ``equiv`` and ``rtl`` in a
    functions, so a remap by              functions, assigned by       scratch build, with the base
    hand is first proved at               position and proved by       as a failing control (trial
    sign-off.                             sign-off's equivalence       patch record)
                                          checks.
=== ============================ ======== ============================ =============================

Checked and found sound by the review: the die keeps its 90,144 um2, since
the spares arrive after the outline is sized; the slice's utilization rises
by about 0.3 points (62.6% to 62.9% of its rows in Run 23); the size check
counts the synthesized netlist, so spares do not count against the cell
ceilings; spare leakage is small (0.4 uW a slice and 1.3 uW at the top at TT,
Run 23); no group lies in the sensor's keep-out; and scan stitching and the
tree take their sinks from clocked registers, so unused spares are not picked
up.

Faults found after RTL freeze
=============================

Four faults of the frozen RTL were worked through the interface cycle by
cycle and mended at their cause. The crossing's reload changes the plan's
reset sequence, so the plan's Crossings and Resets sections were read again
with it. Each fault has a bench check that fails on the RTL before the mend
(commit ``eef5f01``) and passes after it (Run 27).

=== ============================ ======== ============================ =============================
No. Failing case                 Severity Fix                          Covered by
=== ============================ ======== ============================ =============================
F1  Three one-beat frames after  serious  The slot advances only past  test=window (short_frames,
    frame f took f's window slot          a frame of 64 beats, in the  short_runs, slot_scales)
    at K+4, so all 64 sign beats          slices and in the top's copy
    of f came from f+4's samples          alike, so a cut frame gives
    and, with a commit, f's beat          its slot and its noise scale
    1 got -31 for -12.                    to the next frame.
F2  COMMITs written during a clk serious  The reload starts only once  test=clk_reset
    reset landed after the                the clk side is out of       (commits_in_reset_1 and 2)
    reload, so the ports opened           reset, a COMMIT waits for it
    on the old set and the new            while the clk side is
    permutation waited for a              unconfigured, and a request
    pause that full-rate                  already up when the reset
    traffic never has.                    ends does not open the
                                          ports.
F3  A second COMMIT's apply      moderate The armed set keeps its own  test=commit (second_commit)
    cleared the armed set for             registers with its costs
    three edges, so a frame               until the newer set is
    starting then used the set            costed.
    before both.
F4  Beats before the first frame moderate An armed set becomes active  test=window (power_up_beats),
    start after a clk reset got           at once until the first      test=clk_reset
    all-zero LLRs (noise scales           frame start after reset.     (beats_before_frame),
    and priors 0).                                                     test=both_resets
=== ============================ ======== ============================ =============================

Five design assertions that fired from a random power-up state while both
resets were low are back (slices in step, reorder read and write apart, no
read restart, a sign pass from beat 0). They now wait until the module's
synchronized reset has been low at eight edges, and pass in every bench run,
the random starts included.

Reset coverage
==============

Every reset case of the Sanetsch-DMAP interface (section Resets) and the runs
that cover it are listed below. Every reset in them lasts the minimum length.
The reset simulations are named by their phase and inputs, and the design
plan (section Reset tests) describes each run.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Case
     - Covered by
     - Result
   * - ``rst_n`` alone
     - test=clk_reset; the ``clk`` resets of test=config_reset and
       test=status_reset; reset simulation of the top, phase clk_alone
     - pass
   * - ``ring_rst_n`` alone
     - test=ring_reset; the ring resets of test=config_reset and
       test=status_reset; reset simulation of the top, phase ring_alone
     - pass
   * - Both together
     - test=both_resets; both resets in test=config_reset and
       test=status_reset; reset simulation of the top, phase power_up
     - pass
   * - The slice's ``rst_n``
     - reset simulation of the slice, phases power_up and in_traffic; in the
       bench only as part of the top's ``clk`` reset
     - pass
   * - In mid-traffic
     - test=clk_reset, test=ring_reset, test=both_resets; the later phases
       of the reset simulations with unknown inputs
     - pass
   * - At the minimum length
     - every run in this table (exactly 95 ``clk`` or 8 ring edges, and 16
       slice edges in the slice's reset simulation; each bench fails on
       another count)
     - pass
   * - From an unknown start
     - reset simulations of both levels, power_up phases
     - pass
   * - Inputs at 0, 1 and X while a reset is low
     - reset simulations with unknown inputs, every phase, both levels
     - pass
   * - From a random start
     - test=both_resets in Verilator (``+verilator+rand+reset+2``); reset
       simulations from a random start; test=both_resets, test=clk_reset
       and test=ring_reset with the top or the slices in two states from a
       random start (seeds 1 to 3)
     - pass
   * - Every cycle of a configuration transfer
     - test=config_reset: each kind of reset at all 189 ``clk`` edges from
       four ring edges before the ``COMMIT`` data byte to twelve after it,
       when ``COMMIT`` reads idle; test=both_resets at 12 ring-cycle offsets
     - pass; after a ring reset the set landed whole 164 times and not at
       all 25 times (165 and 24 in four states)
   * - Every cycle of a status snapshot
     - test=status_reset: each kind of reset at all 95 ``clk`` edges of one
       snapshot period (64.0 ns) after a capture
     - pass
   * - During the reload that follows a ``clk`` reset
     - none
     - not run

The checks were seen to fail. The reset simulations fail at both levels in
every run on a copy whose slice ``amp_valid`` has no reset, and in the runs
with unknown inputs they also catch it in the later phases, which the idle
runs do not. test=config_reset fails on a copy that keeps a waiting
``COMMIT`` through a ring reset (the clk side then applies the reset values),
which the other reset tests of the bench pass. test=status_reset fails on a
copy whose configuration request flop has no reset, which already breaks the
start-up. ``make reset-fourstate-broken`` repeats these three.

A torn snapshot or set (S2) cannot show in a zero-delay simulation, because
a register takes all its bits at one edge. The bench therefore asserts the
property that prevents it, with ``DMAP_TB_PROBES``: each held register stays
still while it is requested (``config_held_still``, ``status_held_still``),
and its side loads it neither from the fifth edge of its own reset nor within
the minimum reset length after release (``config_load_after_reset``,
``status_load_after_reset``). Copies without the minimum-length wait of either
crossing fail these in test=config_reset and test=status_reset, and ``make
bench-broken`` repeats that. The copies never tear a snapshot in simulation,
so only the load rule catches them. The assertions judge the loading side's
own reset, as the crossings' design states it. The status side may load once
while only the ring side is in reset, which is harmless because the ring side
does not copy then.

A ``ring_out_valid`` without reset is now caught in every reset simulation
with unknown inputs: the ring inputs open a packet as the ring reset arrives,
so the node is forwarding when the reset reaches it, and the runs check the
ports closed while the reset is low. The idle runs cannot catch it, because
the node never forwards there. The minimum reset length is stated once, as a
count of edges, and every reset test holds exactly that count.

Open coverage
=============

The four-state reset simulation (R7) and flat timing across both levels
(S4, X1) now run in the landing check (Run 11), and the reset simulation
there also runs with unknown inputs. The random starts and the two crossing
tests are not part of the landing check or of the sign-off bench runs. Every
reset in these runs lasts the minimum length, so none of them shows that the
minimum is needed.
Posterior frames with gaps past due + 85 (S5) run in test=late, with eight
lateness and gap pairs on both sides of the limit and a deadline that meets
the next frame's start; copies that move or drop the deadline fail it.
