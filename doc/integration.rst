Integration notes
=================

The chip places four copies of ``dpd_adapter``, one for each transmit chain.
Each copy is a flat hard block of 264.60 x 132.30 um on ASAP7 with two
clocks (``clk`` at 851 ps, ``ring_clk`` at 10 ns), two supply nets on M9 and
391 signal pins on the die edges. The four copies share one register ring
and are otherwise independent. The ports and registers are specified in the
Macquarie-DPD interface notes, and the arithmetic, schedule and floorplan in
the Macquarie-DPD adapter specification.

Every figure below that a report gives is collected in the last section,
`Recorded figures`_, with the run that gave it. The pin positions are in the
Macquarie-DPD pin map, which is generated from the final DEF. These two are
the places to refresh after a rebuild.

Releases 1.4 and 2.1
--------------------

Releases 1.4 (``clk`` at 851 ps) and 2.1 (``clk`` at 800 ps) are the current
releases of the two lines. Each is its line's function with the mended
sequencer (specification, sections "Schedule" and "Initialization"): 1.4 has
release 1.3's registers, 2.1 release 1.1's. Both are new layouts, so every
mask is new. For integration:

* The abstract is unchanged. The outline, the pins, the macros and the
  supply straps are read from release 1.0's floorplan, the LEF of 1.4 must
  equal 1.0's and that of 2.1 must equal 1.4's (``make r14-check-views``,
  ``make g1250-check-views``), and the pin map is unchanged.
* The Liberty views, netlist, SPEF, GDS and SDC are the new layouts' own.
  ``make r14-views`` writes 1.4's into ``build/r14/flow/views/`` and
  ``make g1250-views`` 2.1's into ``build/g1250/flow/views/``. The top must
  be timed again with them.
* Firmware sees one change. A band whose other band is silent updates every
  617 core cycles at two lanes, as with both bands active, where the earlier
  releases took 659. Registers, addresses and ``ID`` are those of 1.3 (1.4)
  and 1.1 (2.1).
* Neither layout has spare cells. The spare groups of release 1.2, which
  1.3 used for its metal-only change, are not placed in 1.4, so a later
  metal-only change needs spare cells placed first.
* The sign-off configurations are ``signoff/dpd_adapter_1175.toml`` (1.4)
  and ``signoff/dpd_adapter_1250.toml`` (2.1), with the block's locked
  limits. ``make signoff`` builds both and signs them off with their own
  checks.

.. list-table:: Scan chains of releases 1.4 and 2.1
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - End to end
   * - 0 to 6
     - ``clk``
     - 1,199
     - inverted
   * - 7 to 15
     - ``clk``
     - 1,198
     - not inverted
   * - 16
     - ``ring_clk``
     - 648 (1.4), 646 (2.1)
     - not inverted

Release 1.1
-----------

Release 1.1 is release 1.0 with one functional ECO: the read-only ring
register ``SKIPPED`` (0x09), a count of skipped updates for each band
(interface notes, section "Registers"). For integration:

* The abstract is unchanged. The LEF of 1.1 equals that of 1.0 byte for byte,
  and ``make eco1-checks`` compares the two inside the view check. The
  outline, the pins, the straps and every 1.0 cell stay where they were, so
  the top's floorplan and routing need no change.
* The timing views, netlist, SPEF, GDS and SDC are rebuilt
  (``make eco1-views`` writes them into ``build/eco1/flow/views/``) and
  replace 1.0's. The port arcs of the 1.1 Liberty views are within 1.4 ps of
  1.0's at every corner (slow, recorded run of release 1.1). The views'
  largest clock insertion delay (``max_clock_tree_path``) grows by up to
  8 ps on ``clk`` and 39 ps on ``ring_clk`` at the slow corner, because the
  32 new ``ring_clk`` flops hang on one clock buffer behind their own gate.
* Firmware can tell the releases apart by a read of 0x09: 1.0 refuses it
  (``KIND`` 3), 1.1 answers it. ``ID`` is the same in both.
* The scan chains are longer: each ``clk`` chain has four more flops and the
  ``ring_clk`` chain 32 more (table below). Each chain keeps its inversion.
