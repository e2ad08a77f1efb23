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

4 Findings on the key border mode
=================================

The release 1.3 change, register ``BORDER`` and the key border paragraph of
specification section 3.6, was read against specification sections 3.5 to
3.7, 4.4, 8.2, 8.3 and 10.3, interface sections 4 to 6 and integration
section 5. Each limit, error and mode change was worked through with numbers,
taking the release 1.2 registers as the timing reference. The fixes below are
proposed wording and are not yet in the specification.

.. list-table:: Findings on the key border mode
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - Window clipping moves pixels whose source lies outside the frame into
       it. A tile whose ``iy`` spans -1 to 70 (H = 2160) has RT = -2 and
       NR = 75 and is clipped to RT = 3 and NR = 64, so ``ys`` is limited to 4
       to 64. A pixel at ``ys`` = -1, wholly above the frame and of key 0
       unclipped, moves to ``ys`` = 4 and takes the key of rows 3 to 6 (1023
       for a uniform key). A tile whose ``ix`` spans -2 to 100 (W = 3840) has
       WL = 0 and NW = 14 and is clipped to WL = 2 and NW = 9, so ``xs`` lies
       in 19 to 81, every key tap of the tile lies inside the frame, and the
       pixel at ``xs`` = -2 shows the key of column 19. Neither document says
       that KEY_ZERO leaves these pixels opaque.
     - low
     - Add to the key border paragraph of section 3.6: "In a clipped tile the
       test uses the clipped position. A pixel that clipping moves into the
       frame therefore takes the key found there, even when its own source
       lies outside the frame, and a tile clipped in x has every key tap
       inside the frame. WINDOW_CLIPPED marks such a frame."
     - Run ``border_clip``: the windows of run ``clip`` and a tile with
       ``iy`` from -1 to 70, with KEY_ZERO set, compared with the model.
   * - B2
     - Section 3.6 claims that with KEY_ZERO at 0 every output is bit for bit
       that of release 1.2. A read of ``0x054`` now answers OKAY with 0 where
       release 1.2 gave a two-cycle ERROR, and ID reads ``0x4C445702``. An
       equivalence check against release 1.2 with KEY_ZERO tied to 0, as the
       sentence allows, fails on ``ahb_hresp``, ``ahb_hreadyout`` and
       ``ahb_hrdata``, and the release 1.2 ``ahb`` run fails at its ERROR
       probe of ``0x054`` and its ID read.
     - low
     - Replace the sentence's end with: "so with KEY_ZERO at 0 the output
       stream and the frame-store requests are bit for bit those of release
       1.2. The bus differs at ID, which reads 0x4C445702, and at 0x054,
       which answers OKAY where release 1.2 gave ERROR."
     - Run ``ahb`` with its ERROR probes at ``0x058`` and ``0xFFC``, ID
       ``0x4C445702`` and BORDER in the readback. The release 1.2 cases
       rerun with BORDER written to 0.
   * - B3
     - No document says in which cycle a write or a strobe acts. The host
       changes the key mode alone: COMMIT is still set from the last commit,
       and the pending and held sets hold set A with KEY_ZERO 0. It writes
       BORDER = 1 (address phase in cycle n, data phase in n + 1), then
       CTRL = 1 (n + 2 and n + 3). With ``frame_start`` first sampled high at
       the edge that ends cycle n + 3, a strobe taken as coming before the
       CTRL write starts a stale frame with KEY_ZERO 0, while the release 1.2
       registers act one edge later and copy the new set with KEY_ZERO 1. A
       pixel at ``xs`` = -0.5 with a uniform key of 1023 reads 1023 in one
       reading and 512 in the other. A strobe against the BORDER write
       itself gives the same pixels either way but a different START_STALE.
       Section 6 of the interface has no row for a strobe against a CTRL
       write.
     - medium
     - Add to interface section 5, after the definition of a strobe: "A write
       changes its register at the clk_fabric edge that ends its data phase,
       and a write to a parameter register clears COMMIT at that edge. A
       strobe acts at the edge after the one that first samples frame_start
       high, and its COMMIT test and copy see the registers as they stand
       before that edge." Replace the row "Strobe in the same cycle as a
       parameter write" with the case "Strobe that acts at the edge ending
       the data phase of a parameter or CTRL write" and the outcome "The
       COMMIT test and the copy see COMMIT and the pending set before the
       write. A strobe that acts one edge later sees the write."
     - Register test ``ahb_border``: ``frame_start`` first sampled at each
       edge from the BORDER write's address phase to two edges after the CTRL
       write's data phase, with START_STALE and the key of the
       ``xs`` = -0.5 column checked exactly at each.
   * - B4
     - A stale frame after a dropped transfer runs a set that never ran.
       Frame A ran with KEY_ZERO 0. The host writes BORDER = 1 and
       CTRL = 1, and a strobe copies the new set into the held set. A bus
       reset in the next ``clk_fabric`` cycle clears the request before the
       core has seen it, so no frame starts, as interface section 6 allows.
       The next strobe finds COMMIT cleared by the reset and runs the held
       set, with KEY_ZERO 1. Interface section 4.3 and integration section
       5.1 say that a stale frame runs the set of the frame before
       (KEY_ZERO 0). The pixel at ``xs`` = -0.5 reads 512 against 1023.
     - medium
     - Interface section 4.3, START_STALE: "a frame starts with COMMIT clear.
       The held set is not updated, so the frame runs with the set of the
       last strobe that found COMMIT set, even when a bus reset kept that
       strobe's frame from starting." Append to the interface section 6 row
       "Bus reset during a transfer": "When no frame starts, the held set
       keeps the copied set, and a later strobe with COMMIT clear runs it."
       Integration section 5.1: "A strobe with COMMIT clear starts the frame
       with the set of the last committed strobe and sets START_STALE."
     - Run ``reset_bus``: after each transfer offset whose frame did not
       start, a strobe without COMMIT, compared with the case of the dropped
       transfer, which differs from the frame before in BORDER.
   * - B5
     - Integration section 5.1 still tells the host to write ``0x010`` to
       ``0x050``, against interface section 4.2, which makes ``0x010`` to
       ``0x054`` the parameter registers. A host written from it never
       writes BORDER, so it cannot select the mode, and a host that once set
       KEY_ZERO keeps it in every later program. The pixel at ``xs`` = -0.5
       then reads 512 where the program expects 1023.
     - medium
     - Integration section 5.1, step 1: "Write the parameter registers
       (0x010 to 0x054). BORDER is written with the others, because a
       register that is left out keeps its last value."
     - Register test ``ahb_border``: a program with KEY_ZERO set, then one
       that writes BORDER to 0, each frame compared with the model.
   * - B6
     - The release 1.2 cases write ``0x010`` to ``0x050`` and CTRL only.
       A run that loads two cases, such as ``reset_bus`` (``small_b`` then
       ``small_a``), and starts with a key border case leaves BORDER at 1.
       The next case then runs with KEY_ZERO 1 against an expected stream
       made with 0, and fails at every pixel with a tap outside the frame.
     - low
     - The 15 release 1.2 cases are locked and cannot gain a BORDER write.
       The testbench writes BORDER to 0 before each case without one
       whenever its register model holds a pending KEY_ZERO.
     - Run ``edges``, whose key border part runs four release 1.2 cases
       each after a key border frame, and run ``reset_bus`` with a key
       border case loaded first.
   * - B7
     - No run of specification section 10.3 writes BORDER. A filter that
       ignores KEY_ZERO, or one that judges the key taps of an odd column at
       the even column's position as it does for Cr, passes every run.
     - medium
     - Add two runs to the table of section 10.3. Run ``border`` shows
       "KEY_ZERO set, identity lens on pattern 1 with the frame's columns at
       offsets of -2, -1.5, -0.5 and W - 0.5 and its rows at -1, -0.5 and
       H - 0.5, the four corners, odd columns at both edges, a source of
       WIDTH 8 and HEIGHT 1, and the same frames with KEY_ZERO clear." Run
       ``ahb_border`` shows "BORDER reset, reserved bits, readback, COMMIT
       cleared by a BORDER write, ERROR at 0x058 and above, ID, strobes against
       BORDER and CTRL writes, and KEY_ZERO changed during an open frame."
     - Runs ``border``, ``border_clip`` and ``ahb_border``.

