Narrowing checks in the engine bench
====================================

The top-level ``saturation`` case drives ``pi``, ``p`` and ``e`` into
clipping, but it cannot reach the ``t``, ``u``, ``P``, ``g`` and ``w``
saturations while ``P`` stays positive definite (run record of the testbench,
coverage and mutants at two lanes). We therefore check every narrowing of the
lane and the hub on its own. With ``+vectors=FILE`` the engine bench calls the
RTL functions of lane 0 and of the hub by hierarchical reference and compares
each result bit for bit with the model's value. Both the simulator of the tool
settings and Verilator accept the calls.

.. list-table:: Sites
   :header-rows: 1

   * - Site
     - Model (specification, Update)
     - RTL function
     - Widths (bits)
     - Vectors
   * - ``t``
     - ``sat(rne(r * q, 25), 25)``
     - lane ``narrow_t``
     - 55 to 25
     - 25
   * - ``u``
     - ``sat(P - t, 25)``
     - lane ``narrow_u``
     - 24 and 25 to 25
     - 9
   * - ``P``
     - ``sat(rne(u * inv_lambda_eff, 17), 24)``
     - lane ``narrow_entry``
     - 44 to 24
     - 25
   * - ``g``
     - ``sat(rne(r * pi, 17), 24)``
     - lane ``narrow_g``
     - 44 to 24
     - 25
   * - ``w``
     - ``sat(w + rne(g * conj(e), 12), 32)``
     - lane ``narrow_delta``, then hub ``add_w``
     - 32 and 44 to 32
     - 23
   * - ``w_hi``
     - ``sat(rne(w, 8), 24)``
     - hub ``narrow_w``
     - 32 to 24
     - 24
   * - ``pi``
     - ``sat(rne(acc, 16), 24)``
     - lane ``narrow_pi``
     - 48 to 24
     - 25
   * - ``p``
     - ``sat(rne(pi, 6), 18)``
     - lane ``narrow_p``
     - 24 to 18
     - 24

``w_hi``, ``pi`` and ``p`` are already reached at the top and are included
because they share the code pattern. ``u`` has no rounding, and the ties of
``w`` lie in the lane's ``narrow_delta``, because the hub's sum only clips.

Vectors
-------

``tests/unit/narrowing_vectors.py`` writes ``build/engine/narrowing.vec``
when the make file builds the case, so no vector file is committed. It takes
the expected values from the model's ``rne_array`` and ``sat_array`` (the forms
that the update steps use, on exact integer arrays) and checks each against
the scalar ``rne`` and ``sat``. For a rounded site with shift ``s`` and limit
``top = 2**(n-1) - 1`` the vectors are:

* the edges: ``top * 2**s`` (exact top), ``top * 2**s + 2**(s-1) - 1`` (largest
  input that is not clipped), ``top * 2**s + 2**(s-1)`` (first clipped input, a
  tie that rounds up to the even ``top + 1``), ``(top + 1) * 2**s`` and the
  largest input, and the same five on the negative side down to the most
  negative input code
* ties: 0.5 to 0 and 1.5 to 2, -0.5 to 0 and -1.5 to -2, a mid-range tie on
  each side that rounds down to even and one that rounds up to even, and a tie
  whose carry runs through every bit
* non-tie neighbours one LSB either side of the mid-range ties, 0 and -1

The generator also checks each label against the model: a vector named as a
clip must clip, a tie must have a remainder of exactly ``2**(s-1)``, and a
neighbour must not. ``(top + 1) * 2**s`` does not fit the inputs of ``p`` and
``w_hi``, so those two sites have one vector fewer. The ``w`` products stay
within ``2 * (2**23 - 1) * (2**17 - 1)``, the largest ``g * conj(e)`` sum of
saturated operands, because ``narrow_delta`` has no clip of its own.

Runs
----

On commit 06aa145 (RTL of 05d8ea2), 4 threads::

   make unit-engine-narrowing THREADS=4
   make unit-engine-faults THREADS=4

Both are part of ``make unit-engine`` and so of ``make unit``. The case runs
on the simulator of the tool settings at the bench's four lanes and on
Verilator at two lanes. Both runs printed the same lines:

