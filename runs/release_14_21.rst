Releases 1.4 and 2.1: the sequencer mended and both lines laid out again
=========================================================================

Three faults of the sequencer showed at the ports of releases 1.3.1 and 2.0,
which share release 1.1's sequencer. Each needs an RTL change, so both
lines were laid out again with one patch, ``relayout/rtl.patch``, on top of
their own RTL: release 1.4 from release 1.3's RTL with 1.0's flow at 851 ps,
release 2.1 from release 1.1's RTL with the grade's flow at 800 ps. Both
keep 1.0's floorplan, pins and abstract.

Faults and mends
----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
   * - With the other band silent, a band's updates started 659 cycles apart
       at two lanes (263 at six), over the bound of 644 (236) and the
       specification's 617 (221).
     - An update waited before step 1 for the band's previous set to leave
       the port, 11 cycles and 24 beats after that set's step 6. With both
       bands active the other band's update hid the wait.
     - Only step 6, which overwrites the band's ``w`` that the port reads,
       waits. The engine stays in step 6 and issues nothing while the
       band's last set is in the port; ``set_pending`` is set when a set's
       step 6 ends instead of when its update starts. With ``coef_ready``
       high the wait never happens.
   * - A core reset that ended while the ring node was dividing for a
       ``LAMBDA`` write: the first block was decided with floor 1.
     - The silent flags compared the block energy with ``samp_floor``, a
       copy one cycle behind the pending floor. The late resend brought
       ``RUN`` = 1 and the floor in one word, and the first request of a
       full half used the old copy.
     - The flags use the pending floor, which is in force at the request,
       and ``samp_floor`` is gone.
   * - One ``INIT`` ran the init walk twice when the next control word
       reached the sequencer in the cycle of the take that consumed the
       command.
     - The arriving word's branch won over the take's clear, so the
       command stayed pending for the next request.
     - In that branch the command is ``ctl_init`` or a command still
       untaken.

The first form of the first mend added an engine state between step 4 and
step 6 (commit 375d7ab). Its netlist at 800 ps came out at 20,651 um2
against 20,560 um2 without the mend, with the hub 77 um2 larger although
its RTL did not change, and the grade then started placement at 67.15%
(at most 67%) with 1.67% more standard-cell area than the same RTL at
851 ps (budget 1.5%). Synthesizing each mend alone put the growth on that
state (fix 1 alone 20,653 um2, fix 2 alone 20,585, fix 3 alone 20,572). The
form that holds step 6's issue keeps the engine's eight states and gives
20,582 um2 (commit 3cacf70), and the grade's floorplan check passes at
66.94% and 1.44%.

Tests
-----

Each fault has a case in the bench of both lines, inside an existing run
(``relayout/bench.patch`` for 1.4, ``relayout/bench_grade.patch`` for 2.1,
vectors from ``tests/cases/sequencer_cases.py``):

* ``silent``: band 1 silent for block 0, every set-to-set interval within
  1224/L + 32 and at the table's 617, across the block switch; then a
  lone-band stretch with ``coef_ready`` stalls and one stall of 10,304
  cycles, in which ``UPDATES`` must hold and 24 sets must match the model.
* ``reset_core``: the fault report's timing, a core reset from ring cycle 8
  of a ``LAMBDA`` write for 64 cycles, then a full block whose band 0 lies
  under ``FLOOR`` = 5; band 0 must be skipped for the block and its
  ``SKIPPED`` count rise by 254. A sweep puts the reset's end 9 to 19 ring
  cycles after the write's first byte.
* ``control``: ``THROTTLE``, ``CTRL`` = 3 and ``THRESHOLD_SET`` back to back,
  the start closed in on the cycle in which the word after the ``INIT``
  meets the take, one walk per trial and every set equal to the model's.

``make r14-bench-faults`` and ``make r21-bench-faults`` take the sequencer
patch out of a copy of each line and require each run to fail with its
case's message:

