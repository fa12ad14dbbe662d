Release 1.2: spare cells
========================

Release 1.2 puts groups of spare cells into free sites of release 1.1's
final routed database (``build/eco1/flow/final/final.odb``, as ``make``
rebuilds it), so that a fix after first silicon can change metal and via
masks alone. The groups are specified in the adapter specification, section
"Spare cells (release 1.2)", and their use in the integration notes, section
"Release 1.2, spare cells". The stages are in ``eco/spare/``:
``place.tcl`` (grid, fill out from under the new cells, placement with every
1.1 cell locked) and ``route.tcl`` (ties, gate clocks, incremental routing),
each a make stage with its own database under ``build/spare/flow``. 1.0's
final stage, GDS and view steps then run unchanged on the result (``make
spare-views``). No timing repair runs, and no functional net changes.

Grid and counts
---------------

The points lie 20 um apart, centred on the core: 13 columns and 7 rows, 91
points. 61 fall in standard-cell rows. 30 fall on a macro or its halo and
move to the nearest point in the rows, and 19 of those are dropped because
another group's point lies within 10 um, which leaves 72 groups. The plan's
estimate of about 55 divided the standard-cell area by the grid cell's; the
points beside the SRAM columns keep their groups, since the moved points
land more than 10 um from the next one.

.. list-table:: Counts (stage logs and the spare list of the final DEF)
   :header-rows: 1

   * - Figure
     - Value
   * - Groups, cells
     - 72, 1,080
   * - Spare cell area
     - 152.2 um2, 0.9% of the placed cell area (16,599 um2)
   * - Largest Manhattan distance from a site to the nearest group's centre
     - 26.3 um, at (2.19, 109.49) beside the west capture SRAMs
   * - The same to the nearest spare cell
     - 24.0 um
   * - Groups in the nominal 8 x 4 um box
     - 39 (19 more at 1.25 times, 6 at 1.5 to 1.75, 8 at 2 to 4)
   * - Fillers and decaps taken out from under the new cells
     - 1,570
   * - Clock leaves
     - 72 nets, 71 behind a functional clock gate, 1 on a ``ring_clk``
       leaf of the root tree; gate pin 0.2 to 6.5 um from the leaf's
       nearest pin, 1.6 um median

The unit regions are u_hub 18, u_basis 14, g_lane[0] 15, g_lane[1] 13,
u_capture1 5, u_capture0 3, u_gain 2 and u_ring 2. The two ring node groups
(g57 and g66) take ``ring_clk`` leaves. ``runs/spare_groups.png``
(``make spare-picture``) shows the groups over the layout, and the spare
list (``doc/spare_cells.rst``, ``make spare-list``) gives each group's
place, region, leaf and gate.

.. image:: spare_groups.png

The leaf nets, by group, as the routing stage's report
``build/spare/flow/route/connections.txt`` gives them, with ``clknet_leaf_``
left off::

    g00 2_u_basis__1014_             g24 56_u_hub__07485_             g48 64_g_lane_0__u_lane__02870_
    g01 5_u_basis__1014_             g25 57_u_hub__07485_             g49 0_u_gain__0410_
    g02 7_u_basis__1014_             g26 46_g_lane_1__u_lane__02870_  g50 1_g_lane_1__u_lane__03059_
    g03 44_u_basis__1014_            g27 129_u_hub__07485_            g51 17_g_lane_1__u_lane__02870_
    g04 34_g_lane_0__u_lane__02870_  g28 76_u_hub__07485_             g52 49_g_lane_1__u_lane__02870_
    g05 34_u_hub__07485_             g29 96_u_hub__07485_             g53 28_g_lane_1__u_lane__02870_
    g06 8_g_lane_1__u_lane__02870_   g30 0_u_basis__1060_             g54 32_g_lane_1__u_lane__02870_
    g07 7_g_lane_1__u_lane__02870_   g31 30_u_basis__1014_            g55 9_u_capture1__0607_
    g08 89_u_hub__07485_             g32 15_u_basis__1014_            g56 29_u_capture1__0607_
    g09 1_u_basis__1014_             g33 1_u_hub__08162_              g57 1_u_ring_u_node__0273_
    g10 5_u_capture0__0606_          g34 0_u_hub__07770_              g58 1_u_gain__0397_
    g11 10_u_basis__1014_            g35 14_g_lane_0__u_lane__02870_  g59 24_g_lane_0__u_lane__02870_
    g12 38_u_basis__1014_            g36 20_g_lane_0__u_lane__02870_  g60 23_g_lane_0__u_lane__02870_
    g13 0_u_hub__08260_              g37 2_g_lane_1__u_lane__02870_   g61 31_g_lane_1__u_lane__02870_
    g14 47_u_hub__07485_             g38 1_g_lane_1__u_lane__02985_   g62 1_g_lane_1__u_lane__03263_
    g15 37_g_lane_0__u_lane__02870_  g39 18_g_lane_1__u_lane__02870_  g63 11_u_capture0__0606_
    g16 67_u_hub__07485_             g40 79_u_hub__07485_             g64 4_u_capture0__0606_
    g17 112_u_hub__07485_            g41 101_u_hub__07485_            g65 5_u_capture1__0607_
    g18 2_u_capture1__0607_          g42 28_u_capture0__0606_         g66 23_ring_clk
    g19 46_u_basis__1014_            g43 6_u_capture0__0606_          g67 1_g_lane_0__u_lane__02903_
    g20 0_u_basis__1026_             g44 15_u_capture1__0607_         g68 27_g_lane_0__u_lane__02870_
    g21 0_u_hub__07889_              g45 1_u_sequencer__0301_         g69 1_g_lane_1__u_lane__02870_
    g22 120_u_hub__07485_            g46 3_g_lane_0__u_lane__02870_   g70 70_g_lane_1__u_lane__02870_
    g23 0_u_hub__07763_              g47 56_g_lane_0__u_lane__02870_  g71 39_g_lane_1__u_lane__02870_

