Placement at two lanes
======================

The first full-size placement ran at four lanes, on an RTL snapshot before the
lane count was set. It placed 116,211 cells with no setup violation at the
slow corner, but at that size the block would not fit the sign-off command on
this machine, and the lane count was then set to two (see the record of the
trial synthesis). This record is the rerun at two lanes, commit a9d4e79,
``make place THREADS=4``.

Floorplan
---------

The floorplan script derives the outline from the synthesized netlist, with
every flop counted at the size of its scan twin:

.. code-block:: text

   FLOORPLAN standard cells with scan flops: 14432.8 um2 (19741 flops counted as SDFH)
   FLOORPLAN macros: 7478.9 um2 in 20 instances
   FLOORPLAN core = (14432.8 + 7478.9 + 117.5) / 0.66 = 33377.4 um2
   FLOORPLAN core 260.280 x 127.980 um (474 rows of 4820 sites), die 264.600 x 132.300 um, ratio 2.0000
   FLOORPLAN lane columns of 65.37 um, bank pair slots of 32.69 um, hub gap 31.23 um
   FLOORPLAN utilization at the start of placement: 66.07%

The bank placement first assumed two banks per lane and band, as at four
lanes, and failed at two lanes with an overlap (``MPL-0041``). It now groups
each lane's banks in back-to-back pairs, each pair centred in an equal slot
of the lane's column, and keeps the hub gap in the middle when the columns
leave room for it.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Four lanes (earlier RTL)
     - Two lanes
   * - Synthesized cells
     - 110,258
     - 80,816
   * - Placed cells (taps, macros aside)
     - 116,211
     - 85,748
   * - Taps
     - 5,087
     - 3,348
   * - Worst setup slack at SS, ideal clocks
     - +31.6 ps
     - +30.9 ps
   * - Scan chains
     - 16 + 1
     - 16 of 1195 or 1196 flops, 1 of 614 on ``ring_clk``

The worst paths are the lanes' complex products (``prod_k3`` behind the
``mac_a`` operand registers, fanout 19) and the step 5 scaling by ``r``
(``rq_lo``), all with about 30 ps to spare before the clock tree.

.. code-block:: text

   Startpoint: g_lane[0].u_lane.mac_a_im[9]$_DFFE_PP_
   Endpoint: g_lane[0].u_lane.prod_k3[23]$_DFFE_PP_
                                 30.9   slack (MET)

``scripts/check_floorplan.py`` passes on the placed design (utilization,
outline, halos, keep-outs, pin sides, macro orientation, layers, chains). The
early sign-off run on the placed DEF gives SIGNOFF PARTIAL with lock,
placement, sdc, constrained and exceptions passed (87,449 timed endpoints, 14
exceptions).

Not checked here: hold, the fast corner, propagated clocks and routing, which
the clock tree and routing stages judge.
