Macquarie-DPD adapter specification
====================================

Macquarie-DPD trains the predistorter of one transmit chain. It captures
aligned blocks of PA input and observed PA output for two bands, forms a
24-term decomposed vector-rotation basis from the observed output, and runs
an exponentially weighted recursive least-squares (RLS) update for each band
in turn. After every update the band's 24 coefficients leave on the
coefficient port towards the forward actuator. Control values arrive over a
daisy-chained register ring on its own clock.

The block is one flat level, ``dpd_adapter``, on ASAP7. The core clock
``clk`` runs at 1.175 GHz (851 ps) and the ring clock ``ring_clk`` at
100 MHz. ``LANES`` (1 to 6) sets the number of update lanes and is the only
sizing parameter. The chosen value is 2: the trial synthesis gave 110,000
cells at four lanes and 81,000 at two, and two lanes place nearest the
planned 85,000 cells (run record of the trial synthesis).

This document is the reference for the RTL, the bit-exact model and the
testbench. Port and register tables that a user needs are in the interface
notes (Macquarie-DPD interface); this document gives the arithmetic, the
schedule and the structure behind them.

Number formats
--------------

Every signal is two's complement unless it is called unsigned. ``Qm.f`` has
``m`` integer bits including the sign (or no sign bit when unsigned) and
``f`` fractional bits. A complex value has its real and imaginary parts in
the same format.

Two operations are used at every narrowing:

``rne(x, s)``
    ``x / 2**s`` rounded to the nearest integer, ties to the even integer.
    For ``s = 0`` it is ``x``. It is odd-symmetric: ``rne(-x, s) = -rne(x, s)``.

``sat(x, n)``
    ``x`` clipped to ``[-(2**(n-1) - 1), 2**(n-1) - 1]``. The most negative
    code is never produced, so saturation is symmetric. ``usat(x, n)`` clips an
    unsigned value to ``[0, 2**n - 1]``.

Sums of products are exact: accumulators are wide enough that no partial sum
overflows, so the order of accumulation does not change a result.

.. list-table:: Formats
   :header-rows: 1

   * - Signal
     - Format
     - Bits
     - Notes
   * - Input samples ``x``, ``y``
     - Q1.15
     - 16 + 16
     - PA input ``x`` and observed output ``y``, I and Q
   * - Magnitude ``a``
     - unsigned Q1.16
     - 17
     - from the vectoring CORDIC
   * - Phasor ``c``
     - Q2.16
     - 18 + 18
     - from the rotation CORDIC, near unit magnitude
   * - Threshold ``beta``
     - unsigned Q1.16
     - 17
     - bits 16:0 of a threshold word
   * - Basis term ``phi``
     - Q2.16
     - 18 + 18
     -
   * - Matrix entry ``P``
     - Q4.20
     - 24 + 24
     - bank word bits 23:0 real, 47:24 imaginary, 63:48 never written
   * - ``pi``
     - Q4.20
     - 24 + 24
     -
   * - ``p``
     - Q4.14
     - 18 + 18
     - ``pi`` narrowed for step 5
   * - ``alpha``
     - unsigned, LSB 2^-20
     - 31
     - clamped at zero
   * - ``den``
     - unsigned, LSB 2^-20
     - 32
     - ``lambda + alpha``
   * - ``r``
     - unsigned Q1.17
     - 18
     - ``1 / den``
   * - ``g``
     - Q4.20
     - 24 + 24
     -
   * - ``e``
     - Q2.16
     - 18 + 18
     -
   * - ``w``
     - Q8.24
     - 32 + 32
     - leaves on the coefficient port
   * - ``w_hi``
     - Q8.16
     - 24 + 24
     - ``w`` narrowed for step 2
   * - Forgetting factor ``lambda``
     - unsigned Q1.15
     - 16
     - register ``LAMBDA``, 0.98 to 1.0
   * - ``inv_lambda``
     - unsigned Q1.17
     - 18
     - ``1 / lambda``, formed in the ring node

Capture
-------

Each capture port is AXI4-Stream, 128 bits wide. A beat holds two samples of
one band, earlier sample first:

.. list-table:: Capture beat
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0, 31:16
     - sample 2k, PA input ``x`` I and Q
   * - 47:32, 63:48
     - sample 2k, observed output ``y`` I and Q
   * - 79:64, 95:80
     - sample 2k+1, ``x`` I and Q
   * - 111:96, 127:112
     - sample 2k+1, ``y`` I and Q

Beats move on both ports together. The capture mux must raise both
``tvalid`` signals in the same cycle and hold them until the beat is taken.
The block has one internal ready, and ``cap0_tready`` and ``cap1_tready`` are
both that ready. A beat is written when the ready and both ``tvalid`` are
high, so sample n of band 0 and sample n of band 1 always stay paired, across
stalls and resets. An RTL assertion checks the mux's rule. The ready does not
depend on either ``tvalid``, because a path from one port's ``tvalid`` to the
other port's ``tready`` would carry both 340 ps budgets.

Each capture SRAM (256 words of 128 bits) holds two halves of 128 beats.
Address bit 7 selects the half. A half is one block of 256 samples per band.
Capture fills the halves alternately, starting with half 0 after reset. A
half is full after its 128th beat and stays full until training has finished
with it. The ready is low when the half to be written is full, in reset, and in
every cycle in which the basis generator reads the capture SRAMs. A read
always wins the single port, so capture never delays training.

While a half is written, the capture unit of each band sums
``E = sum(yI**2 + yQ**2)`` over its 256 samples exactly (40 bits). The band is
silent for that block when ``E >> 16`` is below the ``FLOOR`` register.