Two-group trial
---------------

Groups 42 (capture unit of band 0, a gated leaf of ``clk``) and 66 (ring
node, a ``ring_clk`` leaf of the root tree) were built alone in
``build/spare_trial`` (``make spare-trial``), and each check below ran on
that layout with ``signoff run signoff/dpd_adapter_spare.toml -D
spare_dir=build/spare_trial --only CHECK -j 2`` and its own ``--out``. On
the first trial layout the frozen and structure checks finished before the
other runs were stopped, and the trial was built again with the two changes
described below. All nine checks then ran on the second trial layout, and
the floorplan, scan and reset checks with ``SPARE_DIR=build/spare_trial``.

.. list-table:: What the checks said of the spare cells
   :header-rows: 1

   * - Check
     - Result
     - Of the spare cells
   * - constrained
     - PASS, 19 items
     - 0 register clock pins without a clock and 0 unconstrained endpoints
       in both modes; the ties are constants
   * - clocks
     - PASS, 16 items
     - the tree reaches 19,857 clock pins, as in 1.1, so the spare flops'
       clock pins are not among them; slew 31.2 ps and port skew 17.4 ps
       at SS, as in 1.1
   * - equiv
     - PASS, 6 items
     - 19,843 of 19,843 registers' next states proved, the count of 1.1:
       the spare flops, which drive nothing, were left out of the
       comparison rather than raised as unpaired
   * - rtl
     - PASS, 7 items
     - 1,046 of 62,265 points on random cycles, as in 1.1
   * - frozen
     - PASS, 6 items
     - netlist 0 changes outside ``spare_g*`` (except allowed 28, then 30),
       placement, pins, pin order and outline 0 changes; cells_added 28 in
       the first trial, 30 in the second, nets_rerouted 9
   * - electrical
     - PASS, 13 items
     - no slew or capacitance limit over; the low tie's 29 loads break
       none
   * - lvs
     - PASS, 7 items
     - 0 opens of 105,506 nets, 0 shorts
   * - structure, placement
     - PASS
     - unread logic outputs and the tie's net raise nothing; placement
       legal
   * - floorplan, scan and reset checks
     - PASS
     - 4 spare flops apart from the chains; chains of 1.1; 2 of 2 spare
       gates exempt

The counts of the equiv and clocks checks equal 1.1's, so the sign-off
reads the spare flops as logic without fanout: it neither pairs them nor
counts their clock pins, and the review's concern of unclocked registers
did not arise. Their clock through the group's gate is still what a later
fix needs. No check needed a setting of its own, and no pending row was
written.

The first trial counted 28 added cells for 30 placed: the frozen check does
not count a cell that has no connection at all, and the high tie had none.
Its output now drives a net of its own (``spare_gNN_hi``) with no load,
which names the 1 for a later fix and keeps the cell in netlist readers
that drop unconnected cells. The second trial counted 30, and the full
stage 1,080.

The first stage also took each leaf net's wires off and routed the leaf
again. On the full stage that kept only 63% of each leaf's segments and
moved the worst setup path's capture clock by 1.4 ps in the stage's own
timing. With the leaf's wires kept and the branch to the new pin added by
the router, 97% of the segments stay. The second trial and the full stage
keep the wires.

Stage figures
-------------

``make spare-check-route`` reads the stage's own timing (both corners,
``scan_en`` free) and compares the routed DEF with 1.1's final DEF.

