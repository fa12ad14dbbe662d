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
``make views``. We ran it with four threads on copies of the recorded views:

.. list-table:: Inputs of the run
   :header-rows: 1

   * - File
     - sha256 (first 12)
   * - ``views/dpd_adapter.lef``
     - ``a8350777cf3f``
   * - ``views/dpd_adapter_slow.lib``
     - ``3f5eca9b6737``
   * - ``views/dpd_adapter_typical.lib``
     - ``8f667cb24492``
   * - ``views/dpd_adapter_fast.lib``
     - ``0e98d95a5b16``
   * - ``views/dpd_adapter.sdc``
     - ``e1f87153664f``
   * - ``final/dpd_adapter.def``
     - ``28ccee94ca6b``
   * - ``final/final.odb``
     - ``59b108c96db7``

The six sessions and the comparison took 7 s. The check printed
``views: PASS``. Its full listing is ``build/checks/views/report.txt``.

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
slacks of ``timing_CORNER.rpt`` (slow 21.56 and 1.68 ps, typical 134.38 and
2.60 ps, fast 191.57 and -2.50 ps for setup and hold).

.. list-table:: View against block, bare condition, rising data (ps)
   :header-rows: 1

   * - Port
     - Arc
     - slow
     - typical
     - fast
   * - ``cap0_tvalid``
     - setup
     - 46.61 / 46.31
     - 25.77 / 25.68
     - 15.06 / 14.91
   * - ``cap0_tdata[0]``
     - setup
     - -206.38 / -206.38
     - -156.66 / -156.66
     - -128.84 / -128.84
   * - ``cap1_tdata[127]``
     - setup
     - -152.80 / -152.80
     - -116.33 / -116.33
     - -96.31 / -96.31
   * - ``coef_ready``
     - setup
     - -5.52 / -5.52
     - -9.79 / -9.79
     - -13.20 / -13.20
   * - ``ring_in_valid``
     - setup (``ring_clk``)
     - -50.06 / -50.06
     - -43.72 / -43.72
     - -39.31 / -39.31
   * - ``cap0_tvalid``
     - hold
     - 265.51 / 265.51
     - 196.26 / 196.26
     - 158.25 / 158.25
   * - ``cap0_tdata[0]``
     - hold
     - 291.01 / 291.01
     - 214.46 / 214.46
     - 172.67 / 172.67
   * - ``cap1_tdata[127]``
     - hold
     - 247.72 / 247.72
     - 181.63 / 181.62
     - 144.19 / 144.19
   * - ``coef_ready``
     - hold
     - 229.46 / 229.46
     - 168.62 / 168.62
     - 139.64 / 139.64
   * - ``ring_in_valid``
     - hold (``ring_clk``)
     - 97.94 / 97.94
     - 78.15 / 78.15
     - 66.62 / 66.61
   * - ``cap0_tready``
     - clock-to-output, late
     - 665.61 / 665.13
     - 481.64 / 481.02
     - 378.71 / 378.15
   * - ``coef_valid``
     - clock-to-output, late
     - 471.10 / 470.63
     - 345.76 / 345.48
     - 274.09 / 273.83
   * - ``coef_data[0]``
     - clock-to-output, late
     - 477.93 / 477.49
     - 348.46 / 348.22
     - 275.23 / 274.97
   * - ``coef_data[71]``
     - clock-to-output, late
     - 486.04 / 485.58
     - 353.68 / 353.41
     - 278.94 / 278.69
   * - ``ring_out_valid``
     - clock-to-output, late (``ring_clk``)
     - 341.45 / 341.02
     - 246.97 / 246.71
     - 193.25 / 193.03
   * - ``cap0_tready``
     - clock-to-output, early
     - 475.52 / 475.52
     - 345.71 / 345.72
     - 272.64 / 272.64
   * - ``coef_valid``
     - clock-to-output, early
     - 402.00 / 402.00
     - 296.49 / 296.49
     - 236.09 / 236.09
   * - ``coef_data[0]``
     - clock-to-output, early
     - 407.06 / 407.06
     - 298.99 / 299.00
     - 237.40 / 237.39
   * - ``coef_data[71]``
     - clock-to-output, early
     - 414.52 / 414.52
     - 303.57 / 303.57
     - 240.76 / 240.76
   * - ``ring_out_valid``
     - clock-to-output, early (``ring_clk``)
     - 292.33 / 292.33
     - 212.08 / 212.08
     - 166.60 / 166.60

