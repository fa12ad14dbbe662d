Release notes
=============

``dpd_adapter`` is released in two lines. Releases 1.0 to 1.3, 1.3.1 and
1.4 form the 1.175 GHz line (core clock 851 ps), in which releases 1.1 to
1.3 were made on the routed layout of the one before them and 1.4 is laid
out anew. Releases 2.0 and 2.1 are the 1.25 GHz grade (800 ps), each laid
out anew from release 1.1's RTL. The figures of 1.0 to 1.3 are compared in
the last section, `Figures of releases 1.0 to 1.3`_, and those of the other
releases are in their own sections.

Releases 1.4 and 2.1
--------------------

Releases 1.4 and 2.1 mend three faults of the sequencer that releases 1.1
to 1.3.1 and 2.0 share: with the other band silent a band updated every
659 cycles at two lanes, over the bound of 644; a core reset that ended
while the ring node divided for a ``LAMBDA`` write let the first block be
decided with floor 1; and one ``INIT`` could run the init walk twice. One
RTL patch, ``relayout/rtl.patch``, mends them in both lines: step 6 alone
waits for the band's last coefficient set to leave the port, the silent
flags use the floor in force at the block's first request, and a control
word that arrives with the take of an ``INIT`` leaves the command
consumed. Each fault has a case in the bench of both lines, inside an
existing run, and each case fails on the unmended sequencer
(``make r14-bench-faults``, ``make r21-bench-faults``).

Both lines are laid out again rather than changed by ECO. Release 1.4 is
release 1.3's RTL with the patch, laid out at 851 ps with 1.0's flow and
settings (``relayout/``, ``build/r14/``); release 2.1 is release 1.1's RTL
with the patch, laid out at 800 ps with the grade's flow (``grade/1250/``,
``build/g1250/``). Both read 1.0's floorplan, so the outline, pins, macros,
straps and abstract are unchanged, and every mask is new. Neither has
spare cells. The stages, proofs and checks of releases 1.1 to 1.3.1 stay
under ``eco/`` with their targets, and ``make signoff`` and CI no longer run
them; they ran last in ``make signoff`` at commit 6f73a7a. The patches of
1.1 and 1.3 are still applied, to 1.4's and 2.1's copies. Release 2.0
builds from commit 6f73a7a. The run record is "Releases 1.4 and 2.1: the
sequencer mended and both lines laid out again", and
``runs/layout_1.4.png`` is 1.4's routed layout.

