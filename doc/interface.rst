=========================
Sanetsch-DMAP interface
=========================

Sanetsch-DMAP (top module ``dmap``) demaps 16 dual-polarization PAM8 symbols
per ``clk`` cycle. It sends the max-log LLRs of the two amplitude bits of every
dimension to the FEC, takes the FEC's amplitude posteriors back one frame at a
time in decoder order, restores symbol order and re-demaps the sign bit of
every dimension with them. The work is split over four identical slices
(``dmap_slice``, instances ``u_slice0`` to ``u_slice3``), each taking four
symbols per beat. Configuration and status travel over a register ring on its
own clock.

This document covers what is seen at the ports of ``dmap`` and of
``dmap_slice``. The arithmetic that gives the LLR values, and the derivation
of the sizes and margins quoted here, are in the design plan (section
Arithmetic and the sections that follow it).


Conventions
===========

``clk`` runs at 1.475 GHz (period 677.9 ps) and ``ring_clk`` at 125 MHz
(period 8 ns). The two clocks are asynchronous to each other. Both resets are
active low.

We number the rising edges of each clock. An input is *sampled at edge k*
when it is stable around edge k. An output *from edge k* is driven by a
register loaded at edge k, so it holds from just after edge k until just
after edge k + 1. A monitor that samples the outputs at the same edges as the
inputs sees it at edge k + 1. For example, if ``sym_valid`` is sampled high at
edge 100, ``amp_valid`` is high from edge 107, and a monitor reads it at
edge 108.

Data outputs are defined only while their valid is high, and a frame start
output is meaningful only together with its valid. A frame start input counts
only while its valid is high. LLRs and posteriors are 6-bit two's complement
values in units of 1/2 nat, positive for bit value 0.


Top-level ports
===============

==================== === ===== ================================================
Port                 Dir Width Function
==================== === ===== ================================================
``clk``              in  1     Main clock.
``rst_n``            in  1     Reset of the ``clk`` domain, asynchronous at the
                               pin.
``sym_data``         in  512   Symbol samples of one beat.
``sym_valid``        in  1     ``sym_data`` carries a beat.
``sym_frame_start``  in  1     The beat is the first of an input frame.
``amp_llr``          out 768   Amplitude LLRs of one beat.
``amp_valid``        out 1     ``amp_llr`` carries a beat.
``amp_frame_start``  out 1     The beat is the first of a frame.
``post_llr``         in  768   Amplitude posteriors from the FEC, one decoder
                               beat.
``post_valid``       in  1     ``post_llr`` carries a beat.
``post_frame_start`` in  1     The beat is decoder beat 0 of a posterior frame.
``sign_llr``         out 384   Sign LLRs of one beat, in symbol order.
``sign_valid``       out 1     ``sign_llr`` carries a beat.
``sign_frame_start`` out 1     The beat is symbol 0 of a frame.
``ring_clk``         in  1     Register ring clock.
``ring_rst_n``       in  1     Reset of the ``ring_clk`` domain, asynchronous
                               at the pin.
``ring_in_data``     in  8     Ring byte from the previous node.
``ring_in_valid``    in  1     ``ring_in_data`` carries a byte.
``ring_out_data``    out 8     Ring byte to the next node.
``ring_out_valid``   out 1     ``ring_out_data`` carries a byte.
``scan_en``          in  1     Scan shift enable. Low in functional operation.
``test_mode``        in  1     Bypasses the reset synchronizers. Low in
                               functional operation.
``scan_in``          in  41    Scan chain inputs.
``scan_out``         out 41    Scan chain outputs.
==================== === ===== ================================================

The symbol, amplitude, posterior and sign ports are timed on ``clk``, the
ring ports on ``ring_clk``. The west edge of the die carries the symbol
inputs, the east edge the amplitude, posterior and sign ports, and the south
edge the clocks, resets, ring and scan ports.


Bus layouts
===========

Each slice k (0 to 3) owns a fixed field of every bus. Within a slice, symbol
m (0 to 3) has the four dimensions XI, XQ, YI and YQ (c = 0 to 3), and
dimension d = 4m + c. Dimensions 0 and 1 of a symbol belong to polarization X,
dimensions 2 and 3 to polarization Y.

