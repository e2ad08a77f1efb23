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

5 Findings on the ERROR at offset 0x00C
=======================================

The release 1.4 change, the ERROR response at ``0x00C`` and ID
``0x4C445703``, was read against interface sections 4 to 6, plan sections 8.2,
8.3, 10.3 and 14.1, and the AHB-Lite rules for a two-cycle ERROR, for
``ahb_hready`` and for a master that continues or cancels after an ERROR. The
release 1.3 ``ahb_regs.v`` and ``param_sync.v`` were taken as the timing
reference, and ``eco/rtl14.patch`` was applied to a copy of them. Each case
was worked cycle by cycle and then run in a short simulation of both releases
side by side, with the same trace from the simulator and from Icarus. In the
table, A is the address phase of the transfer to ``0x00C``, B and C are the
first and second ERROR cycles, and D is the cycle after C. The RTL does what
the text says on every bus case. It departs from the text only where a strobe
meets a bus reset (C3), as release 1.3 did. The faults lie in the text, in one
claim of plan section 14.1 and in the testbench, and none of the proposed
fixes needs a change to the layout. The proposed wording of C3, C6, C8, C9,
C10 and C11 is in the interface and the plan, and each test named in the
last column is part of run ``ahb`` (selectable alone as ``ahb_hole``).

The findings are listed below.

