# Macquarie-DPD adapter

Macquarie-DPD is the dual-band predistortion adapter of one transmit chain of
a radio-unit transmitter chip. It captures aligned blocks of PA input and
observed PA output for two bands on two AXI4-Stream ports, forms a 24-term
decomposed vector-rotation basis by pipelined CORDIC, and trains each band's
coefficients by recursive least squares in fixed point, bit-exact against a
Python reference model. After every update the band's 24 coefficients leave on
a 72-bit valid/ready port. Control and status travel on a daisy-chained byte
ring on its own 100 MHz clock. The block is one flat level, `dpd_adapter`, on
ASAP7 at 1.175 GHz, with two update lanes (`LANES = 2`), 20 SRAM macros, full
scan and fine-grained clock gating.

![Routed layout](runs/layout.png)

The picture is the routed design of release 1.0 (commit 9d37913): capture
SRAMs at the west edge, band 0's eight matrix banks along the north edge and
band 1's along the south edge in back-to-back pairs, the hub column in the
middle.

Release 1.1 adds one read-only ring register, `SKIPPED` (0x09), a count of
the update slots that each band skipped while silent, so that firmware can
tell a silent observation path from a stalled core. It is a functional ECO
on the routed database of release 1.0: the RTL and bench changes are
patches in `eco/eco1/`, applied to a copy under `build/eco1/`, and a scripted
stage adds 403 cells in free sites with every 1.0 cell, pin and strap in
place. The LEF is unchanged. `runs/eco1_region.png` shows where the new
cells went.

Release 2.0 is the 1.25 GHz grade: release 1.1's function and RTL laid out
again with the core clock at 800 ps, in its own build folder
(`grade/1250/`, `build/g1250/`). It keeps 1.1's abstract (the LEF is equal),
so a top can take either grade's views. Synthesis at 800 ps and the SLVT
clock-gating cell on the gates whose enables come from input ports closed
the period; the run record is `runs/grade_1250.rst`, and
`runs/layout_1250.png` is its routed layout.

Release 1.2 is release 1.1 with 72 groups of spare cells (1,080 cells,
152 um2) in free sites of 1.1's routed layout, for fixes after first silicon
that change only metal and vias. Every 1.1 cell, pin and strap stays and
the LEF is 1.1's; besides the spare groups' own nets, 72 clock leaves gained
a branch and the router moved the wires of 176 nets near the new cells. The
stages
are in `eco/spare/`, the run record is `runs/spare.rst`, the list for
integration is `doc/spare_cells.rst`, and the picture below
(`runs/spare_groups.png`, `make spare-picture` on the final DEF of the
first full stage, design files of bb33708) shows the groups over the
layout, SRAMs in blue.

![Spare groups](runs/spare_groups.png)

Release 1.3 adds two sticky bits to `STATUS`: bit 8 (9) reads 1 when band 0
(1) has been at the ceiling since the last read of `STATUS` or the ring
reset, so that firmware that polls every few milliseconds sees every wind-up
episode. It is made as a fix after first silicon would be, on 1.2's routed
layout by metal and via changes alone: 18 spare cells of groups 66, 57, 65
and 56 and 42 rerouted nets. No cell is added, removed, moved or resized,
the base layers are 1.2's, and the masks that change are M2 to M7 and V1 to
V6. The patches and the scripted stage are in `eco/eco2/`, the run record is
`runs/eco2.rst`, and the spare list of 1.3 is `doc/spare_cells_1.3.rst`. The
picture below (`runs/eco2_region.png`, `make eco2-picture` on the final DEF
of the delta stage of 215c430) shows the used spare cells (red) and the
changed nets (yellow) over the ring node's region.

![Release 1.3 change](runs/eco2_region.png)

## Status

