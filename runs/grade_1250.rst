The 1.25 GHz grade
==================

Release 2.0 is release 1.1's function laid out again with the core clock at
800 ps (specification, section "The 1.25 GHz grade (release 2.0)"). The RTL
is 1.1's patched copy (``make eco1-src``), synthesized at 800 ps, and the
layout runs 1.0's stage scripts with the grade's settings
(``grade/1250/settings.tcl``) in ``build/g1250/flow``. The floorplan reads
the die, core and pins of 1.0's floorplan, which 1.1 keeps. The figures
below come from the runs named in each table. Flow figures are the layout
tool's own timing at the slow corner in ``func`` (ideal clocks at placement,
estimated wires up to global routing, the flow's own extraction after
detailed routing). That extraction reads about 9 ps worse than sign-off's on
the worst paths (below), so the flow's figures are the pessimistic ones.

Path classes at 851 and 800 ps
------------------------------

``make g1250-path-classes`` lists every setup endpoint below a slack limit,
grouped by the register groups at its ends (``scripts/path_classes.tcl``).
On release 1.1's final layout with its own extraction, 220 endpoints in 23
classes had less than 51 ps at 851 ps. At 800 ps each path loses exactly
51 ps, since the port budgets are absolute, so the same 220 endpoints fail.
The same script with sign-off's extraction of that layout read +26.7 ps on
the worst path, against sign-off's +27.0 ps, and 120 endpoints in 20 classes
below 51 ps. The flow's extraction carries 3 to 8% more capacitance on these
paths.

.. list-table:: Release 1.1's layout, classes with the least slack, flow extraction
   :header-rows: 1

   * - Class (start -> end)
     - Ends
     - At 851 ps
     - At 800 ps
     - Launch / capture clock (ps)
   * - ``g_lane[*].u_lane.mac_b_diff -> prod_k2``
     - 26
     - +17.9
     - -33.1
     - 396.2 / 332.2
   * - ``u_gain.mul_b -> u_gain.mul_p``
     - 15
     - +25.0
     - -26.0
     - 402.7 / 335.8
   * - ``cap*_tvalid -> u_capture*.u_gate.u_icg``
     - 2
     - +27.2
     - -23.8
     - 401.7 (mean) / 169.2
   * - ``g_lane[*].u_lane.r_scale_im -> rq_hi_im``
     - 26
     - +28.5
     - -22.5
     - 396.5 / 328.9
   * - ``g_lane[*].u_lane.mac_b_sum -> prod_k3``
     - 35
     - +31.7
     - -19.3
     - 398.6 / 335.4
   * - lane ``r_scale``, ``mac_b_re`` and ``q`` classes (6 more)
     - 75
     - +32.0 to +45.9
     - -19.0 to -5.1
     - 395 to 409 / 327 to 338
   * - ``u_basis`` products and CORDIC stages (10 classes)
     - 33
     - +36.7 to +48.5
     - -14.3 to -2.5
     - 387 to 399 / 320 to 327
   * - ``u_capture*.stage_data -> square``
     - 2
     - +39.5
     - -11.5
     - 407.7 / 331.5
   * - ``u_gain.in_phi_im -> prod_im``
     - 10
     - +41.1
     - -9.9
     - 405.0 / 335.6
   * - ``coef_ready -> u_coef.clockgate$_*``
     - 12
     - +48.4
     - -2.6
     - 401.7 (mean) / 276.9