============ =============== ================= ================================
Bus          Slice k field   Dimension d in it Content of the dimension's field
============ =============== ================= ================================
``sym_data`` [128k+127:128k] [8d+7:8d]         Sample y, 8-bit two's
                                               complement.
``amp_llr``  [192k+191:192k] [12d+11:12d]      Upper amplitude bit's LLR in
                                               [12d+11:12d+6], lower bit's in
                                               [12d+5:12d].
``post_llr`` [192k+191:192k] [12d+11:12d]      Same layout as ``amp_llr``
                                               (posterior L1 of the upper bit,
                                               L0 of the lower bit).
``sign_llr`` [96k+95:96k]    [6d+5:6d]         Sign LLR.
============ =============== ================= ================================

As an example, the YI sample of symbol 1 in slice 2 is dimension 6. Its sample
is ``sym_data[311:304]``, its amplitude LLRs are ``amp_llr[467:462]`` (upper
bit) and ``amp_llr[461:456]`` (lower bit), its posteriors arrive on
``post_llr[467:456]`` in the same way, and its sign LLR is
``sign_llr[233:228]``.

The amplitude bits are Gray coded (amplitude 7 is 00, 5 is 01, 3 is 11 and
1 is 10, upper bit first). The sign bit is 0 for the positive point. Output
LLRs lie in -31 to +31. A posterior of -32 is accepted on input.


First pass
==========

Every beat sampled at the west port is demapped, whether or not it belongs to
a frame. A beat sampled at edge k gives its amplitude LLRs from edge k + 7.
``amp_valid`` and ``amp_frame_start`` repeat ``sym_valid`` and
``sym_frame_start`` exactly 7 edges later, so the output has the input's
pattern of gaps. The values follow the design plan, section Arithmetic, with
the noise scales and priors that the beat's frame uses (see Configuration
below).

The west port is closed during a ``clk`` reset and until the configuration
has been reloaded after it (see Resets). While it is closed, ``sym_valid`` is
ignored and ``amp_valid`` stays low.


Frames and the posterior return
===============================

Input frames
------------

An input frame is the run of valid beats from a beat with ``sym_frame_start``
set. Its 64th valid beat completes it. Gaps (cycles with ``sym_valid`` low)
may occur anywhere in a frame. Input frames are stored in four window slots
in turn. The slot advances only past a frame of 64 beats, so a frame cut
short gives its slot to the next frame, and the samples of a complete frame
are kept until three more complete frames have followed it.

When the 64th beat of a frame is sampled at edge k64, the block records an
outstanding frame with the due edge k64 + 103. This is 96 cycles after the
frame's last amplitude LLR leaves. An entry can be matched until 125 edges
after it was recorded and is retired at the next edge. Entries are recorded
at least 64 edges apart, so at most two are outstanding at a time.

Posterior frames
----------------

The FEC returns one posterior frame of 64 valid beats per input frame, in the
order the frames left. Decoder beat k (k = 0 to 63, counting valid beats, with
gaps allowed) carries the posteriors of symbol beat

   p(k) = (stride * k + offset) mod 64

of the frame, with the permutation (stride, offset) that was in force when the
input frame completed. After reset the permutation is stride 1, offset 0. With
stride 5 and offset 3, for example, decoder beats 0, 1, 12 and 13 carry symbol
beats 3, 8, 63 and 4.

A posterior frame start sampled at the east port at edge e is accepted when
the oldest outstanding frame has due <= e <= due + 22. The accepted frame
takes that entry's window slot and permutation, and the entry is removed.

Sign output
-----------

Let t_last be the edge that samples the 64th valid beat of an accepted
posterior frame. The sign LLRs of symbol beat j (j = 0 to 63) come from edge
t_last + 12 + j, so the 64 sign beats are consecutive whatever the gaps in the
posterior frame were. ``sign_frame_start`` is set on j = 0. Symbol beat j's
sign LLRs are computed from the sample of input beat j of the matching input
frame, the noise scale that frame used in the first pass, and the posteriors
of decoder beat k with p(k) = j.

