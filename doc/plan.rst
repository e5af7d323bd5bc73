===========================
Sanetsch-DMAP design plan
===========================

Sanetsch-DMAP is the second-stage demapper of a 1.6T coherent optical DSP. It
takes 16 dual-polarization PAM8 symbols per cycle at 1.475 GHz, sends max-log
LLRs of the two amplitude bits of every dimension to the FEC, takes the FEC's
first-pass amplitude posteriors back, and re-demaps the sign bit of every
dimension with them. The block is built in ASAP7 as four identical hardened
slices around a top-level spine. The spine holds the port registers, the
reorder buffer, the register ring node and the on-die sensor.

====== ============== ============================= ===========================
Level  Module         Instances                     Planned content
====== ============== ============================= ===========================
slice  ``dmap_slice`` ``u_slice0`` to ``u_slice3``  62,000 cells, four window
                                                    memories
top    ``dmap``       one                           30,000 cells, six reorder
                                                    memories, sensor
====== ============== ============================= ===========================

A slice takes S = 4 symbols (``SYMBOLS_PER_SLICE``, 16 dimensions) per beat.
It is one layout placed four times, so it takes no parameter override and no
per-instance strap. The ports, registers and everything else seen from outside
are specified in the Sanetsch-DMAP interface. This plan gives the arithmetic,
the structure behind those ports, the floorplan and the budgets.


Arithmetic
==========

Model
-----

A dimension's sample y is compared with the nominal points x(a) = 16a for
amplitudes a in {1, 3, 5, 7}. The polarization's noise scale is
s = s_code / 4096 per unit of y squared, which is 1/(2 sigma squared), and the
shaped prior of amplitude a is lambda(a) = -q(a)/16 nats. The metric that all
points share cancels, so the max-log amplitude metric in nats is

   M(a) = lambda(a) - s x(a)^2 + 2 x(a) s abs(y).

We compute metrics in units of 1/128 nat. Then 2 x(a) s abs(y) becomes a * P
with P = s_code * abs(y), s x(a)^2 becomes 8 a^2 s_code, and lambda(a) becomes
-8 q(a). LLRs are sent in units of 1/2 nat, so a metric difference is divided
by 64 with rounding to nearest, ties upward.

Formats
-------

================ ============== ================= ============================
Quantity         Format         Range             Note
================ ============== ================= ============================
y                signed 8       -128 to 127       sample
s_code           unsigned 8     0 to 255          noise scale, per polarization
q(a)             unsigned 8     0 to 255          prior penalty
m = abs(y)       unsigned 8     0 to 128
P = s_code * m   unsigned 16    0 to 32,640
c(a)             signed 18      -102,000 to 0     once per applied set
M(a)             signed 18      -102,000 to       
                                128,520
D (amplitude)    signed 19      within +-230,520
L1, L0           signed 6       -32 to 31         posteriors, 1/2 nat
pi(a)            signed 14      -3,968 to 4,096
D (sign)         unsigned 17    0 to 71,360
LLR out          signed 6       -31 to 31         1/2 nat, positive for bit 0
================ ============== ================= ============================

First pass
----------

For each dimension:

#. m = abs(y) and P = s_code * m.
#. c(a) = -8 (q(a) + a^2 s_code), signed, per polarization. These four
   values depend only on the configuration and are registered when a set is
   applied.
#. M(a) = a P + c(a). The multiples P, 3P, 5P and 7P are shifts and adds.
#. With the Gray code 7 = 00, 5 = 01, 3 = 11, 1 = 10 (upper, lower):

   D_upper = max(M(7), M(5)) - max(M(3), M(1))

   D_lower = max(M(7), M(1)) - max(M(5), M(3))

#. LLR = sat31(floor((D + 32) / 64)). The floor is an arithmetic shift right
   by 6, and sat31 clamps to -31 to +31.

As a worked example, take y = -40, s_code = 45 and q(1), q(3), q(5), q(7) =
0, 4, 16, 40. Then m = 40 and P = 1,800. The constants are c(1) = -8 (0 + 45)
= -360, c(3) = -8 (4 + 405) = -3,272, c(5) = -8 (16 + 1,125) = -9,128 and
c(7) = -8 (40 + 2,205) = -17,960. The metrics are M(1) = 1,800 - 360 = 1,440,
M(3) = 5,400 - 3,272 = 2,128, M(5) = 9,000 - 9,128 = -128 and M(7) =
12,600 - 17,960 = -5,360.

For the lower bit, D_lower = max(-5,360, 1,440) - max(-128, 2,128) = -688, so
the LLR is floor(-656 / 64) = floor(-10.25) = -11. In nats that is -688/128 =
-5.375, or -10.75 half-nats rounded to -11. For the upper bit, D_upper =
max(-5,360, -128) - max(2,128, 1,440) = -2,256, and floor(-2,224 / 64) = -35
saturates to -31. Both bits favour 1, as expected for abs(y) = 40 next to the
point 48 (amplitude 3, bits 11).

Sign re-demap
-------------

The FEC returns a posteriori LLRs L1 (upper bit) and L0 (lower bit) of each
dimension. They already contain the channel term and the prior, so the sign
re-demap must remove the channel term that the amplitude metric carried. In
metric units, the amplitude log-probabilities are

   pi(7) = 0, pi(5) = -64 L0, pi(3) = -64 (L1 + L0), pi(1) = -64 L1,

and with P = s_code * abs(y) from the noise scale that the frame used in its
first pass,

   D = max_a pi(a) - max_a (pi(a) - 2 a P),