The capture class is the one of review finding S1: the enable of each
capture unit gate, whose clock arrives at 169 ps while the port registers'
mean is 402 ps. The lane and gain classes are long product trees (eight
full-adder stages take 273 ps of the worst lane path's 761 ps).

Attempts
--------

Each attempt was judged at placement, the tree stage and global routing,
with the worst paths read, before the next was made. The order is the plan's.

#. **Synthesis at 800 ps** (``CORE_PERIOD`` = 800, everything else 1.0's).
   Synthesis gave 83,327 cells and 13,255.0 um2 of standard cells, 1.23% over
   1.1's 13,094.0 um2 and inside the 1.5% budget, and placement started at
   66.88%. The product trees and Newton stages were built for the period: the
   lane and gain classes came to +13 ps after the tree. What remained was
   S1's class alone, ``cap0_tvalid`` into both capture unit gates at -20.6 and
   -17.3 ps after the tree's repair. Repair had already sized the path's
   input buffer and six gates to SLVT, and the gate's clock stayed 200 ps
   ahead of the port registers' mean. The routed layout read -6.0 ps.
#. **Tree stage: the port gates.** The capture unit gate drives 786 flops
   and 68 inferred gates through a subtree of four or five buffer levels
   (about 170 ps), so it cannot hang within 30 ps of the port registers'
   mean, as the plan asks, unless it is cloned once for each leaf cluster. A
   cloned gate is a register group that the RTL does not have, and in
   release 1.1's ECO the equivalence proof found no register pairing with
   cloned gates (undecided after 864 s). The gates stayed where the tree
   builder hangs them. The setup time at the gate's enable was the lever
   left: the RTL's RVT gate cell needs 57 to 64 ps at the slow corner, the
   SLVT cell of the same function 34 to 41 ps. The tree stage now gives every
   clock gate whose enable an input port of ``clk`` reaches the SLVT cell
   before the tree is built (``port_gate_master``, found by timing paths
   from the inputs, 100 gates: the two capture unit gates, 25 inferred gates
   in each capture unit and 48 in the coefficient unit). Every
   other gate keeps the RVT cell. S1's class went from -20.6 to +10.6 ps
   after the tree, and the routed layout read +6.0 ps with no failing
   endpoint.

The later steps of the plan, SLVT on the worst logic cones, useful skew on
the lane products and bank read registers, and placement of the lanes
against their banks, were not made: after the second attempt no path class
missed, and the SLVT share stayed at 20.4%. The SRAM clock advance stayed as
it is (S3).

.. list-table:: Figures of the two attempts, flow timing
   :header-rows: 1

   * - Figure
     - Attempt 1
     - Attempt 2
   * - Start utilization
     - 66.88%
     - 66.88%
   * - Placement, WNS / TNS (ideal clocks, after repair)
     - 0.0 / 0.0 ps
     - 0.0 / 0.0 ps
   * - Tree, before repair: WNS / TNS / hold
     - -78.8 / -2,043.9 / -61.9 ps
     - -27.0 / -2,089.4 / -66.2 ps
   * - Tree, after repair: WNS / TNS / hold
     - -20.6 / -37.9 / +5.3 ps
     - +10.6 / 0.0 / +5.4 ps
   * - Clock insertion delay (mean) and spread at the registers
     - 415.8 ps, 29.9 ps
     - 407.8 ps, 35.0 ps
   * - Global route: WNS / TNS / hold, before and after repair
     - -23.2 / -40.6 / -6.5, then -19.7 / -37.2 / +5.3 ps
     - -2.2 / -3.5 / -7.7, then -0.02 / -0.02 / +6.0 ps
   * - Global route overflow (edges over the adjusted capacity)
     - 147
     - 183
   * - Detailed route, extracted: setup WNS / TNS, hold at SS / FF
     - -6.0 / -6.6, +12.3 / +1.4 ps
     - +6.0 / 0.0, +12.5 / +3.4 ps
   * - Router markers
     - 0
     - 0
   * - SLVT share of the routed cells
     - 20.3%
     - 20.4%

Both attempts' overflow is of the kind that 1.0 has (route congestion
record): edges over the capacity that the 25% layer reserve leaves, with no
edge short of physical tracks, and the detailed router ends with no marker.

Worst paths before and after
----------------------------

S1's class, ``cap0_tvalid`` into a capture unit gate, at 800 ps, flow
extraction:

