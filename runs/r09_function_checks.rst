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
     - 80% (miss)
     - 70%

The slice passes both bars. Its control survivors sit in clock gate enables
and the configuration's cost terms: the read gate of the second window deep
held open, the recompute gate enable losing its frame-start term, and the
cost-term ``costed`` flag's apply condition. A gate held open changes no
output, and the cost flag's condition only matters when an apply comes in the
cycle after the terms were loaded.

The top misses the 85% bar with six survivors of thirty, among them:

* ``u_queue.entry`` written with its index comparison inverted or stuck at 1.
  The queue never holds more than two entries at the ports, so most wrong
  writes land in entries that are never read before they are written again.
* ``u_config.applied_offset[2]`` stuck at 0: no run applies an offset with
  bit 2 set through the pause rule and then checks the sign frames.
* ``u_status.u_collision.count`` saturation inverted: no run reaches 65,535.
* A window read enable stuck at 1 in slice 2, which reads but uses nothing.

These need sharper bench runs (an offset sweep in ``test=perm``, and the
queue's entries reached through late posterior frames), which are not written
yet. The miss stands in ``signoff/pending`` with its figure.