.. code-block:: text

   1.4 unmended: silent caught, BENCH FAIL silent at 164286.827 ns, core cycle 193051: set 1 (band 0) starts 659 cycles after set 0, over the bound of 644 cycles at 2 lanes
   1.4 unmended: reset_core caught, BENCH FAIL reset_core at 76649.570 ns, core cycle 90070: the first set after a core reset from ring cycle 8 of a LAMBDA write has band 0 held 0: band 0 at E >> 16 = 3
   1.4 unmended: control caught, BENCH FAIL control at 711745.339 ns, core cycle 836363: no set within 644 cycles of set 7: an init walk before set 8 besides the one before set 6 for a single INIT
   2.1 unmended: silent caught, BENCH FAIL silent at 154774.800 ns, core cycle 193468: set 1 (band 0) starts 659 cycles after set 0, over the bound of 644 cycles at 2 lanes

On the mended RTL the three runs pass in the simulator and in Verilator
(zeros and three random start states), and the silent run reports "band 0
alone up to 617 cycles, both bands up to 617, 617 at the switch of blocks".
The collision of the third fault was hit at 9 of 67 start offsets, 100 ps
apart, all within one clock period; the bench finds that period by a
search at the ports and fails if the two landings are out of order. The
case's start figure holds at two lanes only. The cases added 195,111 core
cycles to ``reset_core``, 105,910 to ``control`` and 36,510 to ``silent``
on 1.4; the twelve runs in Verilator still take about 11 s together.

The engine unit bench on the mended sequencer passes at one to six lanes,
with an update interval of 617 cycles at two lanes and 221 at six.

Layouts
-------

Both flows ran from the patched copies with the settings of their line and
no change to a flow script. In the development build (eight threads,
about five minutes a flow):

.. list-table::
   :header-rows: 1

   * - Figure (flow's own reports)
     - 1.4 at 851 ps
     - 2.1 at 800 ps
   * - start utilization
     - 66.43% (target 66 +- 1)
     - 66.94% (at most 67)
   * - standard-cell area against the reference
     - not held (the RTL has grown since 1.0)
     - 13,277.0 against 13,088.1 um2, +1.44% (budget 1.5%)
   * - setup WNS at SS, final stage
     - +11.30 ps (``u_gain`` product)
     - +11.43 ps
   * - hold WNS at FF, final stage
     - +5.97 ps
     - +3.85 ps
   * - global-route overflow before detailed routing
     - 164 gcell edges
     - 132 gcell edges
   * - router markers
     - 0
     - 0

The grade's routed stage alone leaves hold at -1.04 ps at the fast corner,
which the flow's own ECO stage repairs; CI first read the routed stage and
failed there (runs/ci.rst), and now takes both flows through the final
stage. The timing view of the fast corner, written in its own session
from the hand-off SDC without driving cells, reports -3.55 ps of hold on
1.4 and +1.72 ps on 2.1; the sign-off's hold at FF with the design's SDC
is below. The final DEF of each line came out byte for byte equal in the
development build and in the recorded run's empty build (SHA-256
4602d8d399817d24 for 1.4, 9ac264bf1a37ed65 for 2.1).

Sign-off
--------

The sign-off of the two releases is the later run of ``make signoff`` on
commit 9ad2235, from start to end with the lock check (run record "Sign-off
of releases 1.4 and 2.1: make signoff on commit 9ad2235"). This section
records the earlier runs on the way, whose figures that run repeats.

A trial sign-off of 1.4 on the development build passed 28 checks and
failed only ``record``, since ``runs/signoff.csv`` had no row for the new
configuration yet (4,175 s). A timing trial of 2.1 (``--only
slack,electrical,corners``) passed with +14.7 ps of setup at SS and +4.4 ps
of hold at FF.

The recorded run is ``make signoff SIGNOFF_FLAGS=--record THREADS=8
SIGNOFF_THREADS=8`` on a clean checkout of 2daadbe with ``build/`` empty.
It builds 1.0's layout (342 s, 3.4 GB), then signs off 1.4 and 2.1 in turn
with all of their own checks.

.. code-block:: text

   SIGNOFF PASS dpd_adapter_1175: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.020742 hold_slack_ns=0.005284 ... update_cycles_over_bound=-27
   sign-off-1.4: wall 3948 s, peak resident memory 25.7 GB, exit status 0

1.4's own checks all passed in that run (``make r14-signoff: every step
passed``, 6,390 s for the part): early check, router and slack check, proof
of the final netlist (51 s), the twelve bench runs, the sequencer runs on
the unmended sequencer (three of three caught), the engine unit bench at
one to six lanes (617 cycles at two lanes, 221 at six), the skip-count and
ceiling-history unit benches, the clock-gate and reset checks on the RTL,
floorplan check and its two faults, scan shift through 17 chains, the
netlist reset check and its fault, cells (SLVT 17.9%, gated flops 99.3%),
power ratios (idle 8.8%, quarter rate 29.4%), flow reports, pin map and the
view checks against 1.0's LEF with their faults.

