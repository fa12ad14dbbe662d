Surviving mutants after the two-lane tests
==========================================

The mutant draw of the sign-off on the frozen RTL (commit 05d8ea2) leaves
eight survivors, four over all modules and four in control logic. We
repeated the draw in a clean clone and got the same eight:

.. code-block:: text

   signoff run signoff/dpd_adapter.toml --only mutants -j 4 --out build/signoff/mutants_base
   PASS  mutants      2 of 2 items passed, 539 s
   all: 26 of 30 caught; control: 16 of 20 caught (2 set aside)

Each change was applied by hand to a copy of ``rtl/`` and kept as a patch in
``tests/cases/mutants``, so that a copy can be rebuilt and tested again.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Test or proof
     - Result
   * - 5
     - lane 1, ceiling flag at row 0, column 0 stuck at 0
     - proof, mode reset, netlist of the RTL against the mutant
     - no answer in 600 s (exit 2), survives
   * - 12
     - lane 0 clock gate enable stuck at 1
     - gate watcher (withdrawn, see below)
     - survives
   * - 17
     - threshold store of band 1, ``served`` never set
     - none run
     - survives
   * - 21
     - sequencer, step 1 decode also matches the idle state
     - gate watcher (withdrawn)
     - survives
   * - 91
     - hub, ``d_next_im`` loaded when ``d_valid`` is low
     - none run
     - survives
   * - 93
     - hub drain count, bit 3 stuck at 0
     - gate watcher (withdrawn); the ``coef_ready`` case was not run
     - survives
   * - 105
     - hub, ``inv_valid`` set in reset
     - gate watcher (withdrawn)
     - survives
   * - 109
     - basis, ``d_valid`` with every term
     - proof, modes replace and reset
     - no answer (exit 2), survives

Gate watcher
------------

We first checked the unit clock gates in the bench. A small module bound
into every ``ICGx1_ASAP7_75t_R`` counted the gated edges of the nine unit
gates, which keep their instance names in the RTL, in the flat netlist of
the mutant runs and in the synthesized and final netlists. Three rules were
checked:

* While stopped with both capture halves full and the init walk done, no
  unit gate gives an edge in 2,000 cycles (``idle``).
* At quarter rate, each lane and the hub give at most 1224 / L + 32 + 64
  edges per update (``quarter``). The unmutated RTL gave 637 for each lane
  and 659 for the hub, against 708.
* A lane clock never runs in a cycle in which the hub clock is stopped
  (every run).

The unmutated RTL passed all twelve runs. Each rule failed on a mutant:

.. code-block:: text

   12   BENCH FAIL ring at 365.930 ns, core cycle 430: a lane clock ran while the hub clock was stopped
   21   BENCH FAIL idle at 9577.580 ns, core cycle 11254: 1999 edges of g_lane[0].u_lane.u_clock_gate.u_icg while stopped with both halves full
   21   BENCH FAIL quarter at 30474.736 ns, core cycle 35810: 14968 edges of g_lane[0].u_lane.u_clock_gate.u_icg over 6 throttled updates, more than 4248
   93   BENCH FAIL ring at 356.569 ns, core cycle 419: a lane clock ran while the hub clock was stopped
   105  BENCH FAIL reset_both at 8292.144 ns, core cycle 9744: a lane clock ran while the hub clock was stopped

Mutant 105 was built for this with the lane's ``a_inv_range`` assertion
removed, as the mutant runs leave assertions out. The sign-off's design check
then refused the bench, while its own runs and the coverage passed:

.. code-block:: text

   signoff run signoff/dpd_adapter.toml --only lock,design,bench,coverage -j 4 --out build/signoff/function_h2
   PASS  lock         2 of 2 items passed, 0 s
   FAIL  design       13 of 14 items passed, 10 s
           fail bench/inside: 1 places where the bench reaches inside the design: tb/dpd_adapter_tb.sv:166 bind ICGx1_ASAP7_75t_R
   PASS  bench        16 of 16 items passed, 79 s
   PASS  coverage     3 of 3 items passed, 80 s

The sign-off's rules for a bench forbid reaching inside the DUT, by
hierarchical name or by ``bind``, so the watcher was withdrawn and the bench
is unchanged. A check of a gate or of an internal signal such as
``inv_valid`` can only come from a port. These four mutants change nothing
that we found at a port:

* 12 holds the lane 0 gate open. Every register behind it has its own
  enable, so only power changes.
* 21 issues step 1 reads while idle. They touch only registers that the next
  update rewrites.
* 93 stops the hub clock eight edges after the last operation, one edge before
  the write of the last row of ``w``. The write then happens on the first
  edge after the clock restarts. Every reader of ``w`` opens the clock, and
  on that first edge the only reads are of entry 0 of a coefficient set or of
  the other band, so the late write is never seen. The case with
  ``coef_ready`` held low across the closing of the gate was not built.
* 105 loads the lanes' ``1 / lambda`` register in reset. Every update's own
  ``inv_valid`` loads it again before step 5 uses it.

Proofs
------

``tools/mutants.mk`` (``make mutant-proofs``) copies ``rtl/``, applies the
patch and runs two proofs in mode replace: the netlist of the unchanged RTL
against the mutant's reference, and a netlist synthesized from the mutant
against the RTL's reference. Only exit 0 of both passes.

A mutant netlist was synthesized once, for 109, in 19 s. The runs, on the
netlist of the frozen RTL with its synthesis hints:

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
   * - 5
     - the same job in mode reset, 600 s budget
     - INCONCLUSIVE (exit 2), wall budget used up; the suspects lie in the
       ceiling logic of lane 1

The second proof of 109 (its netlist against the RTL) did not run, because
the first had failed. No proof was run for 17 and 91. An undecided proof is
not a pass, so these mutants stay survivors. The two of 5 and 109 differ from
the RTL only in states that no reset reaches (a lane 1 entry at row 0,
column 0 that is never on the diagonal, and a desired value that is held
between term-0 events), which a proof with free registers has to find as an
invariant. ``make mutant-proof-fault`` (mutant 10 of the draw, the
coefficient read index, caught by the bench) was written but not run.

Counts
------

The bench is unchanged, so the counts stand as before.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
   * - All modules (bar 85%)
     - 26 of 30
     - 26 of 30
   * - Control logic (bar 70%)
     - 16 of 20
     - 16 of 20

Bench weaknesses
----------------

All eight survivors remain, each listed as a bench weakness:

* 12, 21, 93 and 105 change only the unit clock gates or registers that are
  loaded again before use. The bench sees ports alone, so it cannot tell them
  apart from the RTL. The gate watcher above caught all four and is kept out
  only by the sign-off's rule on benches.
* 5, 17, 91 and 109 were not caught by any test and not proved. Our reading
  of the RTL finds no port that shows them, but a reading is not a proof.

Not run: the four-state simulator on the watcher, the gate-level runs, the
``coef_ready`` case for 93, proofs for 17 and 91, the mutants check on the
bench with the watcher (the design check refuses it), and the checks again on
the unchanged bench, which is that of 05d8ea2.
