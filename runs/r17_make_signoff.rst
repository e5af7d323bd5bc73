Run 17: make signoff from a clean checkout, and the release runs
================================================================

``make signoff`` ran once as one command in a fresh clone of commit
``89a405f`` with an empty build folder, on eight threads, in 39 minutes. It
rebuilt both levels from the committed files, ran the sign-off command on
each and then the project's own checks. It stopped at flat timing, a listed
miss, because that Makefile still let every failing check stop the run. The
Makefile now lets a miss that ``signoff/pending`` lists print its verdict and
go on (commit ``2d058bb``), and ``make own-checks handoff-checks`` then ran the
rest in the same clone in 2 minutes.

::

    SIGNOFF PASS dmap_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF OPEN dmap (not signed off): 30 passed; open: slack; not applicable: frozen, antenna, faults
    FLAT TIMING FAIL: dmap, 3 modes, 5 problems
    SENSOR TIMING PASS: u_sensor, 0 problems
    IR SUM PASS: every net within 2.5%

Both routed DEFs equal those of Run 16 byte for byte. The top's GDS differs in
its bytes from the one of Run 16 and was not compared shape by shape. Every
figure of the README's table was read again from these runs and agrees:
slice +55.2 ps and +3.4 ps, top +2.8 ps setup and -9.7 ps hold on 81 east
inputs, top IR 1.58%, 1.84% and 1.78%, summed 1.85% and 2.09%, scan 8 of 8
and 41 of 41 chains, reset runs passing, latency 7 and 8 cycles, SLVT 8.5% and
0.2%, routing and floorplan checks passing, the landings check passing and
the hand-off read back (worst SS setup in the read-back -0.9 ps,
``post_llr[202]``), with both broken views caught.

Release runs
------------

``signoff run --release`` on the layouts of Run 16:

::

    SIGNOFF PASS dmap_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF FAIL dmap (not signed off): 30 passed; failed: slack; not applicable: frozen, antenna, faults

The top's release run fails because release allows no open row, and its
``slack`` row is open. Release 1.0 goes on with that row open, as the README
says.