which is never negative. The magnitude is mag = min(31, floor((D + 32) / 64)),
and the sign LLR is +mag for y > 0, -mag for y < 0 and 0 for y = 0. This is
max_a [c'(a) + 2 x(a) s y] - max_a [c'(a) - 2 x(a) s y] with
c'(a) = pi(a) - 2 x(a) s abs(y), scaled like the amplitude LLRs. The point on
the side of y keeps pi(a), and the point on the other side pays the distance
difference 4 x(a) s abs(y).

As a worked example, take y = -5, s_code = 45, L1 = -20 and L0 = -6. Then
P = 225 and 2P = 450. The log-probabilities are pi(7) = 0, pi(5) = 384,
pi(3) = 1,664 and pi(1) = 1,280, so max pi = 1,664. The shifted terms are
pi(7) - 14P = -3,150, pi(5) - 10P = -1,866, pi(3) - 6P = 314 and
pi(1) - 2P = 830, with maximum 830. D = 1,664 - 830 = 834 and
mag = floor(866 / 64) = 13. Since y < 0, the sign LLR is -13 (about 6.5
nats towards the negative point).


Pipeline
========

First pass
----------

Edge 0 is the capture at the west port. Each line is one register stage.

==== ================================================ ========================
Edge Stage                                            Place
==== ================================================ ========================
0    west port register                               spine, west end
1    slice input register, window write issued        slice, spine edge
2    product P                                        slice
3    metrics M(a)                                     slice
4    pairwise maxima                                  slice
5    subtract, round, saturate, slice output register slice, spine edge
6    spine register                                   spine, east end
7    east output register                             east strip
==== ================================================ ========================

The window write issued at edge 1 is clocked into the memory at edge 2.

Recompute pass
--------------

Edge 0 is the reorder memory read. The top sends the recompute frame start,
valid, slot and beat two cycles ahead of the posteriors, so the slice can
read its window at edge 1 and meet the window data with the posteriors in
registers at edge 2.

==== ================================================ ========================
Edge Stage                                            Place
==== ================================================ ========================
0    reorder read, slice samples recompute control    spine, slice
1    read data register after the buffer select,      spine, slice
     window read
2    slice posterior input register, window data      slice
     register
3    product P and pi(a)                              slice
4    the eight signed metrics                         slice
5    four-way maxima                                  slice
6    subtract, round, saturate, slice output register slice, spine edge
7    spine register                                   spine, east end
8    east output register                             east strip
==== ================================================ ========================

The latencies are 7 and 8 cycles against the limit of 11, so three stages
remain for what trial placement may ask for. The window memory's output is
always registered before any logic, because its clock-to-output of 218 ps
(240 ps with the 10% derate) leaves no room for the product in the same
cycle.

A posterior beat sampled at the east port at edge e passes a register in the
spine and one beside its memory column, and is written at e + 3. The read of
a frame starts in the cycle after its last write and is never stalled.


Memories
========

=============== ====================== ===== =================================
Use             Macro                  Count Organization
=============== ====================== ===== =================================
sample window   ``fakeregfile_128x64`` 16    four per slice, 1R1W, 8.36 x 33.6
                                             um, two wide by two deep
reorder buffer  ``fakeram7_64x256``    6     single port, 33.25 x 46.8 um,
                                             three columns of two
=============== ====================== ===== =================================

Every macro sits behind a wrapper (``dmap_window_ram``,
``dmap_reorder_ram``) with our own simulation model, because the kit's window
model shares one address between read and write and ORs new data into old,
and its reorder model is an empty stub. The window write mask is tied to all
ones.

Window
------

A slice's window holds four frames of 64 beats of 128 bits, which is exactly
the 32 Kbit of its four memories. The ``wide0`` and ``wide1`` memories hold
bits 63:0 and 127:64, and ``deep0`` and ``deep1`` hold slots 0 and 1 and slots
2 and 3. The address is {slot, beat}. The write slot advances at an input
frame start only past a frame of 64 beats, so a frame cut short gives its slot
to the next one. The read slot comes from the outstanding frame that the
posterior frame matched. Beside the memories, a register per slot keeps the
noise scales that the slot's frame used in its first pass.

Reorder buffer
--------------

The buffer holds two frames of 64 beats of 768 posterior bits. Column c
(0 to 2) holds bits 256c + 255 to 256c of both buffers, with buffer 0 in the
north macro and buffer 1 in the south macro. Decoder beat k of a frame is
written at address p(k) = (stride k + offset) mod 64 and read back in address
order, which restores symbol order. Since the stride is odd, p is a
permutation of 0 to 63.

The write buffer toggles for every frame that starts writing, including a
frame that is later cut short, and starts at buffer 0 after reset. A frame
whose first write into buffer b would come before b's last read is dropped
whole. We judge overrun at the memory write and not at the frame's arrival,
because at the full rate frame f + 2 arrives two cycles before its buffer's
last read but writes one cycle after it (see Reorder schedule).


Outstanding frames
==================

The top keeps a queue of the frames whose LLRs have left and whose
posteriors are expected. When an input frame's 64th beat is sampled at the
west port, an entry is pushed with the frame's window slot, its due edge
(96 cycles after its last amplitude LLR) and the permutation in force. A
free-running edge counter of 8 bits is enough for the due edge, because an
entry can be matched until 125 edges after its push and is retired at the
next edge.

A posterior frame start is compared with the head entry only. It is accepted
within 22 cycles of lateness, the window margin derived below, and takes the
entry's slot and permutation. An entry whose window passes is retired as
missed. A ``clk`` reset clears the queue, so frames that the FEC returns after
a reset are dropped rather than matched to the wrong samples. The queue has
two entries. Complete input frames push at least 64 cycles apart, so a third
entry could never be live. An assertion in the queue checks that no push meets
a full queue.