* The sign-off of 1.1 is ``signoff/dpd_adapter_eco1.toml``, with the locked
  limits of the block and a frozen comparison with 1.0's final layout. Its
  record is the run record "ECO 1: skipped-update counts"; its release run
  (commit 8854d58) gave SIGNOFF PASS under the release bars. `Recorded
  figures`_ below are release 1.0's. The mean clock arrival at the port
  registers, which sets the port budgets, moved by under 4 ps (table below,
  sign-off figures ``clock_arrival_<clock>_func_<corner>_ns`` of each
  release's sign-off run).

.. list-table:: Mean clock arrival at the port registers, ps, release 1.0 / 1.1
   :header-rows: 1

   * - Clock
     - Slow
     - Typical
     - Fast
   * - ``clk``
     - 370.4 / 371.1
     - 274.4 / 275.0
     - 220.6 / 221.1
   * - ``ring_clk``
     - 188.3 / 192.1
     - 137.8 / 140.5
     - 109.3 / 111.3

.. list-table:: Scan chains of release 1.1
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - End to end
   * - 0 to 6
     - ``clk``
     - 1,200
     - not inverted
   * - 7 to 15
     - ``clk``
     - 1,199
     - inverted
   * - 16
     - ``ring_clk``
     - 646
     - not inverted

Release 2.0, the 1.25 GHz grade
-------------------------------

Release 2.0 is release 1.1's function with ``clk`` at 800 ps (1.25 GHz),
laid out again in ``build/g1250`` (specification, section "The 1.25 GHz grade
(releases 2.0 and 2.1)"). ``ring_clk``, the shift mode and every port budget in ps
are unchanged. The grade's targets now build release 2.1; release 2.0 builds
from commit 6f73a7a. For a top that takes the grade in place of 1.1:

* The LEF is shared. The grade's LEF equals 1.1's byte for byte, which
  ``make g1250-check-views`` compares, so the floorplan, the pins, the
  straps and the top's routing stay as they are.
* The Liberty views, netlist, SPEF, GDS and SDC are the grade's own
  (``make g1250-views`` writes them into ``build/g1250/flow/views/``). The
  SDC has ``clk`` at 800 ps and the crossings' bound at 800 ps. The top's
  clock for the block becomes 800 ps, and the top must be timed again with
  the grade's Liberty: the port arcs move by up to 68 ps against 1.1's (slow
  corner, table below), because the grade is a new layout with its own
  tree and repair.
* The mean clock arrival at the port registers, which sets the port
  budgets, is 11 ps earlier on ``clk`` and 22 ps earlier on ``ring_clk`` at
  the slow corner than in 1.1 (table below).
* The scan chains have 1.1's lengths: chains 0 to 6 hold 1,200 flops,
  chains 7 to 15 hold 1,199 and chain 16 on ``ring_clk`` holds 646. The
  flops on each chain are the grade's own, so test patterns are generated
  again from the grade's netlist.
* Hold inside the block at the fast corner has +3.1 ps in the grade (1.1:
  +6.8 ps), judged with the block alone and its own extraction. No timing
  of the block flat inside a top was run. A top that times it flat, with
  the top's wires and clock entry, should read hold inside the block
  again, since that margin leaves little room for a different clock slew
  at the block's pin or a different extraction.
* The sign-off of the grade is ``signoff/dpd_adapter_1250.toml`` with the
  locked limits of the grade, and its record is the run record "The 1.25 GHz
  grade". Its release run (commit 3af0f23) gave SIGNOFF PASS under the
  release bars.

.. list-table:: Mean clock arrival at the port registers, ps, release 1.1 / 2.0
   :header-rows: 1

   * - Clock
     - Slow
     - Typical
     - Fast
   * - ``clk``
     - 371.1 / 360.2
     - 275.0 / 266.1
     - 221.1 / 213.7
   * - ``ring_clk``
     - 192.1 / 170.3
     - 140.5 / 124.5
     - 111.3 / 99.0

.. list-table:: Port arcs of the slow Liberty view, rising edge, ps, release 1.1 / 2.0
   :header-rows: 1

   * - Port
     - Arc
     - 1.1
     - 2.0
   * - ``cap0_tvalid``
     - setup / hold
     - 54.9 / 275.4
     - 18.8 / 262.1
   * - ``cap1_tdata[127]``
     - setup / hold
     - -173.4 / 266.8
     - -141.2 / 229.6
   * - ``coef_ready``
     - setup / hold
     - -53.7 / 264.2
     - -54.9 / 226.0
   * - ``cap0_tready``
     - clock to output, max / min
     - 586.9 / 485.4
     - 644.4 / 459.6
   * - ``coef_valid``
     - clock to output, max / min
     - 479.3 / 410.2
     - 489.3 / 415.8
   * - ``ring_out_valid``
     - clock to output, max / min
     - 341.2 / 289.6
     - 370.3 / 318.7

The arrivals are sign-off figures ``clock_arrival_<clock>_func_<corner>_ns``
of 1.1's release run and of the grade's first full sign-off run, and the
arcs come from the view checks of the same layouts.

Release 1.2, spare cells
------------------------

Release 1.2 is release 1.1 with 72 groups of spare cells in free sites of
1.1's routed layout (specification, section "Spare cells (release 1.2)").
The chip takes it in place of 1.1:

* The abstract is unchanged. The LEF of 1.2 equals 1.1's byte for byte,
  which ``make spare-check-views`` compares, and the outline, the pins, the
  straps and every 1.1 cell stay where they were.
* The base layers of the masks are 1.2's. Its GDS replaces 1.1's, and
  ``make spare-views`` writes the netlist (with the spare cells), SPEF,
  Liberty and SDC into ``build/spare/flow/views/``. The port arcs of the
  Liberty views are within 0.2 ps of 1.1's at every corner (view checks of
  both layouts).
* The function, the registers and the scan chains are 1.1's. The 144 spare
  flops are on no chain.
* The spare list (Macquarie-DPD spare cells) gives each group's place, the
  unit region it serves, its cells and its clock leaf. ``make spare-list``
  writes it from the final DEF and ``make spare-list-check`` fails when it
  no longer matches.
* The sign-off of 1.2 is ``signoff/dpd_adapter_spare.toml``, with the locked
  limits of the block and a frozen comparison with 1.1's final layout. Its
  record is the run record "Release 1.2: spare cells"; its release run
  (commit 0d593c8) gave SIGNOFF PASS under the release bars.

A metal-only fix uses a group as follows:

* A logic input is lifted off ``spare_gNN_lo`` and joined to the fix's net.
  A constant 1 is taken from ``spare_gNN_hi``. Unused inputs stay on the low
  tie.
* A spare flop sees clock edges once the group's gate is enabled, by moving
  the gate's ``ENA`` from the low tie to ``spare_gNN_hi`` or to an enable,
  and its ``D`` joins the fix's net. In 71 groups the gate's clock leaf lies
  behind a functional clock gate (the list names it), so the flop sees edges
  only while that gate is open. Where the fix needs edges at other times,
  the gate's ``CLK`` is moved to an ungated leaf
  (``clknet_leaf_*_clk_quadrant*`` on ``clk``, ``clknet_leaf_*_ring_clk`` on
  ``ring_clk``).
* A flop that holds state is linked into one of chains 7 to 15, which hold
  1,199 flops, so that every chain stays within one flop of the others. The
  ``SDFHx1`` has only ``QN``, so the link flips that chain's inversion, and
  the test patterns are generated again.
* The fix's sign-off keeps the base layers (the same cells in the same
  places, fill included), the placement, the pins and the outline against
  1.2's final layout.