.. list-table:: Findings on the ERROR at 0x00C
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Read of ``0x00C`` in A, then a write of 0 to CTRL with COMMIT set.
       Presented from B on and held into C, the CTRL write is not sampled in
       B (``ahb_hready`` low) and is taken in C, with ``ahb_hreadyout`` and
       ``ahb_hresp`` at 0 and 1 in B, 1 and 1 in C, and 1 and 0 in D. COMMIT
       clears at the edge ending D. Presented first in D, it clears COMMIT
       one edge later. A master that cancels with IDLE in C writes nothing
       and COMMIT stays 1. Interface section 4.1 covers all three, since it
       decodes only when ``ahb_hready`` is high.
     - low
     - None. The text and RTL agree, and the response flops do not depend on
       the transfer that follows.
     - ``ahb_hole_ctrl_follow`` drives a read of ``0x008``, a read of
       ``0x00C`` and a write of 0 to CTRL held from B into C, then the same
       with the CTRL write first in D, then with IDLE in C. It checks both
       response signals in B, C and D and reads CTRL back (0, 0, 1).
   * - C2
     - Strobe during the ERROR of a write to ``0x00C``, acting at the edge
       ending A, B, C or D. With COMMIT set and K1 pending at ``0x100``, each
       strobe copies K1 into the held set and START_STALE stays clear. With
       COMMIT clear, K1 pending at ``0x200`` and write data 1 in B (a CTRL
       write with a wrong pointer), each strobe starts the frame with the
       held set unchanged and sets START_STALE. The ERROR write never
       reaches COMMIT or the pending set.
     - low
     - None. Interface sections 4.1 and 5 give the outcome and the RTL
       follows it, as release 1.3 did for its OKAY write to ``0x00C``.
     - ``ahb_hole_strobe_error`` drives the write to ``0x00C`` with
       ``frame_start`` first sampled at each edge from A - 1 to C, once with
       COMMIT set and once clear. It checks START_STALE, BUSY and each
       frame's stream against the model for the committed or the held set.
   * - C3
     - Bus reset in the second ERROR cycle. COMMIT is set, K1 is pending at
       ``0x12345``, the held K1 is ``0x777``, no frame is open and the core
       is out of reset. ``ahb_hresetn`` is low at the edge ending C, where a
       strobe also acts. The ERROR completes in C (1 and 1), but the strobe
       is dropped with no copy, no frame and no flag, because ``take`` is
       gated by ``ahb_hresetn`` and the same edge clears STATUS. A
       ``frame_start`` edge first sampled while ``ahb_hresetn`` is low is no
       strobe at all. Interface section 5 says that this strobe starts a
       frame and copies the pending set, and section 6 has no row for it.
       The next strobe with COMMIT clear runs K1 ``0x777``, although section
       4.3 says that a stale frame runs the set of the last strobe that found
       COMMIT set, which is the dropped one. With the reset low at the edge
       ending B instead, C shows 1 and 0, as interface section 2 says.
       Release 1.3 behaves the same.
     - medium
     - Interface section 5: "A strobe starts a frame when no frame is open,
       the core is out of reset and ``ahb_hresetn`` is high." Add a row to
       section 6, case "Strobe that acts at an edge at which ``ahb_hresetn``
       is low", outcome "Dropped with no flag, because the same edge clears
       STATUS. The held set is not updated. A ``frame_start`` edge first
       sampled while ``ahb_hresetn`` is low is not a strobe." Section 4.3,
       START_STALE: "the frame runs with the set of the last strobe that was
       taken with COMMIT set".
     - ``ahb_hole_reset_error`` drives a read of ``0x00C`` and a CTRL write
       held from B, with ``ahb_hresetn`` low at the edge ending C in one pass
       and at the edge ending B in another, and ``frame_start`` first sampled
       at the edge ending B. It checks both response signals per cycle, BUSY
       0 and no ``frame_go``, STATUS and CTRL 0 after release, and a later
       strobe without COMMIT that sets START_STALE and runs the set with K1
       ``0x777``.
   * - C4
     - ``0x00C`` with ``ahb_hsize`` 0, 1, 3 and 4 to 7, the unaligned
       ``0x00D``, ``0x00E`` and ``0x00F``, and ``0x80C`` and ``0xF0C`` all
       got ERROR in release 1.3 and still do. Over all 4,096 addresses the
       patch adds ERROR only at ``0x00C``, and only a 32-bit transfer there
       changes. The patch compares ``ahb_haddr[11:2]`` with 3, although every
       address with a bit of 11:7 set is already above ``0x054``.
     - low
     - None. The text and RTL agree. Comparing ``ahb_haddr[6:2]`` alone gives
       the same ERROR set on every address and uses fewer spare cells on the
       path from ``ahb_haddr`` to the response flops, which has 1.25 ns of its
       2.5 ns taken outside the block.
     - ``ahb_hole_neighbors`` drives a read and a write of each address and
       size above, each followed by reads of CTRL, STATUS and K1. It checks
       ERROR on each and unchanged readback.
   * - C5
     - ``ahb_hready`` low from another slave. A write to ``0x00C`` shown in a
       cycle with ``ahb_hready`` low and replaced by IDLE when it rises gets
       no response and ``ahb_hreadyout`` stays 1. A read of ``0x00C`` shown
       during another slave's wait and held is taken in the cycle in which
       ``ahb_hready`` is high, and its first ERROR cycle follows that cycle.
       Interface section 4.1 gives both.
     - low
     - None. The text and RTL agree. Decoding is gated by ``ahb_hready``, as
       in release 1.3.
     - ``ahb_hole_hready`` drives ``ahb_hready`` from the testbench. It shows
       ``0x00C`` in a low cycle then IDLE, then a transfer to another slave
       with two wait states during which a read of ``0x00C`` is held, then a
       read of K1. It checks no ERROR in the first part, ERROR in the two
       cycles after the rise in the second, and the K1 value.
   * - C6
     - ID read in C returns ``0x4C445703`` with OKAY in D, as the text says.
       The testbench still expects ``0x4C445702`` (``eco/tb.patch``), so run
       ``ahb`` fails at its first ID read on the release 1.4 RTL. No run of
       plan section 10.3 probes ``0x00C``, and ``queue_all_readback`` skips
       it, so once ``ID_VALUE`` is updated a netlist that still answers OKAY at
       ``0x00C`` passes every run.
     - medium
     - Plan section 10.3, row ``ahb``: add "ERROR at ``0x00C`` for every
       transfer, and ``ID`` ``0x4C445703`` (release 1.4)". The testbench's
       ``ID_VALUE`` becomes ``0x4C445703``.
     - ``ahb_hole_id_read`` drives a read of ``0x00C`` then a read of ID in
       C, and a write to ``0x00C`` then a read of ID in D. It checks ERROR,
       then OKAY with ``0x4C445703`` in each ID data phase.
   * - C7
     - Write to ``0x00C`` with a wrong pointer, once with ``0xFFFFFFFF``
       while START_STALE is set (a W1C meant for STATUS), once with 0 while
       COMMIT is set and KEY_ZERO is 1 (a parameter or CTRL write). START_STALE,
       COMMIT, BORDER and every pending register keep their values, and a
       strobe afterwards copies the set as before. Release 1.3 also left them,
       since index 3 is neither STATUS nor a parameter.
     - low
     - None. Interface section 4.1 says that an ERROR leaves every register,
       COMMIT and the sticky flags as they were, and the RTL does so.
     - ``ahb_hole_wrong_pointer`` sets START_STALE, COMMIT and BORDER, writes
       ``0xFFFFFFFF`` and 0 to ``0x00C``, and checks ERROR, then STATUS,
       CTRL, BORDER and every parameter register by readback.
   * - C8
     - ``ahb_hrdata`` in B and C. Section 4.1 says that the read data "carry
       no value", which a testbench can read as 0. The RTL drives the last
       OKAY register, for example ``0x00012345`` after a read of K1 or the
       sticky bits after a read of STATUS, where release 1.3 drove 0 for
       ``0x00C``.
     - low
     - Interface section 4.1: replace "and the read data of its two cycles
       carry no value" with "and ``ahb_hrdata`` is not defined in its two
       cycles".
     - ``ahb_hole_rdata_error`` drives a read of K1 (``0x00012345``) then a
       read of ``0x00C``, and a read of STATUS with a sticky bit set then a
       read of ``0x00C``. It checks ERROR, leaves ``ahb_hrdata`` unchecked in
       B and C, and checks the next OKAY read.
   * - C9
     - Plan section 14.1 says that every other transfer and every output is
       bit for bit that of release 1.3. After a read of K1, a read of
       ``0x00C``, two IDLE cycles and a read of ``0x058``, release 1.3 drives
       0 on ``ahb_hrdata`` from B until the next OKAY transfer, since it took
       index 3. Release 1.4 keeps K1 and drives ``0x00012345`` there, in the
       ERROR cycles of ``0x058`` as well. An equivalence check against
       release 1.3 that excludes only the transfers to ``0x00C`` fails on
       ``ahb_hrdata``.
     - low
     - Plan section 14.1: "Every other transfer gets the response and read
       data of release 1.3, and every other output is bit for bit that of
       release 1.3. ``ahb_hrdata`` differs only where it is not defined,
       from the transfer to ``0x00C`` until the next OKAY transfer." If the
       RTL must match instead, the index flop can also be loaded on a 32-bit
       transfer to exactly ``0x00C``, at the cost of more spare cells.
     - ``ahb_hole_rdata_after`` drives the sequence of the failing case, then
       a read of K1. It checks ERROR at ``0x00C`` and ``0x058`` and
       ``0x00012345`` in the data phase of the last read.
   * - C10
     - INCR burst of reads from ``0x008``: NONSEQ ``0x008``, SEQ ``0x00C``,
       SEQ ``0x010``, SEQ ``0x014``. The SEQ beat at ``0x00C`` gets ERROR,
       and a master that continues has ``0x010`` and ``0x014`` served with
       OKAY. A debugger that dumps ``0x000`` to ``0x054`` in one burst now
       faults midway, where release 1.3 completed. IDLE and BUSY to
       ``0x00C`` get OKAY with no wait, and ``0x008`` and ``0x010`` answer
       OKAY. Section 4.2 tells a walk to skip ``0x00C`` but does not mention
       bursts, and section 4.1 does not give the response to IDLE and BUSY.
     - low
     - Interface section 4.1, after the first sentence: "IDLE and BUSY
       transfers get OKAY with no wait state, and SEQ and NONSEQ are decoded
       alike." Section 4.2, end of the last paragraph: "A burst that crosses
       ``0x00C`` gets ERROR on that beat, and the following beats are
       decoded as usual."
     - ``ahb_hole_burst`` drives the burst of the failing case, continued and
       then cancelled after the ERROR, and IDLE and BUSY to ``0x00C`` with
       write data ``0xFFFFFFFF``. It checks the response of each beat, the
       read data of ``0x008``, ``0x010`` and ``0x014``, and that CTRL and
       STATUS are unchanged.
   * - C11
     - Section 4.2 says that only offsets ``0x000`` to ``0x008`` and
       ``0x010`` to ``0x054`` answer OKAY. A write to ID at ``0x000`` and any
       transfer other than 32 bits get ERROR there too, so a driver written
       from that sentence can take an ID write as legal.
     - low
     - Interface section 4.2: "From release 1.4 on, only 32-bit transfers to
       offsets ``0x000`` to ``0x008`` and ``0x010`` to ``0x054`` answer OKAY,
       except a write to ID."
     - ``ahb_hole_map_walk`` reads and then writes every word from ``0x000``
       to ``0x058``, each register written with its own readback. It checks
       OKAY on the reads of ``0x000`` to ``0x008`` and ``0x010`` to ``0x054``
       and on the writes of ``0x004``, ``0x008`` and ``0x010`` to ``0x054``,
       and ERROR on every other transfer.

