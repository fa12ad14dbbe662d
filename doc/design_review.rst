Design review
=============

The plan was reviewed from the requirements and the plan alone, before any
design work, by working concrete cases through it. Each finding below was
fixed in the plan and then in the specification. A second reading of the plan
added R11 to R15. The last column names the test or run that covers the case;
``make model`` runs the model checks and ``make bench`` the testbench runs.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Step 5 written as ``(P - g pi^H) / lambda`` with ``g`` rounded first
       rounds entries (i, j) and (j, i) differently. The anti-Hermitian part
       then grows by ``1 / lambda`` at every update until ``P`` saturates.
     - serious
     - Step 5 forms ``p_i conj(p_j)`` exactly and scales it by ``r`` and by
       ``1 / lambda`` with one odd-symmetric rounding each and symmetric
       saturation, so ``P`` stays exactly Hermitian.
     - model check ``hermitian`` (20,000 updates per band at lambda = 0.98);
       bench ``workload`` and ``saturation`` bit-exact against the model;
       engine unit case ``narrowing`` (every lane and hub narrowing at its
       clip edges and ties)
   * - R2
     - The first gap budget counted 1200 lane MACs and served the last alpha
       terms in one cycle. With 51 issue cycles a row the interval missed the
       bound at five and six lanes.
     - serious
     - ``r`` is applied at the scaler a few cycles after the step 5 read, and
       step 2 is issued inside the gap. ``G = 18 + L``, 322 cycles at L = 4.
     - RTL assertion on G; bench ``workload`` figure ``update_cycles``
       against the goal
   * - R3
     - The kit's register-file model has one address and one clock, the
       64 x 28 macro has no model, and the 256 x 128 model ORs a write into
       the old word.
     - serious
     - The project's own models, written from the Liberty pins, stand under
       the wrappers and are named to sign-off.
     - unit benches ``unit-front`` and ``unit-engine`` (overwrite and read
       back, read while writing another word); bench on the netlists
   * - R4
     - With one band's carrier off, ``P`` of that band is divided by
       ``lambda`` in 21 unexcited directions at every update, and the other
       band's three cross-band directions wind up the same way.
     - serious
     - An update is skipped while its band is below the block power floor.
       While the other band is below its floor, the cross-band terms are
       zero. Status shows both.
     - model check ``silent``; bench ``silent``
   * - R5
     - The tap history ran across a half switch, so two regression rows in
       each block mixed samples of two blocks.
     - minor
     - Each half is its own block; its first two samples only fill the tap
       history.
     - model check ``block_local``; bench ``workload`` counts of sets per
       block
   * - R6
     - A synchronous reset does not reach flops behind a clock gate whose
       enable is low, so after power-up the capture ready can stay unknown.
     - serious
     - Every clock gate is held open while its domain's reset is asserted.
     - four-state simulation from all X (``make xcheck``); bench reset runs
   * - R7
     - A forgetting-factor change landing inside step 5 scales part of ``P``
       by the old and part by the new factor. A threshold set change or a
       stop inside an update gives a mixed basis vector.
     - serious
     - Control values are sampled only at a sample boundary and apply to
       both updates of that sample. ``APPLIED`` reports where they took
       effect.
     - bench ``control`` (changes at many offsets, bit-exact against both
       possible landings)
   * - R8
     - With the ring out of reset and the core held in reset, writes to the
       ring registers never reach the core, which then runs on defaults.
     - serious
     - The ring node keeps every control register and sends all of them again
       after each core reset. Threshold writes during a core reset are
       refused.
     - bench ``reset_core`` and ``ring``
   * - R9
     - A 128-beat capture burst holding the single SRAM port delays the basis
       read by up to 128 cycles.
     - serious
     - A basis read always wins the port; the capture ready is low in that
       cycle.
     - bench ``workload`` with ``tvalid`` held high; bench ``backpressure``
   * - R10
     - The hub's buffers alone need about 6,000 flops, which the first cell
       estimate left out, so the outline was too small.
     - minor
     - The hub is budgeted at 10,000 cells and the outline follows the
       measured synthesis.
     - per-module cell table of the first synthesis in the run records
   * - R11
     - Holding the cross-band rows and columns of ``P`` while the other band
       is silent makes ``P`` indefinite, so ``lambda + alpha`` can turn
       negative when the other band returns.
     - serious
     - The coupling entries between the cross-band terms and the other 21
       are written as zero; only the 3 x 3 cross-band block is held.
     - model check ``definite`` (smallest eigenvalue of ``P`` after the other
       band returns); bench ``silent``
   * - R12
     - In an active band whose envelope stays below the top thresholds, the
       top slices are never excited, and their diagonal entries of ``P``
       double every 693 updates at lambda = 0.999 until they saturate.
     - serious
     - An update whose step 1 reads a diagonal entry above 4.0 runs with
       ``lambda = 1``, so those entries stop growing.
     - model check ``windup`` (20,000 updates per band with unexcited
       slices); bench ``saturation``
   * - R13
     - A collision that lowered only one port's ready, followed by a core
       reset, left the two capture streams misaligned by one beat for good.
     - serious
     - Both ready outputs are one internal ready, the capture mux raises both
       ``tvalid`` together, and a beat is written only when both are high,
       so beats transfer on both ports together or not at all. An assertion
       checks the mux's rule.
     - bench ``backpressure`` and ``reset_core`` (bit-exact after the reset)
   * - R14
     - Pending control values applied only at a matrix read never take effect
       while both bands are silent, and a new threshold set came after the
       basis vector had already been formed.
     - serious
     - Values are sampled when the basis request of a sample is issued, and
       every cycle while the sequencer is idle.
     - bench ``control`` and ``idle``
   * - R15
     - A threshold write in flight when a core reset begins was cleared by the
       reset and then either never answered or answered as done.
     - serious
     - The ring node answers a threshold write only after the core's
       acknowledge, and refuses it when a core reset comes first.
     - bench ``ring``; unit bench ``unit-ring``

