Integration notes
=================

These notes are for the chip team that places the four copies of
``dpd_adapter`` on the die, one for each transmit chain. The ports and
registers are in the Macquarie-DPD interface notes; the arithmetic and the
schedule are in the Macquarie-DPD adapter specification.

Views
-----

``make views`` writes the hand-off views into ``build/flow/views/``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``dpd_adapter.gds``
   * - Abstract
     - ``dpd_adapter.lef``
   * - Timing, one file a corner
     - ``dpd_adapter_slow.lib``, ``dpd_adapter_typical.lib``, ``dpd_adapter_fast.lib``
   * - Netlist
     - ``dpd_adapter.v``
   * - Parasitics, one file a corner
     - ``dpd_adapter_<corner>.spef``
   * - Constraints
     - ``dpd_adapter.sdc`` (functional mode)

Each Liberty view is written in a session with only its own corner loaded, so
the fast view carries fast clock-to-output delays. The SRAM timing inside the
block rests on typical-only macro views, so every view is an estimate at the
SRAM pins.

Outline, pins and supplies
--------------------------

The block is a 2:1 rectangle, long edge east-west. The capture ports sit on
the west edge, facing the capture mux, and the coefficient port on the east
edge towards the actuator. The ring ports sit on the north edge above the
hub, so the four copies chain along their north sides. ``clk``, ``rst_n``,
``scan_en`` and the scan ports sit on the south edge below the hub, where the
clock tree starts.

Signals use M1 to M7 only. The supply pins ``VDD`` and ``VSS`` are the M9
straps, 0.68 um wide and running north-south at a pitch of 6.48 um for each
net. The first ``VSS`` strap is centred 1.62 um east of the core's west edge
(x = 3.78 um in the die) and each ``VDD`` strap 3.24 um east of a ``VSS``
strap. The top level connects to them from above. The block's own static drop is reported by
sign-off against the 3% limit of the specification (1.66% on VDD and 1.04%
on VSS in the recorded run, fed over all 40 pin shapes of each net). At
the top, the block's drop adds to the drop of the chip grid above it, so the
chip team must keep its own share below what remains.

Clocks and resets
-----------------

``clk`` (851 ps) and ``ring_clk`` (10 ns) are asynchronous to each other, and
the block has no path between them that needs a phase relation. Both resets
are asynchronous, active low and synchronized inside the block. The minimum
low times are 64 ``clk`` cycles for ``rst_n`` and 8 ``ring_clk`` cycles for
``ring_rst_n``. Either can be asserted alone: the ring keeps its registers
through a core reset and sends them to the core again when the core reset
ends.

Port timing
-----------

The block was timed with these budgets at the outside of each port, against
the mean clock arrival at the port registers:

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
     - Load
   * - ``cap*``
     - 340 ps
     - 340 ps
     - 4 fF
   * - ``coef_*``
     - 425 ps
     - 425 ps
     - 10 fF
   * - ``ring_*``
     - 5 ns
     - 5 ns
     - 4 fF
   * - ``scan_*``, shift mode only
     - 5 ns
     - 5 ns
     - 4 fF

Inputs are timed as driven by ``BUFx2_ASAP7_75t_R``. The capture mux must
raise ``cap0_tvalid`` and ``cap1_tvalid`` in the same cycle and hold both
until the beat is taken; the two ``tready`` outputs are the same signal.

Ring
----

The four adapters and the host form one ring: the host drives
``ring_in_*`` of the first adapter, each adapter's ``ring_out_*`` drives the
next one's ``ring_in_*``, and the last one's output returns to the host. The
host reaches adapter k with ``HOP = k`` and keeps one request outstanding at a
time. No address straps are needed.

Scan
----

There are 17 chains: ``scan_in[15:0]`` to ``scan_out[15:0]`` on ``clk`` and
``scan_in[16]`` to ``scan_out[16]`` on ``ring_clk``, each of about 1,200 flops
on ``clk`` and 614 on ``ring_clk``. The flops are ASAP7 ``SDFH`` cells with an
inverted output, so each chain inverts at every flop; the chain lengths are in
the placement report. ``scan_en`` high holds every SRAM enable low and opens
every clock gate.
