Release 1.3.1: release 1.3's layout signed off
==============================================

Release 1.3 was not signed off. Its sign-off compared 1.3's final netlist
with a flat resynthesis of the patched RTL and left 146 of 19,845
registers' next states undecided, all product registers of the lanes'
multipliers (``prod_k1``, ``prod_k2``) and of ``u_gain.mul_p``, after
2,812 s in the recorded run of c3e9013 (``points.txt`` of 146 lines). The
layout keeps those multipliers exactly as 1.0's synthesis built them, and
the resynthesis builds them another way. Release 1.3.1 is 1.3's layout,
unchanged, signed off against a reference made the way the change was made.
Only ``files.synth`` of ``signoff/dpd_adapter_eco2.toml``, the reference and
its proofs are new. No RTL patch, constraint, layout script or stage input
changed.

Reference
---------

The modules that a patch changes are read off the patches: every file under
``rtl/`` that 1.1's or 1.3's RTL patch touches, and the modules that the
file declares. Both patches together touch ``dpd_adapter.sv``,
``dpd_ring_bridge.sv``, ``dpd_ring_node.sv`` and ``dpd_sequencer.sv``
(1.3's only the ring node). An instance is taken from the patched RTL's
synthesis when its module is one of these four, when its parameters differ
between the two runs, or when it is new; every other instance keeps 1.0's
synthesis, as make rebuilds it for 1.0's layout.

.. list-table:: Instances taken from the patched RTL's synthesis
   :header-rows: 1

   * - Instance
     - Module
     - Why
   * - top level
     - ``dpd_adapter``
     - changed by 1.1's patch (the skip counts and ``scan_en`` to the
       sequencer)
   * - ``u_ring``
     - ``dpd_ring_bridge``
     - changed by 1.1's patch
   * - ``u_ring.u_node``
     - ``dpd_ring_node``
     - changed by 1.1's and 1.3's patches
   * - ``u_ring.u_stat_channel``
     - ``dpd_cdc_handshake``
     - unchanged text, but the bridge gives it a wider word, so its
       parameters differ (``__64db160e`` in 1.0, ``__f33da3bb`` patched)
   * - ``u_sequencer``
     - ``dpd_sequencer``
     - changed by 1.1's patch
   * - ``u_sequencer.u_skip0_gate``, ``u_skip1_gate``
     - ``dpd_clock_gate``
     - new in 1.1's patch

All other instances come from 1.0's synthesis: both lanes with their 16
matrix banks and clock gates, ``u_basis`` with both CORDIC units,
``u_capture0`` and ``u_capture1`` with their memories, ``u_coef``,
``u_gain``, ``u_hub``, both threshold stores, the four reset synchronizers,
and inside the ring bridge the control and threshold channels, the status
channel's two synchronizers and the node's divider. ``build/eco2/reference/
modules.tsv`` lists each instance with its module in both runs and the
reason.

Both runs keep the hierarchy with ``-across`` optimization, so cells move
over module borders and every module port is renamed (``_port0_`` and on).
No module has the same ports in both runs (``dpd_hub`` has 548 inputs in
1.0 and 546 patched, ``dpd_sequencer`` 224 and 257), and the variants are
numbered anew (1.0's ``dpd_matrix_bank$1`` is ``$1`` to ``$5`` patched, the
clock gates shift by one behind the two new skip gates, 1.0's control
channel ``__64db160e$1`` is ``__64db160e``). The synthesis tool has no means
of keeping one module's earlier netlist for such a design (tool notes in
``tools/``), so a script assembles the reference
(``eco/eco2/assemble_reference.py``, ``make eco2-reference``, 8 s). Modules
are matched by instance path, the variant number is ignored and the
parameter hash compared. The ports are not matched: the two runs are joined
at registers, memories and ports, which keep their names. Each register,
memory and output port takes its cell and the logic before it from the run
of its own instance, back to registers, memories and inputs. The result is
written flat with paths, as the synthesis writes it.

.. list-table:: Assembled reference
   :header-rows: 1

   * - Part
     - Cells
   * - 1.0's synthesis, cells of unchanged instances
     - 76,940
   * - 1.0's synthesis, cells of changed instances that feed registers of
       unchanged ones (logic moved over a border)
     - 321
   * - patched synthesis, cells of changed instances
     - 3,265
   * - total
     - 80,526
   * - registers and memories from 1.0 / patched
     - 18,833 / 1,026

No cell of the patched run came from an unchanged instance. 243 nets of the
patched run were renamed (suffix ``$patched``) where 1.0 uses the name for
another net. The script stops where a register that one run reads is kept
by neither: with the sequencer or the status channel turned over to 1.0's
side (``--wrong-side``, development build) it stopped on
``u_sequencer.skip_count1[15]`` and ``u_ring.u_stat_channel.dst_data[102]``,
which 1.0 lacks.

Proofs of the reference
-----------------------

