# Macquarie-DPD adapter

Macquarie-DPD is the dual-band predistortion adapter of one transmit chain
of a radio unit. It forms a 24-term CORDIC basis from PA input and
observed output of two bands and trains each band's coefficients by
recursive least squares in fixed point, bit-exact against a Python model.
The block is one flat level, `dpd_adapter`, on ASAP7, in the 1.175 GHz line
(releases 1.0 to 1.3.1, 851 ps) and the 1.25 GHz grade (release 2.0,
800 ps). The release notes in `doc/` tell each release's changes, runs and
figures.

![Routed layout](runs/layout.png)

Release 1.0's routed layout (commit 9d37913), whose cells 1.1 to 1.3.1 keep
in place, with the capture SRAMs at the west and the matrix banks along the
long edges.

## Targets

| Target | Limit | Release 1.3.1 (`dpd_adapter_eco2`) | Release 2.0 (`dpd_adapter_1250`) |
|---|---|---|---|
| Figures from | | release 1.3's recorded run (commit c3e9013); 1.3.1's recorded run pending | recorded run on commit c8f919e, released as 3af0f23 |
| Setup, func at SS | 851 ps (2.0: 800 ps) | +27.3 ps | +7.8 ps |
| Hold, func at FF | no violation | +6.1 ps | +3.1 ps |
| Shift mode, setup and hold | no violation | +394.8 ps, +6.1 ps | +355.3 ps, +3.1 ps |
| Update interval | at most 644 cycles | 617 | 617 |
| Die | at most 35,007 um2 | 1.2's, LEF equal | 1.1's, LEF equal |
| Start utilization | 66% (2.0: at most 67%) | 1.0's placement kept | 66.88% |
| Placed cells | about 85,000 | 99,533 (18 spare cells used) | 100,663 |
| Frozen check against 1.2 | 0 cells changed, at most 88 nets rerouted | 0 changed, 47 rerouted | (new layout) |
| Router markers | none | 0 | 0 |
| DRC | stock rules only | 0 judged markers | 0 judged markers |
| SLVT share | at most 32% | 18.1% | 20.4% |
| Gated flops | at least 90% | 99.3% | 99.3% |
| Clock slew, typical | at most 60 ps | 31.2 ps | 23.0 ps |
| Static IR drop | 3% per rail | VDD 1.64%, VSS 1.06% | VDD 2.15%, VSS 1.08% |
| Idle / full load | at most 15% | 8.7% | 9.0% |
| Quarter rate / full load | at most 40% | 29.1% | 29.7% |

SRAM figures are estimates from typical views.

## Status

Signed off under the release bars: 1.0 (commit 2c789ca), 1.1 (8854d58),
1.2 (0d593c8) and 2.0 (3af0f23). Release 1.3 (84529c1) is not, because the
sign-off's equiv check leaves 146 multiplier product registers undecided,
which 1.3 keeps from 1.0's synthesis. The equivalence checker's proof of
1.3's netlist stands in. For release 1.3.1 the sign-off's equiv check is
being repeated against a reference assembled from 1.0's synthesis of the
unchanged modules and the patched RTL's synthesis of the changed ones.
The result of the repeated equiv check is not yet recorded.

Closed for the base design: specification, model, RTL, bench, coverage,
constraints, layout, views, equivalence, reset, scan and power checks.

Open items (in full in the release notes):

* 1.3: equiv is open (`signoff/pending`). The proof pairs the two used
  spare flops only through a name map. Whether a drc window covers the
  changed wires was not determined. 1.1's NOR2 cells `eco1_skipped8` and
  `eco1_skipped9` remain unused. A first read of 0 after a ring reset alone
  was not seen.
* 1.2: 71 spare groups clocked behind functional gates, 33 boxes over
  nominal (farthest site 26.3 um), the floorplan check's ties and clock
  pin, hold 0.7 ps under 1.1's.
* 1.1: the clock-gate mutant cases not rerun on the patched RTL, four RTL
  assertions firing in two-state runs, a ring read of 0 seen only after
  core resets.
