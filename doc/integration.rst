=================================
Sanetsch-DMAP integration notes
=================================

Sanetsch-DMAP (top module ``dmap``) is a hard block of the 1.6T coherent DSP
with bumps of its own. It takes 16 dual-polarization PAM8 symbols per ``clk``
cycle on its west edge, sends amplitude LLRs to the FEC and takes the FEC's
posteriors back on its east edge, and returns the sign LLRs on the east edge
too. Its clocks, resets, register ring and scan ports are on the south edge.
Inside, four copies of the slice ``dmap_slice`` stand above and below a
horizontal spine that holds the port registers, the reorder buffer, the ring
node and the on-die sensor.

What the block does at its ports is specified in the Sanetsch-DMAP interface,
and its sizes and budgets are derived in the design plan. These notes give
what the chip needs to place, supply, clock and time the block. Both levels
are handed off in their base layers, which carry spare cells, and the slice's
base includes its hold repair at FF. The layout of the hand-off is that of
Run 28, and its figures name that run (the outline, pins, bumps and spare
groups are those of Run 27, which Run 28 did not change). Figures not named otherwise come from
Run 22 (release 1.2, commit ``577e338``), and what is still open is in the
README.


Outline and orientation
=======================

The die is square. Slices 0 (north-west) and 2 (north-east) stand above the
spine in R0, and slices 1 (south-west) and 3 (south-east) below it in MX, so
every slice faces the spine with its pin edge. The sensor sits at the die
center inside the spine, with reorder column 0 west of it and columns 1 and 2
east of it. The west port registers are at the spine's west end, and the east
port registers in a strip along the east edge. The clock, reset, ring and
scan pins are in the south channel between slices 1 and 3.

