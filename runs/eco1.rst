ECO 1: skipped-update counts
============================

Release 1.1 adds the read-only ring register ``SKIPPED`` (0x09) to release
1.0 as a functional ECO on 1.0's final routed database
(``build/flow/final/final.odb``, after 1.0's own timing ECO and fill, as
``make`` rebuilds it). The function is specified in the adapter
specification, section "Skipped-update counts (release 1.1)", and in the
interface notes, section "Registers". The RTL change is ``eco/eco1/rtl.patch``;
``make eco1-src`` applies it to a copy under ``build/eco1/src`` and
``make eco1-synth`` synthesizes the copy with 1.0's script and settings. That
netlist is the reference of the ECO's equivalence proof.

The layout change is ``make eco1-layout`` (``eco/eco1/layout.tcl``), which
sources the delta (``eco/eco1/delta.tcl``) and the scan links
(``eco/eco1/scan_link.tcl``). The delta finds every 1.0 object it needs by
query from the register names that synthesis gives, for example the swap as
the enable of the clock gate that loads ``u_sequencer.cur_lambda[0]``, and the
core reset as the inverted output of ``u_core_reset.stage2``. 1.0's final
stage (``flow/final.tcl``), GDS and view steps then run unchanged on the
result (``make eco1-views``).

Delta
-----

The delta was counted from the delta script, before the layout was placed or
routed. New registers and the skip-count gates carry the patched RTL's
names, so that equivalence pairs them.

.. list-table:: Cells of the delta
   :header-rows: 1

   * - Part
     - Cells
     - What they are
   * - Skip counts, each band
     - 74
     - gate enable (swap and silent flag, or reset), ``ICGx1`` and one
       ``BUFx16f`` clock buffer, 16 scan flops, an inverted carry of 22 ORs
       in groups of four, 15 XNORs, 16 NORs for the reset, one inverter
   * - Core reset buffer
     - 1
     - one load on the synchronizer's output instead of 34
   * - ``src_hold[102:71]``
     - 66
     - a gate on 1.0's enable of the held word, one clock buffer, 32
       inverters, 32 scan flops
   * - ``dst_data[102:71]``
     - 67
     - a gate on 1.0's capture enable, one clock buffer, a ring reset
       buffer, 32 NORs (reset), 32 scan flops
   * - Read of 0x09
     - 70
     - decode of a read reply at 0x09 (four cells), the enable by
       ``stat_fresh``, 32 NOR and 32 OR cells into the ``resp_data``
       inputs, one AND that clears ``resp_refused``
   * - Scan links
     - 34
     - a ``BUFx4`` at each end of each of the 17 links
   * - Total
     - 386
     -

1.0 cells keep every pin but 50: the 32 ``resp_data`` inputs and the
``resp_refused`` input move to the new OR and AND gates, and 17 scan inputs
move to the link buffers. The delta adds loads to 1.0 nets (the swap enable,
the two ``next_silent`` outputs, the core and ring resets, the two enables and
clocks of the status word, the read reply registers, ``stat_fresh``, the link
points and leaves of the scan enable tree).

Bounds of the frozen check
--------------------------

The sign-off configuration ``signoff/dpd_adapter_eco1.toml`` includes the
locked limits unchanged and adds ``[frozen]`` with 1.0's final DEF as the
start and ``keep = ["pins", "pin_order", "outline", "placement"]``. Its goals
were set before the sign-off of the ECO ran:

* ``cells_moved`` at most 0 and ``cells_removed`` at most 0: no 1.0 cell may
  move or go. Fillers and decaps are left out of both figures.
* ``cells_added`` at most 515: the 386 delta cells, and an allowance of one
  repair buffer for each of the 96 new registers and each of the 33 rewired
  register inputs (129).
* ``nets_rerouted`` at most 718: the 460 nets whose wires the stage takes
  off (new nets, and 1.0 nets that gained or lost a pin), and two for each
  buffer of the repair allowance (258).

Placement and routing
---------------------

