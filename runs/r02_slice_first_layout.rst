Run 02: first layout of the slice
=================================

The first netlist (39,342 cells) went through all seven stages, each in under
a minute with four threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Utilization
   * - placement, before setup repair
     - -110.6
     - -20,089
     - n/a
     - 57%
   * - placement
     - +22.1
     - 0
     - -18 at the window write pins, not yet repaired
     - 61%
   * - clock tree
     - -10.4
     - -508
     - +5.1
     - 63%
   * - detailed route
     - +2.3
     - 0
     - +14.2
     - 63%

The worst paths before repair were the output stages of the amplitude and sign
lanes. After the clock tree the worst one ran from ``u_config.active_x`` into
``product_high`` of all sixteen amplitude lanes, launched about 30 ps late;
routing repair closed it.

Four decisions came out of this run:

* The last flop of each chain drove ``scan_out`` directly and led the worst
  paths (-206 ps on a trial netlist). Each chain now ends on a buffer (-118 ps).
* The core is sized from the netlist with 10% added for repair. Without it the
  placed utilization reached 67.8% against the 62% target.
* Setup repair may not use SLVT cells. With them it reached the same slack at
  31% SLVT, against 13% placed and 10% routed without.
* Repair on global routes is capped at 64% utilization with a 5 ps hold margin.
  Uncapped, it added 4,634 buffers and the routed slice reached 67%.

The M5 strap pitch went from 5.4 to 1.35 um, which took the layout tool's own
drop estimate on VDD from 3.05% to 0.77% at an assumed activity of one toggle in
five cycles. That is still over the slice's 0.5% share, and the figure is not
sign-off's (which uses the bench's workload). It stays open.
