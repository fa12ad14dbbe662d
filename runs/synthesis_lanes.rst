Trial synthesis and the lane count
==================================

The first synthesis of the full design ran at the planned four lanes, at the
slow corner with the functional constraints, scan-ready flops and kept
registers. We then synthesized the same RTL at one and two lanes to set
``LANES``, which the specification asks to come nearest 85,000 placed cells.
All three runs used the synthesis script of ``tools/`` on the RTL of commit
847755a, with only the lane parameter changed.

.. list-table:: Synthesized cells by lane count
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
     - Area (um2, with macros)
     - Placed cells, estimated
   * - 1
     - 66,420
     - 17,732
     - 18,267
     - 70,000 to 73,000
   * - 2
     - 80,816
     -
     - 20,303
     - 85,000 to 89,000
   * - 4
     - 110,258
     -
     - 24,560
     - 116,200 placed (measured)

The four-lane design was placed (same RTL, floorplan at 66%): 121,318
components, of which 5,087 taps and 20 macros, so placement added 5.4% to the
synthesized count before the clock tree and hold repair. The estimates for one
and two lanes apply that ratio and allow up to 4% more for the tree and
repair.

Per module at two lanes:

.. list-table::
   :header-rows: 1

   * - Module
     - Instances
     - Cells
   * - ``dpd_lane``
     - 2
     - 33,101
   * - ``dpd_hub``
     - 1
     - 18,525
   * - ``dpd_capture``
     - 2
     - 5,271
   * - ``dpd_cordic_vector``, ``dpd_cordic_rotate``, ``dpd_basis``
     - 1 each
     - 13,349
   * - ``dpd_gain``
     - 1
     - 4,174
   * - ring node, crossings, divider
     - 
     - 2,353
   * - ``dpd_sequencer``, ``dpd_coef``
     - 1 each
     - 2,075
   * - macro wrappers, clock gates, synchronizers
     - 
     - 1,549
   * - top level
     - 1
     - 419

A lane costs 14,600 cells at four lanes and 16,600 at two (it holds more rows'
``pi``, ``p`` and ``g`` at two). The hub is 18,500 cells against the plan's
10,000, because it holds ``w`` and two ``phi`` buffers for both bands with
their read multiplexers. We did not cut function to reach the plan.

Decision: ``LANES = 2``. Its placed count lies nearest 85,000, and its update
interval of 617 cycles (bench figure, commit fe95a46 unit bench) meets the
bound of 644. Four lanes would place about 125,000 cells, which is also
beyond what the sign-off command fits on this machine at ASAP7.
