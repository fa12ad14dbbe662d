Power runs
==========

The power targets compare the standard-cell power of three runs of the
testbench on the routed netlist: the sustained workload, tracking at a
quarter of the rate, and idle with the ring clock running. Idle must stay at
or below 15% of the sustained workload and quarter rate at or below 40%, and
at least 90% of the flops must sit behind clock gates.

The figures here are from the recorded sign-off run of commit 9d37913
(Release sign-off), ``make signoff SIGNOFF_FLAGS=--record THREADS=4`` from a
clean checkout, which ran ``make power-ratios`` and ``make check-cells`` on
its own final layout and wrote the files in ``build/checks/power/`` and
``build/checks/cells.txt``. The earlier figures, from the layout of commit
3395311 (Recorded sign-off run), are kept only in the table of ratios at the
end of the results.

Activity windows
----------------

Each test runs twice on the netlist (``scripts/power_ratios.py``). The first
run gives the test's length and the figures that the testbench prints. The
second dumps the activity of a window only:

* The window starts halfway through the training, between the testbench's
  ``train_from_ns`` and ``train_to_ns`` (``quarter_train_from_ns`` and
  ``quarter_train_to_ns`` for quarter rate), so that reset, configuration
  and the first block stay out of it.
* Its length is the largest whole number of update intervals that fits in
  4,500 ns, with the interval taken from ``update_cycles`` or
  ``quarter_cycles`` at 0.851 ns a cycle. An update is a burst of work
  followed by a wait, so a window of whole intervals holds the same share of
  both whatever phase it starts at.
* A test that prints no training window starts at the middle of its run and
  takes 4,500 ns.

The power session (``scripts/power_report.tcl``) reads each dump from the
window's start to its end only. The dump's time axis starts at the beginning
of the run, and reading all of it spread the window's activity over the time
before it, which was the cause of the first miss (Recorded sign-off run,
Power measurement).

.. list-table:: Windows, from the netlist runs
   :header-rows: 1

   * - Test
     - Run
     - Training (ns)
     - Interval
     - Window (ns)
   * - ``workload``
     - 42,123 core cycles, 35.846 us, 48 coefficient sets
     - 5,566 to 30,839
     - 617 cycles, 525.1 ns
     - 18,202 to 22,403 (8 intervals)
   * - ``quarter``
     - 59,725 core cycles, 50.826 us, 12 sets with ``THROTTLE`` = 2,576
     - 5,776 to 30,485
     - 2,576 cycles, 2,192.2 ns
     - 18,130 to 22,514 (2 intervals)
   * - ``idle``
     - 11,993 core cycles, 10.206 us, stopped, 256 beats taken
     - none printed
     - none, no update runs
     - 5,103 to 9,603 (middle of the run)

The idle run has no update, so its window spans no interval. The core is
stopped with both capture halves full and the ready low, and the ring clock
runs through the whole run. Which ring frames fall inside its window was not
looked at. In this run the netlist runs printed the same training windows
as the RTL runs of sign-off (5,566 to 30,839 ns for the workload and 5,776 to
30,485 ns for quarter rate). In the run of 3395311 they had differed by
220 ns. Only the netlist runs' windows are used.

Netlist, parasitics and corner
------------------------------

* Netlist: ``build/flow/final/dpd_adapter.v``, the final netlist of the
  recorded sign-off run of 9d37913, in the gate-level simulator at ``clk`` = 0.851 ns. The cell
  models are written by Yosys from the typical Liberty and carry no delays.
  The SRAM models are ``macros/*.sv``, with every register and memory word
  starting at zero.
* Database and parasitics: ``build/flow/final/final.odb`` with
  ``build/flow/final/dpd_adapter_typical.spef``, which holds the same
  extraction as the other corners.
* Corner: typical only, with the TT libraries of the three thresholds and
  the SRAMs' typical views.
* Constraints: ``constraints/func.sdc`` with the clocks propagated and
  ``scan_en`` held low.

The session annotated 392,200 pin activities in each test. The
standard-cell power is the sum of the Sequential, Combinational and Clock
groups of the power report. The Macro group is the SRAMs.

Results
-------

.. list-table:: Power at the typical corner, mW
   :header-rows: 1

   * - Test
     - Sequential
     - Combinational
     - Clock
     - Standard cells
     - SRAMs (estimate)
     - Total
   * - ``workload``
     - 6.359
     - 6.850
     - 11.933
     - 25.142
     - 103.827
     - 128.969
   * - ``quarter``
     - 1.747
     - 1.836
     - 3.734
     - 7.316
     - 27.618
     - 34.934
   * - ``idle``
     - 0.366
     - 0.356
     - 1.461
     - 2.183
     - 8.475
     - 10.659

From ``build/checks/power/ratios.txt``:

.. code-block:: text

   workload 25.142 mW
   quarter 7.316 mW
   idle 2.183 mW
   idle/workload 8.7 % (limit 15 %) PASS
   quarter/workload 29.1 % (limit 40 %) PASS
   power_ratios: PASS

The clock group is about half of the standard-cell power in the workload and
quarter-rate runs (47% and 51%), and 67% of it at idle, where the tree up to
the clock gates still toggles and little else does.

From ``build/checks/cells.txt``, written by ``make check-cells`` on the final
netlist in the same run (``scripts/check_cells.py``):

.. code-block:: text

   cells 98050
   cells_L 77038
   cells_R 3012
   cells_SL 18000
   slvt_share 18.4 % (limit 32 %)
   flops 19741
   flops_gated 19597
   gated_share 99.3 % (least 90 %)

A flop counts as gated when a clock gate drives its clock pin through
buffers and inverters only. The flop and gated counts are the same as on the
layout of 3395311, and the SLVT share of the cells rose from 13.3% there to
18.4%.

.. list-table:: The ratios across the change of measurement
   :header-rows: 1

   * - Run
     - Layout
     - Workload
     - Idle
     - Quarter rate
   * - whole time axis read (Back end at two lanes, Power)
     - 5620d73
     - 3.992 mW
     - 33.6%
     - 45.4%
   * - window read alone
     - 5620d73
     - 25.770 mW
     - 8.3%
     - 28.8%
   * - recorded sign-off run of 3395311 and its repeat
     - 3395311
     - 25.503 mW
     - 8.7%
     - 29.1%
   * - recorded sign-off run of 9d37913
     - 9d37913
     - 25.142 mW
     - 8.7%
     - 29.1%

SRAM power
----------

The SRAMs are the platform's stand-in memories, which have typical views
only, and their power is what those views state. It is an estimate, and it
lies outside the standard-cell power that the targets name, so the ratios do
not depend on it. At the workload the SRAMs draw 103.8 mW of the 129.0 mW
in the window.

The sign-off command's own power check read the whole workload run
(35,846 ns, typical) and gave 142.2 mW, of which 122.6 mW in the SRAMs and
19.6 mW in the cells. It includes reset, configuration and the first block,
which the windows leave out, so it is not used for the ratios. The IR
analysis uses the sign-off limits' SRAM estimates instead (integration
notes, SRAM estimates).

Not checked
-----------

* The activity comes from a simulation without cell delays, so glitch power
  is left out.
* Power was computed at the typical corner only.
* The SRAM power rests on stand-in views.
* The dumps were deleted after the session, so a window can only be read
  again by running the test again.
* Which ring frames fall inside the idle window, as above.