To save time, 2.1's part did not wait for 1.4's own checks.
The shell of ``make signoff`` that would have started it was stopped while
1.4's checks ran (1.4's part ran on to its end), and ``make g1250-signoff``
was started by hand in the same build with the same flags, wrapped in the
same memory measure. Its own shell was then stopped once the sign-off
command had started, and its remaining steps (early check, router and
slack check, proof, benches, sequencer runs on the unmended sequencer, unit
benches, clock-gate and reset checks, ``g1250-checks``) were run by hand
beside the sign-off with ``make -k``, so that each ran even if one before
it failed. Every command is the one that ``make signoff`` runs; only their
order and overlap differ.

.. code-block:: text

   SIGNOFF PASS dpd_adapter_1250: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=147.82 period_ns=0.8 setup_slack_ns=0.014701 hold_slack_ns=0.004423 ... update_cycles_over_bound=-27
   sign-off-2.1: wall 3419 s, peak resident memory 27.6 GB, exit status 0

2.1's own checks all passed (33 min beside the sign-off): early check,
router and slack check on the final stage, proof (49 s), the twelve bench
runs at 800 ps, the sequencer runs on the unmended sequencer (three of
three caught), the skip-count unit bench, the clock-gate and reset checks
on the RTL, and ``make g1250-checks: every step passed`` (floorplan at
66.94% and +1.44% with its four faults, scan shift, netlist reset check and
its fault, cells with SLVT 18.4% and gated flops 99.3%, power ratios idle
8.9% and quarter rate 29.8%, flow reports, pin map, view checks against
1.4's LEF with their faults). The usage file's line for ``release-2.1``
(32 s, exit status 2) is the stopped shell of ``g1250-signoff``, not a
result. Lock is not applicable in the clean checkout, which has no locked
copies beside it; the trial of 1.4 on the development build passed it.

.. list-table:: Sign-off figures of the recorded run
   :header-rows: 1

   * - Figure
     - 1.3.1 (recorded run of f32965f)
     - 1.4
     - 2.0 (recorded run of f32965f)
     - 2.1
   * - setup, func at SS
     - +27.3 ps
     - +20.7 ps
     - +7.8 ps
     - +14.7 ps
   * - hold, func at FF
     - +6.1 ps
     - +5.3 ps
     - +3.1 ps
     - +4.4 ps
   * - equiv, registers proved
     - 19,845 of 19,845
     - 19,829 of 19,829
     - 19,843 of 19,843
     - 19,827 of 19,827
   * - update interval, both bands / one band silent
     - 617 / 659
     - 617 / 617
     - 617 / 659
     - 617 / 617
   * - placed cells
     - 99,533
     - 98,172
     - 100,663
     - 102,602
   * - clock slew, typical
     - 31.2 ps
     - 31.0 ps
     - 23.0 ps
     - 38.1 ps
   * - static IR drop, VDD / VSS
     - 1.64% / 1.06%
     - 1.65% / 1.04%
     - 2.15% / 1.08%
     - 1.90% / 1.08%
   * - power (sign-off, workload)
     - 142.26 mW
     - 142.21 mW
     - 147.5 mW
     - 147.82 mW
   * - mutants caught, all / control
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20

The eight survivors are the eight of the earlier releases (runs/mutants.rst);
survivor 21 now lies on the sequencer's step 1 decode at its new line. The
lone-band intervals of 1.3.1 and 2.0 (659) come from the unmended-sequencer
runs, not from their recorded runs. Commits after 2daadbe change CI's
composition (45573e3), two make prerequisites (b0db985), documents and
records; no design, constraint or layout input.

Not run: the release bars (``--release``) on 1.4 and 2.1. CI passed alone
in 2,110 s, over its 30-minute aim (runs/ci.rst).