Release 1.3, ceiling history
----------------------------

Release 1.3 adds bits 8 and 9 to ``STATUS`` (specification, section "Ceiling
history in STATUS (release 1.3)"), made as a fix after first silicon would
be: on release 1.2's routed layout, with its spare cells, by metal and via
changes alone. The chip takes it in place of 1.2:

* The base layers are 1.2's. No cell was added, removed, moved or resized,
  and fill stays. The masks that change are M2 to M7 and V1 to V6; every
  layer below M1 (V0 included), M1 itself, V7, M8, V8 and M9 are equal to
  1.2's (``make eco2-masks``, which fails on a differing base layer).
* The abstract is unchanged. The LEF of 1.3 equals 1.2's byte for byte
  (``make eco2-check-views``), and so do the outline, the pins and the
  straps. ``make eco2-views`` writes the netlist, SPEF, Liberty and SDC into
  ``build/eco2/flow/views/``.
* Software sees the change in ``STATUS`` alone (interface notes,
  "Registers"). Any read of ``STATUS`` clears both bits, so a driver that
  polls ``STATUS`` for its other bits must keep what it read. The first read
  after a ring reset alone can return 1, and a band stopped after an update
  at the ceiling reads 1 at every poll. ``ID`` is unchanged, so a register
  read cannot tell 1.3 from 1.2 until a ceiling has occurred.
* The fix uses 18 spare cells: 11 of group 66 (both flops among them), 7 of
  group 57 and the ``OAI22x1`` of groups 65 and 56. Release 1.3's spare list
  (Macquarie-DPD spare cells, release 1.3) marks them and gives their output
  nets; the other 1,062 spare cells stay as they were. Two of 1.1's cells in
  the ring node (``eco1_skipped8`` and ``eco1_skipped9``) lost their output
  net to the fix and stay on the base layers.
* The two new flops are clocked from the ungated ``ring_clk`` leaf
  ``clknet_leaf_23_ring_clk``, and group 66's gate stays a spare. Both are on
  chain 16, which now holds 648 flops ahead of ``u_ring.u_node.rx_armed``
  and is still not inverted from end to end. Chains 0 to 15 are 1.2's.
* The timing of 1.3 is 1.2's within 0.3 ps on ``clk`` (setup +27.3 ps at
  SS, hold +6.1 ps at FF, sign-off of the recorded run), and the mean
  ``ring_clk`` arrival moves by 0.1 ps with the two history flops on their
  ungated leaf. The view check loads 1.3's Liberty views in a top and holds
  them to 1.3's own timing.