Taking a frame whose 64th beat is sampled at edge 1000, for example, the entry
is due at 1103, and a posterior frame starting at 1103 to 1125 is accepted. If
it starts at 1103 with no gaps, t_last is 1166 and the sign beats come from
edges 1178 to 1241.

Two sign frames never overlap, because a posterior frame can only complete 64
edges or more after the previous one.

Window age
----------

A symbol beat is read back from its window slot at t_last + 4 + j (the edge at
which its slice samples the recompute control). The beat that replaces it
belongs to the next frame that takes the slot, which starts after three more
complete frames, and is written when that frame's beat j, sampled at the west
port at edge w, reaches its slice at w + 1. That frame cannot start before
k64 + 193, so w >= k64 + 193 + j. An accepted posterior frame ends by
due + 85 (k64 + 188, see Special cases), so t_last + 3 + j < w holds for
every beat. Every window read therefore comes before the write that replaces
it, and a read never meets or follows that write at the ports.

``CNT_COLLISION`` counts the cycles in which a window word of any slice is
read and written at once. No traffic at the ports can cause this, so the
count stays 0 and serves as a check of the block itself.


Configuration
=============

The noise scales, priors and the permutation are written over the ring into
staging registers. Staging writes have no effect on the datapath. Writing 1 to
bit 0 of ``COMMIT`` copies every staging register into the committed set and
starts a transfer of the committed set to the ``clk`` side.

The noise scales and priors of a commit apply from a frame boundary. Let r be
the ``ring_clk`` edge that samples the data byte of the ``COMMIT`` write.
Every input frame whose frame start is sampled at the west port 60 ns or more
after edge r, and 60 ns or more after ring edge 12 after ``ring_rst_n`` last
rose, uses the new set, or the set of a later ``COMMIT`` if that has landed
too. Every frame that started before the first byte of the ``COMMIT`` packet
was sampled uses the old set. A frame in between uses one of the two, never a
mix. A frame keeps its set for both passes, so its sign LLRs use the noise
scales of its own first pass even when a commit lands while it is outstanding.
Beats that do not belong to a frame use the set in force.

The permutation follows a stricter rule, because the FEC cannot tell which
frame first carries a new order. A committed permutation is applied only in a
pause, that is an interval in which no input frame is in progress (between
its frame start and its 64th beat), no outstanding frame is left and no
posterior frame is being received. A pause starts at the edge after the one
that samples the last such beat. The system rule is that the FEC changes
its order in the same pause. Guaranteed behaviour is as follows:

* An input frame whose frame start is sampled at edge k uses the new
  permutation when the set landed (60 ns after edge r, as above) before
  edge k - 16, and edges k - 16 to k - 1 all lie in a pause.
* A frame that started before the first byte of the ``COMMIT`` packet uses
  the old permutation, and so does every frame until such a pause has been
  seen.
* ``PERM_APPLIED`` and ``OFFSET_APPLIED`` show the permutation in force.

Note that an input frame left with fewer than 64 beats stays in progress until
the next frame start, so it holds off a permutation change until then.

An outstanding frame ends when its posterior frame has been received in full
(its last beat sampled), was cut short or dropped as an overrun, or when its
entry expired (see Special cases).

A ``COMMIT`` written while a transfer is busy is remembered and sent when the
current transfer ends. It carries the committed set of the last ``COMMIT``
write, so staging writes after that wait for the next ``COMMIT``. Any number
of such writes result in one further transfer. The 60 ns rule then counts from
the edge at which a read of ``COMMIT`` first returns busy low, since that
transfer has landed by then.

While the ``clk`` side is out of reset, bit 0 of ``COMMIT`` falls within 12
ring cycles after the ``COMMIT``'s data byte, or 24 when it waits behind
another transfer or for the reload after a ``clk`` reset. After a ring reset
both count from ring edge 12 after ``ring_rst_n`` rises if that is later.
Bit 0 also reads 1 while the reload after a ``clk`` reset is in flight.


Register ring
=============

Packets
-------

The ring carries packets of three bytes on consecutive ``ring_clk`` cycles
with ``ring_in_valid`` high, followed by at least one idle cycle.