The permutation in force changes only in a pause, when no input frame is in
progress, the queue is empty and no posterior frame is being written. Every
entry in the queue then carries the same permutation, and the FEC, which
changes its order in the same pause, always agrees with the block on the
order of every frame. We take the pause as given once it has held for a few
cycles, which the 16 edges in the Sanetsch-DMAP interface (section
Configuration) cover.


Reorder schedule
================

At the full rate, let frame f's first input beat be sampled at the west port
at edge T. All figures below are edges.

======================================= =================
Event (frame f, beat j)                 Edge
======================================= =================
input beat sampled at the west port     T + j
window write clocked                    T + j + 2
last amplitude LLR out                  T + 70
first posterior beat sampled            T + 166
posterior beat k written                T + 169 + k
reorder read of symbol j                T + 233 + j
window read of symbol j                 T + 234 + j
sign LLR of symbol j out                T + 241 + j
======================================= =================

Frame f is written into buffer b from T + 169 to T + 232 and read from
T + 233 to T + 296, while frame f + 1 is written into the other buffer. Frame
f + 2 then writes b from T + 297, one cycle after the last read. The double
buffer therefore has no slack at the full rate, so the read starts in the
cycle after the last write by construction and never stalls. An overrun needs
a frame cut short. For example, frame f accepted 22 cycles late is read from
b until T + 318. Frame f + 1, also 22 cycles late, starts into the other
buffer at T + 252, and frame f + 2 arrives on time at T + 294. It cuts f + 1
short after 42 beats and would write b from T + 297, inside b's read, so it is
dropped.

Window age
----------

Frames cut short do not advance the slot, so the next frame in frame f's slot
starts after three more complete frames. At the earliest, which is frame f + 4
at the full rate, its beat j is sampled at T + 256 + j and clocked into the
window at T + 258 + j, 24 cycles after the read of the same address at
T + 234 + j. The read can therefore slip by up to 23 cycles and still come
before the write, which is the window margin of 23 beats. We accept a
posterior frame up to 22 cycles late, which keeps one cycle in hand against
the write timing. The margin holds only if the frame then arrives without
gaps, so an accepted frame must also end by due + 85 (22 + 63). One that is
still incomplete at due + 86 is abandoned as short, because its later window
reads would return samples of frame f + 4 with nothing to flag them.

A recompute frame loads its noise scales from the slot register at edge 2 of
its first beat, together with that beat's window data. Loading them at the
recompute frame start (edge 0) would change the scale while the last beat of
the previous frame is still in the pipeline, when recompute frames run back to
back and the two frames used different scales.


Clocks
======

``clk`` (677.9 ps) enters on the south edge in the channel between the two
lower slices. Two buffers carry it north in the channel's middle, one at the
spine's south edge and one just south of the sensor keep-out, the trunk's
end. From there the top's clock is a structured tree of matched branches,
written by ``flow/dmap/clock_tree.tcl`` from the floorplan's slices, spine,
strip, reorder channels and keep-out. The tree builder makes only the leaves
under each tap.

Port budgets count from the mean clock arrival at the top's registers, and
the clock's 5% derates are charged on the whole latency of every port path
(sign-off gives a port's reference register no common-path credit). So the
port registers of the west end and the east strip must lie at the mean, at
SS and at FF alike, and the tree must be no deeper than the die needs. Every
register of the top therefore sees the same number of stages with the same
cells and about the same wire, and the slices' registers, behind their own
insertion delay, land with the top's.

Tree
----

================= ============================================================
Branch            Structure
================= ============================================================
trunk             port, spine's south edge, trunk's end (2 buffers)
east strip        4 repeaters along 170 um to the strip's middle, then a
                  spine in the strip that splits north and south in equal
                  stages to 8 taps 30 um apart, with 4 more taps beside the
                  strip's middle for the spine's east end
west end          6 repeaters along a path as long as the strip's, turning
                  through the west end, then a 2 x 2 grid of taps
center            a path as long as the strip's, turning through the spine
                  south of the keep-out, to a hub in the middle column's
                  channel with 2 taps north and 2 south of the keep-out
column gates      one stage ahead of the center hub, on branches of equal
                  length
slices            one branch for each side, 6 stages from the port
``ring_clk``      its own trunk in the same channel to one tap among its
                  registers
================= ============================================================

Every repeater is BUFx12 in LVT at most about 40 um from the next, on the
clock layers' default width, with no non-default rule: sign-off reads every
wire at its layer's default width, so a wide rule would buy nothing there.
A branch that is too short is lengthened with placed repeaters on a longer
path, never with wire detours, because the router bounds each clock net's
length at 1.5 times its pins' span and 10 um.

Each register goes to its nearest tap, and each tap buffer moves to the
middle of its registers. The tree builder then makes each tap's leaves. Its
own root and middle levels under a tap stand in series with the tap, so they
are folded into it, and each tap drives one level of leaf buffers. A tap with
more than 420 registers is split into siblings on the same input.

Column gates
------------

Each reorder column clocks about 786 registers and both of its macros through
one gate, 37% of the top's registers behind three gates. A gate is therefore a
stage of the tree. It is the kit's stronger LVT gate (``ICGx3``, chosen in the
layout behind the wrapper), placed at the middle of the registers that it
clocks, and it drives the root of its column's tree at a light, fixed load.
The tree builder makes that tree deeper than a tap's leaves, because the
column's registers lie spread along the spine, so the gates stand three
stages above the taps, two stages below a hub of their own.

Fencing each column's registers into the channel that its pins face, as the
floorplan first assumed, overflowed the global route at the placement stage
(Run 21), so the column registers stay where the placer puts them.

Balance
-------

