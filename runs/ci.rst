Continuous integration time
===========================

CI runs ``.ci/run`` on a clean checkout with an empty home folder: it
installs what the checks use and then calls ``make ci THREADS=8``. We
measured its wall time on fresh clones with the same environment that CI
gives (``env -i`` with the tool paths only, ``CI=true``), with no ``build``
link, so every stage started empty.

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
