The step is built from 15 multipliers. Depth counts cycles from the issue
cycle, in which ``seq_valid`` is high and the guess is popped. A product
listed at depth ``d`` reads its operands in that cycle, registers its two
partial products at the end of ``d`` and their rounded sum at the end of
``d + 1``, and the sums of depth ``d + 2`` take its saturated value. A sum is
registered at the end of its own cycle. Every multiplier takes its even
product when the cycle parity (``slot_phase[0]``) is 0 and its odd product
when it is 1. The table lists the pipeline of one step.

.. list-table:: Newton step pipeline
   :header-rows: 1
   :widths: 8 46 46

   * - Depth
     - Sums and other operations
     - Products (multiplier, parity)
   * - 0
     - guess from the target or a FIFO head, FIFO pop
     -
   * - 1
     -
     - ``x2`` (``u_mult_x2``, odd), ``y2`` (``u_mult_y2``, odd),
       ``xy`` (``u_mult_xy``, odd)
   * - 3
     - ``r2``, ``ax``, ``ay``
     -
   * - 4
     -
     - ``t3`` (``u_mult_radial``, even), ``p1xy`` (``u_mult_p1_form``, even),
       ``p2xy`` (``u_mult_p2_form``, even)
   * - 5
     -
     - ``p1ay`` (``u_mult_p1_form``, odd), ``p2ax`` (``u_mult_p2_form``, odd)
   * - 6
     - ``g2``, ``d2``
     -
   * - 7
     - ``2 p1xy + p2ax - xd`` and ``p1ay + 2 p2xy - yd``, exact
     - ``h2`` (``u_mult_poly``, odd), ``e2`` (``u_mult_radial``, odd)
   * - 9
     - ``g1``, ``Lp``
     - ``p1x`` (``u_mult_p1``, odd), ``p2x`` (``u_mult_p2``, odd)
   * - 10
     -
     - ``h1`` (``u_mult_poly``, even), ``x2Lp`` (``u_mult_x2``, even),
       ``y2Lp`` (``u_mult_y2``, even), ``xyLp`` (``u_mult_xy``, even),
       ``p1y`` (``u_mult_p1``, even), ``p2y`` (``u_mult_p2``, even)
   * - 12
     - ``L``, ``J12``, the terms of ``J11`` and ``J22`` after ``L``, exact
     -
   * - 13
     - ``J11``, ``J22``
     - ``J12 J12`` (``u_mult_det``, odd), ``xL`` (``u_mult_scale``, odd)
   * - 14
     -
     - ``J11 J22`` (``u_mult_det``, even), ``yL`` (``u_mult_scale``, even)
   * - 15
     - ``fx``
     -
   * - 16
     - ``det`` before saturation, ``fy``
     - ``J22 fx`` (``u_mult_fx``, even), ``J12 fx`` (``u_mult_fy``, even)
   * - 17
     - saturation of ``det``, ``A``, ``sigma``, singular test, ``lz``
     - ``J12 fy`` (``u_mult_fx``, odd), ``J11 fy`` (``u_mult_fy``, odd)
   * - 18
     - ``Mn``, seed table read
     -
   * - 19
     - saturation of the products ``J12 fy`` and ``J11 fy``
     - ``m s`` (``u_mult_recip``, odd)
   * - 21
     - ``u`` and ``v`` with their saturation, ``t = 2 - e``, ``sigma u``,
       ``sigma v``
     -
   * - 22
     -
     - ``s t`` (``u_mult_recip``, even)
   * - 24
     - ``r``
     -
   * - 25
     -
     - ``sigma u r`` (``u_mult_update``, odd)
   * - 26
     -
     - ``sigma v r`` (``u_mult_update``, even)
   * - 27
     - ``2^n`` scaling of ``dx``, its half and sticky bits
     -
   * - 28
     - rounding of ``dx`` and ``x'``, ``2^n`` scaling of ``dy``
     -
   * - 29
     - rounding of ``dy`` and ``y'``, push into the solution or seed FIFO
     -
   * - 30
     - ``nt_valid`` for a main pixel, the pushed solution can be popped
     -

The measured loop depth is 30 cycles from the cycle in which a guess is
popped to the first cycle in which its pixel's solution can be popped. The
FIFOs take ``y'`` in the cycle in which it is formed, so a solution can be
popped in the cycle in which ``nt_valid`` reports it. The
latency from ``seq_valid`` to ``nt_valid`` is 30 cycles with one step. With
``NEWTON_STEPS`` = 2 the second step repeats the table from depth 30 on its
own 15 multipliers, and ``nt_valid`` follows ``seq_valid`` by 60 cycles.

The multiplier of ``m s`` and ``s t`` reads ``Mn`` and ``8 t`` so that both
products carry 40 fraction bits before their rounding to 20. The update
product is kept exact and is shifted left by ``lz`` before its rounding,
which applies ``2^n`` without a second rounding. A pixel with a singular
determinant still passes through the update, and the guess is selected at
depths 28 and 29.

``nt_singular`` is asserted at depth 30 of the last step for every pixel
whose determinant was singular. With two steps a priming pixel reports only
its first step. ``frame_go`` empties both FIFOs. A push into a full FIFO is
dropped unless a pop in the same cycle frees an entry, and a pop of an empty
FIFO is ignored. Neither can occur under the issue rules of section 4.2.
