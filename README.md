# Macquarie-DPD adapter

Macquarie-DPD is the dual-band predistortion adapter of one transmit chain
of a radio unit. It forms a 24-term CORDIC basis from PA input and
observed output of two bands and trains each band's coefficients by
recursive least squares in fixed point, bit-exact against a Python model.
The block is one flat level, `dpd_adapter`, on ASAP7, in the 1.175 GHz line
(releases 1.0 to 1.4, 851 ps) and the 1.25 GHz grade (releases 2.0 and 2.1,
800 ps). The release notes in `doc/` tell each release's changes, runs and
figures.

![Routed layout](runs/layout_1.4.png)

The routed layout of release 1.4 (`make picture` on its final DEF, SHA-256
4602d8d399817d24, the same in the sign-off run of commit 9ad2235 and in
the development build), with the capture SRAMs at the west and the matrix
banks along the long edges.

## Targets

| Target | Limit | Release 1.4 (`dpd_adapter_1175`) | Release 2.1 (`dpd_adapter_1250`) |
|---|---|---|---|
| Figures from | | run of make signoff on commit 9ad2235 | the same run |
| Sign-off | SIGNOFF PASS | PASS, 28 checks | PASS, 28 checks |
| Sign-off equiv, registers proved | all | 19,829 of 19,829 | 19,827 of 19,827 |
| Setup, func at SS | 851 ps (2.1: 800 ps) | +20.7 ps | +14.7 ps |
| Hold, func at FF | no violation | +5.3 ps | +4.4 ps |
| Shift mode, setup and hold | no violation | +412.8 ps, +5.3 ps | +353.0 ps, +4.4 ps |
| Update interval, both bands | at most 644 cycles | 617 | 617 |
| Update interval, one band silent | at most 644 cycles | 617 | 617 |
| Die | at most 35,007 um2 | 35,007 um2, LEF equal to 1.0's | 35,007 um2, LEF equal to 1.4's |
| Start utilization | 66% (2.1: at most 67%) | 66.43% | 66.94% |
| Placed cells | about 85,000 | 98,172 | 102,602 |
| Router markers | none | 0 | 0 |
| DRC | stock rules only | 0 judged markers | 0 judged markers |
| SLVT share | at most 32% | 17.9% | 18.4% |
| Gated flops | at least 90% | 99.3% | 99.3% |
| Clock slew, typical | at most 60 ps | 31.0 ps | 38.1 ps |
| Static IR drop | 3% per rail | VDD 1.65%, VSS 1.04% | VDD 1.90%, VSS 1.08% |
| Idle / full load | at most 15% | 8.8% | 8.9% |
| Quarter rate / full load | at most 40% | 29.4% | 29.8% |

SRAM figures are estimates from typical views.

## Status

Releases 1.4 (1.175 GHz line) and 2.1 (1.25 GHz grade) are the current
releases, and both are signed off. They mend three faults of the sequencer
that every earlier release has: a band whose other band is silent updated
every 659 cycles at two lanes, over the bound of 644; the first block after
a core reset whose control resend came late was decided with floor 1; and
one `INIT` could run the init walk twice. Each fault has a bench case that
fails on the unmended sequencer. Both lines are laid out again with one RTL
patch (`relayout/rtl.patch`), keep 1.0's outline, pins and abstract, and
have new masks.

One run of `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of
commit 9ad2235, with `build/` empty, ran from start to end and gave SIGNOFF
PASS for each release (28 checks each, the lock check among them; frozen,
antenna, rebuilt, levels, faults and record not applicable), and every own
check of each passed (run record "Sign-off of releases 1.4 and 2.1: make
signoff on commit 9ad2235"). It ran the two releases in turn, one sign-off
command at a time. The release bars (`--release`) were not run on 1.4 or
2.1. Later commits change documents and records only. `signoff/pending`
is empty.

Earlier releases signed off under the release bars: 1.0 (commit 2c789ca),
1.1 (8854d58), 1.2 (0d593c8), 2.0 (3af0f23) and 1.3.1 (e7d3e49); release 1.3
(84529c1) was not signed off. Their stages, proofs and checks stay in `eco/`
with their targets, and neither `make signoff` nor CI runs them any longer;
they ran last in `make signoff` at commit 6f73a7a, where release 2.0 also
builds.

Closed for the base design: specification, model, RTL, bench, coverage,
constraints, layout, views, equivalence, reset, scan and power checks.

Open items (in full in the release notes):

* 1.4 and 2.1: no spare cells, so a later metal-only change needs spare
  cells placed first. The `INIT` collision case starts from a figure that
  holds at two lanes only and finds the colliding cycle by a search at the
  ports. STATUS bit 6 reads 0 while an `INIT` waits behind a requested
  sample (interface notes).
* CI took 2,497 s alone on a fresh clone of d7a7f55, over the 30-minute
  aim (runs/ci.rst).
* Every release: eight surviving mutants, rtl compare points on random
  cycles, DRC on samples, SRAM estimates, global-route overflow (164 gcell
  edges in 1.4, 132 in 2.1, before detailed routing), and the timing views'
  clock-to-output derates.
* Earlier releases: the items of 1.1 to 1.3.1 and 2.0 in the release notes
  stay as they were.

## Building and testing

The test command, which CI runs from a clean checkout, is:

    make ci

It runs the model checks, the sign-off command's lock, design, bench,
coverage and mutant groups on release 1.4 and its design and bench groups on
release 2.1, the unit benches, the clock-gate and reset checks on both
lines' RTL, the sequencer cases on both lines and against the unmended
sequencer, and for each line the early constraint check and the floorplan
check on the placed design, the flow through its own timing ECO and final
stage with the router and slack check, and the proof of the final netlist.
`make signoff` runs the rest of each release's checks.

| Target | What it does |
|---|---|
| `model`, `bench`, `unit`, `gate-check`, `xcheck`, `scan-check` | model, 1.0's testbench, unit benches, clock-gate, reset and scan checks |
| `r14-*`, `g1250-*`, `r21-*` | stages, benches, proofs and own checks of releases 1.4 and 2.1 (`relayout/`, `grade/1250/`) |
| `r14-bench-faults`, `r21-bench-faults` | each sequencer case against the unmended sequencer |
| `signoff` | release 1.0's layout, then releases 1.4 and 2.1 from a clean checkout, each signed off with all its own checks; `SIGNOFF_FLAGS=--record` records them |
| `r14-signoff`, `g1250-signoff` | release 1.4's part; release 2.1's part |
| `signoff-1.0`, `signoff-1.1`, `spare-signoff`, `signoff-1.3.1`, `signoff-1175`, `eco1-*`, `spare-*`, `eco2-*` | releases 1.0 to 1.3.1 (release notes); neither make signoff nor CI runs them |

`CORE_PERIOD` (default 851) sets the core period in ps, `THREADS` (default
4) every tool's threads.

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
| `rtl/`, `macros/`, `model/` | release 1.0's SystemVerilog, SRAM models, reference model |
| `tb/`, `tests/` | testbench; vectors, unit benches, reset and scan checks |
| `constraints/`, `flow/` | SDC by mode; layout scripts by stage |
| `relayout/`, `grade/` | releases 1.4 and 2.1: the sequencer patch, bench patches, 1.4's targets and checks; the 1.25 GHz grade's settings and checks |
| `eco/` | patches of releases 1.1 (`eco1/`) and 1.3 (`eco2/`), which 1.4 and 2.1 apply, and the stages of 1.1 to 1.3.1 |
| `scripts/`, `signoff/` | own checks; sign-off configurations, limits, pending list |
| `doc/`, `runs/` | specification, notes, release notes; run records, pictures |
