Run 21: the top's clock as a structured tree of matched branches
===============================================================

Release 1.1 (Run 20) left the east strip's registers 15 to 22 ps after the
top's mean arrival and needed delay buffers ahead of the slices' clocks after
routing and 6,231 SLVT cells on the east ports. This run rebuilt the top's
clock as the design plan's second distribution (section Clocks) and judged
each trial by the clock arrival table after the tree and on the routed
database, in sign-off's extraction. The trials ran from the committed
placement in scratch folders on four to eight threads, each from the
floorplan stage. The slice, the RTL, the bench and the outline did not
change.

Tap table of the last trial
---------------------------

Trial c14 on its routed database, sign-off's extraction (``make clock-table``;
ps from the mean of the top's registers, with the smallest and largest register
of each tap in brackets)::

    Clock arrival on 7_finish, SPEF 7_finish_signoff.spef; ps from the mean of the top's registers
      tap                                place           registers  driver SS  registers SS         driver TT  registers TT        driver FF  registers FF      
      u_col0.u_gate.u_icg                (122.8, 164.4)  786        291.1      -1.1 [-8.7, +4.2]    210.6      -1.5 [-9.2, +4.6]   165.9      -2.2 [-9.7, +4.7] 
      u_col1.u_gate.u_icg                (169.2, 153.9)  786        280.8      +6.6 [+1.1, +18.3]   203.4      +4.2 [-1.6, +12.7]  160.8      +3.1 [-2.6, +10.9]
      u_col2.u_gate.u_icg                (222.7, 137.2)  786        279.6      -2.4 [-13.0, +10.3]  203.9      -2.1 [-9.9, +11.1]  162.5      -1.4 [-7.4, +12.1]
      clk_tap_strip_north_outer_outer    (288.5, 264.3)  142        400.1      -0.2 [-3.2, +1.2]    292.2      -0.3 [-2.5, +1.0]   231.8      -0.7 [-2.5, +0.6] 
      clk_tap_strip_north_outer_inner    (286.0, 220.6)  144        396.8      -3.4 [-6.7, +0.7]    289.3      -3.4 [-6.2, -0.2]   229.3      -3.3 [-5.8, -0.7] 
      clk_tap_strip_north_inner_outer    (286.4, 189.3)  210        397.1      -4.8 [-9.3, -2.0]    293.6      +0.6 [-2.8, +3.0]   235.6      +3.2 [+0.3, +5.3] 
      clk_tap_strip_north_inner_inner    (282.9, 163.9)  243        397.4      +2.4 [-0.4, +4.1]    292.2      +3.5 [+1.7, +4.8]   233.2      +3.8 [+2.1, +5.1] 
      clk_tap_strip_north_end_outer      (262.1, 190.9)  250        390.7      -3.2 [-6.3, +4.1]    287.2      -0.0 [-3.2, +8.0]   229.4      +1.8 [-1.6, +10.0]
      clk_tap_strip_north_end_inner      (274.2, 165.8)  49         396.4      -2.4 [-3.4, +2.4]    291.2      -0.7 [-1.8, +4.2]   232.3      +0.0 [-1.1, +4.7] 
      clk_tap_strip_south_outer_outer    (288.5, 37.8)   162        400.0      -0.5 [-3.0, +1.7]    292.1      -0.5 [-2.3, +1.3]   231.7      -0.7 [-2.4, +0.9] 
      clk_tap_strip_south_outer_inner    (286.9, 76.7)   95         395.9      -4.7 [-6.4, +0.4]    288.4      -4.6 [-6.0, -0.8]   228.3      -4.3 [-5.5, -1.4] 
      clk_tap_strip_south_inner_outer    (286.9, 102.6)  409        389.3      -3.8 [-7.7, +0.1]    287.2      +0.3 [-2.6, +3.5]   230.3      +2.7 [+0.4, +5.5] 
      clk_tap_strip_south_inner_inner    (283.8, 135.0)  280        392.3      -0.8 [-4.5, +1.5]    288.7      +1.2 [-1.3, +3.0]   231.0      +2.5 [+0.4, +4.0] 
      clk_tap_strip_south_end_outer      (262.2, 105.6)  244        388.8      -3.3 [-8.0, +3.6]    287.0      +1.1 [-3.9, +8.2]   230.3      +3.5 [-1.5, +10.5]
      clk_tap_strip_south_end_inner      (277.1, 133.1)  50         397.8      -3.2 [-5.4, +5.3]    293.4      -0.2 [-2.2, +7.0]   234.9      +1.5 [-0.4, +7.9] 
      clk_tap_west_west_north            (13.0, 198.2)   127        394.0      -5.1 [-5.7, -4.4]    287.1      -5.3 [-5.9, -4.7]   227.2      -6.0 [-6.6, -5.4] 
      clk_tap_west_west_south            (13.7, 101.0)   128        400.1      -1.3 [-1.7, -0.7]    292.0      -2.1 [-2.4, -1.6]   231.1      -3.1 [-3.5, -2.5] 
      clk_tap_west_east_north            (79.5, 194.7)   132        402.0      +2.6 [+1.7, +3.3]    293.2      +0.8 [-0.1, +1.7]   232.2      -0.6 [-1.6, +0.5] 
      clk_tap_west_east_south            (81.9, 110.2)   133        399.3      +3.1 [+2.2, +4.4]    290.3      -0.1 [-1.0, +1.2]   229.4      -2.3 [-3.2, -1.0] 
      clk_tap_center_north_west          (138.2, 180.1)  19         404.4      +5.5 [+4.8, +6.1]    289.7      -1.9 [-2.7, -1.0]   226.4      -5.8 [-6.6, -4.7] 
      clk_tap_center_north_east          (163.1, 191.4)  276        396.3      +4.2 [+0.0, +7.3]    284.4      -1.4 [-4.9, +1.5]   222.8      -4.1 [-7.2, -1.3] 
      clk_tap_center_south_west          (136.7, 96.7)   237        401.4      +1.2 [-0.2, +4.7]    291.3      -0.6 [-1.9, +2.8]   230.0      -1.7 [-3.0, +1.7] 
      clk_tap_center_south_east          (157.6, 120.7)  288        399.6      +2.5 [+0.6, +5.2]    289.0      -0.2 [-2.0, +2.4]   227.5      -1.6 [-3.4, +0.9] 
      clk_tap_center_south_west_1        (138.6, 122.0)  237        400.3      +0.6 [-0.2, +1.6]    290.1      -1.0 [-2.0, -0.1]   228.7      -1.9 [-3.0, -0.9] 
      clk_tap_strip_north_inner_outer_1  (287.7, 204.9)  211        399.0      +1.5 [-2.1, +4.4]    293.9      +3.0 [+0.3, +5.3]   235.0      +3.7 [+1.4, +5.6] 
      ring_clk_tap                       (142.2, 115.0)  400        99.7       +0.0 [-1.2, +2.5]    70.7       +0.0 [-1.2, +2.4]   55.2       +0.0 [-1.5, +2.3] 
      mean: SS clk 438.4 ring_clk 201.7, TT clk 320.8 ring_clk 146.7, FF clk 255.2 ring_clk 116.3
    Targets: within 10 ps of the mean at SS and FF
      FAIL  SS east port registers (1955): -10.6 to +6.1 ps
      ok    SS west port registers (512): -5.7 to +4.4 ps