==== ==========================================================================
Byte Content
==== ==========================================================================
0    Command. Bit 7 is the done bit, bit 6 is 1 for a write and 0 for a read,
     bits 5:0 are the hop count.
1    Register address.
2    Data. Write data, or read data once the packet is done.
==== ==========================================================================

Node behaviour
--------------

The node forwards every byte one cycle later. A byte sampled at ring edge r is
driven on ``ring_out_data`` from edge r, so the next node samples it at
r + 1. The node changes a packet as follows.

======================= =======================================================
Byte 0 received         Action
======================= =======================================================
done 0, hop count not 0 Forwarded with the hop count decremented by one.
done 0, hop count 0     Executed here and forwarded with the done bit set (hop
                        count stays 0). A write updates the register. A read
                        forwards the register's value in place of byte 2.
done 1                  Forwarded unchanged.
======================= =======================================================

A read returns the result of every write whose packet reached the node
earlier.

A run of valid bytes that ends after byte 0 or byte 1 is a fragment. The bytes
already forwarded stay forwarded, nothing is executed, and ``CNT_FRAGMENT``
counts one. A fragment's byte 0 leaves changed as in the table above. If
``ring_in_valid`` is still high in the cycle after byte 2, the packet itself
stands, the extra bytes are not forwarded, ``CNT_FRAGMENT`` counts one, and
the node discards bytes until the next idle cycle.

Register map
------------

All registers are 8 bits wide. Bits not listed read 0. Writes to read-only or
unused addresses are ignored, and reads of unused addresses return 0.

========== ========================== ====== ====== ===========================
Address    Name                       Access Reset  Content
========== ========================== ====== ====== ===========================
0x00       ``ID``                     R      0xD7   Identification.
0x01       ``NOISE_X``                RW     0x20   Staged noise scale s_code
                                                    of polarization X.
0x02       ``NOISE_Y``                RW     0x20   Staged noise scale s_code
                                                    of polarization Y.
0x03       ``PRIOR_1``                RW     0x00   Staged prior penalty q(1).
0x04       ``PRIOR_3``                RW     0x00   Staged q(3).
0x05       ``PRIOR_5``                RW     0x00   Staged q(5).
0x06       ``PRIOR_7``                RW     0x00   Staged q(7).
0x07       ``PERM_STRIDE``            RW     0x01   Staged stride in bits 5:0.
                                                    Bit 0 always reads 1, so
                                                    the stride is odd.
0x08       ``PERM_OFFSET``            RW     0x00   Staged offset in bits 5:0.
0x09       ``COMMIT``                 RW     0x00   Write 1 to bit 0 to commit.
                                                    Bit 0 reads 1 while a
                                                    transfer is busy or
                                                    waiting. Bit 1 reads 1
                                                    while the ``clk`` side is
                                                    configured (its ports are
                                                    open).
0x0A       ``SENSOR_CTRL``            RW     0x00   Bit 0 enables the sensor.
                                                    Writing 1 to bit 1 starts a
                                                    conversion (it reads 0).
0x0B, 0x0C ``TEMP_LO``, ``TEMP_HI``   R      sensor Temperature code, bits 7:0
                                                    and 9:8.
0x0D, 0x0E ``SUPPLY_LO``,             R      sensor Supply code, bits 7:0 and
           ``SUPPLY_HI``                            9:8.
0x10, 0x11 ``CNT_UNMATCHED_LO``,      R      0      Posterior frame starts
           ``_HI``                                  dropped without a matching
                                                    entry.
0x12, 0x13 ``CNT_MISSED_LO``, ``_HI`` R      0      Outstanding frames retired
                                                    with no posterior frame.
0x14, 0x15 ``CNT_OVERRUN_LO``,        R      0      Posterior frames dropped
           ``_HI``                                  because their buffer was
                                                    still being read.
0x16, 0x17 ``CNT_SHORT_LO``, ``_HI``  R      0      Accepted posterior frames
                                                    cut short by a new frame
                                                    start or not complete by
                                                    due + 85.