``make eco2-reference-equivalence`` proves the assembled reference equal to
the patched RTL with the patched synthesis's hints. The trial on the
development build passed in 192 s and the recorded run in 196 s (Lean-checked
certificate, mode replace, registers free). With the sign-off's equivalence
from the final netlist to the reference, the chain from the RTL to the
layout is closed by proof, and the sign-off's rtl check still compares the
two directly.

``make eco2-reference-fault`` assembles the reference with the ring node
taken from 1.0's synthesis and runs the same proof. The node's differences
show only after a ring command (1.0's node refuses a read of address 9, and
has no ceiling history), so the checker gives no trace within its budget.
It ended with no answer (exit 2) after 317 s in the first form of the
target, which wanted a trace and failed; it named 31 differing points, the
suspect cells ``u_ring.u_node._1944_`` and the data of
``u_ring.u_node.resp_refused``, and the golden's ``ceiling_seen`` as a
register without partner. The target was changed to pass on a difference, or on
no answer whose diagnosis lies in the turned-over instance, and to fail on a
proof or a refused input (766a41b, f1e49a1). It passed so in 336 s (28
points, the same suspects) on the development build. On the recorded build,
beside the release run, the same job gave no answer after 467 s with
neither differing points nor suspects, only the golden's ``ceiling_seen``
without partner, and the target failed; which diagnosis the search reaches
varies from run to run. A short script (``tools/eqcheck/fault_place.py``,
925740c) now reads both: a suspect among differing points, or a register of
the RTL without partner whose output lies in the instance. It returns
nothing for ``u_hub`` on both logs. The target then passed on the recorded
build in 540 s, on the unpartnered ``u_ring.u_node.ceiling_seen``.

equiv before and after
----------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Reference
     - Verdict
     - Time
     - Registers
     - Outputs, clocks, resets, macro inputs
   * - 1.3, recorded run (c3e9013)
     - resynthesis of the patched RTL
     - open
     - 2,812 s
     - 19,699 of 19,845 proved, 146 undecided
     - all proved
   * - 1.3, release run (84529c1)
     - the same
     - failed
     - (whole run 2,943 s)
     - 146 undecided
     - all proved
   * - trial, ``--only equiv,rtl`` on the development build (f32965f's
       configuration)
     - assembled
     - pass
     - 44 s
     - 19,845 of 19,845
     - 84 of 84, 19,839, 19,839, 2,688
   * - 1.3.1, recorded run (f32965f)
     - assembled
     - pass
     - 644 s
     - 19,845 of 19,845
     - 84 of 84, 19,839, 19,839, 2,688

Both ``points.txt`` are empty. The recorded run's equiv took 644 s against
the trial's 44 s with its other checks beside it at ``-j 8``. Its rtl check passed in 903 s, with
1,044 of 62,271 compare points resting on 64 random runs of 20,000 cycles,
as in 1.3. The first attempt of the new kind decided every register, so no
second attempt was needed and the ``tool:`` row of 1.3 was removed from
``signoff/pending``.

The layout stays 1.3's
----------------------

The recorded run rebuilt 1.3's layout from an empty ``build/`` and the
result equals release 1.3's recorded build (clean checkout of c3e9013)
byte for byte, but for the GDS's time stamps. The GDS merge writes the time
of the run into the BGNLIB and BGNSTR records, so the GDS is compared with
those dates set to zero (``scripts/layout_hashes.py``); the raw files differ
in those bytes alone.

.. list-table:: 1.3.1 against 1.3 (SHA-256)
   :header-rows: 1

   * - File
     - 1.3's recorded build and 1.3.1's recorded build
   * - final DEF
     - ``f94509027177f54c34ad45692cf2d173aca3927942c1a86026c7c65042233691``
   * - final GDS, dates set to zero
     - ``3af45ac3860635c80f30ecc77c2d9e7770e2ac1fcaeca61e29d0b7fd4e096d23``
   * - LEF (final stage and views)
     - ``ec4ebb5e680a39a5263a1ae3f051c33a147ef53a1521832b7a2c59ed6dfbc8c7``
   * - netlist (final stage and views)
     - ``4d6ec5ecad78779f91c687dbada6b8f8fd757997f7178a8f3924fdd0b13ebbc8``

The assembled reference of the recorded run equals the development build's
(SHA-256 ``c428dc9ffac7...``, which the trial judged). Every figure and own
check of 1.3 stands: the sign-off's 115 figures equal 1.3's recorded run
but four, ``synth_cells``, ``logic_cells`` and ``all_levels_cells`` of the
reference (80,506 and 80,065 against 81,697 and 81,429 for the resynthesis)
and the bench's simulation time, and 1.3's own checks all passed again
(below).

make signoff and the released layouts
-------------------------------------

