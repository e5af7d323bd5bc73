Run 25: trial functional patch on the top's spare cells
=========================================================

A functional change after tape-out has to be built from the spare groups of
the base layers, which hold a few cell functions only, while synthesis maps a
changed cone onto most of the kit. This trial made one such change at the top
and proved it with the sign-off equivalence checks, to find out whether the
spare mix carries a realistic patch. It ran in a scratch build
(``build/trial``); the RTL in ``rtl/`` stays frozen and unchanged.

The change sets the ID register to ``8'hD8`` in place of ``8'hD7``
(``tests/cases/trial_patch_id.patch``, applied to a copy of ``rtl/``). Bits 3
to 0 flip (``0111`` to ``1000``), so three bits lose the ID term of the read
multiplexer and one gains it. The base is the routed top of the spare-group
build (``7_finish.def``, sha256 ``536b0c67``), with 69 spare groups: 60 on
the grid with the full mix and 9 beside the posterior registers with LVT and
SLVT buffers only.

Procedure
---------

``make trial-patch`` runs every step from a built base
(``flow/trial.mk``, ``flow/functional_patch.py``):

#. The changed RTL is synthesized flat with the top's own synthesis script and
   settings.
#. ``compare`` matches every register, macro input and output port of the new
   netlist with the base layout. Nets are compared by structure (sizes,
   buffers, inverter pairs and swapped like pins fall away), then by random
   simulation, and where those disagree an SMT solver (Yices) decides. Scan
   outputs are left out and ``scan_en`` and ``test_mode`` are held at 0, as in
   the sign-off proofs.
#. Each changed register input is written as its base net XOR the difference
   of its old and new cones, and that module is synthesized for area from the
   whole kit. The difference collapses to the logic that really changed.
#. ``cone`` keeps only the gates of that netlist whose function no base net
   has (again by structure, simulation and the solver).
#. The cone is synthesized with every cell barred but the combinational
   spare masters of ``spare_masters``. Gates of the result that the base
   already has are dropped once more.
#. ``apply`` aims each gate at the mean place of the base cells it connects
   to (drivers of its inputs, the register it feeds), takes the nearest unused
   spare of its master, moves its pins off the group's tie net and the changed
   registers' D pins onto the patch nets, and writes ``patched.def``. Every
   net whose pins changed is left unrouted.
#. Sign-off runs ``equiv`` and ``rtl`` on the patched layout against the new
   netlist and the changed RTL, then ``equiv`` on the unpatched base against
   the new netlist, which must fail at exactly the changed registers, and
   ``frozen`` against the base. The configurations are written into
   ``build/trial/signoff`` from ``signoff/dmap.toml`` with the design's RTL
   list pointing at the changed copy.

Cones
-----

Four registers change, the D inputs of ``u_control.u_node.ring_out_data[0]``
to ``[3]`` (17,983 endpoints compared, 591 of them by the solver). The new
netlist rebuilt the read multiplexer of these bits differently, so taking its
cones over would have cost 62 gates whose function the base lacks (on 142
base nets), against 198 gates in the four base cones. The difference of the
cones is much smaller: one select term, true when the node forwards a read of
address ``0x00`` (14 register literals), XORed into each of the four bits.

=========================================== ===== ===================================
Stage                                       Gates Cells
=========================================== ===== ===================================
difference, whole kit                       9     3 NAND4, 2 NOR3, 4 XOR2
cone, gates the base lacks                  7     2 NAND4, 1 NOR3, 4 XOR2 (in function)
cone on the spares' functions               13    1 INV, 5 NAND2, 3 NOR2, 4 XOR2
after dropping gates the base has           8     2 NAND2, 2 NOR2, 4 XOR2
=========================================== ===== ===================================

Spares taken
------------

The patch took 8 spares in 6 groups. Distances run from the spare's origin to
the origin of the base cell named (um). The select net runs from
``spare_g011_nor2`` to all four XORs.

