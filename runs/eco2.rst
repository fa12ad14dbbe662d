Release 1.3: ceiling history
============================

Release 1.3 adds ``STATUS`` bits 8 and 9, the ceiling history of each band
(adapter specification, section "Ceiling history in STATUS (release 1.3)"),
as a fix after first silicon would be made: on release 1.2's final routed
database (``build/spare/flow/final/final.odb``, as ``make`` rebuilds it),
with spare cells and metal and via changes alone. The RTL and bench changes
are patches in ``eco/eco2/`` on top of 1.1's, applied to a copy under
``build/eco2/src``; the patched RTL synthesized with 1.0's script is the
reference of equivalence (``make eco2-synth``, 21 s). The layout change is
one stage, ``eco/eco2/delta.tcl`` (``make eco2-layout``), with its
checkpoint ``build/eco2/flow/eco/eco.odb``. 1.0's final stage, GDS and view
steps then run unchanged on the result (``make eco2-views``).

Delta
-----

The delta finds every 1.2 object by query: spare cells by group and cell
name, and 1.2's nets by the register pins that drive them (the ``QN`` nets
of ``exec_state``, ``resp_write``, ``resp_addr[3:0]``, ``stat_fresh``, the
status word bits 66, 67, 79 and 80, and the ring reset synchronizer's
``stage2``), or by the output pin of a named 1.1 ECO cell
(``eco1_read09_and_b``, ``eco1_show``). No functional net of 1.2 carried the
read of ``STATUS`` as one term, so the spares build it from the register
outputs.

