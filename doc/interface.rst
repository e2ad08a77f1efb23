===========================================
Lens-distortion warper: ports and registers
===========================================

.. ===========================================================================
.. interface.rst
.. Ports, protocols, registers and conflict outcomes
.. ===========================================================================

1 Ports
=======

The block's ports are listed below by interface, with the side of the block on
which they sit and the external delay that the specification allows each
interface in ``func``. Every ``valid`` and ``ready`` output is driven from a
flop, and every input lands in a flop or a skid buffer next to its pin.

.. list-table:: Ports
   :header-rows: 1
   :widths: 24 8 12 10 46

   * - Port
     - Dir
     - Clock
     - Side
     - Function
   * - ``clk_core``
     - in
     -
     - west
     - Core clock, 1.0625 GHz, or 1.2 GHz in the faster grade
   * - ``clk_fabric``
     - in
     -
     - west
     - Fabric clock, 400 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - async
     - west
     - Core reset, active low
   * - ``ahb_hresetn``
     - in
     - clk_fabric
     - west
     - Bus reset, active low, released on a ``clk_fabric`` edge
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     - clk_fabric
     - west
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - clk_fabric
     - west
     - AHB-Lite slave outputs
   * - ``frame_start``
     - in
     - clk_fabric
     - west
     - Frame-start strobe, a rising edge starts a frame
   * - ``fs_req_valid``, ``fs_req_addr[31:0]``, ``fs_req_beats[4:0]``
     - out
     - clk_core
     - north
     - Frame-store read request
   * - ``fs_req_ready``
     - in
     - clk_core
     - north
     - Request accepted
   * - ``fs_rd_valid``, ``fs_rd_data[127:0]``
     - in
     - clk_core
     - north
     - Frame-store read data
   * - ``fs_rd_ready``
     - out
     - clk_core
     - north
     - Read data accepted
   * - ``out_valid``, ``out_data[127:0]``, ``out_first``, ``out_last``
     - out
     - clk_core
     - south
     - Output tile stream
   * - ``out_ready``
     - in
     - clk_core
     - south
     - Output beat accepted
   * - ``scan_en``, ``scan_mode``
     - in
     - static
     - west
     - Scan shift enable and test mode, 0 in ``func``
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     - per chain
     - west
     - Scan chains, chain 0 on ``clk_fabric``

The external delays are given below. They count from the mean arrival of the
clock at the block's registers.

.. list-table:: External delays in func
   :header-rows: 1
   :widths: 40 30 30

   * - Interface
     - Clock
     - Delay (max)
   * - AHB and ``frame_start``
     - clk_fabric
     - 1.25 ns
   * - Read request
     - clk_core
     - 424 ps
   * - Read data
     - clk_core
     - 376 ps
   * - Output stream
     - clk_core
     - 376 ps

2 Frame-store interface
=======================

A transfer on either channel takes place on a rising edge of ``clk_core`` at
which both ``valid`` and ``ready`` are high. No transfer takes place at an edge
at which ``rst_core_n`` is low or the core's reset synchronizer has not yet
released, and the frame store and compositor share ``rst_core_n``, so both
sides drop what is outstanding.

``fs_req_valid``, ``fs_rd_ready`` and ``out_valid`` are low from the second
rising edge of ``clk_core`` after ``rst_core_n`` goes low until the first edge
after the synchronizer releases. Before that second edge their values are not
defined, so neither side may count a transfer there. ``ahb_hreadyout`` is high
and ``ahb_hresp`` low from the first rising edge of ``clk_fabric`` at which
``ahb_hresetn`` is low.

