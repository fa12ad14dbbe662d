Layout back end
===============

The back end takes the placed database of ``dpd_adapter`` through the clock
tree, routing, a scripted ECO and the final checks, and writes the GDS and
the views that the next level uses. Every stage is a script in ``flow/``
that the make fragment ``flow/backend.mk`` runs in a session of the
place-and-route tool (see ``tools/`` for which tool that is). Each stage
reads the database of the one before and writes its own into
``build/flow/<stage>/``.

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Script
     - Reads
     - Writes
   * - ``cts``
     - ``flow/cts.tcl``
     - ``place/place.odb``
     - ``cts/cts.odb``, ``cts/dpd_adapter.def``
   * - ``route``
     - ``flow/route.tcl``, then ``flow/mode_check.tcl``
     - ``cts/cts.odb``
     - ``route/route.odb``, ``route/dpd_adapter.def``, SPEF,
       ``route/checks/``
   * - ``eco``
     - ``flow/eco.tcl``, twice
     - ``route/route.odb``
     - ``eco/eco.odb``, ``eco/dpd_adapter.def``
   * - ``final``
     - ``flow/final.tcl``
     - ``eco/eco.odb``
     - ``final/final.odb``, ``final/dpd_adapter.def``, netlist, LEF,
       SPEF, SDC, ``final/checks/``
   * - ``gds``
     - ``flow/gds.py``
     - ``final/dpd_adapter.def``
     - ``final/dpd_adapter.gds``
   * - ``views``
     - ``flow/final.tcl``, once a corner
     - ``final/final.odb``
     - ``views/``

A stage is redone only when the content of one of its inputs changes, by
the stamp of the front-end fragment. ``THREADS`` (default 4) is passed to
every session.

The 1.25 GHz grade runs the same stages in ``build/g1250/flow``. Its make
fragment (``grade/1250/grade.mk``) calls 1.0's targets with the grade's
folder, ``CORE_PERIOD`` = 800, the patched RTL and ``GRADE_SETTINGS``, a
settings file that ``flow/settings.tcl`` sources last. The floorplan then
reads the die, core and pins from 1.0's floorplan DEF (``OUTLINE_DEF``),
and the tree stage gives the clock gates whose enables come from input
ports the cell that ``port_gate_master`` names before the tree is built.
The core period is written into ``core_period.txt`` of each build folder,
which every stamp hashes.

Sessions and constraints
------------------------

``flow/session.tcl`` opens a stage. It loads the slow and the fast corner
together, so that setup is repaired at the slow corner and hold at both. It
sets the clock wire estimate to M5's values, which is where the tree is
routed, and gives M8 and M9 the resistance of the extraction rules
(8.4e-3 and 8.9e-3 ohm/um), since the kit gives them none.

The port budgets of the SDC count from the mean register arrival, so the SDC
is read again after the tree is built and whenever the parasitics change,
with ``::clock_tree_built`` set. In the functional repair of every stage
``scan_en`` is left free, so that the scan paths between flops also get hold
repair. The functional mode leaves the scan ports untimed, and the repair
sessions take back the hold side of those false paths, so that the paths
from ``scan_in`` to the first flop of each chain and from the last flop to
``scan_out`` are repaired from the tree on. Without this they missed hold
by up to 75 ps after routing. The ECO stage still has a second pass that
reads ``constraints/shift.sdc`` alone and repairs hold there, for anything
that only the shift mode shows.

Clock tree
----------

``clk`` enters at the south edge below the hub. We build the trunk by hand
and leave the rest to the tree builder:

* a root buffer (BUFx12f) at the clock pin,
* a trunk buffer (BUFx16f) at the centre of the core,
* one driver (BUFx16f) for each quadrant, at the centroid of the
  quadrant's sinks.

The trunk cells are ``dont_touch``. The builder then runs over the whole
clock from the trunk down, with BUFx4f to BUFx12f, clusters of 16 sinks
and 30 um at most. We do not give it ``-clk_nets``, because it would then
build each net alone and leave the branches behind the clock gates
unbalanced. The unit-level clock gates of the RTL and the fine gates that
synthesis inferred are all sinks of this one tree, and the builder balances
the time behind them against the free branches. ``ring_clk`` gets a tree of
its own. A clock that the builder left without any buffer gets one at its
port.

SRAM clocks
~~~~~~~~~~~

