Testbench, coverage and mutants at two lanes
============================================

``signoff run signoff/dpd_adapter.toml --only lock,design,bench,coverage,mutants``
on commit b369861 (the RTL of d66a0cb), 4 cores.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 9 s
   PASS  bench        16 of 16 items passed, 74 s
   PASS  coverage     3 of 3 items passed, 76 s
   FAIL  mutants      1 of 2 items passed, 534 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   figures: bench_lanes=2 bench_update_cycles=617 bench_quarter_cycles=2576

Coverage is 99.87% of lines (1,543 of 1,545) and 98.35% of branches (717 of
729). The two uncovered lines are in the gain unit's reciprocal normalization
for a ``den`` whose leading one lies in bit 31, which no workload reaches.

Mutants: 25 of 30 over all modules were caught, one short of the bar, and 15
of 20 in control logic (bar 14). The survivors over all modules:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why the bench missed it
   * - 4
     - ring divider, divisor bit 13 stuck at 1
     - no run trains at ``LAMBDA`` = 32768, the only allowed value with bit 13 clear
   * - 5
     - lane 1 ceiling detection stuck at 0
     - in the short runs only even rows (lane 0) pass the ceiling first
   * - 12
     - lane 0 clock gate enable stuck at 1
     - every register behind the gate has its own enable, so only power changes
   * - 17
     - threshold store, ``served`` flag stuck at 0
     - a repeated SRAM write of the same word changes no output that the bench reads
   * - 21
     - sequencer step decode, ``engine[0]`` stuck at 1
     - under analysis

The earlier run at one lane (commit 847755a) passed both bars with 26 of 30 and
16 of 20.

After the new tests
-------------------

Three model cases were added and run inside the existing bench runs
(commit 2630cb9): ``unity`` trains at ``LAMBDA`` = 32768 and catches mutant
4; ``init_boundary`` takes an INIT command during the last update of a block
and catches the control mutant 101; ``windup`` leaves the odd rows
unexcited at lambda = 0.98, so that lane 1's rows pass the ceiling first (set
138 in the model), and fails against vectors made without the ceiling rule.
``signoff run --only mutants`` then passed: 26 of 30 caught over all modules,
16 of 20 in control logic (2 set aside), in 500 s. The bench runs take 4.9 s
together.

The survivors that remain change no port, for these reasons (worked through
the RTL; no proof was run):

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason no output shows it
   * - 5
     - in lane 1 the row-0, column-0 entry is never on the diagonal, so the term is always 0
   * - 12
     - the lane gate closes only after 20 idle cycles, when every register behind it is settled; only power changes
   * - 17
     - the same word is written again one cycle later, and the second done pulse comes after the channel dropped valid
   * - 21
     - extra step 1 reads while idle touch only registers that the next update rewrites; only power changes
   * - 91, 109
     - the desired value is held between term-0 events, so the extra loads rewrite the same value
   * - 93
     - the shorter drain leaves the last ``w`` write to the first edge after the clock restarts, the edge on which the port reads entry 0
   * - 105
     - every update's own ``inv_valid`` reloads ``1 / lambda`` before step 5; the RTL assertion on its range would flag it, but mutant runs have no assertions