0x18, 0x19 ``CNT_COLLISION_LO``,      R      0      Cycles in which a window
           ``_HI``                                  read and write met on one
                                                    address (any slice, counted
                                                    once per cycle).
0x1A, 0x1B ``CNT_FRAGMENT_LO``,       R      0      Ring fragments seen by this
           ``_HI``                                  node.
0x1C       ``PERM_APPLIED``           R      0x01   Stride in force, bits 5:0.
0x1D       ``OFFSET_APPLIED``         R      0x00   Offset in force, bits 5:0.
========== ========================== ====== ====== ===========================

The committed set resets to the same values as the staging registers. The
counters are 16 bits wide, saturate at 0xFFFF and are cleared only by the
reset of their own domain. ``CNT_FRAGMENT`` belongs to the ring domain, all
other counters to the ``clk`` domain. The sensor codes read 0 while the
sensor is disabled.

Multi-byte values
-----------------

Each LO and HI pair has a latch of its own. Reading the LO register returns
the low byte and latches the whole value at the same edge. Reading the HI
register returns the high byte of that latch, so a value is never torn when
LO is read first. The latches reset to 0 with the ring domain.

Status from the clk side
------------------------

The ``clk`` domain counters and the applied permutation reach the ring side
as a snapshot that is refreshed continuously. A snapshot is always taken
whole at one ``clk`` edge. A ring read returns a value that was current at
most 32 ``ring_clk`` periods earlier. The 32 periods count from the port edge
that samples the event. After either reset ends, the first fresh snapshot may
take up to 32 periods more. Until then reads return the values from before a
``clk`` reset, or the reset values after a ring reset. The configured bit of
``COMMIT`` crosses on a synchronizer of its own and follows the ``clk`` side
within 5 ring cycles.

Sensor
------

A conversion is started by writing 1 to bit 1 of ``SENSOR_CTRL`` while bit 0
is 1. A read of a code whose data byte is sampled 16 or more ring edges after
the data byte of that write returns the new code. Earlier reads return the old
or the new code. Writing 0x03 enables the sensor and starts a conversion,
whatever bit 0 held before. From enabling until the first conversion ends, the
codes are undefined.


Special cases
=============

Input frames
------------

+-------------------------------------+--------------------------------------+
| Case                                | Outcome                              |
+=====================================+======================================+
| Valid beats before the first frame  | Demapped as usual, not stored, no    |
| start after a ``clk`` reset         | outstanding frame.                   |
+-------------------------------------+--------------------------------------+
| Short frame (a new frame start      | The short frame is abandoned. Its    |
| before the 64th beat)               | beats were demapped, its window slot |
|                                     | is taken by the next frame, and no   |
|                                     | outstanding frame is recorded.       |
+-------------------------------------+--------------------------------------+
| Long frame (valid beats after the   | The extra beats are demapped and not |
| 64th)                               | stored. The frame's outstanding      |
|                                     | entry was already recorded at its    |
|                                     | 64th beat.                           |
+-------------------------------------+--------------------------------------+
| Frame start while the west port is  | Ignored, like every beat then.       |
| closed                              |                                      |
+-------------------------------------+--------------------------------------+

Posterior frames
----------------

A posterior frame start is judged against the oldest outstanding frame only.
The checks are made in the order of the table.