Fillers and decaps are removed, the new cells start at the mean place of the
cells they connect to (pulled half way to the sequencer, the held word, the
captured word or the ring node), and the legalizer places them with every
1.0 cell locked. The wires of every net that gained, lost or moved a pin are
taken off, and global and detailed routing run incrementally. Repair then
runs with every 1.0 cell locked and marked dont-touch, and every untouched
1.0 net dont-touch, so that only new and rewired paths are sized or
buffered. 1.0's final stage fills the gaps again.

.. image:: eco1_region.png

The picture (``make eco1-picture``, ``eco/eco1/region_picture.py`` on the
final DEF of the recorded run) shows x 54.3 to 81.9 um and y 74.3 to
107.4 um with the new cells in red, 385 of the 403 added cells. The rest are
scan link buffers at the far chains and repair buffers beside them. The counts sit south of the
sequencer's registers, the held and captured words among 1.0's status word,
and the read gates in the ring node.

Scan
----

The 64 new ``clk`` flops are cut into 16 groups of four along the rows, and
each group goes to the free ``clk`` chain whose nearest link point is
closest, nearest pairs first. A link point is a flop whose output feeds the
next flop's scan input directly, so no 1.0 hold buffer loses its load. The
32 new ``ring_clk`` flops join the ``ring_clk`` chain after
``u_ring.u_stat_channel.dst_data[70]``, 0.1 um away. Groups of even size keep
each chain's inversion.

.. list-table:: Chain lengths (ECO log, ``SCAN chain lengths``)
   :header-rows: 1

   * - Chains
     - Release 1.0
     - Release 1.1
   * - 0 to 6
     - 1,196
     - 1,200
   * - 7 to 15
     - 1,195
     - 1,199
   * - 16 (``ring_clk``)
     - 614
     - 646

The link points are 0.0 um (chain 2) to 226.0 um (chain 12) from their
groups, because the chains keep to their columns and the new flops lie in
one corner of the sequencer. The long links have a buffer at each end, so the
long wire hangs on neither flop's functional output.

Timing
------

The stage times with the extracted parasitics of its own session, scan_en
free, at the slow and fast corners (``build/eco1/flow/eco``).

.. list-table:: Timing of the ECO stage (ps)
   :header-rows: 1

   * - Point
     - Setup WNS
     - Hold WNS
     - Hold endpoints under 3 ps
     - Slew misses
   * - 1.0 final database, as read by the stage
     - +17.87
     - +7.31
     - 0
     - 0
   * - after the delta's routing
     - +18.09
     - -1.97
     - 2
     - 88
   * - after one repair round
     - +18.09
     - +7.21
     - 0
     - 0

The two hold misses were on scan inputs of new links, and the 88 slew misses
were pins of one new net. Repair added 16 hold buffers and one buffer on that
net, 17 cells in all. The router's checker leaves 0 markers. The worst setup
path is 1.0's own (+18.09 ps here), so no new path is the block's worst.

.. list-table:: Clock insertion delay at the slow corner, final stage (ps)
   :header-rows: 1

   * - Clock
     - Release 1.0: mean, latest, spread
     - Release 1.1: mean, latest, spread
   * - ``clk``
     - 400.1, 420.1, 46.6
     - 400.7, 428.4, 53.3
   * - ``ring_clk``
     - 207.1, 211.8, 13.5
     - 210.8, 253.2, 53.5

Each new gate takes the clock leaf of the nearest 1.0 clock gate on the same
tree, since the tree builder balanced those leaves for gated groups. The new
``ring_clk`` flops are 41 ps later than 1.0's latest, because one clock
buffer drives all 32 of them. The ring clock's period is 10 ns, so this
costs no slack.

What failed on the way
----------------------

* The first counts had a ripple carry of 14 ORs. After repair the worst setup
  path of the block was ``skip_count1[0]`` to ``skip_count1[15]`` at +4.6 ps.
  The carry is now formed in groups of four (at most three ORs), and the
  worst path is 1.0's again.
