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

The picture is the routed design of commit 5620d73: capture SRAMs at the
west edge, band 0's eight matrix banks along the north edge and band 1's
along the south edge in back-to-back pairs, the hub column in the middle.

## Status

The design is **not signed off**, and the RTL is not frozen yet. The RTL,
the reference model, the testbench, the constraints and the layout flow run
at full size from synthesis to GDS and the hand-off views. The router leaves
no marker, the flow's own timing with extracted parasitics has no negative
slack in either mode, and the routed netlist is proved equal to the RTL. The
power ratios miss their limits, which needs an RTL change, and the full
sign-off run is recorded in `runs/` with every miss in `signoff/pending`.

| Area | State |
|---|---|
| Specification, interface notes, review table, integration notes | done (`doc/`) |
| Reference model and its checks | done, `make model` |
| RTL at full size, LANES = 2 | done; not frozen |
| Testbench, 12 runs, bit-exact against the model | passes |
| Coverage and mutants | pass (99.9% lines, 98.4% branches; 26 of 30 and 16 of 20 mutants) |
| Constraints, both modes | `signoff run --early` passes on the placed design |
| Floorplan, grid, scan, placement, clock tree, routing, ECO, GDS, views | done |
| Equivalence of the synthesized and routed netlists | proved |
| Four-state reset check, scan shift check | pass on the RTL and the netlists |
| Power ratios | open: idle 33.6%, quarter rate 45.4% |
| Full sign-off | first run recorded in `runs/signoff_first.rst`: 25 checks pass; crossings and rtl mended since, drc and record open |

## Targets and results

Figures come from the flow's own reports of commit 5620d73 unless the source
says otherwise; the sign-off command's figures are in `runs/`.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock, func setup at SS 0.63 V 100 C, OCV 5% | 851 ps, uncertainty 26 ps | +13.1 ps worst slack | routed, extracted |
| Hold in func at FF, 8 ps uncertainty | no violation | +5.0 ps | routed, extracted |
| Shift mode, 10 ns, setup and hold | no violation | setup +412.6 ps, hold +4.6 ps | routed, extracted |
| Update interval | at most 1224/L + 32 = 644 cycles | 617 cycles | testbench workload run |
| Outline | 2:1, long edge east-west | die 264.6 x 132.3 um, core 260.3 x 128.0 um | floorplan |
| Start utilization | 66% | 66.07% | floorplan |
| Placed cells | about 85,000 | 86,251 at placement, 96,691 in the final netlist | placement, final |
| Router markers, overflow | none | 0 markers; no edge short of tracks | detailed and global route |
| SLVT share | at most 32% | 12.6% | `scripts/check_cells.py`, final netlist |
| Flops behind clock gates | at least 90% | 99.3% (19,597 of 19,741) | `scripts/check_cells.py`, final netlist |
| Clock tree, typical corner | slew at most 60 ps | 35.6 ps, spread 32.4 ps | final clock report |
| Static IR drop | 3% per rail | 1.74% (12.2 mV) | sign-off, commit 5620d73 |
| Idle power / full load | at most 15% | 33.6% (fails) | `scripts/power_ratios.py`, 3.99 mW sustained |
| Quarter rate / full load | at most 40% | 45.4% (fails) | `scripts/power_ratios.py` |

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
| `make signoff` | every stage from a clean checkout and the full sign-off run |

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