The runs ``border`` and ``border_clip`` named above are the key border part
of run ``edges``, and ``ahb_border`` is the ``BORDER`` part of run ``ahb``,
because the sign-off bench takes twelve runs at most. Each can still be run
alone with ``+test``.

The following cases were worked through and found sound.

* KEY_ZERO changed between frames takes effect at the next committed start.
  Changed during an open frame, it changes only the pending set and clears
  COMMIT, and the open frame keeps its active set.
* A bus reset during an AHB write to BORDER loses the write. BORDER then
  reads 0, and the held value is kept.
* The clamped positions ``xs`` = -2 and W and ``ys`` = -1 and H put their one
  nonzero weight, W1(0) = 4096, on a tap outside the frame, so the key is
  exactly 0 for any source. At ``xs`` = -0.5 or W - 0.5 a uniform key of 1023
  gives 512.
* A tap outside in both axes reads 0 by the "or" of the rule. A uniform key
  of 1023 gives 256 at (-0.5, -0.5), and 1023 with KEY_ZERO clear.
* Between ``xs`` = -2 and -1 only column 0 is touched, through W3, which is
  never positive. A uniform key gives 0. A key of 1023 in source row 1 alone
  gives 6 at (-1.28, -0.33), the product of two negative lobes, as the rule
  gives it (0 with KEY_ZERO clear).
* A source of WIDTH 8 and HEIGHT 1 has ``xs`` in -2 to 8, ``ys`` in -1 to 1,
  NW = 1 and window rows -2 to 3, all fetched as row 0. At column 3 a uniform
  key of 1023 gives 1023, 887, 575 and 0 at ``ys`` = 0, 0.25, 0.5 and 1.
* The key of an odd column is filtered at its own position with Y (table of
  section 3.6), and only Cr comes from the even column. Both edges follow.
* Reserved bits of BORDER read 0 and ignore writes, and a write with them set
  still clears COMMIT. A read returns the pending value.
* ``0x058`` to ``0xFFF`` and ``0x055`` to ``0x057`` get ERROR, and an erroneous
  write leaves COMMIT as it was.
* ID reads ``0x4C445702``. Every earlier release read ``0x4C445701``.
* A core reset clears the held and active KEY_ZERO, and a stale frame after it
  has no tiles.
