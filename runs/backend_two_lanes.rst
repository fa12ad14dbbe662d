Back end at two lanes
=====================

This record covers the two-lane layout (``LANES`` = 2) from synthesis to the
hand-off views, after the capture readies lost their dependence on the other
port's ``tvalid``, the scan-enable buffer nets were renamed and the reset
ports got an input delay. Every run used four threads. The figures are those
of the last run, ``make views check-flow check-cells power-ratios``, unless a
table says otherwise.

Router markers at the banks
---------------------------

The first routing of this netlist left 1,790 markers, all but a few within
100 nm of a bank's pin edge, between the router's M4 and the bank's own M4
supply pins (48 nm inside the edge) or its obstruction (100 nm inside). Their
count per bank followed the position of the M5 tracks against the pin, not
the distance of the nearest M9 strap. We read it as the router's V4 on the M5
track that crosses the pin, whose 23 nm of M4 enclosure then reaches too far
into the macro.

.. list-table:: Markers per bank column (north and south bank added)
   :header-rows: 1

   * - Pin edge
     - Nearest M5 tracks from the edge, inside first (nm)
     - Markers
   * - west, 79.812 um
     - 24, -24
     - 315
   * - east, 96.532 um
     - 40, -8
     - 103
   * - west, 112.482 um
     - 42, -6
     - 12
   * - east, 129.202 um
     - 22, -26
     - 31
   * - west, 176.418 um
     - 42, -6
     - 12
   * - east, 193.138 um
     - 22, -26
     - 0
   * - west, 209.088 um
     - 12, -36
     - 665
   * - east, 225.808 um
     - 4, -44
     - 648

We ran these layouts to settle the rule:

.. list-table:: Routing runs for the pin access
   :header-rows: 1

   * - Floorplan
     - Markers
     - Where
   * - bank x on the site grid, halo only in front of the pins
     - 1,790
     - all eight columns
   * - rows stopped 2.16 um before every pin edge
     - 1,575
     - the same columns, 129.202 and 193.138 um now clear
   * - as before, each column at another phase on the M5 grid (trial)
     - 573
     - only the west banks with the track 22 nm inside the pin
   * - as before, every pair at the phase of greatest pin clearance
     - 0
     -
   * - every pair at that phase, rows as at the start (trial)
     - 0
     -

The floorplan now places each bank pair at the phase that keeps both pin
centres of the pair 20 nm from the nearest M5 track (16 nm past a track).
The row strip helped only where it also removed a stack in front of a bank
at a bad phase, and the phase alone cleared every marker, so the strip was
dropped again: it cost 1,140 endcaps and about 580 um2 of rows. Extraction
then accepted the layout and the ECO stage ran through.

.. code-block:: text

   FLOORPLAN bank pairs at 0.016 um past an M5 track, pin centres 0.020 um from the nearest track

Scan ports
----------

With zero router markers the routed layout showed hold misses in the shift
mode only, up to 75 ps, all from ``scan_in`` to the first flop of a chain
(and one on ``ring_clk``). The functional mode, in which every stage repairs,
leaves the scan ports untimed. The repair sessions now take back the hold
side of those false paths. The routing stage's shift check went from
-75.26 ps to +4.71 ps, and +4.63 ps on the final floorplan.

Timing by stage
---------------

Worst slack in ps, functional mode with ``scan_en`` free, both corners
loaded: estimates up to routing, extracted from there on. The last column
is the run with the row strip, one floorplan earlier.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - With the row strip (setup, hold)
   * - tree, before repair
     - -95.36
     - -209.47
     - -67.00
     - -57.77, -76.97
   * - tree, repaired
     - +1.89
     - 0
     - +5.06
     - -0.83, +5.01
   * - global route
     - -0.05
     - -0.05
     - -17.39
     - -3.88, -20.33
   * - global route, repaired
     - -0.80
     - -0.80
     - +6.11
     - -1.55, +5.07
   * - routed, extracted
     - +13.06
     - 0
     - +4.63
     - +6.65, -0.01
   * - ECO
     - no round needed
     -
     -
     - +6.52, +3.44 after one round

.. list-table:: Final layout
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow
     - +13.06
     - +15.06
   * - func
     - fast
     - +205.96
     - +4.95
   * - shift
     - slow
     - +412.64
     - +4.63
   * - shift
     - fast
     - +595.93
     - +4.95

TNS is zero in every mode and corner. Global routing ended with 255 tracks
on 249 edges above the derated capacity and no edge short of its raw tracks.
The clock tree measured 368.5, 387.8 and 415.2 ps (min, mean, max) with
52.2 ps of slew at the registers, extracted, on 3,873 tree buffers. The
stages inserted 5,645 hold buffers at the tree and 1,966 on the global
routes, most of them on scan paths.

