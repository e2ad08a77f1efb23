==================
Key border cases
==================

.. ===========================================================================
.. README.rst
.. Testbench cases of the key border mode
.. ===========================================================================

With ``BORDER.KEY_ZERO`` set, each key tap whose unclamped source column or
row lies outside the source frame reads zero, while the Y, Cb and Cr taps
still repeat the edge samples (section 3.6 of the specification). The cases
here check that mode at every edge and corner of the frame. Every ``*.hex``
file is written by ``model/make_cases.py`` from the reference model in the
format of ``tests/cases/README.rst`` and must not be edited by hand.

1 Cases
=======

The cases are listed below. "Keys changed" counts the output pixels whose key
differs from that of the same frame with ``KEY_ZERO`` at 0. Y and C equal those
of ``KEY_ZERO`` 0 in every case, as do the windows and the frame flags.

.. list-table:: Cases
   :header-rows: 1
   :widths: 20 30 7 7 28 8

   * - Case
     - Exercises
     - Frames
     - Beats
     - Expected key
     - Keys changed
   * - ``border_left``
     - Left edge, rows inside the frame
     - 1
     - 256
     - Taps in columns -3 to -1 read zero. The first four output columns
       sit at the -2 px clamp and read zero.
     - 408
   * - ``border_right``
     - Right edge, rows inside the frame
     - 1
     - 256
     - Taps in columns 64 to 66 read zero. The last four output columns sit
       at the ``W`` clamp and read zero.
     - 310
   * - ``border_top``
     - Top edge, columns inside the frame
     - 1
     - 256
     - Taps in rows -2 and -1 read zero. The first four output rows sit at
       the -1 px clamp and read zero.
     - 596
   * - ``border_bottom``
     - Bottom edge, columns inside the frame
     - 1
     - 256
     - Taps in rows 32 to 34 read zero. The last four output rows sit at the
       ``H`` clamp and read zero.
     - 602
   * - ``border_top_left``
     - Top left corner, with the adjacent edges and one inner tile
     - 1
     - 512
     - As the left and top cases, and taps outside in both axes read zero.
     - 896
   * - ``border_top_right``
     - Top right corner
     - 1
     - 512
     - As the right and top cases.
     - 795
   * - ``border_bottom_left``
     - Bottom left corner
     - 1
     - 512
     - As the left and bottom cases.
     - 884
   * - ``border_bottom_right``
     - Bottom right corner
     - 1
     - 512
     - As the right and bottom cases.
     - 814
   * - ``border_outside``
     - Sources wholly outside, one tile on each clamped corner at phase 0
     - 1
     - 512
     - Every key is zero. Y and C repeat the corner pixel and its chroma
       pair.
     - 2,048
   * - ``border_toggle_on``
     - ``KEY_ZERO`` set, barrel lens over the top tile row
     - 1 of 2
     - 512
     - Keys at the left, top and right edges read zero taps.
     - 625
   * - ``border_toggle_off``
     - ``KEY_ZERO`` cleared in the next frame, with reserved bits set
     - 2 of 2
     - 512
     - Edge samples repeat as in release 1.2. The beats equal the first 512
       of ``tests/cases/edges_barrel.hex``.
     - 0
   * - ``border_chroma``
     - Pattern 1 across the left and right edges, both chroma planes
     - 1
     - 256
     - Keys at both edges read zero taps, while Cb and Cr repeat the edge
       pair.
     - 128
   * - ``border_single_row``
     - Source of ``WIDTH`` 8 and ``HEIGHT`` 1
     - 1
     - 256
     - Only row 0 lies in the frame, so every key tap in another row reads
       zero. The key is zero where ``ys`` sits at the -1 or 1 px clamp.
     - 1,023
   * - ``border_clip``
     - Windows of nine words and 64 rows in every tile
     - 1
     - 512
     - Column clipping moves the clamped pixels of both sides into the frame,
       so their keys read the frame. Row clipping keeps ``RT`` at -2 in the
       top tile row, so output row 0 still loses rows -2 and -1. At the
       bottom the clipped pixels sit at row 124 with phase 0, so the taps in
       rows 125 and 126 carry no weight.
     - 63

2 Geometry
==========

All cases but the toggle pair use the identity lens at focal 256 about the
source centre. Output pixel ``(x, y)`` then samples source position
``(L + x Sx, T + y Sy)`` exactly, clamped to ``[-2, W] x [-1, H]``. The values
are given in the next table. Every source is read at ``FS_BASE`` ``0x00400000``
with a stride of ``4 W`` bytes (32 at the least).

