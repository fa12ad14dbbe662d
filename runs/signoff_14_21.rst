Sign-off of releases 1.4 and 2.1: make signoff on commit 9ad2235
=================================================================

The command
-----------

``make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_THREADS=8`` on a
clean checkout of commit 9ad2235, with ``build/`` empty and the locked
copies of the limits and testbench beside the checkout, so that the
sign-off's lock check ran. The run was started once and ran to its end
without being stopped, split or helped by hand. ``make signoff`` runs its
parts in turn (``SIGNOFF_BESIDE`` off): release 1.0's layout, then release
1.4's part, then release 2.1's part, so that one sign-off command runs at a
time. No other build or check ran on the machine beside it.

.. code-block:: text

   layout-1.0: wall 338 s, peak resident memory 3.4 GB, exit status 0
   sign-off-1.4: wall 3807 s, peak resident memory 27.8 GB, exit status 0
   release-1.4: wall 6098 s, peak resident memory 27.7 GB, exit status 0
   sign-off-2.1: wall 3801 s, peak resident memory 27.7 GB, exit status 0
   release-2.1: wall 6115 s, peak resident memory 27.7 GB, exit status 0
   make signoff: every step passed

Whole run: 12,551 s (3 h 29 min), from 18:09 to 21:38 UTC on 2026-12-26. The peak of the sign-off command is measured on its own
process tree, the peak of a part on the part's tree; the two parts never
overlapped.

Release 1.4
-----------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS dpd_adapter_1175: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=142.21 period_ns=0.851 setup_slack_ns=0.020742 hold_slack_ns=0.005284 ... update_cycles_over_bound=-27

Every own check passed (``make r14-signoff: every step passed``): the
early check on the placed design, the router and slack check on the final
stage (8 of 8), the proof of the final netlist against the RTL (52 s), the
twelve bench runs, the three sequencer cases on the unmended sequencer
(each failed with its own message), the engine unit bench at one to six
lanes (617 cycles at two lanes), the unit benches, the clock-gate and reset
checks on the RTL, the floorplan check and its two faults, scan shift
through 17 chains, the netlist reset check and its fault, cells (SLVT 17.9%,
gated flops 99.3%), power ratios (idle 8.8%, quarter rate 29.4%), flow
reports, pin map and the view checks against 1.0's LEF with
their seven faults.

Release 2.1
-----------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   SIGNOFF PASS dpd_adapter_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=147.82 period_ns=0.8 setup_slack_ns=0.014701 hold_slack_ns=0.004423 ... update_cycles_over_bound=-27

Every own check passed (``make g1250-signoff: every step passed``): the
early check, the router and slack check on the final stage (8 of 8), the
proof of the final netlist (38 s), the twelve bench runs at 800 ps, the
three sequencer cases on the unmended sequencer (each failed with its own
message), the skip-count unit bench (four runs), the clock-gate and reset
checks on the RTL, and ``make g1250-checks: every step passed``: the
floorplan check (66.94% at the start of placement, standard cells +1.44%
against the reference) and its four faults, scan shift through 17 chains,
the netlist reset check and its fault, cells (SLVT 18.4%, gated flops
99.3%), power ratios (idle 8.9%, quarter rate 29.8%), flow reports, pin map
and the view checks against 1.4's LEF with their seven faults.

Figures
-------

Both sign-off reports give the same verdict on every check as the earlier
recorded run of commit 2daadbe, and every figure of both reports is equal
to that run's but the bench's simulation time (1.4: 9.955 s against 10.149
s; 2.1: 10.45 s against 9.487 s); the lock check, not applicable there,
passed here. ``runs/signoff.csv`` was written again with the same rows. The
final DEFs have the same SHA-256 as in that run and in the development
build: 4602d8d399817d24 (1.4) and 9ac264bf1a37ed65 (2.1). The README's
figures come from this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4
     - 2.1
   * - checks passed
     - 28 (lock included)
     - 28 (lock included)
   * - setup, func at SS
     - +20.7 ps
     - +14.7 ps
   * - hold, func at FF
     - +5.3 ps
     - +4.4 ps
   * - equiv, registers proved
     - 19,829 of 19,829
     - 19,827 of 19,827
   * - update interval, both bands
     - 617 cycles
     - 617 cycles
   * - power (sign-off, workload)
     - 142.21 mW
     - 147.82 mW
   * - coverage, lines / branches
     - 99.87% / 98.39%
     - 99.87% / 98.38%
   * - mutants caught, all / control
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20

Not run: the release bars (``--release``) on 1.4 and 2.1.
