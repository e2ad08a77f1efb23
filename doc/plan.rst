=====================================
Lens-distortion warper: specification
=====================================

.. ===========================================================================
.. plan.rst
.. Function, formats, schedule, clocking and floorplan
.. ===========================================================================

1 Design
========

``lens_warper`` bends rendered fill and key into the lens distortion of the
tracked camera, so that graphics sit on the live 2160p50 picture. It computes
each pixel of a 32 x 16 output tile, maps it back into the rendered source
through the inverse of the lens model, and filters the source there with a
separable bicubic kernel. Two copies serve one graphics inserter, each taking
alternate tile rows of a 3840 x 2160 frame.

The block is one flat ASAP7 macro clocked by ``clk_core`` at 1.0625 GHz
(941.176 ps), or at 1.2 GHz (833.333 ps) in the faster grade of section 15.
A new output pixel enters the pipeline every four cycles, which gives
265.6 Mpixel/s, or 300 Mpixel/s in that grade. The copy with 68 of the 135
tile rows needs
68 x 16 x 3840 x 50 = 208.9 Mpixel/s. Only a frame-store fetch that ends later
than the schedule of section 4 allows stalls the output.

Each output pixel passes through five steps in order:

1. The tile sequencer gives its normalized distorted position.
2. One Newton step on the lens model, started from the solution of the pixel to
   its left, gives the undistorted position.
3. The position is mapped to a source pixel coordinate and written to the
   coordinate ring.
4. When a tile's coordinates are complete, its source window is fetched into
   one set of the source cache.
5. The bicubic filter reads the tile's coordinates in the same order and
   interpolates from that set.

2 Frame and tile order
======================

A frame covers ``TILE_ROWS`` tile rows of ``TILE_COLS`` tiles each. Tile row
``i`` (counting from 0) is output row ``ROW_FIRST + i * s``, where ``s`` is 2
when ``TILES.ALTERNATE`` is set and 1 otherwise. Tiles of a tile row are taken
from left to right. Inside a tile the 512 pixels are taken column by column,
16 rows each, from the top left. The pixel at tile column ``c`` and tile row
``r`` of tile ``(tx, ty)`` has output coordinates ``x = 32 tx + c`` and
``y = 16 ty + r``.

The output stream carries the tiles in the same order, 128 beats a tile. Beat
``b`` of a tile holds the four pixels of tile column ``b / 4`` at tile rows
``4 (b mod 4)`` to ``4 (b mod 4) + 3``, the first in bits 31:0.

3 Number formats and arithmetic
===============================

3.1 Notation
------------

Every value below is a two's-complement integer with a stated number of
fraction bits. The following operators define every rounding.

.. list-table:: Arithmetic operators
   :header-rows: 1
   :widths: 20 80

   * - Operator
     - Meaning
   * - ``RNE_q(v)``
     - ``v`` rounded to a multiple of ``2^-q``; a value exactly halfway goes to
       the even multiple.
   * - ``SAT_V(v)``
     - ``v`` limited to the V format: 24 bits, 18 fraction bits, from -32 to
       ``32 - 2^-18``.
   * - ``SAT_C(v)``
     - ``v`` limited to the C format: 20 bits, 18 fraction bits, from -2 to
       ``2 - 2^-18``.
   * - ``M(a, b)``
     - ``SAT_V(RNE_18(a * b))``, a product of the Newton step.
   * - ``S(t1 + t2 + ...)``
     - ``SAT_V`` of the exact sum of all terms. Constant factors 2, 3 and 6 on
       a term are exact.
   * - ``floor(v)``
     - The largest integer not above ``v``.
   * - ``CLAMP(v, lo, hi)``
     - ``v`` limited to ``[lo, hi]``.

The formats of the inputs are listed below.

.. list-table:: Input formats
   :header-rows: 1
   :widths: 25 15 15 45

   * - Quantity
     - Bits
     - Fraction
     - Notes
   * - Lens coefficients k1, k2, k3, p1, p2
     - 18
     - 16
     - Q2.16, from -2 to ``2 - 2^-16``
   * - OUT_X0, OUT_DX, OUT_Y0, OUT_DY
     - 32
     - 28
     - Q4.28, normalized position of column and row 0 and step per pixel
   * - SRC_CX, SRC_CY
     - 20
     - 6
     - Source principal point in source pixels
   * - SRC_FX, SRC_FY
     - 24
     - 12
     - Unsigned source focal length in source pixels
   * - Normalized coordinates (C format)
     - 20
     - 18
     - Distorted target, guess and solution
   * - Source coordinates
     - 19
     - 6
     - Signed 13.6
   * - Pixel planes Y, C, key
     - 10
     - 0
     - Unsigned

3.2 Distorted coordinates
-------------------------

The tile sequencer gives each pixel its normalized distorted target.

.. code-block:: text

   xd = SAT_C(RNE_18(OUT_X0 + x * OUT_DX))
   yd = SAT_C(RNE_18(OUT_Y0 + y * OUT_DY))

``x`` runs from -3 to ``32 TILE_COLS - 1`` and ``y`` from 0 to 4095. The sum
is exact before the rounding.

3.3 Newton step
---------------

The lens model maps an undistorted normalized point ``(x, y)`` to

.. code-block:: text

   r2 = x^2 + y^2
   L  = 1 + k1 r2 + k2 r2^2 + k3 r2^3
   X  = x L + 2 p1 x y + p2 (r2 + 2 x^2)
   Y  = y L + p1 (r2 + 2 y^2) + 2 p2 x y

One Newton step takes the guess ``(x, y)`` and the target ``(xd, yd)`` to
``(x, y) - J^-1 f``, where ``f = (X - xd, Y - yd)`` and ``J`` is the full
Jacobian, whose off-diagonal terms are equal. With ``L' = dL / d(r2)`` the
entries are ``J11 = L + 2 x^2 L' + 2 p1 y + 6 p2 x``,
``J22 = L + 2 y^2 L' + 6 p1 y + 2 p2 x`` and
``J12 = J21 = 2 x y L' + 2 p1 x + 2 p2 y``.

The step is defined exactly by the sequence below. Every named value is in the
V format. The guess and target are C-format values and the coefficients Q2.16
values, all exactly representable in V.