The tree
--------

The first trials built the tree as the plan draws it and let the tree
builder make the leaves under each tap (``flow/dmap/clock_tree.tcl``). Three
things then decided the rest.

* Fencing each reorder column's gated registers into the channel that its
  pins face, as the plan's floorplan section assumes, overflowed the global
  route at the placement stage: 150,600 tracks over on 26% of the die, up to
  537% at the keep-out's south-east corner, against 167 tracks without the
  fences. The column registers stay where the placer puts them (along the
  spine, towards the slices and the strip), and each gate sits at the middle
  of its registers instead of at its channel's middle.
* The tree builder makes each tap's leaves in one, two or three levels as the
  tap's registers lie, and gave the taps 60 to 110 ps from tap to register
  at SS, with 54 registers in three levels and 392 in two. Its options
  (cluster size 16 to 32 and diameter 20 to 40 um, and building without
  timing) did not even them out. Its root and middle levels under a tap are
  now folded into the tap, so each tap drives one level of leaf buffers, and
  the driving cell of each tap (and each gate's root and each slice's clock
  pin buffer) is taken from a ladder of ten buffer sizes so that its
  registers lie nearest the mean at SS and FF together.
* The tree builder kept its cells out of the east strip's region, which
  holds the port registers, and put the leaves of the strip's taps at the
  strip's ends and corners, up to 40 um from their registers. One tap then
  spread its registers over 20 ps. The leaves whose loads lie in the region
  now move there and join it. The first routed trial of the tree without
  this fix read -93 ps of setup at its first extraction, against -29 ps
  with it.