+-------------------------------------+--------------------------------------+
| Case                                | Outcome                              |
+=====================================+======================================+
| Early (e < due) or no outstanding   | Dropped with all its beats,          |
| frame                               | ``CNT_UNMATCHED`` counts one. The    |
|                                     | entry stays.                         |
+-------------------------------------+--------------------------------------+
| Late (e > due + 22)                 | Dropped with all its beats,          |
|                                     | ``CNT_UNMATCHED`` counts one. The    |
|                                     | entry is retired as missed, as in    |
|                                     | the next row.                        |
+-------------------------------------+--------------------------------------+
| No posterior frame by due + 22      | The entry is retired at edge due +   |
|                                     | 23 and ``CNT_MISSED`` counts one.    |
+-------------------------------------+--------------------------------------+
| Overrun (accepted, but its buffer   | Dropped with all its beats, the      |
| is still being read)                | entry is retired and ``CNT_OVERRUN`` |
|                                     | counts one. The frame being read     |
|                                     | completes normally.                  |
+-------------------------------------+--------------------------------------+
| Short frame (a new posterior frame  | The short frame is abandoned,        |
| start before the 64th beat)         | ``CNT_SHORT`` counts one, its entry  |
|                                     | is gone and it produces no sign      |
|                                     | LLRs. The new frame start is judged  |
|                                     | as any other.                        |
+-------------------------------------+--------------------------------------+
| Slow frame (an accepted frame whose | At edge due + 86 the frame is        |
| 64th beat has not come by edge      | abandoned exactly like a short       |
| due + 85, because of gaps in        | frame and ``CNT_SHORT`` counts one.  |
| ``post_valid``)                     | Its window reads would otherwise     |
|                                     | meet the writes of frame f + 4 at    |
|                                     | the full input rate and return       |
|                                     | another frame's samples.             |
+-------------------------------------+--------------------------------------+
| Long frame (valid beats after the   | The extra beats are ignored and not  |
| 64th)                               | counted.                             |
+-------------------------------------+--------------------------------------+
| Stray beats (valid, outside an      | Ignored and not counted.             |
| accepted frame)                     |                                      |
+-------------------------------------+--------------------------------------+
| Frame start while the posterior     | Ignored and not counted.             |
| port is closed                      |                                      |
+-------------------------------------+--------------------------------------+

Overrun is judged as follows. The posterior memory has two buffers. Every
accepted frame that is not an overrun starts writing into the buffer after the
one its predecessor used (buffer 0 first after a ``clk`` reset), and this
holds for frames later cut short too. A frame that starts at edge e into a
buffer whose last complete frame had its last beat at edge t is an overrun if
e <= t + 64. This needs a short frame, because a complete frame is always
followed by at least 64 beats of another. A typical case is two frames
accepted 22 cycles late followed by one on time, which cuts the second short
and then overruns the buffer of the first. An overrun frame writes nothing, so
the next accepted frame uses the same buffer.

The queue of outstanding frames holds two entries, and a third can never be
live at the ports.


Resets
======

Each reset pin goes through a synchronizer of its own domain. Every register
in the block is reset synchronously, so both clocks must run during a reset.
The synchronizers can take one extra edge, so edge counts below are given for
the worst case. Edge 1 is the first rising edge after the pin changes.

============== ==================== ====================== ============================
Reset          Minimum low          Ports closed from      Ports open
============== ==================== ====================== ============================
``rst_n``      95 ``clk`` edges     ``clk`` edge 6 after   Within 56 ns after ``rst_n``
                                    ``rst_n`` falls        rises, or 96 ns at power-up
                                                           or when a transfer was
                                                           waiting as the reset ended
``ring_rst_n`` 8 ``ring_clk`` edges ``ring_clk`` edge 5    For a packet whose byte 0 is
                                    after ``ring_rst_n``   sampled at ring edge 6 or
                                    falls                  later after ``ring_rst_n``
                                                           rises, after an idle cycle
Both           Each as alone        As for each alone      Ring port as above, ``clk``
                                                           ports as for ``rst_n``
                                                           alone and within 120 ns
                                                           after ``ring_rst_n`` rises,
                                                           whichever is later
============== ==================== ====================== ============================

A reset is long enough when its pin is low at that many rising edges of its
own clock (64.4 ns for ``rst_n`` and 64 ns for ``ring_rst_n``), with both
clocks running. A closed ``clk`` side ignores the west and posterior
ports and holds ``amp_valid`` and ``sign_valid`` low. A closed ring node
ignores its input and holds ``ring_out_valid`` low.

The times for a ``clk`` reset alone assume ``ring_rst_n`` high and both clocks
running throughout. The ring side sends no new configuration until ring edge
12 after ``ring_rst_n`` rises, which gives the longer time when both domains
were reset.

The block needs no particular power-up state. One reset of each domain that
lasts the minimum length, with both clocks running, brings every control
register to its reset value. Data registers are not reset. At power-up,
``rst_n`` must rise only after ``ring_rst_n`` has been low for its minimum
length.

