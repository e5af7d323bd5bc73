Runs
====

Every run that decided something is listed here, failed ones too, with a
record of its own where the cause and fix need more than a line. Timing is at
SS (0.63 V, 100 C) with 5% derates and 20 ps of setup uncertainty, as the
layout tool estimates it at each stage, unless the row says sign-off. Area is
placed cell area without macros.

.. list-table::
   :header-rows: 1
   :widths: 8 14 12 9 9 9 9 8 10 22

   * - Run
     - Level and netlist
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 01
     - both, first synthesis
     - synthesis
     - +4 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 6,449 and 2,590
     - Run 01: first synthesis of both levels
   * - 02
     - slice, first netlist
     - detailed route
     - +2.3
     - 0
     - +14.2
     - 0
     - 0
     - 63% of core
     - Run 02: first layout of the slice
   * - 03
     - slice, core width rounded up
     - detailed route
     - -2.3
     - -5
     - +7.3
     - 0
     - 342
     - 7,769
     - Runs 03 and 04: router violations at one window macro
   * - 03b
     - slice, window pins moved off the M5 tracks
     - detailed route
     - -6.0
     - -60
     - +10.7
     - 0
     - 368
     - 7,720
     - Runs 03 and 04: router violations at one window macro
   * - 04
     - slice, core width rounded down again
     - detailed route
     - +2.9
     - 0
     - +13.7
     - 0
     - 0
     - 7,868
     - Runs 03 and 04: router violations at one window macro
   * - 05
     - top, slice outline views
     - placement
     - -189.3
     - -1,460
     - -15.6 (ideal clocks)
     - 0
     - n/a
     - n/a
     - Runs 05 and 06: first placement of the top
   * - 06
     - top, routed slice views, every port buffered
     - placement
     - +20.3
     - 0
     - n/a (ideal clocks)
     - 0
     - n/a
     - 65,072 with macros
     - Runs 05 and 06: first placement of the top
   * - 07
     - slice, ports buffered, scan hold restored
     - sign-off
     - +67.5 (sign-off)
     - 0
     - +4.4 (sign-off)
     - 0
     - 0
     - 6,723
     - Run 07: the slice's whole sign-off
   * - 08
     - top, macros on tracks
     - clock tree
     - -85.8
     - -24,253
     - -14.9
     - n/a
     - n/a
     - 65,497 with macros
     - Run 08: first clock tree and routing attempt at the top
   * - 09
     - both, RTL
     - coverage and mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Run 09: coverage and mutants at both levels
   * - 10
     - top, trunk, table timing, SS and FF
     - detailed route
     - +4.3
     - 0
     - +5.0
     - 0
     - 0
     - 65,099 with macros
     - Run 10: the top through clock tree and routing to GDS
   * - 11
     - both, routed (10j)
     - own checks
     - +1.8 (flat)
     - 0
     - +5.0 (flat, FF)
     - n/a
     - 0
     - n/a
     - Run 11: the project's own checks on the routed levels
   * - 12
     - top, RTL
     - RTL freeze
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Run 12: the last RTL change and the freeze
   * - 13
     - both, grid and merge repaired
     - sign-off (top: IR drop fails with the slices' power)
     - slice +61.3, top +7.4 (sign-off)
     - 0
     - slice +4.4, top +1.0 (sign-off)
     - 0
     - 0
     - slice 6,652, top 4,230
     - Run 13: whole sign-off of both levels
   * - 14
     - both, slice shaped for the square die
     - detailed route
     - slice +4.1, top +0.65
     - 0
     - slice +10.6, top +5.0
     - 0
     - 0
     - slice 6,660, top 4,355
     - Run 14: the slice shaped for a square die
   * - 15
     - top, landing segments, bumps, M8/M9 mesh
     - IR drop
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Run 15: static IR drop of the top with the slices' power
   * - 16
     - both, final layouts of the square die
     - sign-off (top: hold at FF fails on the east inputs)
     - slice +55.2, top +2.8 (sign-off)
     - 0
     - slice +3.4, top -9.7 (sign-off)
     - 0
     - 0
     - slice 6,660, top 4,355
     - Run 16: whole sign-off of both levels on the square die
   * - 17
     - both, clean checkout of ``89a405f``
     - ``make signoff``, release runs
     - slice +55.2, top +2.8 (sign-off)
     - 0
     - slice +3.4, top -9.7 (sign-off)
     - 0
     - 0
     - slice 6,660, top 4,355
     - Run 17: make signoff from a clean checkout, and the release runs
   * - 18
     - top, SLVT delay cells on the posterior inputs
     - sign-off (top: clock slew at TT fails on 12 pins)
     - +0.008 (sign-off)
     - 0
     - +0.9 (sign-off)
     - 0
     - 0
     - n/a
     - Run 18: the posterior inputs' window at the top
   * - 19
     - top, clock nets bounded in length, slices' clocks delayed, SLVT outputs
     - sign-off of both levels: SIGNOFF PASS
     - slice +55.2, top +1.5 (sign-off)
     - 0
     - slice +3.4, top +1.1 (sign-off)
     - 0
     - 0
     - n/a
     - Run 19: the top's clock edge at TT, and flat timing across both levels
   * - 20
     - both, clean checkout of ``e4f7d33`` (release 1.1)
     - ``make signoff``, release runs: SIGNOFF PASS at both levels
     - slice +55.2, top +1.5 (sign-off)
     - 0
     - slice +3.4, top +1.1 (sign-off)
     - 0
     - 0
     - slice 6,660, top 4,744
     - Run 20: release 1.1, the hand-off's timing model and the test misses
   * - 21
     - top, the clock as a structured tree of matched branches (trials a to c14)
     - sign-off of the top (main build: goals fail on hold)
     - top +10.3 (sign-off)
     - 0
     - top +2.7 (sign-off)
     - 0
     - 0
     - top 4,582
     - Run 21: the top's clock as a structured tree of matched branches
   * - 22
     - top, the east ports after the routed repair (trials A to I); both, clean checkout of ``577e338`` (release 1.2)
     - ``make signoff``, release runs
     - slice +55.2, top +10.2 (sign-off)
     - 0
     - slice +3.4, top +5.0 (sign-off)
     - 438 in the ECO's incremental route
     - 0
     - slice 6,660, top 4,604
     - Run 22: release 1.2, the east ports after the routed repair
   * - 23
     - both, spare groups in the base layers (four top builds, a to d)
     - sign-off of both levels (top goals listed as pending)
     - slice +63.7, top +8.3 (sign-off)
     - 0
     - slice +4.6, top +3.2 (sign-off)
     - 0
     - 0
     - slice 6,783, top 4,658
     - Run 23: the base with spare cells
   * - 24
     - slice, first metal revision on the base's spares; top on the revised slice
     - sign-off of the revised slice and of the top on it, frozen checks against the base
     - slice +53.7 (sign-off)
     - 0
     - slice +7.5 (sign-off)
     - 0
     - 0
     - slice 6,783 (no cell added)
     - Run 24: the slice's first metal revision
   * - 25
     - top, a trial functional patch on the spares in a scratch build
     - sign-off's ``equiv`` and ``rtl`` on the patched netlist
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 8 spares, no new cell
     - Run 25: trial functional patch on the top's spare cells
   * - 26
     - top, clock leaves of port registers and the posterior inputs by Vt on sign-off's extraction (builds a to c)
     - sign-off of the top (SIGNOFF PASS, all goals)
     - top +10.7 (sign-off)
     - 0
     - top +4.8 (sign-off)
     - 0
     - 0
     - top 4,658 (no cell added)
     - Run 26: the top's margins on sign-off's extraction
   * - 27
     - both, the mended RTL: slice hold stage on sign-off's extraction, top balance over logic, registers and outputs
     - sign-off of both levels (slice SIGNOFF PASS; top SIGNOFF OPEN on the power and port skew goals)
     - slice +60.0, top +10.4 (sign-off)
     - 0
     - slice +9.47, top +7.5 (sign-off)
     - 0
     - 0
     - slice 6,931; top 4,630
     - Run 27: both levels on the mended RTL
   * - 28
     - both, the slice's stages on the tables' aim with setup margins of 55 and 48 ps; at the top the chains' ends on port registers, the wider clock stage, row ends kept free and the slew stage
     - sign-off of both levels (slice SIGNOFF PASS; top SIGNOFF OPEN on the port skew goal)
     - slice +43.2, top +10.5 (sign-off)
     - 0
     - slice +9.58, top +5.7 (sign-off)
     - 0
     - 0
     - slice 6,431; top 4,685
     - Run 28: slice power, the chains' ends, row ends and a slew stage
   * - 29a
     - top, a seventh clock stage on each side's shared slice branch, the new clock stage
     - detailed route, stopped (23 to 131 violations beside the middle reorder column)
     - n/a
     - n/a
     - n/a
     - n/a
     - 23 to 131
     - n/a
     - Run 29: port skew and the slices' clocks
   * - 29b
     - top, the tree of Run 28, the clock stage's setup without the posterior inputs and its repeated second pass
     - sign-off (SIGNOFF FAIL only on the stale pending row of port skew, which read 8.54 ps)
     - +10.3 (sign-off)
     - 0
     - +5.3 (sign-off)
     - 0
     - 0
     - 4,685
     - Run 29: port skew and the slices' clocks
   * - 29c
     - top, a seventh clock stage on each slice's own branch (trial in a worktree)
     - detailed route, stopped (127 to 449 violations at the same column)
     - n/a
     - n/a
     - n/a
     - n/a
     - 127 to 449
     - n/a
     - Run 29: port skew and the slices' clocks
   * - 29
     - top as 29b, with the slices' own branches stepped to slower twins in the clock stage; slice of Run 28 signed off again
     - sign-off of both levels (SIGNOFF PASS both)
     - slice +43.2, top +10.3 (sign-off)
     - 0
     - slice +9.58, top +5.3 (sign-off)
     - 0
     - 0
     - slice 6,431; top 4,685
     - Run 29: port skew and the slices' clocks
   * - 30
     - both, RTL of Run 29, laid out again from an empty build folder; bench with the read latches' reset value
     - sign-off of both levels (SIGNOFF PASS both)
     - slice +43.2, top +10.3 (sign-off)
     - 0
     - slice +9.58, top +5.3 (sign-off)
     - 0
     - 0
     - slice 6,431; top 4,685
     - Run 30: the read latches' reset value, and both levels signed off again
