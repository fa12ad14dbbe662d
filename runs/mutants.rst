Surviving mutants after the two-lane tests
==========================================

The sign-off's mutant draw on today's RTL leaves eight survivors, four over
all modules and four in control logic, and passes both bars:

.. code-block:: text

   signoff run signoff/dpd_adapter.toml --only mutants -j 4 --out build/signoff/mutants_new
   PASS  mutants      2 of 2 items passed, 586 s
   all: 26 of 30 caught (0 others proved equivalent)
   control: 16 of 20 caught (0 others proved equivalent, 2 set aside)

The lane 1 ceiling mutant was number 5 in the earlier draw and is 6 in this
one. The other seven keep their numbers. Each change was applied by hand to a
copy of ``rtl/`` and kept as a patch in ``tests/cases/mutants``, named by
today's number.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
   * - 6
     - lane 1, ceiling flag at row 0, column 0 stuck at 0
   * - 12
     - lane 0 clock gate enable stuck at 1
   * - 17
     - threshold store of band 1, ``served`` never set
   * - 21
     - sequencer, ``engine[0]`` stuck at 1 in the step 1 decode, so the idle
       state issues step 1 operations
   * - 91
     - hub, ``d_next_im`` loaded when ``d_valid`` is low
   * - 93
     - hub drain count, bit 3 stuck at 0
   * - 105
     - hub, ``inv_valid`` set in reset
   * - 109
     - basis, ``d_valid`` with every term

Port traces
-----------

We first looked for a port that shows a mutant. A copy of the bench printed
every output of the DUT (both ``tready``, ``coef_valid``, ``coef_data``,
``ring_out_valid``, ``ring_out_data`` and ``scan_out``) at each falling edge of
``clk`` whenever any of them changed, data included while its valid is low.
The copy is a debugging aid and is not kept in the repository. It ran the
twelve runs twice:

* in the team's simulator, four-state, through ``make bench`` with
  ``BENCH_RTL`` on a patched copy of ``rtl/`` for each survivor and one
  unpatched copy (``a_inv_range`` was removed from the copy of 105, where it
  fires in reset),
* in Verilator, rebuilt from the sign-off's own ``mutated.v`` of the first
  run with the copy of the bench, random start (``+verilator+rand+reset+1``),
  once with ``+signoff_mutant=150`` (no mutant) and once with each survivor's
  number.

Each trace of a mutant was compared line by line with the unmutated trace of
the same simulator. Mutant 10 of the same patches (the coefficient read
index, caught by the bench) was run as a check of the comparison and differed
at cycle 7218 of the workload run, in ``coef_data``.

.. list-table::
   :header-rows: 1

   * - Run
     - Trace lines (changes)
     - First difference, any survivor, either simulator
   * - workload
     - 1,491
     - none
   * - quarter
     - 598
     - none
   * - idle
     - 238
     - none
   * - reset_core
     - 786
     - none
   * - reset_ring
     - 859
     - none
   * - reset_both
     - 736
     - none
   * - reset_crossing
     - 11,760
     - none
   * - ring
     - 752
     - none
   * - backpressure
     - 1,590
     - none
   * - control
     - 29,216
     - none
   * - silent
     - 7,269
     - none
   * - saturation
     - 32,345
     - none

The line counts are the four-state ones. Verilator's differ by one or two
lines in the first cycles, where the four-state trace starts at X. No output
differs in any cycle of any run, with its valid high or low. So there is no
held value for the interface notes to specify and no port check to add, and
the bench is unchanged apart from four plain events (below).

Gate check
----------

Four survivors change only the unit clock gates. The rules that the gates
follow are now given in the specification (Macquarie-DPD adapter
specification, section Clock gating). The watcher of the earlier attempt was
refused by the sign-off's design check, because it bound into the DUT from
the bench. It now lives outside that bench, in ``tests/gates``:

* ``dpd_gate_watch`` is bound into every ``ICGx1_ASAP7_75t_R`` and counts its
  gated edges,
* ``dpd_gate_check`` is bound into the bench, reads the counts, the bench's
  lane and set counts, and waits on the bench's events ``quiet_begin``,
  ``quiet_end``, ``train_begin`` and ``train_end``,
* ``make gate-check`` runs the twelve runs with both files in the team's
  simulator, and ``make gate-check-mutants`` does so on a patched copy of
  ``rtl/`` for each of 12, 21, 93 and 105, with the RTL assertions taken out
  as in the sign-off's mutant runs, and passes only if every one fails.

The checks are those of the specification: no unit gate edge in the 2,000
cycles of the stopped window of ``idle``; at most 1224 / LANES + 32 + 21 edges
of each lane gate and 1224 / LANES + 32 + 74 of the hub gate per update over
the second half of ``quarter``; and in every run no lane gate edge in a cycle
without a hub gate edge. A run whose window never came fails.

.. code-block:: text

   make gate-check          12 of 12 runs PASS, 24 s
   make gate-check-mutants  PASS, 39 s
   mutant 12: caught, BENCH FAIL backpressure at 366.781 ns, core cycle 431: a lane clock ran while the hub clock was stopped
   mutant 21: caught, BENCH FAIL idle at 9577.580 ns, core cycle 11255: 2000 edges of g_lane[0].u_lane.u_clock_gate.u_icg while stopped with both halves full
   mutant 93: caught, BENCH FAIL backpressure at 356.569 ns, core cycle 419: a lane clock ran while the hub clock was stopped
   mutant 105: caught, BENCH FAIL backpressure at 12022.077 ns, core cycle 14127: a lane clock ran while the hub clock was stopped

