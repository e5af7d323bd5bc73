Run 22: release 1.2, the east ports after the routed repair
==========================================================

Run 21 left the structured tree within its targets and the top's sign-off at
+10.3 ps of setup and +2.7 ps of hold, short of the +4 ps goal, with flat
timing at -24.9 ps on the east outputs and 10.5% of the top's cells in SLVT.
This run read the paths behind those three misses and mended them after the
routed repair, in ``flow/dmap/eco_after.tcl``, on the same tree and the same
routed database of stage ``6_route``. Its trials ran the ECO stage alone, on
eight threads, from Run 21's committed build (routed DEF md5 ``27fbec36``,
rebuilt byte for byte from an empty build folder at the start of this run).
The release then ran ``make signoff`` from a clean checkout with an empty
build folder: the first clone's run was stopped after its sign-off runs, and
a second clone ran it to the end (section Release).

Tap table
---------

Trial I, the one taken, on its routed database in sign-off's extraction
(``make clock-table``; ps from the mean of the top's registers, the smallest
and largest register of each tap in brackets). The tree is Run 21's: the ECO
changes no clock cell, so the table after the tree is Run 21's too::

    Clock arrival on 7_finish, SPEF 7_finish_signoff.spef; ps from the mean of the top's registers
      tap                                place           registers  driver SS  registers SS        driver TT  registers TT        driver FF  registers FF      
      u_col0.u_gate.u_icg                (122.8, 164.4)  786        289.7      -0.4 [-7.2, +8.8]   209.6      -0.7 [-7.5, +9.2]   165.1      -1.1 [-7.7, +9.1] 
      u_col1.u_gate.u_icg                (169.2, 153.9)  786        279.2      +4.9 [-0.7, +18.2]  202.1      +3.1 [-2.2, +12.9]  159.7      +2.5 [-2.5, +10.4]
      u_col2.u_gate.u_icg                (222.7, 137.2)  786        280.1      -0.1 [-7.1, +16.1]  203.6      -0.7 [-6.1, +14.2]  161.4      -0.7 [-5.3, +13.7]
      clk_tap_strip_north_outer_outer    (288.5, 264.3)  142        395.1      -1.6 [-3.9, +0.0]   288.9      -0.7 [-2.6, +0.5]   229.4      -0.5 [-2.1, +0.6] 
      clk_tap_strip_north_outer_inner    (286.0, 220.6)  144        400.0      +2.1 [-2.3, +6.1]   292.6      +2.5 [-1.3, +5.6]   232.4      +2.6 [-0.9, +5.2] 
      clk_tap_strip_north_inner_outer    (286.4, 189.3)  210        392.4      -2.9 [-6.4, -0.1]   288.1      -0.6 [-3.5, +1.8]   229.4      +0.5 [-2.1, +2.6] 
      clk_tap_strip_north_inner_inner    (282.9, 163.9)  243        389.4      -2.9 [-4.7, -1.3]   285.3      -1.2 [-3.2, +0.2]   226.8      -0.6 [-2.7, +0.8] 
      clk_tap_strip_north_end_outer      (262.1, 190.9)  250        383.4      -8.3 [-11.2, -1.2]  281.6      -3.7 [-6.6, +3.5]   224.6      -1.1 [-4.1, +6.2] 
      clk_tap_strip_north_end_inner      (274.2, 165.8)  49         389.4      -5.7 [-7.1, -1.7]   285.8      -3.1 [-4.3, +1.3]   227.6      -1.9 [-3.0, +2.5] 
      clk_tap_strip_south_outer_outer    (288.5, 37.8)   162        394.9      -1.4 [-3.8, +0.6]   288.8      -0.6 [-2.7, +1.1]   229.2      -0.4 [-2.5, +1.1] 
      clk_tap_strip_south_outer_inner    (286.9, 76.7)   95         397.2      +1.3 [-2.0, +3.5]   289.9      +1.0 [-1.6, +2.8]   229.7      +0.7 [-1.4, +2.3] 
      clk_tap_strip_south_inner_outer    (286.9, 102.6)  409        388.6      -1.0 [-4.1, +2.1]   285.7      +1.7 [-0.7, +4.5]   227.9      +3.0 [+0.5, +5.7] 
      clk_tap_strip_south_inner_inner    (283.8, 135.0)  280        391.1      -1.2 [-5.3, +0.9]   287.4      +1.5 [-2.3, +3.2]   229.1      +2.7 [-1.2, +4.2] 
      clk_tap_strip_south_end_outer      (262.2, 105.6)  244        387.0      -3.1 [-6.9, +2.2]   284.7      +0.2 [-3.8, +5.8]   227.3      +1.8 [-2.2, +7.3] 
      clk_tap_strip_south_end_inner      (277.1, 133.1)  50         393.1      -3.4 [-5.7, +5.2]   288.2      -1.7 [-3.8, +5.5]   229.4      -1.1 [-3.0, +5.4] 
      clk_tap_west_west_north            (13.0, 198.2)   127        408.0      +5.6 [+5.1, +6.1]   294.9      +1.0 [+0.4, +1.4]   231.8      -1.5 [-2.1, -1.0] 
      clk_tap_west_west_south            (13.7, 101.0)   128        410.6      +7.6 [+7.1, +8.3]   296.9      +2.5 [+2.1, +3.1]   233.5      -0.2 [-0.7, +0.4] 
      clk_tap_west_east_north            (79.5, 194.7)   132        395.4      +0.8 [+0.2, +1.4]   288.0      -0.7 [-1.3, +0.0]   227.9      -1.8 [-2.4, -0.8] 
      clk_tap_west_east_south            (81.9, 110.2)   133        394.5      -2.1 [-3.4, -0.7]   287.7      -2.4 [-3.7, -1.0]   227.6      -2.9 [-4.3, -1.6] 
      clk_tap_center_north_west          (138.2, 180.1)  19         397.6      -0.1 [-0.6, +0.5]   285.2      -5.2 [-5.9, -4.4]   222.9      -7.7 [-8.4, -6.7] 
      clk_tap_center_north_east          (163.1, 191.4)  276        391.3      -0.9 [-5.1, +1.1]   282.1      -3.1 [-6.6, -1.4]   221.7      -3.9 [-6.9, -2.3] 
      clk_tap_center_south_west          (136.7, 96.7)   237        398.8      +2.2 [+0.4, +4.1]   289.3      +0.4 [-1.2, +2.7]   228.4      -0.5 [-2.1, +2.0] 
      clk_tap_center_south_east          (157.6, 120.7)  288        396.7      +2.0 [-0.2, +4.9]   286.9      -0.1 [-2.3, +2.6]   225.9      -1.1 [-3.2, +1.5] 
      clk_tap_center_south_west_1        (138.6, 122.0)  237        397.6      +0.6 [-0.4, +1.4]   288.1      -0.8 [-1.6, +0.1]   227.3      -1.4 [-2.2, -0.5] 
      clk_tap_strip_north_inner_outer_1  (287.7, 204.9)  211        391.1      -3.0 [-6.0, -0.1]   287.0      -1.2 [-3.6, +1.0]   228.6      -0.4 [-2.4, +1.6] 
      ring_clk_tap                       (142.2, 115.0)  400        98.4       +0.0 [-1.1, +2.4]   69.8       +0.0 [-1.1, +2.2]   54.7       +0.0 [-1.7, +2.0] 
      mean: SS clk 435.2 ring_clk 200.2, TT clk 318.2 ring_clk 145.8, FF clk 252.8 ring_clk 115.8
    Targets: within 10 ps of the mean at SS and FF
      ok    SS east port registers (1955): -9.9 to +8.8 ps
      ok    SS west port registers (512): -3.4 to +8.3 ps
      ok    SS u_slice0 registers: +4.1 ps (pin 254.7, inside 184.7)
      ok    SS u_slice1 registers: +4.1 ps (pin 254.7, inside 184.7)
      ok    SS u_slice2 registers: -1.2 ps (pin 251.5, inside 182.5)
      ok    SS u_slice3 registers: -2.2 ps (pin 252.0, inside 181.0)
      ok    FF east port registers (1955): -6.7 to +9.1 ps
      ok    FF west port registers (512): -4.3 to +0.4 ps
      ok    FF u_slice0 registers: +4.5 ps (pin 147.2, inside 110.1)
      ok    FF u_slice1 registers: +4.5 ps (pin 147.2, inside 110.1)
      ok    FF u_slice2 registers: +2.2 ps (pin 145.6, inside 109.4)
      ok    FF u_slice3 registers: +3.7 ps (pin 147.5, inside 109.0)
      slice insertion delay at SS: u_slice0 184.7, u_slice1 184.7, u_slice2 182.5, u_slice3 181.0
      slice insertion delay at TT: u_slice0 136.9, u_slice1 136.9, u_slice2 135.6, u_slice3 134.9
      slice insertion delay at FF: u_slice0 110.1, u_slice1 110.1, u_slice2 109.4, u_slice3 109.0

