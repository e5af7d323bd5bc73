Run 26: the top's margins on sign-off's extraction
==================================================

The base of Run 23 missed five of release 1.2's targets at the top by a few
ps: setup +9.2 ps (goal +10), hold +3.6 ps (goal +4), port skew 12.2 ps (goal
10), the top's SLVT share 10.3% (limit 10%) and the clock table's east port
registers, up to +20.3 ps from the mean (target 10 ps). Run 23 traced the
first three to the ECO's reading of the posterior inputs, which is the router's
extraction in one session with both corners. This run reads the routed ECO as
sign-off reads it and sets the top's margins there, by Vt alone, in two new
stages between the ECO and the finish (flow notes, section Balance on sign-off's
extraction). All builds ran on eight threads; the slice is Run 23's, unchanged
(DEF ``f9b13922``).

Reading the routed ECO as sign-off does
---------------------------------------

On the base of Run 23, rebuilt by the release clone (top DEF ``18ab5ff8``),
OpenROAD's extraction of the ECO's DEF with the hand-off's script and sign-off's
parasitics (``parasitics/SS.spef`` of that sign-off run) differ in their date
line only. Sign-off's sessions of one corner each take their own register at the
mean arrival for the port budgets: ``u_east.spine_sign_llr[230]`` at SS and
``u_east.amp_llr[640]`` at FF on that base, which ``flow/port_reference.tcl``
found again, both. With that extraction and the SDC counting the posterior
inputs' late budget from the SS register and their early budget from the FF
register, the layout tool's timer read the setup at SS and the hold at FF of all
771 posterior endpoints within -0.12 to 0.00 ps and -0.04 to +0.08 ps of
sign-off's figures (``sta.tsv`` of that run; worst setup +9.11 against +9.16 ps,
worst hold +3.58 against +3.55 ps).

Port skew
---------

Sign-off's port skew of 12.2 ps came from shift mode, where the reset reaches
251 registers through the test bypass and so counts as a port: six control
registers of reorder column 2 (``buffer_write``, ``buffer_enable``,
``read_pending``, ``read_select``) had their clocks +11.6 to +12.2 ps after the
mean at SS, on two leaf buffers (``clkbuf_leaf_0`` and ``clkbuf_leaf_4`` below
column 2's gate, both ``BUFx4_ASAP7_75t_L``). The functional mode's port
registers lay within 7.8 ps.

The clock table's east group had counted, besides the registers on the east
ports' paths, 30 registers that only load a net of an output's path, found by
a search through buffers and inverters in both directions. It now searches
forward from an input and backward from an output (1,954 to 1,924 registers);
the reorder-column registers that read +20.3 ps at SS were among those 30.

Builds
------

.. list-table:: Top builds of this run, sign-off's figures
   :header-rows: 1
   :widths: 8 46 46

   * - Build
     - Change
     - Result
   * - a
     - ``6_balance``: the posterior inputs' buffers to other Vt twins on
       sign-off's reading, aims +10.5 ps of setup and +4.5 ps of hold
     - setup +10.581, hold +4.900 ps (the stage read +10.53 and +4.90),
       port skew 12.226 ps; SIGNOFF FAIL on the port skew goal
   * - b
     - leaf clock buffers of port registers over 9 ps late to faster twins,
       in the same stage, then the inputs as in a
     - setup +10.658, hold +4.445 ps, port skew 8.114 ps; SIGNOFF PASS. The
       stage read +4.90 ps of hold: the two leaves moved the mean by a few
       hundredths of a ps, and sign-off's fast corner took another register
       at the mean, 0.45 ps earlier
   * - c (taken)
     - the clock leaves in a stage of their own (``6_clock``), the registers
       at the mean found again on its layout for ``6_balance``
     - setup +10.658 ps (``post_llr[613]``), hold +4.783 ps (the stage read
       +10.60 and +4.81), port skew 8.114 ps; SIGNOFF PASS, 31 checks (DEF
       ``8eadbd7d``)

In build c the clock stage found 2,685 port registers on ``clk`` (sign-off
counts 2,685 in shift mode) and gave the two leaves above ``BUFx4_ASAP7_75t_SL``;
the port registers then lay within -7.8 and +8.0 ps of the mean. The balance took
272 SLVT buffers of the posterior inputs to LVT, made three steps to faster
twins for setup and one to a slower twin for hold, and set one input
(``post_llr[671]``, whose three buffers were LVT and whose RVT twins each cost
more setup than the hold they gave) by trying every combination of its cells'
Vt. No cell moved and no wire changed: the stages swap masters that share
footprint and pins.

Base against Run 23
-------------------

.. list-table:: Sign-off's figures unless the row says otherwise
   :header-rows: 1

   * - Figure
     - Run 23 base (build e)
     - Run 26 (build c)
   * - Top setup at SS, worst mode
     - +9.162 ps (``post_llr[613]``)
     - +10.658 ps (goal +10)
   * - Top hold at FF, worst mode
     - +3.554 ps (``post_llr[671]``)
     - +4.783 ps (goal +4)
   * - Top port skew
     - 12.226 ps (shift mode, column 2's control registers)
     - 8.114 ps (shift mode, ``u_control.u_config_crossing.cfg_set[14]``;
       goal 10)
   * - Flat setup and hold, sign-off's extraction (``make flat-timing``)
     - +9.2 ps, +3.6 ps
     - +10.658 ps, +4.594 ps (at least +8 and +3)
   * - Top SLVT share (``flow/check_slvt.py``)
     - 10.3% (3,403 of 33,078)
     - 9.5% (3,137 of 33,078; limit 10%)
   * - Top power, leakage (sign-off's power run)
     - 279.99 mW, 1.157 mW
     - 279.92 mW, 1.145 mW (goal 280.9 mW)
   * - Clock table, east port registers about the mean
     - -7.9 to +20.3 ps at SS, -3.4 to +16.5 ps at FF (1,954 registers)
     - -7.8 to +6.0 ps at SS, -1.8 to +6.9 ps at FF (1,924 registers)

The Run 23 column is the release clone's sign-off of build e. The clock table,
flat timing and the SLVT share of build c ran in the working build on its
routed database.

Release run
-----------

``make signoff`` from a clean clone of ``8d6a6d6`` (05:31 to 07:20 UTC, eight
threads, exit 0) rebuilt build c byte for byte (top DEF ``8eadbd7d``, slice
``f9b13922``, revised slice ``45d297de``) and signed off the base at both
levels (SIGNOFF PASS, 28 and 31 checks), the slice's revision (SIGNOFF PASS,
30) and the top on it (SIGNOFF OPEN, 31 passed, the frozen tool row), then
passed the project's own checks and the hand-off. ``signoff run --release``
in that clone passed on the revised slice and failed on the top on it at its
frozen check alone.

Not run or not met
------------------

The clock stage judges the worst setup and hold of the functional mode only;
shift and capture mode were judged by sign-off (their worst hold is the same
posterior input at FF). The port registers' set is found by structure, and its
count equalled sign-off's in shift mode on this build; it is not compared
register by register. The balance reads the posterior inputs alone; other ports
keep what the ECO gave them.