Findings of the sign-off runs
-----------------------------

These came from the sign-off command's checks on the layout rather than from
a reading of the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R16
     - The lanes' row and ``p`` stores, the coefficient queue and the error
       negation used indexes and widths that can leave their range in states
       that no input reaches. Simulation and the netlist drop such a write,
       while a reading of the RTL that truncates the index writes another
       entry, so the rtl check listed 2,036 registers as different and the
       equivalence proof needed the reference's x as don't-care.
     - minor
     - Every store, bank, lane, queue and buffer index is in range by
       construction, and the estimate ``yhat`` is widened before it is
       negated. The function is unchanged in every reachable state.
     - sign-off rtl check without an exception list; equivalence proof
       without don't-care; bench runs bit-exact as before


The 1.25 GHz grade
------------------

The plan's section on the grade was reviewed in the same way before the
grade's layout began, from the requirements, the plan, the released design's
documents, run records, constraints and flow scripts, the SRAM and cell
Liberty and the sign-off command's documentation, by reading only. The
clock-tree OCV arithmetic, the crossings at 0.800 ns and the testbench's
frame and window lengths at 800 ps were found sound. Hold in the shift mode
under useful skew was not quantified.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - ``cap0_tvalid`` reaches the enable of the capture unit gate, which
       hangs on a quadrant driver about 200 ps ahead of the port registers'
       mean arrival (370.4 ps at SS). At 800 ps that leaves 800 - 26 - 340 -
       370.4 - 55.6 = +8 ps before the input driver's 24 to 34 ps, so this
       class is near -20 ps and probably the block's worst. ``coef_ready``
       into the coefficient port's gates is near 0 ps.
     - serious
     - Port inputs into early-clocked gates are the first class to close.
       The plan moves those gates down the tree, judged at the tree stage.
       The layout kept the tree and gave these gates the SLVT gate cell
       instead (see the run record for why).
     - the grade's sign-off slack and port checks in ``func`` at SS, and the
       worst paths before and after in the run record of the grade
   * - S2
     - A floorplan derived from the netlist's area grows by a row pair at
       0.85% more area (474 to 476 rows, 35,293 um2 over the 35,007 um2
       goal) and changes the LEF. Pinned at 1.1's die instead, 5% more area
       starts at 68.1%.
     - serious
     - The floorplan reads die, core and pins from the released floorplan.
       Start utilization at most 67%, synthesis within 1.5% more
       standard-cell area than 1.1's netlist.
     - the grade's floorplan check (utilization, released outline, area
       budget), the outline goal, the view check against 1.1's LEF
   * - S3
     - A later SRAM clock gains a read path nothing, since the SRAM read has
       about 540 ps in hand at 800 ps, and costs hold padding at one to one
       against the 50 ps SRAM hold.
     - minor
     - The SRAM clock advance stays as it is.
     - the grade's sign-off hold at FF on the SRAM inputs
   * - S4
     - A path with slack s at 851 ps has s - 51 ps at 800 ps, so the
       sign-off's worst path needs 24 ps and the flow's 33 ps, not 51.
     - minor
     - Arithmetic corrected in the plan.
     - the path classes at 851 and 800 ps in the run record
   * - S5
     - A first set of the grade's limits scaled the SRAM powers for IR by
       1250/1175, while the specification gives fixed figures.
     - minor
     - The limits keep the specification's figures.
     - the grade's sign-off ir check
   * - S6
     - Running the three releases side by side in ``make signoff`` was not
       measured for memory, and 1.1 starts from 1.0's final database.
     - minor
     - 1.0 and 1.1 run in turn, and the grade after them or, once both peaks
       are measured, beside them.
     - wall time and peak memory in the run record of the grade

