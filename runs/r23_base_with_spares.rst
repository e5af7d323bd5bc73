Run 23: the base with spare cells
=================================

Release 1.3 puts spare groups into the base layers of both levels (design
plan, section Spare cells). This run built the base five times at the top and
once at the slice, on eight threads, and signed both off. The slice came out
clean at the first build. At the top the spares first broke routing, and once
that was mended the top's margins of release 1.2 were missed by a few ps in
each of four builds; the misses stand in ``signoff/pending``.

Slice
-----

The slice takes 24 groups on a 6 x 4 grid, all inside its rows, and four
extra groups beside the window memories' address pins. No cell is more than
18.2 um from an idle spare of any kind (``make check-spares``). Routing
converged as before, and the route's violation report, now taken again after
the repair that reroutes (``detailed_route -check_only``), is empty. The
first build's report had kept three violations at a window macro pin from
before that repair, which the final wires no longer had. The spare
flip-flops first failed the floorplan check (24 scan flops off the chains)
and the route check (24 unclocked register pins); both checks and the scan
shift now exempt exactly the unused, fully tied ``spare_`` flip-flops, and
each fails on an untied or a used one left off its chain
(``make check-floorplan-broken check-route-broken scan-shift-broken``).

The first slice GDS differed from a second merge of the same DEF, because the
merge wrote dates into it. It now writes none, so a rebuilt level streams to
the same bytes and keeps its sign-off.

Top
---

.. list-table:: The top's builds, sign-off's figures (``--only slack`` or whole runs)
   :header-rows: 1

   * - Build
     - Change
     - Result
   * - a
     - spares after global placement, legalized with the rest
     - detailed route did not converge (61 to 200 violations for 20 minutes),
       all at the spine's two east corners; stopped
   * - b
     - an incremental global placement round the groups, no group within
       14 um of those corners, groups held while the others spread and
       joined to the east strip's region
     - routed in under a minute; setup +12.6 ps, hold +1.5 ps (``scan_in[32]``)
       and +2.0 ps (posterior inputs), port skew 10.7 ps; two ring inputs
       left meeting logic after setup repair (``electrical``)
   * - c
     - port buffers restored after setup repair, tap offsets rewritten from
       build b's clock tables, ECO hold margin 8 ps, posterior balance aimed
       at 6 ps of setup and 11 ps of hold on the router's reading
     - setup +8.9 ps, hold +3.5 ps
   * - d
     - balance stops once an input's hold reaches its aim, ECO hold margin
       5 ps, setup aim 5 ps
     - setup +8.3 ps, hold +3.2 ps, port skew 12.2 ps, SLVT 14.2%
   * - e (taken)
     - ECO hold margin 8 ps; inputs with hold to spare go to LVT while their
       setup keeps 8 ps
     - setup +9.2 ps (``post_llr[613]``), hold +3.6 ps (``post_llr[671]``),
       SLVT 10.3%

Build a's cause was read in the placement: the legalizer pushed the cells
that the groups displaced into the free space at the spine's east corners,
where the east buses turn into the strip. The placement's congestion markers
there were 99 (74 in release 1.2), and 43 after the incremental placement.
In build b's first form the spreading had carried the groups off their grid
and the legalizer had kept the strip's groups out of its region, so 5,556
cells were more than 25 um from a spare; holding the groups and joining them
to the region brought every cell within 21.9 um.

The posterior inputs are what limits the top. The ECO balances their cells
between SLVT and LVT on the router's extraction, which reads their setup 3.5
to 8 ps under sign-off's and their hold about 4 ps over it, by an offset that
differs from input to input (its reference register and the capture clock lie
on different branches in the two readings). No single aim put every input
where sign-off wants it. ``post_llr[671]`` has +13.5 ps of setup and +3.6 ps of
hold at sign-off, while its router reading stopped at the setup aim, and
``post_llr[613]`` has +9.2 ps of setup with hold to spare. Balancing on
sign-off's extraction would take an ECO stage that reads OpenROAD's SPEF of the
routed database, which this release does not have.

The port skew of 12.2 ps comes from the reorder columns 0 and 2, whose
registers that feed the east outputs were pulled by the timing-driven
placement up to 140 um from their gate (clock table: column 0 -3.7 to
+26.1 ps, column 2 -0.6 to +24.7 ps at SS about the mean).

Base against release 1.2
------------------------

.. list-table:: Sign-off's figures unless the row says otherwise
   :header-rows: 1

   * - Figure
     - Release 1.2 (Run 22)
     - Base (Run 23, build e)
   * - Slice setup at SS, hold at FF
     - +55.2 ps, +3.4 ps
     - +63.7 ps, +4.6 ps
   * - Top setup at SS, hold at FF
     - +10.2 ps, +5.0 ps
     - +9.2 ps, +3.6 ps (goals +10 and +4, pending)
   * - Top port skew
     - 9.05 ps
     - 12.2 ps (goal 10, pending)
   * - Flat setup and hold, sign-off's extraction
     - +10.2 ps, +3.4 ps (read again with the reference rule, below)
     - +9.2 ps, +3.6 ps (the top's own; inside the slices +75.6 ps and +4.6 ps)
   * - SLVT share
     - slice 8.5%, top 6.1%
     - slice 8.2%, top 10.3% (limit 10%, pending)
   * - Leakage (sign-off's power run)
     - slice 1.129 mW, top 1.085 mW
     - slice 1.135 mW, top 1.157 mW
   * - Total power of the top
     - 278.28 mW
     - 279.99 mW (goal 280.9 mW)
   * - Slice utilization (sign-off)
     - 63.6%
     - 64.6%
   * - Spare groups and cells
     - none
     - slice 28 groups, 336 spares and 28 tie cells, 37.7 um2; top 69 groups,
       756 spares and 69 tie cells, 89.6 um2
   * - Spare leakage at TT (Liberty)
     - none
     - slice 0.40 uW, top 1.26 uW
   * - Utilization of the rows, without and with spares
     - n/a
     - slice 62.58% and 62.93%; top 19.17% and 19.54%
   * - Clock table, east port registers about the mean
     - -9.9 to +9.1 ps
     - -7.9 to +20.2 ps at SS, -3.4 to +16.5 ps at FF (pending)
   * - Slices' registers about the mean
     - -2.2 to +4.5 ps
     - -2.3 to +8.3 ps

Flat timing now runs in OpenSTA and takes its reference register by the rule
that sign-off's top run applies (flow notes, section Flat timing). On release
1.2's database it reads +10.209 ps of setup with the rule's register, +10.543
and +10.252 ps with the next two, where the router's timer had moved by 16 ps.

Not run or not met
------------------

The five top builds ran their layout and ``--only slack,electrical``; builds b
and d also ran whole sign-offs. Build e's port skew, power and leakage come
from the release run's sign-off of the top, which built the same routed DEF
(md5 ``18ab5ff8``; slice ``f9b13922``). Nothing was
tried on the port skew beyond rewriting the tap offsets.
