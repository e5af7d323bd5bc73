Run 12: the last RTL change and the freeze
==========================================

One RTL change came out of this pass. Run 09 left four top-level mutants
alive in the outstanding-frame queue: entries 2 and 3 and the retirement of a
full queue. No test could catch them, because those entries are never
written. An entry expires 126 cycles after its push, and complete input
frames push at least 64 cycles apart, so no more than two entries are ever
live.

The queue now has two entries. The full-queue term of the retirement is
gone, and an assertion (``never_full_at_push``) checks in every bench run
that no push meets a full queue.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Queue registers (entries, count)
     - 4 x 22 bits, 3 bits
     - 2 x 22 bits, 2 bits
   * - Bench runs passing
     - 12 of 12
     - 12 of 12, with the new assertion
   * - Top mutants caught (all, control)
     - 86.7%, 70% (Run 09)
     - see Run 13
   * - Top netlist equal to the RTL
     - yes
     - yes, synthesized (8 s) and routed (6 s)

The layout runs of this pass (Runs 10, 11 and 13) found nothing else that
asks for an RTL change: the misses they found were in the flow, the power
grid and the constraints. The RTL is frozen at the commit of this change,
``1b31683``. Any later RTL change needs a reason from a report, a review or
a failing test, and is recorded here.