Release 1.2: spare cells
------------------------

The plan's section on spare cells was reviewed in the same way before the
spare stage was written, from the requirements, the plan, the released
project's scripts and records, the kit's cell library and the sign-off
command's documentation, by reading only. The group size and count, the
gated share, CI's time, and timing, IR, power and the LEF were found sound
by that reading, since no functional net changes. Whether the equivalence
checks pair registers that have no fanout could not be settled by reading,
so the two-group trial ran them first.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The final fill puts decaps in every gap of four sites or more, so
       fillers cover only the last one to three sites. With fillers alone
       taken out and decaps kept, no free run holds an ``INVx2`` (4 sites),
       let alone an ``SDFHx1`` (25).
     - serious
     - The stage counts fillers and decaps in a group's box as free, takes
       out those under the new cells, and the final stage fills again.
     - the stage's placement (every group placed, 0 cells moved by the
       placer's check) and the frozen check, which leaves fill out of its
       figures
   * - P2
     - With RVT logic cells and ties, which the flow loads no Liberty for,
       the ties would not be constants and the spare flops' D, SI and SE
       would be unconstrained endpoints, failing the flow check in CI.
     - serious
     - Logic cells, ties and flops are LVT; the gate is the design's RVT
       ``ICGx1``.
     - the flow check's unconstrained-endpoint item on 1.2's final stage
       (``make spare-checks``)
   * - P3
     - Spare flops with their clocks tied low are unclocked register pins,
       which the sign-off's constrained check fails in both modes at every
       corner.
     - serious
     - The flops are clocked through the group's gate, whose clock joins a
       leaf net of the tree. The clock tree is not kept in the frozen check,
       and the leaf nets count into the bound on rerouted nets. A two-group
       trial ran the constraint, equivalence, frozen and LVS checks first.
     - the trial's ``--only`` runs and the sign-off's constrained and
       clocks checks on 1.2
   * - P4
     - The floorplan check reports every scan flop on no chain, so the spare
       flops fail it; the reset check's probe could not tell a spare gate
       from the design's own.
     - serious
     - The floorplan check and the scan trace count spare flops apart and
       pass them only off every chain with D, SI and SE on a tie. The reset
       check exempts a spare gate only where its gated clock drives spare
       flops alone, and holds any other spare gate to the rule.
     - ``make spare-floorplan-check`` and ``spare-xcheck-netlist``, each
       with its planted fault (a spare flop's D on ``cap0_tvalid``, a
       functional flop clocked by a spare gate), and ``spare-scan-fault``
   * - P5
     - Four releases in ``make signoff`` take about 4.8 hours, so one
       re-run of 1.2's sign-off would push a session past its limit.
     - serious
     - ``make signoff-1175`` runs the 1.175 GHz line alone and ``make
       spare-signoff`` runs 1.2's part alone on an existing build.
     - wall time and peak memory of each part in 1.2's run record
   * - P6
     - A cap of 16 loads on each tie would not serve a group's 29 low
       inputs with one tie.
     - minor
     - One ``TIELOx1`` drives the group's 29 low inputs inside its box. The
       Liberty and the constraints set no fanout or load limit on it.
     - the sign-off's electrical check
   * - P7
     - A spare flop linked into chains 0 to 6 makes one of 1,201 flops
       against 1,199. A spare flop behind a gated leaf clocks only while
       that leaf's functional gate is enabled.
     - minor
     - A later fix links into chains 7 to 15 and notes the inversion, and
       moves the group gate's clock to an ungated net where needed. The
       spare list names each group's leaf and whether it is gated.
     - the later fix's own scan check and review; the spare list

