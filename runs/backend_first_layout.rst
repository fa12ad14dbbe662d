Back end on the first full placements
=====================================

We ran the back-end stages on two placements, both with four threads. On
the current one (``LANES`` = 2, 19,127 flops, 20 SRAMs) the tree and the
routing ran through, and the ECO stage stopped because detailed routing left
markers at the register-file banks. An earlier placement (``LANES`` = 4,
24,492 flops) showed the same markers. There we moved the mirrored banks
44 nm east on a copy of the tree database, routed again without a marker,
and ran the ECO, final, GDS and view stages and the checks to the end.

Clock tree
----------

The trunk is the root buffer at the south pin, a buffer at the centre and
four quadrant drivers. On the earlier placement only 194 sinks hung on
``clk`` directly (126 clock gates and 68 flops), and all other flops sat
behind one or two levels of clock gates, so the tree's depth comes from the
gated branches. The figures are estimates after the clock-tree stage, at the worst
corner.

.. list-table:: Clock tree after the tree stage
   :header-rows: 1

   * - Placement
     - Latency (min, mean, max)
     - Spread
     - Slew at registers
     - Tree buffers
     - Hold buffers
   * - current
     - 401.8, 417.2, 436.7 ps
     - 34.9 ps
     - 32.7 ps
     - 3,866
     - 5,877
   * - earlier
     - 473.3, 487.8, 512.9 ps
     - 39.6 ps
     - 67.1 ps
     - 5,490
     - 5,117

The SRAM clocks came out between 20 ps behind and 63 ps ahead of the
register mean (the target is 60 ps ahead). Before the hold repair, 38 SRAM
pins missed hold, against 702 scan inputs and 533 data inputs, most of them
behind the capture ports, whose minimum input delay is zero. The hold
buffers therefore serve the scan chains and the ports far more than the
SRAMs.

On the earlier layout, after extraction, the tree measured:

.. list-table:: Clock tree of the earlier layout, extracted, functional mode
   :header-rows: 1

   * - Corner
     - Latency mean
     - Spread
     - Slew at registers
   * - slow
     - 451.2 ps
     - 47.3 ps
     - 64.8 ps
   * - typical
     - 337.5 ps
     - 38.7 ps
     - 44.4 ps
   * - fast
     - 274.5 ps
     - 34.6 ps
     - 33.7 ps

The slew limit of 60 ps holds at the typical corner, where sign-off reads it.

Routing markers at the banks
----------------------------

Global routing ended without overflow on both placements. 283 tracks on 281
edges (current) stood over the capacity less its 25% derate, all within the
raw tracks. Detailed routing left 1,790 markers on the current placement and
881 on the earlier one, nearly all metal spacing, end-of-line and shorts on
M4, and all but 11 within 3 um of a fakeregfile. Their pins lie on M4 along
one edge, 0.144 um apart, in line with the macro's own M4 supply stripes.

On the current placement the markers follow the banks' position against the
M9 straps, whose via stacks reach down to M2 at every rail:

.. list-table:: Markers by bank, current placement
   :header-rows: 1

   * - Pin edge at x (um)
     - Nearest strap from the pin edge (um, + outside)
     - Markers (the two banks of the column)
   * - 79.812
     - +0.432
     - 116, 199
   * - 96.532
     - -0.952
     - 56, 47
   * - 112.482
     - +0.702
     - 7, 5
   * - 129.202
     - -1.222
     - 9, 22
   * - 176.418
     - -0.162
     - 5, 7
   * - 193.138
     - -0.358
     - 0, 1
   * - 209.088
     - +0.108
     - 337, 325
   * - 225.808
     - -0.628
     - 319, 324

On the earlier placement every marker lay at the pin edge of a mirrored bank
(MY or R180). Moving those eight banks 8 nm east cut the markers to 24, all
of them the new 8 nm gap between the banks of a pair. Moving them 44 nm east
left no marker. The cause is in the floorplan and the grid, which are outside
the back end: the banks' x positions against the straps' via stacks decide
whether the router can reach the pins. The ECO stage cannot mend it, and on
the current placement it stops as it should:
``[ERROR RCX-0577] 189 faults of the layout; no parasitics are kept.``

