Release sign-off
================

Release 1.0 is commit 2c789ca, whose design files are those of 9d37913. Two
runs were made from a clean clone with an empty ``build`` folder (a link to a
new folder under ``/var/cache``), four threads each:

#. ``make signoff SIGNOFF_FLAGS=--record THREADS=4``: every stage from
   synthesis to the hand-off views, ``signoff run signoff/dpd_adapter.toml -j 4
   --record``, then the own checks. Wall time 5,094 s.
#. ``signoff run signoff/dpd_adapter.toml --release -j 4 --out
   build/signoff/release`` on the same build, after the checkout was moved to
   commit 2c789ca (see below). Wall time 4,418 s.

What changed since the last record
----------------------------------

The earlier recorded run (Recorded sign-off run, commit 3395311) passed with
an exception list for the rtl check. Since then:

* Every store, bank, lane, queue and buffer index of the RTL is in range by
  construction, and the rtl check and the equivalence proof pass without the
  exception list and without taking the reference's x as don't-care
  (Registers that differed from the RTL).
* The ECO repairs hold up to a 3 ps margin. A first layout of the changed RTL
  met the flow's own hold at the fast corner by 0.56 ps, and sign-off read
  -0.42 ps on one SRAM address input (``bank_rd_addr[0]`` into bank 3 of
  lane 0). The ECO now counts every endpoint under the margin as open.
* The testbench runs in the team's simulator, and its ring tasks wait for
  the ring monitor, so both simulators count the same cycles.
* Narrowing cases in the engine unit bench, the clock-gate check outside the
  sign-off's bench, the hand-off view check, the pin map and the congestion
  map were added, and the first three run in CI or in ``make signoff``.

Recorded run
------------

.. code-block:: text

   PASS  lock, placement, size, structure, grid, design, equiv, lvs, crossings,
         electrical, parasitics, slack, corners, bench, power, macros, ir, rtl,
         routing, coverage, constrained, clocks, exceptions, sdc, drc, gatesim,
         mutants, goals
   N/A   frozen, rebuilt, antenna, levels, faults
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dpd_adapter: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  rtl          7 of 7 items passed, 1300 s
           note: not a full proof: 1051 of 61977 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 3962 s
           note: the deck ran on 76 of the die's 378 windows; --seed draws others
           note: 118092 markers lie in 17 rules that stock blocks break too, and are not judged

.. list-table:: Main figures of the recorded run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +27.0 / +156.6 / +215.1 ps
   * - Hold slack, func, SS / TT / FF
     - +17.7 / +11.0 / +6.8 ps
   * - Setup and hold slack, shift, worst
     - +396.1 and +6.8 ps
   * - Clock latency and skew; slew
     - 370 ps and 38.9 ps; 25.7 ps (limit 60)
   * - Port skew, clk, SS
     - 17.2 ps (limit 42.6)
   * - Static IR drop, VDD / VSS
     - 1.64% (11.5 mV) / 1.06% (7.4 mV), limit 3%
   * - Power, workload, typical
     - 142.2 mW, of which 122.6 mW in the SRAMs (estimate: typical views)
   * - Cells, synthesized / placed
     - 80,177 / 98,050
   * - Cell area, utilization
     - 16,381 um2, 71.9%
   * - Die, core
     - 35,007 um2 (264.6 x 132.3 um, goal at most 35,007), 33,311 um2
   * - Wire length, vias, router violations
     - 629,631 um, 1,016,382, 0
   * - Coverage, lines / branches
     - 99.87% / 98.36%
   * - Mutants, all / control
     - 26 of 30 / 16 of 20 (2 set aside)
   * - Gate simulation
     - 24 of 24 runs
   * - Update interval against the bound
     - 617 cycles, 27 below 644

The own checks in the same ``make signoff``:

.. code-block:: text

   gate-check-mutants: PASS, all of 12 21 93 105 caught
   xcheck RTL: PASS (0.2 s)
   xcheck build/flow/final/dpd_adapter.v: PASS (10.7 s)
   check_floorplan: PASS (0 failed)   utilization 65.91%
   scan-check build/checks/scan/dpd_adapter.v: trace PASS, shift PASS (3.1 s)
   slvt_share 18.4 % (limit 32 %)
   gated_share 99.3 % (least 90 %)
   idle/workload 8.7 % (limit 15 %) PASS
   quarter/workload 29.1 % (limit 40 %) PASS
   check_flow: PASS (0 of 8 checks failed)
   pin-map-check: PASS, the truncated DEF was refused
   views: PASS
   make_faults: '(timing_type : setup_rising; ... values\(\")46\.61,' not found
   make signoff: failed: check-views

The view check passed. Its fault target stopped on its fourth fault copy,
which looked for the setup arc's value of the older views (46.61 ps). The
copy now reads the arc's own value and adds 20 ps (commit 2c789ca, a test
script only), and ``make check-views-faults`` on the same build then caught
all seven faults. The design files of 2c789ca are those of 9d37913.

Release run
-----------

The release run judged the build of the recorded run with the release bars:

.. code-block:: text

   PASS  lock, placement, size, structure, grid, design, crossings, equiv, lvs,
         parasitics, electrical, slack, corners, routing, bench, power,
         coverage, ir, macros, rtl, constrained, exceptions, clocks, sdc, drc,
         gatesim, mutants, goals
   PASS  record       23 of 23 items passed, 0 s
   N/A   frozen, rebuilt, antenna, levels, faults
   SIGNOFF PASS dpd_adapter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of the recorded run (setup +27.0 ps, hold +6.8 ps,
142.19 mW, 80,177 synthesized cells, update interval 27 below the bound), and
the record check found all 23 within 2% of ``runs/signoff.csv``. Mutants gave
the same 26 of 30 and 16 of 20 with the same survivors.

Open at release
---------------

* Eight mutants survive in the sign-off's count (6, 12, 17 and 21 over all
  modules; 91, 93, 105 and 109 in control logic). None changes a port in any
  cycle of the twelve runs. The clock-gate check outside the bench catches
  12, 21, 93 and 105; proofs of 6 and 109 were undecided and none was run on
  17 and 91 (Surviving mutants).
* The rtl check rests 1,051 of its 61,977 compare points, all multiplier
  products and squares, on random cycles. The equivalence proof passed on
  the synthesized and the routed netlist.
* DRC ran on 76 of the 378 windows of this layout.
* The SRAM timing and power come from typical views only, so they are
  estimates.
* Global routing ends 172 tracks over the adjusted capacity on 172 edges
  before detailed routing, with no edge short of physical tracks (Global
  route overflow).