What limited each target
------------------------

* Hold at FF, +2.7 ps on ``post_llr[506]``. The posterior inputs' hold is
  mended by the routed repair, which gives them SLVT buffers only. Its
  rounds ended with ``too little gain`` at 4.76 ps in the router's reading,
  short of its 5 ps margin, on inputs whose setup at SS still had 37 ps
  (``post_llr[506]``: setup +37.1 ps, hold +2.7 ps at sign-off). The router
  reads these inputs' hold about 2 ps over sign-off: on ``post_llr[506]``
  its reference register lies on the strip's tree where sign-off's lies on
  column 0's, and its capture clock reads 3.2 ps earlier (268.3 against
  271.5 ps late at FF). No input was short of window: setup at SS plus 1.7
  times hold at FF lay between 25 and 60 ps on every posterior input.
* SLVT, 10.5% of the cells: the 768 posterior port buffers and 2,687 hold
  buffers, all SLVT, on inputs most of which had setup to spare.
* Flat timing, -24.9 ps on ``amp_llr[649]``, and the hand-off's read-back,
  -8.0 ps on the same output. Release 1.1 took every east output's cells to
  SLVT; this release had dropped that. Each east output is its register's QN,
  an inverter and its port, with 15 to 30 fF of wire on each net (the
  inverter of ``amp_llr[649]`` stands 22 um from its register and 38 um from
  its pin). Sign-off of the top times the output from the register at the
  mean with the clock path in common credited, and passes it with +19.7 ps;
  flat timing takes its reference register among all of the chip's
  registers, so its credit covers only the trunk when that register lies in
  a slice (13.5 ps of credit against 42.8 ps with one in the strip) and reads
  the output 14 to 45 ps later. The read-back, from the timing model, reads
  it 27.6 ps later.

