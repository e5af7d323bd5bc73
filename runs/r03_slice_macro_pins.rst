Runs 03 and 04: router violations at one window macro
=====================================================

A rounding function in the floorplan script rounded down where it was asked to
round up. We fixed it, which made the slice core one site (54 nm) wider and
moved every window macro by that much. The routed slice then had 342 router
violations, all of them at x = 90.1 to 90.4 um, along the pin column of
``u_window_wide1_deep1`` (pins facing west, R0)::

    Violations left: 181 Metal Spacing on M4, 77 Short on M4, 51 Lef58EolKeepOut on M4,
    18 Lef58EolKeepOut on M5, 7 Lef58SpacingEndOfLine on M5, 2 Cut Spacing on V5, ...

The macro's pins are 24 nm squares on M4 at its edge, and the slice has M5
power straps every 0.675 um. At the new place the macro's pin column sat
0.09 um from a strap, against 0.26 um before. Moving the macro so its pins
missed the M5 signal tracks (run 03b) did not help (368 violations), which
points at the straps rather than the tracks.

We went back to the narrower core by asking for the width rounded down, which
is what had routed cleanly, and kept the corrected rounding function. Run 04
routed with no violations.

.. list-table::
   :header-rows: 1

   * - Run
     - Macro x (um)
     - Router violations
     - WNS (ps)
     - Hold (ps)
   * - 02
     - 90.234
     - 0
     - +2.3
     - +14.2
   * - 03
     - 90.288
     - 342
     - -2.3
     - +7.3
   * - 03b
     - 90.342
     - 368
     - -6.0
     - +10.7
   * - 04
     - 90.234
     - 0
     - +2.9
     - +13.7

Open: the macro placement does not yet keep its pin column clear of the strap
grid by rule, so a change of the core width can bring the fault back. The
router also warns that at four window pins no wire ends half a layer width
inside the pin, which only the GDS checks will judge.