.. list-table:: Largest difference of 40 arcs a condition (ps)
   :header-rows: 1

   * - Corner
     - bare
     - loaded
   * - slow
     - 0.66
     - 0.66
   * - typical
     - 0.73
     - 0.67
   * - fast
     - 0.59
     - 0.68

The largest differences are the late clock-to-output of ``cap0_tready``
(the view up to 0.73 ps later than the block) and the loaded setup of
``cap0_tdata[0]`` (the view 0.68 ps shorter). The hold arcs are large
because they hold the block's clock latency (about 376 ps at the slow corner)
less the shortest input path. A top must therefore deliver ``cap0_tdata[0]``
at least 291 ps after the clock edge at the block's ``clk`` pin, unless its
own tree brings that pin's clock early by as much.

Derates
-------

The views' setup and hold arcs include the block's derates (0.95 early, 1.05
late), but their clock-to-output arcs do not. In a first run the top took the
clocks alone, and every clock-to-output arc missed the block by about 5%:

.. list-table:: Clock-to-output of ``cap0_tready``, rising, bare (ps)
   :header-rows: 1

   * - Corner
     - Block
     - View, top without derates
     - View, top with the SDC's derates
   * - slow, late
     - 665.13
     - 633.91
     - 665.61
   * - slow, early
     - 475.52
     - 500.55
     - 475.52
   * - typical, late
     - 481.02
     - 458.71
     - 481.64
   * - fast, late
     - 378.15
     - 360.68
     - 378.71

The early figure is exactly 0.95 of the view's arc. The top now applies the
hand-off SDC's two global ``set_timing_derate`` lines, which derate the
block's delay arcs and leave its check arcs alone, and the figures agree.
A top under other derates, or none, sees the block's late outputs up to
31 ps too early and its early outputs up to 25 ps too late at the slow
corner, which is optimistic for both setup and hold. A top that also
derates cell checks would count the derate twice on the inputs.

Faults
------

``make check-views-faults`` writes seven bad copies of the views into
``build/checks/views_faults``, runs the check on each and passes only if
each fails with the line that its fault should cause. It took 37 s. The
printed lines below have their columns closed up.

.. list-table:: Faults and what the check printed
   :header-rows: 1

   * - Fault
     - Printed
   * - ``cap0_tvalid`` moved two M6 tracks (0.128 um) up the west edge in the LEF
     - ``FAIL pin cap0_tvalid: LEF M6 (0 112.384 0.069 112.416) against DEF M6 (0 112.256 0.069 112.288)``
   * - one VDD strap left out of the LEF
     - ``FAIL supply VDD: DEF strap (136.28 2.151 136.96 130.149) has no LEF pin shape``
   * - a 10 um gap in the M3 obstruction
     - ``FAIL obstruction M3: 2 rectangles, core 96.158% covered, die 96.221%, open core area outside pins 1279.8 um2, first hole (100 2.16 110 130.14)``
   * - slow view, setup of ``cap0_tvalid`` at its first index 20 ps longer
     - ``FAIL slow bare setup cap0_tvalid rise 66.61 46.31 20.30 spread 0.00 (tolerance 1.0 ps)``
   * - fast view, late clock-to-output of ``cap0_tready`` 15 ps longer
     - ``FAIL fast bare clk-to-out max cap0_tready rise 394.46 378.15 16.32 spread 0.00 (tolerance 1.0 ps)``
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
- Hold at the fast corner misses by 2.50 ps on two endpoints in the flow's
  own report, and the block session reproduced it. The check compares the
  views with the block, and does not judge the block's slack.
- The GDS, netlist and SPEF were not opened, apart from the SPEF read in
  the block sessions.