Basis
-----

For each sample the basis generator reads one beat of both capture SRAMs and
runs both bands' observed samples through two CORDICs.

Vectoring CORDIC, 14 iterations, 20-bit data path:

#. ``X = yI * 4``, ``Y = yQ * 4``, ``z = 0`` (angles in units of 2pi / 2**16,
   16 bits, modulo 2**16).
#. If ``X < 0``: ``X = -X``, ``Y = -Y``, ``z = 2**15``.
#. For ``i = 0 .. 13``: if ``Y >= 0`` then ``X, Y, z = X + (Y >>> i), Y - (X >>> i),
   z + A[i]``, else ``X, Y, z = X - (Y >>> i), Y + (X >>> i), z - A[i]``.
   ``>>>`` is an arithmetic shift (floor). ``A[i] = round(atan(2**-i) * 2**16 / (2 pi))``.
#. ``a = usat(rne(X * KINV, 17), 17)`` with ``KINV = round(2**16 / K)`` and
   ``K = prod(sqrt(1 + 2**(-2 i)), i = 0 .. 13)``. ``theta = z``.

Rotation CORDIC, 14 iterations, 20-bit data path, on ``theta`` read as a
signed 16-bit angle ``t``:

#. If ``t >= 2**14``: ``X = -C``, ``t = t - 2**15``. If ``t < -2**14``:
   ``X = -C``, ``t = t + 2**15``. Otherwise ``X = C``. ``Y = 0`` and
   ``C = round(2**18 / K)``.
#. For ``i = 0 .. 13``: if ``t >= 0`` then ``X, Y, t = X - (Y >>> i), Y + (X >>> i),
   t - A[i]``, else ``X, Y, t = X + (Y >>> i), Y - (X >>> i), t + A[i]``.
#. ``c = (sat(rne(X, 2), 18), sat(rne(Y, 2), 18))``.

A zero sample (``yI = yQ = 0``) gives ``a = 0`` and ``theta = 0`` (the
iterations alone would leave ``z`` at the sum of the table), so its phasor is
that of angle 0, ``(65536, 5)``.

The basis vector of band b at sample n has 24 terms, eight for each tap
``m = 0, 1, 2``, in the order ``t = 8 m + j``:

.. list-table:: Basis terms
   :header-rows: 1

   * - j
     - Term
     - Arithmetic
   * - 0
     - linear
     - ``y_b(n - m) * 2`` (Q1.15 to Q2.16)
   * - 1 .. 6
     - envelope slice k = j
     - ``s = max(a_b(n - m) - beta_k, 0)``, term ``sat(rne(s * c_b(n), 16), 18)`` per part
   * - 7
     - cross-band envelope
     - ``sat(rne(a_o(n - m) * c_b(n), 16), 18)`` per part, ``o`` the other band

``beta_1 .. beta_6`` are words 0 to 5 of the selected threshold set of band
b. The cross-band terms (t = 7, 15, 23) are zero while the other band is
silent. The desired value is ``d = x_b(n)``.

Each half is its own block. Samples 0 and 1 of a block only fill the tap
history, so a block gives updates for n = 2 .. 255, 254 per band. History never
crosses from one block into the next.

Threshold store
---------------

Each band has a 64 x 28 SRAM: eight sets of eight words, word address
``set * 8 + word``. A threshold word holds ``beta`` in bits 16:0; bits 27:17
are written as given and ignored. Words 6 and 7 of a set are not read. The
ring writes words one at a time. A ring write waits behind the basis reads of
the same SRAM. The six words of a sample are read together, so a ring write
takes effect from one sample on. The SRAMs are not initialized, so software
writes every set that it selects before starting. Resets and scan shift leave
the threshold words as they are.

Update
------

Updates alternate bands: (band 0, n), (band 1, n), (band 0, n + 1) and so on.
For band b with basis vector ``phi``, desired value ``d``, coefficients ``w``
and matrix ``P`` (24 x 24, Hermitian):

.. list-table:: Update steps
   :header-rows: 1

   * - Step
     - Operation
     - Arithmetic
   * - 1
     - ``pi = P phi``
     - ``pi_i = sat(rne(sum_j P_ij phi_j, 16), 24)``
   * - 2
     - ``e = d - w^H phi``
     - ``w_hi_j = sat(rne(w_j, 8), 24)``, see below
   * - 3
     - ``alpha = phi^H pi``, ``r = 1 / (lambda + alpha)``
     - see below
   * - 4
     - ``g = r pi``
     - ``g_i = sat(rne(r * pi_i, 17), 24)``
   * - 5
     - ``P = (P - r p p^H) / lambda``
     - ``p_i = sat(rne(pi_i, 6), 18)``, see below
   * - 6
     - ``w = w + g conj(e)``
     - ``w_i = sat(w_i + rne(g_i * conj(e), 12), 32)``

Step 2 in full: ``yhat = rne(sum_j conj(w_hi_j) * phi_j, 16)`` (LSB 2^-16) and
``e = sat(2 * d - yhat, 18)``, where ``2 * d`` takes ``d`` from Q1.15 to Q2.16.
Step 2 uses ``w`` as it was before this update's step 6.

Step 3 in full: ``alpha = max(0, rne(Re(sum_i conj(phi_i) * pi_i), 16))`` with
LSB 2^-20, and ``den = lambda_eff * 32 + alpha`` (``lambda_eff`` in Q1.15 units,
so ``* 32`` brings it to LSB 2^-20). The reciprocal:

#. ``k`` is the index of the most significant one of ``den`` (19 to 31).
#. ``m24 = (den << (31 - k)) >> 8`` (24 bits, ``m = m24 / 2**23`` in [1, 2)).
#. Seed: ``y0 = SEED[(m24 >> 17) & 63]`` with
   ``SEED[i] = round(2**17 / (1 + (i + 0.5) / 64))``.
#. Two Newton steps: ``t = rne(m24 * y, 23)``; ``u = 2**18 - t``;
   ``y = usat(rne(y * u, 17), 18)``.
#. ``r = usat(y * 2, 18)`` if ``k = 19``, else ``r = usat(rne(y, k - 20), 18)``.

Step 5 in full, for every entry (i, j):

#. ``q_ij = p_i * conj(p_j)``, exact.
#. ``t_ij = sat(rne(r * q_ij, 25), 25)`` per part (LSB 2^-20).
#. ``u_ij = sat(P_ij - t_ij, 25)`` per part.
#. ``P_ij = sat(rne(u_ij * inv_lambda_eff, 17), 24)`` per part.

``q_ji`` is the conjugate of ``q_ij``, ``r`` is real, and every rounding and
saturation is odd-symmetric, so entry (j, i) stays the conjugate of entry
(i, j) and the diagonal stays real.

Protection against wind-up
~~~~~~~~~~~~~~~~~~~~~~~~~~

* **Silent band.** An update is skipped while its band is silent for the
  current block: no matrix access, no change of ``P`` or ``w``, and no
  coefficient set.
* **Silent other band.** While the other band is silent, the three
  cross-band terms are zero (set X = {7, 15, 23}). In step 5, entries with
  both indices in X are held unchanged, and entries with exactly one index in
  X are read as zero in step 1 and written as zero in step 5. So
  ``pi_X = 0`` from the first such update on, and ``w_X`` does not change. The
  matrix then stays block diagonal and positive definite, so it is sound when
  the other band returns.
* **Ceiling.** If a diagonal entry read in step 1 has a real part above
  ``4.0`` (``2**22``), the update runs with ``lambda_eff = 1.0`` and
  ``inv_lambda_eff = 1.0`` (``2**17``) in steps 3 and 5. Otherwise
  ``lambda_eff = lambda`` and ``inv_lambda_eff = inv_lambda``. With
  ``lambda = 1`` the diagonal can only fall, so directions that the
  signal does not excite stop growing well below saturation at 8.0.

Initialization
~~~~~~~~~~~~~~

After a core reset and on the ``INIT`` command, ``P`` of both bands is set to
``1.0 * I`` (diagonal ``2**20``, other entries zero) and ``w`` to zero. The
``init`` walk writes every entry of all 16 banks in ``24 * ceil(24 / LANES)``
cycles (288 at two lanes), and training does not start before it ends.

With ``coef_ready`` high an ``INIT`` adds ``65 + 24 * ceil(24 / LANES)``
cycles between two updates, 353 at two lanes. The walk waits 42 cycles for
the set of the update before it to leave the port, drains for 21 cycles after
its writes, and 2 idle cycles precede the next update. At two lanes the
update after the walk starts 970 cycles after the one before it, against
617.

Schedule
--------

The sequencer walks the samples of a full half, n = 0 .. 255. For each
sample it asks the basis generator for the terms of both bands. For n >= 2 it
runs update (band 0, n) and then update (band 1, n). The basis of sample
n + 1 is formed while the updates of sample n run, into the second phi buffer
of the hub. After sample 255 the half is released to capture and the
sequencer waits for the next full half.

Control values are sampled once a sample, at the moment that its basis request
is issued: threshold set, forgetting factor and its inverse, throttle, floor
(which takes effect at the next block), run and the ``INIT`` command. They then
apply to both updates of that sample. While the sequencer is idle (stopped,
or waiting for a full half) it samples them every cycle. No value ever changes
inside an update, and the values of one control word always act together.
Register ``APPLIED`` reports the number of updates run before the first
update that used the last values received. A block's silent flags are
decided with the floor in force when the sequencer issues the block's first
basis request, so a new floor applies from the next block. ``INIT`` in the
middle of a block resets ``P`` and ``w`` only; the tap history stays.

``RUN`` = 0 stops the walk before the next basis request; updates already
requested complete. ``RUN`` = 1 resumes from the next sample of the current
half. ``INIT`` is a command: the next sample boundary runs the init walk
first, and one command gives exactly one walk. An ``INIT`` that reaches the
core before the walk of an earlier one has started can share that walk. An
``INIT`` written with ``RUN`` = 0 runs its walk once the updates already
requested have completed. The walk waits until the coefficient sets of the
updates before it have been sent.

