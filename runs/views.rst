Hand-off views loaded in a top
==============================

The block is handed off as a LEF abstract, one Liberty view for each corner
(slow, typical and fast), the final netlist, SPEF and SDC. We checked these
views the way chip integration will load them: a fresh session of the layout
tool for each corner, with the kit's technology LEF, the block's LEF, that
corner's Liberty view and a small top (``views_top``) holding four copies of
the block. The top takes the clocks and the two global derates of the hand-off
SDC. Each view session is compared with a session of its own on the routed
block, which reads the final database, the same corner's SPEF and the hand-off
SDC without its ``set_driving_cell`` lines (the SDC that the views were
written from).

The check is ``make check-views`` (``tests/views/views.mk``). It reads the
views in ``build/flow/views`` and the final DEF and database in
``build/flow/final``, and never rebuilds them, so it runs after
``make views``. The figures below are from the recorded sign-off run of
commit 9d37913 (Release sign-off), whose ``make signoff`` ran the check on
the views and final layout of that build:

.. list-table:: Inputs of the run
   :header-rows: 1

   * - File
     - sha256 (first 12)
   * - ``views/dpd_adapter.lef``
     - ``ec4ebb5e680a``
   * - ``views/dpd_adapter_slow.lib``
     - ``0e44b355f5eb``
   * - ``views/dpd_adapter_typical.lib``
     - ``36de0a1dc80c``
   * - ``views/dpd_adapter_fast.lib``
     - ``e13e6e943e03``
   * - ``views/dpd_adapter.sdc``
     - ``0ea18f4053b4``
   * - ``final/dpd_adapter.def``
     - ``f87715deb4d8``
   * - ``final/final.odb``
     - ``4756d0760e84``

The six sessions and the comparison took about 6 s, going by the times of
their output files. The check printed ``views: PASS``. Its full listing is
``build/checks/views/report.txt``, and the same lines are in the log of the
run.

Abstract
--------

The LEF is compared with the final DEF file by file, and the abstract as the
layout tool loaded it is compared with the LEF text. Pins must match exactly,
to the 1 nm grid of both files.

.. list-table:: LEF against the final DEF
   :header-rows: 1

   * - Item
     - Figure
   * - Outline
     - 264.6 x 132.3 um in both, class BLOCK
   * - Signal pins
     - 391 of 391 alike in name, direction, layer, edge and rectangle
   * - Pins by edge
     - west 260, east 74, south 37, north 20
   * - Pins by layer
     - M6 334, M5 57
   * - VDD
     - 40 pin shapes on M9, equal to the 40 M9 straps of the DEF's special net
       and to the DEF's own pin shapes; 0.68 um wide, 6.48 um pitch, x from
       7.02 to 259.74 um
   * - VSS
     - 40 pin shapes on M9, equal to the 40 straps; same width and pitch, x
       from 3.78 to 256.5 um
   * - M1 to M7
     - one obstruction each, covering 100% of the core (2.16, 2.16) to
       (262.44, 130.14) um and of the die; open area outside pins 0 um2
   * - Loaded by the tool
     - 393 pins and 15 obstructions, equal to the file at every corner
   * - Liberty pins
     - each view has the LEF's 391 signal pins, with the same directions

The obstructions also cover M8, M9 and the six threshold layers, and on M5,
M6 and M9 they lie over the pins as well. The pins are reached from outside
the block's edge, and the M9 straps by their own pin shapes.

Timing
------

For five inputs we compare the setup and hold arcs against the clock of each
port, and for five outputs the late and early clock-to-output arcs. In both
sessions the port gets an input or output delay of zero against its clock,
so a setup arc is the period less the slack of the worst path from the port,
a hold arc is the negative hold slack, and clock-to-output is the arrival at
the port. The block session takes the clock uncertainty off, because the
views leave it to the top. Each figure is taken in two conditions:

- bare: zero slew at the clock and data ports and no external load, where
  the view's tables are read at their first index;
- loaded: 20 ps at the clock ports, 40 ps at the inputs and 10 fF on the
  outputs, at index points of the slew axes and between two points of the
  load axis.

The tolerance is 1 ps on every arc. The four copies gave the same figure to
0.01 ps in every case, and the block sessions reproduced the flow's own worst
slacks of ``timing_CORNER.rpt`` (slow 17.87 and 0.63 ps, typical 164.55 and
1.27 ps, fast 220.74 and -1.65 ps for setup and hold).