The taps' leaves still differ by up to 40 ps, because the tree builder builds
them as their registers lie. After the tree, the buffer that feeds each group
of taps (and the gates) and then the cell that drives each tap's leaves (and
each gate's root and each slice's clock pin buffer) are taken from a ladder of
ten buffer sizes, so that their registers lie nearest the mean at SS and at FF
together. On estimated wires that is the tree builder's guess, which
lies up to 20 ps from sign-off's extraction on single branches (the west
end's long branch reads faster there). So each tap aims off the mean by the
offset that sign-off's extraction of the last routed build showed for it
(``flow/dmap/clock_offsets.tcl``, written by ``flow/clock_offsets.py``).

The slices' registers are the clock pin's arrival plus the slice's own
clock tree path from its timing view at that corner. The slices' pins hang on
branches 6 stages from the port, where the slice's 170 ps at SS (100 ps at
FF) stands in for the top's lower stages and leaves. That is less than the
branches need, so even at the ladder's slowest cell the slices' registers
come up to 26 ps early after the tree.

No cell or wire is added to a clock after routing, but the clock stage on the
routed layout changes the Vt of existing clock buffers, whose twins share
footprint and pins. A leaf of port registers more than 9 ps late takes its
faster twin, one more than 9 ps early its slower twin, and the buffers of each
slice's own branch take slower twins until the slice's registers lie within
9 ps of the mean (flow notes, section Balance on sign-off's extraction).

``make clock-table`` prints the arrival at every tap, gate output, slice and
``ring_clk`` tap on the routed database in sign-off's extraction, at SS, TT
and FF, and fails when a port register of the west end or the east strip, or
a slice's registers, lies more than 10 ps from the mean at SS or FF.

``ring_clk`` (8 ns) clocks the ring node, the register file, the sensor
interface and the ring side of the crossings, all in the spine center.

Crossings
---------

=================== ========= ================================================
Crossing            Direction Form
=================== ========= ================================================
configuration       ring to   held data (committed set) with a four-phase
                    clk       request and acknowledge
reload request      clk to    level
                    ring
configured bit      clk to    level
                    ring
status snapshot     clk to    held data (counters, applied permutation) with
                    ring      a four-phase handshake
=================== ========= ================================================

Every synchronizer (``dmap_sync``) has three flops. The handshakes respond to
levels, so either side can be reset alone and the pair stays consistent. Only
the request and acknowledge flops are reset, and the held data registers are
not. A side loads new held data only when its own handshake is idle and its
own reset has been released for the minimum reset length. A reset of one side
thus never changes data that the other side may still be capturing after
seeing an old request, so a snapshot is never torn.

A ``COMMIT`` that arrives while a transfer is busy sets a pending flag, and
the transfer that follows sends the latest committed set. While the clk side
is unconfigured the flag waits for the reload, which sends the latest
committed set and clears it. The clk side raises ``cfg_valid`` for one cycle
when a set lands and sends it to the slices with ``cfg_apply`` through one
top register. Each slice keeps the set pending, arms it once its cost terms
are registered and makes it active at the next input frame start, so a frame
never sees two sets. A later apply leaves the armed set in force until the
newer set is armed, so a set that has landed is never held back by one still
being costed. Until the first frame start after a reset, an armed set becomes
active at once, so beats outside a frame use the reloaded set.

From the ring edge r that samples the ``COMMIT`` data byte, the committed set
is loaded and the request raised within two ring cycles (16 ns). The clk side
sees the request after four clk cycles (2.7 ns, three flops and one for the
phase), raises ``cfg_valid`` one cycle later, and the slices sample
``cfg_apply`` two cycles after that. A frame start that reaches a slice three
cycles later takes the new set. This adds up to about 23 ns. The
Sanetsch-DMAP interface (section Configuration) gives 60 ns, which leaves room
for four more ring cycles in the node.


Resets
======

``rst_n`` and ``ring_rst_n`` each go through a three-stage synchronizer of
their own domain (``dmap_reset_sync``). ASAP7's scan flops have no
asynchronous reset, so every register uses a synchronous reset, and the
assertion is synchronized as well as the release. The clk reset reaches the
top's registers from the synchronizer and the slices through one more top
register. Each slice registers its ``rst_n`` once at its boundary. Only
control registers are reset (valids, frame starts, counters, state and
configuration). Samples, LLRs and products are not.

A clk reset alone clears the datapath, the queue and the applied
configuration. Once out of reset the clk side raises its reload request, the
ring side answers it with a transfer of the latest committed set, and the west
and posterior ports stay closed until that set has landed and has reached the
slices. A request that was already up when the reset ended was raised before
it, possibly with an older set, so its set is applied but only a transfer
requested after the reset opens the ports. A ring reset alone clears the ring
registers and leaves the clk side's applied copy in use.

Minimum reset length
--------------------

Each reset must clear its own pipelines and, through the handshakes, let the
other side see its request and acknowledge drop.

================================================ =============================
Step, clk reset                                  Time
================================================ =============================
assertion through the synchronizer (3 + 1)       4 clk cycles
top register and slice boundary register         2 clk cycles
deepest pipeline, with its gated stages          13 clk cycles
ring side sees the request drop (3 + 1)          4 ring cycles
ring side drops its acknowledge                  1 ring cycle
================================================ =============================

The clk part is 19 cycles (12.9 ns) and the ring part 40 ns, together about
53 ns. For a ring reset, four ring cycles pass before the ring registers are
in reset, one more clears the node, and the clk side follows the handshake in
about 3 ns, which is under 45 ns. We round both up to eight ring cycles
(64 ns) and 95 clk cycles (64.4 ns), and state each minimum as a count of
its own clock's rising edges at which the pin is low, so that a test can hold
it exactly. The deepest pipeline is the recompute path.
It has two control stages ahead of the eight recompute stages, and three more
for the gate enables, which are registered one cycle ahead of the stage they
open.

Port opening
------------

======================================================= ======================
Step after ``rst_n`` rises                              Time
======================================================= ======================
release through the synchronizer and reload request     5 clk cycles
reload request seen by the ring side                    4 ring cycles
committed set loaded and request raised                 1 ring cycle
request seen by the clk side                            4 clk cycles
set captured, ``cfg_valid``                             1 clk cycle
``cfg_apply`` at the slices, three cycles to spare      5 clk cycles
======================================================= ======================

This is 40 ns and 15 clk cycles (10.2 ns), about 50 ns, against the 56 ns of
the Sanetsch-DMAP interface (section Resets).

A transfer still waiting when the reset ended is answered at the edge that
raises the reload request. The ring side sees the acknowledge and drops its
request (5 ring cycles), the clk side drops the acknowledge within the next
ring cycle, and the ring side sees that and starts the reload (5 more). The
extra handshake thus adds 40 ns, about 90 ns in all, against the 96 ns of
the same section. Power-up can take the same path: before the first ``clk``
reset the clear configured flag can raise the reload request, and the ring
side can start a transfer on it that is still waiting when the reset ends.

When both domains were reset, the ring side also waits for its synchronizer
(4 ring cycles) and the minimum length (8 ring cycles), and it loads the held
data and raises the request in the next cycle. With the 10 clk cycles from
the request to the opening that gives about 111 ns, against the 120 ns after
``ring_rst_n`` rises in the same section.


Clock gating
============

Clock gates are ASAP7's ``ICGx1_ASAP7_75t_R`` behind the wrapper
``dmap_clock_gate``. Each slice gates its recompute pipeline while no
posteriors are in flight, and each memory group is gated while idle. The
recompute control arrives two cycles ahead of its data, so the gate enables
are registered in time without an extra stage.

A gate that closes in the first reset cycle would keep its registers from
ever seeing the synchronous reset, so a stale ``sign_valid`` could repeat
after the reset. Each domain's synchronized reset is therefore ORed into
every gate enable by the logic that uses the gate. The gates' test pin is
driven by ``scan_en``, so their enables are still tested in capture.


Test
====

============ =================================================================
Mode         Clocks
============ =================================================================
func         ``clk`` at 677.9 ps, ``ring_clk`` at 8 ns
shift        every scan clock at 200 MHz, ``scan_en`` high
capture      ``clk`` at its functional period
============ =================================================================

Each slice has 8 chains. The top has 8 chains of ``clk`` registers and one of
``ring_clk`` registers, and brings out the slices' 32 chains, which gives 41
chains at the top. The ``ring_clk`` chain (``scan_in[40]``, ``scan_out[40]``)
is timed on ``ring_clk`` in shift. Chains never mix clock domains and never
end on a synchronizer's first stage. They are stitched by location after the
first global placement, so the RTL ties the top's own ``scan_out`` bits to 0.
In ``test_mode`` the reset synchronizers are bypassed, so the test equipment
drives the resets directly.

Reset tests
-----------

Every reset is tested at exactly its minimum length with both clocks
running. The bench, the reset simulations and the latency bench hold
``rst_n`` low for exactly 95 ``clk`` edges and ``ring_rst_n`` for exactly 8
``ring_clk`` edges, and 16 edges at the slice, and each fails if the count
differs.

The reset simulations judge the ports only. While a reset is low, from the
edge at which the interface closes the ports (``clk`` edge 6, ring edge 5,
slice edge 3), every control output of that domain must be known and its
valids low. After each release no control output may be unknown, and the
valids of every domain that was reset must stay low while the inputs are
idle. The control outputs are the valids and
frame starts, ``ring_out_valid``, the slice's ``err_collision`` and
``scan_out``. A data output counts only while its valid is high. At the top
a run has three phases (both resets from power-up, then ``rst_n`` alone, then
``ring_rst_n`` alone), and at the slice two (its reset from power-up, then
once more).

.. list-table:: Reset runs
   :header-rows: 1
   :widths: 24 76

   * - Run
     - Content
   * - Reset simulation, idle inputs
     - Every register starts unknown and every input stays idle.
   * - Reset simulation, unknown inputs
     - While a reset is low, every data and valid input of its domain takes
       0, 1 or X at random in each cycle, and it goes idle when the pin
       rises. Between the phases the inputs carry random known traffic, so
       the later resets come in mid-traffic. ``scan_en`` and ``test_mode``
       stay low.
   * - Reset simulation, two-state starts
     - The run with unknown inputs, with the level itself in two states from
       all zeros, from all ones and from a random start for seeds 1 to 3.
       When the ring reset falls, the ring inputs send two idle cycles and
       then the first bytes of a packet, so that the node is forwarding when
       the reset reaches it. A forwarding register without a reset of its
       own then stays high one edge into the closed span.
   * - ``test=clk_reset``, ``test=ring_reset``, ``test=both_resets``
     - A ``clk`` reset in mid-traffic with the recompute pipeline busy, a
       ring reset at each byte of a packet with traffic running, and both
       resets at 12 ring-cycle offsets after a ``COMMIT``. They run once
       more with the top or the slices in two states from a random start,
       for seeds 1 to 3.
   * - ``test=config_reset``
     - A ``COMMIT`` of a new set and permutation, met by a ``clk`` reset, a
       ring reset or both at every ``clk`` edge from four ring edges before
       the one that samples the ``COMMIT`` data byte to twelve ring edges
       after it. Two reads of ``COMMIT`` bound that span: bit 0 must read 1
       four ring edges after the data byte and 0 twelve edges after it. The
       applied permutation must then be the committed one after a ``clk``
       reset, the reset value after both, and after a ring reset either the
       whole new set or the whole old one. The next frame's LLRs are checked
       against the same set.
   * - ``test=status_reset``
     - A count in ``CNT_UNMATCHED`` (0x0124 or more) and an applied
       permutation (stride 63, offset 42) are held still, one more stray
       posterior frame start marks the next snapshot, and a ``clk`` reset, a
       ring reset or both falls at every ``clk`` edge of the following
       snapshot period. Each value read back must be the one from before or
       from after the reset, must not return to the old value once the new
       one was read, and must end on the new one.

With ``DMAP_TB_PROBES`` the bench also asserts the property on which the
crossings' constraints rest. ``config_held_still`` and ``status_held_still``
hold each held register still from its request until the copying side's
synchronizer has cleared it, and ``config_load_after_reset`` and
``status_load_after_reset`` forbid a load from the loading side's fifth reset
edge until the minimum reset length after release. Further assertions hold
each slice's clock gates open in reset, open exactly while their unit works,
and in phase with ``clk``. ``make bench-broken`` shows these and the commit,
late-frame, window, reset and ring tests failing on copies of the RTL listed
in ``tests/cases/bench_copies_*.json``.

The configuration test times its resets from the ring edge that samples the
``COMMIT`` data byte, which the ports show. The status test times them from a
change of the status crossing's snapshot output inside the block. The
sign-off bench must not look inside the design, so that watch is compiled
only with the define ``DMAP_TB_PROBES``, and without it test=status_reset
fails at once. A ``+sweep_step=N`` plusarg takes every Nth ``clk`` edge only,
for short runs.
``make reset-fourstate`` and ``make reset-random`` run the reset simulations,
``make bench-reset`` runs the crossing tests in Verilator and in four states,
``make bench-random`` the random starts of the bench, and ``make
reset-fourstate-broken`` shows that these checks fail on copies of the RTL
that lose a reset.


Floorplan
=========

The die is square. A horizontal spine runs east to west through the middle,
with slices 0 (north-west) and 2 (north-east) above it in R0 and slices 1
(south-west) and 3 (south-east) below it in MX, so every slice faces the
spine with its pin edge. The channels between slices are at most 12 um wide.

=============================== ==============================================
Object                          Place
=============================== ==============================================
west port registers, west pins  spine, west end
sensor                          die center, inside the spine
reorder column 0                west of the sensor (bits for slices 0 and 1)
reorder columns 1 and 2         east of the sensor
east port registers, east pins  strip of about 20 um along the east edge
ring, scan, clock and reset     south channel, between slices 1 and 3
pins
=============================== ==============================================

The spine is about 100 um tall. Each reorder column is two macros stacked
north (buffer 0) and south (buffer 1), 93.6 um together, with its pins facing
a channel that holds the column's write and read registers.

East pins
---------

The east edge carries 768 + 2 amplitude pins, 384 + 2 sign pins and 768 + 2
posterior pins, 1,926 in all. The spine's end alone (100 um) would need about
19 pins per um, every second track of M4 and M6 together, so we spread them
over about 200 um centred on the spine, about 10 pins per um. About 480 of
them then lie beside each of the two east slices, whose nets turn vertical in
the strip on M3, M5 and M7.

Traffic across the center
-------------------------

With column 0 west of the sensor, the wires that cross the die center are
256 sample bits to the east slices, 576 LLR bits (384 amplitude and 192 sign)
from the west slices, and 384 posterior bits for the west slices, about 1,200
in all. Over the sensor keep-out only M5 to M7 are free. At 100 um of spine
height, the M4 and M6 tracks outside the keep-out and the M6 tracks over it
give about 3,000 horizontal tracks, so the center is at about 40%.

The tighter cut is at the easternmost memory column, where about 1,090 wires
cross over the macros on M6 alone (about 1,460 tracks over 93.6 um). Over
the memory columns the M6 straps run at twice the spine's pitch (a pair every
10.8 um), which takes 5% of those tracks. With no M6 straps there, the M5
straps alone fed the macros from the gaps beside the column and the macros
dropped 70 mV; with the full pitch the router left 1,753 violations at the
easternmost column (Run 13). We read the first congestion map at that cut.