One run of ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
commit 9ad2235, ``build/`` empty, ran from start to end, the two releases
in turn, and gave SIGNOFF PASS for 1.4 (28 checks, 3,807 s, 27.8 GB) and
for 2.1 (28 checks, 3,801 s, 27.7 GB), the lock check among them, with
frozen, antenna, rebuilt, levels, faults and record not applicable, and
every own check of each passed (run record "Sign-off of releases 1.4 and
2.1: make signoff on commit 9ad2235"). Figures of
1.4: setup +20.7 ps at SS, hold +5.3 ps at FF, shift +412.8/+5.3 ps, equiv
19,829 of 19,829 registers, clock slew 31.0 ps, IR 1.65% (VDD) and 1.04%
(VSS), 142.21 mW, idle 8.8% and quarter rate 29.4% of full load, 98,172
placed cells, SLVT 17.9%. Figures of 2.1: setup +14.7 ps, hold +4.4 ps,
shift +353.0/+4.4 ps, equiv 19,827 of 19,827, clock slew 38.1 ps, IR 1.90%
and 1.08%, 147.82 mW, idle 8.9% and quarter rate 29.8%, 102,602 placed
cells, SLVT 18.4%. The update interval is 617 cycles in both, with both
bands active and with one band silent. Mutants: 26 of 30 and 16 of 20, the
same eight survivors as before.

Open items of 1.4 and 2.1: no spare cells, so a later metal-only change
needs spare cells placed first; the release bars (``--release``) were not
run; the ``INIT`` collision case starts from a figure that holds at two
lanes only and finds the colliding cycle by a search at the ports; STATUS
bit 6 reads 0 while an ``INIT`` waits behind a requested sample (stated in
the interface notes); global-route overflow of 164 (1.4) and 132 (2.1)
gcell edges before detailed routing; CI took 2,497 s alone on a fresh
clone of d7a7f55, over its 30-minute aim.

Release 1.3.1
-------------

Release 1.3.1 is release 1.3's layout, unchanged, signed off. The chip takes
it with 1.3's masks, and its function, abstract and views are 1.3's. Only
the sign-off's reference of equivalence changes. Release 1.3 was compared
with a flat resynthesis of the patched RTL, which builds the lanes' and the
gain unit's multipliers another way than 1.0's synthesis, whose cells 1.3
keeps, and 146 product registers stayed undecided. The reference of 1.3.1 is
assembled as the change was made: 1.0's synthesis for every instance whose
module no patch changes, and the patched RTL's synthesis for the top level,
the ring bridge, the ring node, the status channel (whose parameters the
bridge changes), the sequencer and its two new skip-count clock gates.
Because both runs optimize over module borders and rename every port, the
two are joined at registers, memories and ports (``make eco2-reference``).
The equivalence checker proves the assembled reference equal to the patched
RTL, and fails on one whose ring node is taken from 1.0.

In the recorded run (``make signoff SIGNOFF_FLAGS=--record`` on commit
f32965f, ``build/`` empty) the sign-off of 1.3.1 gave SIGNOFF PASS with 28
checks. equiv proved all 19,845 registers' next states in 644 s, against
2,812 s and 146 undecided for 1.3. 111 of its 115 figures equal 1.3's
recorded run; the others are the reference's cell counts and a simulation
time. The final DEF, GDS, LEF and netlist are 1.3's byte for byte, the GDS
taken without its time stamps. The run record is "Release 1.3.1: release
1.3's layout signed off".

The release run, ``signoff run signoff/dpd_adapter_eco2.toml --release`` on
that build with the checkout at e7d3e49, which adds the recorded rows, gave
SIGNOFF PASS under the release bars with 29 checks (frozen, goals, record
23 of 23; lock, antenna, rebuilt, levels and faults not applicable) in
3,334 s at a peak of 27.8 GB. Release 1.3.1 is commit e7d3e49.

Open items of 1.3.1 are those of 1.3 below, but for the equiv check. The
wrong-side check ends with no answer and a diagnosis in the ring node (a
suspect cell, or the RTL's ``ceiling_seen`` without partner), not with a
counterexample, since the ring node's differences show only after a ring
command; which diagnosis the search reaches varies from run to run. The GDS
equals 1.3's only with its time stamps set to zero. The recorded run failed
on that check's first form and on two gaps of the new ``make signoff``
(2.0's floorplan check and 1.0's early check), each mended and passed on
the recorded build afterwards (run record).

Release 1.3
-----------

Release 1.3 adds two sticky bits to ``STATUS``: bit 8 (9) reads 1 when band 0
(1) has been at the ceiling since the last read of ``STATUS`` or the ring
reset, so that firmware that polls every few milliseconds sees every wind-up
episode. It is made as a fix after first silicon would be, on 1.2's routed
layout by metal and via changes alone: 18 spare cells of groups 66, 57, 65
and 56 and 42 rerouted nets. No cell is added, removed, moved or resized,
the base layers are 1.2's, and the masks that change are M2 to M7 and V1 to
V6. The patches and the scripted stage are in ``eco/eco2/``, the run record
is "Release 1.3: ceiling history", and the spare list of 1.3 is "Macquarie-DPD
spare cells of release 1.3". The picture below (``runs/eco2_region.png``,
``make eco2-picture`` on the final DEF of the delta stage of 215c430) shows
the used spare cells (red) and the changed nets (yellow) over the ring
node's region.

.. image:: ../runs/eco2_region.png

Done for 1.3: specification, patches, benches, metal-only stage, masks,
spare list, views and own checks.

Recorded run
~~~~~~~~~~~~

**SIGNOFF OPEN, not signed off.** ``make signoff-1.3 SIGNOFF_FLAGS=--record
THREADS=8 SIGNOFF_THREADS=8`` on a clean checkout of c3e9013 with ``build/``
empty rebuilt the layouts of 1.0 to 1.2 (1.2's final DEF equal to the
released one), made 1.3's stage and ran its sign-off: 27 checks passed and
equiv stayed open (lock, antenna, rebuilt, levels, faults and record not
applicable). The equiv check leaves 146 multiplier product registers
undecided against the resynthesized reference (the ``tool:`` row in
``signoff/pending``). 1.3 keeps those multipliers from 1.0's synthesis cell
for cell, and the equivalence checker's proof of 1.3's netlist against the
patched RTL stands in (``make eco2-equivalence``, proved in 181 s in the
recorded run).

Figures of 1.3: setup +27.3 ps at SS, hold +6.1 ps at FF (1.2: +27.5 and
+6.1), shift +394.8/+6.1 ps, clock slew 31.2 ps, port skew 17.6 ps, IR 1.64%
(VDD) and 1.06% (VSS), 142.26 mW, update interval 617, frozen check 0 cells
added, removed, moved or resized, base layers and the M8, M9 and V8 wires
unchanged, 47 nets rerouted (bound 88), mutants 26 of 30 and 16 of 20,
gatesim 24 of 24. The sign-off took 2,924 s and peaked at 27.5 GB.

Of the own checks, the proof, both benches (12 of 12 planted faults caught),
the stage check, masks (M2 to M7 and V1 to V6 change), spare list,
floorplan, reset and scan checks, cells (SLVT 18.1%, 99.3% of flops gated),
power ratios (8.7% and 29.1%), layout reports, pin map and views (LEF equal
to 1.2's) passed. The floorplan, reset and scan fault targets failed there
on a make variable that the bench's fault list shared, and passed on the
same build once it was renamed (4daa483).

Release run
~~~~~~~~~~~

**Release 1.3 is commit 84529c1, not signed off.** ``signoff run
signoff/dpd_adapter_eco2.toml --release -j 8`` on it, on the build of the
recorded run above (nothing rebuilt), gave **SIGNOFF FAIL** under the
release bars: 28 checks passed, among them frozen, goals and record (23 of
23 figures within 2% of ``runs/signoff.csv``), and equiv failed on the same
146 registers, since the release bars take no pending row. The run took
2,943 s and peaked at 26.2 GB. 84529c1 holds the design files of c3e9013 and
adds 1.3's recorded rows, records, and the picture's script and make recipe.
The commits after it change documents, records and the own checks' make
file (4daa483, the fault targets' folder). No design file, constraint,
layout script or sign-off configuration changed, and nothing was run again
for the figures but the three fault targets.

CI with 1.3's steps took 1,491 s alone on a clean checkout of 93a30e1, with
1.1's bench and the proofs of 1.1 and 1.2 moved to ``make signoff``, against
2,051 s in CI's own run of 5dc35e6 before that change (run record
"Continuous integration time").

Open items
~~~~~~~~~~

* The sign-off's equiv check stays open (146 multiplier product registers
  undecided, ``signoff/pending``), so 1.3 is not signed off.
* The equivalence proof pairs the two used spare flops with the RTL's
  registers only through a name map in its own copy of the netlist
  (``eco/eco2/proof_names.txt``).
* The drc check samples 76 of 378 windows, and whether one covers the
  changed wires was not determined.
* 1.1's NOR2 cells ``eco1_skipped8`` and ``eco1_skipped9`` lost their output
  nets and remain as unused logic on the base layers.
* The first read after a ring reset alone always returned fresh status in
  the bench, so the case where it reads 0 was not seen.

Release 2.0
-----------

Release 2.0 is the 1.25 GHz grade, ``dpd_adapter_1250``: release 1.1's
function and RTL laid out again with the core clock at 800 ps, in its own
build folder (``grade/1250/``, ``build/g1250/``). It keeps 1.1's abstract
(the LEF is equal), so a top can take either grade's views. Synthesis at
800 ps and the SLVT clock-gating cell on the gates whose enables come from
input ports closed the period. The run record is "The 1.25 GHz grade", and
``runs/layout_1250.png`` is its routed layout. Releases 1.0 and 1.1 stay
signed off at 851 ps.

Recorded run
~~~~~~~~~~~~

**SIGNOFF PASS** (28 checks; frozen, antenna, rebuilt, levels, faults and
record not applicable). ``make signoff SIGNOFF_FLAGS=--record THREADS=8
SIGNOFF_THREADS=8`` from a clean checkout of c8f919e with ``build/`` empty
signed off 1.0 (SIGNOFF PASS, 28 checks), then 1.1 on 1.0's final layout
(SIGNOFF PASS, 29 checks), then 2.0, with every own check of each passing,
in 13,456 s. The rows of 1.0 and 1.1 in ``runs/signoff.csv`` came out
unchanged. Figures of 2.0: setup +7.8 ps at SS (``coef_ready`` into the
coefficient unit), hold +3.1 ps at FF, shift +355.3/+3.1 ps, clock slew
23.0 ps, port skew 16.5 ps, IR 2.15% (VDD) and 1.08% (VSS), 147.5 mW,
update interval 617, die 35,007 um2, mutants 26 of 30 and 16 of 20, gatesim
24 of 24. Each sign-off peaked at 28 to 32 GB with eight jobs, so the three
run in turn. The commits from c8f919e to 3af0f23 change only documents and
records.

Release run
~~~~~~~~~~~

**Release 2.0 is commit 3af0f23.** ``signoff run
signoff/dpd_adapter_1250.toml --release -j 8`` on it gave **SIGNOFF PASS**
under the release bars: 29 checks passed, among them record (23 of 23
figures within 2% of ``runs/signoff.csv``), in 3,636 s. Frozen, antenna,
rebuilt, levels and faults had nothing to judge. It judged the build of the
recorded run above, made at c8f919e. 3af0f23 differs from it in documents
and records alone (the grade's recorded rows among them), and nothing was
rebuilt. The commits after 3af0f23 change documents and records, the order
of CI's steps (1.0's early constraint check moved from CI into ``make
signoff``), the unit check of the layout-report script and the way one grade
check reads a command's output. No design file, constraint, layout script
or sign-off configuration changed, and nothing was run again for the
figures.

Figures
~~~~~~~

The figures come from the recorded run on commit c8f919e, whose figures
equal those of the grade's first full sign-off run (run record "The 1.25 GHz
grade"), unless the source says otherwise.

.. list-table:: Release 2.0 (800 ps)
   :header-rows: 1

   * - Target
     - Limit
     - Release 2.0
     - Source
   * - Core clock, func setup at SS 0.63 V 100 C, OCV 5%
     - 800 ps, uncertainty 26 ps
     - +7.8 ps
     - sign-off, slack
   * - Hold in func at FF, 8 ps uncertainty
     - no violation
     - +3.1 ps
     - sign-off, slack
   * - Shift mode, 10 ns, setup and hold
     - no violation
     - setup +355.3 ps, hold +3.1 ps
     - sign-off, slack
   * - Update interval
     - at most 1224/L + 32 = 644 cycles
     - 617 cycles
     - sign-off, goals
   * - Outline
     - 2:1, long edge east-west, die at most 35,007 um2
     - 1.1's, LEF equal
     - sign-off, placement, goals; view check
   * - Start utilization
     - at most 67%
     - 66.88%
     - ``scripts/check_floorplan.py``
   * - Placed cells
     - about 85,000
     - 100,663 (83,307 synthesized)
     - sign-off, placement and size
   * - Frozen check
     -
     - (new layout)
     -
   * - Router markers, overflow
     - none
     - 0 markers; 183 edges over the adjusted capacity
     - sign-off, routing; global route log
   * - DRC
     - no rule beyond a stock block's
     - 0 judged markers
     - sign-off, drc
   * - SLVT share
     - at most 32%
     - 20.4%
     - ``scripts/check_cells.py``, final netlist
   * - Flops behind clock gates
     - at least 90%
     - 99.3% (19,693 of 19,837)
     - ``scripts/check_cells.py``, final netlist
   * - Clock tree, typical corner
     - slew at most 60 ps
     - 23.0 ps
     - sign-off, clocks
   * - Static IR drop
     - 3% per rail
     - VDD 2.15% (15.1 mV), VSS 1.08%
     - sign-off, ir
   * - Idle power / full load
     - at most 15%
     - 9.0% (26.73 mW workload, 2.42 mW idle)
     - ``scripts/power_ratios.py``
   * - Quarter rate / full load
     - at most 40%
     - 29.7% (7.93 mW)
     - ``scripts/power_ratios.py``

Open items
~~~~~~~~~~

* The capture unit gates still hang about 215 ps ahead of the port
  registers' mean clock arrival, not within 30 ps as the plan asked, since
  each drives 786 flops and 68 gates and a cloned gate is a register group
  that the equivalence proof cannot pair. Their class meets timing by the
  SLVT gate cell (+22 ps in the flow), and the coefficient port's input
  class is now the grade's worst (+7.8 ps at sign-off).
* Each sign-off run peaks at 28 to 32 GB with eight jobs (21.3 GB with
  four), and two beside each other reached 42.9 GB of the machine's 47 GB,
  so ``make signoff`` runs the three releases in turn, in about 3.7 hours.

Release 1.2
-----------

Release 1.2 is release 1.1 with 72 groups of spare cells (1,080 cells,
152 um2) in free sites of 1.1's routed layout, for fixes after first
silicon that change only metal and vias. Every 1.1 cell, pin and strap stays
and the LEF is 1.1's. Besides the spare groups' own nets, 72 clock leaves
gained a branch and the router moved the wires of 176 nets near the new
cells. The stages are in ``eco/spare/``, the run record is "Release 1.2:
spare cells", the list for integration is "Macquarie-DPD spare cells", and
the picture below (``runs/spare_groups.png``, ``make spare-picture`` on the
final DEF of the first full stage, design files of bb33708) shows the
groups over the layout, SRAMs in blue.

.. image:: ../runs/spare_groups.png

Done for 1.2: specification, spare stages, list, views and own checks.

Recorded run
~~~~~~~~~~~~

**SIGNOFF PASS** (28 checks; lock, antenna, rebuilt, levels, faults and
record not applicable). ``make signoff-1175 SIGNOFF_FLAGS=--record
THREADS=8 SIGNOFF_THREADS=8`` from a clean checkout of f597172 with
``build/`` empty signed off 1.0 (SIGNOFF PASS, 27 checks), 1.1 (SIGNOFF
PASS, 28 checks) and 1.2, with every own check of each passing, in
11,365 s. Lock was not applicable there because the clean checkout has no
locked copy beside it. The rows of 1.0 and 1.1 in ``runs/signoff.csv`` came
out unchanged, and their final DEFs equal the earlier builds' byte for
byte.

Figures of 1.2: setup +27.5 ps at SS, hold +6.1 ps at FF (1.1: +27.0 and
+6.8), shift +395.0/+6.1 ps, clock slew 31.2 ps, port skew 17.6 ps, IR 1.64%
(VDD) and 1.06% (VSS), 142.26 mW, update interval 617, die 35,007 um2,
frozen check 0 cells moved, removed or resized, 1,080 added, 392 nets
rerouted (bound 504), mutants 26 of 30 and 16 of 20, gatesim 24 of 24. The
parts took 3,930, 3,869 and 3,588 s, and the sign-off runs peaked at 25.8,
29.5 and 27.4 GB with eight jobs.

CI of f597172 took 1,836 s in all with two long runs beside it (run record
"Continuous integration time").

Release run
~~~~~~~~~~~

**Release 1.2 is commit 0d593c8.** ``signoff run
signoff/dpd_adapter_spare.toml --release -j 8`` on it gave **SIGNOFF PASS**
under the release bars: 29 checks passed, among them frozen, goals and
record (23 of 23 figures within 2% of ``runs/signoff.csv``), in 3,174 s. It
judged the build of the recorded run above. 0d593c8 differs from f597172 in
documents and records alone (1.2's recorded rows among them), and nothing
was rebuilt. The commits after 0d593c8 change documents and records only.

Open items
~~~~~~~~~~

* 71 of the 72 groups take their gate's clock from a leaf behind a
  functional clock gate, the nearest leaf, so a fix that needs a spare flop
  clocked at other times moves that gate's clock to an ungated leaf
  (integration notes).
* 33 groups needed a box larger than the nominal 8 x 4 um, up to four times
  it in the densest logic, and the farthest site lies 26.3 um from a
  group's centre, beside the west capture SRAMs, against about 20 um
  planned.
* The floorplan check accepts a spare flop's D, SI or SE on either tie, and
  does not check its clock pin.
* Hold at FF is 0.7 ps under 1.1's, where a spare gate pin loads a leaf
  above the capture flop's gate (run record "Release 1.2: spare cells").

Release 1.1
-----------

Release 1.1 adds one read-only ring register, ``SKIPPED`` (0x09), a count of
the update slots that each band skipped while silent, so that firmware can
tell a silent observation path from a stalled core. It is a functional ECO
on the routed database of release 1.0. The RTL and bench changes are
patches in ``eco/eco1/``, applied to a copy under ``build/eco1/``, and a
scripted stage adds 403 cells in free sites with every 1.0 cell, pin and
strap in place. The LEF is unchanged. ``runs/eco1_region.png`` shows where
the new cells went.

Done for 1.1: specification, patches, ECO stage, views and own checks (run
record "ECO 1: skipped-update counts").

Release run
~~~~~~~~~~~

**Release 1.1 is commit 8854d58.** ``signoff run
signoff/dpd_adapter_eco1.toml --release`` on it gave **SIGNOFF PASS** under
the release bars: 30 checks passed, among them frozen (4 of 4), goals and
record (23 of 23 figures within 2% of ``runs/signoff.csv``). Antenna,
rebuilt, levels and faults had nothing to judge. It judged the build of the
recorded run below, which was made at 80a7f7d. 8854d58 differs from it in
the ``signoff`` make target (27e77cb), records and one comment line of the
ECO's delta script, and nothing was rebuilt. Release 1.0 stays buildable
and signed off, and ``make`` still rebuilds its database unchanged. The
release run's excerpt is in the run record "ECO 1: skipped-update counts",
section "Release run".

Recorded run
~~~~~~~~~~~~

**SIGNOFF PASS** (29 checks; antenna, rebuilt, levels, faults and record not
applicable; 4,814 s). ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout with ``build/`` empty rebuilt 1.0 and ran its sign-off (SIGNOFF
PASS, 28 checks, figures equal to 1.0's record) and every 1.0 own check,
then the ECO stage, the ECO's views, the ECO's stage check, equivalence
proof, patched bench, unit bench, planted faults and own checks on the ECO
layout, all passing. The ECO's own sign-off in that run failed because the
target had not made the patched copy before it. Commit 27e77cb mended the
target, and the ECO's sign-off was run again with ``--record`` in the same
checkout and build, on the same layout. The run started at d37934c, and
before its ECO part began the checkout moved to 80a7f7d, whose only changes
are the ECO's clock gates and bounds.

Figures of that run: setup +27.0 ps at SS, hold +6.8 ps at FF, shift
+394.6/+6.8 ps, clock slew 31.2 ps, skew 47.2 ps, port skew 17.4 ps, IR
1.64%, 142.2 mW, update interval 617, die 35,007 um2, mutants 26 of 30 and
16 of 20, gatesim 24 of 24. Frozen check: cells_added 403 (bound 515),
cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 562 (bound
718). Own checks on the ECO layout: SLVT 18.3%, gated 99.3%, power ratios
8.7% and 29.1%. The record is the run record "ECO 1: skipped-update
counts", with "Testbench of release 1.1: skipped-update counts" and "Own
checks of release 1.1".

Open items
~~~~~~~~~~

* The same eight mutants as in 1.0 survive on the patched RTL and bench,
  none in the new logic, and the clock-gate check's four mutant cases were
  not run again on the patched RTL.
* In two-state runs from a random start four of 1.0's RTL assertions fire
  at the first edge, and the bench still passes.
* The case where a ring read returns 0 before a fresh status word is
  exercised only after core resets (run record "Testbench of release 1.1:
  skipped-update counts").
* The rtl check rests 1,046 of its 62,265 compare points (multiplier
  products and squares) on random cycles, and the equivalence proof covers
  them.

Release 1.0
-----------

Release 1.0 is the block as first laid out: one flat level, ``dpd_adapter``,
on ASAP7 at 1.175 GHz, with two update lanes (``LANES = 2``), 20 SRAM
macros, full scan and fine-grained clock gating. ``runs/layout.png`` is its
routed design (commit 9d37913): capture SRAMs at the west edge, band 0's
eight matrix banks along the north edge and band 1's along the south edge in
back-to-back pairs, the hub column in the middle.

Release run
~~~~~~~~~~~

**Release 1.0 is commit 2c789ca.** ``signoff run signoff/dpd_adapter.toml
--release`` on it gave **SIGNOFF PASS** under the release bars: 29 checks
passed, among them record (23 of 23 figures within 2% of
``runs/signoff.csv``), and frozen, antenna, rebuilt, levels and faults had
nothing to judge. Its design files are those of commit 9d37913, on which the
recorded run below was made. 2c789ca changed only a test script and
records.

Recorded run
~~~~~~~~~~~~

**SIGNOFF PASS** on the layout of commit 9d37913. ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout rebuilt the block from
synthesis to GDS and the hand-off views, the sign-off command passed 28
checks (frozen, antenna, rebuilt, levels, faults and record not applicable)
and wrote ``runs/signoff.csv``. Every own check passed except the hand-off
view check's fault target, whose script looked for a figure of the older
views. Commit 2c789ca mended that script alone, and the target then passed
on the same build. The record is the run record "Release sign-off", and
``signoff/pending`` was empty.

**RTL freeze** holds with one change after it, made for a reason from the
sign-off's rtl check: every index of the RTL is now in range by
construction, so the check passes without an exception list (run record
"Registers that differed from the RTL"). The outline is unchanged and held
by a locked goal: die 264.6 x 132.3 um (35,007 um2), core 260.28 x
127.98 um (33,311 um2), 65.91% utilization at the start of placement.

.. list-table:: State by area
   :header-rows: 1

   * - Area
     - State
   * - Specification, interface notes, review table, integration notes, pin
       map
     - done (``doc/``)
   * - Reference model and its checks
     - done, ``make model``
   * - RTL at full size, LANES = 2
     - done; every index in range by construction
   * - Testbench, 12 runs, bit-exact against the model
     - passes in the team's simulator and in the sign-off's
   * - Narrowing edges and ties of t, u, P, g and w
     - engine unit case, 180 vectors; 23 planted faults each caught
   * - Unit clock gates
     - specified; ``make gate-check`` passes and catches mutants 12, 21, 93
       and 105
   * - Coverage and mutants
     - pass (99.87% lines, 98.36% branches; 26 of 30 and 16 of 20 mutants)
   * - Constraints, both modes
     - ``signoff run --early`` passes on the placed design
   * - Floorplan, grid, scan, placement, clock tree, routing, ECO, GDS,
       views
     - done
   * - Hand-off views loaded in a top
     - ``make check-views`` passes at every corner (run record "Hand-off
       views loaded in a top")
   * - Equivalence of the synthesized and routed netlists
     - proved, without don't-care on the reference
   * - Four-state reset check, scan shift check
     - pass on the RTL and the netlists
   * - Power ratios
     - pass: idle 8.7%, quarter rate 29.1% (run record "Power runs")

Open items
~~~~~~~~~~

These hold for the base design and so for every later release.

* Eight mutants survive in the sign-off's count (6, 12, 17 and 21 over all
  modules; 91, 93, 105 and 109 in control logic), since its bench sees only
  ports and none of them changes a port in any cycle of the twelve runs.
  The clock-gate check outside that bench catches 12, 21, 93 and 105.
  Proofs of 6 and 109 with the equivalence tool were undecided, and none was
  run for 17 and 91 (run record "Surviving mutants after the two-lane
  tests").
* The rtl check rests 1,051 of its 61,977 compare points (multiplier
  products and squares) on random cycles, and the equivalence proof covers
  them.
* DRC ran on 76 of the 378 windows of each release layout. Two more draws
  were run on the earlier layout of 3395311 only.
* The SRAM power and timing are those of their typical views, so they are
  estimates. Every figure that rests on them is an estimate, and sign-off
  derates those instances by 10%.
* Global routing ends 172 tracks over the adjusted capacity (25% layer
  reserve) on 172 edges before detailed routing, with no edge short of
  physical tracks. The edges lie in the logic and over the top bank pairs,
  not in the pin channels (run record "Global route overflow").
* The timing views carry the block's derates on their setup and hold arcs
  but not on their clock-to-output arcs, so a top must apply the hand-off
  SDC's derates to the block's delay arcs only (integration notes).

Figures of releases 1.0 to 1.3
------------------------------

Release 1.0's figures come from its recorded sign-off run on commit 9d37913
(run record "Release sign-off"), release 1.1's from its release run on
commit 8854d58 of the layout built at 80a7f7d and from the own checks of its
recorded run (run records "ECO 1: skipped-update counts" and "Own checks of
release 1.1"), release 1.2's from its recorded run on commit f597172, whose
figures equal those of its first full sign-off run (run record "Release
1.2: spare cells"), and release 1.3's from its recorded run, ``make
signoff-1.3`` on commit c3e9013, which was its first full sign-off run (run
record "Release 1.3: ceiling history"), unless the source says otherwise.
The frozen check compares 1.1 with 1.0's final layout, 1.2 with 1.1's and
1.3 with 1.2's.

.. list-table:: The 1.175 GHz line
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.0
     - Release 1.1
     - Release 1.2
     - Release 1.3
     - Source
   * - Core clock, func setup at SS 0.63 V 100 C, OCV 5%
     - 851 ps, uncertainty 26 ps
     - +27.0 ps worst slack
     - +27.0 ps
     - +27.5 ps
     - +27.3 ps
     - sign-off, slack
   * - Hold in func at FF, 8 ps uncertainty
     - no violation
     - +6.8 ps
     - +6.8 ps
     - +6.1 ps
     - +6.1 ps
     - sign-off, slack
   * - Shift mode, 10 ns, setup and hold
     - no violation
     - setup +396.1 ps, hold +6.8 ps
     - setup +394.6 ps, hold +6.8 ps
     - setup +395.0 ps, hold +6.1 ps
     - setup +394.8 ps, hold +6.1 ps
     - sign-off, slack
   * - Update interval
     - at most 1224/L + 32 = 644 cycles
     - 617 cycles
     - 617 cycles
     - 617 cycles
     - 617 cycles
     - sign-off, goals
   * - Outline
     - 2:1, long edge east-west, die at most 35,007 um2
     - die 264.6 x 132.3 um (35,007 um2), core 260.28 x 127.98 um
     - unchanged (frozen check)
     - 1.1's, LEF equal (frozen check, view check)
     - 1.2's, LEF equal (frozen check, view check)
     - sign-off, placement, goals and frozen; view check
   * - Start utilization
     - 66%
     - 65.91%
     - (1.0's placement kept)
     - (1.1's placement kept)
     - (1.2's placement kept)
     - ``scripts/check_floorplan.py``
   * - Placed cells
     - about 85,000
     - 98,050 in the final layout (80,177 synthesized)
     - 98,453 (81,490 synthesized)
     - 99,533 (1,080 spare cells)
     - 99,533, 1.2's (18 spare cells used)
     - sign-off, placement and size
   * - Frozen check against the start layout
     - 1.1: moved 0, removed 0, added at most 515, nets rerouted at most
       718; 1.2: moved, removed and resized 0, added exactly 1,080, nets
       rerouted at most 504; 1.3: added, removed, moved and resized 0, nets
       rerouted at most 88
     -
     - 0 moved, 0 removed, 0 resized, 403 added, 562 nets rerouted
     - 0 moved, 0 removed, 0 resized, 1,080 added, 392 nets rerouted
     - 0 added, 0 removed, 0 moved, 0 resized, 47 nets rerouted; base
       layers and M8, M9, V8 unchanged
     - sign-off, frozen and goals
   * - Router markers, overflow
     - none
     - 0 markers; 172 tracks over the adjusted capacity, no edge short of
       tracks
     - 0 markers (incremental routing)
     - 0 markers (incremental routing)
     - 0 markers (incremental routing)
     - sign-off, routing; global route log
   * - DRC
     - no rule beyond a stock block's
     - 0 judged markers
     - 0 judged markers
     - 0 judged markers
     - 0 judged markers
     - sign-off, drc
   * - SLVT share
     - at most 32%
     - 18.4%
     - 18.3%
     - 18.1%
     - 18.1%
     - ``scripts/check_cells.py``, final netlist
   * - Flops behind clock gates
     - at least 90%
     - 99.3% (19,597 of 19,741)
     - 99.3% (19,693 of 19,837)
     - 99.3% (19,837 of 19,981, spare flops counted)
     - 99.3% (19,835 of 19,981, the two used spare flops ungated)
     - ``scripts/check_cells.py``, final netlist
   * - Clock tree, typical corner
     - slew at most 60 ps
     - 25.7 ps
     - 31.2 ps
     - 31.2 ps
     - 31.2 ps
     - sign-off, clocks
   * - Static IR drop
     - 3% per rail
     - VDD 1.64% (11.5 mV), VSS 1.06%
     - VDD 1.64% (11.5 mV), VSS 1.06%
     - VDD 1.64% (11.5 mV), VSS 1.06%
     - VDD 1.64% (11.5 mV), VSS 1.06%
     - sign-off, ir
   * - Idle power / full load
     - at most 15%
     - 8.7%
     - 8.7%
     - 8.7%
     - 8.7%
     - ``scripts/power_ratios.py``, 25.14 and 25.16 mW sustained in 1.0
   * - Quarter rate / full load
     - at most 40%
     - 29.1%
     - 29.1%
     - 29.1%
     - 29.1%
     - ``scripts/power_ratios.py``

SRAM timing views are typical only, so every figure that rests on them is an
estimate. Sign-off derates those instances by 10%.