.. code-block:: text

   narrowing t: 25 vectors, 0 wrong
   narrowing u: 9 vectors, 0 wrong
   narrowing P: 25 vectors, 0 wrong
   narrowing g: 25 vectors, 0 wrong
   narrowing w: 23 vectors, 0 wrong
   narrowing w_hi: 24 vectors, 0 wrong
   narrowing pi: 25 vectors, 0 wrong
   narrowing p: 24 vectors, 0 wrong
   ENGINE UNIT PASS

A site without vectors fails the case, so a short or empty file cannot pass.

Fault runs
----------

``tests/unit/narrowing_faults.py`` copies the lane or hub file into
``build/engine/faults/FAULT/``, takes out one clip line and its return
(``SITE-pos``, ``SITE-neg``) or drops the sticky and odd terms of
``round_up``, which makes the rounding round half up (``SITE-even``), and
swaps the copy into the file list. A fault run passes only if the case exits
with an error, the faulted site reports a wrong count, and a vector of the
expected kind (``pos_``, ``neg_`` or ``tie_``) is among the mismatches, so a
build error is not taken as a catch. The 23 runs took 7.1 s in sequence, and
every fault was caught:

.. list-table::
   :header-rows: 1

   * - Site
     - Positive clip removed
     - Negative clip removed
     - Round half up
   * - ``t``
     - 3 of 25 wrong
     - 3 of 25 wrong
     - 4 of 25 wrong
   * - ``u``
     - 2 of 9 wrong
     - 2 of 9 wrong
     - no rounding
   * - ``P``
     - 3 of 25 wrong
     - 3 of 25 wrong
     - 4 of 25 wrong
   * - ``g``
     - 3 of 25 wrong
     - 3 of 25 wrong
     - 4 of 25 wrong
   * - ``w``
     - 3 of 23 wrong
     - 4 of 23 wrong
     - 4 of 23 wrong
   * - ``w_hi``
     - 2 of 24 wrong
     - 3 of 24 wrong
     - 4 of 24 wrong
   * - ``pi``
     - 3 of 25 wrong
     - 3 of 25 wrong
     - 4 of 25 wrong
   * - ``p``
     - 2 of 24 wrong
     - 3 of 24 wrong
     - 4 of 24 wrong

Without a clip the first clipped input comes out as the most negative code,
which symmetric saturation never produces, and the largest inputs wrap
further. With round half up, 0.5, -1.5 and the ties
that round down to even come out one LSB high. Some of the lines printed:

.. code-block:: text

   fault P-pos: caught, exit 1, 3 of 25 P vectors wrong (pos_first_clip pos_clip_exact pos_max_input)
   narrowing P pos_first_clip: input 000000ffffff0000 0000000000000000, RTL 0000000000800000, model 00000000007fffff
   fault u-neg: caught, exit 1, 2 of 9 u vectors wrong (neg_first_clip neg_min_input)
   narrowing u neg_first_clip: input 0000000000800001 0000000000800001, RTL 0000000001000000, model 0000000001000001
   fault w-pos: caught, exit 1, 3 of 23 w vectors wrong (pos_first_clip pos_tie_clip pos_max_input)
   narrowing w pos_first_clip: input 000000007fffffff 0000000000001000, RTL 0000000080000000, model 000000007fffffff
   fault g-even: caught, exit 1, 4 of 25 g vectors wrong (tie_half tie_minus_one_and_half tie_pos_to_even_below tie_neg_to_even_below)
   narrowing g tie_half: input 0000000000010000 0000000000000000, RTL 0000000000000001, model 0000000000000000
   fault t-even: caught, exit 1, 4 of 25 t vectors wrong (tie_half tie_minus_one_and_half tie_pos_to_even_below tie_neg_to_even_below)
   fault w-even: caught, exit 1, 4 of 23 w vectors wrong (tie_half tie_minus_one_and_half tie_pos_to_even_below tie_neg_to_even_below)

No fault changed a result at any other site.

Not checked
-----------

* The calls check the functions, not their call sites. The wiring of each
  narrowing into the datapath is covered only at in-range values, by the
  engine bench's trace cases and the top-level bench.
* Without the simulator of the tool settings each fault builds its own
  Verilator model. That path was run for ``t-pos`` and ``u-neg`` only (both
  caught, 17 s for the two at two jobs).
* ``e``, ``yhat`` and the reciprocal's ``usat`` steps are not in the case.
* ``narrow_delta`` wraps for products above what ``g * conj(e)`` can reach,
  so no vector goes there.