.. list-table:: Outline (Run 27, um, origin at the die's lower left corner)
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Figure
   * - Die, width x height
     - 302.40 x 302.40
   * - Die area (um2)
     - 91,446 (limit 93,000)
   * - Core, lower left and upper right corners
     - (0.864, 1.08) and (301.536, 301.32)
   * - Slice outline, each of the four
     - 134.352 x 97.2, at (1.296, 204.12), (1.296, 1.08), (147.312, 204.12) and (147.312, 1.08)
   * - Slice core, lower left and upper right corners (slice coordinates)
     - (1.08, 1.08) and (133.272, 96.12), 132.192 x 95.04
   * - Spine, south and north edges (y)
     - 98.28 and 204.12
   * - South channel, west and east edges (x)
     - 135.648 and 147.312
   * - East strip, west edge (x)
     - 281.664
   * - Sensor, lower left corner
     - (139.104, 142.29), body 24 x 18

The block is placed in R0, as it was laid out and signed off. Its west and
east pins are on M4 and M6 and its south pins on M3, M5 and M7, each a layer
that runs across its own edge, so a quarter turn is not possible. Mirrored
placements were not checked.

The block uses every layer up to M9. Signals are routed on M1 to M6 inside
the slices and up to M7 at the top, and the power mesh covers the whole die
on M7 to M9 with the bumps on M9, so chip wiring must go around the block.


Pins
====

The block has 2,546 signal pins, all on the west, east and south edges. The
north edge has none. On each edge the pins take the edge's layers in turn, in
the order of the pin order file ``doc/dmap_pin_order.csv``, which lists every
pin with its side, layer, position and order along its edge.

.. list-table:: Pins by interface
   :header-rows: 1
   :widths: 18 38 8 8 12 16

   * - Interface
     - Ports
     - Pins
     - Edge
     - Layers
     - Clock
   * - Symbols in
     - ``sym_data[511:0]``, ``sym_valid``, ``sym_frame_start``
     - 514
     - west
     - M4, M6
     - ``clk``
   * - Amplitude LLRs out
     - ``amp_llr[767:0]``, ``amp_valid``, ``amp_frame_start``
     - 770
     - east
     - M4, M6
     - ``clk``
   * - Posteriors in
     - ``post_llr[767:0]``, ``post_valid``, ``post_frame_start``
     - 770
     - east
     - M4, M6
     - ``clk``
   * - Sign LLRs out
     - ``sign_llr[383:0]``, ``sign_valid``, ``sign_frame_start``
     - 386
     - east
     - M4, M6
     - ``clk``
   * - Clocks
     - ``clk``, ``ring_clk``
     - 2
     - south
     - M5 (``clk``), M3, M5, M7
     -
   * - Resets
     - ``rst_n``, ``ring_rst_n``
     - 2
     - south
     - M3, M5, M7
     - asynchronous
   * - Register ring
     - ``ring_in_data[7:0]``, ``ring_in_valid``, ``ring_out_data[7:0]``,
       ``ring_out_valid``
     - 18
     - south
     - M3, M5, M7
     - ``ring_clk``
   * - Test
     - ``scan_en``, ``test_mode``, ``scan_in[40:0]``, ``scan_out[40:0]``
     - 84
     - south
     - M3, M5, M7
     - ``clk``, and ``ring_clk`` for chain 40

Each bus keeps a fixed field per slice (see the Sanetsch-DMAP interface,
section Bus layouts), and the pins follow those fields with bit 0 first. On
the west edge, from south to north, come the samples of slice 1, then of
slice 3, the two strobes, and the samples of slice 2 and slice 0. The east
edge runs from south to north through the fields of slice 3, slice 1, the six
strobes, slice 0 and slice 2. Within a slice the 16 dimensions follow in
order, each with its 12 amplitude bits, 6 sign bits and 12 posterior bits
together, so the three east buses are interleaved dimension by dimension. The
spine's end alone would need about 19 pins per um, so the east pins are
spread over about 200 um centred on the spine, about 10 pins per um.

On the south edge ``clk`` stands alone on M5 in the middle of the channel.
West of it, from west to east, are the chains of slices 0 and 1
(``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_in[15:8]``, ``scan_out[15:8]``),
``ring_in_*``, ``ring_clk``, ``ring_rst_n`` and ``rst_n``. East of it are
``scan_en``, ``test_mode``, ``ring_out_*``, the top's chains 32 to 40 and the
chains of slices 2 and 3 (16 to 31).

.. list-table:: Pin spans along each edge (Run 27, um)
   :header-rows: 1
   :widths: 50 50

   * - Group
     - Span
   * - West edge, all pins (y)
     - 100.3 to 202.1 (514 pins)
   * - East edge, all pins (y)
     - 51.2 to 251.2 (1,926 pins)
   * - South edge, pins west of ``clk`` (x)
     - 136.7 to 141.3 (44 pins)
   * - ``clk`` (x)
     - 141.47
   * - South edge, pins east of ``clk`` (x)
     - 141.7 to 146.3 (61 pins)

The symbol ports are registered at the spine's west end, the amplitude,
posterior and sign ports in the east strip beside their pins, and the ring
ports in the ring node, and every output comes straight from a register.
Amplitude LLRs leave 7 ``clk`` edges after their symbols. The sign LLRs of a
frame leave from 12 edges after the last posterior beat of that frame, 64
consecutive beats in symbol order (the Sanetsch-DMAP interface, sections
First pass and Frames and the posterior return). The ring node forwards every
byte one ``ring_clk`` cycle later, so the block is inserted in the chip's
ring like any other node.


Bumps and supplies
==================

The bumps are on M9 in a staggered array laid out from the die center, which
is a VDD position. Bumps of one net stand 50 um apart along a row, and VDD
and VSS rows alternate 25 um apart, with the VSS rows shifted by 25 um. Every
VDD bump of the array thus has four VSS neighbours, and every bump lands on M8
and M9 straps of its own net. The pads are 16 um wide. The two ``VDD_SNS``
bumps sit on the spine's center line, one on each side of the sensor. They
displace only the VDD bump at the center, so the VSS bumps around the sensor
stay for its ground. Beyond the array, a column of five VDD bumps stands over
the east strip, and the sensor's ground has a VSS bump of its own south of the
sensor. In the abstract every bump is a supply pin on M9, ``VDD_SNS``
included.

.. list-table:: Bumps (Run 27)
   :header-rows: 1
   :widths: 20 15 65

   * - Net
     - Bumps
     - Positions (um, bump centers)
   * - ``VDD``
     - 29
     - x = 51.2 + 50 m, y = 51.2 + 50 n (m, n = 0 to 4), less the center
       (151.2, 151.2), and x = 290.089, y = 51.2 + 50 n (n = 0 to 4) over
       the east strip
   * - ``VSS``
     - 37
     - x = 26.2 + 50 m, y = 26.2 + 50 n (m, n = 0 to 5), and (148.422, 126.2)
       for the sensor's ground
   * - ``VDD_SNS``
     - 2
     - (131.2, 151.2) and (171.2, 151.2)
   * - Array, lower left bump
     -
     - (26.2, 26.2), a VSS bump

The power below is sign-off's at SS (0.63 V) with the activity of the
testbench's sustained workload. Sign-off books each window memory at 3 mW,
each reorder memory at 5 mW and the sensor at 1.4 mW, as the design plan
(section Power) sets them for analysis.

.. list-table:: Supply draw (Run 28)
   :header-rows: 1
   :widths: 16 40 20 24

   * - Supply
     - Load
     - Power
     - Where
   * - ``VDD``, ``VSS``
     - whole block
     - 276.0 mW, about 438 mA
     - Run 28 top (277.37 mW) less the sensor
   * -
     - four slices
     - 193.7 mW (48.42 mW each)
     - Run 28, slice
   * -
     - the top's own cells and the six reorder memories
     - 82.3 mW
     - Run 28, top less the slices and the sensor
   * - ``VDD_SNS``
     - sensor
     - 1.4 mW, 2 mA at 0.7 V
     - design plan, section Sensor

``VDD_SNS`` is a separate 0.7 V supply, and the chip must bring it to both of
its bumps. The sensor's ground is the block's ``VSS``. The static drop on
each supply is given with the sign-off results at the end of these notes.


Clocks
======

.. list-table:: Clocks
   :header-rows: 1
   :widths: 12 22 14 14 12 26

   * - Clock
     - Pin
     - func
     - capture
     - shift
     - Insertion delay at the pin
   * - ``clk``
     - south edge, middle of the channel, M5
     - 677.9 ps (1.475 GHz)
     - 677.9 ps
     - 5 ns
     - 449.7 ps SS, 328.1 ps TT, 260.1 ps FF (mean at the registers)
   * - ``ring_clk``
     - south edge, west of ``clk``
     - 8 ns (125 MHz)
     - 8 ns
     - 5 ns
     - 195.3 ps SS, 141.2 ps TT, 111.5 ps FF (mean at the registers)

The insertion delays are the means of the early and late arrivals at the
top's own registers in the routed top, with the parasitics of sign-off's
extraction and ``BUFx4_ASAP7_75t_R`` driving the clock pins, as the port
budgets assume (``make handoff``, ``clock_insertion.txt``, Run 29). At SS the
registers of ``clk`` span 430.5 to 476.3 ps. The slices' clock pins see
``clk`` at 270.7 to 274.5 ps at SS (151.2 to 155.4 ps at FF), and the slices'
own trees add 171.5 to 172.6 ps at SS, 125.6 to 126.3 ps at TT and 100.0 to
100.5 ps at FF behind them (the slice's timing views, ``make clock-table``).
No cell is added to a clock after routing, but the top's clock stage sets the
Vt of existing clock buffers on the routed layout, the slices' branches among
them.

The constraints take 20 ps of setup and 8 ps of hold uncertainty on both
clocks in every mode. The two clocks are asynchronous to each other, and both
must run during either reset.

``clk`` runs north from its pin to a trunk south of the sensor keep-out,
and from there as a structured tree of matched branches to taps at the west
end, in the east strip, in the center and at the three reorder column gates,
and on branches of their own to the four slice clock pins (each in the
middle of the slice's spine edge). Each tap, gate and slice is balanced
to the mean arrival over the block's registers in the extraction that
sign-off runs, at SS and FF, with the slices' internal insertion delay from
their timing views. The port registers at the west end and in the east strip
lie within 10 ps of that mean at SS and FF, and every port budget below
counts from it. The chip's tree should therefore clock the
neighbours' registers on these ports at the arrival at the block's clock pin
plus the block's insertion delay. ``ring_clk`` clocks the ring node, the
register file, the sensor and the ring side of the crossings, all in the
spine center.

Configuration and status cross between the clocks as held data with a
four-phase handshake through three-flop synchronizers. The constraints bound
each crossing wire to one ``clk`` period and check no hold on it.


Port budgets
============

For an input the budget is the time that the outside takes from the clock
edge to the pin, latest and earliest. For an output the latest figure is the
time that the outside needs from the pin to its own capturing edge, and the
earliest figure is the hold it needs (0 ps means none beyond the edge). Every
figure counts from the mean clock arrival at the block's registers, with
every input driven by ``BUFx4_ASAP7_75t_R`` and 4 fF on every output. A
weaker driver or a heavier load must be timed with the block's Liberty views,
which carry no driving cell of their own.

.. list-table:: Port budgets by mode, latest and earliest
   :header-rows: 1
   :widths: 22 26 26 26

   * - Ports
     - func
     - capture
     - shift
   * - ``sym_*`` in
     - ``clk``, 300 ps and 0 ps
     - as func
     - ``clk``, 2 ns and 0 ns
   * - ``post_*`` in
     - ``clk``, 440 ps and 0 ps
     - as func
     - ``clk``, 2 ns and 0 ns
   * - ``amp_*``, ``sign_*`` out
     - ``clk``, 440 ps and 0 ps
     - as func
     - ``clk``, 2 ns and 0 ns
   * - ``ring_in_*`` in
     - ``ring_clk``, 4 ns and 0 ns
     - as func
     - ``ring_clk``, 2 ns and 0 ns
   * - ``ring_out_*`` out
     - ``ring_clk``, 4 ns and 0 ns
     - as func
     - ``ring_clk``, 2 ns and 0 ns
   * - ``scan_in[39:0]``, ``scan_out[39:0]``
     - at most 5 ns, no hold check
     - as func
     - ``clk``, 2 ns and 0 ns
   * - ``scan_in[40]``, ``scan_out[40]``
     - at most 5 ns, no hold check
     - as func
     - ``ring_clk``, 2 ns and 0 ns
   * - ``rst_n``
     - asynchronous, at most 677.9 ps to its synchronizer, no hold check
     - held high
     - ``clk``, 2 ns and 0 ns
   * - ``ring_rst_n``
     - asynchronous, at most 677.9 ps to its synchronizer, no hold check
     - held high
     - ``ring_clk``, 2 ns and 0 ns
   * - ``scan_en``
     - held low
     - held low
     - held high
   * - ``test_mode``
     - held low
     - held high
     - held high

The west inputs leave 358 ps inside the block before setup. The east ports
leave 677.9 - 440 - 20 = 218 ps, so the east registers sit beside their pins
with nothing but a buffer between. The ring and the scan ports in shift leave
about 4 ns and 3 ns. In func and capture the scan pins are only bounded by
the 5 ns scan period, because no functional or capture cycle reads them. In
shift the functional pins are still timed, because the functional D pins of
the scan flops stay timed while ``scan_en`` selects SI. ``scan_en`` and
``test_mode`` are constants in each mode, and the chip must hold them so.


Resets
======

``rst_n`` and ``ring_rst_n`` are active low and asynchronous at the pin. Each
goes through a three-stage synchronizer of its own domain, and every register
in the block is reset synchronously, so both clocks must run during a reset.
The two domains can be reset alone or together.

.. list-table:: Resets (the Sanetsch-DMAP interface, section Resets)
   :header-rows: 1
   :widths: 14 20 28 38

   * - Reset
     - Minimum low
     - Ports closed from
     - Ports open
   * - ``rst_n``
     - 95 ``clk`` edges (64.4 ns)
     - ``clk`` edge 6 after ``rst_n`` falls
     - within 56 ns after ``rst_n`` rises, or 96 ns at power-up or when a
       transfer was waiting as the reset ended
   * - ``ring_rst_n``
     - 8 ``ring_clk`` edges (64 ns)
     - ``ring_clk`` edge 5 after ``ring_rst_n`` falls
     - for a packet whose byte 0 is sampled at ring edge 6 or later after
       ``ring_rst_n`` rises, after an idle cycle
   * - both
     - each as alone
     - as for each alone
     - ring port as above, ``clk`` ports as for ``rst_n`` alone and within
       120 ns after ``ring_rst_n`` rises, whichever is later

The block needs no particular power-up state. One reset of each domain at the
minimum length, with both clocks running, brings every control register to its
reset value. Data registers are not reset. At power-up, ``rst_n`` must rise
only after ``ring_rst_n`` has been low for its minimum length. A ``clk`` reset
alone makes the block reload its committed configuration over the crossing,
and the west and posterior ports stay closed until the set has reached the
slices. A ring reset alone leaves the datapath running with the set it had.
While a side is closed, ``amp_valid``, ``sign_valid`` and ``ring_out_valid``
stay low.

In ``test_mode`` the synchronizers are bypassed and the reset pins act on the
registers directly. The tester then holds both resets released in capture,
and shift mode times them as inputs of their own clocks.


Scan and test modes
===================

.. list-table:: Test modes
   :header-rows: 1
   :widths: 12 11 13 34 30

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
     - Resets
   * - func
     - 0
     - 0
     - ``clk`` at 677.9 ps, ``ring_clk`` at 8 ns
     - through their synchronizers
   * - shift
     - 1
     - 1
     - both at 5 ns (200 MHz)
     - act directly, timed as inputs
   * - capture
     - 0
     - 1
     - ``clk`` at 677.9 ps, ``ring_clk`` at 8 ns
     - held released

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 24 40 14 22

   * - ``scan_in``, ``scan_out`` bits
     - Chains
     - Clock
     - Flops per chain (Run 22)
   * - [8k+7:8k], k = 0 to 3
     - the eight chains of slice k
     - ``clk``
     - 848 or 849
   * - [39:32]
     - the top's eight ``clk`` chains
     - ``clk``
     - 803
   * - [40]
     - the top's ``ring_clk`` chain
     - ``ring_clk``
     - 400

The longest chain has 849 flops, so a full load takes 849 shift cycles. No
chain mixes clock domains or ends on the first stage of a synchronizer. The
chains are stitched by location after placement, so they exist only in the
routed netlists. In the RTL every ``scan_out`` bit reads 0. The clock gates'
test pin is driven by ``scan_en``, so their enables are still tested in
capture. Run 22 shifted every chain of both levels in the simulator (slice 8
of 8, top 41 of 41).


Sensor
======

.. list-table:: Sensor
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figure
   * - Cell
     - ``ondie_sensor`` (instance ``u_sensor``), 24 x 18 um, a black box
   * - Place
     - die center, inside the spine (see the outline table)
   * - Pins
     - south edge, M3 (``clk``, ``enable``, ``start``, ``temp_code[9:0]``,
       ``supply_code[9:0]``, ``VDD_SNS``, ``VSS``)
   * - Placement keep-out
     - 6 um all round, no cell inside
   * - Routing keep-out
     - M1 to M4 over the body and the keep-out, for every net but the
       sensor's own
   * - Supply
     - ``VDD_SNS``, 0.7 V, 2 mA, from its two bumps
   * - Ground
     - ``VSS``, shared with the block
   * - Clock
     - ``ring_clk``
   * - Timing at its pins
     - codes from 0 ps (every corner) to 650 ps (SS) after the clock edge,
       inputs 120 ps setup and 40 ps hold, 15 fF

The keep-out lies wholly inside the block, so it asks nothing of the chip's
placement. ``VDD_SNS`` runs from each bump down an M9 to M7 stack to four M6
bars over the sensor's south edge, and from there through M5 straps and M4
landings to the sensor's M3 pin. The sensor's ground leaves through four M6
bars in the keep-out's south ring to the main M7 ground straps, and through
an M8 bar to the main M9 ground straps. About half of the sensor's drop lies
in its own pin and the stub of its width, which the grid cannot shorten. The
sensor is read over the ring (``SENSOR_CTRL``, ``TEMP_LO`` and ``TEMP_HI``,
``SUPPLY_LO`` and ``SUPPLY_HI``, in the Sanetsch-DMAP interface, section
Register ring).


Timing model
============

The Liberty views of ``dmap`` are written from the routed database and the
hand-off's SPEF, which comes from the same extraction as sign-off's (the kit
has one set of extraction rules, so one file serves every corner). They are
timed with the functional constraints, without the driving cell on the
inputs, which would otherwise be counted into every arc of the view. Each
corner is written in a session of its own, because a session with several
corners gives the fast view slow arcs. The slice's views, which the top read
in its layout and sign-off, are also written one corner per session.

The arcs count from the clock pin and carry the block's clock tree, with the
5% derates of the constraints (late data and early capture clock for setup,
and the reverse for hold). The clock uncertainty is not in the arcs. The
port budgets count from the mean clock arrival at the top's registers with
``BUFx4_ASAP7_75t_R`` driving the clock pins, which ``clock_insertion.txt``
gives per corner, together with the mean early and late arrivals.

.. list-table:: Corners of the timing views
   :header-rows: 1
   :widths: 15 20 25 40

   * - Corner
     - Supply
     - Temperature
     - Use in sign-off
   * - SS
     - 0.63 V
     - 100 C
     - timing, power and IR drop
   * - TT
     - 0.70 V
     - 25 C
     - timing
   * - FF
     - 0.77 V
     - 0 C
     - timing

Sign-off timed every mode at SS, TT and FF, with 5% derates on cells and
nets.
Flat timing across both levels read setup at SS and hold at FF. The top is
timed by the cell tables alone, without crosstalk.

The reorder memories (``fakeram7_64x256``, six at the top) and the window
memories (``fakeregfile_128x64``, four in each slice) have a typical view
only. Sign-off and the views use it at SS and FF with a 10% derate, so every
figure on a path into or out of these memories is an estimate, and so is
their booked power. The most exposed of these are the window read at the
slice's recompute stage (218 ps typical, 240 ps derated) and the memories'
50 ps hold, which delay cells on every input meet. The arcs of the data and
ring ports begin or end at port registers, so no memory lies on them, but the
block's internal slack and the flat timing across both levels (Run 22)
include the memories' paths. The sensor's views are the project's own,
written from the sensor's specified figures. The memory views come from the
ASAP7 kit and are not part of the hand-off.


Hand-off files
==============

``make handoff`` builds the hand-off from the routed databases of both
levels.

.. list-table:: Hand-off files
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - GDS
     - the top's layout with the four slices' own layouts merged in, and the
       kit's cells
   * - LEF abstract
     - outline, pins and obstructions of ``dmap``, with the bumps of
       ``VDD``, ``VSS`` and ``VDD_SNS`` as supply pins on M9
   * - Liberty
     - ``dmap`` at SS, TT and FF
   * - Netlists
     - the routed netlists of ``dmap`` and ``dmap_slice``
   * - SPEF
     - extracted parasitics of each level (``dmap.spef``, ``dmap_slice.spef``),
       one file for every corner
   * - SDC
     - one file per mode (func, shift, capture), with the crossing
       constraints
   * - Sensor views
     - the abstract, the Liberty views at SS, TT and FF and the behavioral
       model of ``ondie_sensor``
   * - Pin order
     - ``doc/dmap_pin_order.csv``
   * - Manifest
     - every file with its checksum, and the clock insertion delays at
       ``clk`` and ``ring_clk``

``make handoff-readback`` then reads the abstract and the timing model back
the way the chip's flow would. The layout tool loads the kit's technology LEF
and the abstract and checks that every port of the netlist has a pin, and the
timer times a wrapper of one ``dmap`` instance at SS, TT and FF with the port
budgets of the interface, launching at the mean late arrival and capturing at
the mean early one that ``clock_insertion.txt`` gives, with the driving cell
and load of the budgets and the constraints' uncertainty. It fails on a pin
missing from the abstract, an unlinked instance, an untimed port, a missing
arc or any negative slack, and ``make handoff-readback-broken`` shows it
failing on a copy of the abstract with one pin dropped, on a copy of the
Liberty with one arc dropped and on one with a setup arc slowed by 1 ns.
``make handoff-compare`` then sets every port's slack beside sign-off's.

.. list-table:: Port slack of the timing model against sign-off's (Run 22, worst per class and model minus sign-off over the ports)
   :header-rows: 1
   :widths: 16 10 20 20 34

   * - Ports
     - Corner
     - Setup, model / sign-off
     - Hold, model / sign-off
     - Model minus sign-off
   * - ``sym_*``
     - SS
     - 82.0 / 77.2 ps
     - 45.9 / 47.2 ps
     - setup -0.7 to 5.0 ps (mean 4.6), hold -2.1 to 5.4 ps (mean -1.5)
   * - ``sym_*``
     - TT
     - 166.2 / 161.6 ps
     - 29.8 / 32.4 ps
     - setup -1.0 to 4.7 ps (mean 4.5), hold -3.0 to 3.4 ps (mean -2.5)
   * - ``sym_*``
     - FF
     - 212.6 / 209.1 ps
     - 20.9 / 23.6 ps
     - setup -0.5 to 3.6 ps (mean 3.4), hold -3.2 to 1.6 ps (mean -2.8)
   * - ``post_*``
     - SS
     - 14.7 / 10.2 ps
     - 18.9 / 20.4 ps
     - setup 4.0 to 5.0 ps (mean 4.6), hold -1.9 to -0.2 ps (mean -1.4)
   * - ``post_*``
     - TT
     - 78.1 / 73.4 ps
     - 10.0 / 12.5 ps
     - setup 3.8 to 4.8 ps (mean 4.6), hold -2.9 to -1.5 ps (mean -2.5)
   * - ``post_*``
     - FF
     - 107.5 / 104.0 ps
     - 2.5 / 5.0 ps
     - setup 2.6 to 3.5 ps (mean 3.4), hold -3.1 to -1.8 ps (mean -2.8)
   * - ``amp_*``
     - SS
     - 8.0 / 36.6 ps
     - 46.7 / 74.2 ps
     - setup -33.3 to -28.7 ps (mean -31.7), hold -27.5 to -23.7 ps (mean -26.1)
   * - ``amp_*``
     - TT
     - 66.5 / 88.5 ps
     - 34.0 / 52.2 ps
     - setup -25.2 to -21.9 ps (mean -24.0), hold -18.3 to -15.6 ps (mean -17.3)
   * - ``amp_*``
     - FF
     - 100.2 / 117.3 ps
     - 24.2 / 37.6 ps
     - setup -19.5 to -17.1 ps (mean -18.6), hold -13.4 to -11.2 ps (mean -12.6)
   * - ``sign_*``
     - SS
     - 20.9 / 50.8 ps
     - 49.0 / 76.3 ps
     - setup -33.2 to -29.4 ps (mean -31.8), hold -27.3 to -23.9 ps (mean -26.2)
   * - ``sign_*``
     - TT
     - 72.5 / 95.5 ps
     - 34.6 / 53.0 ps
     - setup -25.0 to -22.7 ps (mean -24.1), hold -18.3 to -15.8 ps (mean -17.4)
   * - ``sign_*``
     - FF
     - 100.7 / 118.3 ps
     - 24.8 / 38.3 ps
     - setup -19.5 to -17.6 ps (mean -18.6), hold -13.5 to -11.1 ps (mean -12.7)
   * - ``ring_in_*``
     - SS
     - 3265.9 / 3268.5 ps
     - 64.0 / 64.1 ps
     - setup -2.6 to 3.2 ps (mean 1.2), hold -16.5 to 5.1 ps (mean -1.5)
   * - ``ring_in_*``
     - TT
     - 3495.8 / 3496.5 ps
     - 42.8 / 43.8 ps
     - setup -3.0 to 3.3 ps (mean 1.1), hold -11.5 to 4.1 ps (mean -1.7)
   * - ``ring_in_*``
     - FF
     - 3621.8 / 3620.9 ps
     - 30.6 / 30.8 ps
     - setup -2.8 to 2.6 ps (mean -0.1), hold -8.5 to 3.6 ps (mean -1.7)
   * - ``ring_out_*``
     - SS
     - 3634.2 / 3637.5 ps
     - 156.5 / 161.7 ps
     - setup -9.7 to -3.3 ps (mean -5.3), hold -5.2 to 0.9 ps (mean -0.9)
   * - ``ring_out_*``
     - TT
     - 3754.1 / 3758.7 ps
     - 105.5 / 108.5 ps
     - setup -8.7 to -4.6 ps (mean -6.0), hold -3.0 to 0.8 ps (mean -0.4)
   * - ``ring_out_*``
     - FF
     - 3821.4 / 3825.9 ps
     - 74.1 / 76.5 ps
     - setup -7.3 to -4.6 ps (mean -5.4), hold -2.4 to 0.2 ps (mean -0.6)

The west and posterior inputs agree within 5 ps on average, the model on the
safe side for hold. The ring ports, whose budgets leave microseconds, differ
by a few picoseconds on average and by up to 17 ps on one ring input's hold,
where the model is the lower. On the data outputs the model lies 11 to 33 ps
below sign-off, on the safe side. Sign-off times an output against a
register at the mean arrival and credits the clock path that this register
shares with the launching one, which a Liberty model cannot carry; in the
chip, the capturing register shares no clock buffer with the block's. The
read-back at SS passes with +8.0 ps on ``amp_llr[649]``, whose last cells
the ECO took to SLVT and a larger size for this reason (Run 22). Sign-off's
listing keeps one path per endpoint, so a port whose register has a worse
path from inside has no slack of its own there and is left out of the
comparison (the ``left`` column of ``make handoff-compare``: up to 7 of the 9
``ring_in_*`` ports, and one posterior input in hold).


Spare cells and metal revisions
===============================

Both levels carry spare groups in their base layers (design plan, section
Spare cells), and the hand-off uses none of them.

.. list-table:: Spare cells (Run 28)
   :header-rows: 1
   :widths: 12 40 12 12 24

   * - Level
     - Groups
     - Spares
     - Ties
     - Farthest logic cell from an unused spare of each kind
   * - slice
     - 28 (24 on the grid, 4 beside the window memories)
     - 336
     - 28
     - 18.4 um
   * - top
     - 72 (63 on the grid, 9 beside the posterior registers)
     - 792
     - 72
     - 24.2 um

The hand-off lists every spare of each level in ``dmap_slice_spares.csv`` and
``dmap_spares.csv`` (instance, master, place in um, orientation, group, kind,
and whether a revision has used it), written by ``flow/spare_list.py`` from
the databases that the hand-off packs. Both lists are the base's, with every
spare unused. An unused spare has every input on its group's ``TIELOx1`` and
its output open.

The slice's base carries its hold repair at FF. A stage between the ECO and
the finish reads the layout with sign-off's extraction and repairs hold at FF,
which leaves the slice +9.47 ps of hold and +60.0 ps of setup at sign-off
(Run 27). Release 1.3 made this repair in a first metal revision of the
slice. That revision and its scripts stay in the tree for tag ``v1.3``
(commit ``8d6a6d6``) and are not built.

A metal revision starts from the base's routed database, rebuilt from the
base's committed inputs, and a committed change script. The script maps each
new cell onto a nearby unused spare of its function and rewires it. The
changed nets are routed in a scratch session in which every other net, the
clock nets first, is held as fixed wiring, and their wiring is spliced into
the database. The revision builds into a folder of its own, so the top's base
keeps the base slice's views. Sign-off's ``frozen`` check judges it against
the base (same cells in the same places, fill included, and the same clock
tree, pins and outline), and its list of unchanged layers names the masks
that the respin keeps. A functional change is synthesized cone by cone
against a library of the spares' functions, assigned to spares by position
and proved by sign-off's equivalence checks. One trial of this kind, a new ID
value at the top, took 8 spares in 6 groups (Run 25).


Sign-off coverage
=================

Sign-off is the installed sign-off command, run on each level. It covered:

* the testbench on RTL and netlists, coverage and mutants, and equivalence
* clock-domain crossings
* setup and hold in every mode at SS and FF with extracted parasitics
* port budgets and skew at the port registers
* slew, capacitance and fanout
* placement, routing, antennas, the power grid and static IR drop
* DRC and LVS on the GDS

The project's own checks added flat timing across both levels, the sensor's
timing, scan shift through every chain, a four-state reset simulation,
latency, the summed IR drop of both levels, the routing rules, the SLVT
share and the floorplan and keep-out rules (Runs 11 and 13).

.. list-table:: Sign-off results of the hand-off's layout (Run 28)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Result
     - Goal
   * - Slice setup and hold, worst mode and corner
     - +43.2 ps, +9.58 ps
     - setup above +40 ps, hold at least +6 ps
   * - Top setup and hold, worst mode and corner
     - +10.507 ps, +5.689 ps
     - at least +10 ps and +4 ps
   * - Top power at SS
     - 277.37 mW
     - at most 280.9 mW
   * - Top port skew
     - 14.93 ps
     - at most 10 ps, missed
   * - Static IR drop at the top, ``VDD``, ``VSS``, ``VDD_SNS``
     - 1.40%, 1.62%, 1.79%
     - at most 2.2% each

.. list-table:: Sign-off results of releases 1.1 and 1.2
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 20 (release 1.1)
     - Run 22 (release 1.2)
   * - Slice verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - Top verdict
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks
   * - Slice setup and hold, worst mode and corner
     - +55.2 ps, +3.4 ps
     - +55.2 ps, +3.4 ps
   * - Top setup and hold, worst mode and corner
     - +1.5 ps (``post_valid``), +1.1 ps (``post_llr[589]``)
     - +10.2 ps (``post_valid``), +5.0 ps (``post_llr[661]``)
   * - Flat timing, SS setup and FF hold
     - +6.4 ps, +1.2 ps on the router's extraction
     - +9.2 ps, +3.4 ps on sign-off's extraction (-8.4 ps, +3.5 ps on the router's)
   * - Clock-pin slew at TT, top
     - 50.3 ps (limit 60)
     - 36.2 ps (limit 60)
   * - Port registers from the mean clock arrival
     - within 28.9 ps
     - within 9.05 ps
   * - Static IR drop at the top, ``VDD``, ``VSS``, ``VDD_SNS``
     - 1.58%, 1.99%, 1.78% (VSS at the sensor 1.60%)
     - 1.19%, 1.70%, 1.78%
   * - Static IR drop, slice plus top, ``VDD`` and ``VSS``
     - 1.85%, 2.24% (limit 2.5%)
     - 1.45%, 1.95% (limit 2.5%)
   * - DRC windows checked
     - the windows that the sign-off command samples
     - the windows that the sign-off command samples

These were not checked, or not in full:

* The DRC deck runs on the windows that the sign-off command samples. The
  other windows were not checked.
* The top misses one goal in Run 28: its port skew is 14.93 ps against
  10 ps, at SS on the east strip's registers, which come up to 15 ps before
  the mean; the slices' registers come 15 to 26 ps before it at SS. Port
  budgets count from the mean, and these registers' clocks stand that far
  from it.
* The top's setup meets its goal with little to spare, +10.507 ps against
  +10 ps (Run 28). Flat setup was +9.2 ps on ``amp_llr[649]`` (limit +8),
  which the router's extraction reads at -8.4 ps (Run 22).
* Only static IR drop was analysed. Dynamic drop was not.
* The top is timed without crosstalk.
* Paths through the reorder and window memories rest on a typical view with
  a 10% derate (see Timing model).
* The scan shift simulation runs without delays, so it tests the stitching.
  Shift timing comes from sign-off's shift mode.
* The reset simulations show that no control output is unknown or open in a
  minimum-length reset and after it, not that the minimum is needed.
