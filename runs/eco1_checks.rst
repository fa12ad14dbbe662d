Own checks of release 1.1
=========================

Release 1.1 adds the ``SKIPPED`` register as a functional ECO on release
1.0's routed database. We run 1.0's own checks again on the patched RTL and
on the ECO's layout with ``make eco1-checks`` (``eco/eco1/checks.mk``). The
target calls 1.0's targets by recursive make with their inputs moved to
``build/eco1``, runs every item even if one before it failed, and fails at
the end if any did, as ``make signoff`` does. Each call that names a layout
database marks it with ``-o``, so the checks read the layout as it stands
and never start a flow stage.

The ECO's layout did not exist yet when the target was written. This run
used release 1.0's final stage and views, copied to the ECO's folders
(``build/eco1/flow/final`` and ``build/eco1/flow/views``), and the patched
RTL of ``eco/eco1/rtl.patch``. The bench was patched with a draft of
``eco/eco1/bench.patch``, which is not part of this commit. The run shows
that the plumbing works and that every fault target catches its fault. It
says nothing yet about the ECO's layout.

Run on the ECO's layout
-----------------------

The recorded sign-off run of release 1.1 (``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout, moved from d37934c to
80a7f7d before its ECO part, see the ECO's run record) ran ``make eco1-checks`` on the ECO's own
layout, log and views, with 4 threads. It ended ``make eco1-checks: every
step passed``.

.. list-table::
   :header-rows: 1

   * - Item
     - Result on the ECO's layout
   * - netlist
     - PASS, the final netlist holds ``u_sequencer.u_skip0_gate.u_icg`` and
       ``u_skip1_gate.u_icg``
   * - gate-check
     - PASS, 12 of 12 runs; both gate faults caught
   * - xcheck, xcheck-netlist
     - PASS on the patched RTL and on the ECO's final netlist (11.6 s); the
       planted gate fault caught
   * - checks
     - PASS, chains of 1,200 (0 to 6), 1,199 (7 to 15) and 646 (16); the
       planted cut scan input caught
   * - scan-check
     - PASS, 19,837 scan flops in 17 chains, trace and shift (4.1 s), with
       the ECO log's chain lengths
   * - check-cells
     - PASS, 98,453 cells, SLVT share 18.3%, 19,693 of 19,837 flops gated
       (99.3%)
   * - power-ratios
     - PASS, 25.162, 7.331 and 2.197 mW with the patched bench, ratios 8.7%
       and 29.1%
   * - check-flow
     - PASS, 0 of 8 failed
   * - pin-map
     - PASS, the map equals ``doc/pin_map.rst``
   * - check-views
     - PASS, the ECO's LEF is identical to 1.0's, worst arc difference
       0.89 ps; 8 of 8 view faults caught

First run, on 1.0's layout
--------------------------

The sections below describe the first run, made before the ECO's layout
existed.

Inputs
------

.. list-table::
   :header-rows: 1

   * - Input
     - Used in this run
   * - RTL
     - ``build/eco1/src/rtl``, 1.0's RTL with ``rtl.patch``
   * - Bench
     - ``build/eco1/src/tb``, with the draft bench patch (the 1.0 bench on
       the patched RTL fails its ``ring`` test, which expects a read of 0x09
       to be refused)
   * - Gate checker
     - ``build/eco1/src/tests/gates``, with ``eco/eco1/checks.patch``
   * - Final DEF, netlist, database, SPEF
     - 1.0's, DEF sha256 ``f87715deb4d8``, netlist ``54f09786682b``
   * - Views
     - 1.0's, LEF sha256 ``ec4ebb5e680a``
   * - Reference LEF and floorplan DEF
     - 1.0's final LEF and floorplan DEF in ``build/flow``
   * - ECO log with the chain lengths
     - none (``build/eco1/flow/eco/eco.log`` is missing)

Results
-------

``make eco1-checks`` took 11 minutes with 4 threads and ended with
``make eco1-checks: failed: netlist scan-check``. Both failures are the
expected ones on 1.0's files.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.0 target and what it read
     - Result
   * - netlist
     - new: the final netlist must hold the two skip-count gates
     - FAIL, 1.0's netlist has neither (the patched synthesized netlist,
       ``build/eco1/synth/dpd_adapter.v``, passes)
   * - gate-check
     - ``gate-check`` on the patched RTL, bench and checker, 12 tests
     - PASS, both skip gates see skips (band 1 from the ``silent`` test,
       band 0 from the reset tests and late in ``silent``)
   * - xcheck
     - ``xcheck`` on the patched RTL with the kit's clock-gate model
     - PASS, 11 of 11 ``dpd_clock_gate`` gates closed when the core reset
       arrived and held open in reset
   * - xcheck-netlist
     - ``xcheck-netlist`` on ``build/eco1/flow/final/dpd_adapter.v``
     - PASS (15.1 s)
   * - checks
     - ``checks`` on the final DEF, with 1.0's floorplan DEF as reference
     - PASS, 16 chains of 1195 or 1196 flops on ``clk`` and one of 614 on
       ``ring_clk``; the utilization of 65.91% is 1.0's start of placement
   * - scan-check
     - ``scan-check`` on the final netlist, chain lengths from the ECO log
     - FAIL, no ECO log. With 1.0's placement log in its place the trace
       and the shift passed (3.7 s)
   * - check-cells
     - ``check-cells`` on the final netlist
     - PASS, SLVT share 18.4%, gated share 99.3%
   * - power-ratios
     - ``power-ratios`` with the patched bench on the final netlist and its
       typical SPEF
     - PASS, 25.142, 7.316 and 2.183 mW, ratios 8.7% and 29.1%, the same
       as 1.0
   * - check-flow
     - ``check-flow`` on ``build/eco1/flow``
     - PASS, 0 of 8 failed, on the reports of the final stage
   * - pin-map
     - ``pin-map`` and ``pin-map-check`` on the final DEF, map compared
       with the committed ``doc/pin_map.rst``
     - PASS
   * - check-views
     - ``check-views`` and ``check-views-faults`` on the ECO's views, with
       1.0's LEF as reference
     - PASS, LEF equal to the reference, 8 of 8 faults caught