* The repair legalizes its own buffers and moved ten 1.0 cells by one site
  although they were marked dont-touch. The stage now locks every 1.0 cell
  from the repair to the end of its placement, and reports any 1.0 cell that
  changed after each step. It reports none.
* The first gated clocks had one gate driving two to four ``BUFx12f`` clock
  buffers, and the new ``clk`` flops came 64 ps after 1.0's latest (484 ps,
  spread 108.8 ps). One gate and one buffer for each eight flops brought that
  to 433 ps, on the leaf of the nearest 1.0 gate. Taking the nearest leaf by
  distance was worse (474 ps), because leaves sit at many depths of the tree.
* With those cloned gates the equivalence proof of a clean CI run ended
  undecided after 864 s: the tool found no pairing of the registers at all,
  as it has no synthesis hint for a gate that the RTL does not have. One gate
  for each group, as in the RTL, with one ``BUFx16f`` behind it, proves in
  65 s and keeps ``clk`` at 428.4 ps.
* Without link buffers, the far links loaded 1.0 flops' functional outputs
  with up to 226 um of wire, and 110 pins missed their slew limit.
* The first delta gave link buffers and OR gates the names of their output
  nets. The sign-off's netlist reader refuses a cell and a net of one name,
  so every logic and layout check ended in an error, and the parasitics of
  those nets were lost. New nets now carry an ``_out`` suffix and the stage
  stops if a new cell has a net's name.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout with an empty
``build/`` (7,859 s). It started at d37934c; before its ECO part began the
checkout moved to 80a7f7d, whose only changes are the ECO's clock gates and
the bounds above. 1.0's sign-off passed (28 checks, figures equal to 1.0's
record) with every 1.0 own check, and the ECO's stage check, equivalence
proof (40 s), patched bench, unit bench, planted faults and own checks
passed. The ECO's sign-off failed in that run because the target had not
made the patched copy first (no RTL, bench or reference netlist). Commit
27e77cb makes it first; ``signoff run signoff/dpd_adapter_eco1.toml -j 4
--record`` then ran in the same checkout and build, on the same layout.

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS dpd_adapter_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Frozen check and goals
   :header-rows: 1

   * - Figure
     - Bound
     - Result
   * - cells_added
     - 515
     - 403
   * - cells_removed, cells_moved
     - 0
     - 0, 0 (cells_resized 0)
   * - nets_rerouted
     - 718
     - 562

Setup +27.0 ps at SS and hold +6.8 ps at FF, as in 1.0; shift +394.6 and
+6.8 ps; IR drop 1.64%; 142.2 mW; mutants 26 of 30 and 16 of 20 (the same
survivors as 1.0, none in the new logic).

Release run
-----------

``signoff run signoff/dpd_adapter_eco1.toml --release -j 8 --out
build/signoff/eco1_release`` ran in the same checkout and build as the
recorded run, with the checkout moved to 8854d58 (the recorded sign-off
figures committed; the delta script differs from 80a7f7d's in one comment
line, and nothing was rebuilt). It gave SIGNOFF PASS under the release
bars, 30 checks, in about 42 minutes. Excerpt of its log:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 156 s
   PASS  slack        36 of 36 items passed, 250 s
   PASS  equiv        6 of 6 items passed, 363 s
   PASS  bench        16 of 16 items passed, 924 s
   PASS  ir           2 of 2 items passed, 1300 s
   PASS  clocks       16 of 16 items passed, 1451 s
   PASS  drc          3 of 3 items passed, 2098 s
           note: the deck ran on 76 of the die's 378 windows; --seed draws others
   PASS  gatesim      24 of 24 items passed, 2453 s
   PASS  mutants      2 of 2 items passed, 2516 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS dpd_adapter_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure equals the recorded run's (record: 23 of 23 within 2% of
``runs/signoff.csv``): setup +27.0 ps, hold +6.8 ps, 142.2 mW, 81,490
synthesized cells, cell area 16,446 um2; frozen figures as above. The
mutant survivors are the same eight (6, 12, 17, 21; 91, 93, 105, 109).
