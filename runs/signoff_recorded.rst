Recorded sign-off run
=====================

``make signoff SIGNOFF_FLAGS=--record`` on commit 3395311: every stage from
synthesis to the hand-off views, ``signoff run signoff/dpd_adapter.toml -j 4
--record``, then the project's own checks on the final layout. The sign-off
command ran from 03:15 to 04:37 (4,741 s in its longest check, mutants). It
wrote ``runs/signoff.csv``. Two changes led to it from the first whole run
(``signoff_first.rst``): the supply straps and the power measurement.

Supply straps
-------------

The first run failed ``drc`` on rule M7.W.2 (3,909 markers): under the
0.8 um M9 straps the via stacks have seven cuts at a 114 nm pitch, which
leaves 716 nm of M7 landing against a limit of 640 nm. A trial with 0.608 um
straps had five cuts and M5 landings of 480 nm, an even multiple of the
24 nm minimum width (rule M5.W.3, 7,691 markers). The strap now is 0.68 um,
which holds six cuts on every layer (the via definitions of the floorplan
read ``VIA45_1_6``, ``via6_7_680_54_1_6`` and so on): 602 nm on M7 and
594 nm on M5. The derivation stands in the specification's floorplan and
grid section.

``signoff run --only drc`` on the full layout with these straps passed every
judged rule (646 s); the only item left was the stale pending row, which was
removed. The flow's own checks passed on that layout as well.

Power measurement
-----------------

``power_ratios.py`` had failed (idle 33.6%, quarter rate 45.4%). The power
session read each dump over its whole time axis, which starts at the
beginning of the run, while the simulator dumps only a window from the
middle of the training. The window's activity was therefore spread over the
undumped time before it, by 10 times for the sustained workload and 3.6 times
for idle; the power session warned that the dump's clock period (7.5 ns) was
not the constraint's 0.851 ns. It now reads only the window, and the window
spans whole update intervals, so that it holds the same share of update and
wait at any phase. On the layout of 5620d73, before the strap change:

.. code-block:: text

   workload 25.770 mW
   quarter 7.427 mW
   idle 2.145 mW
   idle/workload 8.3 % (limit 15 %) PASS
   quarter/workload 28.8 % (limit 40 %) PASS

So the miss was one of measurement, and the unit clock gates for the
sequencer and the coefficient unit that the first record proposed were not
added. The ratio logic now has clean and faulty cases in ``make
unit-backend`` (idle at 16%, quarter rate at 41%, idle missing), each seen
to fail.

Sign-off
--------

.. code-block:: text

   PASS  lock, placement, size, structure, grid, design, crossings, lvs,
         equiv, parasitics, electrical, slack, corners, coverage, power,
         routing, bench, exceptions, constrained, clocks, sdc, ir, macros,
         rtl, drc, gatesim, mutants, goals
   N/A   rebuilt, frozen, antenna, levels, faults
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dpd_adapter: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  drc          3 of 3 items passed, 4303 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_64x28, fakeram_256x128, fakeregfile_128x64
           note: the deck ran on 76 of the die's 378 windows; --seed draws others
           note: 117372 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  rtl          7 of 7 items passed, 3301 s
           note: not a full proof: 1296 of 55866 compare points rest on 20000 random cycles

.. list-table:: Main figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +17.7 / +130.2 / +189.1 ps
   * - Hold slack, func, SS / TT / FF
     - +15.7 / +9.7 / +4.8 ps
   * - Setup and hold slack, shift, worst
     - +403.0 and +4.8 ps
   * - Clock latency, skew at SS; slew at TT
     - 363 ps, 43.6 ps; 35.5 ps (limit 60)
   * - Port skew, clk, SS
     - 18.6 ps (limit 42.6)
   * - Static IR drop, VDD / VSS
     - 1.66% (11.6 mV) / 1.04% (7.3 mV), limit 3%
   * - Power, workload, typical
     - 142.5 mW, of which 122.7 mW in the SRAMs (estimate: typical views)
   * - Cells, synthesized / placed
     - 81,270 / 96,621
   * - Cell area, utilization
     - 16,336 um2, 71.8%
   * - Die, core
     - 35,007 um2 (264.6 x 132.3 um), 33,311 um2 (260.28 x 127.98 um)
   * - Wire length, vias, router violations
     - 610,813 um, 998,473, 0
   * - Coverage, lines / branches
     - 99.87% / 98.35%
   * - Mutants, all / control
     - 26 of 30 / 16 of 20 (2 set aside)
   * - Gate simulation
     - 24 of 24 runs (12 on the synthesized, 12 on the final netlist)
   * - Update interval against the bound
     - 617 cycles, 27 below 644

The survivors are the same as in ``function_two_lanes.rst`` (5, 12, 17, 21;
91, 93, 105, 109), with the reasons given there; no new test was written for
them in this run, so they stay listed as weaknesses of the bench.

The rtl check is not a full proof: 1,296 of its 55,866 compare points rest on
20,000 random cycles. The equivalence check, which is a proof, passed on the
synthesized and the routed netlist.

The own checks on the final layout, run by the same ``make signoff``:

.. code-block:: text

   xcheck RTL: PASS (0.3 s)
   xcheck build/flow/final/dpd_adapter.v: PASS (15.6 s)
   check_floorplan: PASS (0 failed)   utilization 66.19%, 391 of 391 pins, 20 macros, 17 chains
   scan-check build/checks/scan/dpd_adapter.v: trace PASS, shift PASS (3.7 s)
   slvt_share 13.3 % (limit 32 %)
   gated_share 99.3 % (least 90 %)
   check_cells: PASS
   workload 25.503 mW
   quarter 7.421 mW
   idle 2.212 mW
   idle/workload 8.7 % (limit 15 %) PASS
   quarter/workload 29.1 % (limit 40 %) PASS
   check_flow: PASS (0 of 8 checks failed)
   make signoff: every step passed

After the run
-------------

Two testbench runs printed the training window under the same figure names,
so that ``bench_train_from_ns`` could come from either. The quarter-rate run
now prints ``quarter_train_from_ns`` and ``quarter_train_to_ns``, which the
power script reads. ``signoff run --only bench --record`` renewed the bench
figures in ``runs/signoff.csv`` (the workload's window, 5,566 to 30,829 ns,
as before, and the two new figures), and ``make power-ratios`` gave the same
windows and figures as above. The layout is unchanged by this.

The deck runs on 76 of the die's 378 windows of 10 um. Two further draws on
the same layout, ``signoff run --only drc --seed 2`` and ``--seed 3``,
passed as well (715 and 711 s). How far the three draws overlap was not
counted, so part of the die is still unchecked by the deck.

Not run: the sign-off command's ``--release`` form.