6 Findings on the 1.2 GHz grade
===============================

Plan section 15 and the sections that it touches were read against the
requirements alone, at 833.333 ps, for failures between the parts: the
deeper source map under stall and backpressure, the neighbour-solution loop,
frame start and parameter take-over, scan and clock gating, and the budgets
at the ports and in the flow. The Newton loop (30 of 64 cycles, counted in
cycles), the issue count and both FIFOs, frame start (a new strobe waits for
the last beat of the frame), scan chain lengths and the copies' reset showed
no fault. The findings are listed below, with the run of the grade that
settled each where one did (trial G of run r15, the layout of section 15.8
before its last changes).

.. list-table:: Findings on the 1.2 GHz grade
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - With ``sm_valid`` one cycle later, an odd pixel can arrive in frame
       cycle 3 or 7. A buffer that kept one staged word and wrote it one
       cycle late would take the next even pixel into the word before the
       write, and the plan gave neither the write cycle nor the worst depth
       ``D`` from issue to ring write.
     - medium
     - Section 15.3 states the structure (the even pixel is copied into the
       word when the odd one arrives, and the pending write waits at most
       five cycles against eight to the next odd pixel) and the worst ``D``
       of 41 cycles, and section 4.5's fetch lead follows from it.
     - ``make coord-ring``: 3,072 pixels from every frame cycle, with gaps,
       stalls and a full ring, every one of 1,536 writes checked at the
       SRAM pins; ``make coord-ring-probe`` fails on a copy that loads the
       odd pixel into the even half.
   * - D2
     - ``out_ready`` reaches the enables of the packer's head and spare
       clock gates, whose clock pins lead their registers after the tree, so
       the registers' placed slack says nothing of those checks.
     - medium
     - None needed. Sign-off times the gates' enables against their own
       clock pins: +51.2 ps (spare) and +60.7 ps (head) at SS in trial G,
       and ``frame_done_q`` +29.2 ps. Section 15.4 says how they are timed.
     - Sign-off ``slack`` at SS in ``func`` on every layout of the grade.
   * - D3
     - Newton depths 1 and 10 stay at -46.5 ps at placement, beyond the 5%
       that section 15.3 set itself, and the stage rests on the repair.
     - medium
     - Section 15.3 says that the first stages of the multipliers rest on
       the repair and why the extra stage and the guess copies were not
       taken; section 15.8 gives the routed figure.
     - Sign-off ``slack``; ``make stage-slack`` on the routed layout.
   * - D4
     - The plane-flag copies were justified by trials that differ in more
       than the copies, and their count read as four in all.
     - medium
     - A pair of trials that differ in the copies alone (C and F): without
       them the row-0 path from ``tap_chroma_q`` placed at -67.6 ps and the
       design at -1,994.7 ps in total, with them at -46.5 and -992.5 ps.
       The table gives four copies in each of the four rows.
     - Trials C and F of run r15.
   * - D5
     - The threshold swap's floor is the lesser of its margin and the
       starting slack less 6 ps, so it could finish under the +20 ps bar,
       now that the router times sign-off's parasitics with no cushion.
     - medium
     - No round may leave less than ``VT_SWAP_SETUP_BAR`` (20 ps), and the
       stage fails if the result does; section 15.1 lists the bar.
     - The swap's own check, ``make timing-gate`` in fresh sessions, and
       sign-off ``slack``.
   * - D6
     - The only SLVT figure was trial A's 26.9% at placement, over the
       25% target.
     - medium
     - Trial C placed 23.9% and trial G ended at 18.2% after the swap;
       section 15.8 gives the release figure.
     - ``make checks`` (at most 25%).
   * - D7
     - Power, IR drop and the workload's activity were not restated for
       1.2 GHz.
     - medium
     - Section 15.1 lists them as figures of the layout; the workload runs
       at the first clock's period of ``design.json``, 0.833333 ns, so its
       activity is that of 1.2 GHz.
     - Sign-off ``power`` and ``ir`` on the grade's layout.
   * - D8
     - A group at each 70 um grid point farther than 70 um from a group
       leaves cells up to 119.5 um from a spare, and sparse north bands can
       lie across the macro row from their nearest group.
     - medium
     - After the density groups, the placed cell farthest from every group
       gets a group, until every placed cell is within 60 um of one;
       ``make spare-grid`` holds 70 um on the final layout.
     - ``make spare-grid`` and ``make spare-grid-probe``.
   * - D9
     - Section 15.2 included a table that was not yet in ``doc/``.
     - medium
     - ``make rel14-at-833`` writes it, committed as
       ``doc/rel14_at_833.rst``.
     - The page itself.
   * - D10
     - Section 15.4 said that every port but one is registered at the
       boundary while its table showed one gate at two inputs, and
       ``credit_return_q`` was defined nowhere.
     - low
     - The text now introduces the table as the logic before each first
       register and defines the credit return.
     - Sign-off port budgets and port-register skew.
   * - D11
     - Source-map stages had no origin and no rule for the 150 ps balance.
     - low
     - Depths count from ``nt_valid``, and the balance covers the Newton
       step and the filter path alone, as the requirements state.
     - ``make stage-slack``.
   * - D12
     - Sections 1, 8.1, 8.3 and 9.5, the interface's clock row and section
       15's fetch lead still gave the 1.0625 GHz figures or rounded wrongly.
     - low
     - Each names both grades; the fetch lead is 855 cycles, 0.71 us.
     - The documents.