.. code-block:: text

   x2   = M(x, x)          y2   = M(y, y)          xy   = M(x, y)
   r2   = S(x2 + y2)
   t3   = M(k3, r2)
   g2   = S(k2 + t3)       d2   = S(2 k2 + 3 t3)
   h2   = M(r2, g2)        e2   = M(r2, d2)
   g1   = S(k1 + h2)       Lp   = S(k1 + e2)
   h1   = M(r2, g1)
   L    = S(1 + h1)
   ax   = S(r2 + 2 x2)     ay   = S(r2 + 2 y2)
   xL   = M(x, L)          yL   = M(y, L)
   p1xy = M(p1, xy)        p2xy = M(p2, xy)
   p2ax = M(p2, ax)        p1ay = M(p1, ay)
   fx   = S(xL + 2 p1xy + p2ax - xd)
   fy   = S(yL + p1ay + 2 p2xy - yd)
   x2Lp = M(x2, Lp)        y2Lp = M(y2, Lp)        xyLp = M(xy, Lp)
   p1x  = M(p1, x)         p1y  = M(p1, y)
   p2x  = M(p2, x)         p2y  = M(p2, y)
   J11  = S(L + 2 x2Lp + 2 p1y + 6 p2x)
   J22  = S(L + 2 y2Lp + 6 p1y + 2 p2x)
   J12  = S(2 xyLp + 2 p1x + 2 p2y)
   det  = S(M(J11, J22) - M(J12, J12))
   u    = S(M(J22, fx) - M(J12, fy))
   v    = S(M(J11, fy) - M(J12, fx))

The two updates then use the reciprocal of section 3.4.

.. code-block:: text

   dx   = SAT_V(RNE_18(sigma * u * r * 2^n))
   dy   = SAT_V(RNE_18(sigma * v * r * 2^n))
   x'   = SAT_C(x - dx)
   y'   = SAT_C(y - dy)

The step holds 30 products. Its dependent chain has eight of them
(``x2``, ``t3``, ``e2``, ``x2Lp``, ``J11 J22``, the two of the reciprocal and
the update), which sets the loop schedule of section 5.

A determinant with ``|det| < 2^-8`` (an integer value between -1024 and 1024
exclusive) is singular. The step then returns the guess unchanged and sets the
frame's SINGULAR flag.

The output follows the inverse of the lens only for a lens model that is
invertible over the output frame, and for which no value of the step saturates
and no determinant is singular along the chain of any row. Even then the first
columns of a row can lie more than ten pixels off where the row starts far from
its solution. For any other lens the output is still the bit-exact result of
this section, but whole rows can sample the source far from the inverse, and
SINGULAR can stay clear.

3.4 Determinant reciprocal
--------------------------

The reciprocal is a 128-entry seed followed by one Newton-Raphson iteration.

.. code-block:: text

   A     = |det| * 2^18                 integer, 1024 .. 2^23
   sigma = -1 if det < 0 else +1
   lz    = leading zeros of A in 24 bits   (0 .. 13)
   Mn    = A << lz                      24 bits, bit 23 set
   m     = Mn * 2^-23                   1 <= m < 2
   n     = lz - 5                       so 1 / |det| = (1 / m) * 2^n
   idx   = Mn[22:16]
   Sd    = RNE_0(2^25 / (257 + 2 idx))  seed, 17-bit unsigned
   s     = Sd * 2^-17
   e     = RNE_20(m * s)
   t     = 2 - e                        exact
   r     = RNE_20(s * t)

The seed is the reciprocal of the middle of each of the 128 intervals of ``m``.
The seed table is the only constant table of the step, and the model writes
it.

3.5 Source coordinates
----------------------

.. code-block:: text

   xs = CLAMP(RNE_6(SRC_CX + xu * SRC_FX), -2, W)
   ys = CLAMP(RNE_6(SRC_CY + yu * SRC_FY), -1, H)

``(xu, yu)`` is the solution of the step, ``W`` is ``SRC_SIZE.WIDTH`` and ``H``
is ``SRC_SIZE.HEIGHT``. The clamp limits each coordinate to the range whose
taps still touch the frame's edge sample, and the result fits the signed 13.6
format. With ``KEY_ZERO`` set, the one weighted key tap of a clamped
coordinate lies outside the frame, so its key is 0 (section 3.6).

3.6 Bicubic filter
------------------

A source coordinate splits into an integer index and a 6-bit fraction, as in
*Integrated circuit implementation of multi-dimensional piecewise-linear
functions*, Section 2 and Section 3.1, where the integer bits select the cell
and the fraction bits weight its vertices.

.. code-block:: text

   ix = floor(xs)     px = 64 (xs - ix)       luma and key phase
   iy = floor(ys)     py = 64 (ys - iy)       vertical phase, all planes
   cq = RNE_6(xs / 2)                         chroma position, from 7 bits
   k  = floor(cq)     pc = 64 (cq - k)        chroma phase

The Catmull-Rom weights (a = -0.5) for a phase ``p`` from 0 to 63 are integers
with 12 fraction bits.

.. code-block:: text

   W0(p) = RNE_0((-p^3 + 128 p^2 - 4096 p) / 128)
   W1(p) = RNE_0((3 p^3 - 320 p^2 + 524288) / 128)
   W2(p) = RNE_0((-3 p^3 + 256 p^2 + 4096 p) / 128)
   W3(p) = RNE_0((p^3 - 64 p^2) / 128)

The taps of tap row ``j`` (0 to 3) lie in source row
``CLAMP(iy - 1 + j, 0, H - 1)``. Its taps ``i`` (0 to 3) are given in the next
table, where every index is clamped to its plane, so beyond the frame each
plane repeats its edge sample.

.. list-table:: Taps of one row
   :header-rows: 1
   :widths: 15 45 40

   * - Plane
     - Source column of tap i
     - Weights
   * - Y, key
     - ``CLAMP(ix - 1 + i, 0, W - 1)``
     - ``Wi(px)``
   * - Cb
     - ``2 CLAMP(k - 1 + i, 0, W/2 - 1)``
     - ``Wi(pc)``
   * - Cr
     - ``2 CLAMP(k - 1 + i, 0, W/2 - 1) + 1``
     - ``Wi(pc)``

Even source columns carry Cb and odd ones Cr, both sited at the even column.

Key border mode (release 1.3). With ``BORDER.KEY_ZERO`` of the frame's
parameter set at 1, a key tap whose source lies outside the frame reads zero:

.. code-block:: text

   K[row j][tap i] = 0                                  if KEY_ZERO and
                                                           (ix - 1 + i < 0 or ix - 1 + i > W - 1 or
                                                            iy - 1 + j < 0 or iy - 1 + j > H - 1)
                   = key of (CLAMP(ix - 1 + i, 0, W - 1),
                             CLAMP(iy - 1 + j, 0, H - 1))  otherwise

``ix`` and ``iy`` are those of the key's own source position after window
clipping (section 3.7), so a tap is judged by its unclamped column and row.
The key of an odd output column is filtered at its own position with Y; only
Cr comes from the even column to its left. In a clipped tile the test uses
the clipped position, so a pixel that clipping moves into the frame takes the
key found there even when its own source lies outside, and a tile clipped in
x has every key tap inside the frame. ``WINDOW_CLIPPED`` marks such a frame.

