Run 09: coverage and mutants at both levels
===========================================

Sign-off's coverage and mutant checks ran on the RTL with the bench's twelve
runs (``signoff run ... --only bench,mutants,coverage``).

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants, all (bar 85%)
     - Mutants, control (bar 70%)
   * - dmap_slice (tested where it stands in the top)
     - 100%
     - 100%
     - 100%
     - 70%
   * - dmap
     - 99.7%
     - 99.3%
     - 80% first, 86.7% after the permutation sweep
     - 70%

The slice passes both bars. Its control survivors sit in clock gate enables
and the configuration's cost terms: the read gate of the second window deep
held open, the recompute gate enable losing its frame-start term, and the
cost-term ``costed`` flag's apply condition. A gate held open changes no
output, and the cost flag's condition only matters when an apply comes in the
cycle after the terms were loaded.

At first the top missed the 85% bar with six survivors of thirty, among them:

* ``u_queue.entry`` written with its index comparison inverted or stuck at 1.
  The queue never holds more than two entries at the ports, so most wrong
  writes land in entries that are never read before they are written again.
* ``u_config.applied_offset[2]`` stuck at 0: no run applies an offset with
  bit 2 set through the pause rule and then checks the sign frames.
* ``u_status.u_collision.count`` saturation inverted: no run reaches 65,535.
* A window read enable stuck at 1 in slice 2, which reads but uses nothing.

The permutation run now applies two permutations in pauses and commits two
more in traffic, so every stride and offset bit is applied both set and
clear, and the window run (added after this draw was first scored) reaches
the collision counter. The second score of the top is 26 of 30 (86.7%) and 70%
in control, which passes both bars.

The four survivors that remain cannot be seen at the ports. The queue's
entries 2 and 3 are never written while read, because an entry expires 126
cycles after its push and input frames complete at least 64 cycles apart, so
at most two are ever outstanding. A window read enable held at 1 only reads
during reset or scan, and nothing uses that data. The recompute gate held open
in reset clears the same pipeline. A write gate clocked on the other edge moves
a write half a cycle earlier, which only a colliding read could see, and the
specification leaves that read's value undefined. The two dead queue entries
are a design finding: the queue can be two deep.