.. code-block:: text

   release 1.1's layout (RVT gate)
     340.00  741.69 ^ input external delay
       1.64  905.00 ^ u_capture0.u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
       1.83  969.23 ^ u_capture0.u_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
     -61.98  881.25   library setup time
             -23.75   slack (VIOLATED)

   grade, attempt 2, final stage (SLVT gate)
     340.0  728.9 ^ input external delay
       3.3  891.5 v u_capture1.u_gate.u_icg/ENA (ICGx1_ASAP7_75t_SL)
       0.3  972.1 ^ u_capture1.u_gate.u_icg/CLK (ICGx1_ASAP7_75t_SL)
     -32.3  913.8   library setup time
              22.3   slack (MET)

On the grade's final layout (``make g1250-path-classes``, flow extraction)
181 endpoints in 20 classes have less than 25 ps and none misses:

.. list-table:: Grade, final stage, classes with the least slack
   :header-rows: 1

   * - Class (start -> end)
     - Ends
     - Slack (ps)
   * - ``coef_ready -> u_coef.buffer``
     - 6
     - +7.3
   * - ``g_lane[*].u_lane.mac_b_sum -> prod_k3``
     - 25
     - +8.3
   * - ``u_basis.op_mag -> u_basis.product_im``
     - 12
     - +9.1
   * - ``g_lane[*].u_lane.mac_a_sum -> prod_k1``
     - 15
     - +9.3
   * - ``g_lane[*].u_lane.mac_b_diff -> prod_k2``
     - 29
     - +10.3
   * - ``coef_ready -> u_coef.clockgate$_*``
     - 12
     - +10.8
   * - ``u_gain.mul_b -> u_gain.mul_p``
     - 14
     - +11.5
   * - ``cap*_tvalid -> u_capture*.u_gate.u_icg``
     - 1
     - +22.3

First full sign-off run
-----------------------

``signoff run signoff/dpd_adapter_1250.toml -j 4`` on the development build
of the second attempt (the design files of commit 9301db7), 5,250 s:

.. code-block:: text

   PASS  lock, placement, size, structure, grid, design, crossings, lvs, equiv,
         parasitics, electrical, slack, corners, power, bench, ir, rtl,
         exceptions, constrained, clocks, sdc, macros, coverage, routing, drc,
         gatesim, mutants, goals
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for dpd_adapter_1250: run once with --record, and commit it
   SIGNOFF FAIL dpd_adapter_1250 (not signed off): 28 passed; failed: record

Every check but record passed. Record has nothing to compare before the
grade's first recorded run, which the release procedure makes.

.. list-table:: Sign-off figures of the grade against release 1.1's release run
   :header-rows: 1

   * - Figure
     - Release 1.1 (851 ps)
     - Grade (800 ps)
   * - Setup slack, func, SS / TT / FF
     - +27.0 ps at SS
     - +7.8 / +107.0 / +158.2 ps
   * - Worst setup path
     - lane ``mac_b_diff -> prod_k2``
     - ``coef_ready`` into ``u_coef.buffer[0][9]``
   * - Hold slack, func, SS / TT / FF
     - +6.8 ps at FF
     - +13.7 / +8.5 / +3.1 ps
   * - Shift mode, setup / hold
     - +394.6 / +6.8 ps
     - +355.3 / +3.1 ps
   * - Clock latency (port registers, SS), skew, slew at TT
     - 371.1 ps, 47.2 ps, 31.2 ps
     - 360.2 ps, 35.6 ps, 23.0 ps
   * - Port skew, ``clk``, SS
     - 17.4 ps (limit 42.6)
     - 16.5 ps (limit 40.0)
   * - Static IR drop, VDD / VSS
     - 1.64% / 1.06%
     - 2.15% (15.1 mV) / 1.08%
   * - Power, workload, typical
     - 142.2 mW
     - 147.5 mW, of which 126.7 mW in the SRAMs (estimate)
   * - Cells, synthesized / placed; cell area
     - 81,490 / 98,453
     - 83,307 / 100,663; 16,645 um2 (72.7%)
   * - Coverage; mutants, all / control
     - 99.87% / 98.38%; 26 of 30 / 16 of 20
     - 99.87% / 98.38%; 26 of 30 / 16 of 20
   * - Gate simulation; update interval
     - 24 of 24; 617 cycles
     - 24 of 24; 617 cycles

