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
16 of 20. Better tests for these survivors are the next work; the miss stands
in ``signoff/pending`` until then.