.. list-table:: Routing stage against 1.1's final layout
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - Setup WNS (flow, ps)
     - +17.87
     - +18.83
   * - Hold WNS (flow, ps)
     - +7.21
     - +6.62
   * - Cells added, moved, removed, resized
     -
     - 1,080, 0, 0, 0
   * - New nets (low tie, high tie, gated clock)
     -
     - 216
   * - Leaf nets with a new branch
     -
     - 72
   * - Other nets whose wires changed
     -
     - 176
   * - Router markers
     -
     - 0

The 176 other nets are nets that the detailed router moved to reach the new
cells' pins, 2.4 a group. Seven of them are clock nets.

Bounds of the frozen check
--------------------------

``signoff/dpd_adapter_spare.toml`` includes the locked limits unchanged and
adds ``[frozen]`` with 1.1's final DEF as the start and ``keep =
["netlist", "pins", "pin_order", "outline", "placement"]``, except
``spare_g*`` with a written reason. The clock tree is not kept, since 72 of
its leaves gain a gate pin. The goals were set and committed (bb33708)
before the full stage's sign-off ran:

* ``cells_moved``, ``cells_removed`` and ``cells_resized`` at most 0.
* ``cells_added`` exactly 1,080, 15 cells in each of 72 groups.
* ``nets_rerouted`` at most 504: the 216 tie and gate nets, the 72 leaf
  nets, and three nets a group for the router's reach to the new pins
  (216). The stage needed 2.4 a group.

The sign-off counted 392 rerouted nets: its count leaves out the 72 high-tie
nets, which carry no wire.

Sign-off
--------