Trials
------

Each trial reran the ECO stage (``6_eco``) and the finish stage from Run 21's
routed database; setup and hold are sign-off's (``--only slack``), over all
modes and corners.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - A
     - ECO hold margin 8 ps (from 5)
     - setup +10.5 ps, hold +1.9 ps (``post_llr[602]``, setup +41 ps): the repair again ended its rounds short of the margin; SLVT 10.6%
   * - B
     - a first ECO pass with LVT hold buffers where setup keeps 25 ps, then the SLVT pass
     - setup +9.1 ps, hold +0.8 ps (``post_llr[375]``, setup +26 ps), SLVT 3.7%: the second pass left the inputs that the first stopped at 25 ps
   * - C, D
     - the ECO's extraction priced exactly, hold margin 5 and 8 ps
     - D: setup +10.5 ps, hold +2.6 ps (``post_llr[623]``, setup +43 ps); no change in how the rounds end
   * - E
     - after the repair, each posterior input's buffers back to LVT one at a time while its setup at SS keeps 13 ps, and LVT buffers where hold stays under 8 ps
     - setup +10.7 ps, hold +4.6 ps, SLVT 3.3%; flat timing +5.7 ps setup (``amp_llr[649]``), read-back -7.9 ps at SS on the same output
   * - F, H
     - E, and the repair aiming the east outputs 45 ps inside their budget
     - setup +8.6 ps (F): the repair's output work took posterior inputs and ``post_valid`` under 6 ps in its own reading; not taken
   * - G
     - F, and the east outputs' registers, inverters and buffers in SLVT under 65 ps of setup
     - router's hold 1.5 ps after the ECO, on scan hops out of the faster registers; not taken
   * - I
     - E, and after the repair each east output under 60 ps of setup takes SLVT twins for its inverters and buffers and up to two sizes larger, each kept only where setup grows; registers keep their Vt
     - setup +10.2 ps, hold +5.0 ps, flat +9.2 ps and +3.4 ps, read-back +8.0 ps at SS, SLVT 6.1%: taken

In trial I the after-repair step swapped 941 output cells to SLVT and resized
856 on 780 outputs, and took 2,372 posterior cells back to LVT; 480 inputs keep
some SLVT cells for setup. Two inputs stay under 8 ps of hold in the router's
reading, where setup allows no LVT buffer (``post_llr[661]``: 6.2 ps hold,
17.2 ps setup; ``post_llr[367]``). The router's incremental route of the
resized cells reported 438 tracks of global overflow on 399 edges and no
violation after detailed routing.

Worst paths
-----------

Trial I's sign-off, over all modes; the release run reads the same (section
Release)::

    setup at SS   +10.2 ps  post_valid -> u_east.east_valid
                  +12.0 ps  post_llr[339] -> u_east.east_data[339]
                  +12.0 ps  post_llr[681] -> u_east.east_data[681]
    hold at FF     +5.0 ps  post_llr[661] -> u_east.east_data[661]
                   +6.1 ps  post_llr[367] -> u_east.east_data[367]
                   +6.6 ps  post_llr[605] -> u_east.east_data[605]

