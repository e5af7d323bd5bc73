Run 24: the slice's first metal revision
========================================

The first metal revision lifts the slice's thinnest hold paths at FF with
spare buffers of Run 23's base (``make revision``, folder
``build/dmap_slice_rev1``). The change script (``flow/dmap_slice_rev1``)
lists every hold endpoint under 7.5 ps at FF in any mode, on the base's
routed database with sign-off's extraction, and puts the nearest unused
``hold`` spare (``buf2`` where none is left) in front of each. An endpoint on
a window memory pin takes its buffer ahead of the single-load repeater that
drives the pin, so that the net on the macro's M4 pin keeps its wiring. The
changed nets are then routed in a scratch session from the patched DEF, in
which every other net, the 262 clock nets first, is held as special wiring,
and their wiring is spliced back. No cell, tap or filler moves, and no cell is
resized or swapped.

Figures
-------

.. list-table:: The revision against the base, ps (hold at FF, setup at SS)
   :header-rows: 1

   * - Figure
     - Base (Run 23)
     - Revision
   * - Slice hold, every mode (sign-off)
     - +4.6
     - +7.5 (goal +6)
   * - Slice setup, func and capture (sign-off)
     - +63.7
     - +53.7 (bound +40)
   * - Endpoints under 7.5 ps of hold (project's extraction)
     - 32 (worst ``g_sign[3].u_lane.metric_three[14]`` SI, +4.6)
     - 0
   * - Setup through the 32 drivers that the spares now load
     - +88.1
     - +53.7
   * - Spares used
     - none
     - 32 (23 ``hold``, 9 ``buf2``), 1.3 to 18.1 um from their pins
   * - Nets rerouted (sign-off ``frozen``)
     - n/a
     - 85, of 51,347; 0 cells added, removed, resized or moved
   * - Layers changed
     - n/a
     - M1, V1, M2, V2, M3 (new wiring on M2 and M3 only), V3 and M4 (14 vias
       and 0.41 um2 cut from branches that led to the old endpoints)
   * - Slice insertion delay, SS, TT, FF (sign-off)
     - 196.096, 142.988, 113.434
     - 196.107, 142.995, 113.440

The thinnest endpoints were scan hops (30 of 32), the window memories' read
address (``raddr_in[2]`` of ``u_window_wide0_deep0``, +6.1 ps in the project's
reading, +19.9 ps after) and one posterior input register. Sign-off's
``frozen`` check passed against the base with ``base_layers``,
``clock_tree``, pins, outline and layers V4 to V9 and Pad unchanged (16 of 16
items), and the revised slice signed off (SIGNOFF PASS, 30 checks, with the
hold goal of +6 ps). The revised slice's masks are therefore M1 to M4 and V1
to V3; the aim of leaving M4 alone was missed by the cuts on seven branches
that climbed to M4 before reaching the old endpoints.

The top on the revised slice keeps every cell and wire of its own base
(``build/dmap_rev1``: the base's DEF and netlist, the revised slice's views and
GDS), and its sign-off names the revised slice's run.

Weak points
-----------

* Six changed nets keep a small ring where the spliced wiring meets wiring
  that the net kept; the revision's own comparison lists them and passes
  them, and sign-off's ``routing`` and ``lvs`` pass.
* The revision's own checks read the project's extraction; sign-off read the
  same hold (+7.5 ps).
* The hold of the top's own posterior inputs is not changed by a slice
  revision, so flat hold over the whole chip stays at the base's +3.6 ps
  (the top's row in Run 23) and misses the revision's +5 ps aim; inside the
  slices flat hold follows the revised slice.
* The new wires keep the default spacing to clock wires, not the clock nets'
  double spacing; how close they come was not checked.
* Chaining a second spare where one is not enough is in the script but never
  ran, since every endpoint met its aim with one.
* The revision's timing sessions turn off the router's sign-off aim stored in
  the database, which read hold 20 ps away from sign-off; without it they
  matched sign-off within 0.1 ps on the base.
