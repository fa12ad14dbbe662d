Runs
====

One line a run that decided something. Slack figures are at the slow corner
in ``func`` mode unless the stage says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - trial synthesis, 4 lanes
     - 847755a
     - synthesis
     - -271 (no layout)
     -
     -
     -
     -
     - about 17,000
     - ``synthesis_lanes.rst``
   * - placement, 4 lanes
     - before 8f2f015
     - placement
     - +31.6
     - 0
     - not run
     -
     -
     -
     - ``placement_two_lanes.rst``
   * - placement, 2 lanes
     - a9d4e79
     - placement
     - +30.9
     - 0
     - not run
     -
     -
     - 14,911
     - ``placement_two_lanes.rst``
