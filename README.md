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

![Placed layout](runs/layout.png)

The picture is the placed design of commit a9d4e79: capture SRAMs at the
west edge, band 0's eight matrix banks along the north edge and band 1's
along the south edge in back-to-back pairs, the hub column in the middle.

## Status

The design is **not signed off**. The RTL, the reference model, the
testbench, the constraints and the layout flow through placement are done
and pass their checks at full size; the clock tree, routing, GDS and the full
sign-off run are open. `signoff/pending` lists every known miss.

| Area | State |
|---|---|
| Specification, interface notes, review table | done (`doc/`) |
| Reference model and its checks | done, `make model` |
| RTL at full size, LANES = 2 | done |
| Testbench, 12 runs, bit-exact against the model | passes |
| Coverage and mutants | pass the bars; surviving mutants are listed in `runs/` |
| Constraints, both modes | `signoff run --early` passes on the placed design |
| Floorplan, grid, scan swap and stitch, placement | done, floorplan check passes |
| Clock tree, routing, ECO, GDS, hand-off views | open |
| Full sign-off, power ratios, IR drop | open |

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C, OCV 5% | 851 ps, setup uncertainty 26 ps | placed: no setup violation (estimate, before the clock tree) | placement, commit a9d4e79 |
| Update interval | at most 1224/L + 32 = 644 cycles | 617 cycles | testbench workload run, commit a9d4e79 |
| Outline | 2:1, long edge east-west | die 264.6 x 132.3 um, core 260.3 x 128.0 um | floorplan, commit a9d4e79 |
| Start utilization | 66% | 66.07% | floorplan, commit a9d4e79 |
| Placed cells | about 85,000 | 85,748 (plus 3,348 taps, 20 macros) | placement, commit a9d4e79 |
| SLVT share | at most 32% | 1.9% of synthesized cells | `scripts/check_cells.py`, synthesis, commit a9d4e79 |
| Flops behind clock gates | at least 90% | 99.3% (19,597 of 19,741) | `scripts/check_cells.py`, synthesis, commit a9d4e79 |
| Static IR drop | 3% per rail | not run | |
| Idle power / full load | at most 15% | not run | |
| Quarter rate / full load | at most 40% | not run | |
| Hold at FF, 8 ps uncertainty | no violation | not run | |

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