Flat timing on sign-off's extraction (``make flat-timing``)::

    setup at SS    +9.2 ps  u_east.amp_llr[649] -> amp_llr[649]
                  +10.9 ps  post_valid -> u_east.east_valid
    hold at FF     +3.4 ps  u_slice*/post_beat_q[2] -> window memory raddr_in[2] (inside each slice)

On the router's extraction (``make flat-timing FLAT_EXTRACTION=router``) the
same database reads -8.4 ps of setup on ``amp_llr[649]`` and -2.6 ps on
``amp_llr[641]``, and +3.5 ps of hold. The router's extraction reads the
clock 1.6 ps earlier on average over all registers and this output's path
later; flat timing's limits are read on sign-off's extraction, as the
hand-off's are.

Before and after
----------------

Release 1.1 (Run 20, ``e4f7d33``) against release 1.2 (Run 22, ``577e338``), the
top in sign-off's figures unless the row says otherwise. The rows marked
"read in Run 21" were read on release 1.1's database in Run 21: flat timing
on sign-off's extraction, and the leakage and clock buffers from sign-off's
power report. Leakage and clock cells of release 1.2 are summed from
sign-off's per-instance power report (``power/instances.tsv``), counting the
instances of the tree (``clk*``, ``clkbuf*``) and the column gates.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.1 (Run 20)
     - Release 1.2 (Run 22)
     - Target
   * - Setup at SS, worst mode
     - +1.526 ps
     - +10.209 ps (``post_valid``)
     - at least +10 ps
   * - Hold at FF, worst mode
     - +1.053 ps
     - +4.960 ps (``post_llr[661]``)
     - at least +4 ps
   * - Flat setup, sign-off's extraction
     - -1.55 ps (read in Run 21)
     - +9.236 ps (``amp_llr[649]``)
     - at least +8 ps
   * - Flat hold, sign-off's extraction
     - +1.40 ps (read in Run 21)
     - +3.390 ps (inside the slices)
     - at least +3 ps
   * - Flat setup and hold, router's extraction
     - +6.42 ps, +1.19 ps
     - -8.365 ps (``amp_llr[649]``), +3.471 ps
     - the record gives both
   * - SLVT share of the top's cells
     - 26.4%
     - 6.1% (2,024 of 32,967)
     - at most 10%
   * - Leakage at TT, the top's own cells
     - 1.515 mW (read in Run 21)
     - 1.085 mW
     - reported
   * - Total power (``power_mw``)
     - 280.9 mW
     - 278.28 mW
     - at most 280.9 mW
   * - Clock cells of the top
     - 512 clock buffers (read in Run 21)
     - 546 (tap, repeater and leaf buffers and the three gates), 4.93 mW
     - reported
   * - Port registers from the mean, SS and FF
     - within 28.9 ps
     - within 9.05 ps (sign-off ``port_skew``)
     - within 10 ps
   * - Slices' registers from the mean
     - delay buffers added after routing
     - -2.2 to +4.5 ps, nothing added
     - within 10 ps
   * - Clock-pin slew at TT
     - 50.3 ps
     - 36.2 ps
     - at most 60 ps
   * - Wide clock rule, post-route clock delays
     - five-times-wide upper nets, BUFx2 ahead of each slice
     - none, none
     - dropped

Release
-------

``make signoff`` ran as one command from a clean clone of commit ``577e338``
with an empty build folder (``build`` linked to a new folder), on eight
threads, from 15:12 UTC. Both levels' routed DEFs came out as trial I's and
CI's, byte for byte (top md5 ``1858f17c``, slice ``99ade294``, the slice's as
in releases 1.0 and 1.1)::

    SIGNOFF PASS dmap_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS dmap: 31 passed; not applicable: frozen, antenna, faults

The top's figures in that run: setup +10.209 ps, hold +4.960 ps, port skew
9.05 ps, ``power_mw`` 278.28 (goal 280.9), IR drop VDD 1.19%, VSS 1.70%,
VDD_SNS 1.78%, clock-pin slew at TT 36.2 ps; ``record`` passed against
``runs/signoff.csv`` as committed on ``577e338``. That file was written by
trial I's full sign-off run, except ``power_mw``: trial I's run had no slice
run beside it, so its ``levels`` check failed and its power left the slices
out (81.6 mW); the file kept the Run 21 build's 278.53 mW, which the release
run's 278.28 mW lies within 2% of. The file was not renewed from the release
run.