Layers
------

Slices route on M1 to M6 and the top on M1 to M7. M8 and M9 carry the top's
power mesh only.

Sensor
------

The sensor (``ondie_sensor``, 24 x 18 um) has its pins on its south edge on
M3 and sits at the die center with a 6 um placement keep-out all round. M1 to
M4 are blocked over its body and keep-out for every net but its own. Its
supply ``VDD_SNS`` (0.7 V, 2 mA) comes from two bumps beside it. Its Liberty
gives the code outputs 650 ps after the clock edge at SS as the maximum and
0 ps at every corner as the minimum, and hold at the code registers is met
against that minimum. The inputs need 120 ps of setup and 40 ps of hold.


Power
=====

Bumps lie on M9 in a staggered array of about 50 um pitch, alternating VDD
and VSS. The top grid is an M8 and M9 mesh that drops to the slices' M6 power
pins and, in the spine and strip, to M5 and M6 straps over the M1 and M2
rails. A slice's grid uses the M1 and M2 rails and M5 and M6 straps, with the
M6 straps as its pins.

Sign-off feeds the top at its bumps and takes each slice pin's current at the
middle of that pin, so the slice's pins are drawn for the top's grid. The
top's 0.544 um M7 straps of each net repeat every 4.056 um. That pitch
divides the 146.016 um between the west and the east slices' origins exactly
(36 steps), so the straps cross all four slices at the same places. It is the
coarsest pitch up to 5 um that does so in whole nanometres with an exact half
pitch, and the first power strap lies a quarter pitch (1.014 um) from each
slice's west edge. A slice publishes each M6 strap as 1 um pin segments, one
under each M7 strap of its net (544 ``VDD`` and 576 ``VSS`` segments in
Run 27), and the top lands a via stack of 4 x 7 cuts on each segment's middle.
The current then enters the mesh at about 1,100 points a slice instead of one
point a strap. The slice's own IR-drop run is fed at the same points, so the
M6 between a landing and the cells is counted once, in the slice. At a pitch
of 9.07 um the slice's own drop was 0.45% under its window memories (Run 14),
which is why the pitch is held to at most 5 um.