On the RTL the quarter-rate window of six updates gave 3,822 edges on each
lane gate (637 an update, limit 665) and 3,956 on the hub gate (659, limit
718). Mutants 12 and 93 fail all twelve runs at the first stop of the hub
clock after power-on. Mutant 21 fails ``idle`` and ``quarter`` (14,970 lane 0
edges against 3,990), and 105 fails the eight runs that reset the core again
after power-on. The RTL assertion ``a_inv_range`` also catches 105 in an
ordinary run of the bench.

The sign-off's checks on the bench with the events:

.. code-block:: text

   signoff run signoff/dpd_adapter.toml --only lock,design,bench,coverage -j 4 --out build/signoff/function_h7
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        16 of 16 items passed, 74 s
   PASS  coverage     3 of 3 items passed, 74 s

Proofs
------

``tools/mutants.mk`` (``make mutant-proofs``) copies ``rtl/``, applies the
patch and runs two proofs in mode replace: the netlist of the unchanged RTL
against the mutant's reference, and a netlist synthesized from the mutant
against the RTL's reference. Only exit 0 of both passes. The runs were made on
the earlier frozen RTL, and none has been repeated on today's:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Proof
     - Verdict
   * - 109
     - ``make mutant-proof-109 MUTANT_THREADS=2``, first proof (mode replace)
     - INCONCLUSIVE (exit 2) after 275 s: no relation between the registers
       was found, and the suspect is the ``d_valid`` register itself
   * - 109
     - the same job in mode reset (both resets for 64 cycles), 900 s budget
     - INCONCLUSIVE (exit 2): the search for a relation used up its share
       at 754 s
   * - 6 (then 5)
     - the same job in mode reset, 600 s budget
     - INCONCLUSIVE (exit 2), wall budget used up; the suspects lie in the
       ceiling logic of lane 1

No proof was run for 17 and 91. ``make mutant-proof-fault`` (mutant 10,
caught by the bench) was written but not run.

Counts
------

The bench changed by four events only, so the draw was run again on it:

.. list-table::
   :header-rows: 1

   * - Draw
     - Run on the RTL of 07ee758 (``mutants_new``)
     - Bench with events (``mutants_h7``)
   * - All modules (bar 85%)
     - 26 of 30
     - 26 of 30, the same eight survivors
   * - Control logic (bar 70%)
     - 16 of 20 (2 set aside)
     - 16 of 20 (2 set aside)

The rerun passed in 509 s:

.. code-block:: text

   signoff run signoff/dpd_adapter.toml --only mutants -j 4 --out build/signoff/mutants_h7
   PASS  mutants      2 of 2 items passed, 509 s

The gate check runs outside the sign-off, so it does not change these counts.

The recorded sign-off run of the release design (commit 9d37913, whose index
guards compare at a wider width than those of 07ee758) gave the same counts
with the same eight survivors, and its ``make signoff`` ran
``gate-check-mutants`` with all four caught.

Open
----

All eight stay survivors of the sign-off's draw. For each, what we found and
why it stays open:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Port trace
     - Gate check
     - Why it stays open
   * - 6
     - no difference
     - passes (not a gate mutant)
     - At two lanes, lane 1's entry at row 0, column 0 is never on the
       diagonal, so the stuck term is always 0. Equal at every port, but the
       proof has to find the ``diag`` invariant and did not in 600 s.
   * - 12
     - no difference
     - caught in 12 of 12 runs
     - Every register behind the lane 0 gate has its own enable, so only power
       changes. The sign-off's bench cannot see a gate.
   * - 17
     - no difference
     - passes
     - The write is simply made a second time, to the same word with the same
       data, in the cycle of its acknowledge. The gate gives the same edges,
       because ``thr_wr_done`` holds it open in place of ``served``. Only the
       threshold SRAM's enable differs for one cycle. No proof was run.
   * - 21
     - no difference
     - caught in ``idle`` and ``quarter``
     - The step 1 reads while idle touch only registers that the next update
       rewrites. The sign-off's bench cannot see a gate.
   * - 91
     - no difference
     - passes
     - ``d_band`` and ``d_im`` hold from one term 0 to the next, so
       ``d_next_im`` takes the value missed with ``d_valid`` on the next hub
       edge, a term later and before the swap, which waits for the last term.
       No proof was run.
   * - 93
     - no difference
     - caught in 12 of 12 runs
     - The hub clock stops one edge before the write of the last row of ``w``,
       which lands on the first edge after it restarts, before any read of
       that row. The case with ``coef_ready`` held low across the closing of
       the gate was not built.
   * - 105
     - no difference
     - caught in 8 of 12 runs
     - Every update's own ``inv_valid`` loads the lanes' ``1 / lambda`` again
       before step 5 uses it. ``a_inv_range`` sees it, but the mutant runs
       leave assertions out.
   * - 109
     - no difference
     - passes (not a gate mutant)
     - The desired value is held between term-0 events, so the extra loads
       write the same value. Both proofs were undecided.

Not run: the gate check on the synthesized or final netlists, the
``coef_ready`` case for 93, proofs for 17 and 91, and any proof on today's
RTL.