.. list-table:: View against block, bare condition, rising data (ps)
   :header-rows: 1

   * - Port
     - Arc
     - slow
     - typical
     - fast
   * - ``cap0_tvalid``
     - setup
     - 55.57 / 55.35
     - 30.25 / 30.25
     - 16.14 / 15.97
   * - ``cap0_tdata[0]``
     - setup
     - -178.50 / -178.50
     - -135.40 / -135.40
     - -113.98 / -113.98
   * - ``cap1_tdata[127]``
     - setup
     - -172.55 / -172.55
     - -131.57 / -131.57
     - -111.68 / -111.68
   * - ``coef_ready``
     - setup
     - -53.12 / -53.12
     - -52.26 / -52.26
     - -49.26 / -49.26
   * - ``ring_in_valid``
     - setup (``ring_clk``)
     - -35.17 / -35.17
     - -30.00 / -30.00
     - -28.67 / -28.67
   * - ``cap0_tvalid``
     - hold
     - 274.44 / 274.44
     - 207.44 / 207.44
     - 169.21 / 169.21
   * - ``cap0_tdata[0]``
     - hold
     - 264.43 / 264.44
     - 197.57 / 197.57
     - 160.73 / 160.73
   * - ``cap1_tdata[127]``
     - hold
     - 265.84 / 265.84
     - 198.67 / 198.67
     - 161.83 / 161.83
   * - ``coef_ready``
     - hold
     - 263.63 / 263.63
     - 197.83 / 197.83
     - 164.75 / 164.75
   * - ``ring_in_valid``
     - hold (``ring_clk``)
     - 86.45 / 86.45
     - 68.15 / 68.15
     - 57.79 / 57.79
   * - ``cap0_tready``
     - clock-to-output, late
     - 586.32 / 585.77
     - 422.47 / 421.80
     - 330.63 / 330.06
   * - ``coef_valid``
     - clock-to-output, late
     - 478.65 / 478.18
     - 355.35 / 355.05
     - 284.80 / 284.53
   * - ``coef_data[0]``
     - clock-to-output, late
     - 477.61 / 477.16
     - 352.29 / 352.01
     - 280.95 / 280.68
   * - ``coef_data[71]``
     - clock-to-output, late
     - 475.98 / 475.52
     - 352.17 / 351.91
     - 282.09 / 281.83
   * - ``ring_out_valid``
     - clock-to-output, late (``ring_clk``)
     - 340.50 / 340.08
     - 244.58 / 244.31
     - 190.32 / 190.10
   * - ``cap0_tready``
     - clock-to-output, early
     - 484.49 / 484.50
     - 352.18 / 352.18
     - 277.48 / 277.47
   * - ``coef_valid``
     - clock-to-output, early
     - 409.67 / 409.67
     - 304.78 / 304.78
     - 244.89 / 244.89
   * - ``coef_data[0]``
     - clock-to-output, early
     - 405.70 / 405.70
     - 300.86 / 300.85
     - 241.10 / 241.10
   * - ``coef_data[71]``
     - clock-to-output, early
     - 404.02 / 404.02
     - 300.68 / 300.67
     - 241.89 / 241.89
   * - ``ring_out_valid``
     - clock-to-output, early (``ring_clk``)
     - 288.94 / 288.94
     - 208.51 / 208.50
     - 163.07 / 163.07

.. list-table:: Largest difference of 40 arcs a condition (ps)
   :header-rows: 1

   * - Corner
     - bare
     - loaded
   * - slow
     - 0.55
     - 0.63
   * - typical
     - 0.76
     - 0.63
   * - fast
     - 0.89
     - 0.78

The largest differences are the hold of ``cap0_tvalid`` for falling data at
the fast corner (the view 0.89 ps longer than the block, 0.78 ps loaded), the
late clock-to-output of ``cap0_tready`` (the view up to 0.76 ps later) and
the loaded setup of ``cap0_tdata[0]`` (the view 0.64 ps shorter). The hold
arcs are large because they hold the block's clock latency (384 ps on
average at the slow corner) less the shortest input path. The largest hold
arc sampled is that of ``cap0_tvalid`` for falling data, 279 ps at the slow
corner. A top must therefore deliver ``cap0_tvalid`` at least 279 ps after
the clock edge at the block's ``clk`` pin, unless its own tree brings that
pin's clock early by as much.

Derates
-------

The views' setup and hold arcs include the block's derates (0.95 early, 1.05
late), but their clock-to-output arcs do not. In a first run, on the views
of commit 3395311, the top took the clocks alone, and every clock-to-output
arc missed the block by about 5%. The top now applies the hand-off SDC's two
global ``set_timing_derate`` lines, which derate the block's delay arcs and
leave its check arcs alone, and the figures agree. The run without derates
was not repeated on the views of 9d37913, so that column holds the older
views' figures only:

