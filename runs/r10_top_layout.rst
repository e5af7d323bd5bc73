Run 10: the top through clock tree and routing to GDS
=====================================================

Run 08 left the top at -85.8 ps after its first clock tree, with a routing
attempt that did not converge. This run took it to a clean route in ten
steps, each judged on the stage that it changed. The RTL change of this run
(the frame queue cut to two entries) is recorded in Run 12. Figures are the
layout tool's own at SS (and FF for hold from 10i on), on extracted wires
after routing.

Aim of the tool's timing
------------------------

The layout tool can read timing with terms of its own on top of the cell
tables: crosstalk, a share on data delays, stacked inputs, and cures for
nets that switching neighbours disturb. The top's first placement read::

    Timing, repairs and reports aim at sign-off: -share 1.04 -early 1 -coupling 2 -stacks 1 -ports 1.
    Between the rows 0 and final, late port delays counted up to 30.0 % longer

Sign-off times by the tables alone, and the port budgets are fixed times.
With crosstalk off (10a), placement went from +20.3 to +50.7 ps. The global
route repair of 10e still inserted 18,273 buffers::

    final |      19 |   21126 |    18273 |      0 |     0 |    +2.7% |    6.077 | ...
    Incremental routing of 0 nets left an overflow of 10672.

With crosstalk off, the tool's share fell to 0.94, which reads the top's data
faster than the tables, and its noise cures still buffered every long wire
over a block. The top now asks for the tables alone (share 1, no stacked
inputs, fixed ports) and no noise cures. Trial global routes of 10e's
database gave 95 buffers in place of 18,273.

Clock tree
----------

The trunk is two BUFx12 at the channel's center, at y = 116 um (the spine's
south edge) and y = 146 um (6.5 um south of the keep-out), fixed and not
touched by repair. Building the trees only from the trunk's end (10c) left
the three column clock gates' branches unbalanced, because the tree builder
does not balance a listed net against another: the column registers came at
700 to 766 ps against 470 ps for the rest, and hold at the scan links between
them missed by 243 ps. Building from the port with the trunk in place (10d)
keeps the trunk and balances everything below it:

.. list-table::
   :header-rows: 1

   * - Sinks (10d, estimated wires)
     - Latency (ps)
   * - top registers, all regions
     - 420 to 441
   * - reorder macros' clock pins (behind the column gates)
     - 426 to 441
   * - slice clock pins (plus about 190 ps inside)
     - 234 to 248

Hold at the chain heads
-----------------------

Run 10b padded every chain head with about 260 ps of delay. The flow put
back the shift-mode hold check at the scan inputs against the clock edge
itself, while shift mode counts it from the mean clock arrival of the
registers. The stages now use the mean arrival, as the constraints do.

Router violations and the sensor ring
-------------------------------------

10f routed to three violations, one per column::

    Metal Spacing on M4 at ( 137.33 166.42 ): pins or wires hemmed in by obstructions or supply wires

The two macros of a column abutted, and the south macro's top pin could not
be reached without touching the north macro's M4 obstruction. The macros now
stand 1.08 um apart, which routed clean (10g). The routed floorplan check
then found 36 other nets crossing the sensor keep-out on M4, through the
opening below the sensor's pins. The sensor's pins are all on M3, so the
opening is now on M3 only (10h).

Hold at FF
----------

Flat timing of 10h (Run 11) found 237 hold misses at FF, up to -12.0 ps, at
the reorder macros' write data and the east inputs, because the stages
repaired hold at SS only. The top's stages now time SS and FF together, with
the slice's FF view and the sensor's fast view (10i). That left one shift-mode
miss, ring_rst_n into its synchronizer at -6.3 ps, which the functional
constraints leave out of hold repair; the stages now restore that check for
the reset ports as they do for the scan inputs (10j).

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Change
     - WNS (ps)
     - Hold (ps)
     - Router DRC
   * - 08
     - first tree
     - -85.8
     - -14.9
     - not routed
   * - 10b
     - crosstalk off, tree from the port
     - +6.4
     - +13.9 (260 ps pads at chain heads)
     - not routed
   * - 10c
     - trunk, trees only below it
     - +2.8
     - -243.5
     - not routed
   * - 10d
     - trunk, tree from the port, chain heads at the mean
     - +8.6
     - +9.7
     - not routed
   * - 10e
     - routed
     - stopped
     - stopped
     - overflow 10,672
   * - 10f
     - tables alone, no noise cures
     - +20.6
     - +11.4
     - 3
   * - 10g
     - macros 1.08 um apart
     - +8.3
     - +13.5
     - 0
   * - 10h
     - M4 closed over the sensor ring
     - +18.8
     - +16.8
     - 0
   * - 10i
     - SS and FF timed together
     - +4.5
     - +5.1
     - 0
   * - 10j
     - reset ports' hold in shift mode restored
     - +4.3
     - +5.0
     - 0

The layout of 10j is the one that went to sign-off (Run 13). Its stages take
2 minutes from netlist to GDS on four threads.