Timing by stage
---------------

Worst slack in ps, functional mode with ``scan_en`` free, both corners loaded
(estimates up to routing, extracted from the ECO on). From the global route
on, the earlier placement's figures are those of the copy with the banks
moved.

.. list-table:: Timing by stage
   :header-rows: 1

   * - Step
     - Setup, current
     - Hold, current
     - Setup, earlier
     - Hold, earlier
   * - tree, before repair
     - -32.06
     - -70.13
     - -40.20
     - -86.19
   * - tree, repaired
     - +0.16
     - -13.29
     - -10.86
     - -26.37
   * - global route
     - -7.47
     - -15.95
     - -16.30
     - -29.91
   * - global route, repaired
     - -6.55
     - -15.95
     - -15.76
     - -23.49
   * - ECO, before
     -
     -
     - -8.55
     - -22.62
   * - ECO, after
     -
     -
     - -9.12
     - -27.83

The final layout of the earlier placement:

.. list-table:: Final timing, earlier placement
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow
     - -8.73
     - -27.43
   * - func
     - fast
     - +59.80
     - -15.39
   * - shift
     - slow
     - +709.78
     - +17.47
   * - shift
     - fast
     - +779.50
     - +7.53

What fails in the functional mode is the combinational path from
``cap0_tvalid`` to ``cap1_tready`` and back, which the interface notes ask
for. Both ports are budgeted against the mean register arrival, and the
reference register's late and early latency differ by 77 ps at the slow
corner, with no reconvergence credit between the two ports. The path then
needs at least 85 ps of delay for hold and at most 68 ps for setup. No
repair can meet both, and the ECO rounds only move the miss between them.

Runtimes
--------

.. list-table:: Wall time with four threads
   :header-rows: 1

   * - Stage
     - Current
     - Earlier
   * - cts
     - 66 s
     - 111 s
   * - route
     - 91 s
     - 133 s (125 s after the bank move)
   * - eco
     - 14 s, stopped
     - 64 s and 34 s (shift pass)
   * - final
     -
     - 20 s and 8 s (shift mode)
   * - views
     -
     - 6 to 7 s a corner
   * - gds
     -
     - 82 s

Checks on the earlier layout
----------------------------

.. list-table:: Checks
   :header-rows: 1

   * - Check
     - Result
   * - ``check_flow.py``
     - fails: 4 unconstrained endpoints, setup -8.73 ps, hold -27.43 and
       -15.39 ps; macros, supplies, routing, router markers and SDC matches
       pass
   * - ``check_cells.py``
     - passes: SLVT 19.6% of 145,732 cells, 99.5% of 25,088 flops behind
       clock gates
   * - ``power_ratios.py``
     - fails: workload 9.809 mW, quarter rate 3.012 mW (30.7%), idle
       1.749 mW (17.8%, limit 15%)

The four unconstrained endpoints are the D pins of the first stages of the
reset synchronizers. ``rst_n`` and ``ring_rst_n`` have no input delay, so the
``set_max_delay`` from each port binds no path, in either mode.

Of the idle power, 1.18 mW is the clock network: the trunk and the tree
above the 126 top-level clock gates keep switching while the design is
stopped.

Left open
---------

* The bank positions against the straps' via stacks, in the floorplan.
* The ``cap*_tvalid`` to ``cap*_tready`` window, which the tree's latency
  spread closes.
* An input delay for the reset ports, so that their bound applies.
* The idle power ratio.
* The scan buffers of the front end carry the same name as their nets
  (``scan_en_tree_0_0``), which Verilator refuses in the netlist. The power
  check runs the netlist in the team's simulator, which only warns.
* Sign-off itself was not run on either layout.
