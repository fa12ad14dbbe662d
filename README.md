# Macquarie-DPD adapter

Macquarie-DPD is the dual-band predistortion adapter of one transmit chain
of a radio unit. It forms a 24-term CORDIC basis from PA input and
observed output of two bands and trains each band's coefficients by
recursive least squares in fixed point, bit-exact against a Python model.
The block is one flat level, `dpd_adapter`, on ASAP7, in the 1.175 GHz line
(releases 1.0 to 1.3.1, 851 ps) and the 1.25 GHz grade (release 2.0,
800 ps). The release notes in `doc/` tell each release's changes, runs and
figures.

![Routed layout](runs/layout_1.3.1.png)

The routed layout of release 1.3.1, which is 1.3's (`make picture` on the
final DEF, SHA-256 f94509027177f54c, at commit 0d6c8a1), with the capture
SRAMs at the west and the matrix banks along the long edges.

## Targets

| Target | Limit | Release 1.3.1 (`dpd_adapter_eco2`) | Release 2.0 (`dpd_adapter_1250`) |
|---|---|---|---|
| Figures from | | recorded run of make signoff on commit f32965f (111 of 115 sign-off figures equal to 1.3's) | recorded run on commit c8f919e, released as 3af0f23; the same rows from the recorded run of make signoff on f32965f |
| Sign-off equiv, registers proved | all | 19,845 of 19,845 (644 s) | 19,843 of 19,843 (256 s, same run) |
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
1.2 (0d593c8), 2.0 (3af0f23) and 1.3.1 (e7d3e49). Release 1.3 (84529c1)
was not signed off, since its sign-off left 146 multiplier product
registers undecided against a flat resynthesis of the patched RTL. Release
1.3.1 is 1.3's layout and masks, signed off against a reference that keeps
1.0's synthesis for the unchanged modules and takes the patched RTL's
synthesis for the changed ones (release notes, "Release 1.3.1").
`signoff/pending` is empty.

Closed for the base design: specification, model, RTL, bench, coverage,
constraints, layout, views, equivalence, reset, scan and power checks.

Open items (in full in the release notes):

* 1.3.1: the wrong-side reference fails its proof with no answer and a
  diagnosis in the ring node, not with a counterexample. CI takes 2,003 s,
  over its 30-minute aim, for a cause not traced.
* 1.3: equiv was open (closed by 1.3.1). The proof pairs the two used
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
`eco2-ci`, `g1250-ci`), 1.3.1's with the assembled reference. The
reference's proof and 1.0's early check run in `make signoff`, and 1.1's
bench and the proofs of 1.1 and 1.2 in those releases' own sign-off
targets. CI took 2,003 s alone on a fresh clone of 7051dd8, over the
30-minute aim (runs/ci.rst). `CORE_PERIOD` (default 851) sets the core period in ps, `THREADS`
(default 4) every tool's threads.

| Target | What it does |
|---|---|
| `model`, `bench`, `unit`, `gate-check`, `xcheck`, `scan-check` | model, testbench, unit benches, clock-gate, reset and scan checks |
| `views`, `check-views`, `pin-map` | 1.0's layout, hand-off views and their checks |
| `eco1-*`, `spare-*`, `eco2-*`, `g1250-*` | stages, benches, proofs and own checks of 1.1, 1.2, 1.3 and 1.3.1, and 2.0 (release notes) |
| `eco2-reference`, `eco2-reference-equivalence`, `eco2-reference-fault` | 1.3.1's assembled reference, its proof, its wrong-side fault |
| `signoff` | every layout from a clean checkout, 1.0 to 1.2 held to their released DEF and GDS (`release-layouts`), 1.0's early check, then 1.3.1 and 2.0 signed off with all their own checks; `SIGNOFF_FLAGS=--record` records them |
| `signoff-1.0`, `signoff-1.1`, `spare-signoff` | 1.0's, 1.1's and 1.2's sign-offs, which `make signoff` names when a layout differs |
| `signoff-1.3.1`, `signoff-1175`, `eco2-signoff`, `g1250-signoff` | the 1.175 GHz line alone; 1.0 to 1.3.1 signed off in turn; 1.3.1's part; 2.0's part |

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