The first full sign-off run of 1.2 (``signoff run
signoff/dpd_adapter_spare.toml -j 4 --out build/signoff/spare_dev`` on the
development build, 5,341 s) passed 29 checks, and record failed only because
``runs/signoff.csv`` had no row of 1.2 before a recorded run::

    PASS  frozen       6 of 6 items passed, 164 s
            note: netlist: frozen.except allows 1080 changes
    PASS  slack        36 of 36 items passed, 565 s
    PASS  constrained  19 of 19 items passed, 1645 s
    PASS  clocks       16 of 16 items passed, 1645 s
    PASS  goals        8 of 8 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for dpd_adapter_spare: run once with --record, and commit it
    SIGNOFF FAIL dpd_adapter_spare (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

.. list-table:: Sign-off figures, release 1.1 (release run) and 1.2 (first full run)
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - Setup, func at SS
     - +27.0 ps
     - +27.5 ps
   * - Hold, func at FF
     - +6.8 ps
     - +6.1 ps
   * - Shift, setup and hold
     - +394.6 / +6.8 ps
     - +395.0 / +6.1 ps
   * - Clock slew, skew, port skew
     - 31.2, 47.2, 17.4 ps
     - 31.2, 47.2, 17.6 ps
   * - Static IR drop, VDD
     - 1.64%
     - 1.64%
   * - Power
     - 142.20 mW
     - 142.26 mW
   * - Cell area, placed cells
     - 16,446.5 um2, 98,453
     - 16,598.7 um2, 99,533
   * - Wire length
     - 639,168 um
     - 640,622 um

The timing figures lie within 1 ps of 1.1's. The worst hold path is 1.1's
(``u_hub.w_re[1][463]`` into ``u_hub.w_re[0][526]``, data at 233.9 ps); its required time is 0.7 ps later, because the capture
flop's gate, ``u_hub.clockgate$_1009``, hangs on the leaf
``clknet_leaf_101_u_hub__07485_``, which took group 41's gate pin.

Own checks
----------

``make spare-checks`` on the development build passed every step in 487 s:

* stage check (above) and its two faults (a hold miss, a moved 1.1 cell);
* spare list against the final DEF and three stale copies (a moved group,
  a dropped group, an added group), each refused for its own reason;
* floorplan check: ``144 spare flops (spare_g*) apart from the chains, 144
  pass``; a copy with ``spare_g42_ff0/D`` on ``cap0_tvalid`` fails the scan
  item on that flop;
* reset check on 1.2's netlist: ``72 of 72 spare clock gates probed, 72 of
  72 exempt``, 12.8 s; a copy with ``u_capture0.square[2][16]`` clocked by
  ``spare_g42_gclk`` fails with ``clock gate not held open in reset:
  xcheck_tb.dut.spare_g42_icg``;
* scan trace and shift through all 17 chains of 1.1's lengths, ``144 spare
  flops on no chain``; the trace fails when its spare pattern names chained
  flops (``spare flop u_ring.u_node.ctl_dirty$_DFFE_PP_ is on chain 16``);
* cells: SLVT 18.1%, 19,837 of 19,981 flops behind clock gates (99.3%, the
  spare flops counted);
* power ratios from three new power runs on 1.2's routed database: idle
  8.7%, quarter rate 29.1% (25.24, 7.35 and 2.20 mW);
* layout reports of the final stage, pin map equal to ``doc/pin_map.rst``,
  views against 1.1's LEF (equal) with their faults; the port arcs lie within
  0.16 ps of 1.1's at every corner.

The proof of 1.2's final netlist against the patched RTL
(``make spare-equivalence``) passed in 45 s.

Recorded run
------------

``make signoff-1175 SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_THREADS=8`` ran
on a clean checkout of f597172 with ``build/`` a new, empty folder under
``/var/cache``, and passed every step in 11,365 s::

    SIGNOFF PASS dpd_adapter_spare: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    make spare-checks: every step passed
    make spare-signoff: every step passed
    make signoff-1175: every step passed

1.0 (SIGNOFF PASS, 27 checks) and 1.1 (SIGNOFF PASS, 28 checks) passed
their sign-offs, 1.0's early check and every own check as before, and their
rows of ``runs/signoff.csv`` came out unchanged. Their final DEFs, and 1.2's
routed and final DEFs and netlist, are byte for byte those of the
development build, so 1.2's 21 recorded figures equal those of the first
full run (the simulator's run time aside). Lock was not applicable in all
three, because the clean checkout has no locked copy beside it; the
project's copy equals the lock (``signoff lock`` in the working checkout). The recorded rows were
committed in 0d593c8.

.. list-table:: Wall time and peak memory by part (``build/signoff/usage.txt``
   and the build's file times)
   :header-rows: 1

   * - Part
     - Wall time
     - Sign-off run
   * - 1.0: flow to views, sign-off, own checks
     - 3,930 s
     - 2,878 s, 25.8 GB
   * - 1.1: patched copy, ECO stage, views, sign-off, ECO checks
     - 3,869 s
     - 2,973 s, 29.5 GB
   * - 1.2: spare stages, views, sign-off, proof, own checks
     - 3,588 s (27.4 GB)
     - 2,792 s, 27.4 GB
   * - the 1.175 GHz line
     - 11,365 s
     -

Only the sign-off runs and 1.2's whole part were measured for memory. The
line took 3.2 hours against the plan's 3.3, and with the grade's 5,618 s of
the last recorded run ``make signoff`` comes to about 4.7 hours.

Release run
-----------

Release 1.2 is commit 0d593c8, which holds the design files of f597172 and
the recorded rows. ``signoff run signoff/dpd_adapter_spare.toml --release -j
8 --out build/signoff/spare_release`` ran on the recorded run's build with
the checkout moved to 0d593c8, and nothing was rebuilt. It took 3,174 s and
peaked at 27.9 GB::

    PASS  frozen       6 of 6 items passed, 234 s
    PASS  slack        36 of 36 items passed, 297 s
    PASS  drc          3 of 3 items passed, 2464 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS dpd_adapter_spare: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

What failed on the way
----------------------

* The first placement held each group to its 8 x 4 um box: 97 cells of
  seven groups found no free run, mostly the 25-site flops in the dense
  logic. A group now takes the smallest box, up to four times the nominal,
  in which all its cells fit.
* A first rule moved every point whose whole box met a macro or halo, 38
  points. The plan's rule moves only a point that lies on one, 30 points.
* Fill was first taken out of the whole box, 11,351 fillers and decaps. Only
  those under the new cells now come out, 1,570, so that more of 1.1's fill
  stays.
* The high tie went uncounted, and the leaf wires were routed again (trial,
  above).
* The routing stage and the spare list first chose a group's unit region by
  different rules, which named other units for three groups (none of them
  a ring node group). Both now count the functional cells within 10 um of
  the group's centre.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Where
     - Wall time
     - Result
   * - trial layout (``make spare-trial``)
     - development build
     - 101 s
     - 30 cells, 0 router markers
   * - trial checks, nine ``--only`` runs
     - development build
     - 29 to 2,181 s each
     - all passed
   * - full stage, final stage, GDS, views
     - development build
     - about 2 minutes
     - 1,080 cells, 0 markers
   * - first full sign-off
     - development build, -j 4
     - 5,341 s
     - 29 passed, record failed (no row)
   * - own checks (``make spare-checks``)
     - development build
     - 487 s
     - every step passed
   * - recorded run of the 1.175 GHz line
     - clean checkout of f597172
     - 11,365 s
     - SIGNOFF PASS for 1.0, 1.1 and 1.2; every step passed
   * - release run of 1.2
     - 0d593c8, recorded build
     - 3,174 s
     - SIGNOFF PASS under the release bars, 29 checks, record 23 of 23