.. list-table:: Clock-to-output of ``cap0_tready``, rising, bare (ps)
   :header-rows: 1

   * - Corner
     - Block, 3395311
     - View without derates, 3395311
     - View with the SDC's derates, 3395311
     - Block, 9d37913
     - View with the SDC's derates, 9d37913
   * - slow, late
     - 665.13
     - 633.91
     - 665.61
     - 585.77
     - 586.32
   * - slow, early
     - 475.52
     - 500.55
     - 475.52
     - 484.50
     - 484.49
   * - typical, late
     - 481.02
     - 458.71
     - 481.64
     - 421.80
     - 422.47
   * - fast, late
     - 378.15
     - 360.68
     - 378.71
     - 330.06
     - 330.63

On the older views the early figure without derates was exactly 0.95 of the
view's arc. A top under other derates, or none, saw the block's late outputs
up to 31 ps too early and its early outputs up to 25 ps too late at the slow
corner, which is optimistic for both setup and hold. Taking the same factors
on the slow arcs of 9d37913 gives about 27 ps and 25 ps (worked out from the
table, not run). A top that also derates cell checks would count the derate
twice on the inputs.

Faults
------

``make check-views-faults`` writes seven bad copies of the views into
``build/checks/views_faults``, runs the check on each and passes only if
each fails with the line that its fault should cause.

In the recorded sign-off run of 9d37913 the target caught the first three
faults and then stopped while writing the fourth copy. Its script looked in
the slow view for the setup value of ``cap0_tvalid`` that the views of
3395311 held (46.61 ps), and the rebuilt view holds 55.57 ps:

.. code-block:: text

   make_faults: '(timing_type : setup_rising;\\s+rise_constraint\\(\\w+\\) \\{\\s+values\\(\\")46\\.61,' not found

The script now reads the arc's own value and adds 20 ps to it (commit
2c789ca, a change of the test script only). The target was then run again on
the same build and views, and it passed with all seven faults caught, in
about 33 s going by the times of its files. The lines below are from that
run (``build/checks/views_faults/*/output.txt``), with their columns closed
up.

.. list-table:: Faults and what the check printed
   :header-rows: 1

   * - Fault
     - Printed
   * - ``cap0_tvalid`` moved two M6 tracks (0.128 um) up the west edge in the LEF
     - ``FAIL pin cap0_tvalid: LEF M6 (0 109.056 0.069 109.088) against DEF M6 (0 108.928 0.069 108.96)``
   * - one VDD strap left out of the LEF
     - ``FAIL supply VDD: DEF strap (136.28 2.151 136.96 130.149) has no LEF pin shape``
   * - a 10 um gap in the M3 obstruction
     - ``FAIL obstruction M3: 2 rectangles, core 96.158% covered, die 96.221%, open core area outside pins 1279.8 um2, first hole (100 2.16 110 130.14)``
   * - slow view, setup of ``cap0_tvalid`` at its first index 20 ps longer
     - ``FAIL slow bare setup cap0_tvalid rise 75.57 55.35 20.22 spread 0.00 (tolerance 1.0 ps)``
   * - fast view, late clock-to-output of ``cap0_tready`` 15 ps longer
     - ``FAIL fast bare clk-to-out max cap0_tready rise 346.38 330.06 16.33 spread 0.00 (tolerance 1.0 ps)``
   * - typical view missing
     - ``check-views: .../missing_lib/views/dpd_adapter_typical.lib is missing``
   * - a ``PROPERTY`` line in a LEF pin
     - ``FAIL .../unparsed_line/views/dpd_adapter.lef:1046: line not understood: PROPERTY pinAccess 1 ;``

Not checked
-----------

- Ports with path exceptions were not sampled: ``rst_n`` and ``ring_rst_n``
  (maximum delay from the ports), ``scan_in`` and ``scan_out`` (false
  paths), and the clock-crossing limits. The view writer warns that it
  leaves out exceptions with ``-through`` or ``-to``.
- The clock pins' own arcs (minimum period, pulse width and the clock-tree
  latency arcs) were not compared with the block.
- Only ten of the block's 371 timed ports were sampled, at two conditions.
  The tables between their index points were not swept.
- Hold at the fast corner misses by 1.65 ps on two endpoints (3.09 ps in
  all) in the flow's own report, and the block session reproduced it. The
  check compares the views with the block, and does not judge the block's
  slack. The timing of sign-off gave a hold slack of +6.8 ps at that corner
  in the same run.
- The GDS, netlist and SPEF were not opened, apart from the SPEF read in
  the block sessions.
