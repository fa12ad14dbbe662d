Testbench of release 1.1: skipped-update counts
===============================================

Release 1.1 adds the read-only register ``SKIPPED`` (0x09). We test it from
the interface notes and the specification's section on skipped-update
counts, in the top bench and in a unit bench of the sequencer. The top bench
changes are the patch ``eco/eco1/bench.patch``, which ``make eco1-src``
applies after the RTL patch. ``eco1-bench``, ``eco1-unit`` and
``eco1-bench-faults`` were run again on commit dfa5a91 with the results
below; the sign-off runs are on f083d7e, whose bench and RTL are the same.

New checks in the top bench
---------------------------

The sign-off allows twelve bench runs and the bench already has twelve, so
every new check sits in an existing run. The counts are made nonzero by the
``silent`` case: at ``FLOOR`` = 65535 both bands of its block 0 are silent
and both bands of block 1 are active, so the core walks block 0 without an
update (254 skips in each band, in about 25,000 cycles) and then trains on
block 1. The expected counts come from the capture vectors that the bench
drives: it sums ``E`` of each band and block, compares ``E >> 16`` with the
floor, and turns the sets it has seen into swapped samples.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks added
   * - ``silent``
     - while block 0 trains, the silent band's count lies between the sets
       seen and three more, and the active band's count is 0; after the run
       ``SKIPPED`` is exactly ``0x00FE0000``; a write to 0x09 is refused and
       leaves the value; ``INIT`` while stopped leaves it; a read inside a
       core reset, the first frame after it and a read once status is fresh
       give 0; ``RUN`` = 0 in the middle of a silent block freezes both
       counts (read twice, 1,920 cycles apart), ``INIT`` then leaves them,
       and after ``RUN`` = 1 the block ends at exactly 254 in each band
   * - ``reset_core``
     - a core reset of 64 cycles in the middle of a silent block (count
       about 130); the first frame after it and a read once status is fresh
       give 0; the block walked again ends at exactly 254, not 254 plus the
       old count
   * - ``reset_ring``
     - a ring reset of 8 cycles in the middle of a silent block; the first
       frame after it gives 0 or at least the count before; once status is
       fresh the count is at least the one before and holds while the
       defaults' ``RUN`` = 0 stops the walk; after the registers are written
       again the block ends at exactly 254
   * - ``reset_both``
     - both resets at their minimum lengths in the middle of a silent block;
       the first frame after the ring reset ends and a read once status is
       fresh give 0; the block walked again ends at exactly 254
   * - ``ring``
     - both resets at their minimum lengths from the power-up state, with a
       read of 0x09 as the first frame after the ring reset (0); 0 after
       power-on, after refused writes of 0x09 and during a core reset; 0x0A
       takes the place of 0x09 in the list of refused reads
   * - ``silent`` and the three reset runs
     - while both bands are silent, each read shows equal counts that never
       fall, stay within 254 and come with no coefficient set

Every bit-exact coefficient check stays as it was. The new phases run after
each run's last compared set, and the added reads in ``silent`` do not move
any set. The wrap from 0xFFFF to 0 is not run in the top bench.

Simulated time of the changed runs in the simulator (the 1.0 bench on 1.0
RTL against the patched bench on the patched RTL):

.. list-table::
   :header-rows: 1

   * - Run
     - 1.0 (us)
     - 1.1 (us)
   * - ``ring``
     - 30.8
     - 32.0
   * - ``reset_core``
     - 29.3
     - 68.7
   * - ``reset_ring``
     - 26.8
     - 64.3
   * - ``reset_both``
     - 23.5
     - 68.4
   * - ``silent``
     - 169.5
     - 205.3

Results
-------

``make eco1-bench`` (the simulator, seed 1): all twelve runs pass, about
30 s of wall time. The unmodified 1.0 bench on the patched RTL fails only in
``ring``, where it expects a read of 0x09 to be refused, as the interface
notes say release 1.0 does.

``make eco1-unit``: the unit bench ``eco/eco1/unit/skip_count_tb.sv`` drives
``dpd_sequencer`` with six lanes and basis answers after one to four cycles.
It keeps a reference of both counts from the requests and ``phi_swap`` and
compares ``stat_skipped`` with it in every cycle out of reset. Both bands
silent for 65,836 skips wraps each count once (0xFFFF to 0); one block with
only band 0 silent and one with only band 1 silent leave the active band's
count unchanged while it sends its 254 sets; ``RUN`` = 0 and ``INIT`` leave
the counts; a core reset clears them. Seeds 1 and 2 pass in the simulator
and in Verilator (632,000 cycles, 2 s and 0.4 s a run).

.. code-block:: text

   eco1-unit: simulator, seed 1 passed: SKIP UNIT PASS after 632068 cycles, 67458 swaps
   eco1-unit: Verilator, seed 1 passed: SKIP UNIT PASS after 632066 cycles, 67458 swaps

The first version of the unit bench drove its inputs at the rising edge.
Verilator then let the count's gated clock see the reset already released,
so the count read 1 after the reset. The bench now changes every input at a
falling edge.

Random starts: the Verilator build of the sign-off run below, run with a
random start state (seeds 1 to 3) on ``ring``, ``reset_core``,
``reset_ring``, ``reset_both`` and ``silent``, passed all 15 runs. In the
simulator's two-state random start, ``ring`` and ``reset_both`` reach
BENCH PASS for seeds 1 to 3, but four RTL assertions of 1.0's modules
(``a_release_when_full``, ``a_swap_alone``, ``a_multiplier_free``,
``a_inv_range``) fire at the first clock edge, before the reset has reached
the synchronizers, for seeds 1 and 3. The 1.0 bench on 1.0 RTL does the same
(``ring``, seed 1), so this is not part of the ECO; it is left open.