Skipped-update counts (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 counts, for each band, the update slots that the silent-band rule
skips, so that firmware can tell a silent observation path from a stalled
core (``UPDATES`` counts only the updates that ran). The sequencer decides a
skip when a sample's buffers move to the hub (the swap): band b of that
sample is skipped if the sample's silent flag b is set. In that cycle the
count of band b goes up by one, so a sample with both bands silent counts
once in each. A sample that is requested but not swapped (a stop, an init
walk, a reset) is not counted.

* Each count is 16 bits and wraps from 0xFFFF to 0. With both bands silent
  a skip comes every 48 to 120 cycles, so a saturating count would stop
  within a few milliseconds. Firmware compares two reads taken less than
  65,536 skips apart.
* Only the core reset clears the counts. ``INIT``, ``RUN`` = 0 and a ring reset
  leave them.
* Each count has its own ``dpd_clock_gate``, open in a cycle with a skip of
  its band and while the core reset is asserted, so that the reset reaches
  it. No unit gate serves, because the sequencer has none and the enables of
  its other register groups stay low in reset.
* The counts travel to the ring in the status word, whose bits 102:71 they
  take (31:16 band 1, 15:0 band 0). The handshake, its synchronizers and the
  held-word rule are those of release 1.0.

The register ``SKIPPED`` (0x09) shows the counts as the last status word
brought them, and reads 0 until the first status word after a reset of either
domain has arrived, like ``UPDATES``. Each ring frame reads one register, so
``UPDATES``, ``APPLIED`` and ``SKIPPED`` read in turn are at least 14 ring
cycles apart and are not one snapshot. Release 1.0 refuses a read of 0x09,
which firmware can use to tell the releases apart; ``ID`` is the same in both.

The ``THROTTLE`` register gives the least number of cycles from the first
matrix read of one update to the first matrix read of the next. Zero leaves
the natural interval. The quarter-rate workload uses ``4 * 338 = 1352``.

A band's update starts as soon as the schedule allows. Only its step 6,
which overwrites the band's ``w`` that the coefficient port reads, waits
until the band's previous coefficient set has left the port. With
``coef_ready`` high this never waits, so a band that updates back to back
because the other band is silent keeps the interval of the table below. With
``coef_ready`` low the schedule stalls at step 6 and never drops or mixes a
set.

Each lane serves the rows ``i`` with ``i mod LANES`` equal to its index. A
row costs the lane 51 issue cycles (24 in step 1, 24 in step 5, one each in
steps 2, 4 and 6). The serial gap ``G`` runs from the last step 1 issue to
the first step 5 issue and must not exceed 32 cycles; an RTL assertion
checks it.

.. list-table:: Update interval by lane count, from the unit bench
   :header-rows: 1

   * - LANES
     - Rows per lane R
     - Busy
     - G
     - Interval
     - Bound 1224/L + 32
   * - 1
     - 24
     - 1224
     - 25
     - 1224
     - 1256
   * - 2
     - 12
     - 612
     - 18
     - 617
     - 644
   * - 3
     - 8
     - 408
     - 19
     - 418
     - 440
   * - 4
     - 6
     - 306
     - 20
     - 319
     - 338
   * - 5
     - 5
     - 255
     - 20
     - 269
     - 276.8
   * - 6
     - 4
     - 204
     - 22
     - 221
     - 236

Here G is the issue cycle of the first step 5 less that of the last step 1,
and the interval is ``50 R + G - 1``, because the step 2, 4 and 6 issues of a
row overlap the gap. The pipeline depths behind G, counted from the issue of
an operation by the sequencer:

.. list-table:: Pipeline depths
   :header-rows: 1

   * - Path
     - Stages
   * - Step 1: bank read issued, data registered, operands, products, combine,
       accumulate, ``pi``
     - read at +2, data at +4, ``pi`` at +9
   * - Step 5: ``q``, products by ``r``, sum, ``t``, ``u``, product by
       ``inv_lambda``, sum, write issued
     - ``q`` at +8, write at +15
   * - Hub: broadcast and step 2 operands, ``e``, ``w`` written
     - operands at +4, ``e`` at +12 after the last step 2 issue, ``w`` at +10
   * - Gain: input, product, term, accumulate, ``den``, normalize and seed,
       two Newton steps of two products of two stages each, denormalize, to
       the lanes
     - 14 stages and one cycle of broadcast

Each stage holds at most one multiplier, one adder of up to 32 bits, or one
rounding and saturation. The longest, a lane's complex product, takes about
765 ps of the 851 ps period at placement (run record of the two-lane
placement).

Matrix banks
------------

Band b's ``P`` lives in eight 128 x 64 banks, ``fakeregfile_128x64``, one
complex entry per word. Bank k of a band belongs to lane ``k mod LANES``, so
lane l owns ``nb_l`` banks (its banks in increasing k). Row ``i`` is local row
``r = i div LANES`` of lane ``i mod LANES``; it lies in the lane's local bank
``r mod nb_l`` at word ``(r div nb_l) * 24 + j``. At every LANES from 1 to 6
this fits in 128 words and uses all eight banks. A lane reads one entry and
writes one entry per cycle; consecutive updates use different bands, so the
write-back of step 5 never meets the next update's reads.

Coefficient port
----------------

After each update of band b the 24 coefficients ``w_b`` leave in index order
as 72-bit beats on a valid/ready port (``coef_valid`` stays high until
``coef_ready``).

.. list-table:: Coefficient beat
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - ``w`` real part, Q8.24
   * - 63:32
     - ``w`` imaginary part, Q8.24
   * - 68:64
     - index t, 0 .. 23
   * - 69
     - last: index 23
   * - 70
     - band
   * - 71
     - cross-band terms held (the other band silent) in this update

Register ring
-------------

The ring carries byte frames of seven bytes on ``ring_in_data`` with
``ring_in_valid``, and the same on the output. Bytes of a frame may have idle
cycles between them. A frame is:

.. list-table:: Ring frame
   :header-rows: 1

   * - Byte
     - Field
   * - 0
     - ``HOP``: adapters to pass before the target
   * - 1
     - ``KIND``: 0 read, 1 write, 2 response done, 3 response refused
   * - 2
     - ``ADDR``
   * - 3 .. 6
     - ``DATA``, least significant byte first

A node that receives a request with ``HOP`` = 0 takes it, and sends a response
frame in its place with ``HOP`` = 0, the same ``ADDR`` and the register's
value after the access (zero for a refused access). A request with ``HOP``
above zero is passed on with ``HOP`` less one. A response is passed on
unchanged. So the four adapters of a chip need no address straps.

Only one request is outstanding on the ring at a time: the host waits for the
response frame before it sends the next request. Frames pass a node in
order, through a 16-byte buffer; the node's own response goes out when no
passed frame is in progress.

The node takes a frame whose first byte is sampled at the first rising edge
of ``ring_clk`` after ``ring_rst_n`` rises, or later. A rise within the
setup time of the reset synchronizer counts as a rise after that edge. The
host sends nothing while ``ring_rst_n`` is low; a frame cut by a ring reset
is lost and not answered.

Register and threshold addresses are listed in the interface notes. A write
to ``LAMBDA`` is clipped to 0.98 .. 1.0 (``32113 .. 32768``), and the node then
forms ``inv_lambda = rne(2**32 / LAMBDA, 0)`` by a serial division before it
sends the control values to the core.

A threshold write is answered only after the core has written the SRAM. It is
refused when the core is in reset as it arrives, or when a core reset starts
before the core acknowledges it. No ring write is lost silently. The word of
a refused write is unknown, so software writes it again.

Clocks, resets and crossings
----------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Contents
   * - ``clk``
     - 0.851 ns
     - 10 ns
     - everything but the ring node
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - ring node, ring side of the crossings

The clocks are asynchronous, and both run in the functional mode. Control
values cross from the ring to the core by a toggle request with the data held
stable, and the core's acknowledge toggles back. Threshold writes use a
second such channel, and status crosses back to the ring on a third. Every
synchronizer has two stages.

``rst_n`` and ``ring_rst_n`` are active low and asynchronous at the ports.
Each is synchronized into its own domain and used there as a synchronous
reset. Each is also synchronized into the other domain, where it clears that
side of the crossings. While a domain's reset is asserted, every clock gate of
that domain is held open, so the synchronous reset reaches every flop.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it covers
   * - ``rst_n``
     - 64 ``clk`` cycles
     - two stages into each domain (up to 3 ring cycles, 36 core cycles), the
       clock gates' enable latches and the longest core pipeline
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
     - two stages into each domain and the ring node's byte pipeline

No port accepts a transfer while the logic behind it is in reset: the capture
ready, ``coef_valid`` and ``ring_out_valid`` are low. A reset of the core alone
leaves the ring node's registers as they were; the node sends every control
value to the core again once the core reset ends, and the status shows the
core in reset meanwhile. A reset of the ring alone returns the ring registers
to their defaults, and the node sends the defaults to the core once the ring
reset ends.

Clock gating
~~~~~~~~~~~~

Each unit below the top level runs on its own gated ``clk`` from a
``dpd_clock_gate``, nine gates at two lanes. A unit gate is open while its
unit is in reset or has an operation, a result or a pipeline drain in flight,
and closed in every other cycle, so a stopped block clocks no unit registers.

.. list-table:: Unit gate enables
   :header-rows: 1

   * - Unit
     - Open while
   * - lane (one each)
     - reset, an operation (``lane_op_valid``, one cycle behind the hub's),
       ``r_valid``, ``inv_valid``, and for 20 cycles after its last operation
   * - hub
     - reset, an operation, a basis term or desired value, ``phi_swap``,
       ``w_clear``, a coefficient read, and for 24 cycles after its last
       operation
   * - gain
     - reset, an ``alpha`` term, any of its 14 stages, ``r_valid``
   * - basis
     - reset, a sample request until its ``sample_done``
   * - capture (one per band)
     - reset, a beat transfer, the energy pipeline, a half release, an SRAM
       read until its data is registered, and the first cycle after reset
   * - threshold store (one per band)
     - reset, a basis read until its data is registered, a ring write on offer
       and its acknowledge

The lane drain covers the lane pipeline and the hub drain the hub's, with the
write of the last row of ``w``. Release 1.1 adds the two gates of the skip
counts in the sequencer, each open in the core reset and in a cycle with a
skip of its band. The following rules hold for the RTL and can
be checked at the gate cells:

* With training stopped, the init walk done and both capture halves full, no
  unit gate gives an edge.
* At quarter rate, one update gives each lane gate at most 1224 / LANES + 32
  + 21 edges: its issue span, which stays within the bound on the interval,
  the one-cycle delay of its operation and its drain. The hub gate gives at
  most 1224 / LANES + 32 + 74 edges, because its drain, the update's 24 basis
  terms and its 24 coefficient reads can each fall outside the issue span,
  with one ``phi_swap`` and one ``w_clear``.
* A lane clock never runs in a cycle in which the hub clock is stopped. A lane
  operation comes one cycle after the hub's and its drain ends first, and
  ``r_valid`` and ``inv_valid`` come inside the hub drain of an operation of
  the same update (``inv_valid`` seven cycles after the last step 1
  operation).

Floorplan and grid
------------------

The block is flat, one level, so flat timing across a hierarchy does not
arise. The floorplan script derives the outline from the synthesized cell
area, with every flop counted at its scan twin's size, the macros and an
estimate of the taps, at 66% utilization and a 2:1 aspect ratio. At two lanes
this gives (14,433 + 7,479 + 118) / 0.66 = 33,377 um2 of core, 260.28 x
127.98 um (474 rows), inside a die of 264.60 x 132.30 um with a 2.16 um
margin. Rounded to the site and row grid, the core is 33,311 um2 and the die
35,007 um2, and the placed design started at 66.19% utilization. This
outline is frozen with the RTL: a later RTL change needs a reason from a
report, a review or a failing test, and keeps the outline unless that reason
says otherwise. The in-range indexes of the release RTL synthesize slightly
smaller. The same derivation still rounds to 474 rows of the same width, so
the outline is unchanged, and placement starts at 65.91%.

The capture SRAMs stand side by side at the west edge, pins east towards the
basis generator. The threshold SRAMs sit east of them at the north and south
edges. Band 0's banks form a row along the north edge and band 1's along the
south edge. Each lane's banks stand in back-to-back pairs centred in its
column, pins facing the channels between the pairs, and the hub column in the
middle of the strip stays free of banks.

The grid has M1 and M2 followpin rails and M9 straps, which are the block's
supply pins, with via stacks from M2 to M9. M8 carries only the landings of
those stacks: an M8 strap runs parallel to the rails and cuts the other net's
stacks off the rails under it. The strap pitch is derived from the current.
The block draws about 42 mW in the SRAMs (16 x 2.0 + 2 x 4.5 + 2 x 0.4) and an
estimated 45 mW in the cells, about 138 mA per rail at 0.63 V, against a
budget of 18.9 mV (3%). Straps 0.68 um wide at 6.48 um per net keep the rail
drop near 0.1 mV between stacks and each stack near 0.1 mV.

The strap width is set by the widths of the via stacks' landings, which the
design rules bound. With cuts at a 114 nm pitch, a strap holds
(w - 40 nm) / 114 nm + 1 cuts of V8, rounded down, and each layer below takes
the same count. Six cuts give landings of 5 x 114 + 32 = 602 nm on M7 (at
most 640 nm, and not an even multiple of its 32 nm minimum width) and
5 x 114 + 24 = 594 nm on M5 (not an even multiple of its 24 nm minimum).
Seven cuts, from 0.8 um straps, leave 716 nm on M7, over its limit; five, from
0.608 um straps, leave 480 nm on M5, twenty times its minimum width. Six cuts
need a strap between 610 nm plus the enclosure and 724 nm; 0.68 um leaves
35 nm of M9 enclosure each side. The pitch is set
by the macros: every SRAM's M4 supply pins must be crossed by a strap of each
net, and the narrowest, the 8.36 um register file, needs a pitch below 7.5 um.

Scan
----

Full scan uses mux-D scan flops (ASAP7 ``SDFH``, QN output, so chains
invert). There are 17 chains: ``scan_in[15:0]`` to ``scan_out[15:0]`` on
``clk`` and ``scan_in[16]`` to ``scan_out[16]`` on ``ring_clk``. The flow
stitches them by location after the first global placement and balances them
to within one flop. No chain ends on a synchronizer's first stage.
``scan_en`` high forces every SRAM enable low and opens every clock gate
through its test enable. In the RTL the scan outputs are tied low; the chains
are added in the layout.

The 1.25 GHz grade (releases 2.0 and 2.1)
-----------------------------------------

Release 2.0 is a second speed grade of the block for a radio unit that clocks
the core at 1.25 GHz (800 ps). Its function, registers, cycle schedule and
update interval are those of release 1.1. At 617 cycles one update takes
494 ns instead of 525 ns. ``ring_clk`` and the shift mode stay at 10 ns.
The 1.175 GHz line stays at 851 ps. Release 2.1 is the grade laid out again
from release 1.1's RTL with the sequencer of release 1.4.

The grade keeps the abstract of release 1.1, so that a top can take the views
of either grade without a change to its floorplan:

* The die, the core, the rows and the pins are read from the released
  floorplan, not derived from the netlist's area. The macros, taps and grid
  are then built from them by the same rules as in 1.0, and come out at the
  same places. The LEF of 2.0 equals that of 1.1.
* Synthesis runs at 800 ps and may grow the standard-cell area by at most
  1.5% over that of the same RTL synthesized at 851 ps. Placement then
  starts at no more than 67% utilization. The rest of the time comes from threshold voltage, the clock
  tree and placement, which keep the footprint.

The constraints are the files of 1.0, with the core period in ps taken from
``CORE_PERIOD``, which each grade's flow and sign-off configuration set. The
port budgets keep their absolute values (capture 340 ps, coefficient port
425 ps, ring 5 ns), because they follow from the neighbours' wires and not
from the period. The crossings and the asynchronous resets are bounded by one
core period, 800 ps.

Clock gates whose enables come from input ports (the capture unit gates and
the coefficient port's gates) hang far ahead of the port registers, since
hundreds of flops lie below them, while the port budgets count from the port
registers' mean clock arrival. In 2.0 these gates use the SLVT clock-gating
cell, whose setup time is about 20 ps shorter than that of the RVT cell that
the RTL instantiates. Every other gate keeps the RVT cell.

Spare cells (release 1.2)
-------------------------

Release 1.2 is release 1.1 with groups of spare cells in free sites of its
routed layout, so that a fix after first silicon can change metal and via
masks alone. The function, the RTL, every 1.1 cell and the abstract are
those of 1.1. Every group holds the same 15 cells:

.. list-table:: Cells of one group
   :header-rows: 1

   * - Cells
     - Count
     - Connections
   * - ``INVx2``, ``NAND2x1``, ``NOR2x1``
     - 2 each
     - inputs low, outputs open
   * - ``AOI22x1``, ``OAI22x1``, ``XOR2x1``, ``BUFx4``
     - 1 each
     - inputs low, outputs open
   * - ``SDFHx1``
     - 2
     - D, SI and SE low, clock from the group's gate, QN open
   * - ``ICGx1`` (RVT, the design's gate cell)
     - 1
     - enable and test enable low, clock on a leaf net of the tree
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - the low tie drives the group's 29 low inputs; the high tie drives
       a net of its own with no load

The logic cells and flops are LVT, as the design's logic is. A group is
named ``spare_gNN`` and its cells ``spare_gNN_<cell>``, its nets
``spare_gNN_lo``, ``spare_gNN_hi`` and ``spare_gNN_gclk``.

Group points lie on a 20 um grid centred on the core. A point on a macro or
its halo moves to the nearest point in the standard-cell rows, and is
dropped when another group's point lies within 10 um. A group takes the free
sites nearest its point within a box of 8 x 4 um, grown in steps up to four
times that size where the rows are too full for the flops. Fillers and
decaps count as free there and are taken out from under the new cells. The
gate's clock joins the nearest leaf net of ``ring_clk`` where the ring node's
cells lead the group's region, and of ``clk`` elsewhere. Such a leaf can lie
behind a functional clock gate.

The spare flops hold no state that the function uses and are on no scan
chain. With the gate's enable low they never toggle, and a fix that takes
one finds its clock already in place. The floorplan check counts them apart from the
chains, and the reset check exempts a spare gate from its held-open rule
only where it drives spare flops alone.

Ceiling history in STATUS (release 1.3)
---------------------------------------

``STATUS`` bits 4 and 5 show whether the last update of band 0 (1) ran at the
ceiling, and hold that flag until the band's next update. Firmware polls
``STATUS`` every few milliseconds, so an episode of a few updates between two
polls is never seen. Release 1.3 adds a sticky bit for each band: bit 8 for
band 0 and bit 9 for band 1. Bit 8 (9) reads 1 when bit 4 (5) has read 1 since
the last read of ``STATUS`` or the ring reset.

Each bit is one register in the ring node, in the ring clock domain. In every
ring cycle:

* the ring reset (``ring_rst``, the node's synchronized ring reset) clears it;
* otherwise, in the cycle that forms the response to a read of ``STATUS``,
  it takes the value of bit 4 (5) in that cycle, so a read clears it unless
  the band is at the ceiling then;
* otherwise it is set when bit 4 (5) is 1 in that cycle, and kept when not.

The response to a read of ``STATUS`` carries the register as it stands at
the start of the cycle that forms the response, beside bits 7:0 of that same
cycle. So an episode that begins in the forming cycle shows in bit 4 of this
response and in bit 8 of the next one, and no episode between two reads is
lost. Here "bit 4 reads 1" means the value that the read decode would return
in that cycle: the band's ceiling flag of the last status word while that
word is fresh, and 0 while it is not.

* A core reset alone, ``INIT``, ``RUN`` = 0 and a refused write to ``STATUS``
  leave both bits, as they leave the node's other registers. Unlike bits 4
  and 5, bits 8 and 9 are not forced to 0 while the status is stale, so the
  history of a run can still be read during and after a core reset.
* Bits 4 and 5 keep the flag of the band's last update until its next one,
  and only the core reset clears that flag. After ``INIT``, after
  ``RUN`` = 0 or after a ring reset alone, a flag of 1 that the core still
  holds sets the sticky bit again as soon as fresh status arrives, at most 6
  ring cycles after the reset. The first read after a ring reset alone can
  therefore return 1, and a stopped band whose last update ran at the ceiling
  reads 1 at every poll.
* With the other band silent, a band updates back to back and rewrites its
  flag at each update, so an episode can show in bit 4 (5) for one update
  interval alone, 617 core cycles at two lanes or 52.5 ring cycles. A status
  word arrives every 5 ring cycles, so the sticky bit still catches it.
* Any read of ``STATUS`` clears both bits. Software that polls ``STATUS`` for
  its other bits must keep what it read.
* ``ID`` is unchanged, so a register read cannot tell release 1.3 from 1.2
  until a ceiling has occurred.

The change is logic in the ring node alone: the two registers, their set and
clear terms and bits 9:8 of the ``STATUS`` entry of the read decode. No
crossing, port or core logic changes. Release 1.3 is made as a change of
metal and via masks alone on release 1.2's layout, with the spare cells of
the node's region. The two registers are group 66's spare flops, clocked
from the ungated ``ring_clk`` leaf of the group's gate and linked into chain
16. The floorplan, scan and reset checks hold the used spare cells to the
design's rules and the others to the spare rules, and the reset check also
exempts a spare gate whose gated clock reaches no cell, as group 66's now
does.

Release 1.3.1 is the signed-off form of release 1.3, with the same layout
and masks. Its function is 1.3's.

Release 1.4 (1.175 GHz line)
----------------------------

Release 1.4 is release 1.3's function with the sequencer's schedule, floor
and ``INIT`` rules as sections "Schedule" and "Initialization" give them.
It is laid out again at 851 ps with 1.0's flow and settings, from 1.0's
floorplan, so the outline, pins, macros, grid and abstract are 1.0's, while
every mask is new. The layout has no spare cells.

Structure
---------

.. list-table:: Units
   :header-rows: 1

   * - Module
     - Contents
   * - ``dpd_adapter``
     - top level: ports, instances, capture ready
   * - ``dpd_capture``
     - one per band: write control, half state, block energy, SRAM
   * - ``dpd_capture_ram``
     - wrapper of ``fakeram_256x128`` with the read register
   * - ``dpd_threshold_store``
     - one per band: ring write path, basis read port
   * - ``dpd_threshold_ram``
     - wrapper of ``fakeram7_64x28`` with the read register
   * - ``dpd_basis``
     - CORDICs, tap history for both bands, slicing, cross-band terms
   * - ``dpd_sequencer``
     - sample walk, band alternation, throttle, init walk, control sampling
   * - ``dpd_hub``
     - ``w`` and two ``phi`` buffers per band, ``pi``, broadcast registers
   * - ``dpd_gain``
     - ``alpha`` and the reciprocal
   * - ``dpd_lane``
     - ``LANES`` instances: complex MAC, scaling by ``r`` and ``inv_lambda``
   * - ``dpd_matrix_bank``
     - 16 instances: wrapper of ``fakeregfile_128x64`` with the read register
   * - ``dpd_coef``
     - coefficient beats
   * - ``dpd_ring_node``
     - ring framing, registers, division for ``inv_lambda``
   * - ``dpd_cdc_handshake``
     - toggle request and acknowledge with held data
   * - ``dpd_sync``, ``dpd_reset_sync``
     - two-flop synchronizers
   * - ``dpd_clock_gate``
     - ICG wrapper with test enable

Read data of every SRAM is registered next to the macro, so a read issued in
cycle c gives data in a register at the end of cycle c + 1, usable in cycle
c + 2.

Internal interfaces
-------------------

Signals between units, as the top level connects them. ``rst`` is the
synchronized core reset (active high) and ``ring_rst`` the ring one. Every
unit also takes ``clk`` (or ``ring_clk``) and ``scan_en``.

Capture and basis (``dpd_capture``, one per band; ``dpd_basis``):

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Meaning
   * - ``space``
     - capture
     - top
     - registered: the half being written can take a beat; low in reset
   * - ``cap_rd_en``, ``cap_rd_addr[7:0]``
     - basis
     - both captures
     - read a beat (bit 7 the half); registered in the basis
   * - ``transfer``
     - top
     - both captures
     - ``space0 & space1 & ~cap_rd_en & cap0_tvalid & cap1_tvalid``
   * - ``cap_rd_data[127:0]``
     - capture
     - basis
     - the beat, two cycles after ``cap_rd_en``
   * - ``full[1:0]``
     - capture
     - sequencer
     - bit h: half h is full
   * - ``energy0[39:0]``, ``energy1[39:0]``
     - capture
     - sequencer
     - block energy ``E`` of half 0 and half 1, valid while the half is full
   * - ``release_half[1:0]``
     - sequencer
     - both captures
     - pulse on bit h: training has finished with half h

The internal ready is ``space0 & space1 & ~cap_rd_en``.

Threshold store (``dpd_threshold_store``, one per band):

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Meaning
   * - ``thr_rd_en``, ``thr_rd_addr[5:0]``
     - basis
     - both stores
     - read word ``set * 8 + word``
   * - ``thr_rd_data[27:0]``
     - store
     - basis
     - the word, two cycles after ``thr_rd_en``
   * - ``thr_wr_valid``, ``thr_wr_band``, ``thr_wr_addr[5:0]``, ``thr_wr_data[27:0]``
     - threshold channel
     - store of that band
     - a ring write, held until ``thr_wr_done``
   * - ``thr_wr_done``
     - store
     - threshold channel
     - pulse: the SRAM has been written; ``thr_wr_valid`` then falls before
       the next write

Basis requests (``dpd_sequencer`` and ``dpd_basis``):

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Meaning
   * - ``sample_req``, ``sample_half``, ``sample_index[7:0]``
     - sequencer
     - basis
     - pulse: form the terms of both bands for sample n of that half
   * - ``sample_set[2:0]``, ``sample_silent[1:0]``
     - sequencer
     - basis
     - threshold set and silent flags (bit b for band b) for that sample
   * - ``phi_valid``, ``phi_band``, ``phi_index[4:0]``, ``phi_re[17:0]``, ``phi_im[17:0]``
     - basis
     - hub
     - one term a cycle into the free phi buffer of that band
   * - ``d_valid``, ``d_band``, ``d_re[15:0]``, ``d_im[15:0]``
     - basis
     - hub
     - desired value of that band
   * - ``sample_done``
     - basis
     - sequencer
     - pulse: every term of both bands is written (for n < 2, the history is);
       at most 120 cycles after ``sample_req``

Terms go out one a cycle, band 0 terms 0 to 23 and then band 1, with ``d``
beside each band's term 0. A silent band's terms are written too.

The sequencer requests the samples of the next full half while the last
updates of the current half run, so the interval at a half switch stays
within the bound.

Ring node and core (``dpd_ring_node``, ``dpd_cdc_handshake`` and the core side):

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Meaning
   * - ``ctl_valid``
     - control channel
     - sequencer
     - pulse: a new set of control values
   * - ``ctl_run``, ``ctl_init``, ``ctl_lambda[15:0]``, ``ctl_inv_lambda[17:0]``,
       ``ctl_set[2:0]``, ``ctl_throttle[15:0]``, ``ctl_floor[15:0]``
     - control channel
     - sequencer
     - held from ``ctl_valid`` to the next one
   * - ``stat_running``, ``stat_silent[1:0]``, ``stat_ceiling[1:0]``,
       ``stat_init_busy``, ``stat_pending``, ``stat_updates[31:0]``,
       ``stat_applied[31:0]``
     - sequencer
     - status channel
     - status fields of the ``STATUS``, ``UPDATES`` and ``APPLIED`` registers
   * - ``stat_skipped[31:0]`` (release 1.1)
     - sequencer
     - status channel
     - the skip counts of the ``SKIPPED`` register, 31:16 band 1, 15:0 band 0