The check-flow item needs a word. 1.0's ``check_flow.py`` reads the checks of
whichever stage, route or final, wrote them last. The ECO does not redo 1.0's
route and repair stages, and its final stage writes the checks again after
the ECO's own routing. So we point the check at ``build/eco1/flow``, where
only the final stage exists, and the target fails unless the script reports
that it read the final stage. 1.0's route reports are never read. The final
stage's ``shift.log`` comes from the second session of 1.0's final target
(``flow/mode_check.tcl``), so the ECO must run that session too, or the
constraint-match item cannot run and fails.

Planted faults
--------------

.. list-table::
   :header-rows: 1

   * - Target
     - Fault
     - Caught by
   * - ``eco1-gate-faults``
     - ``u_skip0_gate`` enabled by ``skip[0]`` alone, assertions stripped
     - ``BENCH FAIL backpressure at 3.404 ns, core cycle 4: 0 edges of
       u_sequencer.u_skip0_gate.u_icg at an edge that takes the core reset``
       (first of the 12 tests to fail)
   * - ``eco1-gate-faults``
     - ``u_skip1_gate`` enabled by band 0's skip
     - ``BENCH FAIL silent ... core cycle 10816: 0 edges of
       u_sequencer.u_skip1_gate.u_icg ...``
   * - ``eco1-xcheck-fault``
     - ``u_skip0_gate`` enabled by ``skip[0]`` alone
     - ``clock gate not held open in reset: ...u_skip0_gate.u_icg... latches
       ENA 0 SE 0``
   * - ``eco1-floorplan-fault``
     - one flop's scan input cut from its net in the routed DEF
     - ``FAIL scan: ... lengths 1196 1196 978 ...; 3 problems``
   * - ``eco1-pin-map-check``
     - ``cap0_tvalid`` moved to the east edge of the final DEF
     - the map differs from the committed one (west 259 pins, east 75)
   * - ``eco1-check-views-faults``
     - 1.0's seven view faults, and an extra M8 obstruction in the LEF
     - ``FAIL abstract differs from the reference LEF: obstruction M8 has 2
       rectangles against 1``; without the reference the last copy passes
       every other item

1.0's gate checker does not know the skip gates and passed the first gate
fault (``workload`` and ``reset_core``), which is why the checker of the
patched copy is extended. The extended rule counts each skip gate's edges
from the kit cell, and expects one at exactly the rising edges that take the
core reset or the swap of a sample with the silent flag of the gate's band.
The swap is read after its edge, from ``phi_swap`` and ``cur_silent``, not
from the gate's enable.

Changes to 1.0's files
----------------------

Every new input is a make variable or a script option whose default gives
1.0's command lines, which we compared with ``make -n`` before and after:
``BENCH_INCDIR``, ``CHECKS_FLOORPLAN``, ``POWER_BENCH``, ``PIN_MAP_OUT``,
``CHECK_VIEWS_REFERENCE_LEF`` (``--reference-lef``), and the thread counts
``XCHECK_THREADS``, ``SCAN_THREADS`` and ``POWER_SIM_THREADS`` (only the
view check's file loop gained a space). The power
script takes its include folder from the bench's folder, which is ``tb`` by
default. The floorplan check now reads only a net's connections, because the
wire points of a routed DEF were read as pins and the script stopped. On 1.0's
placed DEF its report is the same as before.

Not run or open
---------------

* The first run was on 1.0's layout; the run on the ECO's layout is at the
  top of this record.
* 1.0's ``gate-check-mutants`` (12, 21, 93, 105) were not run on the patched
  RTL, because that target copies ``rtl/`` itself. The ECO leaves the units
  of those mutants alone.
* In the first run the reference LEF and the view LEF were both 1.0's, so
  the equality was trivial. On the ECO's layout the two are separate files
  and identical. The fault copy shows that a difference fails.
* The floorplan check's utilization item reads 1.0's floorplan DEF, so it
  repeats 1.0's figure whatever the ECO adds.

Running the checks on the ECO's layout
--------------------------------------

Once the ECO has written ``build/eco1/flow/final``, ``build/eco1/flow/views``
and its log, and ``build/flow`` holds 1.0's final and floorplan stages, run::

    make eco1-checks ECO1_STITCH_LOG=<the ECO log with "SCAN chain lengths:">

``ECO1_NEW_CELLS`` must name the skip gates as the ECO's netlist names them
(by default ``u_sequencer.u_skip0_gate.u_icg`` and
``u_sequencer.u_skip1_gate.u_icg``, as in the patched synthesis). ``eco1-check-faults`` runs the fault targets alone.