``make signoff`` now rebuilds every layout, holds the final DEF and GDS of
releases 1.0, 1.1 and 1.2 to ``runs/release_layouts.txt`` and signs off only
the current release of each line with all of its own checks: 1.3.1 and 2.0.
A layout that differs makes the target fail and names the target of its
release (``signoff-1.0``, ``signoff-1.1``, ``spare-signoff``); the planted
change of 1.1's DEF hash is caught and names ``signoff-1.1``
(``release-layouts-fault``). ``signoff-1175`` still signs off 1.0 to 1.3.1
in turn, and ``signoff-1.3`` became ``signoff-1.3.1``.

The release builds of 1.0, 1.1 and 1.2 are gone, so the hashes come from
the development build that holds the sign-off reports of 1.0 and 1.1
(SIGNOFF PASS) and of 1.2's first full sign-off, whose figures equal the
released rows in ``runs/signoff.csv`` (21 of 21 each, to the rows'
rounding). The same hashes came from the rebuild of release 1.3's recorded
run, and 1.0's DEF hash equals the one in the run record "Own checks of
release 1.1" (``f87715deb4d8``), 1.2's the one in 1.2's spare list, which
1.2's release build wrote.

.. list-table:: make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_THREADS=8 on a clean checkout of f32965f, build/ empty (build/signoff/usage.txt)
   :header-rows: 1

   * - Part
     - Wall
     - Peak memory
     - Result
   * - layouts of 1.0, 1.1 and 1.2 to their views
     - 488 s
     - 3.5 GB
     - pass; then all six hashes equal to ``runs/release_layouts.txt``,
       and the planted hash change caught
   * - release 1.3.1 (synthesis, reference, stage, views, sign-off, proofs,
       benches, own checks)
     - 4,573 s
     - 28.5 GB
     - sign-off SIGNOFF PASS (2,755 s, 28.1 GB), every own check passed
       but ``eco2-reference-fault`` (below)
   * - the 1.175 GHz line
     - 5,102 s
     - 28.4 GB
     -
   * - release 2.0 (layout, sign-off, own checks)
     - 4,373 s
     - 28.6 GB
     - sign-off SIGNOFF PASS (2,740 s, 28.5 GB), rows unchanged; every own
       check passed but the floorplan check (below)
   * - whole run
     - 9,489 s (2.6 hours)
     - 28.6 GB
     - failed on the two items below

Against the 5.7 hours of the five sign-offs before, the run drops the
sign-offs of 1.0, 1.1 and 1.2 (about 3,000 s each) and their own checks.

CI
--

CI keeps 1.3.1's assembly (``eco2-reference``, 10 s) after 1.3's proof. With
the reference's proof as well, ``.ci/run`` on a fresh clone of 925740c with
an empty home took 1,907 s (the proof 208 s), with 1.0's early check
(305 s, four threads) beside it for its first minutes. That is over the
30-minute aim, so the proof moved to ``make signoff`` (7051dd8). The run of
7051dd8 alone on the machine then took 2,003 s, also over the aim, against
1,491 s for 93a30e1 alone in the last release. Where those 500 s went was
not traced; the proof was not the cause.

What failed on the way
----------------------

* ``eco2-reference-fault`` failed in the recorded run. Its first form passed
  only on a difference with a trace (exit 1), and the checker ends the
  wrong-side reference with no answer (exit 2) and suspects in the ring
  node. The target was changed (766a41b, f1e49a1), failed once more on the
  recorded build when the search gave a diagnosis without suspects (467 s),
  and passed there at 925740c in 540 s (section "Proofs of the
  reference").
* The grade's floorplan check could not run: it reads release 1.1's
  synthesis as its area reference, which the old ``make signoff`` built in
  1.1's part and the new one no longer builds ("CANNOT RUN:
  build/eco1/synth/cell_usage.txt is missing"); its planted faults did not
  run behind it. The check now builds that synthesis first (80025b3), and
  the check and its four faults passed on the recorded build at e7d3e49 in
  75 s, 1.1's synthesis included.
* 1.0's early constraint check, which the old ``make signoff`` ran in 1.0's
  part, was missing from the new target; it was added back after the run
  (``make signoff-1.3.1``) and passed on the recorded build in 305 s
  (placement, constrained, exceptions and sdc passed; SIGNOFF PARTIAL, as
  an early run ends).
* Nothing else was run again. The release run below read the same build.

Release run
-----------

``signoff run signoff/dpd_adapter_eco2.toml --release -j 8 --out
build/signoff/eco2_131_release`` on the recorded build, started on a clean
checkout of e7d3e49 (f32965f's design files and the recorded rows), nothing
rebuilt. During the run that checkout moved to 925740c, which changes the
fault target's files in ``tools/`` alone, for the target's rerun. Result: SIGNOFF PASS, 29 checks passed (frozen 0 changes, goals, record 23
of 23), lock, antenna, rebuilt, levels and faults not applicable, 3,334 s,
peak 27.8 GB. equiv proved 19,845 of 19,845 registers in 265 s. 114 of its
115 figures equal the recorded run's; the other is the bench's simulation
time. The fault target was run again beside it (above). Release 1.3.1 is
commit e7d3e49.

