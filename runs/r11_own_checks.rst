Run 11: the project's own checks on the routed levels
=====================================================

These checks cover what the sign-off command does not measure. Each was first
run on a broken input and seen to fail there. The figures below are from the
routed layouts of Run 10 (10h for the first flat timing, 10j for the rest).

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Check
     - Result
     - Broken inputs that fail it
   * - Flat timing, both levels (``make flat-timing``)
     - 10h: 237 hold misses at FF, worst -12.0 ps (reorder write data, east
       inputs). 10i: one shift-mode miss, ring_rst_n at -6.3 ps. 10j: +1.8 ps
       setup at SS and +5.0 ps hold at FF in func, shift and capture
     - clk at 500 ps; east input delays dropped; the sensor's enable untimed;
       slice capacitance times four; a cut SPEF
   * - Sensor timing, every mode (same sessions)
     - all 22 sensor pins timed; least hold +11.9 ps at FF (supply_code[4]);
       start held at 0 by scan_en in shift mode, as designed
     - the sensor's enable left untimed
   * - Scan shift, every chain (``make scan-shift``)
     - slice 8 of 8 chains (848 and 849 flops); top 41 of 41 (32 through the
       slices, 8 of 803 flops on clk, 1 of 400 on ring_clk)
     - SI moved to another net; a chain flop swapped for a plain flop; SE
       tied low on a flop; SE tied low on a clock gate
   * - Four-state reset (``make reset-fourstate``)
     - no control output unknown at any edge after the minimum reset, at both
       levels
     - the slice's amp_valid reset removed
   * - Latency (``make latency``)
     - 7 cycles to the amplitude LLRs, 8 from the reorder read to the sign
       LLRs, against 11
     - a limit of 6; an RTL copy with one more output register, against 8
   * - Routing rules (``make check-route``)
     - both levels: no constraint that matches nothing, no unplaced macro,
       unconnected supply pin, unrouted net or wiring fault, every endpoint
       constrained, no router violation, no negative slack
     - eleven broken copies of the reports, one per rule
   * - Routed top floorplan (``make check-floorplan-top-routed``)
     - 10g: 36 foreign nets on M4 inside the sensor keep-out; 10h on: none
     - the same layout of 10g
   * - Equivalence of the routed netlists
     - slice equivalent in 30 s, top in 6 s
     - not broken on purpose here; the tool's own faults end as exit 2

Flat timing reads the port budgets from the mean clock arrival over all
33,586 registers of the flat design, where sign-off of the top counts only
the top's own 6,430. The sessions print the difference, which was +2.9 ps at
SS and +1.4 ps at FF on 10j.

Not covered: the reset simulation starts from idle inputs, so it shows that
nothing is unknown after the minimum reset but not that the minimum is needed.
The scan simulation runs without delays, so it tests the stitching and not
shift timing, which sign-off's shift mode covers.