.. list-table:: Geometry
   :header-rows: 1
   :widths: 22 12 8 14 12 14 10 8

   * - Case
     - Source
     - Pattern
     - L
     - Sx
     - T
     - Sy
     - Tiles
   * - ``border_left``
     - 64 x 32
     - 0
     - -3
     - 21/64
     - 6
     - 21/64
     - 1 x 2
   * - ``border_right``
     - 64 x 32
     - 0
     - 54.828125
     - 21/64
     - 6
     - 21/64
     - 1 x 2
   * - ``border_top``
     - 64 x 32
     - 0
     - 20
     - 21/64
     - -2
     - 21/64
     - 2 x 1
   * - ``border_bottom``
     - 64 x 32
     - 0
     - 20
     - 21/64
     - 28.078125
     - 21/64
     - 2 x 1
   * - ``border_top_left``
     - 64 x 32
     - 0
     - -3
     - 21/64
     - -2
     - 21/64
     - 2 x 2
   * - ``border_top_right``
     - 64 x 32
     - 0
     - 44.328125
     - 21/64
     - -2
     - 21/64
     - 2 x 2
   * - ``border_bottom_left``
     - 64 x 32
     - 0
     - -3
     - 21/64
     - 22.828125
     - 21/64
     - 2 x 2
   * - ``border_bottom_right``
     - 64 x 32
     - 0
     - 44.328125
     - 21/64
     - 22.828125
     - 21/64
     - 2 x 2
   * - ``border_outside``
     - 32 x 16
     - 0
     - -1245
     - 40
     - -302.5
     - 20
     - 2 x 2
   * - ``border_chroma``
     - 64 x 32
     - 1
     - -2.5
     - 69/64
     - 8.25
     - 69/64
     - 2 x 1
   * - ``border_single_row``
     - 8 x 1
     - 0
     - -2.5
     - 11/64
     - -1.25
     - 11/64
     - 2 x 1
   * - ``border_clip``
     - 160 x 125
     - 0
     - -10
     - 197/64
     - -0.5
     - 65/16
     - 2 x 2

Tiles are given as columns by rows, from tile row 0 without ``ALTERNATE``. The
toggle pair takes the lens, camera and source of ``edges_barrel`` (a 128 x 48
source at focal 90) with four tiles of tile row 0.

3 Register writes
=================

Every case holds 19 register writes, in the order of the next table. A case
writes ``BORDER`` also where ``KEY_ZERO`` is 0, because the pending set keeps
the value of the last write across frames.

.. list-table:: Register writes of a border case
   :header-rows: 1
   :widths: 15 20 65

   * - Writes
     - Address
     - Data
   * - 1 to 17
     - ``0x010`` to ``0x050``
     - K1 to TILES in address order, as in ``tests/cases``
   * - 18
     - ``0x054``
     - ``BORDER``: ``0x00000001`` in every case but ``border_toggle_off``,
       which writes ``0xFFFFFFFE`` (``KEY_ZERO`` clear, reserved bits set)
   * - 19
     - ``0x004``
     - ``CTRL`` with ``COMMIT`` set (``0x00000001``)

A read of ``BORDER`` after ``border_toggle_off`` returns ``0x00000000``,
because reserved bits read as zero.

4 Running order
===============

``border_toggle_on`` and ``border_toggle_off`` must run back to back without a
reset, each committed and started as a frame of its own, so that
``KEY_ZERO`` is set in one frame and cleared in the next. The other cases can
run in any order.

The cases in ``tests/cases`` carry no ``BORDER`` write. Such a case that
follows a border case must be preceded by a bus reset or by a write of 0 to
``BORDER``, or it will run with ``KEY_ZERO`` still set.

5 Regeneration
==============

The cases are written again with the command below, from the repository root.

.. code-block:: text

   python3 model/make_cases.py --border eco/cases

The next command writes them into a scratch folder and compares. It prints
nothing when the files are current.

.. code-block:: text

   rm -rf /tmp/border_cases_check && mkdir /tmp/border_cases_check && \
   python3 model/make_cases.py --border /tmp/border_cases_check > /dev/null && \
   diff -r -x README.rst eco/cases /tmp/border_cases_check

``python3 model/make_cases.py DIR`` without ``--border`` still writes only the
cases of ``tests/cases``.