.. list-table:: Size
   :header-rows: 1

   * - Stage
     - Standard cells
     - Cell area
   * - placement
     - 86,251 (taps and macros aside)
     - 22,456 um2, 67%
   * - tree
     -
     - 23,771 um2, 71%
   * - final
     - 96,691 in the netlist
     - 23,930 um2, 72%

The worst setup path after the tree runs from ``cap1_tvalid`` to the enable
of ``u_capture0.u_gate``. That clock gate hangs on a quadrant driver at about
170 ps, against a port budget counted from a register at about 410 ps, so
the path has 240 ps less than a register-to-register one. It was the
worst path of the strip run at every stage.

Routing stage and the project check
-----------------------------------

The routing stage now writes its own checks and a second session adds the
shift mode, so that ``check_flow.py`` can run after ``make route``. On the
final floorplan all eight items pass after routing and again after the final
stage. On the earlier runs of this series it failed on the routing stage as
it should:

.. code-block:: text

   check_flow: reports of the route stage
   FAIL flow_hold_slack: 3 open
       func fast: hold slack -0.82 ps
       shift slow: hold slack -75.26 ps
       shift fast: hold slack -48.43 ps

and, with the row strip, on -0.01 ps at one SRAM write-data pin at the fast
corner, which the ECO then closed. It also fails every item of the faulty
cases of ``tests/cases/flow_reports``.

Power
-----

``power_ratios.py`` first stopped on the netlist run of ``workload``: a
chain now ends on ``g_lane[1].u_lane.g_bank[2].u_bank_b0.rd_data[0]``, which
took an unwritten bank word, and the bench failed on the unknown
``scan_out``. The copies of the macro models in the power run now start
their words at zero, as the cell models start their state. The ratios then
fail:

.. code-block:: text

   workload 3.992 mW
   quarter 1.813 mW
   idle 1.340 mW
   idle/workload 33.6 % (limit 15 %) FAIL
   quarter/workload 45.4 % (limit 40 %) FAIL

The strip run gave 3.923, 1.811 and 1.352 mW (34.5% and 46.2%). At two lanes
the sustained workload draws about 3.9 mW in the standard cells, against
9.81 mW on the earlier four-lane layout, while the clock floor and the
leakage stay about the same. We split the idle power by instance, from the
idle activity on the strip run's final layout:

.. list-table:: Idle power of the standard cells
   :header-rows: 1

   * - Part
     - Cells
     - Power (mW)
   * - tree buffers on the quadrant nets, above every gate
     - 100
     - 0.761
   * - trunk (root, trunk and quadrant drivers)
     - 6
     - 0.096
   * - clock pins of clock gates
     - 266
     - 0.072
   * - flops (61 of ``u_sequencer``, 19 of ``u_coef``, 102 on ``ring_clk``)
     - 1,214
     - 0.114
   * - tree buffers behind open gates (mostly ``ring_clk``)
     - 73
     - 0.052
   * - leakage of all standard cells
     -
     - 0.236

On the first tree database of this netlist, the ungated part of ``clk``
below the trunk drove 157 clock gates and 69 flops through 112 buffers.
Only 9 of the gates are the units' own. The other 148 are the fine gates
that synthesis inferred in ``u_sequencer`` (68), ``u_coef`` (51) and the
core side of ``u_ring`` (29), which have no unit gate above them, and the 69
flops belong to the same units and the reset synchronizers. Their branches
are short, so the tree builder balances them against the deep gated branches
with four or five levels of buffers above the gates, and those levels switch
in every cycle. Without them idle would come to about 0.59 mW, which is the
limit itself (15% of 3.92 mW), so they decide the ratio. The tree builder
has no way to put that delay behind the gates, and doing it by hand would
add a chain behind each of the 148 gates. The fix is in the RTL and is left
open here.

In idle the sequencer also keeps its control-sampling registers loading in
every cycle, because ``take`` is high whenever the sequencer is idle, so the
fine gates of ``samp_run``, ``samp_floor`` and the registers that share
their enable stay open.

Left open
---------

* The power ratios, which need unit-level clock gates in ``dpd_sequencer``
  and ``dpd_coef`` and a ``take`` that fires in idle only for new control
  values.
* Hold after routing has 4.6 ps in hand on this floorplan. The extracted
  hold of the SRAM write-data pins came out up to 17 ps below the
  global-route estimate on the strip run, so a later netlist can leave the
  routing stage with a small miss that only the ECO closes. The check after
  ``make route`` then fails on it.
* Sign-off was not run on this layout.