A ``clk`` reset
---------------

A ``clk`` reset clears the pipeline valids, the outstanding frames, the window
slots, the posterior buffer select, the ``clk`` domain counters and the
applied noise scales, priors and permutation. It leaves every ring register as
it was. After ``rst_n`` rises, the ``clk`` side is unconfigured. It asks the
ring side for the committed set and keeps the west and posterior ports closed
until the set has landed. Every beat sampled from the edge at which the ports
open is taken, and nothing before it. The first input frame after opening uses
the committed noise scales, priors and permutation, and the beats before its
frame start use the same noise scales and priors, so the reset is invisible in
the LLRs after the ports open.

Outputs loaded at ``clk`` edges 1 to 3 after ``rst_n`` falls are those of
normal operation. At edges 4 and 5 each output is either that of normal
operation or idle. Beats whose outputs were still in the pipeline after that
are lost, and no output appears for them after the reset. Events sampled at
``clk`` edges 1 to 5 after ``rst_n`` falls may be counted before the counters
clear. The queue is cleared, so posterior frames that the FEC returns for
frames sent before the reset are counted in ``CNT_UNMATCHED`` and never
matched to the wrong samples.

A ring reset
------------

A ring reset alone leaves the datapath running with the set and permutation
it had. It returns the staging and committed sets, ``SENSOR_CTRL``,
``CNT_FRAGMENT`` and the read latches to their reset values and drops a
waiting commit. A later ``clk`` reset then loads the reset values, not the
ones programmed before the ring reset.

A packet that is sampled while the node is in reset is neither forwarded nor
executed. If ``ring_rst_n`` rises in the middle of a packet, the node discards
the rest of it up to the next idle cycle, so a packet is executed whole or not
at all. Such a discard is not counted as a fragment. A packet whose byte 0 is
sampled at ring edges 1 to 5 after ``ring_rst_n`` rises is handled whole or
dropped whole. A packet that overlaps ring edges 1 to 4 after ``ring_rst_n``
falls may be partly forwarded and, if it is executed, its effect is cleared by
the reset. The one exception is a ``COMMIT`` executed then, whose transfer
may still land whole on the ``clk`` side. A read executed in ring edges 1 to 4
after ``ring_rst_n`` falls returns the value before the reset or the reset
value.

Crossings during a reset
------------------------

A reset of either side during a configuration transfer lets the ``clk`` side
apply either the whole set or none of it. A reset during a status snapshot
leaves the ring side with either the old or the new snapshot, never a mix.
Both hold only when each reset lasts the minimum length.

The reload starts only after the ``clk`` side has left reset. A ``COMMIT``
written while the ``clk`` side is in reset, or unconfigured before the reload
has started, stays busy and lands with the reload, which carries the newest
committed set, also when two ``COMMIT`` writes arrive during the reset. A ``COMMIT`` written after the
reload has started is sent when the reload ends. A transfer whose request was
already up when the ``clk`` reset ended (one that the ring side started before
it saw the ``clk`` side unconfigured) is applied but does not open the ports.
At power-up the block's arbitrary state can leave such a request up.
The reload follows it, which gives the longer opening time in the table
above.


Scan
====

Scan chains never mix clock domains.

=============== ==========================================
Bits            Chains on ``scan_in`` and ``scan_out``
=============== ==========================================
[8k+7:8k]       The eight chains of slice k (k = 0 to 3), on ``clk``
[39:32]         The top's eight ``clk`` chains
[40]            The top's ``ring_clk`` chain
=============== ==========================================

In functional operation ``scan_en`` and ``test_mode`` are low. The chains are
stitched after placement, so in RTL ``scan_out`` of the top's own chains reads
0 and the slices' ``scan_out`` is 0 as well. In ``test_mode`` the reset
synchronizers are bypassed and the reset pins act on the registers directly.


Slice interface
===============

The slice ``dmap_slice`` handles four symbols per beat, so every bus is one
quarter of the top's. All its inputs except ``clk`` are registered at the
slice boundary first, and its outputs come straight from registers.

Ports
-----