* 2.0: capture gates about 215 ps ahead of the port registers' clock, and
  sign-off peaks at 28 to 32 GB, so the releases run in turn.
* Every release: eight surviving mutants, rtl compare points on random
  cycles, DRC on samples, SRAM estimates, global route overflow, and the
  timing views' clock-to-output derates.

## Building and testing

The test command, which CI runs from a clean checkout, is:

    make ci

It runs the model checks, the sign-off command's lock, design, bench,
coverage and mutant groups, the unit benches, the clock-gate, reset and
scan checks, and 1.0's flow through routing with its checks and proof, then
each later release's stages with their checks (`eco1-ci`, `spare-ci`,
`eco2-ci`, `g1250-ci`). 1.1's bench, the proofs of 1.1 and 1.2 and 1.0's early check
run in `make signoff`. CI took 1,491 s alone on a clean checkout of
93a30e1. `CORE_PERIOD` (default 851) sets the core period in ps, `THREADS`
(default 4) every tool's threads.

| Target | What it does |
|---|---|
| `model`, `model-faults`, `bench`, `unit` | model checks, twelve bench runs, unit benches |
| `gate-check`, `gate-check-mutants`, `xcheck`, `scan-check` | clock gates, reset, scan shift |
| `place`, `views`, `check-views`, `check-views-faults`, `pin-map`, `congestion-map` | 1.0's layout and views |
| `eco1-src`, `eco1-synth`, `eco1-bench`, `eco1-unit`, `eco1-bench-faults` | release 1.1: patched copy, synthesis, benches |
| `eco1-layout`, `eco1-views`, `eco1-check-route`, `eco1-equivalence`, `eco1-checks` | 1.1's stage, views, proof, own checks |
| `spare-layout`, `spare-views`, `spare-trial`, `spare-check-route`, `spare-equivalence`, `spare-checks` | release 1.2: spare stages, proof, own checks |
| `spare-list`, `spare-list-check`, `spare-picture` | 1.2's spare list, picture |
| `eco2-src`, `eco2-synth`, `eco2-bench`, `eco2-unit`, `eco2-bench-faults` | release 1.3: patched copy, reference, benches |
| `eco2-layout`, `eco2-views`, `eco2-picture` | 1.3's metal-only stage, views, picture |
| `eco2-check-route`, `eco2-equivalence`, `eco2-masks`, `eco2-list`, `eco2-checks` | 1.3's checks, proof, masks, spare list |
| `g1250-route`, `g1250-views`, `g1250-early`, `g1250-check-route`, `g1250-equivalence` | release 2.0: layout at 800 ps, views, proof |
| `g1250-checks`, `g1250-path-classes` | 2.0's own checks, path classes |
| `signoff` | every release from a clean checkout in turn, usage in `build/signoff/usage.txt`; `SIGNOFF_FLAGS=--record` records them |
| `signoff-1175`, `spare-signoff`, `eco2-signoff` | the 1.175 GHz line, 1.2's part, 1.3's part |
| `signoff-1.3` | release 1.3 from an empty build, 1.2's final DEF held to the released one |

## Tools

The project needs the sign-off command `signoff`. Synthesis, layout,
simulation and equivalence use the team's tools, named only in `tools/`.
`tools/README.rst` gives their versions and which tool runs each step. The
rest is open: OpenROAD (pictures, early reads), KLayout (GDS merge),
Verilator (the sign-off's bench runs, some unit benches) and Python 3 with
NumPy (model).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/`, `macros/`, `model/` | SystemVerilog, SRAM models, reference model |
| `tb/`, `tests/` | testbench; vectors, unit benches, reset and scan checks |
| `constraints/`, `flow/` | SDC by mode; layout scripts by stage |
| `eco/`, `grade/` | releases 1.1 (`eco1/`), 1.2 (`spare/`), 1.3 (`eco2/`); 2.0 (`1250/`) |
| `scripts/`, `signoff/` | own checks; sign-off configurations, limits, pending list |
| `doc/`, `runs/` | specification, notes, release notes; run records, pictures |