That first clone's ``make signoff`` was stopped at 16:26 UTC, after both
sign-off runs: a layout target called there by hand (the routed picture) had
redone the top's floorplan to clock tree stages, and the own checks then began
to rebuild the routed stages. The cause, found afterwards by repeating the
call on a copy of a finished build with the layout command replaced by
``false``: ``FLOW_COMMON`` in ``flow/flow.mk`` was expanded when the file was
read, before the tool include sets ``PNR_HOOKS``, so only a make under another
make (which exports the variable) listed the hooks among stage 1's inputs. A
layout target called from the shell wrote a stage-1 stamp without
``tools/pnr_hooks.tcl`` and redid every stage. The rule was mended after the
release (``FLOW_COMMON`` expanded when used; under a parent make the lists,
and so the stamps of existing builds, are unchanged), with
``tests/test_stage_inputs.py``, which fails 4 of 4 on the old rule. The same
copy, with the mended rule, remade nothing for the routed DEFs and
``check-route`` of both levels.

``make signoff`` then ran again as one command from a second fresh clone of
``577e338`` with an empty build folder, on eight threads, from 17:54 to 19:08
UTC (74 minutes, exit status 0), with nothing called by hand in that clone
while it ran. Both routed DEFs were again ``1858f17c`` and ``99ade294``; both
sign-off runs passed as above, with the same figures in every field but the
simulator's run time (setup +10.209 ps, hold +4.960 ps, ``power_mw``
278.28). The own checks and the hand-off, in that run:

* ``check-route``: ROUTE CHECK PASS on both levels (router's figures: slice
  +4.08/+10.55 ps, top +9.69/+6.20 ps, no router DRC violation), and the
  routed top held to its floorplan (``check_floorplan_top: all passed``).
* Clock table on sign-off's extraction: every target within 10 ps (east port
  registers -9.9 to +8.8 ps at SS, -6.7 to +9.1 ps at FF; west -3.4 to +8.3
  and -4.3 to +0.4 ps; slices -2.2 to +4.5 ps); means at SS, TT and FF
  ``clk`` 435.2, 318.2, 252.8 ps and ``ring_clk`` 200.2, 145.8, 115.8 ps; the
  slices' insertion 181.0 to 184.7 ps at SS, 134.9 to 136.9 at TT, 109.0 to
  110.1 at FF.
* Scan shift: 8 of 8 slice chains and 41 of 41 top chains pass.
* Reset in four states and from random starts: RESET PASS at both levels;
  latency PASS (amp 7, sign 8 cycles, limit 11).
* Bench in four states, with probes (two-state and four-state), the reset
  benches and the random-start benches: BENCH PASS everywhere;
  ``make bench-broken``: BENCH COPIES PASS (all 17 copies caught).
* Flat timing on sign-off's extraction: FLAT TIMING PASS, func setup at SS
  +9.236 ps (``amp_llr[649]``), hold at FF +3.390 ps (inside the slices);
  SENSOR TIMING PASS.
* Slice landings: VDD at its 476 landing points, VSS at its 522.
* Summed IR drop: IR SUM PASS (VDD 1.45%, VSS 1.95%, limit 2.5%).
* SLVT: slice 8.5% of 46,584 cells (limit 28%), top 6.1% of 32,967 (limit
  10%).
* Hand-off: 25 files with their manifest on commit ``577e338``; read-back
  setup +8.0 ps at SS (``amp_llr[649]``), +66.5 at TT, +100.2 at FF; hold
  +18.9 at SS, +10.0 at TT, +2.5 at FF (``post_llr[661]``); the three broken
  views caught; the comparison with sign-off as in the table of the
  integration notes.

Every step of ``make signoff`` ran in the second clone.

``signoff run --release`` ran on both levels, each with its own ``--out``: in
the first clone alongside its ``make signoff``, and in the second after it.
In both clones:

* ``dmap_slice``: SIGNOFF PASS, 28 passed.
* ``dmap``: SIGNOFF PASS, 31 passed; not applicable: frozen, antenna, faults.

CI (``.ci/run`` with an empty HOME, fresh clone) passed on commit
``134ee1d``, whose layout scripts, settings and constraints equal
``577e338``'s (the commits between change ``runs/signoff.csv`` and the
design plan only), in 58 minutes while trial I's full sign-off ran beside
it; it built the same routed DEFs (top ``1858f17c``).
CI passed again on ``0289357`` (the mended layout rule with its test, and
these records), in 45 minutes, building the same top DEF.

The layout picture (``doc/images/dmap_routed.png``) was drawn from the first
clone's ``7_finish.def``, the same bytes as the second's, by
``flow/dmap/picture.tcl`` called directly.