7 Review of the 256x128-cache derivative
========================================

Plan section 16 was read against the requirements, together with the RTL of
the cache path from the fetch engine's fill to the filter rows, the macro
placement, the clock tree hooks and the settings that carry the memory set
to synthesis, equivalence, simulation and sign-off. The cases worked through
were a write of one half alone, a set swap against a busy half, the two
halves' read data on different cycles, scan and clock gating of the bank,
an address fault on one half, the timing of the longer row, the power
statements, the channels and pin access, and the define at every tool. The
flow settings changed while they were read, and the findings give the values
that each one concerns.

7.1 Findings
------------

The findings use three trials of the working tree's flow, each at four
threads in a build folder of its own, with no band blockages. The next table
gives their settings.

.. list-table:: Trials of the review
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Trial
     - Cache channel
     - East end
     - Placement density
     - Last stage
   * - P
     - 7.5 um
     - 10 um
     - 0.80
     - placement
   * - Q
     - 6.0 um
     - 4 um
     - 0.80
     - placement
   * - R
     - 6.0 um
     - 4 um
     - 0.72
     - global routing

The findings are listed below.

.. list-table:: Findings on the 256x128-cache derivative
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Effect and fix
     - Covered by
   * - E1
     - The plan ends with section 15. Its last line includes the page of the
       1.2 GHz grade, and no line includes the page that holds section 16,
       which has no section title of its own either. The plan that
       ``design_m128.json`` names as the specification therefore holds no
       word of the derivative, and the references to section 16 and its
       parts in ``rtl/cache_ram.v``, the flow scripts and settings and the
       Makefile point to nothing.
     - high
     - The derivative's memory set, floorplan and release rule are not
       specified. A title "16 The 256x128-cache derivative" and an include
       of ``derivative_m128.rst`` must follow section 15.
     - Open, because the plan was not changed in this review. The built plan
       itself, once the include is in.
   * - E2
     - Section 16.3 says "Channels of 6.0 um and a 4 um east end give the
       west logic 105.4 um again (section 16.5 gives the trials)". Section
       16.5 gives no trial, ``runs/`` holds no run of the derivative, and the
       settings were first 7.5 um and 10 um, the floorplan of the failed
       placement. They now hold 6 um and 4 um, but also a placement density
       of 0.72 and band blockages (``BAND_BLOCKAGES``) that cite section 16.5,
       which names neither, and a row offset from mid-height
       (``MACRO_ROW_STEPS``) that cites section 16.3, which does not name
       it. The floorplan check compares each cache channel with
       ``CACHE_CHANNEL`` and never reads ``EAST_END``, so it passes any
       channel width and east end.
     - high
     - The floorplan of the derivative rests on no recorded run. Trial P
       placed at -121.9 ps and -8,679.0 ps with 87.43 um of west logic.
       Trial Q gave 105.41 um of west logic and placed at -92.2 ps and
       -2,804.7 ps, 36.5 ps worse than release 1.5's -55.7 ps, on
       ``u_param_sync.active_out_dx_q`` into ``prime_x`` and ``main_x`` of the
       tile sequencer. Trial R, at the density of 0.72, placed at -111.6 ps
       and -3,624.9 ps on the same path, within the 30 ps by which trials of
       one RTL differ, and after the tree reached +24.0 ps of setup with no
       negative slack, and +25.0 ps (SS) and +9.0 ps (FF) of hold, at global
       routing. Section 16.5 must give these trials and the reason for the
       density and blockages, a run record must hold them, and the
       floorplan check must hold ``CACHE_CHANNEL`` to 6.0 um and
       ``EAST_END`` to 4 um as it holds ``BACK_GAP`` and ``COORD_CHANNEL``.
     - Trials P, Q and R. The floorplan check only once it reads both
       values. Sign-off ``slack`` on the routed layout.
   * - E3
     - Section 16.3 says that the first placement's miss was "most of it in
       the Newton step's multipliers". Its two worst endpoints were not.
       They are ``u_filter_control.gap_q[1]`` into ``u_coord_buffer.ring_space``
       (22 cells, -121.9 ps) and into ``occupancy[10]`` (-104.3 ps), the
       combinational ``cb_ready`` of the filter control through ``cb_take``
       and ``occupancy_next`` of the coordinate buffer.
     - medium
     - A handshake that crosses from the filter control to the coordinate
       buffer was the worst path of the longer row, and the plan does not
       name it. In trials Q and R it is no longer among the ten worst placed
       paths. Section 16.3 must name it and give its slack in the chosen
       floorplan.
     - Trials P, Q and R (``3_place_summary.txt``).
   * - E4
     - Section 16.1 says that both halves take their inputs "on the same
       edge", and section 16.4 that both enabled "keeps the two halves'
       timing alike". After the tree, each SRAM clock pin gets a buffer of
       its own on the nearby branch whose arrival is closest to 130 ps
       ahead of the mean register arrival, and nothing keeps the two halves
       of a bank on one branch. In trial R (mean register arrival 370.3 ps)
       ``u_cache_a3.u_sram_lo`` took its clock at 315.3 ps and
       ``u_sram_hi`` at 373.2 ps, 57.9 ps apart, and bank B3 at 328.0 ps and
       373.1 ps. Both high halves of bank 3 hang on a branch 122 and 128 um
       away and have no lead at all. The script cites section 16.5 for its
       20 um buffer reach (``SRAM_CLOCK_BUFFER_REACH``) and for the east end
       without a register branch within 90 um, and section 16.5 says neither.
     - medium
     - The halves of one bank launch read data and take address, enable and
       write up to 57.9 ps apart, and the 50 ps hold of a half without lead
       rests on the hold repair instead of the tree (plan section 9.3).
       Section 16.5 must state the SRAM clock rule of the derivative and a
       bound on the difference between the two halves of a bank.
     - Trial R (``Clock tree:`` lines of ``4_1_cts.log``). Sign-off setup
       at SS and hold at SS and FF. The bound is open until the plan gives
       one.
   * - E5
     - The macro table of section 16.2 gives 13 ps of setup and hold for
       both kinds. The kit's Liberty gives 50 ps setup and 50 ps hold on
       ``addr_in``, ``wd_in``, ``ce_in`` and ``we_in`` of both (0.013 is the
       pins' energy in pJ), as plan section 7 says. The budget of 565 ps in
       section 16.2 also leaves out the SRAM clock lead, which gives the
       read data more time and takes the same from every path into a macro.
     - low
     - The two kinds still compare alike, but the paths into the macros
       have 833.333 - 28 - 130 - 50 = 625 ps less clock to output, wire and
       OCV with the full lead, and 755 ps at a half without lead. Section
       16.2 must give 50 ps and both budgets.
     - Sign-off setup and hold, which read the Liberty.
   * - E6
     - Section 16.2 says that each bank's address, enable and write "drive
       two macros 24 um apart", and that the cache macros "spread over
       341 um of row in place of 280 um, so the fetch engine's fill bus is
       longer by about a fifth". The pin edges of the two halves of a bank
       stand 16.72 + 6.0 + 16.72 + 4 = 43.4 um apart (44.98 um in trial P).
       The cache row is 336.0 um in release 1.5 and 343.5 um at 6.0 um
       channels. Each fill data bit reaches only its own half, from the
       first pin edge to the last 266.6 um at 6.0 um (277.1 um at 7.5 um)
       against 269.5 um in release 1.5.
     - low
     - The claim that these paths need no register rests on wrong lengths.
       The address wire is longer than stated and the fill wire is not
       longer. Section 16.2 must take the lengths from the row.
     - Placement timing of each trial, sign-off ``slack``.
   * - E7
     - Section 16.3 derives "the same routing density needs 7.25 um" and then
       takes 6.0 um with no routing result. At release 1.5's 1,046 pins in
       14.5 um, the 534 pins of two 256x128 halves need 7.40 um. At 6.0 um
       a channel carries 89 pins a micron, 23% more, and leaves 2.0 um of
       row between the halos for the set multiplexers that section 16.3
       places there (10.5 um in release 1.5).
     - low
     - The stated reason does not support the width. Trial R routed
       globally with 8 tracks over capacity on 8 gcell edges, two in the
       south band below bank 2's high halves and six in the north band over
       the coordinate SRAMs, none in a cache channel, against 12 in release
       1.5. The width therefore holds at global routing.
       Section 16.3 must give that result in place of the pin rule.
     - Trial R (``5_1_grt.log``). Detailed routing of the derivative,
       which no run has reached.
   * - E8
     - Section 16.4 gives the macros' 60.4 mW by the Liberty against 33.6 mW
       in release 1.5, but no power or IR drop of the block, and does not
       say that sign-off's ``ir`` check takes the requirements' 3.0 mW for
       each 256x128 from the limits (54 mW in all). Each 256x128 draws its
       3.36 mW through three strap pairs, where a 256x256 had six.
     - low
     - The 3% IR limit and the README's power figure are not shown for the
       derivative. Release 1.5 measured 112.13 mW at TT and 0.98%, and the
       derivative adds about 27 mW of SRAM power by the Liberty. Section
       16.4 must list the block's power and drop as figures of the layout,
       as section 15.1 does.
     - Sign-off ``power`` and ``ir`` on the derivative's layout.
   * - E9
     - The derivative's sign-off configuration compares the built LEF and
       Liberty with ``views/m128``, which is not in the tree.
     - low
     - Sign-off's check of the rebuilt views fails until ``make
       commit-views`` has run on the final layout and its files are
       committed.
     - Sign-off ``rebuilt`` on ``lens_warper_m128``.

7.2 Cases that showed no fault
------------------------------

The wrapper drives both halves of a bank from one enable, one write and one
address, adds no register and no state, and gives each half the ungated core
clock. A half therefore can neither be written, read nor stopped alone in
the RTL, and the faults below were made on purpose in copies of
``cache_ram.v`` to show that the tests would see them. The next table gives
each case and what covers it.

.. list-table:: Cases of one half
   :header-rows: 1
   :widths: 30 40 30

   * - Case
     - Why it cannot fail, and the copy that fails
     - Covered by
   * - Write of one half without the other
     - One write pin for both halves. A copy whose high half never writes
       gives 49,152 failures, and one whose high half is enabled only to
       write gives 40,960, all in pixels 4 to 7.
     - ``make cache-bank``, ``half-write-probe`` and ``half-enable-probe``
   * - Set swap while a half is busy
     - Neither half holds state. Sets are handed out and released by the
       fetch engine as in release 1.5, and a fill of its set can follow the
       last read only from the cycle after ``set_release``.
     - ``make cache-bank`` (fill of each set while the other is read)
       and the block testbench runs below
   * - Read data of the halves on different cycles
     - One cycle of latency in each half and one registered set select. A
       copy whose high half's read data comes one cycle late gives 40,960
       failures. A copy that trades the halves' read data fails all 768
       beats of the ``chroma`` run.
     - ``half-late-probe``, ``bench-two-macro`` and
       ``bench-two-macro-probe``
   * - Scan and clock gating
     - No clock gate, ``scan_en`` or ``scan_mode`` reaches the bank. In shift
       mode both halves are clocked and may be written at random, as the
       256x256 was, and every set is filled before it is read. Equivalence
       compares each macro's clock and inputs.
     - ``cache-netlist`` (equivalent, 18 macros compared at their pins)
       and sign-off ``hold`` in ``shift``
   * - Address fault on one half
     - A stuck bit on the high half gives 26,688 failures. One inverted bit
       reads back correctly and fails only the check of the macro contents
       (8,192 failures) and equivalence, which stops at ``addr_in[0]`` of every
       high half. Sign-off's mutant analysis sets such a mutant aside, so
       the block testbench is not asked to kill it.
     - ``half-stuck-probe``, ``half-address-probe``,
       ``cache-netlist-probe``
   * - Define at every tool
     - The Makefile exports ``RTL_DEFINES`` to synthesis and equivalence,
       the unit benches and ``reset-xcheck`` pass it, and
       ``design_m128.json`` gives it to sign-off. The synthesized netlist
       holds sixteen halves ``u_cache_*.u_sram_lo`` and ``u_sram_hi`` and no
       256x256.
     - ``cache-netlist`` and ``bench-two-macro``
   * - Read of one half only
     - Section 16.4 holds. The Liberty puts the read energy on the clock pin
       and gives ``ce_in`` 0.013 pJ, so a half left idle saves nothing.
     - None needed

7.3 Runs of this review
-----------------------

The next table lists what was run and what it gave. The probes of this
review stand in ``tests/unit/review.mk`` and run with
``make -f Makefile -f tests/unit/review.mk TARGET``. Sign-off was not run,
and no layout of the derivative was routed in detail.

.. list-table:: Runs of the review
   :header-rows: 1
   :widths: 36 64

   * - Run
     - Result
   * - ``cache-bank``, ``cache-bank-one-macro``
     - 0 failed, 81,920 lane and 16,384 placement checks each
   * - ``cache-bank-probe``, ``cache-bank-probe-write``
     - Both fail their copies as they must
   * - ``half-write-probe``, ``half-enable-probe``, ``half-stuck-probe``,
       ``half-address-probe``, ``half-late-probe``
     - Every copy fails in pixels 4 to 7 alone (table above)
   * - ``cache-netlist``
     - Sixteen cache halves, no 256x256, equivalent to the RTL with the
       define (18 macros compared at their pins)
   * - ``cache-netlist-probe``
     - Not equivalent (exit 1) at ``addr_in[0]`` of the eight high halves
   * - ``bench-two-macro``, ``bench-two-macro-probe``
     - ``chroma`` on the two-macro RTL, 768 beats and 0 failures. The copy
       with traded halves fails 768 of 768
   * - Block testbench runs ``edges`` and ``workload`` on the two-macro RTL
     - 12,288 beats and 0 failures, and 2,048 beats and 0 failures at
       4.0000 cycles a pixel
   * - ``fetch-edges``, ``fetch-edges-probe``
     - 0 failed, and the copy fails 376 checks
   * - Trial P, to placement
     - -121.9 ps, -8,679.0 ps, west logic 87.43 um
   * - Trial Q, to placement
     - -92.2 ps, -2,804.7 ps, west logic 105.41 um
   * - Trial R, to global routing
     - Placed at -111.6 ps and -3,624.9 ps. Global routing +24.0 ps setup,
       +25.0 ps (SS) and +9.0 ps (FF) hold, 8 tracks over on 8 gcell edges,
       no antenna fault

7.4 Resolution
--------------

Each finding was dealt with after the review as the next table gives. The
figures are those of run r16 on the release layout.

.. list-table:: Resolution of findings E1 to E9
   :header-rows: 1
   :widths: 8 92

   * - No.
     - Resolution
   * - E1
     - ``doc/plan.rst`` includes ``derivative_m128.rst`` as section 16.
   * - E2
     - Section 16.5 gives the floorplan trials with their placed slack and
       overflow, and ``runs/r16_derivative_m128.rst`` records them. The band
       blockages and the row offset were trials and are gone; the density
       limit of global placement over the south band is in the flow with its
       reason. The floorplan check holds ``CACHE_CHANNEL`` (8 um),
       ``BACK_GAP`` (0.1 um) and ``EAST_END`` (4 um).
   * - E3
     - Section 16.5 names the first floorplan's worst path (``gap_q`` into
       ``ring_space``, -121.9 ps). It is not among the ten worst placed paths
       of the release layout.
   * - E4
     - Each SRAM clock buffer now stands within 20 um of its pin
       (``SRAM_CLOCK_BUFFER_REACH``, section 16.5). The two halves of a bank
       still take their clocks from branches of their own, up to 42.4 ps
       apart in the clock tree stage's estimate (bank 1). No bound is set,
       because each half's inputs and outputs are timed against its own
       clock pin, and sign-off's setup (+30.1 ps) and hold (+8.7 ps) cover
       every half at SS, TT and FF. The SRAMs' clocks stand 64.4 ps ahead of
       the flops' mean at SS (``make clock-tree``).
   * - E5
     - Section 16.2 gives 50 ps of setup and hold and both budgets with the
       SRAM clock lead.
   * - E6
     - Section 16.2 takes the lengths from the row: the two channels of a
       bank are 41.6 um apart.
   * - E7
     - The channels are 8 um. Global routing of the release layout left no
       overflow in a cache channel, and the detailed route no violation.
   * - E8
     - Section 16.4 gives the block's power (147.20 mW) and IR drop (1.27%)
       from sign-off, and says that the ``ir`` check takes 3 mW a macro from
       the limits.
   * - E9
     - ``views/m128/`` holds the release layout's LEF and Liberty views, and
       sign-off's ``rebuilt`` check passes.