.. list-table:: Spare cells used, by group (stage's list ``spares_used.txt``)
   :header-rows: 1

   * - Group (region)
     - Cells
     - Function
   * - 66 (ring node)
     - ``ff0``, ``ff1``, ``oai22``, ``inv0``, ``inv1``, ``nor1``, ``aoi22``
       (as a NOR2, its A2 and B2 on the group's high tie), ``nor0``,
       ``nand0``
     - the two history flops and their next-state logic, the last two
       stages of the ``STATUS`` read decode
   * - 57 (ring node)
     - ``nor0``, ``nand0``, ``nand1``, ``aoi22`` (as a NAND2), ``nor1``,
       ``inv0``, ``oai22``
     - the first stages of the read decode, bit 8 of the response
   * - 65 (capture unit 1, 22 um away)
     - ``oai22``
     - next state of bit 9
   * - 56 (capture unit 1, 36 um away)
     - ``oai22``
     - bit 9 of the response

18 of the 60 cells of the four groups are used. The next state of each flop
is ``!ring_rst & (fresh & ceiling | seen & !status_read)``, from the flop's
``QN``. Bits 9:8 of the response enter at release 1.1's last OR of
``resp_data[8]`` and ``resp_data[9]``: an ``OAI22`` forms 1.1's skip-count
term and the history term together and takes that OR's second input, and
1.1's NOR2 of the skip-count term (``eco1_skipped8``, ``eco1_skipped9``)
loses its output net and stays on the base layers. Both flops move their
clock pins from group 66's gate to the gate's own ungated leaf
``clknet_leaf_23_ring_clk``, and the gate stays a spare. They join chain 16
ahead of ``u_ring.u_node.rx_armed``, the chain position with the shortest
detour (-0.16 um), with ``SE`` on that flop's scan enable net.

``build/eco2/flow/eco/rewired.txt`` lists every pin that changed net (70),
and ``touched_nets.txt`` the 42 nets that lost their wires and were routed
again: 18 new nets, 16 functional nets of 1.2 that gained pins, the low
tie nets of the four groups, group 66's high tie net and its gate's output
net, the clock leaf and the scan enable net. Two 1.1 nets were removed with their wires. Every cell was
locked, the incremental global router and the detailed router connected
the touched nets, and no repair ran.

.. image:: eco2_region.png

The picture (``make eco2-picture`` on the development build's final DEF,
delta stage of 215c430) shows the used spare cells (red) and the changed
nets (yellow) over the ring node's region, other wires hidden.

Trial on the first routed delta
-------------------------------

Each check ran on the first routed layout with ``signoff run
signoff/dpd_adapter_eco2.toml --only CHECK -j 2`` and its own ``--out``,
beside the flow's report check and the equivalence checker's proof.

.. list-table:: What the checks said of the spare-named registers
   :header-rows: 1

   * - Check
     - Result
     - Of the used spares
   * - frozen
     - PASS, 8 items, 257 s
     - base layers, placement, pins, pin order and outline 0 changes; the
       M8, M9 and V8 wires 0 changes; cells added, removed, moved, resized
       0, nets rerouted 47
   * - lvs
     - PASS, 7 items, 223 s
     - 0 opens of 105,732 nets, 0 shorts
   * - rtl
     - PASS, 7 items, 1,325 s
     - 18,825 of 19,869 registers' next states proved, the rest and 1,044 of
       62,271 points on random runs; the two flops with spare names were
       paired with the RTL's ``ceiling_seen``
   * - constrained
     - PASS, 19 items, 2,933 s
     - 0 register clock pins without a clock and 0 unconstrained endpoints
       in both modes
   * - equiv
     - FAIL, 5 of 6 items, 2,031 s
     - the two flops were paired and proved; 146 of 19,845 registers were
       left undecided, every one a multiplier product register that 1.3
       keeps from 1.0's synthesis (below)
   * - flow report check (``make eco2-check-flow``)
     - PASS, 8 of 8
     - no unconstrained endpoint on 1.3's final stage
   * - proof (``make eco2-equivalence``)
     - first undecided, then PASS
     - see below

The equivalence checker's proof with the spare names ended undecided after
1,113 s: "no relation between the registers was found", with 32,622
registers without a partner, as in ECO 1 before its new registers carried
the RTL's names. The checker pairs registers by name, and the two flops
keep their spare names, since the masks carry no instance names and a
renamed cell reads as a removed and an added one in the frozen check. So
the proof's own copy of the netlist gives them the RTL's register names,
from the map ``eco/eco2/proof_names.txt`` (``EQUIV_NAMES`` of
``tools/equivalence.mk``); the layout, its netlist view and the sign-off
read the names as they stand. With the map the proof passed in 213 s
(Lean-checked certificate, mode replace, ``scan_en`` = 0). A renaming in
the hint folder alone was tried first and had not decided after 420 s.

The sign-off's own equiv and rtl checks paired the spare-named flops
without help.

Equivalence of the multipliers
------------------------------

The sign-off's equiv compares the final netlist with ``files.synth``, the
patched RTL synthesized with 1.0's script. 1.3 keeps every cell and net of
the lanes and of the gain unit as 1.2 has them, and those are 1.0's
synthesis. The synthesis of 1.3's RTL builds the 24 x 18 multipliers of
the lanes and the gain unit's multiplier differently (the lane 0 cone of
``prod_k1[35]`` holds 861 cells in 1.0's netlist, 875 in 1.1's
resynthesis and 866 in 1.3's, of other kinds), and the check's SAT search
did not decide 146 product registers within its time-out (1,800 s at
``patience`` 3). 1.1's and 1.2's sign-offs compared the same multipliers
against 1.1's resynthesis and decided them in 243 s. The synthesis is
deterministic (one netlist at 4 and at 8 threads), so the reference
cannot be changed within 1.0's script and settings. A trial with
``patience`` 9 (a copy of the configuration under ``build/eco2``, not
committed; ``--only equiv -j 4``) gave the check three times the time-out
and ended after 5,536 s with the same 146 registers undecided::

    ERROR equiv        5 of 6 items passed, 5536 s
            error registers: 146 of 19845 registers' next states are undecided: g_lane[0].u_lane.prod_k1[29], g_lane[0].u_lane.prod_k1[30], ...

So more time does not decide them, and the configuration keeps
``patience`` 3, as 1.2's.

The row ``dpd_adapter_eco2:equiv:registers`` in ``signoff/pending`` lists
this with a ``tool:`` reason: the proof of the whole netlist against the
patched RTL (``make eco2-equivalence``) stands in, and the rtl check passes.

Stage figures
-------------

``make eco2-check-route`` reads the stage's own timing (both corners,
``scan_en`` free) and compares every component, net and supply wire of the
stage's DEF with 1.2's final DEF.

.. list-table:: Delta stage against 1.2's final layout
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
   * - Setup WNS (flow, ps)
     - +18.83
     - +18.83
   * - Hold WNS (flow, ps)
     - +6.62
     - +6.62
   * - Cells added, removed, changed (master, place, orientation, status)
     -
     - 0, 0, 0
   * - Nets touched (new, gained or lost pins), removed
     -
     - 42 (18 new), 2
   * - Other nets whose wires changed
     -
     - 3
   * - Supply wires changed
     -
     - 0
   * - Router markers
     -
     - 0

The three other nets (``_1660_``, ``u_ring._132_``, ``u_ring.u_node._1110_``)
kept their pins; the detailed router moved their wires to reach the new
ones. The stage took 28 s, the final stage 47 s and the shift check 14 s.

New ring paths
--------------

The stage's own timing (``ring_paths.rpt``, both corners loaded) gave the
paths into the history flops a setup slack of 9,507 ps or more and a hold
slack of 32.9 ps or more (the ring reset synchronizer through
``spare_g66_nor1``), and the paths from their ``QN`` a hold slack of 25.5 ps
or more (into ``resp_data[8]``, whose gated clock comes later). No path
needed a spare buffer.

Bound of the frozen check
-------------------------

``signoff/dpd_adapter_eco2.toml`` includes the locked limits unchanged and
adds ``[frozen]`` with 1.2's final DEF as the start, ``keep =
["base_layers", "placement", "pins", "pin_order", "outline"]`` and
``layers = ["M8", "M9", "V8"]``. The goals were committed (215c430) before
the full sign-off ran:

* ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized``
  at most 0;
* ``nets_rerouted`` at most 88: the 44 touched nets (42 routed, 2 removed)
  and one more net for each of them for the router's reach. 1.2's stage
  moved 176 other nets for 288 touched ones, 0.61 a touched net; 1.3's
  stage moved 3.

The trial's frozen check counted 47 rerouted nets.

Sign-off
--------

The recorded run, ``make signoff-1.3 SIGNOFF_FLAGS=--record THREADS=8
SIGNOFF_THREADS=8`` on a clean checkout of c3e9013 with ``build/`` a new
empty folder, rebuilt the layouts of 1.0 to 1.2 in 505 s, found 1.2's final
DEF equal to the released one (the hash in ``doc/spare_cells.rst``), and
ran 1.3's stage and sign-off. It was the first full sign-off run of 1.3
(2,924 s, peak 27.5 GB with eight jobs)::

    PASS  frozen       8 of 8 items passed, 185 s
    PASS  lvs          7 of 7 items passed, 324 s
    PASS  slack        36 of 36 items passed, 424 s
    PASS  rtl          7 of 7 items passed, 1253 s
    PASS  constrained  19 of 19 items passed, 1430 s
    PASS  clocks       16 of 16 items passed, 1431 s
    PASS  drc          3 of 3 items passed, 2299 s
    PASS  gatesim      24 of 24 items passed, 2798 s
    OPEN  equiv        5 of 6 items passed, 2812 s
            error registers: 146 of 19845 registers' next states are undecided: g_lane[0].u_lane.prod_k1[29], ... [open: tool: ...]
    PASS  mutants      2 of 2 items passed, 2907 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN dpd_adapter_eco2 (not signed off): 27 passed; open: equiv; not applicable: lock, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures, release 1.2 (release run) and 1.3 (recorded run)
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
   * - Setup, func at SS
     - +27.54 ps
     - +27.31 ps
   * - Hold, func at FF
     - +6.07 ps
     - +6.07 ps
   * - Shift, setup at SS and hold at FF
     - +394.97 / +6.07 ps
     - +394.75 / +6.07 ps
   * - Clock slew, skew, port skew (SS)
     - 31.19, 47.16, 17.61 ps
     - 31.18, 47.46, 17.61 ps
   * - Mean clock arrival, clk and ring_clk (SS)
     - 371.34, 192.18 ps
     - 371.33, 192.27 ps
   * - Clock tree pins
     - 19,857
     - 19,859
   * - Static IR drop, VDD and VSS
     - 1.64%, 1.06%
     - 1.64%, 1.06%
   * - Power
     - 142.261 mW
     - 142.261 mW
   * - Wire length, vias
     - 640,622 um, 1,029,063
     - 641,067 um, 1,029,348
   * - Frozen check
     - 1,080 added, 392 nets rerouted
     - 0 added, removed, moved, resized; 47 nets rerouted (at most 88)
   * - Mutants, gatesim
     - 26 of 30, 16 of 20; 24 of 24
     - 26 of 30, 16 of 20; 24 of 24

The ``clk`` figures lie within 0.3 ps of 1.2's. The worst setup path is
1.2's (``cap0_tvalid`` into ``u_capture0.u_gate.u_icg/ENA``), 0.23 ps
tighter; its cause was not traced, since it lies within the 1 ps that the
plan allows. The worst hold path is 1.2's and unchanged. The clock tree
gains the two history flops, on ``clknet_leaf_23_ring_clk``, which moves
the mean ``ring_clk`` arrival by 0.1 ps. The drc check drew 76 of the die's
378 windows, as for every release; whether one of them covers the ring
node's region was not determined.

Own checks
----------

The recorded run went on with the proof (PASS, 181 s), the patched bench
(twelve runs), the unit bench (407 checks, two seeds in each simulator),
the twelve planted faults (all caught, the unit bench among the runs that
catch each) and ``make eco2-checks``:

* stage check and its two faults (a hold miss, a moved cell);
* masks against 1.2's GDS, and the planted gate-layer box, metal box,
  unknown layer and missing GDS;
* 1.3's spare list against the final DEF and the used list, and three
  stale copies;
* floorplan check: ``142 spare flops (spare_g*) apart from the chains, 142
  pass; 2 used spare flops on the chains, 2 pass``, chain 16 at 648;
* reset check on 1.3's netlist: 72 of 72 spare gates probed, 71 exempt as
  driving spare flops alone and group 66's as driving no cell, 10.6 s;
* scan trace and shift through all 17 chains (``19981 scan flops in 17
  chains``, chain 16 at 648, 142 spare flops on no chain, 2 used ones on
  chain 16);
* cells: SLVT 18.1%, 19,835 of 19,981 flops behind clock gates (99.3%);
* power ratios from three new power runs on 1.3's routed database: idle
  8.7%, quarter rate 29.1% (25.238, 7.352 and 2.203 mW);
* layout reports of the final stage (8 of 8), pin map equal to
  ``doc/pin_map.rst``, views with the LEF identical to 1.2's, and their
  eight faults.

The floorplan, reset and scan fault targets failed in the recorded run. The
own checks' make file named the folder of its planted layout copies
``ECO2_FAULTS``, and the bench's make file, read after it, gave that name
to its list of fault patches, so the targets made folders out of the
patch files in the checkout and found no copy. The name became
``ECO2_FAULT_COPIES`` (4daa483), and the three targets then passed on the
recorded build in 97 s::

    eco2-floorplan-fault: PASS, both faults failed the scan item
    eco2-xcheck-fault: used_gated: PASS, XCHECK FAIL [reset while idle] clock gate not held open in reset: xcheck_tb.dut.spare_g66_icg.u_xcheck_probe latches ENA 0 SE 0 at 11.300 ns
    eco2-scan-fault: unlinked: PASS, scan-check: used spare flop spare_g66_ff1 is on no chain

The whole run took 4,542 s: layouts of 1.0 to 1.2 505 s, 1.3's part
4,038 s (sign-off 2,924 s), peak 27.6 GB.

Release run
-----------

``signoff run signoff/dpd_adapter_eco2.toml --release -j 8 --out
build/signoff/eco2_release`` ran on the recorded run's build from a
checkout of 84529c1, which adds 1.3's recorded rows to c3e9013's design
files (nothing rebuilt). Under the release bars a pending row does not
count, so equiv failed::

    ERROR equiv        5 of 6 items passed, 2493 s
            error registers: 146 of 19845 registers' next states are undecided: g_lane[0].u_lane.prod_k1[29], ...
    PASS  gatesim      24 of 24 items passed, 2927 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF FAIL dpd_adapter_eco2 (not signed off): 28 passed; failed: equiv; not applicable: lock, antenna, rebuilt, levels, faults

It took 2,943 s and peaked at 26.2 GB. Of its 115 figures, all but the
RTL simulation's run time (5.96 s against 5.89 s) equal the recorded
run's. Release 1.3 is commit 84529c1 and is not signed off; the
``tool:`` row stays in ``signoff/pending``.

Masks
-----

``make eco2-masks`` (``eco/eco2/masks.py``) compares 1.2's and 1.3's GDS
layer by layer with KLayout's deep regions and fails where a layer below
M1 (V0 included), or a placement marker layer, differs. It takes the layer
names from the kit's layer properties and map and fails on a layer it does
not know. On the development build it passed in 123 s::

    Differing layers: 12
      M2 drawing (20/0, metal): 1355891 old, 1355996 new shapes, XOR 961 shapes 1.0347 um2
      V1 drawing (21/0, metal): 3004715 old, 3004730 new shapes, XOR 155 shapes 0.0502 um2
      ...
      M7 drawing (70/0, metal): 77659 old, 77722 new shapes, XOR 69 shapes 2.8947 um2
    Same layers: 29

The masks that change are M2 to M7 and V1 to V6. M1, V7, M8, V8, M9 and
every base layer are 1.2's. ``make eco2-masks-fault`` plants one gate-layer
box in a copy of 1.3's GDS, which fails the check on that layer alone, and
one M3 box, which is listed and passes.

What failed on the way
----------------------

* The proof with the spare names (above).
* The sign-off's equiv on the multipliers (above), which stays open.
* The first recorded run (5edd4cb) was stopped in its sign-off: on the empty
  build the reference synthesis had not been made, so equiv found no
  ``files.synth``. ``eco2-signoff`` now builds it first (c3e9013).
* The floorplan, reset and scan fault targets of the recorded run (above).
* The own reset check's gate scan held group 66's gate to the held-open rule
  once the two flops had left it, since it exempted a spare gate only where
  its gated clock drives spare flops. A spare gate whose gated clock reaches
  no cell is exempt as well.