==================== === ===== =============================================
Port                 Dir Width Function
==================== === ===== =============================================
``clk``              in  1     Main clock.
``rst_n``            in  1     Reset, synchronous to ``clk``, active low.
``scan_en``          in  1     Drives the test pins of the clock gates.
``scan_in``          in  8     Scan chain inputs.
``scan_out``         out 8     Scan chain outputs, 0 in RTL.
``sym_data``         in  128   Samples, laid out as one slice field of the
                               top.
``sym_valid``        in  1     Beat valid.
``sym_frame_start``  in  1     Input frame start.
``amp_llr``          out 192   Amplitude LLRs.
``amp_valid``        out 1     ``sym_valid`` delayed.
``amp_frame_start``  out 1     ``sym_frame_start`` delayed.
``post_valid``       in  1     Recompute beat valid.
``post_frame_start`` in  1     Recompute frame start.
``post_slot``        in  2     Window slot of the recompute beat.
``post_beat``        in  6     Symbol beat of the recompute beat.
``post_llr``         in  192   Posteriors of the recompute beat.
``sign_llr``         out 96    Sign LLRs.
``sign_valid``       out 1     ``post_valid`` delayed.
``sign_frame_start`` out 1     ``post_frame_start`` delayed.
``cfg_noise_x``      in  8     Noise scale s_code of X (c = 0, 1).
``cfg_noise_y``      in  8     Noise scale s_code of Y (c = 2, 3).
``cfg_prior``        in  32    q(1) in [7:0], q(3) in [15:8], q(5) in
                               [23:16], q(7) in [31:24].
``cfg_apply``        in  1     One-cycle strobe. ``cfg_*`` are valid while
                               it is high.
``err_collision``    out 1     One-cycle pulse for a window read and write
                               on one address.
==================== === ===== =============================================

Timing
------

========== ===================================================================
Edge       Event
========== ===================================================================
k          ``sym_*`` sampled
k + 4      ``amp_*`` out from this edge
n          ``post_valid``, ``post_frame_start``, ``post_slot`` and
           ``post_beat`` of a recompute beat sampled
n + 2      ``post_llr`` of that beat sampled
n + 6      ``sign_*`` out from this edge
n + 2      ``err_collision`` out from this edge for one cycle, for a collision
           at control edge n
========== ===================================================================

The recompute control runs two cycles ahead of its posteriors, because the
window is read at n + 1 and its data registered at n + 2 together with
``post_llr``.

Window
------

The slot counter resets to 3 with a full beat count, so the first frame after
reset takes slot 0. At a beat sampled with ``sym_valid`` and
``sym_frame_start`` high the slot counter advances (mod 4) only if the
previous frame reached 64 beats, and otherwise the new frame reuses the slot.
The beat counter restarts at 0 there. Beats 0 to 63 of a frame are written at
address {slot, beat}. Beats from the 65th on, and valid beats before the first
frame start after reset, are demapped but not written. With the frame start
beat, the frame's active noise scales are stored in a register of the slot.

A sym beat sampled at edge k and a recompute control sampled at edge n use
the window in the same cycle when k = n. If both use the same address,
``err_collision`` pulses and the sign LLR of that recompute beat is undefined.

Settings
--------

On ``cfg_apply`` the slice captures ``cfg_*`` into a pending set, and it arms
the set once its cost terms are registered. The armed set becomes active at
the first input frame start sampled at least 3 edges after the edge that
sampled ``cfg_apply``. A later ``cfg_apply`` replaces the pending set but
does not disarm an armed set, which stays in force for frame starts until the
newer set is costed and armed. After reset the active set is all zero (noise
scales 0, priors 0). Until the first frame start after reset, an armed set
becomes active at once.

A recompute frame uses the noise scales stored for its slot. They are loaded
at edge n + 2 of the beat with ``post_frame_start`` set, together with that
beat's window data, and held for the rest of the frame. Loading them any
earlier would give the last beat of the previous recompute frame the wrong
scale when frames run back to back.

The slice's ``rst_n`` must be low for at least 16 clk edges. Its control
registers are reset from the edge after the one that samples ``rst_n`` low.
