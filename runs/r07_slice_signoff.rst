Run 07: the slice's whole sign-off
==================================

The routed slice was run through every sign-off check twice.

The first run failed three checks out of 27::

    FAIL  electrical   port_buffers: 9 ports meet logic with no buffer or pad between:
                       cfg_apply, post_frame_start, post_valid, scan_in[1], scan_in[2] and 4 more
    FAIL  slack        hold/shift/SS: -0.044509 ns, scan_in[2] to g_amp[0].u_lane.lower_one[17]/SI;
                       5 of 13895 endpoints miss
    FAIL  crossings    static/scan_in*: matches no crossing

Placement now puts a buffer on every port, the clock tree and routing stages
restore the chain heads' hold check (which the functional constraints drop)
before their hold repair, and the static crossing entry for the scan inputs
is gone, because case analysis turns those paths off in every mode it named.
The port buffers raised the placed utilization, so repair may now fill 65% of
the core.

The second run gave SIGNOFF PASS for dmap_slice, and its figures are recorded
in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Setup slack, func, SS
     - +61.5 ps
     - +67.5 ps
   * - Hold slack, worst mode and corner
     - -44.5 ps (shift)
     - +4.4 ps
   * - Router violations, DRC markers beyond stock
     - 0, 0
     - 0, 0
   * - Static IR drop on VDD
     - 0.21%
     - 0.21% (limit 0.5%)
   * - Power on the workload
     - 49.1 mW
     - 49.2 mW
   * - Utilization (cells, taps and macros over the core)
     - 64.0%
     - 64.4%
   * - Clock latency and skew
     - 184 ps, 10 ps
     - 189 ps, 14 ps

Notes from the run: paths that touch the window macros are estimates, because
their views are typical only (10% derate applied). The slice is tested where
it stands in the top's bench. The layout estimate of the routed slice was
+6.4 ps of setup where sign-off reads +67.5 ps. Hold at 4.4 ps leaves little
for flat timing, where the closing notes saw 4 to 6 ps worse hold inside a
block.