Planted faults
--------------

``make eco1-bench-faults`` applies each patch of ``eco/eco1/faults`` to a
copy of the patched RTL, runs ``ring``, ``silent``, ``reset_core``,
``reset_ring`` and ``reset_both`` and the unit bench (simulator, seed 1), and
requires the runs named in the patch to fail with a failure line of their
own bench. All eight were caught (55 s):

.. list-table::
   :header-rows: 1

   * - Fault
     - Must fail
     - Failed
     - First failure line
   * - ``wrap_saturates``: counts stop at 0xFFFF
     - unit
     - unit
     - ``stat_skipped ffffffff, expected band 0 0000, band 1 0000``
   * - ``write_accepted``: a write to 0x09 is done
     - ring, silent
     - ring, silent
     - ``write of 09 answered HOP 0 KIND 2 ADDR 09 DATA 00000000, expected KIND 3``
   * - ``bands_swapped``: each band counts the other's skips
     - silent, unit
     - silent, unit
     - ``SKIPPED reads 00000004 while block 0 is trained, with 3 to 3 sets seen``
   * - ``counts_requests``: counts at every basis request, samples 0 and 1
       included
     - silent, reset_core, reset_ring, reset_both, unit
     - the same
     - ``SKIPPED reads 01000100 after a core reset in a silent block, expected 00fe00fe``
   * - ``unfresh_read``: 0x09 shows the held status word before fresh status
     - silent
     - silent
     - ``SKIPPED reads 00fe0000 during a core reset, expected 00000000``
   * - ``gate_closed_in_reset``: the counts' gates open on a skip alone
     - silent, reset_core
     - silent, reset_core, reset_both, unit
     - ``SKIPPED read right after a core reset in a silent block answered ... DATA 00830083, 00810081 before``
   * - ``ring_reset_clears``: the ring reset clears the counts too
     - reset_ring
     - reset_ring, unit
     - ``SKIPPED reads 00040004 once status is fresh after a ring reset, 00810081 before``
   * - ``cleared_by_ring_reset_only``: the ring reset clears them, the core
       reset does not
     - silent, reset_core, reset_ring
     - silent, reset_core, reset_ring, unit
     - ``SKIPPED read right after a core reset answered HOP 0 KIND 2 ADDR 09 DATA 00fe0000``

The two ring reset faults add a port to the sequencer, which the unit bench
leaves unconnected, so its failure there says nothing about the counts.

Sign-off's function checks
--------------------------

``eco/eco1/design.json`` names the patched RTL and bench under
``build/eco1/src``, with the same twelve runs. A scratch configuration in the
build folder (the limits of ``signoff/dpd_adapter.limits.toml``, this design
description, and the macros, modes, inserted ports, power run and crossings
of ``signoff/dpd_adapter.toml``) was run on commit f083d7e:

.. code-block:: text

   signoff run build/scratch_eco1.toml --only design,bench,coverage,mutants --out build/signoff/eco1_function -j 4
   PASS  design       14 of 14 items passed, 4 s
   PASS  coverage     3 of 3 items passed, 125 s
   PASS  bench        16 of 16 items passed, 125 s
   PASS  mutants      2 of 2 items passed, 620 s
   SIGNOFF PARTIAL eco1_function (not signed off): 4 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (record "Testbench, coverage and mutants at two lanes")
     - 1.1 (this run)
   * - Lines covered
     - 99.87 % (1,543 of 1,545)
     - 99.87 % (1,554 of 1,556)
   * - Branches covered
     - 98.35 % (717 of 729)
     - 98.38 % (728 of 740)
   * - Mutants, all modules
     - 26 of 30
     - 26 of 30 (bar 85 %)
   * - Mutants, control logic
     - 16 of 20
     - 16 of 20, 2 set aside (bar 70 %)
   * - Bench runs in Verilator
     - 4.9 s
     - 5.2 s together

Every new line and branch of the patch is covered. The two uncovered lines
are the gain unit's reciprocal normalization, as in 1.0. The default draw
put no mutant into the new logic, and the eight survivors (6, 12, 17, 21,
91, 93, 105 and 109) are those of the record "Surviving mutants after the
two-lane tests".

To see whether drawn mutants land in the new logic, the mutant check was
run twice more with other draws (``--only mutants --seed 2`` and ``--seed 3``,
each with its own output folder, 575 s and 546 s):

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Control logic
     - Mutants in the new logic
   * - default
     - 26 of 30, pass
     - 16 of 20, pass
     - none
   * - seed 2
     - 23 of 30, fail (bar 85 %)
     - 16 of 20, pass
     - one, the clock pin of ``u_skip0_gate`` inverted, caught by ``reset_ring``
   * - seed 3
     - 27 of 30, pass
     - 16 of 20, pass
     - none

The seed 2 draw misses the bar over all modules. Its seven survivors lie in
1.0's logic (basis, rotation CORDIC, control and threshold channels, ring
divider, threshold store and RAM, capture energy), none in the ECO. The
sign-off uses the default draw, so we did not answer them here.

Not run or left open
--------------------

* No new bench runs: the sign-off takes twelve at most.
* The wrap is only in the unit bench; the top bench stays short.
* After a ring reset alone the first frame always came back with the count,
  because fresh status had already arrived, so the 0-before-fresh case is
  seen only after core resets.
* The fault runs used the simulator alone, not Verilator.
* The bench runs of this record were RTL runs only. Gate-level runs of the
  patched bench came later, in the ECO's sign-off on the ECO's netlists
  (``gatesim`` 24 of 24 in the recorded and the release run, ECO 1 run
  record, sections "Sign-off" and "Release run").