Release 1.3: ceiling history, a metal-only change
--------------------------------------------------

The plan's section on release 1.3 was reviewed in the same way before the
delta was written, from the requirements, the plan, the released project's
RTL, documents, records and checks, the kit's Liberty of the flop and the
clock gate, and the sign-off command's documentation, by reading only. The
set, clear and read terms against the ring node's reply state, the spare
budget of groups 57 and 66 with cells from groups 65 and 56, chain 16
growing from 646 to 648 flops with its inversion unchanged, the frozen keys
and the run times were found sound by that reading. Which nets of 1.2's
netlist carry the terms, and how the two equivalence tools pair registers
with spare names, could not be settled by reading, so the delta was written
from the netlist and a trial ran the tools on its first routed layout.

.. list-table::
   :header-rows: 1

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run that covers it
   * - M1
     - Clocked through group 66's gate with its enable tied high, the two
       state flops would see no rising edge in the flow's timer, so their
       paths would go untimed and CI's unconstrained-endpoint check would
       fail. The hold paths would first be timed in the full sign-off.
     - serious
     - The flops' clock pins move from the gate's output to the gate's own
       ungated ``ring_clk`` leaf, and the gate stays a spare. Two ungated
       flops leave the gated share at 99.3%.
     - ``make eco2-check-flow`` (the flow's unconstrained-endpoint item on
       1.3's final stage, in CI) and the trial's ``constrained`` run
   * - M2
     - CI's proof follows the reference synthesis's hints. In ECO 1 cells
       that the RTL lacked left the checker with no register pairing, and
       1.3's registers keep their spare names.
     - serious
     - The gate leaves the clock path (M1), and the trial on the first
       routed layout ran the proof and the sign-off's ``equiv`` and
       ``rtl``. Their outcome and what followed are in the run record of
       release 1.3.
     - the trial's proof and ``equiv`` run, then ``make eco2-equivalence``
       in CI
   * - M3
     - The plan said both bits read 0 at the first read after a ring reset.
       With the core's flag still set, fresh status arrives a few ring
       cycles after a ring reset alone and sets bit 8, so a read that starts
       in the first cycle after the reset returns 1. A band stopped by
       ``RUN`` = 0 after an update at the ceiling reads 1 at every poll.
     - minor
     - Bit 8 (9) is defined as "bit 4 (5) has read 1 since the last read of
       ``STATUS`` or the ring reset", and both cases are stated in the
       specification and the interface notes.
     - bench tests of a ring reset alone with the core's flag set and a read
       in the first cycle after it, and of ``RUN`` = 0 after a ceiling update
   * - M4
     - The plan said an episode shows for at least two update intervals.
       With the other band silent a band updates back to back and rewrites
       its flag at each update, so an episode can show for one interval,
       about 620 cycles.
     - minor
     - The figure is corrected. One interval is still over 50 ring cycles
       against a status word every few, so the sticky bit catches it.
     - a bench test of a one-update episode with the other band silent
   * - M5
     - CI took 1,610 s before 1.2 and 1,836 s in the one run with 1.2's
       steps beside other runs; three more minutes for 1.3 would take it
       past the 30-minute aim.
     - minor
     - CI proves the last netlist of each line: 1.3's proof and bench
       replace 1.1's and 1.2's in CI, and those move to ``make signoff``.
       Every stage still runs, since 1.3 starts from 1.2's database.
     - CI measured alone before and after, in the CI record
