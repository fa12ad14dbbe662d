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
   * - back end, 2 lanes, first routing
     - d66a0cb
     - routing (1,790 markers), ECO stopped
     - -6.55 (estimate)
     - -13.85
     - -15.95 (estimate)
     - 283 tracks
     - 1,790
     -
     - ``backend_first_layout.rst``
   * - back end, 2 lanes, banks on the M5 phase
     - d66a0cb and the changes of the record
     - views, power ratios failed
     - +13.06
     - 0
     - +4.63 (shift)
     - 255 tracks
     - 0
     - 23,930
     - ``backend_two_lanes.rst``
   * - full sign-off
     - 5620d73
     - sign-off: 25 checks pass; crossings, rtl, drc, record fail
     - +13.5
     - 0
     - +5.7 (FF)
     - 255 tracks
     - 0 router, 3,909 M7.W.2 in the deck
     - 16,354
     - ``signoff_first.rst``
   * - recorded sign-off
     - 3395311
     - SIGNOFF PASS, 28 checks; own checks pass
     - +17.7
     - 0
     - +4.8 (FF)
     - 191 tracks, no edge short
     - 0 router, 0 judged in the deck
     - 16,336
     - ``signoff_recorded.rst``
   * - layout of the in-range RTL, sign-off slack check
     - 07ee758
     - sign-off slack failed: hold at FF -0.4 ps on an SRAM address input
     - +17.9 (flow)
     - 0
     - -0.4 (FF)
     - 211 tracks, no edge short
     - 0 router
     -
     - ``signoff_release.rst``
   * - recorded sign-off of the release
     - 9d37913
     - SIGNOFF PASS, 28 checks; own checks pass but the view fault target (mended in 2c789ca)
     - +27.0
     - 0
     - +6.8 (FF)
     - 172 tracks before detailed routing, no edge short
     - 0 router, 0 judged in the deck
     - 16,381
     - ``signoff_release.rst``
   * - release run
     - 2c789ca (design of 9d37913)
     - SIGNOFF PASS under the release bars, 29 checks, record 23 of 23
     - +27.0
     - 0
     - +6.8 (FF)
     - as above
     - as above
     - 16,381
     - ``signoff_release.rst``
   * - release 1.1, ECO stage and recorded sign-off
     - 80a7f7d, ECO sign-off again at 27e77cb
     - SIGNOFF PASS, 29 checks; own checks pass; frozen 403 cells added, 0 moved
     - +27.0
     - 0
     - +6.8 (FF)
     - incremental, 0 router markers
     - 0 router, 0 judged in the deck
     - 16,446
     - ``eco1.rst``
   * - release 1.1, release run
     - 8854d58 (layout of the run above)
     - SIGNOFF PASS under the release bars, 30 checks, record 23 of 23
     - +27.0
     - 0
     - +6.8 (FF)
     - as above
     - as above
     - 16,446
     - ``eco1.rst``
   * - 1.25 GHz grade: release 1.1's layout timed at 800 ps
     - 9301db7 (``make g1250-path-classes``)
     - analysis of 1.1's final layout
     - -33.1 (flow extraction; +26.7 at 851 ps with sign-off's)
     - 220 endpoints
     -
     -
     -
     - 16,446
     - ``grade_1250.rst``
   * - 1.25 GHz grade, attempt 1: synthesis at 800 ps
     - 9301db7 with 1.0's tree stage
     - detailed routing
     - -6.0 (tree -20.6)
     - -6.6
     - +1.4 (FF)
     - 147 edges over the adjusted capacity
     - 0 router
     - 16,509 after the tree
     - ``grade_1250.rst``
   * - 1.25 GHz grade, attempt 2: SLVT gate cell on port-enabled gates
     - 9301db7
     - detailed routing and final stage
     - +6.0 (tree +10.6)
     - 0
     - +3.4 (FF)
     - 183 edges over the adjusted capacity
     - 0 router
     - 16,645
     - ``grade_1250.rst``
   * - 1.25 GHz grade, first full sign-off
     - layout of attempt 2
     - 28 checks pass; record fails (no recorded row yet)
     - +7.8
     - 0
     - +3.1 (FF)
     - as above
     - 0 router, 0 judged in the deck
     - 16,645
     - ``grade_1250.rst``
   * - recorded run of 1.0, 1.1 and the 1.25 GHz grade
     - c8f919e
     - SIGNOFF PASS for each (28, 29 and 28 checks); every own check passes
     - +27.0 / +27.0 / +7.8
     - 0
     - +6.8 / +6.8 / +3.1 (FF)
     - as recorded for each
     - 0 router, 0 judged in the deck
     - 16,381 / 16,446 / 16,645
     - ``grade_1250.rst``
   * - 1.25 GHz grade, release run
     - 3af0f23 (build of c8f919e)
     - SIGNOFF PASS under the release bars, 29 checks, record 23 of 23
     - +7.8
     - 0
     - +3.1 (FF)
     - as above
     - as above
     - 16,645
     - ``grade_1250.rst``
   * - release 1.2, first spare placement (fixed 8 x 4 um box)
     - working tree before 0ed98db
     - placement stage stops: 97 cells of seven groups find no free run
     -
     -
     -
     -
     -
     -
     - ``spare.rst``
   * - release 1.2, first full stage (leaf wires taken off)
     - working tree before 0ed98db
     - routing stage, flow timing
     - +19.24 (flow)
     - 0
     - +6.68 (flow)
     - incremental
     - 0 router
     -
     - ``spare.rst``
   * - release 1.2, two-group trial, nine ``--only`` checks
     - trial layout of 0ed98db's stages
     - constrained, clocks, equiv, rtl, frozen, electrical, lvs, structure,
       placement pass
     -
     -
     -
     - incremental
     - 0 router
     -
     - ``spare.rst``
   * - release 1.2, first full sign-off
     - development build of bb33708
     - 29 checks pass; record fails (no recorded row yet)
     - +27.5
     - 0
     - +6.1 (FF)
     - incremental
     - 0 router, 0 judged in the deck
     - 16,599
     - ``spare.rst``
   * - recorded run of the 1.175 GHz line (1.0, 1.1, 1.2)
     - f597172
     - SIGNOFF PASS for each (27, 28 and 28 checks; lock not applicable in
       a clean checkout); every own check passes
     - +27.0 / +27.0 / +27.5
     - 0
     - +6.8 / +6.8 / +6.1 (FF)
     - as recorded for each
     - 0 router, 0 judged in the deck
     - 16,381 / 16,446 / 16,599
     - ``spare.rst``
   * - release 1.2, release run
     - 0d593c8 (build of f597172)
     - SIGNOFF PASS under the release bars, 29 checks, record 23 of 23
     - +27.5
     - 0
     - +6.1 (FF)
     - incremental
     - 0 router, 0 judged in the deck
     - 16,599
     - ``spare.rst``
   * - release 1.3, first routed delta
     - 215c430
     - metal-only stage, final stage, GDS
     - +18.83 (flow, both corners)
     - 0
     - +6.62 (flow)
     - incremental
     - 0 router
     - 16,599
     - ``eco2.rst``
   * - release 1.3, trial, five ``--only`` checks
     - 215c430
     - frozen, lvs, rtl, constrained PASS; equiv FAIL (146 multiplier
       registers undecided)
     -
     -
     -
     -
     - 0 shorts, 0 opens
     - 16,599
     - ``eco2.rst``
   * - release 1.3, proof with spare names, then with the name map
     - 215c430, b97c9d2
     - undecided after 1,113 s (no register pairing), then proved in 213 s
     -
     -
     -
     -
     -
     -
     - ``eco2.rst``
   * - release 1.3, first recorded run (stopped)
     - 5edd4cb
     - sign-off of 1.3 without the reference synthesis (equiv: no
       ``files.synth``); stopped
     -
     -
     -
     -
     -
     -
     - ``eco2.rst``
   * - release 1.3, recorded run (``make signoff-1.3``, build empty)
     - c3e9013
     - SIGNOFF OPEN, 27 checks passed, equiv open (``tool:`` row); own
       checks pass but three fault targets (make variable clash, passed
       after 4daa483)
     - +27.3
     - 0
     - +6.1 (FF)
     - incremental
     - 0 router, 0 judged in the deck
     - 16,599
     - ``eco2.rst``
   * - release 1.3, release run
     - 84529c1 (build of c3e9013)
     - SIGNOFF FAIL under the release bars, 28 checks passed, equiv failed
       (146 multiplier registers undecided), record 23 of 23
     - +27.3
     - 0
     - +6.1 (FF)
     - incremental
     - 0 router, 0 judged in the deck
     - 16,599
     - ``eco2.rst``
   * - release 1.3.1, trial of equiv and rtl against the assembled
       reference (development build)
     - f32965f's configuration
     - PARTIAL: equiv passed (19,845 of 19,845 registers, 44 s), rtl passed;
       the reference's proof passed (192 s)
     -
     -
     -
     -
     -
     -
     - ``release_131.rst``
   * - release 1.3.1, recorded run (``make signoff``, build empty)
     - f32965f
     - 1.3.1 SIGNOFF PASS, 28 checks; 2.0 SIGNOFF PASS, 27 checks; 1.0 to
       1.2 layouts equal to the released ones; own checks pass but the
       wrong-side fault target and 2.0's floorplan check (passed on the
       same build after 925740c and 80025b3), and 1.0's early check, left
       out (added in 86dc230, passed); 9,489 s, 28.6 GB
     - +27.3
     - 0
     - +6.1 (FF)
     - incremental
     - 0 router, 0 judged in the deck
     - 16,599
     - ``release_131.rst``
   * - release 1.3.1, release run
     - e7d3e49 (build of f32965f)
     - SIGNOFF PASS under the release bars, 29 checks, record 23 of 23;
       3,334 s, 27.8 GB
     - +27.3
     - 0
     - +6.1 (FF)
     - incremental
     - 0 router, 0 judged in the deck
     - 16,599
     - ``release_131.rst``
   * - release 1.4, first form of the mend (engine state), development
       build
     - 375d7ab
     - final stage; the grade's first form failed its floorplan check
       (67.15% start utilization, +1.67% area)
     - +26.98 (flow)
     - 0
     - -0.09 (FF, grade's fast view)
     -
     - 0 router
     - 20,651 (grade's synthesis, with macros)
     - ``release_14_21.rst``
   * - release 1.4, development build
     - 3cacf70
     - final stage; floorplan check PASS at 66.43%
     - +11.30 (flow)
     - 0
     - +5.97 (FF, flow)
     - 164 gcell edges
     - 0 router
     - 16,447
     - ``release_14_21.rst``
   * - release 2.1, development build
     - 3cacf70
     - final stage; floorplan check PASS at 66.94%, +1.44% area
     - +11.43 (flow)
     - 0
     - +3.85 (FF, flow); -1.04 at the routed stage
     - 132 gcell edges
     - 0 router
     - 13,277 (synthesis, standard cells)
     - ``release_14_21.rst``
   * - release 1.4, trial sign-off (development build)
     - 76d4f18's inputs
     - 28 passed, record failed (no row for the new configuration);
       4,175 s
     - +20.7
     - 0
     - +5.3 (FF)
     -
     - 0 router, 0 judged in the deck
     - 16,447
     - ``release_14_21.rst``
   * - release 2.1, timing trial (``--only slack,electrical,corners``)
     - 76d4f18's inputs
     - PARTIAL, 3 passed
     - +14.7
     - 0
     - +4.4 (FF)
     -
     -
     -
     - ``release_14_21.rst``
   * - releases 1.4 and 2.1, recorded run (``make signoff``, build
       empty; 2.1's part started by hand in the same build)
     - 2daadbe
     - 1.4 SIGNOFF PASS, 27 checks, 3,948 s, 25.7 GB; 2.1 SIGNOFF PASS, 27
       checks, 3,419 s, 27.6 GB; every own check of both passed
     - +20.7 (1.4), +14.7 (2.1)
     - 0
     - +5.3, +4.4 (FF)
     - 164, 132 gcell edges
     - 0 router, 0 judged in the deck
     - 16,447 (1.4), 16,854 (2.1)
     - ``release_14_21.rst``
   * - releases 1.4 and 2.1, sign-off run (``make signoff``, build empty,
       start to end, lock check run)
     - 9ad2235
     - 1.4 SIGNOFF PASS, 28 checks, 3,807 s, 27.8 GB; 2.1 SIGNOFF PASS, 28
       checks, 3,801 s, 27.7 GB; every own check of both passed; 12,551 s in all
     - +20.7 (1.4), +14.7 (2.1)
     - 0
     - +5.3, +4.4 (FF)
     - 164, 132 gcell edges
     - 0 router, 0 judged in the deck
     - 16,447 (1.4), 16,854 (2.1)
     - ``signoff_14_21.rst``
