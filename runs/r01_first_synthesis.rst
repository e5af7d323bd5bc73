Run 01: first synthesis of both levels
======================================

We synthesized both levels at full size at SS with the LVT, RVT and SLVT
libraries mixed, registers kept with their names, only flops that have a scan
twin, and four threads. The slice is a black box at the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Area without macros (um2)
     - Planned cells
     - Estimated slack (ps)
     - SLVT share
   * - dmap_slice
     - 39,342
     - 6,785
     - 6,449
     - 62,000
     - +4
     - 21%
   * - dmap (own logic)
     - 16,347
     - 6,869
     - 2,590
     - 30,000
     - +4
     - under 1%

The slice came out at 63% of its estimate and the top at 54%. The estimate
counted more logic per lane than the shift-and-add metrics need. We keep
``SYMBOLS_PER_SLICE`` at 4: a fifth symbol would need 160-bit window beats,
which the four 128x64 window macros cannot hold, and three symbols would lower
the throughput target for no gain, since four fit the clock. Both netlists were
proved equal to the RTL.

A plain timing run of the slice netlist with zero wire load showed the 8x8
product stage as the slowest (-13 ps), which placement repair then closed.
Not checked here: power and the SLVT share after layout.