A read request asks for ``fs_req_beats`` beats (2 to 18, always even) of 16
bytes from byte address ``fs_req_addr`` (a multiple of 32) upwards, all in one
source row. Once ``fs_req_valid`` is high its fields hold until the request is
taken. The frame store returns the beats of each request in order and the
requests in the order they were taken, and may hold back data at any time.
Beat data carries four source pixels, the lowest address in bits 31:0. A
pixel is ``{2'b00, key[9:0], C[9:0], Y[9:0]}``. ``fs_rd_ready`` is high
whenever the core is out of reset, so the block never holds back read data.

3 Output stream
===============

The output stream carries each tile as 128 beats (section 2 of the
specification). ``out_first`` marks a tile's first beat and ``out_last`` its
last. The compositor may hold ``out_ready`` low at any time. Once
``out_valid`` is high, ``out_data``, ``out_first`` and ``out_last`` hold until
the beat is taken. A frame ends when its last beat is taken.

4 Registers
===========

4.1 Bus protocol
----------------

The slave decodes ``ahb_haddr[11:0]`` when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high, so SEQ and NONSEQ are decoded alike, and IDLE and
BUSY transfers get OKAY with no wait state. It inserts no wait states on an
OKAY response.
An ERROR response takes two cycles, the first with ``ahb_hreadyout`` low and
both with ``ahb_hresp`` high, and the erroneous write changes nothing. These
transfers get an ERROR response:

- an address above ``0x054`` or with ``ahb_haddr[1:0]`` not zero,
- offset ``0x00C``, which holds no register, read or write,
- an ``ahb_hsize`` other than 32 bits,
- a write to ``ID``.

Release 1.3 and earlier answered ``0x00C`` with OKAY, read it as zero and
ignored writes to it. A transfer that gets ERROR leaves every register,
COMMIT and the sticky flags as they were, and ``ahb_hrdata`` is not defined
in its two cycles. A read returns the register's value in its data phase, so a read that follows
a write to the same register returns the written value. Reserved bits read as
zero and ignore writes.

4.2 Register map
----------------

The registers are listed below. Parameter registers (``0x010`` to ``0x054``)
form the pending set, which a frame start copies into the held set. A read
returns the pending value.

.. list-table:: Register map
   :header-rows: 1
   :widths: 10 16 10 64

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - ``0x4C445703`` (release 1.4; release 1.3 read ``0x4C445702``, release
       1.2 and earlier ``0x4C445701``)
   * - 0x004
     - CTRL
     - RW
     - bit 0 COMMIT: set by writing 1, cleared by writing 0 and by any write to
       a parameter register
   * - 0x008
     - STATUS
     - RO, W1C
     - bit 0 BUSY (a frame is open), bit 1 CORE_RESET (the core is in reset),
       bit 8 START_BUSY, bit 9 START_RESET, bit 10 START_STALE, bit 11
       WINDOW_CLIPPED, bit 12 SINGULAR. Bits 8 to 12 are sticky and cleared by
       writing 1.
   * - 0x00C
     - none
     - ERROR
     - No register. Every transfer gets the ERROR response (release 1.4).
   * - 0x010 to 0x020
     - K1, K2, K3, P1, P2
     - RW
     - bits 17:0, Q2.16; bits 31:18 read as copies of bit 17
   * - 0x024 to 0x030
     - OUT_X0, OUT_DX, OUT_Y0, OUT_DY
     - RW
     - bits 31:0, Q4.28
   * - 0x034, 0x038
     - SRC_CX, SRC_CY
     - RW
     - bits 19:0, signed with 6 fraction bits; bits 31:20 read as copies of
       bit 19
   * - 0x03C, 0x040
     - SRC_FX, SRC_FY
     - RW
     - bits 23:0, unsigned with 12 fraction bits
   * - 0x044
     - SRC_SIZE
     - RW
     - bits 11:0 WIDTH (a multiple of 8, at least 8), bits 27:16 HEIGHT (at
       least 1)
   * - 0x048
     - FS_BASE
     - RW
     - bits 31:5, byte address of source row 0; bits 4:0 read as zero
   * - 0x04C
     - FS_STRIDE
     - RW
     - bits 19:5, bytes from one source row to the next; bits 4:0 read as zero
   * - 0x050
     - TILES
     - RW
     - bits 7:0 TILE_COLS, bits 15:8 TILE_ROWS, bits 23:16 ROW_FIRST, bit 24
       ALTERNATE. The last tile row, ROW_FIRST + (TILE_ROWS - 1) s, must not
       exceed 255.
   * - 0x054
     - BORDER
     - RW
     - bit 0 KEY_ZERO: with 1, every key tap whose unclamped source column or
       row lies outside the source frame reads zero (section 3.6 of the
       specification); with 0, the key repeats the edge samples like the
       fill. Bits 31:1 are reserved.

Every register resets to zero except ID and STATUS bits 0 and 1, which follow
the frame and the core's reset.

Software that walks the map reads ``ID`` first. From release 1.4 on, only
32-bit transfers to offsets ``0x000`` to ``0x008`` and ``0x010`` to ``0x054``
answer OKAY, except a write to ``ID``. A walk therefore skips ``0x00C``, and a
bus fault at ``0x00C`` points to a wrong register pointer. A burst that
crosses ``0x00C`` gets ERROR on that beat, and the following beats are
decoded as usual. A driver that also serves release 1.3 or earlier, which
read ``0x00C`` as zero, must not take that read as a register value.

4.3 Status flags
----------------

.. list-table:: Sticky status flags
   :header-rows: 1
   :widths: 25 75

   * - Flag
     - Set when
   * - START_BUSY
     - a strobe arrives while a frame is open; the strobe is dropped
   * - START_RESET
     - a strobe arrives while the core is in reset; the strobe is dropped.
       START_BUSY is not set, even while the frame that the reset ended still
       reads BUSY
   * - START_STALE
     - a frame starts with COMMIT clear. The held set is not updated, so the
       frame runs with the set of the last strobe that was taken with COMMIT
       set since the last core reset, even when a bus reset kept that strobe's
       frame from starting. A core reset clears the held set, so a strobe with
       COMMIT clear after it starts a frame without tiles
   * - WINDOW_CLIPPED
     - a tile of a frame had its window clipped (section 4.4 of the
       specification)
   * - SINGULAR
     - a pixel of a frame met a singular determinant

WINDOW_CLIPPED and SINGULAR are collected by the core for each frame, cleared
when a frame starts, and set the fabric's sticky bit through a synchronizer
when they first rise in a frame.

5 Frame start
=============

The host writes the parameter registers and then sets ``CTRL.COMMIT``. A
rising edge of ``frame_start``, sampled on ``clk_fabric``, is a strobe. A
strobe starts a frame when no frame is open, the core is out of reset and
``ahb_hresetn`` is high. It
then copies the pending set into the held set if COMMIT is set, and starts the
frame in any case. A frame is open from the strobe until the core's
acknowledge of its last output beat returns through the synchronizer, which
STATUS.BUSY shows. BUSY reads 0 at most one ``clk_core`` cycle plus three
``clk_fabric`` cycles after the last beat is taken. A frame with
``TILE_COLS`` or ``TILE_ROWS`` of zero has no output beats and ends when its
acknowledge returns, at most five ``clk_core`` cycles plus three
``clk_fabric`` cycles after its strobe acts.

A write changes its register at the ``clk_fabric`` edge that ends its data
phase, and a write to a parameter register clears COMMIT at that edge. A
strobe acts at the edge after the one that first samples ``frame_start``
high, and its COMMIT test and copy see the registers as they stand before
that edge.

The fabric side sees the core leave reset through its reset synchronizer. A
``frame_start`` edge first sampled at the first ``clk_fabric`` edge after
``rst_core_n`` rises is still dropped with START_RESET, and one first sampled
at the second edge or later can start a frame. STATUS.CORE_RESET reads 1 from
the first ``clk_fabric`` edge after ``rst_core_n`` falls until the third edge
after it rises, at which such a strobe acts.

6 Outcomes where requests meet
==============================

The following table gives the outcome wherever two requests can meet on one
register or resource.

.. list-table:: Conflicts
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - AHB write to a parameter register while a transfer or frame is open
     - Completes at once with OKAY, changes the pending set and clears COMMIT.
       The open frame keeps its held and active sets, and the write takes
       effect at the next committed frame start.
   * - Strobe that acts at the edge ending the data phase of a parameter or
       CTRL write
     - The COMMIT test and the copy see COMMIT and the pending set before the
       write. A strobe that acts one edge later sees the write.
   * - Strobe while a frame is open
     - Dropped; START_BUSY is set.
   * - Strobe that acts at an edge at which ``ahb_hresetn`` is low
     - Dropped with no flag, because the same edge clears STATUS. The held set
       is not updated. A ``frame_start`` edge first sampled while
       ``ahb_hresetn`` is low is not a strobe.
   * - Strobe while the core is in reset
     - Dropped; START_RESET is set.
   * - Strobe with COMMIT clear
     - The frame starts with the held set unchanged; START_STALE is set.
   * - W1C write to STATUS in the cycle that sets the same bit
     - The bit stays set.
   * - Bus reset during a transfer
     - The core either takes the complete held set and runs the frame, or
       starts no frame. It never mixes two sets. When no frame starts, the
       held set keeps the copied set, and a later strobe with COMMIT clear
       runs it.
   * - Bus reset during a frame
     - The frame runs to its end with its active set. BUSY reads 1 until
       then, and a strobe in that time is dropped with START_BUSY.
   * - Core reset during a frame
     - The frame ends at once without its remaining beats; BUSY reads 0 once
       the request and acknowledge have cleared.
   * - Coordinate write and read on one ring SRAM
     - Writes use cycles 0 to 3 and reads cycles 4 to 7 of an eight-cycle
       frame, so they never meet.
   * - Fill and filter read of one cache set
     - The fill writes only a set that the filter has released, so they never
       meet.
   * - Filter start and fill of the same tile
     - The filter starts a tile only once its fetch is complete.