Latency
-------

The port budgets count from a register at the mean, and sign-off credits no
common clock path to that reference, so every port path pays the clock's 5%
derates on the whole latency, late on one side and early on the other: 43 ps
of a setup window at SS for 433 ps of latency, and 25 ps of a hold window at
FF. The first trials had 493 ps at SS (11 stages to a tap, a root and leaves).
Hops of up to 42.5 um to the strip (4 repeaters, not 5) and the folded roots
brought it to 433 ps. A strip without its last split (taps straight on the
split of the strip's halves) saved only 16 ps more, because the split then
drives six taps, and left the taps 11 ps further apart, so it was not taken.

Estimate and extraction
-----------------------

The ladder works on estimated wires. On the routed database, sign-off's
extraction put the west end's branch 17 ps early at SS (10 ps at FF)
against the estimate, the strip's middle taps 5 to 12 ps late and the
center taps 2 to 9 ps early. Two trials with different offsets gave the same
differences within 1 to 2 ps, so they are a property of the tree, not of the
ladder's choices. ``flow/clock_offsets.py`` writes them into
``flow/dmap/clock_offsets.tcl``, and the ladder aims each tap that much the
other way. The router's own extraction now lies within 4 ps of sign-off's on
every tap (it read the first tree's clock 16 to 46 ps slower, mostly on its
five-times-wide upper nets):

Register mean arrival per tap at SS on trial c2's routed database, with the
router's extraction and the tree builder's estimate less sign-off's
(``flow/clock_table_compare.py``)::

    SS: register mean arrival in ps, and the other readings less sign-off's
      tap                               sign-off     router   estimate
      u_col0.u_gate.u_icg                  433.4       +2.3       -2.1
      u_col1.u_gate.u_icg                  442.1       +2.2      -10.1
      u_col2.u_gate.u_icg                  436.9       +2.0      -22.7
      clk_tap_strip_north_outer_outer      433.9       -0.7       -9.0
      clk_tap_strip_north_outer_inner      431.4       -0.8      -12.2
      clk_tap_strip_north_inner_outer      434.6       -0.8      -19.0
      clk_tap_strip_north_inner_inner      434.9       -0.8      -17.5
      clk_tap_strip_north_end_outer        439.8       -0.9      -24.2
      clk_tap_strip_north_end_inner        432.0       -1.1      -17.6
      clk_tap_strip_south_outer_outer      434.4       -0.1      -10.9
      clk_tap_strip_south_outer_inner      436.4       -0.3      -12.0
      clk_tap_strip_south_inner_outer      439.2       -1.2      -23.3
      clk_tap_strip_south_inner_inner      431.8       -1.5      -20.8
      clk_tap_strip_south_end_outer        439.5       -1.2      -24.1
      clk_tap_strip_south_end_inner        440.2       -2.4      -22.2
      clk_tap_west_west_north              429.7       -0.8       +4.3
      clk_tap_west_west_south              429.6       -1.2       +5.2
      clk_tap_west_east_north              440.5       +1.4       +4.0
      clk_tap_west_east_south              441.9       +0.6       +4.0
      clk_tap_center_north_west            427.8       +1.6       -3.3
      clk_tap_center_north_east            433.8       +2.6       -5.8
      clk_tap_center_south_west            433.6       +2.0      -10.4
      clk_tap_center_south_east            434.2       +2.4       -8.7
      clk_tap_center_south_west_1          432.8       +2.7       -7.7
      ring_clk_tap                         203.4       -6.1       -3.0
      mean of the top                      436.1       +0.8      -12.6

Posterior inputs
----------------

With the port registers at the mean, the posterior inputs' window is what
setup at SS and hold at FF leave between them, and the cells that hold adds
at FF come back slower at SS: about 2.2 times in RVT, 1.9 in LVT and 1.7 in
SLVT (at SS with the late derate, against FF with the early one). With the
first trees the repairs before routing put two or three RVT buffers on every
posterior input on estimated wires, and setup then missed by 3 to 7 ps at SS
while hold kept 10 ps at FF on the same endpoints (trial c8: setup and hold
summed as setup + 1.8 x hold, 9 to 35 ps per endpoint). Three ways were
tried:

* LVT only: the repairs use no RVT buffers and the posterior port buffers are
  LVT (trial c9). Setup -0.6 ps, hold 0.0 ps, SLVT 0.1% of the cells.
* The posterior input paths in SLVT, as in release 1.1 (trial c10). Setup
  +3.2 ps, hold +8.0 ps, SLVT 12.6%.
* The posterior inputs' hold left to the ECO on the routed database, which
  adds SLVT buffers only, and their port buffers in SLVT (trials c11 to c14).
  The sum above then lies between 32 and 64 ps per endpoint. With the ECO's
  hold margin at 5 ps and its setup margin at 10 ps, setup +7.4 ps and hold
  +3.6 ps, SLVT 11.2% (768 port buffers and 2,869 hold buffers).

The third is the one taken. Its worst setup is now the control path of
``post_frame_start`` through an AND3 to ``u_east.east_frame_start``, and its
worst hold a scan hop from column 1's registers to column 2's, whose gated
trees differ by 38 ps at FF.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - a
     - each reorder column's gated registers fenced into its channel
     - global route at placement 150,601 tracks over, on 26% of the die (167 without); not taken
   * - b1 to b3
     - the tree as drawn, the tree builder's leaves under each tap
     - taps 60 to 110 ps from tap to register at SS; port registers -37 to +33 ps from the mean
   * - b4
     - root sizes from a ladder at SS
     - east port registers -22 to +27 ps after the tree; first routed extraction -93 ps setup
   * - b5
     - the strip taps' leaves moved into the strip's region
     - first routed extraction -29 ps; sign-off setup -28.3 ps, hold +8.8 ps, port skew 26.1 ps, clock slew 30.5 ps at TT, latency 434 ps
   * - c1
     - offsets from b5's routed database, ladder against SS and FF
     - sign-off setup -2.5 ps, hold -1.8 ps, port skew 17.2 ps, clock slew 28.8 ps
   * - c2
     - the tree builder's roots and middle levels folded into the taps
     - sign-off setup +10.9 ps, hold -7.5 ps, port skew 14.5 ps, clock slew 33.5 ps
   * - c3
     - taps split above 200 registers
     - taps 11 ps further apart after the tree; not taken
   * - d1
     - the strip without its last split
     - 16 ps less latency, taps up to 13 ps apart after the tree; not taken
   * - c8
     - feeds sized from the ladder, gates two stages below their hub
     - sign-off setup -6.9 ps, hold +0.9 ps (ECO hold margin 12 ps)
   * - c9
     - no RVT buffers in the repairs, LVT posterior port buffers
     - sign-off setup -0.6 ps, hold +0.0 ps, SLVT 0.1%
   * - c10
     - c9 with the posterior input paths in SLVT
     - sign-off setup +3.2 ps, hold +8.0 ps, SLVT 12.6%
   * - c11
     - posterior inputs' hold repaired on the routed database alone, in SLVT (margin 8 ps)
     - sign-off setup +1.8 ps, hold +7.7 ps, SLVT 11.4%
   * - c12
     - c11 with hold margin 11 ps
     - sign-off setup +3.1 ps, hold +10.6 ps
   * - c13
     - c11 with hold margin 4 ps
     - sign-off setup +4.6 ps, hold +3.6 ps
   * - c14
     - c11 with hold margin 5 ps and setup margin 10 ps
     - sign-off setup +7.4 ps (``post_frame_start``), hold +3.6 ps (scan hop between columns 1 and 2), SLVT 11.2%; every port register and slice within 10.6 ps of the mean