==================== ======= ===== ============== ======================================== ===================
Spare                Master  Group Place (um)     Base driver or register                  Farthest patch link
==================== ======= ===== ============== ======================================== ===================
``spare_g010_nand2`` NAND2x1 g010  (123.9, 114.2) ``access_addr[1]`` 12.9, driver 16.6     1.2 (g010 NOR2)
``spare_g010_nor2``  NOR2x1  g010  (123.5, 115.3) driver 15.1                              19.6 (g053 NAND2)
``spare_g053_nand2`` NAND2x1 g053  (126.3, 134.7) ``access_addr[0]`` 21.3                  42.2 (g011 NOR2)
``spare_g011_nor2``  NOR2x1  g011  (160.4, 109.9) driver 22.5                              60.7 (g004 XOR2)
``spare_g006_xor2``  XOR2x1  g006  (142.6, 71.6)  ``ring_out_data[1]`` 9.9, D driver 9.6   42.3 (select)
``spare_g004_xor2``  XOR2x1  g004  (142.7, 51.8)  ``ring_out_data[3]`` 24.9, D driver 28.0 60.7 (select)
``spare_g050_xor2``  XOR2x1  g050  (161.7, 107.7) ``ring_out_data[0]`` 33.1, D driver 32.7 2.6 (select)
``spare_g011_xor2``  XOR2x1  g011  (160.9, 108.5) ``ring_out_data[2]`` 37.5, D driver 36.0 1.5 (select)
==================== ======= ===== ============== ======================================== ===================

The four output registers sit together at about (137, 80). Only one group
(g006) lies within 25 um of them, and the next XORs are 25 to 39 um away, so
three of the four bits reach 25 to 37 um for their XOR. These registers run
on ``ring_clk`` (8 ns), where such wires cost nothing that matters; in the
``clk`` domain the same patch would need buffers and a timing check.

Proof
-----

============================================ ========= ====================================================
Run (``--only``, own ``--out``)              Verdict   Items
============================================ ========= ====================================================
patched layout, ``equiv,rtl`` (trial.equiv)  pass      6827 of 6827 registers and 1165 of 1165 outputs proved
                                                       against the new netlist and against the changed RTL
base layout, ``equiv`` (base.equiv)          fail      4 of 6827 registers differ: ``ring_out_data[0]`` to ``[3]``
patched layout, ``frozen`` (trial.frozen)    pass      ``base_layers``: 0 changes, ``placement``: 0 changes
============================================ ========= ====================================================

The base's failure names exactly the four changed registers (its
``points.txt`` holds nothing else), so the proof of the patched layout is not
vacuous. Both checks compared with ``scan_en`` and ``test_mode`` at 0; the
scan outputs were not compared. The whole target took 4 min 12 s (equiv 32 s,
rtl 35 s, base equiv 42 s, frozen 131 s).

What it says about the spare mix
--------------------------------

A group holds one NAND2, one NOR2, one AOI21, one OAI21 and one XOR2, so this
8-cell patch needed 6 groups, and no single group would have done. XOR2 is the
kind that runs out first: a change of a constant or a field across a bus needs
one XOR per bit, all fed by one select. The AOI21 and OAI21 were not used,
and the inverters and buffers only because synthesis did not need them here.
Wider gates shorten the select tree: with NAND3 and NOR3 in the mix the cone
maps onto 10 cells (2 NAND2, 2 NAND3, 2 NOR2, 4 XOR2) and with AND2 to AND4 onto
7 (1 AND3, 2 AND4, 4 XOR2), both before dropping gates that the base has. Two
XOR2 per group and one NAND3 or AND4 would have kept this patch in about three
groups. The grid also leaves the ring node's output registers with a single
group within 25 um.

What was not done
-----------------

* The changed nets were not routed, so there was no router, DRC, LVS,
  antenna or timing check of the patch, and ``frozen`` kept only
  ``base_layers`` and ``placement`` (no ``layers`` or ``clock_tree``).
* The testbench was not run on the changed RTL, whose ID value no longer
  matches what the bench and the model expect.
* The spare assignment is greedy, nearest first; it does not trade the select
  net's length against the XORs' reach.
* The patch finder rests on structure, random simulation and the solver's
  answers for candidate matches; only sign-off's checks prove the result.
* The base was the layout built for the spare groups at that time, identified
  by its checksum above, not rebuilt from a commit for this trial.