The SRAMs need 50 ps of hold on their inputs. The builder would put them on
a macro tree of their own, clocked well before the registers, and hold
repair would then take thousands of buffers. We take the SRAM clock pins
off before the tree is built and hang each SRAM back on the tree of the net
that clocked it before, through a BUFx12f of its own at its clock pins.
Each fakeram clock pin loads 25 fF, and the fakeregfile has two.

The buffer is fed from a net of that tree (never across a gate, so the SRAM
keeps its own gating, and never from the trunk, whose load would delay the
whole clock). The net is chosen so that the SRAM clock arrives 60 ps ahead
of the mean register arrival:

* the SRAM inputs then need about 50 + 8 - 60 ps of data delay beyond the
  flop's clock-to-output, which is none,
* a register-to-SRAM path loses those 60 ps of setup, and the read data gains
  them.

The choice allows 30 ps for the buffer and 0.2 ps/um for its input wire, and
nets within 50 um. Two rounds then measure each SRAM's arrival and feed it
again from another net where it misses its target by more than 10 ps. The
stage log lists every SRAM with its feeding net and its advance.

Pin access at the banks
-----------------------

The register-file banks have their signal pins on M4 along one edge, each
pin 24 nm wide at the macro boundary, and their own M4 supply pins start
48 nm inside that edge. The router reaches a pin through a V4 on the M5 track
that crosses it. The via's M4 enclosure reaches 23 nm to each side, so a via
on a track that lies well inside the pin comes within spacing of the supply
pin or the obstruction behind it. Whether that happens depends only on where
the M5 tracks fall against the pin edge, which changed from bank to bank with
the snap of the macro's x to the site grid. The floorplan therefore places
each bank pair on the M5 track grid, which it reads from the database, at the
phase that puts the pin centres of both banks of the pair as far from a track
as one x allows. With the 48 nm pitch and a pair 16.72 um wide this is 16 nm
past a track, with both pin centres 20 nm from the nearest track. The M9
straps' via stacks in front of the pins, which were first suspected, made no
difference once the phase was right (see the run record of the back end at
two lanes).

Routing
-------

