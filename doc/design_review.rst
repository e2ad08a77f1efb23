==============================
Lens-distortion warper: review
==============================

.. ===========================================================================
.. design_review.rst
.. Faults found in the plan and their fixes
.. ===========================================================================

1 Scope
=======

The plan was read against the requirements alone, by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Only faults that a failing case shows are listed. Each was fixed in
the specification before the RTL was written, and each names the testbench
run or flow result that covers it.

2 Findings on the first plan
============================

The findings on the first plan are listed below.

.. list-table:: Findings on the first plan
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Chroma filtered at the luma phase. At x = 100.5 the Cb position is
       50.25, so Cb samples 100, 100, 900, 900 give 262.5, not the 500 of
       the luma weights.
     - high
     - The chroma phase comes from x / 2, rounded from seven to six fraction
       bits, with its own weight set sent to every row slice.
     - Run ``chroma`` (pattern 1 ramps at offsets 0, 0.25 and 0.75),
       compared beat by beat with the model.
   * - R2
     - The 48 priming slots of each tile row stalled the output for 192
       cycles at every row start (4.003 cycles a pixel over a frame).
     - high
     - The Newton pipeline accepts a pixel every second cycle, and the next
       row's priming uses the free slots of the current row's last tile.
     - Run ``workload`` over two tile rows, ``FIGURE cycles_per_pixel`` at
       most 4.0 over all its beats.
   * - R3
     - One solution FIFO carried column 3839 of a tile row into the next row,
       where column -2 took a guess 3,842 columns away.
     - medium
     - Priming solutions go to their own seed FIFO, and the last column of a
       row pushes nothing.
     - Runs ``distortion`` and ``workload`` across a tile-row boundary,
       compared with the model.
   * - R4
     - An unsigned 12.6 source coordinate clamped at 0 cannot repeat edge
       pixels. At x = -0.5 with pixels 600 and 200 the repeat gives 625 and
       the clamp 600.
     - medium
     - Source coordinates are signed 13.6, clamped to -2 to W and -1 to H,
       and the edge repeat is done on tap indices in each plane.
     - Run ``edges`` (barrel and pincushion over a whole small frame),
       compared with the model.
   * - R5
     - With window rows clamped to the frame, y = 0.25 needed row -1 from
       bank 3 (stale data), and the repeated row 0 needed bank 0 twice.
     - medium
     - Window rows are not clamped. A row outside the frame is fetched as the
       edge row, so the four tap rows lie in four banks.
     - Run ``edges``, top and bottom tile rows.
   * - R6
     - After an odd number of frame starts, a reset of one domain alone left
       the toggle handshake unequal: AHB writes were held through the core
       reset, and the core started a frame that no strobe asked for.
     - high
     - The handshake flops on both sides are cleared by either reset, each
       released in its own domain. A strobe while the core is in reset is
       dropped and flagged, and AHB writes never wait.
     - Runs ``reset_core``, ``reset_bus`` and ``reset_min``.
   * - R7
     - A two-stage synchronizer on the AHB reset kept the slave in reset for
       two edges after release, so a write in the first cycle after reset was
       lost.
     - high
     - ``ahb_hresetn`` is used directly in the fabric domain as a synchronous
       reset, and synchronized only where it enters the core.
     - Run ``reset_bus``, AHB write and read in the first cycle after release.
   * - R8
     - Flops with a synchronous reset behind a stage clock gate got no edge in
       reset, since the gate's enable came from a valid that was itself in
       reset, so ``out_valid`` stayed unknown.
     - high
     - The clock-gate wrapper opens the gate during its domain's reset.
     - Four-state reset simulation, no control output unknown after reset.
   * - R9
     - One multiplier per product (31) needed 28,000 to 34,000 cells and put
       the block 16% over its planned size.
     - high
     - Each multiplier serves two products on alternate cycles, about 16 in
       all.
     - Cell count per unit at the first synthesis (specification section
       11).
   * - R10
     - A 45 um coordinate-buffer region left 1.6 um of rows between the two
       SRAMs for 4,500 cells of ring and fetch control.
     - medium
     - The region is 52 um with a 12 um channel, and ``fetch_engine`` sits in
       the north band above it.
     - Placed floorplan, local density of each region.

3 Findings on the second reading
================================

A second reading of the plan found four more faults, all of which held for
the plan as written. They are listed below.

.. list-table:: Findings on the second reading
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With an identity lens, odd column 101 carries Cr but was filtered at
       x / 2 = 50.5, blending Cr samples 49 to 52, although Cr is sited at
       the even column and must equal sample 50. A model written from the
       same plan shares the fault.
     - high
     - An odd column carries Cr filtered at the source position of the even
       column to its left, computed with that column and held for it.
     - Run ``chroma`` at offset 0 (odd columns equal the Cr sample of the
       even column) and the model's own check of that case.
   * - S2
     - Pixels are issued at the rate the filter uses them, so the ring never
       fills. A fetch of 1,200 cycles after one of 500 stalled the filter for
       700 cycles (4.006 cycles a pixel over two tile rows).
     - medium
     - At frame start the filter waits until tile 1's coordinates are also
       written, so later fetches have one tile time less the pipeline depth.
     - Run ``late_fetch`` with fetch times that grow from tile to tile.
   * - S3
     - A strobe between two parameter writes started a frame with new k1 and
       k2 and old k3, p1 and p2, with no flag.
     - high
     - ``CTRL.COMMIT`` is cleared by any parameter write and set by the host
       after its last one. A strobe that finds it clear starts the frame with
       the held set unchanged and sets START_STALE.
     - Run ``ahb``, strobe without COMMIT.
   * - S4
     - A bus reset during a parameter transfer cleared the pending set while
       the core was loading it, so the core could run a frame with a mixture.
     - high
     - The strobe copies the pending set into a held set, which only the core
       reset clears. The core loads the held set, never the pending one.
     - Run ``reset_bus``, bus reset in each cycle of a transfer.
