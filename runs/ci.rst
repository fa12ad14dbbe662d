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