* The sign-off of 1.3 is ``signoff/dpd_adapter_eco2.toml``, with the locked
  limits of the block and a frozen comparison with 1.2's final layout
  (base layers, placement, pins, pin order, outline and the M8, M9 and V8
  wires). Its record is the run record "Release 1.3: ceiling history".
  Release 1.3 was not signed off: the sign-off's equivalence check left
  146 multiplier product registers undecided against a flat resynthesis
  of the patched RTL.
* Release 1.3.1 is the signed-off form of 1.3. Its layout, masks, abstract
  and views are 1.3's, and only the sign-off's reference of equivalence
  changes. That reference keeps 1.0's synthesis for the modules that no
  patch changes and takes the patched RTL's synthesis for the ring node,
  the ring bridge, the status channel, the sequencer and the top (run
  record "Release 1.3.1: release 1.3's layout signed off"). The chip takes
  1.3.1 with 1.3's masks.

.. list-table:: Scan chains of release 1.3
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - End to end
   * - 0 to 6
     - ``clk``
     - 1,200
     - not inverted
   * - 7 to 15
     - ``clk``
     - 1,199
     - inverted
   * - 16
     - ``ring_clk``
     - 648
     - not inverted

Views
-----

``make views`` writes the hand-off views into ``build/flow/views/``. The
stages behind them are described in the Layout back end notes (Final stage
and views).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it is made
   * - Layout
     - ``dpd_adapter.gds``
     - the final DEF streamed by ``flow/gds.py`` with the platform's layer map,
       and the cell layouts of the three thresholds merged in. The SRAMs are
       empty cells.
   * - Abstract
     - ``dpd_adapter.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` in the final stage. It
       blocks M1 to M9 over the whole outline, so no top-level wire crosses
       the block.
   * - Timing
     - ``dpd_adapter_slow.lib``, ``dpd_adapter_typical.lib``,
       ``dpd_adapter_fast.lib``
     - ``write_timing_model``, one session a corner with only that corner's
       libraries loaded, from the hand-off SDC with its ``set_driving_cell``
       lines removed (``final/view.sdc``)
   * - Netlist
     - ``dpd_adapter.v``
     - ``write_verilog`` of the final database without fillers, decaps and
       taps. The scan chains are in it.
   * - Parasitics
     - ``dpd_adapter_slow.spef``, ``dpd_adapter_typical.spef``,
       ``dpd_adapter_fast.spef``
     - one extraction with the kit's only set of rules, copied to each corner
   * - Constraints
     - ``dpd_adapter.sdc``
     - ``write_sdc`` of the functional mode after the final stage, with the
       port budgets resolved against this clock tree

A corner's view is written with that corner alone, because with several
corners loaded the fast view would take the slow clock-to-output. The driving
cell is left out because the model would otherwise count the port's driver
into every arc. The top level gives its own drivers.

The timing views and the SDC cover the functional mode only (``scan_en``
held low). The shift mode has no timing view, and the scan ports are timed at
the top from the netlist, the SPEF and the constraints of the shift mode
(``constraints/shift.sdc``).

The Liberty arcs are counted from the block's ``clk`` and ``ring_clk`` pins
and contain the block's clock tree. A top level that times the block with
these views must not add the insertion delay again.

The setup and hold arcs of the views already contain the block's derates
(0.95 early, 1.05 late), while the clock-to-output arcs do not. A top level
must therefore apply the hand-off SDC's two global ``set_timing_derate``
lines (``-cell_delay``) to the block's delay arcs, and no ``-cell_check``
derate to the block, or the inputs are derated twice. ``make check-views``
times the views in a small top under exactly these derates and finds them
within 1 ps of the routed block at each corner (run record "Hand-off views loaded in a top").

Outline and pins
----------------

The outline was fixed at RTL freeze and is derived in the specification
(Floorplan and grid). The pins are placed by edge towards the units that
they serve:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
   * - west
     - ``cap0_*``, ``cap1_*``, towards the capture mux
     - M6
   * - east
     - ``coef_*``, towards the forward actuator
     - M6
   * - north
     - ``ring_*``, in the middle of the edge above the hub
     - M5
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``, in the
       middle of the edge below the hub
     - M5

Both ring ports sit together in the middle of the north edge, so in a row of
copies each link of the ring runs along the north side, about one block width
long. Signals are routed on M2 to M7 inside the block. The position of every
pin is in the pin map (Signal pins).

Supplies
--------

``VDD`` and ``VSS`` are the block's M9 straps, 0.68 um wide and running
north-south at a pitch of 6.48 um for each net, 40 straps a net. The first
``VSS`` strap is centred 1.62 um east of the core's west edge (x = 3.78 um
in the die), and each ``VDD`` strap lies 3.24 um east of a ``VSS`` strap.
The straps span the core from south to north (pin map, Supply pins). The
top level connects to them from above M9. M8 holds only the landings of the
via stacks down to the rails. The width and pitch are derived from the via
stacks and the current in the specification (Floorplan and grid).

Sign-off reports the block's own static drop with ideal supplies at every
strap against the 3% limit. At the top, the block's drop adds to the drop of
the chip grid above it, so the chip grid must stay within what remains of the
3%.

Clocks
------

``clk`` and ``ring_clk`` are asynchronous to each other, and both run in the
functional mode. Every path between them ends on a two-flop synchronizer or
on a word held by a toggle handshake, so the top level needs no phase
relation between them.

``clk`` enters at the south edge below the hub. The tree starts with a root
buffer at the pin, a trunk buffer at the centre of the core and one driver
for each quadrant. ``ring_clk`` enters at the north edge and has a tree of
its own (Layout back end, Clock tree).

For balancing at the top, the block's clock insertion delay is the arrival
at its registers after the clock pin. Two figures are recorded for each
corner:

* the latest arrival over every register (clock gates and SRAMs aside),
  with the constraints' 5% late derate, from the views' sessions
  (``build/flow/final/clock_<corner>.rpt``),
* the mean arrival at the port registers, from sign-off. The port budgets
  count from this time.

The top-level tree must deliver the edge at the block's ``clk`` pin early by
the mean port-register arrival, so that the block's port registers see it
together with the top-level registers that talk to the ports. A tree builder
at the top takes the block's ``clk`` pin as a sink with that insertion
delay.

Port budgets
------------

Each budget is the share of the period that lies outside the block. It
counts from the mean clock arrival at the block's port registers of that
clock (``at_mean_arrival`` in ``constraints/common.sdc``), not from the
clock pin. The hand-off SDC resolves this as ``-reference_pin`` on the
register nearest that mean. The budgets are the port limits of the sign-off
configuration and are timed in the functional mode, apart from the scan
ports:

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay, min / max
     - Output delay, min / max
     - Load
     - Mode
   * - ``cap*``
     - 0 / 340 ps
     - 0 / 340 ps
     - 4 fF
     - func
   * - ``coef_*``
     - 0 / 425 ps
     - 0 / 425 ps
     - 10 fF
     - func
   * - ``ring_in_*``, ``ring_out_*``
     - 0 / 5 ns
     - 0 / 5 ns
     - 4 fF
     - func
   * - ``scan_*``
     - 0 / 5 ns
     - 0 / 5 ns
     - 4 fF
     - shift

Inputs were timed as driven by ``BUFx2_ASAP7_75t_R``. The clock uncertainty
is 26 ps for setup and 8 ps for hold, with a derate of 0.95 early and 1.05
late (0.90 and 1.10 on the SRAMs' own delays). ``rst_n`` and ``ring_rst_n``
have no budget. Each is bounded by a maximum delay of 851 ps from the port to
its synchronizers in both domains, without hold.

The capture mux must raise ``cap0_tvalid`` and ``cap1_tvalid`` in the same
cycle and hold both with their data until the beat is taken. The two
``tready`` outputs are the same signal (interface notes, Ports).

Between two copies, ``ring_out_*`` of one drives ``ring_in_*`` of the next.
The output budget of the one and the input budget of the other together take
the whole ring period, so the top-level wire between them and the
``ring_clk`` skew between the two copies must fit into what the two blocks
leave of their halves. Their clock-to-output and setup arcs are in the timing
views.

Resets
------

``rst_n`` (core) and ``ring_rst_n`` (ring) are active low and asynchronous at
the ports. Each is synchronized into its own domain and used there as a
synchronous reset, and it also clears its side of the crossings in the other
domain. Both clocks must run while a reset is asserted, because the clock
gates are held open during reset so that the synchronous reset reaches every
flop.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
   * - ``rst_n``
     - 64 ``clk`` cycles (54.5 ns)
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles (80 ns)

At power-on each reset must stay low for its own minimum with both clocks
running. The order of release is free. The testbench holds both low for 10
ring cycles and releases ``rst_n`` first, then ``ring_rst_n`` one ring cycle
later. The host sends no frame while ``ring_rst_n`` is low, and the node
takes a frame whose first byte is sampled at the first rising edge of
``ring_clk`` after it rises, or later. A rise within the setup time of the
reset synchronizer counts as a rise after that edge.

Either reset can also be asserted alone. A core reset leaves the ring
registers as they were, and the node sends every control value to the core
again when the core reset ends. A ring reset returns the ring registers to
their defaults and sends the defaults to the core. While the logic behind a
port is in reset, the capture ready, ``coef_valid`` and ``ring_out_valid``
are low (specification, Clocks, resets and crossings).

Ring
----

The host and the four copies form one daisy chain on ``ring_clk``
(100 MHz). The host drives ``ring_in_*`` of the first copy, each copy's
``ring_out_*`` drives the next copy's ``ring_in_*``, and the last copy's
output returns to the host.

* A frame is seven bytes (``HOP``, ``KIND``, ``ADDR`` and four bytes of
  ``DATA``), with idle cycles allowed between bytes.
* The host reaches the copy k places down the chain (k = 0 for the first)
  with ``HOP`` = k. Each copy passes a request with ``HOP`` above zero on with
  ``HOP`` less one and takes one with ``HOP`` = 0, so no address straps are
  needed.
* The copy that takes a request sends a response in its place, which the
  copies after it pass on unchanged to the host.
* The host keeps one request outstanding at a time and waits for its
  response.

``ID`` (0x00) reads 0x4450_4102 at two lanes, the same in every copy. The
register map is in the interface notes (Registers), and the frame in the
specification (Register ring).

Scan
----

There are 17 mux-D scan chains of ASAP7 ``SDFH`` flops: ``scan_in[15:0]`` to
``scan_out[15:0]`` on ``clk`` and ``scan_in[16]`` to ``scan_out[16]`` on
``ring_clk``. ``scan_en`` high selects the scan inputs, forces every SRAM
enable low and opens every clock gate through its test enable. The
functional mode holds ``scan_en`` low.

* The flops have an inverting output (QN), so a chain of odd length inverts
  from ``scan_in`` to ``scan_out``.
* In the shift mode both clocks run at 10 ns (``constraints/shift.sdc``), and
  the scan ports have budgets of 5 ns on their own clock.
* ``flow/scan_stitch.tcl`` stitches the chains by location after the first
  global placement. It cuts each domain's flops into columns and each column
  into chains of equal length, ordered in a serpentine from south to north,
  and no chain ends on a synchronizer's first stage. It also builds a
  buffer tree for ``scan_en``.
* ``make scan-check`` traces every chain in the stitched netlist and shifts
  a pseudo-random stream through each in the gate-level simulator
  (``tests/scan``).

No test patterns were generated, and fault coverage is not known.

SRAM estimates
--------------

The block holds 20 memories: two ``fakeram_256x128`` (capture), two
``fakeram7_64x28`` (thresholds) and 16 ``fakeregfile_128x64`` (matrix
banks). These are the platform's stand-in memories, with these limits:

* They have a typical Liberty view only. The slow and fast views and the
  sign-off at those corners use the typical macro timing, with twice the
  cell derate of the rest (0.90 early, 1.10 late). Every timing figure at an
  SRAM pin, and every port arc through an SRAM, is therefore an estimate.
* Their power comes from the same typical views. It is an estimate, and it
  is outside the standard-cell power that the power targets name (Power
  runs, SRAM power).
* The IR analysis takes the estimated SRAM powers of the sign-off limits
  (2.0 mW for each 128x64, 4.5 mW for each 256x128, 0.4 mW for each 64x28),
  so the drop is an estimate too.
* They have no layout. The GDS holds empty cells of their names, and DRC and
  LVS took them as their LEF pins. The chip must put in real memories of the
  same footprint and pins, and then time and check the block again.

Not checked
-----------

* DRC ran on a sample of the die's windows. On the layout of commit
  9d37913 the recorded sign-off run checked one draw of 76 of the 378
  windows of 10 um. The two further draws that were run on the layout of
  3395311 (Recorded sign-off run, After the run) were not repeated on this
  one.
* LVS traced metal and vias to the cells' pins. ASAP7 has no LVS deck here,
  so no device was extracted.
* The kit states no antenna rules, so antennas were not checked.
* The rtl check of sign-off is not a full proof. In the recorded sign-off
  run of 9d37913, 1,051 of its 61,977 compare points rest on 20,000 random
  cycles (Release sign-off). The equivalence check proved the synthesized
  and routed netlists equal to the RTL.
* One set of extraction rules serves every corner.
* The IR drop is static only. Dynamic drop and electromigration were not
  analysed.
* The crossing check is structural. Pulse widths and data stability are
  left to the testbench.
* Scan test patterns and fault coverage, as above.
* Signal pins were checked on the block's side only. Nothing was routed to
  them from a top level, and no copy was placed beside another.
* The sign-off command's release form is not among the figures here. The
  release run on the same build is recorded in Release sign-off.

Recorded figures
----------------

All figures in this section are from the recorded sign-off run of commit
9d37913, ``make signoff SIGNOFF_FLAGS=--record THREADS=4`` from a clean
checkout (Release sign-off). The flow's reports are in ``build/flow``, the
project checks in ``build/checks`` and the sign-off figures in
``build/signoff/dpd_adapter/report.json`` of that build. The power ratios
come from ``make power-ratios`` within the same run (Power runs). Every step
of that run passed except the fault target of the view check, whose copy of
the slow view searched for a Liberty value of the older views. The fault
target passed on the same build once its script read the value from the
view (commit 2c789ca, test script only), and the view check itself had
passed in the run (Hand-off views loaded in a top). A rebuild changes all
of these figures, and the three tables below are the ones to refresh.

.. list-table:: Clock insertion delay, ps
   :header-rows: 1

   * - Clock, figure
     - Slow
     - Typical
     - Fast
     - Source
   * - ``clk``, mean at the port registers
     - 370.4
     - 274.4
     - 220.6
     - sign-off, ``clock_arrival_clk_func_<corner>_ns``
   * - ``clk``, over all 19,127 registers, min / mean / max
     - 357.2 / 383.8 / 403.9
     - 263.3 / 283.6 / 300.3
     - 209.6 / 228.0 / 242.9
     - ``clock_<corner>.rpt``
   * - ``ring_clk``, mean at the port registers
     - 188.3
     - 137.8
     - 109.3
     - sign-off, ``clock_arrival_ring_clk_func_<corner>_ns``
   * - ``ring_clk``, over all 614 registers, min / mean / max
     - 175.6 / 184.3 / 189.1
     - 132.0 / 135.8 / 139.9
     - 104.9 / 108.7 / 114.2
     - ``clock_<corner>.rpt``
   * - ``clk`` port skew (limit 42.6)
     - 17.2
     - 13.1
     - 11.4
     - sign-off, clocks check

.. list-table:: Timing, supply and power
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Setup slack, func, slow / typical / fast
     - +27.0 / +156.6 / +215.1 ps
     - sign-off
   * - Hold slack, func, slow / typical / fast
     - +17.7 / +11.0 / +6.8 ps
     - sign-off
   * - Setup and hold slack, shift, worst
     - +396.1 and +6.8 ps
     - sign-off
   * - Clock skew, slow, and slew, typical
     - 38.9 ps, 25.7 ps (limit 60)
     - sign-off
   * - Static IR drop, ``VDD`` / ``VSS``
     - 1.64% (11.5 mV) / 1.06% (7.4 mV), limit 3%
     - sign-off
   * - Power, sustained workload, typical
     - 142.2 mW, of which 122.6 mW in the SRAMs (estimate)
     - sign-off
   * - Standard-cell power ratios, idle and quarter rate
     - 8.7% (limit 15%) and 29.1% (limit 40%)
     - ``build/checks/power/ratios.txt`` (Power runs)

.. list-table:: Scan chains of release 1.0
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - End to end
   * - 0 to 6
     - ``clk``
     - 1,196
     - not inverted
   * - 7 to 15
     - ``clk``
     - 1,195
     - inverted
   * - 16
     - ``ring_clk``
     - 614
     - not inverted

The chain lengths are those of the stitch log (``build/flow/place/log.txt``),
which the floorplan check and the trace of ``make scan-check`` repeated
(``build/checks/scan/netlist/chains.txt``). They are the same as on the
layout of 3395311. Together they hold all 19,741 scan flops, and the shift
of 1,452 cycles passed on every chain. The stitch built the ``scan_en`` tree
of 1,093 buffers in four levels.

Build notes
-----------

The pin map is written by ``make pin-map`` (``scripts/pin_map.py``, make
include ``doc/doc.mk``) from ``build/flow/final/dpd_adapter.def``. It reads
the PINS section in full and checks that every section of the DEF holds the
items that it declares and that the file reaches ``END DESIGN``. A DEF that
it cannot read makes it exit with status 1 and leave the map as it was. The
target does not depend on the DEF, so the layout must be built first. The
map in this checkout was written from the final DEF of the recorded sign-off
run of 9d37913, whose SHA-256 (f87715deb4d8d881, shown in the map) is the one
that sign-off lists among its inputs.

``make pin-map-check`` cuts a copy of the DEF in half and expects the
generator to refuse it. On the DEF of the recorded sign-off run of 9d37913
it did:

.. code-block:: text

   pin_map: build/pin_map/truncated.def not read: the file ends inside NETS
   pin-map-check: PASS, the truncated DEF was refused

The check was also seen to fail once. A copy of the generator without the
section check, passed as ``PIN_MAP``, read the half DEF and wrote a map:

.. code-block:: text

   pin-map-check: FAIL, the truncated DEF was read

Copies cut inside the PINS section, with one pin removed, with the last line
removed, with an unknown pin keyword and with a pin left unplaced were each
refused as well.
