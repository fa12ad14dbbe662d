Continuous integration time
===========================

CI runs ``.ci/run`` on a clean checkout with an empty home folder: it
installs what the checks use and then calls ``make ci THREADS=8``. Its
wall time was measured on fresh clones with no ``build`` link, so every
stage started empty: up to f151f0b with the environment that CI gives
(``env -i`` with the tool paths only, ``CI=true``), and from the second row
of d1a7c0e on in the machine's own environment with an empty home folder.
The row marked "CI's own run" is CI's report of a submission.

.. list-table::
   :header-rows: 1

   * - Commit
     - Wall time
     - Verdict
     - Conditions
   * - 7e98dd9
     - 1,025 s (17.1 min)
     - pass
     - sign-off checks of another layout ran beside it
   * - 9d37913
     - 920 s (15.3 min)
     - pass
     - the full sign-off run of the same commit ran beside it, with 4
       threads
   * - d37934c (release 1.1 steps added)
     - 1,980 s (33.0 min)
     - fail
     - the ECO's equivalence proof ended undecided after 864 s (cloned
       clock gates, see the ECO's run record); the recorded sign-off run
       ran beside it
   * - 80a7f7d
     - 1,176 s (19.6 min)
     - pass
     - the recorded sign-off run of the same design ran beside it, with 4
       threads

   * - f151f0b (1.25 GHz grade added)
     - 1,573 s (26.2 min)
     - pass
     - the grade's first full sign-off run ran beside it, with 4 threads
   * - d1a7c0e (release 2.0 declared)
     - stopped after 1,828 s
     - fail
     - CI's own run: the grade's routing stage could not write its DEF,
       since the machine's disk was full ("No space left on device").
       Build folders of earlier development runs had filled it; they were
       deleted, which left 82 GB free
   * - d1a7c0e
     - 1,859 s (31.0 min)
     - pass
     - nothing ran beside it
   * - c4544b3 (both early checks beside their layout stages, four jobs)
     - 1,800 s (30.0 min)
     - pass
     - nothing ran beside it
   * - 6ba0e07 (as c4544b3, and the sign-off command's groups beside the
       unit benches and the clock-gate check)
     - 1,850 s (30.8 min)
     - pass
     - nothing ran beside it
   * - 6d85780 (steps in turn again; 1.0's early check moved to
       ``make signoff``)
     - 1,593 s (26.6 min)
     - pass
     - nothing ran beside it
   * - cdd05c4 (records only after 6d85780)
     - 1,589 s (26.5 min)
     - pass
     - nothing ran beside it
   * - cad7e08 (records only after cdd05c4)
     - 1,610 s (26.8 min)
     - pass
     - CI's own run
   * - f597172 (release 1.2 steps added)
     - 1,836 s (30.6 min)
     - pass
     - the first full sign-off run of 1.2 (four jobs) and the recorded run
       of the 1.175 GHz line (eight threads) ran beside it
   * - 5dc35e6 (CI's own run)
     - 2,051 s (34.2 min)
     - pass
     - CI's report of the submission of release 1.2; what else ran on the
       machine then is not known
   * - 93a30e1 (release 1.3 steps added, 1.1's bench and the proofs of 1.1
       and 1.2 moved out)
     - 1,491 s (24.9 min)
     - pass
     - ``.ci/run`` on a fresh clone with an empty home folder, nothing else
       running
   * - 925740c (release 1.3.1's reference and its proof added)
     - 1,907 s (31.8 min)
     - pass
     - fresh clone, empty home; 1.0's early check (four threads) beside it
       for about five minutes
   * - 7051dd8 (the reference's proof moved to ``make signoff``)
     - 2,003 s (33.4 min)
     - pass
     - fresh clone, empty home, nothing else running; the cause of the
       rise over 93a30e1 was not traced
   * - 6f73a7a (CI's own run)
     - 2,130 s (35.5 min)
     - pass
     - CI's report of the submission of release 1.3.1
   * - b0db985 (releases 1.4 and 2.1 replace the stages of 1.1 to 1.3.1)
     - stopped after 2,125 s
     - fail
     - fresh clone, empty home, the recorded sign-off run of 2daadbe
       beside it; the grade's routed stage left hold at -1.04 ps at the
       fast corner, which its own ECO stage repairs, and CI read the routed
       stage
   * - 7eef2aa (both flows through their ECO and final stage; the tree of
       45573e3)
     - 2,602 s (43.4 min)
     - pass
     - fresh clone, empty home, the recorded sign-off run of 2daadbe
       beside it (eight jobs each, on 15 cores)
   * - 1293821 (records after 45573e3)
     - 2,110 s (35.2 min)
     - pass
     - fresh clone, empty home, nothing else running
   * - 9ad2235 (CI's own run)
     - 2,182 s (36.4 min)
     - pass
     - CI's report of the submission of releases 1.4 and 2.1
   * - d7a7f55 (records and documents after 9ad2235)
     - 2,497 s (41.6 min)
     - pass
     - fresh clone, empty home, nothing else running; the rise over
       1293821's 2,110 s, with the same steps, was not traced

The aim is 30 minutes, so the steps still run one after another. The
longest parts of the run of 9d37913, from its log:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - sign-off groups lock, design, bench, coverage and mutants
     - mutants 335 s, bench and coverage 44 s each
   * - early constraint check on the placed design
     - 224 s
   * - clock tree and routing at full size
     - 41 s and 50 s
   * - synthesis, floorplan and placement
     - 10, 1 and 12 s
   * - clock-gate check and its four mutant cases
     - about 1 min
   * - unit benches, equivalence proof of the routed netlist
     - a few minutes together

Every check stays in the run. Nothing was made parallel for time, since the
run is at half the aim.

Release 1.1 adds ``make eco1-ci`` at the end of ``make ci``: the patched copy
and its synthesis (11 s), the patched bench (twelve runs, 28 s together),
the skip-count unit bench in both simulators, 1.0's own timing ECO and final
stage as the ECO's start (34, 10, 21 and 7 s), the ECO stage (33 s) with its
router and slack check, the ECO's final stage (20 and 7 s) and the
equivalence proof of its netlist against the patched RTL (40 s). The run of
80a7f7d took 256 s longer than that of 9d37913, and stays within the
30-minute aim.

The 1.25 GHz grade adds ``make g1250-ci`` after ``eco1-ci``: its early
constraint check on the placed design, its flow through detailed routing
(synthesis 14 s, floorplan 1 s, placement 13 s, tree 46 s, routing 54 s and
the shift-mode check 8 s in the development build), the router and slack
check and the equivalence proof of its final or routed netlist (35 s). The
run of f151f0b took 397 s longer than that of 80a7f7d and stays within the
30-minute aim, so nothing was moved out of CI.

The run of d1a7c0e went 59 s over the aim with nothing beside it. From the
times of its build files: the sign-off command's groups 401 s (mutants
272 s), the unit benches 137 s, the clock-gate check and its mutant cases
81 s, the reset check on the RTL, 1.0's synthesis to placement and the
placed-design checks 28 s,
1.0's early constraint check 235 s, 1.0's tree, routing, router check and
proof 153 s, release 1.1's steps 288 s, the grade's synthesis and placement
44 s, its early check 271 s, and its tree, routing, router check and proof
222 s. The grade's tree and routing took 72 and 85 s there, against 46 and
54 s in the development build; why the layout steps ran slower than in
that build was not traced.

Two runs set steps beside each other first. With both early checks on four
jobs beside their layout stages (c4544b3), the grade's early check took
348 s instead of 271 s, and the run 1,800 s. With the
sign-off command's groups beside the unit benches as well (6ba0e07), the
groups took 556 s instead of 401 s, and the run 1,850 s. Each of those
steps runs several jobs of its own (the early check on four jobs alone took
401 s, at about two cores), so beside another step they lose what the
other gains. The steps therefore run in turn again, and one step moved out
of CI: 1.0's early check, which now runs in ``make signoff`` among 1.0's own
checks. The grade's early check stays in CI and reads the same constraint
files, with the core period variable at 800 ps instead of 851; 1.0's placed
design is frozen, and the full sign-off runs of 1.0 and 1.1 judge the
constraints on the routed layouts. The run of 6d85780 took 1,593 s
(mutants 390 s in it), within the 30-minute aim.

Release 1.2 adds ``make spare-ci`` after ``eco1-ci``: the spare placement
and routing stages on 1.1's final database (1 and 22 s in the run of
f597172), 1.0's final stage and shift check on them (24 and 8 s), the
stage's router, slack and delta check (5 s), the spare list against the
final DEF (3 s) and the proof of the spare netlist against the patched RTL
(48 s), about two minutes in all. The run of f597172 took 1,836 s with two
long runs beside it, 36 s over the aim; without them it is expected near
1,590 s plus those two minutes, within the aim. Nothing was moved out of
CI.

Release 1.3 adds ``make eco2-ci`` after ``spare-ci``: the patched copy and
its synthesis (10 s in the run of 93a30e1), six short bench runs (about
26 s) and the ring node's unit bench in both simulators, the metal-only
stage on 1.2's final database (17 s), 1.0's final stage and shift check on
it (20 and 6 s), the stage's router, slack and delta check, the flow's
report check (unconstrained endpoints among its items) and the proof of
1.3's netlist against the patched RTL (181 s). CI proves the last netlist
of each line, so release 1.3's proof and bench, which hold 1.2's and 1.1's
stages and tests, replace 1.1's bench (``eco1-bench``) and the proofs of 1.1
and 1.2 (``eco1-equivalence``, ``spare-equivalence``), which now run in
``make signoff`` alone; every stage of 1.1 and 1.2 still runs, since 1.3
starts from 1.2's database, and 1.1's unit bench stays. CI's own run of the
last submission before this change (5dc35e6) took 2,051 s, over the
30-minute aim; the run of 93a30e1 alone on the machine took 1,491 s,
within it.

Releases 1.4 and 2.1 replace the stages of 1.1 to 1.3.1 in CI. It now
runs the sign-off command's function groups on 1.4 (mutants 536 s in the
run of 7eef2aa) and the design and bench groups on 2.1, the unit benches
with the engine at one to six lanes on the mended sequencer, the clock-gate
and reset checks on both lines' RTL, the three sequencer runs on both lines
and on the unmended sequencer, and for each line the early check, the
floorplan check, the flow through its final stage with the router and slack
check and the proof of the final netlist (53 s and 50 s in that run). The
run of 7eef2aa took 2,602 s with the recorded sign-off run beside it, and
that of 1293821 took 2,110 s alone, over the 30-minute aim. Its last
14 minutes or so were the two lines' early checks, flows through the final
stage and proofs (read off the wall clock while it ran), and the mutants
took 473 s.

