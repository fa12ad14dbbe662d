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

The picture is the routed design of commit 3395311: capture SRAMs at the
west edge, band 0's eight matrix banks along the north edge and band 1's
along the south edge in back-to-back pairs, the hub column in the middle.

## Status

**SIGNOFF PASS** on the layout of commit 3395311: `make signoff
SIGNOFF_FLAGS=--record` rebuilt the block from synthesis to GDS and the
hand-off views, the sign-off command passed 28 checks (frozen, antenna,
rebuilt, levels, faults and record not applicable) and wrote
`runs/signoff.csv`, and every own check passed. The record is
`runs/signoff_recorded.rst`; `signoff/pending` is empty.

**RTL freeze** is declared at commit 3395311. The RTL (`rtl/`, the macro
models in `macros/` and `design.json`) is that of commit d66a0cb, unchanged
since. The outline that 66% utilization at the start of placement gives from
the measured cell area (specification, floorplan and grid section) is now
fixed: die 264.6 x 132.3 um (35,007 um2), core 260.28 x 127.98 um
(33,311 um2). A later RTL change needs a reason from a report, a review or a
failing test.

| Area | State |
|---|---|
| Specification, interface notes, review table, integration notes | done (`doc/`) |
| Reference model and its checks | done, `make model` |
| RTL at full size, LANES = 2 | done; frozen at 3395311 |
| Testbench, 12 runs, bit-exact against the model | passes |
| Coverage and mutants | pass (99.87% lines, 98.35% branches; 26 of 30 and 16 of 20 mutants) |
| Constraints, both modes | `signoff run --early` passes on the placed design |
| Floorplan, grid, scan, placement, clock tree, routing, ECO, GDS, views | done |
| Equivalence of the synthesized and routed netlists | proved |
| Four-state reset check, scan shift check | pass on the RTL and the netlists |
| Power ratios | pass: idle 8.7%, quarter rate 29.1% |
| Full sign-off | SIGNOFF PASS, recorded (`runs/signoff_recorded.rst`) |

Open, and listed as weaknesses rather than misses: eight mutants survive
(5, 12, 17 and 21 over all modules; 91, 93, 105 and 109 in control logic),
each with the reason in `runs/function_two_lanes.rst` and no better test
written yet; the saturation case cannot reach the t, u, P, g and w
saturations; the rtl check rests 1,296 of its 55,866 compare points on random
cycles (the equivalence proof covers them); DRC ran on 76 of the 378
windows in each run (the recorded run's draw and the draws of seeds 2 and 3,
all clean; their overlap was not counted); the SRAM power and timing are those of their typical views.
The testbench's quarter-rate window figures were renamed after the run, and
the bench figures were recorded again with `--only bench`.

## Targets and results

Figures come from the recorded sign-off run of commit 3395311
(`runs/signoff_recorded.rst`) unless the source says otherwise.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock, func setup at SS 0.63 V 100 C, OCV 5% | 851 ps, uncertainty 26 ps | +17.7 ps worst slack | sign-off, slack |
| Hold in func at FF, 8 ps uncertainty | no violation | +4.8 ps | sign-off, slack |
| Shift mode, 10 ns, setup and hold | no violation | setup +403.0 ps, hold +4.8 ps | sign-off, slack |
| Update interval | at most 1224/L + 32 = 644 cycles | 617 cycles | sign-off, goals |
| Outline | 2:1, long edge east-west | die 264.6 x 132.3 um, core 260.28 x 127.98 um | sign-off, placement |
| Start utilization | 66% | 66.19% | `scripts/check_floorplan.py` |
| Placed cells | about 85,000 | 96,621 in the final layout (81,270 synthesized) | sign-off, placement and size |
| Router markers, overflow | none | 0 markers; global route ends with 191 tracks over on 188 edges, no edge short of tracks | sign-off, routing; global route log |
| DRC | no rule beyond a stock block's | 0 judged markers | sign-off, drc |
| SLVT share | at most 32% | 13.3% | `scripts/check_cells.py`, final netlist |
| Flops behind clock gates | at least 90% | 99.3% (19,597 of 19,741) | `scripts/check_cells.py`, final netlist |
| Clock tree, typical corner | slew at most 60 ps | 35.5 ps | sign-off, clocks |
| Static IR drop | 3% per rail | VDD 1.66% (11.6 mV), VSS 1.04% | sign-off, ir |
| Idle power / full load | at most 15% | 8.7% | `scripts/power_ratios.py`, 25.50 mW sustained |
| Quarter rate / full load | at most 40% | 29.1% | `scripts/power_ratios.py` |

SRAM timing views are typical only, so every figure that rests on them is an
estimate; sign-off derates those instances by 10%.

## Building and testing

The test command, which CI runs from a clean checkout, is:

    make ci

It runs the model checks, the sign-off command's lock, design, bench,
coverage and mutant groups, the unit benches, the flow at full size as far as
it goes, the equivalence check of the last netlist against the RTL, the early
constraint check on the placed design and the floorplan check. Other targets:

| Target | What it does |
|---|---|
| `make model` | the reference model's own checks (`make model-faults` plants a fault for each) |
| `make bench` | the twelve testbench runs |
| `make unit` | the unit benches of the capture and basis, the update engine and the ring |
| `make place` | synthesis, floorplan and placement into `build/flow/` |
| `make xcheck` | the four-state reset check |
| `make scan-check` | the scan shift simulation through every chain |
| `make views` | GDS, LEF, Liberty, netlist, SPEF and SDC |
| `make signoff` | every stage from a clean checkout, the full sign-off run and the own checks; `SIGNOFF_FLAGS=--record` records it |

`build/` is a plain folder in a clean checkout. `THREADS` (default 4) pins the
thread count of every tool run.

## Tools

The project needs the sign-off command `signoff`, which judges every check
that it runs. Synthesis, layout, simulation and equivalence use the team's
tools, which are named only in `tools/`; `tools/README.rst` gives their
versions and which tool runs each step. The rest is open: OpenROAD for the
pictures and the early reads, KLayout for the GDS merge, Verilator for the
testbench, Python 3 with NumPy for the model.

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
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface notes, design review, integration notes |
| `runs/` | run table, run records, report excerpts and the layout picture |