The four survivors over all modules (6, 12, 17 and 21) are those of 1.0 and
1.1, and the grade's bench, RTL and mutants are 1.1's. The worst hold path
is inside the basis generator (``c_im[0][12] -> c_im[1][4]``, +3.1 ps at FF),
just over the 3 ps to which the flow's ECO repairs hold. The SRAM inputs meet hold at
FF with the SRAM clock advance unchanged (S3). The VDD drop peaks at an SRAM
clock buffer near the south edge; the grade draws 5.3 mW more than 1.1.

Own checks
----------

``make g1250-checks`` on the same build:

.. code-block:: text

   PASS utilization: 66.88% of the core at the start of placement (at most 67)
   PASS released: die, 990 rows, 393 pins, 20 macros and 151777 supply wires against build/flow/floorplan/dpd_adapter.def
   PASS area: standard cells 13255.0 um2 against 13094.0 um2 in the reference, ratio 1.0123 (budget +1.5%)
   g1250-floorplan-faults: PASS, all four faults caught
   scan-check build/g1250/flow/final/dpd_adapter.v: trace PASS, shift PASS (5.0 s)
   xcheck build/g1250/flow/final/dpd_adapter.v: PASS (23.9 s)
   g1250-xcheck-fault: PASS, XCHECK FAIL [reset while idle] clock gate not held open in reset: xcheck_tb.dut.u_capture0.u_gate.u_icg.u_xcheck_probe latches ENA 0 SE 0 at 1.702 ns
   slvt_share 20.4 % (limit 32 %)
   gated_share 99.3 % (least 90 %)
   workload 26.734 mW
   quarter 7.933 mW
   idle 2.418 mW
   idle/workload 9.0 % (limit 15 %) PASS
   quarter/workload 29.7 % (limit 40 %) PASS
   check_flow: PASS (0 of 8 checks failed)
   g1250-pin-map-check: PASS, doc/pin_map.rst matches build/g1250/flow/final/dpd_adapter.def

The reset check of a netlist first bound its clock-gate probe to the RVT
cell alone, so it would not have seen the grade's SLVT capture unit gates.
It now binds the LVT and SLVT cells too (3,026 gates seen in the grade's
netlist, 11 of them ``dpd_clock_gate``), and a copy of the netlist with
``u_capture0.u_gate.u_icg`` enabled by a constant 0 fails it at that gate
(``g1250-xcheck-fault``). The faulty netlist leaves outputs unknown, so its
run goes on to the check's 900 s time-out. The failure line comes at 1.7 ns
of simulated time and is read from the log.

The power runs use the patched bench at 0.800 ns on the grade's final
netlist with the typical SPEF (``--period-ns 0.800``). Standard-cell power
is 26.73 mW at full load, 2.42 mW idle and 7.93 mW at quarter rate. Both
ratios are a little above 1.1's 8.7% and 29.1%.

Where the rise lies, read from the group lines of the two recorded runs'
power logs (1.1's own checks at 851 ps, the grade's at 800 ps; no new power
run was made for this). The clock period alone scales dynamic power by
851/800 = 1.064 and leaves leakage as it is:

.. list-table:: Standard-cell power by group, mW, release 1.1 (851 ps) / 2.0 (800 ps)
   :header-rows: 1

   * - Window
     - Sequential
     - Combinational
     - Clock
     - Leakage (all three)
     - Sum
   * - Full load
     - 6.361 / 6.623
     - 6.853 / 7.432
     - 11.947 / 12.679
     - 0.335 / 0.359
     - 25.162 / 26.734
   * - Idle
     - 0.368 / 0.378
     - 0.356 / 0.381
     - 1.473 / 1.659
     - 0.437 / 0.467
     - 2.197 / 2.418