M8 and M9 carry nine 1.776 um straps of each net per 50 um bump pitch
(every 5.556 um), through the bump rows and columns, so that every bump lies
on a strap of its own net; that is as dense as the kit's 1 um spacing beside
wide straps allows, 64% of each layer. A column of five VDD bumps stands
over the east strip, whose port registers and clock leaves lie beyond the
array's last VDD column, and the sensor's ground has a VSS bump of its own
south of its ground bars. The bump
array is laid out from the die center, which is a ``VDD`` position, so the
two ``VDD_SNS`` bumps 20 um either side of it displace only that one ``VDD``
bump and the sensor's ground keeps its four nearest ``VSS`` bumps.

The sensor's supply pins are small M3 pins on its south edge, so each is
reached by a stub of the pin's width under four M4 landings, and six M5
straps. ``VDD_SNS`` then runs on four M6 bars over the sensor's south edge to
stacks under its two bumps, and the sensor's ground on four M6 bars in the
keep-out's south ring and an M8 bar that joins the main M7 and M9 ground
straps. Every shape stays under the kit's largest widths (480 nm on M4 and
M5, 640 nm on M6 and M7, 2 um on M8 and M9). About half of the sensor's drop
is in its own pin and stub, which the grid cannot shorten.

In the spine and strip each M2 rail is fed by the M5 straps that cross it, one
of each net every 5.4 um, so an interior cell lies at most 2.7 um along its
rail from a strap of either net, with straps on both sides. Where a row ends
beside a memory's halo or a keep-out, the rail's last stretch has a strap on
one side only; beside the east memory column a row began 0.7 um east of a
``VDD`` strap and 4.7 um short of the next, and the cells on that stretch read
2.37% of drop (Run 28's first top). Every row end farther than 2.7 um from
a strap of either net is therefore kept free of cells up to 2.7 um from one,
before global placement (1,153 um2 at the top; ``flow/dmap/rail_ends.tcl``);
the last stage before the finish clears them, so that fillers close the
n-wells of those rows.
Laid in the ECO stage instead, on the routed top, the keep-outs moved the
cells in them after the clock tree and the balance had been judged on their
old places, and that top missed setup, port skew and the slew limit (Run 28).

The IR-drop limit of 2.5% is shared out as 0.3% inside a slice (1.9 mV at
0.63 V) and 2.2% at the top (13.9 mV), on ``VDD``, ``VSS`` and ``VDD_SNS``
alike. The split was first 0.5% and 2.0%, and moved once the slice measured
0.21% when it was fed over its whole strap set, because the top carries every
slice's current from the bumps and needs the larger share. The project's
summed check holds each level to its share and the sum to 2.5%, and reports
the sensor's ground apart. For analysis each window memory draws 3 mW, each
reorder memory 5 mW and the sensor 1.4 mW.


Timing budgets
==============

============= ================== =============
Flop (SDFHx1) Clock to output    Setup
============= ================== =============
RVT           106 ps             33 ps
LVT           78 ps              25 ps
SLVT          62 ps              20 ps
============= ================== =============

An RVT stage leaves about 490 ps of logic after the 20 ps uncertainty, the
flop and the 5% derate. SLVT cells are kept to at most 28% of each level's
cells, and only on paths that need them. A buffered M4 or M6 wire costs about
45 to 85 ps per 100 um, so every spine transfer of up to about 300 um (west
end to a slice, slice to the east end, east end to the strip, strip to a
memory column, memory column to a slice) is one register-to-register cycle.

============================ ============ ===================================
Interface                    Budget       Left inside the block
============================ ============ ===================================
west inputs                  300 ps       358 ps before setup
east outputs and inputs      440 ps       218 ps
ring                         4 ns         about 4 ns
scan in shift                2 ns         about 3 ns
============================ ============ ===================================

The east ports leave 677.9 - 440 - 20 = 218 ps, so the east registers sit
beside their pins with nothing but a buffer between. The memories have only a
typical view and carry a 10% derate, and their 50 ps hold needs delay cells
on every input. The 32 products of a slice are the largest SLVT user, at
about 15% of its cells.

At the top, the east ports' windows are set after the routed repair, on the
routed database (``flow/dmap/eco_after.tcl``, Run 22). The repair gives the
posterior inputs' hold cells in SLVT, whose delay at FF comes back about 1.7
times at SS against 1.9 times in LVT, and stops once a round gains too
little. Each posterior input's cells then go back to LVT, one at a time,
while its setup at SS keeps 13 ps in the router's reading: that adds hold at
FF where setup has room, and keeps SLVT only where the window is narrow.
Flat timing and the hand-off's read-back count an output's budget from a
register at the mean of all of the chip's registers, with less of the clock
path in common than the top's sign-off, and read the east outputs 14 to 45 ps
later. Each east output under 60 ps of setup therefore takes SLVT twins for
the inverter and buffers between its register and its pin, and up to two
sizes larger where that gains; the registers keep their Vt, because their
scan hops would lose hold. The top's SLVT share is held to 10% of its cells.


Spare cells
===========

Both levels carry spare cells in their base layers, so that a later fix
changes only metal and via masks. A group holds one cell of each kind that a
small patch is built from:

======== ================================ =================================
Kind     Cell                             Use
======== ================================ =================================
inv1     INVx1 (RVT)                      inversion, small loads
inv4     INVx4 (RVT)                      inversion, long wires
buf2     BUFx2 (RVT)                      hold delay, short repeaters
buf4     BUFx4 (RVT)                      repeaters
buf2l    BUFx2 (LVT)                      repeaters where setup is tight
buf2s    BUFx2 (SLVT)                     repeaters where setup is tightest
nand2    NAND2x1 (RVT)                    logic
nor2     NOR2x1 (RVT)                     logic
aoi21    AOI21x1 (RVT)                    logic, muxing
oai21    OAI21x1 (RVT)                    logic, muxing
xor2     XOR2x1 (RVT)                     comparisons, bit flips
dff      SDFHx1 (RVT)                     a register
hold     HB1xp67 (RVT), slice only        hold delay, as the slice's repair
======== ================================ =================================

A group's inputs are all tied low through one ``TIELOx1`` of its own, and its
outputs are open. The cells are named ``spare_<group>_<kind>``, with a count
where a kind repeats, and the tie cell ``spare_<group>_tie``. The gates are
kept from optimization. The flip-flop is not, because a kept register stops
the tree builder, so it is held by its prefix alone, and the optimizer may
change its Vt like any other cell.

The groups stand on a grid over each level's rows, so that every standard
cell has a spare of every kind within 25 um. A square grid of pitch p puts
every point within p / sqrt(2) of a grid point, so a pitch of 25 um leaves
17.7 um, and the 7 um between that and 25 um covers legalization and the cells
that the clock tree and repair add later. The slice's core (132.2 x 95.0 um)
takes a grid of 6 x 4, 24 groups. At the top only the grid points that fall
in a row are kept (55 of 169 in Run 27, in the spine, the channels and the
strip), and a group is added wherever a placed cell is still more than 20 um
from one: 8 more, 63 in all. No group stands in the sensor's keep-out, whose
rows are cut, or within 14 um of the spine's two east corners, where the east
buses turn into the strip.

Each window memory gets an extra group of four hold cells and two ``buf2``
beside its address pins, where the slice's thinnest hold paths end. In the
east strip, beside the posterior registers, each 25 um band of them gets an
extra group of two LVT and two SLVT buffers, nine in all. The posterior inputs
get no hold cells, because their repair bars them: a hold cell up to 25 um
away costs more setup at SS than it gives hold at FF.

The groups are created after global placement, the scan chains being
stitched by then from clocked registers alone, and are legalized with the
rest. At the top, the placer then spreads the other cells round the groups
again while the groups stay put, and groups inside the east strip join its
region. Without that, the legalizer pushed the cells that the groups
displaced into the spine's east corners, and the first routes of the base did
not converge there.

The spares cost little (Run 27). The slice's 364 spare and tie cells take
37.7 um2 (0.5% of its cell area) and 0.40 uW of leakage at TT, and its
utilization over the rows goes from 62.7% to 63.0%. The top's 864 take
94.0 um2 and 1.31 uW at TT, most of it in the SLVT buffers. The synthesized
cell count that the size limits read does not include them.


Size
====

A slice holds 62,000 cells and four window memories (1,124 um2). At 0.10 to
0.15 um2 per cell and 62% utilization that is 11,800 to 16,800 um2 of slice
core. With the die square, two slices of width w and height h side by side
need 2w plus 32 um (channel and strip), and two above each other need 2h plus
the 100 um spine. Equal sides give w = h + 34 um, so h is 93 to 114 um, w is
127 to 148 um and the die is about 290 to 330 um square. The spine then has
about 27,000 to 31,000 um2 for the six reorder memories (9,300 um2), the
sensor with its keep-out (1,080 um2) and the top's 30,000 cells.

Trial synthesis then gave 39,342 cells and 6,449 um2 of cells per slice and
16,347 cells at the top, so the slice is shaped for the square die rather than
sized by area alone. The die's height is two slices, the spine and a 2.16 um
margin. The spine needs 105.48 um for a memory column: two 46.8 um memories
1.08 um apart, and a 5.4 um gap above and below the column for the M6 straps.
The die's width is two slices, the 11.66 um channel, the 20.74 um east strip
and a 0.86 um margin. For a die side S on the 2.16 um grid, a slice can then
be (S - 2.16 - 105.48) / 2 um tall and (S - 0.86 - 11.66 - 20.74) / 2 um
wide, less 2.16 um of core margin each way, rounded down to whole rows and to
the 0.432 um grid on which the blocks are placed. The slice's floorplan
script takes the smallest S whose slice core holds the cells at 62% once 10%
is added for repair.

For the netlists of Run 27 (39,232 cells in the slice and 16,033 at the top)
that side is S = 302.40 um. A slice can then be
(302.40 - 107.64) / 2 - 2.16 = 95.22 um tall and
(302.40 - 33.26) / 2 - 2.16 = 132.41 um wide, so the slice core is
132.19 x 95.04 um (352 rows, 12,564 um2, 60.9% expected once placed) inside a
134.35 x 97.20 um slice. The die is 302.40 um x 302.40 um, or 91,446 um2,
against the 93,000 um2 allowed. The width needs 301.97 um and the height
302.04 um. The spine gets the spare 0.36 um of height and is
302.40 - 2.16 - 2 x 97.20 = 105.84 um tall, and the west margin takes the
spare 0.43 um of width. The slice's pin edge is 132 um long and holds its 693
pins on M5. The square 113.0 um slice of the first layout had needed a die of
334.8 um, with 75 um of its width empty over the whole height (Run 13).

The two memories of a column stand apart because the router could not reach
the top pin of the lower one beside the upper one's obstruction (Run 10).
