Registers that differed from the RTL
====================================

The sign-off RTL check compares every register's next state in the final
netlist with the RTL, from any matching state. Since the first full run it
had failed on 2,037 register bits, and the configuration listed them under
``[[retimed]]``: the row and ``p`` stores of both lanes, 17 bits of the
hub's ``e_im`` and the two entries of ``queue_band`` and ``queue_held`` in
the coefficient port. Nothing in the flow retimes. We traced each one, and
the RTL change after the freeze (commit 10075bc) has its reason in this
finding of the RTL check.

Cause
-----

With the entry removed, the check on the recorded layout reported:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 438 s
           fail registers: 2036 of 19771 registers' next states differ from
           the RTL: g_lane[0].u_lane.p_store_im[0][0], ... and 2031 more

Its ``points.txt`` names exactly the listed registers (the 2,037th,
``g_lane[1].u_lane.p_store_im[0][0]``, was undecided). Every difference lies
outside the reachable states, and in each the netlist does what simulation
does. It is the check's own reading of the RTL that parts from both. A small
module with the three constructs, simulated as RTL, as the synthesized
netlist and as the check reads it, showed this directly:

.. list-table::
   :header-rows: 1

   * - Registers
     - Construct
     - Simulation and netlist
     - Check's reading of the RTL
   * - ``row_store_re/_im``, ``p_store_re/_im`` of both lanes
     - written at ``stage[7].row`` and ``stage[8].row``, 5 bits into 12
       entries, with no range guard
     - a write past entry 11 is dropped
     - the index is cut to 4 bits, so row 17 writes entry 1
   * - ``u_coef.queue_band``, ``u_coef.queue_held``
     - written at ``queue_count - pop``, 2 bits into 2 entries
     - a write at 2 or 3 is dropped
     - the index is cut to 1 bit, so 2 writes entry 0 and 3 entry 1
   * - 17 bits of ``u_hub.e_im``
     - ``error_of(d, -yhat_im)`` with a 33-bit formal
     - ``-yhat_im`` wraps at 33 bits, so yhat = -2**32 gives +131071
     - ``-yhat_im`` is taken at 34 bits and gives -131071

The two saturated values differ in bits 17 to 1 of ``e_im``, which gives the
17 bits. Synthesis flagged the first two constructs (SV-254, "the index has
more bits than row_store_re needs; a write past the end is dropped, where
some simulators write another word"), along with reads that could pass the
end of ``phi_cur``, the stores, the banks and the lane buses (SV-276). The
reads gave x in the reference of the equivalence check, which is why its job
had taken x as don't-care.

Fix
---

* The lane's ``row_of`` and ``bank_of`` return exactly the bits of the store
  or bank, guarded by the row and bank counts. Every store write and the
  ``p`` broadcast read now go through ``row_of``.
* The coefficient queue is written at a one-bit ``queue_slot``.
* The hub's step 1 and alpha reads of ``phi_cur`` go through ``term_of``,
  ``lane_of`` returns a one-bit lane at LANES = 2, and ``yhat`` is widened
  to 34 bits before ``yhat_im`` is negated.

A valid operation always has a row below the row count, the queue never
takes a set while full (``a_queue_room``), and ``yhat`` lies within
plus or minus 2**31, so the function is unchanged in every reachable state.
The model's vectors and the testbench are unchanged. Synthesis now warns of
no index in these three files. The two reads of ``lane_pi`` in the gain unit
(``dpd_gain.sv`` lines 100 and 102) are still flagged. They are guarded by
an int-valued ``lane_of`` and caused no difference.

Two more indexes could still leave their range in unreachable states, and
were brought in range as well (commit 9daa0f1): the gain unit's ``lane_of``
now returns exactly the lane bits, and the coefficient buffer's write slot,
which the count and ``take`` could put at entry 3 of 3, is held at entry 2
there (``a_buffer_room`` keeps it out of reach). The engine unit bench's
lane sweep then failed at one lane: the new guards compared a bank against
``3'(BANKS)``, which is 0 for eight banks, so every bank read went to bank 0.
The guards then compared as integers (commit 07ee758), which mended the
sweep but hid the bound from synthesis, which again warned that five reads
of the stores and banks could pass their end. They now compare at a width
one bit wider than the index (commit 781622b). Synthesis warns of no index
in any file, and the sweep passes from one to six lanes.

The ``[[retimed]]`` entry was then removed from the configuration (commit
9f7b3e5), and ``golden_x: dont_care`` from the equivalence job (commit
996d0a0).

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Before (05d8ea2)
     - After (996d0a0)
   * - ``signoff run ... --only rtl``
     - PASS 7 of 7 with ``[[retimed]]``, 941 s, 16,438 of 17,734 registers
       proved, 1,296 points on random cycles. FAIL without it, 2,036 of
       19,771 registers differ, 438 s
     - PASS 7 of 7 without ``[[retimed]]``, 1,030 s, 18,728 of 19,771
       registers proved, none of them different, 1,043 points on random
       cycles with 0 differences
   * - ``make equivalence-synth`` without ``golden_x: dont_care``
     - INCONCLUSIVE (exit 2) after 265 s, "no relation between the
       registers was found"
     - EQUIVALENT (exit 0) in 40 s
   * - ``make bench THREADS=4``
     - 12 of 12 pass (recorded sign-off)
     - 12 of 12 pass
   * - ``--only lock,design,bench,coverage``
     - coverage 99.87% lines, 98.35% branches (recorded sign-off)
     - all 4 pass, 99.87% lines (1,543 of 1,545), 98.35% branches
       (717 of 729)
   * - Synthesis
     - 81,290 cells, area 20,336.4 um2, 21 index warnings, estimate misses
       the clock by 7 ps
     - 80,436 cells, area 20,275.4 um2, 2 index warnings, estimate misses
       the clock by 9 ps

The after run reported:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1030 s
           note: not a full proof: 1043 of 61977 compare points rest on
           20000 random cycles (g_lane[0].u_lane.prod_k1[10], ...)

The points left to random cycles are now multiplier products and squares
alone. Before, they also held 256 bits that the check could not pair
(``mac_a_re``, ``mac_a_im``, ``mac_a_sum`` and ``p_col`` of both lanes,
``u_hub.bc_im`` and ``u_coef.active_band`` and ``active_held``). These are
fed by the listed registers and are now proved.

The RTL checks and the function groups ran with ``-j 2``, and the
equivalence check with ``EQUIV_THREADS=2``, because two runs went side by
side. The "before" RTL checks ran on a copy of the recorded final layout,
in a separate work tree at 05d8ea2. The
"after" RTL check ran on the synthesized netlist of the changed RTL, written
to DEF without placement, because no layout of that RTL has been built. The
recorded layout is older than the changed RTL and must be rebuilt from the
new netlist before the next full sign-off, which will compare the routed
netlist with the RTL. The mutant run, gate-level simulation and every
layout check were not run on the changed RTL.