At full load the grade draws 26.73 mW, 0.01 mW under 1.1's figure scaled by
the period (26.75 mW). Idle it draws 2.42 mW, 0.11 mW over the scaled
figure (2.31 mW): leakage adds 0.030 mW (the SLVT share rose from 18.3% to
20.4%), and the clock group's internal power 0.083 mW (0.781 mW against
0.657 x 1.064 = 0.698 mW); its switching power is within 0.01 mW of the
scaled figure, and the sequential and combinational dynamic power is
below it. The idle excess therefore lies in the clock cells that toggle
while the unit gates are closed, the tree above the gates and the gates
themselves. The grade's tree differs from 1.1's (4,097 clock buffers against
4,332, clock slew 23.5 ps against 30.5 ps at the typical corner, from the
final stages' clock reports), and 100 gates are SLVT cells, whose Liberty
internal power per clock edge at 5 to 20 ps of slew is 9 to 17% above the
RVT cell's. Which of the two carries the 0.083 mW was not separated: that
needs a power report by instance with the idle activity, which was not
run. Both ratios stay well inside their limits (15% and 40%).

Peak memory
-----------

``scripts/peak_memory.py`` samples the resident memory of a command's whole
process tree every 2 s. The grade's first sign-off run peaked at 21.3 GB.
During its last phase (DRC, gate simulation, mutants) the recorded run's 1.0
sign-off with 8 jobs started beside it, and the machine's used memory, read
every 10 s, reached 42.9 GB of 47 GB. Two sign-offs of this size beside each
other therefore leave no margin, and ``make signoff`` runs the three
releases in turn (``SIGNOFF_BESIDE`` stays off). The recorded run below measured each sign-off with eight jobs.

Recorded run
------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_THREADS=8`` from a
clean checkout of commit c8f919e with an empty ``build`` folder (a new
folder under ``/var/cache``), the three releases in turn:

.. code-block:: text

   SIGNOFF PASS dpd_adapter: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dpd_adapter_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   make signoff-1175: every step passed
   SIGNOFF PASS dpd_adapter_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   sign-off-1.0: wall 2901 s, peak resident memory 31.7 GB, exit status 0
   sign-off-1.1: wall 3069 s, peak resident memory 29.7 GB, exit status 0
   release-1.0-and-1.1: wall 7822 s, peak resident memory 31.4 GB, exit status 0
   sign-off-2.0: wall 3709 s, peak resident memory 28.3 GB, exit status 0
   idle/workload 9.0 % (limit 15 %) PASS
   quarter/workload 29.7 % (limit 40 %) PASS
   make g1250-checks: every step passed
   release-2.0: wall 5618 s, peak resident memory 28.4 GB, exit status 0
   make signoff: every step passed
   make signoff exit 0 after 13456 s

Every own check of each release passed, the grade's as in the first build
(SLVT 20.4%, gated 99.3%, the same power figures). The rows of 1.0 and 1.1 in ``runs/signoff.csv`` came out unchanged, and the
grade's 21 figures equal those of the first full run (setup +7.8 ps, hold
+3.1 ps, 147.53 mW, 83,307 synthesized cells). With eight jobs each sign-off
peaks at 28 to 32 GB, so two beside each other would not fit in 47 GB.

Release run
-----------

``signoff run signoff/dpd_adapter_1250.toml --release -j 8 --out
build/signoff/g1250_release`` on the build of the recorded run, with the
checkout moved to commit 3af0f23, which adds the grade's recorded rows to
``runs/signoff.csv`` and changes documents and records alone. Nothing was
rebuilt. 3,636 s:

.. code-block:: text

   PASS  lock, placement, size, structure, grid, design, crossings, lvs, equiv,
         parasitics, electrical, slack, corners, bench, power, ir, rtl,
         exceptions, constrained, clocks, sdc, macros, coverage, routing, drc,
         mutants, gatesim, goals
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS dpd_adapter_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 2.0 is commit 3af0f23. Its figures are those of the recorded run.