The Y, Cb and Cr taps still repeat the edge samples, and the sums, rounding
and clipping below are unchanged. With ``KEY_ZERO`` at 0 the output stream
and the frame-store requests are therefore bit for bit those of release 1.2.
The bus differs at ``ID``, which reads ``0x4C445702``, and at ``0x054``, which
answers OKAY where release 1.2 gave ERROR. ``KEY_ZERO`` belongs to the
parameter set:
it is written into the pending set, copied into the held set at a committed
frame start (section 8.2) and holds for the whole frame.

For each plane and tap row the horizontal sum keeps four fraction bits, and
the vertical sum gives the output.

.. code-block:: text

   Hj  = RNE_4(2^-12 * sum_i Wi * P[row j][tap i])     16-bit signed
   out = CLAMP(RNE_0(2^-16 * sum_j Wj(py) * Hj), 0, 1023)

Output chroma follows the 4:2:2 siting of the source. An even output column
carries Cb filtered at its own source position. An odd output column carries
Cr filtered at the source position (``xs`` and ``ys``) of the even column to
its left, in the same tile row. Both chroma samples of a pixel pair therefore
belong to the even column, as they do in the source. The output pixel is
``{2'b00, key, C, Y}``.

3.7 Window clipping
-------------------

A tile whose window is clipped (section 4.4) has its coordinates limited
before section 3.6 is applied, so that every tap lies inside the window.

.. code-block:: text

   clipped in x:  xs = CLAMP(xs, 8 WL + 3, 8 WL + 8 NW - 7)
   clipped in y:  ys = CLAMP(ys, RT + 1, RT + 61)

``WL`` is the window's first word, ``NW`` its word count (9) and ``RT`` its top
row.

4 Tile schedule and throughput
==============================

4.1 Issue slots
---------------

The Newton pipeline accepts a pixel in every second cycle. Cycles are counted
in slots of four. The first cycle of a slot may carry a pixel of the frame (a
main pixel) and the third a priming pixel. A main pixel therefore enters at
most once in four cycles, so the left neighbor of a pixel, 16 main pixels
earlier, entered at least 64 cycles before it. That lead is the bound on the
Newton loop.

4.2 Guesses, priming and the two FIFOs
--------------------------------------

Every main pixel takes the solution of its left neighbor as its guess. The
guess of column ``x > 0`` comes from the 16-entry solution FIFO, which every
main pixel but those of the last column of a tile row pushes. The guess of
column 0 comes from the 16-entry seed FIFO.

The seed FIFO is filled by priming. Each tile row has three priming columns,
``x = -3, -2, -1``, of 16 pixels each, computed like main pixels from their
distorted coordinates. Column -3 takes its distorted target as its guess, and
columns -2 and -1 take the solutions of the column before from the seed FIFO.
All three push their solutions into the seed FIFO, and no priming solution
reaches the ring. The priming pixels of the first tile row are issued at frame
start. Those of each later tile row are issued in the third cycles of the
slots of the last tile of the row before, once column 0 of that row has been
issued, so the seed FIFO never holds solutions of two rows.

A pixel is issued only when the FIFO that it takes its guess from is not empty.
This rule alone orders the loop, so every result is the same for any pipeline
depth and any stall.

4.3 Coordinate ring
-------------------

The two 256x128 coordinate SRAMs form a ring of 1,024 entries, exactly two
tiles. Tile ``T`` lies in SRAM ``T mod 2``, two pixels to a word, pixel ``2a``
in bits 63:0 of word ``a`` and ``2a + 1`` in bits 127:64. An entry holds
``xs`` in bits 18:0 and ``ys`` in bits 50:32. The tile sequencer issues a main
pixel only when fewer than 1,024 main pixels are issued and not yet read by the
filter. A slot is released when the filter reads it.

Each SRAM sees at most one write and one read in eight cycles. Writes take
cycles 0 to 3 of an eight-cycle frame of the free-running slot counter and
reads cycles 4 to 7, so the single port is shared without stalls.

4.4 Window and fetch
--------------------

The coordinate buffer tracks the bounding box of ``ix`` and ``iy`` over the
512 main pixels of each tile. The window of the tile is derived from it.

.. code-block:: text

   first column  = max(min ix - 3, 0)         WL = first column / 8
   last column   = min(max ix + 6, W - 1)     NW = last column / 8 - WL + 1
   top row       RT = min iy - 1
   bottom row       = max iy + 2              NR = bottom - RT + 1

The margins cover the luma taps (one left, two right) and the chroma taps of
both planes (three left, six right, after the rounding of ``cq``). Rows are not
clamped to the frame: a row above or below it is fetched as the frame's edge
row, so the four tap rows of a pixel always lie in four banks.

A window is limited to nine words and 64 rows. A larger one is clipped about
its centre: ``WL`` grows by ``(NW - 9) / 2`` (rounded down) and ``NW`` becomes
9, and ``RT`` grows by ``(NR - 64) / 2`` and ``NR`` becomes 64. The tile's
coordinates are then limited as in section 3.7, and the sticky flag
``WINDOW_CLIPPED`` is set.

The fetch engine issues one read request for each window row, from the top.
Row ``RT + o`` is read from source row ``CLAMP(RT + o, 0, H - 1)`` at
``FS_BASE + row * FS_STRIDE + 32 WL``, taken modulo 2^32, with ``2 NW``
beats. Beat ``b`` of it is half ``b mod 2`` of word ``b / 2`` of the window
row. Window row ``o`` is held by bank ``o mod 4`` of the tile's set at address
``16 (o / 4) + b / 2``.

The fetch of tile ``T`` starts when its last coordinate is written, the fetch
before it is complete, and set ``T mod 2`` has been released by the filter
(tile ``T - 2`` is done). The filter starts tile ``T`` when its fetch is
complete and the tile before it is done. At frame start the filter also waits
until the coordinates of tile 1 are written, or the frame has only one tile,
so that the Newton side leads by a whole tile from the first tile on.

4.5 Throughput
--------------

In steady state the filter reads tile ``T`` while the Newton side writes tile
``T + 1`` and, as slots of ``T`` are released, tile ``T + 2``. The last
coordinate of tile ``T + 2`` is written ``D`` cycles after the filter releases
the last slot of tile ``T``, where ``D`` is the depth from issue to ring write.
Its fetch then has one tile time (2,048 cycles) less ``D`` before the filter
needs it. A fetch of up to 1,152 beats (64 rows of nine words) needs 1,152
cycles of data, so a frame store that answers within about 2,048 - D - 1,152
cycles of each request never stalls the output.

Across a tile-row boundary the next row's priming runs in the free third
cycles of the last tile, so column 0 of the new row finds its seeds waiting,
and the output runs at exactly four cycles a pixel. The testbench reports
``FIGURE cycles_per_pixel`` from the first to the last output beat of a
workload of two or more tile rows.

5 Newton pipeline and loop schedule
===================================

Each multiplier serves two products of a pixel, one at an even and one at an
odd pipeline depth, selected by the parity of the cycle. This resource sharing
follows *FPGA implementation of a system for space/spatial-frequency signal
analysis*, Section 3, where one functional kernel serves several operations in
turn. A product of two V-format values takes three pipeline stages and a sum
one. The schedule of the implemented step, its multipliers and its loop depth
are given in the table below.

.. include:: newton_schedule.rst

For timing balance, a stage is the set of registers of the Newton step and
the filter path (``u_newton_step`` and ``u_filter_path``) that load at one
pipeline depth. A register's depth is the cycle of the schedule in which it
loads, read from its load condition, which is the enable of its clock gate or,
on the free clock, its data input. Newton depths count from the cycle in which
``seq_valid`` pops the guess, so ``start_q`` marks depth 1 and bit k of the
valid chain ``valid_q`` marks depth k. Filter depths count from the issue
cycle, so bit k of ``stage_valid_q`` marks depth k + 1. A condition that holds
a chain bit or an issue source (the sequencer for the Newton step, the
coordinate buffer and fetch engine for the filter) takes those depths. A
condition that holds neither takes the depths of the free-clock registers of
the unit in it, one cycle after their own loads. A register that loads at two
depths, such as a shared multiplier's partial products, belongs to both.

Every register that captures logic is measured, whatever its name. A register
whose data input repeats another register, a port or a tie through buffers and
inverters, alone or gated by the synchronous reset, only delays a value and
belongs to no stage. A stage's worst slack is the minimum routed setup slack
at the slow corner over its registers, and the worst slacks of all stages
must lie within 150 ps of each other. ``scripts/stage_slack.tcl`` measures
this and writes the stage table. It fails when a measured register has no
depth. Beside each stage's worst slack it gives two internal slacks, over
paths that start at a register or memory rather than a port: one over all
registers of the stage, and one over the registers that load at that depth
alone. A stage whose internal slack lies outside the window of the worst
slacks is listed as a weakness of the balance.

5.1 Slack budget of release 1.1
-------------------------------

The stage table of release 1.0 (run r09, ``doc/stages.rst`` of that release)
put 50 of 52 stages between 35.4 and 176.7 ps. Two stages held only a few
gates: filter depth 4, the cache read address (445.5 ps), and Newton depth 30,
the FIFO pointers (294.7 ps). Release 1.1 moves logic between neighbouring
depths as follows.

* Newton depths 29 and 30 merge. The guess FIFOs take ``y'`` at depth 29 as
  it is formed, so the pointers step at depth 29 and the loop takes 30 cycles.
* The rounding increments of ``dx`` and ``dy`` move from the scaling stages
  (depths 27 and 28) into the stages that subtract them (28 and 29).
* ``u`` and ``v`` are formed at depth 21 from operands held since depth 19,
  whose saturation stays at depth 19.
* The filter's weight pipeline starts one cycle earlier. The squares take the
  luma phase at depth 4 and the chroma phase at depth 5, both from stage 2,
  and the vertical phase at depth 7. Luma weights load at depth 7, chroma
  weights at depth 9 as before, and a copy holds the vertical weights from
  depth 10 to 11, where the column needs them.
* The span offset of the cache read is formed at depth 2, and the column of
  the first chroma tap at depth 1.

The budget below is derived from the r09 table. A stage that takes over logic
from a neighbour is given that neighbour's r09 slack or the slack of a stage
of the same logic, and a stage that loses logic keeps the slack of the logic
that remains.

.. list-table:: Slack budget by depth, from the r09 stage table
   :header-rows: 1
   :widths: 14 12 44 14

   * - Stage
     - r09 (ps)
     - Change
     - Budget (ps)
   * - newton 19
     - 44.0
     - loses the subtraction of ``u`` and ``v``; set by ``u_mult_recip``
     - 44
   * - newton 21
     - 176.7
     - takes the 25-bit subtraction ahead of saturation and sign
     - 90
   * - newton 27
     - 101.4
     - loses the rounding of ``dx``; set by the update product
     - 101
   * - newton 28
     - 119.8
     - takes the rounding of ``dx``, loses that of ``dy``
     - 100
   * - newton 29
     - 131.9
     - takes the rounding of ``dy`` and the FIFO write
     - 100
   * - newton 30
     - 294.7
     - merged into depth 29
     - none
   * - filter 1
     - 166.8
     - takes the decrement of the first chroma column
     - 110
   * - filter 2
     - 164.0
     - takes the span offset, loses the decrement; set by the luma lanes
     - 165
   * - filter 4
     - 445.5
     - takes the luma squares, as depth 5 held them in r09
     - 133
   * - filter 5 to 9
     - 35.4 to 133.1
     - weight stages one depth earlier, at the slacks of r09's depths 6 to 10
     - 35 to 91
   * - filter 17 to 22
     - 91.1
     - none; set by ``frame_done_q`` from the ``out_ready`` port
     - 91

The floor stays at 35.4 ps (filter depths 9 to 12), so the window is 35.4 to
185.4 ps, and the highest budget is 165 ps at filter depth 2, a spread of
about 130 ps. The budget rests on r09's table, which gave only the worst
slack of each depth. The internal slacks that the check now gives show
stages whose own logic r09 could not show: filter depths 17 to 22 are set by
``frame_done_q`` and ``tiles_done_q`` in the output packer, on paths from the
``out_ready`` port, and their logic between registers has more slack still.

On the layout of release 1.1 (run r10) the retimed stages landed inside the
window: Newton depths 21, 28 and 29 at 81.0, 134.8 and 161.2 ps, and filter
depths 1, 2 and 4 at 127.5, 111.5 and 107.0 ps, over a floor of 30.8 ps at
Newton depths 16 and 17. Filter depths 18 to 22 did not. Their counters in
the output packer read 219.6 and 235.5 ps from the ``out_ready`` port, where
release 1.0's layout read 91.1 ps, so the spread is 204.7 ps. The other
stages lie between 30.8 and 161.2 ps, within 130.4 ps of each other.

In release 1.0 the path from ``out_ready`` held three hold delay cells and a
longer gate chain, which release 1.1 lost (``runs/r11_recovery.rst``). On the
first layout of release 1.2 (run r11) the spread was 145.1 ps, and on the
release layout (run r12) it is 144.9 ps, from 33.4 ps at filter depths 10 to
13 to 178.3 ps at filter depth 1, because the threshold swap of section 12
took slack from every light path, the counters' among them, with no change
to the RTL.

6 Units
=======

The units and their planned sizes are listed below. Sizes are synthesized
cells before scan and clock tree, at one Newton step.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 12 52 18

   * - Unit
     - Clock
     - Function
     - Planned cells
   * - ``ahb_regs``
     - clk_fabric
     - AHB-Lite slave, pending register set, status
     - 2,500
   * - ``param_sync``
     - both
     - frame start, held and active register sets, synchronizers
     - 500
   * - ``tile_sequencer``
     - clk_core
     - tile and pixel order, priming, distorted coordinates
     - 2,500
   * - ``newton_step``
     - clk_core
     - one Newton step on shared multipliers, solution and seed FIFOs
     - 21,000
   * - ``source_map``
     - clk_core
     - source pixel coordinates, frame clamp
     - 2,000
   * - ``coord_buffer``
     - clk_core
     - coordinate ring, bounding box per tile
     - 1,500
   * - ``fetch_engine``
     - clk_core
     - window, frame-store requests, cache fill
     - 3,000
   * - ``source_cache``
     - clk_core
     - eight 256x256 SRAMs in two sets of four
     - 500
   * - ``filter_control``
     - clk_core
     - bank addresses, tap selects, weights per pixel
     - 3,000
   * - ``filter_row`` (x4)
     - clk_core
     - tap select and horizontal filter of one source row
     - 2,500 each
   * - ``filter_column``
     - clk_core
     - vertical filter, rounding, clipping, chroma pairing
     - 2,500
   * - ``output_packer``
     - clk_core
     - four pixels a beat, tile framing, skid buffer
     - 1,000

The measured counts at the first synthesis stand in section 11.

7 Memories
==========

The block holds ten single-port SRAM macros of the ASAP7 platform, each behind
a wrapper (``coord_ram`` and ``cache_ram``).

.. list-table:: Memories
   :header-rows: 1
   :widths: 30 22 28 20

   * - Instance
     - Macro
     - Use
     - Size (um)
   * - ``u_coord_ram0``, ``u_coord_ram1``
     - fakeram_256x128
     - coordinate ring
     - 16.72 x 84.0
   * - ``u_cache_a0`` to ``u_cache_a3``
     - fakeram7_256x256
     - cache set A, bank 0 to 3
     - 33.25 x 84.0
   * - ``u_cache_b0`` to ``u_cache_b3``
     - fakeram7_256x256
     - cache set B, bank 0 to 3
     - 33.25 x 84.0

Their Liberty is typical only (218 ps clock to output, 50 ps setup and hold),
so timing derates them by 10%, and every figure that rests on them is an
estimate. A read returns data one cycle after the address, and the read data
is not defined in any other cycle.

A source cache word holds eight adjacent source pixels of 32 bits, the first
in bits 31:0. The filter reads at most two adjacent words from each bank for a
pixel, because the taps of the planes of an even column span at most eight
adjacent columns (section 4.4), in two of the pixel's four cycles. The fill
writes the other set, so a bank never sees a fill and a read in one cycle.

8 Clocks, resets and modes
==========================

8.1 Clocks and modes
--------------------

The block has two asynchronous clocks and two modes.

.. list-table:: Modes
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Mode
     - clk_core
     - clk_fabric
     - scan_en
     - scan_mode
   * - ``func``
     - 941.176 ps (833.333 ps in the 1.2 GHz grade)
     - 2.5 ns
     - 0
     - 0
   * - ``shift``
     - 5 ns
     - 5 ns
     - 1
     - 1

``clk_fabric`` carries only the AHB slave, the pending and held registers and
the frame-start strobe. Each crossing between the clocks is bounded by a
maximum delay of one ``clk_core`` period.

8.2 Parameter transfer
----------------------

A frame-start strobe copies the pending register set into the held set in the
``clk_fabric`` domain, when ``CTRL.COMMIT`` is set, and toggles the request
flop. The core synchronizes the request, copies the held set into its active
registers, starts the frame, and returns the request's value as its
acknowledge when the last output beat of the frame has been taken. The held
set does not change while a frame is open, so the core reads it as held data
behind the synchronized request. Status bits cross in two-stage synchronizers.

8.3 Resets
----------

``ahb_hresetn`` is the bus reset. It asserts asynchronously and is released by
the system on a ``clk_fabric`` edge, as AHB-Lite requires. The fabric logic
uses it as a synchronous reset, so it leaves reset on that edge and takes a
transfer in the next cycle. ``rst_core_n`` asserts asynchronously and is
released through a two-stage synchronizer, during which the core's ports stay
not ready. Each reset reaches the other domain only through a reset
synchronizer, which asserts at once and releases after two edges of that
domain's clock.

All flops other than synchronizer stages reset synchronously or not at all, so
every one can be a scan flop. The clock-gate wrapper opens the gate during its
domain's reset, so gated flops see a clock edge in reset.

The next table gives what each reset clears.

.. list-table:: Reset scope
   :header-rows: 1
   :widths: 30 35 35

   * - Logic
     - ``ahb_hresetn``
     - ``rst_core_n``
   * - Bus slave, pending set, CTRL, sticky STATUS flags
     - cleared
     - kept
   * - Held set
     - kept
     - cleared
   * - Request flop and acknowledge synchronizer (fabric)
     - cleared
     - cleared, through its synchronizer
   * - Core-busy synchronizer (fabric)
     - kept
     - cleared, through its synchronizer
   * - Request synchronizer, frame tag, acknowledge (core)
     - cleared, through its synchronizer
     - cleared
   * - Active set and core pipelines
     - kept
     - cleared

A reset of one domain alone therefore leaves the request and acknowledge equal
and no transfer half open. A bus reset during a frame leaves the frame running
with its active set. A bus reset during a transfer lets the core either take
the complete held set, if it saw the request before its synchronizer cleared
it, or start no frame. A core reset ends the frame at once. Its output stream
stops and the frame is not completed.

The minimum length of each reset is derived from what it must clear.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 20 30 50

   * - Reset
     - Minimum low time
     - Derivation
   * - ``ahb_hresetn``
     - 2 clk_fabric cycles (5.0 ns)
     - One ``clk_fabric`` edge clears the fabric logic. The core's handshake
       flops clear at the first ``clk_core`` edge after their synchronizer
       asserts, within 1 cycle (0.94 ns, 0.83 ns in the 1.2 GHz grade). Two fabric cycles cover both with
       margin and match the bus convention.
   * - ``rst_core_n``
     - 2 clk_fabric cycles (5.0 ns)
     - The core clears at the first ``clk_core`` edge, and the fabric request
       flop at the first ``clk_fabric`` edge after its synchronizer asserts
       (up to 2.5 ns). All pipelines clear in one edge because their clock
       gates open in reset.

8.4 Scan
--------

Every flop but the synchronizer stages is a scan flop. Chains stay inside one
clock domain, so no lockup latch is needed, and end on no synchronizer's first
stage. Clock gates take their test enable from ``scan_en``. The block holds no
other test-mode logic, so ``scan_mode`` is only passed in as the chip's test
strap. The reset synchronizers keep their functional form in test, because a
bypass multiplexer would let the raw reset reach the core's logic. The block has 20
chains: chain 0 holds the ``clk_fabric`` flops and chains 1 to 19 the
``clk_core`` flops, at most about 1,000 flops each.

9 Floorplan
===========

9.1 Outline and regions
-----------------------

The core is a 4:1 strip. At RTL freeze (commit 636ee61) the synthesized cell
and macro areas at 54% utilization gave a core of 502.416 x 125.280 um
(62,943 um2) inside a die of 506.736 x 129.600 um (65,673 um2). From then on
the floorplan takes this outline as given (``CORE_WIDTH`` and
``CORE_HEIGHT``), so that a later netlist cannot move it. All ten macros
stand in one row, 84 um tall, leaving a band of about 21 um above and below.
From west to east the strip holds the regions below.

.. list-table:: Regions
   :header-rows: 1
   :widths: 25 15 60

   * - Region
     - Width (um)
     - Contents
   * - West logic
     - about 107
     - ``ahb_regs``, ``param_sync``, ``tile_sequencer``, ``newton_step``,
       ``source_map``
   * - Coordinate buffer
     - about 52
     - both coordinate SRAMs face to face across a 12 um channel with the ring
       control, ``fetch_engine`` in the north band above
   * - Bank pairs 0 to 3
     - about 85 each
     - bank Ai mirrored, channel with ``filter_row`` i, bank Bi
   * - East end
     - 10
     - spare for repair

The north band carries the fill path from ``fs_rd_data`` to the SRAMs' upper
pins. The south band carries the filter from their lower pins, with
``filter_column`` and the output pins below the middle of the bank pairs.
Read-request pins sit on the north edge above ``fetch_engine``, the output
stream on the south edge, and AHB, strobe, clocks, resets and scan on the west
edge. Macros keep a 2 um halo and sit on the row grid. Back-to-back SRAMs
stand 4 um apart with a hard placement blockage between them.

The next table gives the local cell density of each region of the placed
design of release 1.1 (run r10), read by ``scripts/region_density.tcl``.

.. list-table:: Local density of the placed regions (r10)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Region
     - Area (um2)
     - Cells (um2)
     - Density
   * - West logic
     - 13,402
     - 2,892
     - 21.6%
   * - Coordinate-buffer channel
     - 1,009
     - 457
     - 45.3%
   * - North band over the coordinate buffer
     - 894
     - 590
     - 66.0%
   * - South band under the coordinate buffer
     - 982
     - 666
     - 67.8%
   * - Bank-pair channels 0 to 3
     - 1,221 each
     - 402, 329, 311, 210
     - 32.9%, 27.0%, 25.5%, 17.2%
   * - North bands of bank pairs 0 to 3
     - 1,595 each
     - 1,016, 634, 148, 37
     - 63.7%, 39.7%, 9.3%, 2.3%
   * - South bands of bank pairs 0 to 3
     - 1,751 each
     - 1,122, 362, 1,096, 308
     - 64.1%, 20.7%, 62.6%, 17.6%
   * - East end
     - 1,226
     - 0
     - 0%

The placer leaves the western half of the west logic region almost empty and
spreads the Newton step into the north bands over the coordinate buffer and
bank pairs 0 and 1, where its paths to the source map and the ring are short.
A region that held the Newton step in the west logic was tried (run r08). The
router keeps cells outside a region's group out of the region, so the clock
buffers of the Newton gates stood east of it, and clock skew rose from 21.6 ps
to 264.7 ps after the tree. The block therefore has no region or fence.

9.2 Power grid
--------------

Signals route on M1 to M7 and cross the SRAMs on M5 to M7. The grid has rails
on M1 and M2, straps on M5 and M6 that also reach the SRAMs' M4 pins, and a
mesh on M8 and M9 whose M9 straps are the block's supply pins. The static IR
limit is 3% per rail, with 6 mW for each 256x256 and 3 mW for each 256x128
SRAM.

9.3 Clock tree
--------------

Each clock is built by the tree builder from BUFx12f cells, with clock wires
priced as M5 and skew bounded to 25 ps. The root buffer stands beside its
clock pin on the west edge, so that the port's driver carries no long wire.
The SRAM clock pins leave the net before the tree is built, because the
builder would give them a tree of their own far ahead of the registers. After
the tree, each SRAM takes a buffer of its own, halfway to the tree branch near
its pin whose arrival lies closest to 130 ps ahead of the mean register
arrival at SS. Its 50 ps of hold are then met through the tree. Clock gates
are sinks of the main tree, and each has its own subtree below it.

The builder aims its slew at register clock pins only. The pins of its upper
levels, clock gates and tree buffers, have no aim, and the SRAM clock buffers
add wire to the branches that they tap. The ECO on the routed layout
therefore mends every clock net whose worst pin slew on extracted wires
exceeds 50 ps, the tree's ``-max_sink_slew``, at any corner
(``flow/clock_eco.tcl``): a net with several loads gets a second driver of
the same cell for the group of its loads farther from the first, and an SRAM
clock net's buffer moves along the line to its pin to where both wires carry
the same Elmore delay. A net whose driver is fed by a clock gate is left as
it is, since a second driver would load the gate's weak output. The ECO's
setup and hold repairs follow (run r12).

The tree of release 1.2 (run r12) has the figures below, from the clock
report and the SRAM lines of the tree step (estimated wires, before the ECO)
and from the clock-slew check of the routed layout, with release 1.1's
beside them. On the placement of release 1.2 the builder made 924 buffers
for ``clk_core`` against 676, and on the first layout of the release (r11),
without the clock ECO, the worst slew rose to 59.0 / 49.4 / 46.2 ps.

.. list-table:: Clock tree (r12, with r10)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - clk_core
     - clk_fabric
   * - Mean register arrival at SS / FF
     - 361.9 / 226.4 ps (368.0 / 228.5)
     - 214.3 / 133.9 ps (210.3 / 130.2)
   * - Register arrivals at SS
     - 349.5 to 375.7 ps (350.6 to 380.4)
     - 212.8 to 215.9 ps (208.7 to 211.6)
   * - Worst clock slew, SS / TT / FF, both modes
     - 50.7 / 42.2 / 40.9 ps (56.0 / 44.1 / 41.1)
     - within the same figures
   * - SRAM clock lead at SS
     - 1.8 to 87.4 ps (0.2 to 73.2), aim 130 ps
     -
   * - Hold delay cells at SRAM inputs
     - 63 (55)
     -

9.4 Hold
--------

Hold is repaired at both corners after the tree, after global routing and in
the ECO. The repair may use the kit's delay cells HB1xp67 to HB4xp67. Setup
is repaired to a margin of 10 ps, and hold to a margin over the SDC's 8 ps
hold uncertainty, which is the specification's own allowance for the chip's
clock. The hold margin covers what can differ between the block's timing as
a repair judges it and the timing that the chip will see, and it carries the
release bar of 1 ps on sign-off's hold.

The margin has three parts at each corner: the router's hold above the
sign-off command's (the optimism), the views' distance from the routed
netlist and the bar. The optimism is measured by ``make hold-optimism`` over
every endpoint that sign-off reads within 60 ps of the bar, port paths
included, at SS, TT and FF in both modes. Until release 1.3 the router timed
its own extraction, which gives the block's nets a median 1.14 times the
wire capacitance of the extraction that sign-off runs (96.5 pF against
89.1 pF in all). The longer data paths and the clock's earlier arrival at
the capture register read 6.28, 7.47 and 5.68 ps of optimism at SS, TT and
FF on release 1.3, worst at ``u_fetch_engine.fs_rd_ready`` from
``scan_in[10]``. The constraints that both read are the same: the driving
cell, the load, the input and output budgets, the uncertainty and the
derates. No setting of the router's extractor changes its result, so the
repairs of release 1.4 time the router on sign-off's parasitics instead
(``GATE_SPEF``, written by OpenROAD's extractor from the DEF with sign-off's
cut resistances), and so does ``make hold-optimism``. The next table gives
the parts on release 1.3's layout timed that way.

.. list-table:: Parts of the hold margin on sign-off's parasitics
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part
     - SS
     - TT
     - FF
   * - Optimism, worst over the window (port paths; register paths)
     - 0.01; 0.09 ps
     - 0.45; 0.12 ps
     - 0.01; 0.13 ps
   * - Views' distance (``make views-check``, release 1.3)
     - 1.00 ps
     - 1.00 ps
     - 0.75 ps
   * - Release bar on sign-off's hold
     - 1 ps
     - 1 ps
     - 1 ps
   * - Sum
     - 2.09 ps
     - 2.45 ps
     - 1.88 ps

What remains of the optimism is the port budgets' reference register at TT,
which the SDC's port-budget procedure picks among 11,116 clock sinks in the
router and 11,106 in sign-off (the SRAMs' clock pins), and under 0.13 ps of
delay calculation. The margin is the largest sum rounded up, 3 ps at every corner.
``make hold-margin`` holds every endpoint of the release layout to it in the
router's timing on sign-off's parasitics, and ``make hold-optimism`` fails
where the optimism, the views' distance and the bar exceed it at any corner.
On release 1.4 (run r14) the optimism is 0.16, 0.70 and 0.13 ps and the
views' distance 1.13, 1.13 and 0.75 ps, so 0.71, 0.17 and 1.12 ps of the
margin are left at SS, TT and FF. The layouts of releases 1.1 to 1.3 were
repaired to 4 ps on the router's own extraction, and their hold cells stay.

Release 1.1 repaired hold to 10 ps, a margin without such a derivation,
which cost 755 delay cells and 27 ps of setup floor in trials E and E0 of
r10. With the stock placement the 4 ps margin missed the setup bar at
sign-off (+30.3 ps, trial A of r11), and with the placement's repair kept
virtual it met it (+40.0 ps, trial B of r11, and the release layout of r12).

The next table gives the hold cells of the routed layout by the path that
they delay, read by ``scripts/hold_buffers.py``.

.. list-table:: Hold delay cells by class
   :header-rows: 1
   :widths: 28 14 14 14 30

   * - Class
     - Release 1.0 (r09)
     - Release 1.1 (r10)
     - Release 1.2 (r12)
     - Cause of what remains
   * - Shift path to a scan input
     - 622
     - 621
     - 331
     - links between two clock leaves
   * - Register or clock-gate input
     - 2,028
     - 3,151
     - 1,652
     - registers behind different clock gates
   * - Port path
     - 488
     - 371
     - 387
     - inputs with a zero minimum budget
   * - SRAM input
     - 3
     - 55
     - 63
     - the SRAMs' 50 ps hold, with less clock lead than the 130 ps aim; in
       r12 the clock ECO made two SRAM clocks 1 to 4 ps later
   * - Total
     - 3,141
     - 4,198
     - 2,433
     -

Shift paths between flops of one clock leaf meet hold through the flop's own
clock-to-output, so the chains are reordered after the tree to visit the
flops of each leaf in one run, with sibling leaves next to each other
(``flow/scan_reorder.tcl``). A register input behind another clock gate than
its source loses the 5% derate on the part of the two clock paths below their
common buffer, the 8 ps of uncertainty and the margin against the flop's
clock-to-output. ``scripts/hold_buffers.py`` does not tell a copy between two
registers from a path through logic, so the share of either in that class is
not known. An input with a minimum delay of 0 ps needs delay cells as well.

9.5 Transition limits
---------------------

Both modes limit clock transitions to 60 ps, the bar that sign-off holds at
the typical corner, and hold it at every corner. Data transitions are limited
to 160 ps, about a sixth of the core period (a fifth in the 1.2 GHz grade) and a characterization point of
the Liberty tables, whose own limit is 320 ps. The tree builder aims at 50 ps
at the sinks, and the repairs hold data to the limit.

9.6 Register copies
-------------------

The active coefficient registers, their copies in the Newton step and the
luma, chroma and vertical weight registers are considered for copying after
the first global placement. A register whose placed setup slack is under
``CLONE_SLACK`` (0 ps) is copied once for each cluster of loads that no
single copy can serve within 15 um or 12 loads. The others keep one driver.
The report (``3_clones.rpt``) lists every register with its slack. On the
layout of release 1.1 (r10), 20 of the 318 registers had a placed slack under
0 ps and got 61 copies. The largest fanout was 43 before copying and is 14
after it, by ``scripts/clone_fanout.py`` on the routed DEF.

10 Verification
===============

10.1 Reference model
--------------------

``model/`` holds a bit-exact model of sections 2 to 4 in integer arithmetic.
It writes the expected output of each testbench case into ``tests/cases/``,
whose format ``tests/cases/README.rst`` gives.

10.2 Source patterns
--------------------

The testbench's frame store returns, for each 4-byte pixel address ``A``, a
word given by the case's pattern. The model reads the same pattern.

.. list-table:: Source patterns
   :header-rows: 1
   :widths: 12 88

   * - Pattern
     - Pixel word at byte address A
   * - 0
     - ``w = A / 4``; ``h = (w * 2654435761) mod 2^32``; ``h ^= h >> 13``;
       ``h = (h * 1540483477) mod 2^32``; ``h ^= h >> 15``; word
       ``h & 0x3FFFFFFF``
   * - 1
     - ``col = ((A - FS_BASE) mod FS_STRIDE) / 4`` and
       ``row = (A - FS_BASE) / FS_STRIDE``. Y is ``(3 col + row) mod 1024``.
       C is ``(4 col) mod 1024`` in even columns and
       ``1023 - (4 (col - 1)) mod 1024`` in odd ones. Key is
       ``(16 row + col) mod 1024``.

10.3 Testbench runs
-------------------

The self-checking testbench compares every output beat with the model's
expected stream. Its runs are listed below.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it shows
   * - ``workload``
     - Two tile rows of eight tiles with an in-time frame store. Prints
       ``FIGURE cycles_per_pixel`` over all output beats (at most 4.0), and
       gives the activity for power.
   * - ``distortion``
     - Strong random lens and camera parameters across a tile-row boundary
       (review R3).
   * - ``late_fetch``
     - A late and bursty frame store with fetch times that grow from tile to
       tile (second review, case 2).
   * - ``backpressure``
     - Random ``out_ready``.
   * - ``edges``
     - Barrel distortion at the four frame edges and corners, the top and
       bottom tile rows of a full-height frame (R4, R5).
   * - ``chroma``
     - Identity lens on pattern 1 at quarter-pixel offsets, and odd columns
       (R1, second review case 1).
   * - ``clip``
     - A window over 64 rows and nine words, then the same frame twice with
       ``OUT_Y0`` at each end of the range that keeps every row's rounded
       target, where one row's sum lies on a rounding boundary.
   * - ``ahb``
     - Register access, error responses, writes during a parameter transfer,
       a strobe while busy, a strobe without COMMIT (second review case 3).
   * - ``reset_core``
     - Core reset in mid-traffic, a strobe in reset, a frame in the first
       cycle after it ends.
   * - ``reset_bus``
     - Bus reset in mid-frame and in each cycle of a transfer, and an AHB
       write and read in the first cycle after it (R6, R7, second review
       case 4). A key border frame comes first, and each dropped transfer of
       the toggle pair is followed by a strobe without COMMIT (review B4).
   * - ``reset_both``
     - Both resets together from a random start state.
   * - ``reset_min``
     - Each reset at its minimum length in each cycle of a parameter
       transfer.
   * - ``edges`` (key border part)
     - After the edge frames, ``KEY_ZERO`` set: windows over each edge and
       corner, a pixel whose source lies wholly outside, odd columns and
       chroma at both edges, a source of ``WIDTH`` 8 and ``HEIGHT`` 1, a
       clipped window, release 1.2 cases after a key border frame, and a frame
       with ``KEY_ZERO`` set followed by one with it clear (review B1, B6, B7).
   * - ``ahb`` (``BORDER`` part)
     - After the bus tests: ``BORDER`` reset value, reserved bits, readback,
       COMMIT cleared by a ``BORDER`` write, ERROR at ``0x058`` and above,
       ``ID``, strobes against ``BORDER`` and CTRL writes, and ``KEY_ZERO``
       changed during an open frame (review B3, B5, B7).
   * - ``ahb`` (offset ``0x00C`` part)
     - After the ``BORDER`` part: ERROR at ``0x00C`` for every transfer,
       ``ID`` ``0x4C445703``, and the tests ``ahb_hole_*`` of review
       findings C1 to C11 (release 1.4).

10.4 Own checks
---------------

The targets that the sign-off command does not measure are held by the
project's own scripts, which ``make signoff`` runs before the command. The
next table lists them.

.. list-table:: Own checks
   :header-rows: 1
   :widths: 22 30 48

   * - Target
     - Make target
     - Holds
   * - Stage slack balance
     - ``stage-slack``, ``stage-slack-probe``,
       ``stage-slack-probe-depthless``, ``stage-slack-probe-skipped``
     - every stage's routed worst setup slack within 150 ps of the others,
       every measured register with a depth (section 5) and no register
       skipped but the memory macros; the check fails on a probe that leaves
       one Newton depth light, on one that drops the filter's valid chain and
       on one that takes the scan rule off 20 registers
   * - ECO stage
     - ``eco``, ``eco-probe``
     - setup and hold at every corner at 0 or above after the ECO's last
       repair and routing; the stage fails on a path that no repair can meet
   * - Clock slew
     - ``clock-slew``
     - every pin of the clock network at or under the SDC's 60 ps, at SS, TT
       and FF in both modes
   * - Timing views
     - ``views-check``
     - each Liberty view's port timing against the routed netlist at its
       corner
   * - Utilization, SLVT share, copies, hold cells, placed cells
     - ``checks``
     - the outline and utilization, at most 25% SLVT cells, the copy report,
       the hold cells by class and the placed cells by origin
   * - Newton loop
     - ``newton-loop``
     - at most 64 cycles from guess in to solution back
   * - Guess FIFO
     - ``newton-fifo``, ``newton-fifo-probe``
     - pops when empty, after a clear and when full change nothing; fails on
       a copy whose not-empty flag stays high through a clear
   * - Newton saturation
     - ``newton-saturation``, ``newton-saturation-probe``
     - the Newton step equals the model on vectors that reach both ends of
       the ``x'`` and ``y'`` ranges; fails on a copy with a wrong upper limit
       of ``y'``
   * - Fetch addresses across a core reset
     - ``mutant-110``, ``mutant-110-probe``,
       ``mutant-110-probe-equivalent``
     - the fetch engine's request addresses and, across a core reset, the
       address pin; fails on a copy with mutant 110 and on one whose row step
       is always taken, and the script fails on a copy the test cannot tell
       apart
   * - Scan shift
     - ``scan-shift``
     - a pattern through every chain of the final netlist
   * - Four-state reset
     - ``reset-xcheck``, ``reset-xcheck-netlist``
     - no control output unknown after reset, in the RTL and the final
       netlist
   * - Floorplan and scan targets
     - ``check-floorplan``, ``region-density``
     - keep-outs, pin sides, macro orientation, chains and routing layers,
       and the local density of each region

11 Sizing
=========

.. include:: sizing.rst

12 Power and area recovery
==========================

.. include:: recovery.rst

13 Functional ECO of release 1.3
================================

.. include:: eco.rst

14 Metal-only ECO of release 1.4
================================

.. include:: eco_metal.rst

15 The 1.2 GHz grade
====================

.. include:: grade1200.rst

16 The 256x128-cache derivative
===============================

.. include:: derivative_m128.rst
