Macquarie-DPD interface
=======================

The adapter has three interfaces besides clocks, resets and scan: two capture
ports towards the capture mux on the west edge, the coefficient port towards
the forward actuator on the east edge, and the register ring on the north
edge. The arithmetic behind them is in the Macquarie-DPD adapter
specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 1.175 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``cap0_tdata``, ``cap1_tdata``
     - in
     - 128
     - ``clk``
     - west
     - capture beats of band 0 and band 1
   * - ``cap0_tvalid``, ``cap1_tvalid``
     - in
     - 1
     - ``clk``
     - west
     - beat valid; the capture mux raises both together and holds them
       until the beat is taken
   * - ``cap0_tready``, ``cap1_tready``
     - out
     - 1
     - ``clk``
     - west
     - the same internal ready on both ports; a beat is taken when the
       ready and both ``tvalid`` are high
   * - ``coef_data``
     - out
     - 72
     - ``clk``
     - east
     - coefficient beat
   * - ``coef_valid``
     - out
     - 1
     - ``clk``
     - east
     - beat valid, held until ``coef_ready``. It can drop between the beats
       of a set.
   * - ``coef_ready``
     - in
     - 1
     - ``clk``
     - east
     - the actuator takes the beat
   * - ``ring_clk``
     - in
     - 1
     -
     - north
     - ring clock, 100 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - north
     - ring reset, active low
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 8, 1
     - ``ring_clk``
     - north
     - frame bytes from the previous node or the host
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 8, 1
     - ``ring_clk``
     - north
     - frame bytes to the next node or the host
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17
     - bit 16 on ``ring_clk``, others ``clk``
     - south
     - scan chains

Registers
---------

All registers are 32 bits wide and live in the ring node, in the ring clock
domain. Unused bits read as zero and are ignored on write.

.. list-table::
   :header-rows: 1

   * - ADDR
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ``ID``
     - read
     - 0x4450_41xx
     - 31:8 block identifier 0x445041; 7:0 ``LANES``
   * - 0x01
     - ``CTRL``
     - read, write
     - 0
     - bit 0 ``RUN``; bit 1 ``INIT`` (command, reads 0)
   * - 0x02
     - ``LAMBDA``
     - read, write
     - 32735 (0.999)
     - 15:0 forgetting factor, unsigned Q1.15, clipped to 32113 .. 32768
   * - 0x03
     - ``THRESHOLD_SET``
     - read, write
     - 0
     - 2:0 threshold set used by both bands
   * - 0x04
     - ``THROTTLE``
     - read, write
     - 0
     - 15:0 least update interval in core cycles, 0 for none
   * - 0x05
     - ``FLOOR``
     - read, write
     - 1
     - 15:0 block power floor, compared with ``E >> 16``
   * - 0x06
     - ``STATUS``
     - read
     -
     - bit 0 core in reset; bit 1 running (``RUN`` = 1 is in force, or an
       update already requested has not run its step 6, or an init walk is
       running); bit 2 (3) band 0 (1) silent in the block in training, or in
       the last block while idle; bit 4 band 0 at ceiling; bit 5 band 1 at
       ceiling; bit 6 init walk busy (an ``INIT`` has been taken and its walk
       has not ended); bit 7 control values received by the core and not yet
       sampled (at the next basis request, or at once while idle)
       (release 1.3:) bit 8 band 0 has been at ceiling since the last read
       of ``STATUS`` or the ring reset; bit 9 the same for band 1; a read
       returns and clears both
   * - 0x07
     - ``UPDATES``
     - read
     -
     - 31:0 count of updates run since the core reset (skipped ones excluded)
   * - 0x08
     - ``APPLIED``
     - read
     -
     - 31:0 number of updates run before the first update that used the
       last control values received. Until an update has used them,
       ``APPLIED`` keeps its earlier value.
   * - 0x09
     - ``SKIPPED`` (release 1.1)
     - read
     - 0
     - 31:16 band 1, 15:0 band 0: update slots skipped because the band was
       silent, each modulo 2^16
   * - 0x80 .. 0xFF
     - ``THRESHOLD``
     - write
     -
     - bit 6 of ADDR is the band, bits 5:3 the set, bits 2:0 the word; data
       bits 27:0 are the threshold word

A read of ``THRESHOLD`` or of an unlisted address, and a write to a read-only
address, is answered with ``KIND`` 3 (refused). Status values are copied from
the core continuously and can be up to 9 ring cycles old.

While the core is in reset ``STATUS`` bit 7 reads 1, because the values wait
to be sent again. Bits 1 to 6 read 0 until fresh status has arrived.
``UPDATES``, ``APPLIED`` and ``SKIPPED`` read 0 from a reset of either domain
until the first status word after it has arrived, at most 6 ring cycles after
both resets have ended. Each frame reads one register, so two of them read in
turn are not one snapshot, and an update or a skip can fall between the
reads.

The init walk waits until the coefficient sets of the updates before it have
been sent, so a stalled ``coef_ready`` keeps bit 6 set. An ``INIT`` taken
while a requested sample still waits for its updates to start runs after
that sample's updates, and bit 6 reads 0 until that sample's buffers have
moved to the hub, shortly before its first update starts.

``SKIPPED`` belongs to release 1.1 (see the specification's section on
skipped-update counts). Its counts are cleared only by the core reset, so
``INIT``, ``RUN`` = 0 and a ring reset alone leave them. A read during the
core reset returns 0, and so does the first read after it until fresh status
has arrived. Release 1.0 answers a read of 0x09 with ``KIND`` 3 (refused), and
both releases refuse a write to it.

``STATUS`` bits 8 and 9 belong to release 1.3 (see the specification's section
on ceiling history). Bit 8 (9) is set in each ring cycle in which bit 4 (5)
reads 1. A read of ``STATUS`` returns it and clears it in the cycle in which
the response is formed, unless bit 4 (5) reads 1 in that cycle, so no
ceiling episode between two reads is lost. The ring reset clears both bits.
A core reset alone, ``INIT``, ``RUN`` = 0 and a refused write to ``STATUS``
leave them, and they are not forced to 0 while the status is stale.

* The first read after a ring reset alone can return 1, because the core
  keeps its ceiling flag and fresh status arrives at most 6 ring cycles
  later.
* A band stopped after an update at the ceiling reads 1 at every poll.
* An episode can last one update interval alone (617 core cycles at two
  lanes) when the other band is silent, and the bits still catch it.
* Any read of ``STATUS`` clears both bits, so software that polls ``STATUS``
  for its other bits must keep what it read.
* ``ID`` is unchanged, so a register read cannot tell release 1.3 from 1.2
  until a ceiling has occurred. Release 1.2 reads 0 in bits 9:8.