**Release 1.3 (ceiling history, metal-only on 1.2), recorded run: SIGNOFF
OPEN, not signed off.** `make signoff-1.3 SIGNOFF_FLAGS=--record THREADS=8
SIGNOFF_THREADS=8` on a clean checkout of c3e9013 with `build/` empty
rebuilt the layouts of 1.0 to 1.2 (1.2's final DEF equal to the released
one), made 1.3's stage and ran its sign-off: 27 checks passed and equiv
stayed open (lock, antenna, rebuilt, levels, faults and record not
applicable). The equiv check leaves 146 multiplier product registers
undecided against the resynthesized reference (the `tool:` row in
`signoff/pending`); 1.3 keeps those multipliers from 1.0's synthesis cell
for cell, and the equivalence checker's proof of 1.3's netlist against the
patched RTL stands in (`make eco2-equivalence`, proved in 181 s in the
recorded run). Figures of 1.3: setup +27.3 ps at SS, hold +6.1 ps at FF (1.2:
+27.5 and +6.1), shift +394.8/+6.1 ps, clock slew 31.2 ps, port skew
17.6 ps, IR 1.64% (VDD) and 1.06% (VSS), 142.26 mW, update interval 617,
frozen check 0 cells added, removed, moved or resized, base layers and the
M8, M9 and V8 wires unchanged, 47 nets rerouted (bound 88), mutants 26 of
30 and 16 of 20, gatesim 24 of 24; sign-off 2,924 s, peak 27.5 GB. Of the
own checks, the proof, both benches (12 of 12 planted faults caught), the
stage check, masks (M2 to M7 and V1 to V6 change), spare list, floorplan,
reset and scan checks, cells (SLVT 18.1%, 99.3% of flops gated), power
ratios (8.7% and 29.1%), layout reports, pin map and views (LEF equal to
1.2's) passed; the floorplan, reset and scan fault targets failed there on
a make variable that the bench's fault list shared, and passed on the same
build once it was renamed (4daa483).

**Release 1.3 is commit 84529c1, not signed off.** `signoff run
signoff/dpd_adapter_eco2.toml --release -j 8` on it, on the build of the
recorded run above (nothing rebuilt), gave **SIGNOFF FAIL** under the
release bars: 28 checks passed, among them frozen, goals and record (23 of
23 figures within 2% of `runs/signoff.csv`), and equiv failed on the same
146 registers, since the release bars take no pending row; 2,943 s, peak
26.2 GB. 84529c1 holds the design files of c3e9013 and adds 1.3's recorded
rows, records, and the picture's script and make recipe. The commits after it change
documents, records and the own checks' make file (4daa483, the fault
targets' folder); no design file, constraint, layout script or sign-off
configuration changed, and nothing was run again for the figures but the
three fault targets.

**Release 1.2 (spare cells), recorded run: SIGNOFF PASS** (28 checks;
lock, antenna, rebuilt, levels, faults and record not applicable).
`make signoff-1175 SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_THREADS=8` from a
clean checkout of f597172 with `build/` empty signed off 1.0 (SIGNOFF PASS,
27 checks), 1.1 (SIGNOFF PASS, 28 checks) and 1.2, with every own check of
each passing, in 11,365 s; lock was not applicable there because the clean
checkout has no locked copy beside it. The rows of 1.0 and 1.1 in
`runs/signoff.csv` came out unchanged, and their final DEFs equal the
earlier builds' byte for byte. Figures of 1.2: setup +27.5 ps at SS, hold
+6.1 ps at FF (1.1: +27.0 and +6.8), shift +395.0/+6.1 ps, clock slew
31.2 ps, port skew 17.6 ps, IR 1.64% (VDD) and 1.06% (VSS), 142.26 mW,
update interval 617, die 35,007 um2, frozen check 0 cells moved, removed or
resized, 1,080 added, 392 nets rerouted (bound 504), mutants 26 of 30 and 16
of 20, gatesim 24 of 24. The parts took 3,930, 3,869 and 3,588 s, and the
sign-off runs peaked at 25.8, 29.5 and 27.4 GB with eight jobs.

**Release 1.2 is commit 0d593c8.** `signoff run
signoff/dpd_adapter_spare.toml --release -j 8` on it gave **SIGNOFF PASS**
under the release bars: 29 checks passed, among them frozen, goals and
record (23 of 23 figures within 2% of `runs/signoff.csv`), in 3,174 s. It
judged the build of the recorded run above; 0d593c8 differs from f597172 in
documents and records alone (1.2's recorded rows among them), and nothing
was rebuilt. The commits after 0d593c8 change documents and records only.

**Release 2.0 (1.25 GHz grade), recorded run: SIGNOFF PASS** (28 checks;
frozen, antenna, rebuilt, levels, faults and record not applicable).
`make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_THREADS=8` from a
clean checkout of c8f919e with `build/` empty signed off 1.0 (SIGNOFF PASS,
28 checks), then 1.1 on 1.0's final layout (SIGNOFF PASS, 29 checks), then
2.0, with every own check of each passing, in 13,456 s; the rows of 1.0 and
1.1 in `runs/signoff.csv` came out unchanged. Figures of 2.0: setup +7.8 ps
at SS (`coef_ready` into the coefficient unit), hold +3.1 ps at FF, shift
+355.3/+3.1 ps, clock slew 23.0 ps, port skew 16.5 ps, IR 2.15% (VDD) and
1.08% (VSS), 147.5 mW, update interval 617, die 35,007 um2, mutants 26 of 30
and 16 of 20, gatesim 24 of 24. Each sign-off peaked at 28 to 32 GB with
eight jobs, so the three run in turn. The commits from c8f919e to 3af0f23
change only documents and records.

**Release 2.0 is commit 3af0f23.** `signoff run
signoff/dpd_adapter_1250.toml --release -j 8` on it gave **SIGNOFF PASS**
under the release bars: 29 checks passed, among them record (23 of 23
figures within 2% of `runs/signoff.csv`), in 3,636 s; frozen, antenna,
rebuilt, levels and faults had nothing to judge. It judged the build of
the recorded run above, made at c8f919e; 3af0f23 differs from it in
documents and records alone (the grade's recorded rows among them), and
nothing was rebuilt. Releases 1.0 and 1.1 stay signed off at 851 ps.
The commits after 3af0f23 change documents and records, the order of CI's
steps (1.0's early constraint check moved from CI into `make signoff`), the
unit check of the layout-report script and the way one grade check reads a
command's output; no design file, constraint, layout script or sign-off
configuration changed, and nothing was run again for the figures.

**Release 1.1 is commit 8854d58.** `signoff run
signoff/dpd_adapter_eco1.toml --release` on it gave **SIGNOFF PASS** under
the release bars: 30 checks passed, among them frozen (4 of 4), goals and
record (23 of 23 figures within 2% of `runs/signoff.csv`); antenna, rebuilt,
levels and faults had nothing to judge. It judged the build of the recorded
run below, which was made at 80a7f7d; 8854d58 differs from it in the
`signoff` make target (27e77cb), records and one comment line of the ECO's
delta script, and nothing was rebuilt. Release 1.0 stays buildable and
signed off, and `make` still rebuilds its database unchanged. The release
run's excerpt is in the ECO's run record (`runs/eco1.rst`), section
"Release run".

**Release 1.1, recorded run: SIGNOFF PASS** (29 checks; antenna, rebuilt, levels, faults and record not applicable; 4,814 s). `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout with `build/` empty rebuilt
1.0 and ran its sign-off (SIGNOFF PASS, 28 checks, figures equal to 1.0's
record) and every 1.0 own check, then the ECO stage, the ECO's views, the
ECO's stage check, equivalence proof, patched bench, unit bench, planted
faults and own checks on the ECO layout, all passing. The ECO's own
sign-off in that run failed because the target had not made the patched
copy before it; commit 27e77cb mended the target, and the ECO's sign-off was
run again with `--record` in the same checkout and build, on the same
layout. The run started at d37934c; before its ECO part began the checkout
moved to 80a7f7d, whose only changes are the ECO's clock gates and bounds.
Figures of that run: setup +27.0 ps at SS, hold +6.8 ps at FF, shift
+394.6/+6.8 ps, clock slew 31.2 ps, skew 47.2 ps, port skew 17.4 ps, IR 1.64%,
142.2 mW, update interval 617, die 35,007 um2, mutants 26 of 30 and 16 of 20,
gatesim 24 of 24; frozen check: cells_added 403 (bound 515), cells_removed 0,
cells_resized 0, cells_moved 0, nets_rerouted 562 (bound 718). Own checks on
the ECO layout: SLVT 18.3%, gated 99.3%, power ratios 8.7% and 29.1%. The
record is the ECO's run record, `runs/eco1.rst`, with `runs/eco1_bench.rst`
and `runs/eco1_checks.rst`.

**Release 1.0 is commit 2c789ca.** `signoff run signoff/dpd_adapter.toml --release` on it gave **SIGNOFF PASS** under the release bars: 29 checks passed, among them record (23 of 23 figures within 2% of `runs/signoff.csv`), and frozen, antenna, rebuilt, levels and faults had nothing to judge. Its design files are those of commit 9d37913, on which the recorded run below was made; 2c789ca changed only a test script and records.

**SIGNOFF PASS** on the layout of commit 9d37913: `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout rebuilt the block from
synthesis to GDS and the hand-off views, the sign-off command passed 28
checks (frozen, antenna, rebuilt, levels, faults and record not applicable)
and wrote `runs/signoff.csv`. Every own check passed except the hand-off
view check's fault target, whose script looked for a figure of the older
views. Commit 2c789ca mended that script alone, and the target then passed
on the same build. The record is `runs/signoff_release.rst`;
`signoff/pending` is empty.

**RTL freeze** holds with one change after it, made for a reason from the
sign-off's rtl check: every index of the RTL is now in range by
construction, so the check passes without an exception list
(`runs/rtl_registers.rst`). The outline is unchanged and held by a locked
goal: die 264.6 x 132.3 um (35,007 um2), core 260.28 x 127.98 um
(33,311 um2), 65.91% utilization at the start of placement.

| Area | State |
|---|---|
| Specification, interface notes, review table, integration notes, pin map | done (`doc/`) |
| Reference model and its checks | done, `make model` |
| RTL at full size, LANES = 2 | done; every index in range by construction |
| Testbench, 12 runs, bit-exact against the model | passes in the team's simulator and in the sign-off's |
| Narrowing edges and ties of t, u, P, g and w | engine unit case, 180 vectors; 23 planted faults each caught |
| Unit clock gates | specified; `make gate-check` passes and catches mutants 12, 21, 93 and 105 |
| Coverage and mutants | pass (99.87% lines, 98.36% branches; 26 of 30 and 16 of 20 mutants) |
| Constraints, both modes | `signoff run --early` passes on the placed design |
| Floorplan, grid, scan, placement, clock tree, routing, ECO, GDS, views | done |
| Hand-off views loaded in a top | `make check-views` passes at every corner (`runs/views.rst`) |
| Equivalence of the synthesized and routed netlists | proved, without don't-care on the reference |
| Four-state reset check, scan shift check | pass on the RTL and the netlists |
| Power ratios | pass: idle 8.7%, quarter rate 29.1% (`runs/power.rst`) |
| Release 1.1 (ECO) | signed off; spec, patches, ECO stage, views, own checks (`runs/eco1.rst`) |
| Release 1.2 (spare cells) | signed off; spec, spare stages, list, views, own checks (`runs/spare.rst`) |
| Release 1.3 (ceiling history, metal-only) | not signed off: SIGNOFF OPEN on equiv (146 multiplier registers undecided, a `tool:` row; the proof stands in); spec, patches, benches, metal-only stage, masks, spare list, views, own checks (`runs/eco2.rst`) |
| CI | 1,491 s alone on a clean checkout of 93a30e1, with release 1.3's steps and 1.1's bench and the proofs of 1.1 and 1.2 moved to `make signoff`; 2,051 s in CI's own run of 5dc35e6 before that change (`runs/ci.rst`) |

Open, and listed as weaknesses rather than misses:

* Release 1.3: the sign-off's equiv check stays open (146 multiplier
  product registers undecided, `signoff/pending`), so 1.3 is not signed
  off. The equivalence proof pairs the two used spare flops with the RTL's
  registers only through a name map in its own copy of the netlist
  (`eco/eco2/proof_names.txt`). The drc check samples 76 of 378 windows, and
  whether one covers the changed wires was not determined. 1.1's NOR2 cells
  `eco1_skipped8` and `eco1_skipped9` lost their output nets and remain as
  unused logic on the base layers. The first read after a ring reset alone
  always returned fresh status in the bench, so the case where it reads 0
  was not seen.

* Release 1.2: 71 of the 72 groups take their gate's clock from a leaf
  behind a functional clock gate, the nearest leaf, so a fix that needs a
  spare flop clocked at other times moves that gate's clock to an ungated
  leaf (`doc/integration.rst`). 33 groups needed a box larger than the
  nominal 8 x 4 um, up to four times it in the densest logic, and the
  farthest site lies 26.3 um from a group's centre, beside the west capture
  SRAMs, against about 20 um planned. The floorplan check accepts a spare
  flop's D, SI or SE on either tie, and does not check its clock pin. Hold
  at FF is 0.7 ps under 1.1's, where a spare gate pin loads a leaf above
  the capture flop's gate (`runs/spare.rst`).

* Release 2.0: the capture unit gates still hang about 215 ps ahead of the
  port registers' mean clock arrival, not within 30 ps as the plan asked,
  since each drives 786 flops and 68 gates and a cloned gate is a register
  group that the equivalence proof cannot pair. Their class meets timing by
  the SLVT gate cell (+22 ps in the flow), and the coefficient port's input
  class is now the grade's worst (+7.8 ps at sign-off).
* Release 2.0: each sign-off run peaks at 28 to 32 GB with eight jobs
  (21.3 GB with four), and two beside each other reached 42.9 GB of the
  machine's 47 GB, so `make signoff` runs the three releases in turn, in
  about 3.7 hours.

* Eight mutants survive in the sign-off's count (6, 12, 17 and 21 over all
  modules; 91, 93, 105 and 109 in control logic), since its bench sees only
  ports and none of them changes a port in any cycle of the twelve runs. The
  clock-gate check outside that bench catches 12, 21, 93 and 105. Proofs of
  6 and 109 with the equivalence tool were undecided, and none was run for
  17 and 91 (`runs/mutants.rst`).
* The rtl check rests 1,051 of its 61,977 compare points (multiplier
  products and squares) on random cycles in 1.0, and 1,046 of 62,265 in 1.1;
  the equivalence proof covers them.
* Release 1.1: the same eight mutants survive on the patched RTL and bench,
  none in the new logic, and the clock-gate check's four mutant cases were
  not run again on the patched RTL. In two-state runs from a random start
  four of 1.0's RTL assertions fire at the first edge, and the bench still
  passes. The case where a ring read returns 0 before a fresh status word
  is exercised only after core resets (`runs/eco1_bench.rst`).
* DRC ran on 76 of the 378 windows of each release layout. Two more draws
  were run on the earlier layout of 3395311 only.
* The SRAM power and timing are those of their typical views, so they are
  estimates.
* Global routing ends 172 tracks over the adjusted capacity (25% layer
  reserve) on 172 edges before detailed routing, with no edge short of
  physical tracks. The edges lie in the logic and over the top bank pairs,
  not in the pin channels (`runs/route_congestion.rst`).
* The timing views carry the block's derates on their setup and hold arcs but
  not on their clock-to-output arcs, so a top must apply the hand-off SDC's
  derates to the block's delay arcs only (`doc/integration.rst`).

## Targets and results

Release 1.0's figures come from its recorded sign-off run on commit 9d37913
(`runs/signoff_release.rst`), release 1.1's from its release run on commit
8854d58 of the layout built at 80a7f7d and from the own checks of its
recorded run (`runs/eco1.rst`, `runs/eco1_checks.rst`), and release 2.0's
from its recorded run on commit c8f919e, whose figures equal those of the
grade's first full sign-off run (`runs/grade_1250.rst`), and release 1.2's
from its recorded run on commit f597172, whose figures equal those of its
first full sign-off run (`runs/spare.rst`), and release 1.3's from its
recorded run, `make signoff-1.3` on commit c3e9013, which was its first
full sign-off run (`runs/eco2.rst`), unless the source says otherwise.

| Target | Limit | Release 1.0 | Release 1.1 | Release 1.2 | Release 1.3 | Release 2.0 (800 ps) | Source |
|---|---|---|---|---|---|---|---|
| Core clock, func setup at SS 0.63 V 100 C, OCV 5% | 851 ps (2.0: 800 ps), uncertainty 26 ps | +27.0 ps worst slack | +27.0 ps | +27.5 ps | +27.3 ps | +7.8 ps | sign-off, slack |
| Hold in func at FF, 8 ps uncertainty | no violation | +6.8 ps | +6.8 ps | +6.1 ps | +6.1 ps | +3.1 ps | sign-off, slack |
| Shift mode, 10 ns, setup and hold | no violation | setup +396.1 ps, hold +6.8 ps | setup +394.6 ps, hold +6.8 ps | setup +395.0 ps, hold +6.1 ps | setup +394.8 ps, hold +6.1 ps | setup +355.3 ps, hold +3.1 ps | sign-off, slack |
| Update interval | at most 1224/L + 32 = 644 cycles | 617 cycles | 617 cycles | 617 cycles | 617 cycles | 617 cycles | sign-off, goals |
| Outline | 2:1, long edge east-west, die at most 35,007 um2 | die 264.6 x 132.3 um (35,007 um2), core 260.28 x 127.98 um | unchanged (frozen check) | 1.1's, LEF equal (frozen check, view check) | 1.2's, LEF equal (frozen check, view check) | 1.1's, LEF equal | sign-off, placement, goals and frozen; view check |
| Start utilization | 66% (2.0: at most 67%) | 65.91% | (1.0's placement kept) | (1.1's placement kept) | (1.2's placement kept) | 66.88% | `scripts/check_floorplan.py` |
| Placed cells | about 85,000 | 98,050 in the final layout (80,177 synthesized) | 98,453 (81,490 synthesized) | 99,533 (1,080 spare cells) | 99,533, 1.2's (18 spare cells used) | 100,663 (83,307 synthesized) | sign-off, placement and size |
| Frozen check against the start layout (1.1: 1.0's, 1.2: 1.1's, 1.3: 1.2's) | 1.1: moved 0, removed 0, added at most 515, nets rerouted at most 718; 1.2: moved, removed and resized 0, added exactly 1,080, nets rerouted at most 504; 1.3: added, removed, moved and resized 0, nets rerouted at most 88 | | 0 moved, 0 removed, 0 resized, 403 added, 562 nets rerouted | 0 moved, 0 removed, 0 resized, 1,080 added, 392 nets rerouted | 0 added, 0 removed, 0 moved, 0 resized, 47 nets rerouted; base layers and M8, M9, V8 unchanged | (new layout) | sign-off, frozen and goals |
| Router markers, overflow | none | 0 markers; 172 tracks over the adjusted capacity, no edge short of tracks | 0 markers (incremental routing) | 0 markers (incremental routing) | 0 markers (incremental routing) | 0 markers; 183 edges over the adjusted capacity | sign-off, routing; global route log |
| DRC | no rule beyond a stock block's | 0 judged markers | 0 judged markers | 0 judged markers | 0 judged markers | 0 judged markers | sign-off, drc |
| SLVT share | at most 32% | 18.4% | 18.3% | 18.1% | 18.1% | 20.4% | `scripts/check_cells.py`, final netlist |
| Flops behind clock gates | at least 90% | 99.3% (19,597 of 19,741) | 99.3% (19,693 of 19,837) | 99.3% (19,837 of 19,981, spare flops counted) | 99.3% (19,835 of 19,981, the two used spare flops ungated) | 99.3% (19,693 of 19,837) | `scripts/check_cells.py`, final netlist |
| Clock tree, typical corner | slew at most 60 ps | 25.7 ps | 31.2 ps | 31.2 ps | 31.2 ps | 23.0 ps | sign-off, clocks |
| Static IR drop | 3% per rail | VDD 1.64% (11.5 mV), VSS 1.06% | VDD 1.64% (11.5 mV), VSS 1.06% | VDD 1.64% (11.5 mV), VSS 1.06% | VDD 1.64% (11.5 mV), VSS 1.06% | VDD 2.15% (15.1 mV), VSS 1.08% | sign-off, ir |
| Idle power / full load | at most 15% | 8.7% | 8.7% | 8.7% | 8.7% | 9.0% (26.73 mW workload, 2.42 mW idle) | `scripts/power_ratios.py`, 25.14 and 25.16 mW sustained in 1.0 |
| Quarter rate / full load | at most 40% | 29.1% | 29.1% | 29.1% | 29.1% | 29.7% (7.93 mW) | `scripts/power_ratios.py` |

SRAM timing views are typical only, so every figure that rests on them is an
estimate; sign-off derates those instances by 10%.

## Building and testing

The test command, which CI runs from a clean checkout, is:

    make ci

It runs the model checks, the sign-off command's lock, design, bench,
coverage and mutant groups, the unit benches, the clock-gate check and its
mutant cases, the reset and scan checks, the flow at full size through
detailed routing with its router and slack check, the floorplan check and
the equivalence check of the routed netlist against the RTL. For release
1.1 it then applies the patches, runs the patched bench and the skip-count
unit bench, builds 1.0's final database, runs the ECO stage through routing
with its router and slack check, and proves the ECO netlist equal to the
patched RTL (`make eco1-ci`). For release 1.2 it runs the spare stages
through routing on 1.1's final database with their router, slack and delta
check, compares the spare list with the final DEF and proves the spare
netlist equal to the patched RTL (`make spare-ci`). Last, for release 2.0,
it runs the grade's
early check, flow through detailed routing, router and slack check and
equivalence proof (`make g1250-ci`). The run of f597172 took 1,836 s in
all with two long runs beside it (`runs/ci.rst`). 1.0's early constraint check runs in `make signoff`
(`make early` alone), since the grade's early check in CI reads the same
constraint files. `CORE_PERIOD` (default 851) sets the core period in ps that
the constraints read; the grade's targets set 800. Other targets:

| Target | What it does |
|---|---|
| `make model` | the reference model's own checks (`make model-faults` plants a fault for each) |
| `make bench` | the twelve testbench runs in the team's simulator |
| `make gate-check` | the testbench with the clock-gate watchers; `gate-check-mutants` plants four mutants |
| `make unit` | the unit benches of the capture and basis, the update engine and the ring |
| `make place` | synthesis, floorplan and placement into `build/flow/` |
| `make xcheck` | the four-state reset check |
| `make scan-check` | the scan shift simulation through every chain |
| `make views` | GDS, LEF, Liberty, netlist, SPEF and SDC |
| `make check-views` | the views loaded in a small top against the final DEF and the block's timing; `check-views-faults` plants seven faults |
| `make pin-map` | the pin map `doc/pin_map.rst` from the final DEF |
| `make congestion-map` | where the last global route's overflowing edges lie (`runs/congestion.png`) |
| `make eco1-src`, `eco1-synth` | release 1.1: the patched copy under `build/eco1/src` and its synthesis with 1.0's script |
| `make eco1-bench`, `eco1-unit`, `eco1-bench-faults` | the patched bench, the skip-count unit bench (wrap of each count) and eight planted faults |
| `make eco1-layout`, `eco1-views` | the ECO stage on 1.0's final database, then 1.0's final stage, GDS and views on it (`build/eco1/flow`) |
| `make eco1-check-route`, `eco1-equivalence`, `eco1-checks` | the ECO stage's router and slack check, the proof of its netlist against the patched RTL, and 1.0's own checks on the ECO layout |
| `make spare-layout`, `spare-views`, `spare-trial` | release 1.2: the spare stages on 1.1's final database, 1.0's final stage, GDS and views on them (`build/spare/flow`); the two-group trial in `build/spare_trial` |
| `make spare-check-route`, `spare-equivalence`, `spare-checks` | the spare stage's router, slack and delta check, the proof of its netlist against the patched RTL, and 1.2's own checks with their planted faults |
| `make spare-list`, `spare-list-check`, `spare-picture` | the spare list `doc/spare_cells.rst` from the final DEF, its check against the DEF, and `runs/spare_groups.png` |
| `make g1250-route`, `g1250-views` | release 2.0: the patched copy synthesized at 800 ps and laid out with 1.0's stages and `grade/1250/settings.tcl` (`build/g1250/flow`) |
| `make g1250-early`, `g1250-check-route`, `g1250-equivalence` | the grade's early constraint check, router and slack check, and the proof of its last netlist against the patched RTL |
| `make g1250-checks` | the grade's own checks: floorplan against the released one and the area budget, scan shift, reset check, cells, power ratios at 800 ps, layout reports, pin map, views against 1.1's LEF, with their planted faults |
| `make g1250-path-classes` | setup path classes of 1.1's layout at 851 and 800 ps and of the grade's at 800 ps |
| `make signoff` | every stage from a clean checkout, the full sign-off run and the own checks (1.0's early constraint check among them) for 1.0, then 1.1, then 1.2, then 1.3, then 2.0, with wall time and peak memory in `build/signoff/usage.txt`; `SIGNOFF_FLAGS=--record` records all five |
| `make eco2-src`, `eco2-synth`, `eco2-bench`, `eco2-unit`, `eco2-bench-faults` | release 1.3: the patched copy under `build/eco2/src`, its synthesis with 1.0's script (the reference), the patched bench, the ring node's unit bench, and twelve planted faults |
| `make eco2-layout`, `eco2-views`, `eco2-picture` | the metal-only stage on 1.2's final database, 1.0's final stage, GDS and views on it (`build/eco2/flow`), and `runs/eco2_region.png` |
| `make eco2-check-route`, `eco2-equivalence`, `eco2-masks`, `eco2-list`, `eco2-checks` | the stage's router, slack and delta check, the proof of 1.3's netlist against the patched RTL, the layer-by-layer comparison with 1.2's GDS, the spare list `doc/spare_cells_1.3.rst`, and 1.3's own checks with their planted faults |
| `make signoff-1175`, `spare-signoff`, `eco2-signoff` | the 1.175 GHz line alone (1.0, 1.1, 1.2 and 1.3), 1.2's part alone on a build that holds 1.1's final layout, and 1.3's part alone on a build that holds 1.2's |
| `make signoff-1.3` | release 1.3 from an empty build: the layouts of 1.0 to 1.2, 1.2's final DEF held to the released one (the hash in `doc/spare_cells.rst`), then 1.3's part |

`build/` is a plain folder in a clean checkout. `THREADS` (default 4) pins the
thread count of every tool run.

## Tools

The project needs the sign-off command `signoff`, which judges every check
that it runs. Synthesis, layout, simulation and equivalence use the team's
tools, which are named only in `tools/`; `tools/README.rst` gives their
versions and which tool runs each step. The rest is open: OpenROAD for the
pictures and the early reads, KLayout for the GDS merge, Verilator for the
sign-off command's own bench runs and some unit-bench runs, Python 3 with
NumPy for the model.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `macros/` | the project's own simulation models of the three SRAM macros |
| `tb/` | the top-level testbench |
| `tests/` | vectors (`cases/`), unit benches, reset and scan checks |
| `model/` | the bit-exact reference model and its checks |
| `constraints/` | SDC by mode |
| `flow/` | one layout script a stage, and their make fragments |
| `eco/` | release 1.1's patches and ECO stage (`eco1/`), release 1.2's spare stages, list and checks (`spare/`), release 1.3's patches, metal-only stage, benches and checks (`eco2/`) |
| `grade/` | the 1.25 GHz grade's settings, targets and checks (`1250/`) |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface notes, design review, integration notes, pin map, spare lists of 1.2 and 1.3 |
| `runs/` | run table, run records, report excerpts and the layout picture |