Signals are routed on M2 to M7 (M1 carries the cells' own pins and rails)
and the tree on M4 to M7. M8 and M9 hold only the supply straps of the
front end. Global routing runs with a 25% capacity derate and no
``-allow_congestion``, so an overflow stops the stage with the map in
``route/congestion.rpt``. Timing is repaired on the global routes, the
changed nets are routed again incrementally, and fillers and decaps of all
three thresholds go in before detailed routing, which then routes around
them. The ASAP7 technology LEF states no antenna rules, and the kit has no
diode cell, so the antenna check stops the stage if it ever finds a
violation.

After writing its database, the stage writes the layout checks and, where
extraction accepts the layout, a SPEF and the functional timing into
``route/checks/``. A second session (``flow/mode_check.tcl``) adds the shift
mode from the same SPEF. A layout that extraction refuses gets no timing
reports, so the project check cannot pass on it.

ECO
---

``flow/eco.tcl`` extracts the routed layout and counts what is still open:
failing setup endpoints, hold endpoints under 3 ps of slack, slew,
capacitance and fanout violations and the router's markers. While any
remain, it runs a round, at most two:

#. fillers out, incremental global routing opened,
#. ``repair_design``, setup repair with 2 ps of margin and hold repair with
   3 ps,
#. legalization with every unchanged cell locked,
#. the wires of every net whose pins changed or moved taken off,
#. incremental global routing closed, detailed routing of those nets,
#. fill and the supply connections again, the database written,
#. extraction and a new count; a round that closes nothing is the last.

Extraction drops the router's patches from the database in memory, so the
database is always written before it. Extraction also refuses a layout with
shorts, so markers left by the routing stage first get one more detailed
route. ``eco/before_*.rpt`` and ``eco/after_*.rpt`` hold the counts.

Final stage and views
---------------------

``flow/final.tcl`` fills any gap left, checks the placement, the router's
rules, antennas and the supply grid, and writes the reports that
``scripts/check_flow.py`` reads (``final/checks/``). It writes the final
database and DEF, the netlist without fillers, decaps and taps, a LEF
abstract, the SPEF and the SDC. The kit has one set of extraction rules, so
the SPEF of every corner holds the same extraction.

The SDC of the views is the functional mode as the layout resolves it, with
the port budgets against this tree's mean arrival. Each corner's Liberty
view is written in a session of its own, from a copy of that SDC without
``set_driving_cell``: with several corners loaded the fast view would take
the slow clock-to-output, and the driving cell of the clock port would be
counted into every arc.

.. list-table:: Hand-off views in ``build/flow/views/``
   :header-rows: 1

   * - File
     - Contents
   * - ``dpd_adapter.gds``
     - layout, cells merged, the fake SRAMs empty
   * - ``dpd_adapter.lef``
     - abstract
   * - ``dpd_adapter_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model of each corner
   * - ``dpd_adapter.v``
     - final netlist
   * - ``dpd_adapter_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics
   * - ``dpd_adapter.sdc``
     - functional constraints as resolved on the layout

``flow/gds.py`` streams the final DEF with the LEF/DEF layer map of the
platform's KLayout technology and merges the cell libraries of all three
thresholds. The fake SRAMs have no layout in the platform and stay empty
cells. The LEF paths are given in full, so the GDS does not depend on the
folder that the DEF was written in.

Checks
------

.. list-table:: Project checks on the layout
   :header-rows: 1

   * - Target
     - Script
     - Fails on
   * - ``check-flow``
     - ``scripts/check_flow.py``
     - an endpoint that no mode constrains, an SDC line that matches nothing,
       an illegal macro, an unconnected supply pin, an unrouted net, a router
       marker, negative setup or hold slack in either mode
   * - ``check-cells``
     - ``scripts/check_cells.py``
     - SLVT cells over 32%, or under 90% of the flops behind clock gates
   * - ``power-ratios``
     - ``scripts/power_ratios.py``
     - idle over 15% or quarter rate over 40% of the sustained workload's
       standard-cell power

``check_flow.py`` reads the checks of the stage that wrote them last, the
routing stage or the final stage, so that it can run after ``make route``
and does not read a final stage made from an older route. It lets an item
stand when ``signoff/pending`` lists it under a key of its own, without a
colon, and fails on such a row once nothing under it is open. A report that
is missing fails its check.

.. list-table:: Keys of ``check_flow.py``
   :header-rows: 1

   * - Key
     - Fails on
   * - ``flow_unconstrained``
     - an endpoint that neither mode constrains
   * - ``flow_constraint_match``
     - an SDC line that matches nothing, in either mode's log
   * - ``flow_macros``
     - a macro outside the core, not fixed or overlapping another
   * - ``flow_supplies``
     - a supply pin on no supply net
   * - ``flow_unrouted``
     - a signal net with a driver and a load but no wires
   * - ``flow_router_drc``
     - a marker of the router's checker
   * - ``flow_setup_slack``
     - negative setup slack in either mode at either corner
   * - ``flow_hold_slack``
     - negative hold slack in either mode at either corner

``power_ratios.py`` runs each bench test (``workload``, ``quarter``,
``idle``) twice on the final netlist in the simulator: once to learn its
length, then with the activity dumped from the middle of the training
window that the bench prints (``train_from_ns``, ``train_to_ns``), or from
the middle of the run where it prints none. Where the bench prints the
interval between coefficient sets (``update_cycles``, ``quarter_cycles``),
the window is the largest whole number of intervals within 4.5 us (8 of 617
cycles sustained, 2 of 2,576 at quarter rate), so that it holds the same
share of update and wait whatever its phase; idle takes 4.5 us. It then takes
the power of the routed layout at the typical corner with the extracted
parasitics, reading only the window of each dump: the dump's times count
from the start of the run, and activity taken over the whole time axis is
diluted by the time before the window.
The netlist runs on cell models that Yosys writes from the typical Liberty,
with a model of the clock gate, which Liberty does not describe. The models'
state starts at zero, as in a two-state simulator, so that flops without a
reset hold no unknown value. The words of copies of the macro models start
at zero as well, because a scan chain that ends on an SRAM read register
would otherwise show an unwritten word on ``scan_out``, which the RTL ties
low and the bench counts as a fault.

``make unit-backend`` runs the check scripts on the cases in
``tests/cases/flow_reports``, ``tests/cases/cells`` and
``tests/cases/power``, clean and faulty ones, and fails unless each passes
the clean case and fails each faulty one. The flow reports come as a final
stage and as a routing stage alone, the state that continuous integration
leaves. The power cases are figures files judged by ``power_ratios.py
--figures``, without the netlist runs.
