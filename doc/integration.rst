=========================================
Lens-distortion warper: integration notes
=========================================

.. ===========================================================================
.. integration.rst
.. Notes for integrating the hardened block
.. ===========================================================================

1 Block
=======

``lens_warper`` is a flat ASAP7 hardened block of 506.736 x 129.600 um. Two copies are placed between the frame-store arbiter
and the compositor, and each computes alternate tile rows of a 3840 x 2160
frame. The block takes ``clk_core`` and ``clk_fabric`` at 400 MHz (2.5 ns),
which are asynchronous to each other. It comes as three designs with the
same function, ports, pin shapes, pin order, outline and abstract (section
1.2): release 1.6, the 1.2 GHz derivative whose source cache is built of
``fakeram_256x128`` macros alone (eighteen macros in all), release 1.5, the
1.2 GHz grade with eight ``fakeram7_256x256`` cache macros and two
``fakeram_256x128`` (ten macros), and release 1.4, the 1.0625 GHz grade with
the same ten.

Release 1.6 is a new layout of the working tree's RTL built with the define
``LW_CACHE_M128``, which makes each cache bank two 256x128 halves (run r16,
``doc/plan.rst`` section 16). Release 1.5 is rebuilt by ``make rel15`` from
its commit 2657651 with its DEF digest f65eda10. Release 1.5, the 1.2 GHz grade, is a new layout of the same function from
commit fac28e8 (run r15). Release 1.4 is the routed layout of release 1.3
changed in metal alone: every transfer to offset ``0x00C`` gets the ERROR
response, and ``ID`` reads ``0x4C445703``. Release 1.3 added the key border
mode to release 1.2 as a functional ECO: register ``BORDER`` at ``0x054``
(bit 0 ``KEY_ZERO``) makes key taps outside the source frame read zero. A
host that programs release 1.3 keeps working unless it accesses ``0x00C``
(section 5.1). The layout of release 1.4 is that of commit ce3707a (run
r14), rebuilt by ``make rel14`` from commit e3349fa. Releases are named by
commit: release 1.3 is rebuilt by ``make signoff`` in a checkout of commit
0e991dc (layout of 1efa2a3), release 1.2 of b64a987 (layout of d6eae63),
release 1.1 of 6475b2e and release 1.0 of ec51cce, each with an empty
``build/`` (``doc/release.rst`` section 5).

1.1 Views
---------

The views are listed below. ``make views`` builds those of the derivative
(release 1.6) from its routed layout into ``build/views/``, in one session
for each corner and one for the shift constraints, and the LEF and both
Liberty files are also committed in ``views/m128/``. ``make rel15`` builds
those of release 1.5 into ``build/rel15/build/views/`` (LEF and Liberty in
``views/g1200/``), and ``make rel14`` those of release 1.4 into
``build/rel14/build/eco14/views/`` (LEF and Liberty in ``views/eco14/``).

.. list-table:: Views
   :header-rows: 1
   :widths: 18 32 50

   * - View
     - File
     - Contents
   * - GDS
     - ``lens_warper.gds``
     - Routed layout after the ECO
   * - Abstract
     - ``lens_warper.lef``
     - Outline, signal pins, M9 supply straps, obstructions
   * - Netlist
     - ``lens_warper.v``
     - Gate-level netlist without physical-only cells
   * - Liberty, SS
     - ``lens_warper_slow.lib``
     - 0.63 V, 100 C, written with only the slow corner loaded
   * - Liberty, FF
     - ``lens_warper_fast.lib``
     - 0.77 V, 0 C, written with only the fast corner loaded
   * - SPEF
     - ``lens_warper_slow.spef``, ``lens_warper_fast.spef``
     - Routed parasitics, one file for each corner
   * - SDC, func
     - ``lens_warper_func.sdc``
     - ``constraints/func.sdc`` resolved, without ``set_driving_cell``
   * - SDC, shift
     - ``lens_warper_shift.sdc``
     - ``constraints/shift.sdc`` resolved, without ``set_driving_cell``

The Liberty views are written in ``func`` with ``scan_en`` and ``scan_mode``
tied low, so they model functional timing only.

1.2 Grades
----------

The three designs drop into one floorplan. ``make lef-compare`` holds the
derivative's abstract to release 1.5's, which equals release 1.4's: the
same size, the same 436 pins with the same layers and rectangles. Each
sign-off configuration holds ports, pins, pin order and outline frozen
against the release before it. What differs for the chip is given below.

.. list-table:: What differs between the designs
   :header-rows: 1
   :widths: 28 24 24 24

   * - Item
     - Release 1.6, derivative
     - Release 1.5, 1.2 GHz
     - Release 1.4, 1.0625 GHz
   * - Commit of the layout
     - 98f296c (DEF 046ab66d)
     - fac28e8 (DEF f65eda10)
     - ce3707a (DEF 802cc4ba)
   * - ``clk_core`` period
     - 833.333 ps
     - 833.333 ps
     - 941.176 ps
   * - SRAM macros
     - 18 ``fakeram_256x128``
     - 2 ``fakeram_256x128``, 8 ``fakeram7_256x256``
     - as release 1.5
   * - Timing views
     - ``views/m128/``
     - ``views/g1200/``
     - ``views/eco14/``
   * - Mean ``clk_core`` arrival at the registers, SS / TT / FF
       (sign-off, BUFx4 at the port)
     - 354.3 / 266.7 / 217.1 ps
     - 332.9 / 250.7 / 204.5 ps
     - 333 ps at SS
   * - Power on the workload at TT
     - 147.20 mW at 300 Mpixel/s
     - 119.80 mW at 300 Mpixel/s
     - 112.13 mW at 266 Mpixel/s
   * - Abstract, pins, outline, supply straps
     - the same
     - the same
     - the same
   * - ``ID``
     - ``0x4C445703``
     - ``0x4C445703``
     - ``0x4C445703``

``ID`` does not tell the designs apart, so the chip's own part record must.
The port budgets are absolute in both grades, so the chip sees the same
external delays, while the grade leaves 108 ps less of each cycle inside the
block.

2 Pins
======

The signal pins sit on the west, north and south edges, and the east edge has
none. ``flow/pins.tcl`` places the read-request pins on the north edge over
the coordinate SRAMs, the read-data pins on the north edge and the output
stream on the south edge over the middle half of the cache bank pairs, and all
other signals on the west edge. The port groups are listed below with the
layer and the pin centres read from ``lens_warper.lef``, as distances along
the edge from the block's lower left corner.

.. list-table:: Pin map
   :header-rows: 1
   :widths: 16 34 7 8 7 16 12

   * - Group
     - Ports
     - Pins
     - Side
     - Layer
     - Centres (um)
     - Clock
   * - Clocks
     - ``clk_core``, ``clk_fabric``
     - 2
     - west
     - M4
     - 65.388, 13.260
     -
   * - Resets
     - ``rst_core_n``, ``ahb_hresetn``
     - 2
     - west
     - M4
     - 8.556, 12.300
     - async, clk_fabric
   * - AHB inputs
     - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - 52
     - west
     - M4
     - 0.780 to 14.028, ``ahb_htrans[0]`` at 128.556
     - clk_fabric
   * - AHB outputs
     - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - 34
     - west
     - M4
     - 1.164 to 13.740
     - clk_fabric
   * - Frame start
     - ``frame_start``
     - 1
     - west
     - M4
     - 6.060
     - clk_fabric
   * - Read request
     - ``fs_req_valid``, ``fs_req_addr[31:0]``, ``fs_req_beats[4:0]``,
       ``fs_req_ready``
     - 39
     - north
     - M5
     - 150.924 to 154.572
     - clk_core
   * - Read data
     - ``fs_rd_valid``, ``fs_rd_data[127:0]``, ``fs_rd_ready``
     - 130
     - north
     - M5
     - 258.828 to 348.012
     - clk_core
   * - Output stream
     - ``out_valid``, ``out_data[127:0]``, ``out_first``, ``out_last``,
       ``out_ready``
     - 132
     - south
     - M5
     - 277.260 to 340.236
     - clk_core
   * - Scan control
     - ``scan_en``, ``scan_mode``
     - 2
     - west
     - M4
     - 56.268, 128.460
     - static
   * - Scan chains
     - ``scan_in[19:0]``, ``scan_out[19:0]``
     - 40
     - west
     - M4
     - 1.260 to 127.020
     - by chain (section 7)
   * - Supply
     - ``VDD``, ``VSS``
     - 47 straps
     - top
     - M9
     - section 6
     -

Each signal pin is a shape 0.084 um deep from the edge and 0.024 um wide, and
the closest pin centres stand 0.096 um apart. The abstract obstructs M1 to M9
over the whole outline, so the chip's routing passes around the block and not
over it.

3 Port timing
=============

3.1 Clocks and modes
--------------------

The block is signed off in two modes, whose clocks are given below from
``constraints/func.sdc`` and ``constraints/shift.sdc``. Both modes use a setup
uncertainty of 28 ps, a hold uncertainty of 8 ps and an on-chip variation
derate of 5% (0.95 early, 1.05 late).

.. list-table:: Modes
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Mode
     - clk_core
     - clk_fabric
     - scan_en
     - scan_mode
   * - ``func``
     - 833.333 ps (1.2 GHz grade), 941.176 ps (release 1.4)
     - 2.5 ns
     - 0
     - 0
   * - ``shift``
     - 5 ns
     - 5 ns
     - 1
     - 1

Crossings between the clocks inside the block are bounded by one ``clk_core``
period and have no hold check.

3.2 Port budgets
----------------

The external delays that the block was closed to in ``func`` are given below
(``doc/interface.rst`` section 1, ``constraints/func.sdc``). The minimum
delays are all 0.

.. list-table:: Port budgets in func
   :header-rows: 1
   :widths: 24 36 14 13 13

   * - Interface
     - Ports
     - Clock
     - Input max
     - Output max
   * - Read request
     - ``fs_req_*``
     - clk_core
     - 424 ps
     - 424 ps
   * - Read data
     - ``fs_rd_*``
     - clk_core
     - 376 ps
     - 376 ps
   * - Output stream
     - ``out_*``
     - clk_core
     - 376 ps
     - 376 ps
   * - AHB, bus reset and strobe
     - ``ahb_*``, ``frame_start``
     - clk_fabric
     - 1.25 ns
     - 1.25 ns
   * - Scan chain 0
     - ``scan_in[0]``, ``scan_out[0]``
     - clk_fabric
     - 200 ps
     - 200 ps
   * - Scan chains 1 to 19
     - ``scan_in[19:1]``, ``scan_out[19:1]``
     - clk_core
     - 200 ps
     - 200 ps

The delays count from the mean arrival of the clock at the block's registers,
not from the clock pin. That mean was read with a ``BUFx4_ASAP7_75t_L``
driving each clock port (section 3.3), and the AHB budgets on ``clk_fabric``
assume it as well. A clock port driven otherwise moves the mean, and the chip
must count the budgets from the moved arrival. The chip's registers at the far end of each interface
therefore get these budgets when they are clocked at the block's mean
insertion delay (section 3.3). ``rst_core_n`` has no budget. Its path inside
the block is bounded by one ``clk_core`` period and has no removal check.

The hand-off SDCs carry the same values, each with its reference pin, a
register clock pin whose arrival lies nearest the mean at both corners.

3.3 Clock insertion delay
-------------------------

The insertion delay at the flops of the 1.2 GHz grade, beside release 1.4's
on the same measure, is given below (``make clock-tree``, on each grade's
views netlist and SPEF, late rising arrival at every flop's clock pin,
SRAMs apart). The SRAMs are clocked ahead of the flops on purpose (plan
section 9.3).

.. list-table:: Clock insertion at the flops, 1.2 GHz grade against release 1.4 (ps)
   :header-rows: 1
   :widths: 14 8 26 26 13 13

   * - Clock
     - Corner
     - Least / mean / greatest, grade
     - Least / mean / greatest, 1.4
     - Skew, grade
     - Skew, 1.4
   * - clk_core
     - SS
     - 338.9 / 355.6 / 374.4
     - 337.4 / 355.0 / 374.2
     - 35.5
     - 36.8
   * - clk_core
     - TT
     - 253.5 / 266.6 / 280.9
     - 256.7 / 267.3 / 281.2
     - 27.4
     - 24.5
   * - clk_core
     - FF
     - 205.7 / 216.7 / 229.1
     - 208.3 / 218.1 / 229.3
     - 23.4
     - 21.0
   * - clk_fabric
     - SS
     - 228.1 / 231.9 / 234.1
     - 213.1 / 217.9 / 223.4
     - 6.0
     - 10.4
   * - clk_fabric
     - FF
     - 140.0 / 143.8 / 145.7
     - 130.0 / 133.6 / 136.7
     - 5.7
     - 6.8

The clock slew at every clock pin, SS / TT / FF, is 49.4 / 41.9 / 39.8 ps
on the grade and 50.7 / 43.1 / 40.9 ps on release 1.4 (``make clock-slew``,
limit 60 ps). The rest of this section gives release 1.2's figures.

The insertion delay of each clock at the rising edge on the layout of release
1.2 (run r12) is given below from two sources. The first four figures come
from ``4_clock_tree.rpt``, the tree after the clock-tree step with estimated
wires, before the ECO's second drivers, over the register clock pins with
the SRAMs and clock gates left out. "Ports" is the largest distance of a
register next to a port from the mean. The last two are the
``min_clock_tree_path`` and ``max_clock_tree_path`` tables on the clock pins
of ``lens_warper_slow.lib`` and ``lens_warper_fast.lib``, from the routed
layout, at 0 ps transition on the clock pin.

.. list-table:: Clock insertion delay (ps)
   :header-rows: 1
   :widths: 14 9 9 10 10 10 10 14 14

   * - Clock
     - Corner
     - Sinks
     - First
     - Mean
     - Last
     - Ports
     - Liberty min
     - Liberty max
   * - clk_core
     - SS
     - 11,008
     - 349.5
     - 361.9
     - 375.7
     - 13.8
     - 213.62
     - 335.18
   * - clk_core
     - FF
     - 11,008
     - 215.8
     - 226.4
     - 240.4
     - 14.0
     - 139.74
     - 209.44
   * - clk_fabric
     - SS
     - 840
     - 212.8
     - 214.3
     - 215.9
     - 1.6
     - 175.90
     - 190.35
   * - clk_fabric
     - FF
     - 840
     - 131.2
     - 133.9
     - 135.8
     - 2.7
     - 110.11
     - 120.25

The Liberty tables are indexed by the transition at the clock pin, from 0 to
159 ps, and give no mean. The report's figures rest on the wire estimates of
the tree step. The mean that the budgets count from, read by the sign-off
command on the routed layout of release 1.2 (run r12) with a BUFx4 driving
each clock port, is given below.

.. list-table:: Routed mean register arrival (r12, ps)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - SS
     - TT
     - FF
   * - clk_core
     - 332.2
     - 251.8
     - 206.4
   * - clk_fabric
     - 205.1
     - 156.0
     - 127.9

For ``clk_core`` the mean lies between the Liberty minimum and maximum at SS
and at FF. For ``clk_fabric`` it lies 14.8 ps above the Liberty maximum at SS
and 7.7 ps above it at FF. The views check, which
times the routed netlist from a clock port with no driver and a 0 ps
transition, reads means of 183.5 ps at SS and 115.8 ps at FF for
``clk_fabric``, inside the tables, and 311.7 ps and 195.1 ps for
``clk_core``.

3.4 Accuracy of the timing views
--------------------------------

``make views-check`` times the routed netlist in OpenSTA at each corner, with
that corner's Liberty and SPEF and ``func.sdc`` without driving cells, and
compares setup and hold at every input, clock-to-output at every output and
the clock tree paths with the view (``scripts/check_views.tcl``). The view is
read at the netlist's own conditions, a 0 ps port transition and the 4 fF
load. Clock-to-output and the tree paths carry no derate in the view, so they
are scaled by the 5% derate before the comparison, while setup and hold
already hold it. Each quantity may differ by the interpolation error of its
table between two load points plus 0.3% of its clock and data delay, for the
two timers, and at least 0.5 ps. On release 1.2 (run r12) all 1,693
quantities of each view lie within it, the worst 0.98 ps apart at SS, on the
clock-to-output of the AHB read-data port ``ahb_hrdata[30]``, and 0.74 ps at
FF, on ``scan_out[13]`` (release 1.1: 1.51 and 0.83 ps). On release 1.4
(run r14) the worst are 1.13 ps at SS, on the clock-to-output of
``ahb_hrdata[0]``, whose read path now runs through two spare gates, and
0.75 ps at FF. On the first layout
of the release (r11) the slow view stood 1.81 ps off. With the cells of the
port paths left at their built flavour it stood 1.59 ps off, and with each
output driven by at least a ``BUFx4f`` instead of the smallest buffer,
``HB1xp67``, whose delay the view interpolates over the port load less
closely, 0.98 ps (``runs/r12_clock_eco.rst``). A fast view written with both
corners loaded failed 1,683 of them.

The flow repairs hold to a margin above the SDC's 8 ps hold uncertainty, at
every corner, on the ports and inside (``doc/plan.rst`` section 9.4). Until
release 1.3 the router timed its own extraction, whose wires carry a median
1.14 times sign-off's capacitance, and read hold up to 7.47 ps above
sign-off. From release 1.4 the repairs time sign-off's parasitics, where
the optimism is at most 0.45 ps, and the margin is 3 ps: the optimism, the
views' distance and the 1 ps bar together fit in it at every corner. Every
endpoint of release 1.4 holds the margin in that timing, and ``make
hold-optimism`` passes, with 0.71, 0.17 and 1.12 ps of the margin to spare at
SS, TT and FF. On the 1.2 GHz grade the views stand 1.29 ps (SS, on the
clock-to-output of ``ahb_hrdata[27]``) and 0.71 ps (FF) from the routed
netlist, the optimism is at most 0.54 ps, and 0.64, 0.55 and 0.75 ps of the
3 ps margin are left (``doc/plan.rst`` section 15.5). A chip that reads hold from the views
can trust a slack above 1 ps there.

4 Resets
========

The two resets are listed below (``doc/plan.rst`` section 8.3).

.. list-table:: Resets
   :header-rows: 1
   :widths: 18 18 40 24

   * - Reset
     - Assertion
     - Release
     - Minimum low time
   * - ``ahb_hresetn``
     - asynchronous
     - on a ``clk_fabric`` edge, within the AHB input budget
     - 2 clk_fabric cycles (5.0 ns)
   * - ``rst_core_n``
     - asynchronous
     - at any time, through a two-stage synchronizer
     - 2 clk_fabric cycles (5.0 ns)

Each reset clears its own domain and reaches the other only through a reset
synchronizer, so either can be applied alone and no order is required between
them. The bus takes a transfer in the ``clk_fabric`` cycle after
``ahb_hresetn`` rises. A ``frame_start`` edge first sampled at the first
``clk_fabric`` edge after ``rst_core_n`` rises is dropped with START_RESET,
and one first sampled at the second edge or later can start a frame.
``STATUS.CORE_RESET`` shows whether the core is in reset.

``fs_req_valid``, ``fs_rd_ready`` and ``out_valid`` are low from the second
``clk_core`` edge after ``rst_core_n`` falls until the first edge after the
synchronizer releases, and are not defined before that second edge.
``ahb_hreadyout`` is high and ``ahb_hresp`` low from the first ``clk_fabric``
edge at which ``ahb_hresetn`` is low. The frame store and the compositor must
share ``rst_core_n`` with the block, because a core reset drops all
outstanding requests and beats and ends an open frame at once. A bus reset
lets an open frame run to its end.

5 Programming
=============

5.1 Frame sequence
------------------

A frame is set up and started as follows:

1. Write the parameter registers (``0x010`` to ``0x054``). ``BORDER`` is
   written with the others, because a register that is left out keeps its
   last value.
2. Set ``CTRL.COMMIT``.
3. Give a rising edge on ``frame_start``, which is sampled on ``clk_fabric``.
4. Read ``STATUS`` at any time. BUSY falls when the acknowledge of the frame's
   last output beat has returned from the core. Bits 8 to 12 are sticky and
   cleared by writing 1.

A write to a parameter register clears COMMIT. A strobe with COMMIT clear
starts the frame with the held set and sets START_STALE, so a strobe that
arrives while the host is still writing runs the frame with a complete set.
``doc/interface.rst`` section 4.3 gives which set that is, also after a core
reset. A strobe while a frame is open or the core is in reset is
dropped and sets START_BUSY or START_RESET. The pending set may be rewritten
while a frame runs, and the writes take effect at the next committed frame
start.

Offset ``0x00C`` holds no register. From release 1.4 every transfer to it
gets the ERROR response, as do addresses above ``0x054``, a write to ``ID``
and any transfer other than 32 bits, so a bus fault there points to a wrong
register pointer. Release 1.3 and earlier answered ``0x00C`` with OKAY and
read it as zero. A driver for both reads ``ID`` first (``0x4C445703`` from
release 1.4, ``0x4C445702`` in release 1.3) and never accesses ``0x00C``.

5.2 Two warpers
---------------

The two copies of an inserter are programmed alike except for ``ROW_FIRST``
and ``TILE_ROWS``. The fields of ``TILES`` for each copy are given below. Tile
row ``i`` of a copy is output tile row ``ROW_FIRST + 2 i``, so the copies
share the 135 tile rows of a 2160-line frame.

.. list-table:: TILES of the two copies
   :header-rows: 1
   :widths: 40 30 30

   * - Field
     - First copy
     - Second copy
   * - ``ALTERNATE``
     - 1
     - 1
   * - ``ROW_FIRST``
     - 0
     - 1
   * - ``TILE_ROWS``
     - 68
     - 67
   * - ``TILE_COLS``
     - 120
     - 120

The copy with 68 tile rows needs 208.9 Mpixel/s, against the 265.6 Mpixel/s
that one copy gives at one pixel every four ``clk_core`` cycles
(``doc/plan.rst`` section 1).

6 Power
=======

``VDD`` and ``VSS`` leave the block as M9 straps that run north to south from
y = 2.151 to 127.449 um, 23 of ``VDD`` and 24 of ``VSS`` in
``lens_warper.lef``. Each strap is 1.6 um wide and the straps of one net stand
21.6 um apart, with ``VSS`` centres from 6.480 to 503.280 um and ``VDD``
centres from 9.680 to 484.880 um. The grid of ``flow/pdn.tcl`` is given below.

.. list-table:: Supply grid
   :header-rows: 1
   :widths: 14 34 13 13 13 13

   * - Layer
     - Use
     - Width (um)
     - Spacing (um)
     - Pitch (um)
     - Offset (um)
   * - M1, M2
     - rails on the cell rows
     - 0.018
     -
     -
     -
   * - M5
     - straps, also onto the SRAMs' M4 pins
     - 0.12
     - 0.072
     - 5.4
     - 0.3
   * - M6
     - straps, east to west
     - 0.288
     - 0.096
     - 5.4
     - 0.513
   * - M7
     - straps joining M6 and M8
     - 0.544
     - 0.544
     - 21.6
     - 4.32
   * - M8
     - mesh, east to west
     - 1.6
     - 1.6
     - 21.6
     - 4.32
   * - M9
     - mesh and block pins
     - 1.6
     - 1.6
     - 21.6
     - 4.32

The static IR-drop limit is 3% per rail (``signoff/lens_warper_1200.limits.toml``
and ``signoff/lens_warper.limits.toml``); the grade reads 1.12% and release
1.4 0.98%.
The block's IR-drop figure assumes feed along the whole length of each M9
strap, so the chip's grid must join each strap along its length. Because the
abstract obstructs the rest of M9, the chip connects at the strap shapes only.
The power that the block draws at TT on the workload, from the sign-off
command's run of release 1.2 (r12), splits as below.

.. list-table:: Power of release 1.2 at TT on the workload
   :header-rows: 1
   :widths: 50 25 25

   * - Part
     - mW
     - Source
   * - Logic: clock tree, registers and other cells
     - 27.95
     - sign-off groups clock, sequential and combinational
   * - SRAMs, from their Liberty (clock pin)
     - 30.04
     - sign-off group macro, per-instance table
   * - SRAMs, estimates of the requirements
     - 54.00
     - 6 mW for each 256x256 and 3 mW for each 256x128 macro
   * - Total
     - 111.99
     - sign-off figure

The same split for the derivative (run r16), the 1.2 GHz grade (run r15)
and release 1.4 (run r14) is given below. Logic power rises with the clock,
and energy a pixel falls, because the requirements' SRAM estimates stay at
54 mW. The derivative's logic takes within 0.6 mW of the grade's, and its
eighteen macros take 26.8 mW more than the grade's ten by their Liberty,
which charges each macro the same clock energy whatever its size
(``doc/plan.rst`` section 16.4).

.. list-table:: Power at TT on the workload (mW)
   :header-rows: 1
   :widths: 37 16 16 16 15

   * - Part
     - Release 1.6
     - Release 1.5
     - Release 1.4
     - Source
   * - Logic: clock tree, registers and other cells
     - 32.61
     - 32.03
     - 28.09
     - sign-off groups
   * - SRAMs, from their Liberty and the requirements' estimates
     - 114.59
     - 87.76
     - 84.04
     - sign-off group macro
   * - Total
     - 147.20
     - 119.80
     - 112.13
     - sign-off figure
   * - Energy a pixel, at 300, 300 and 266 Mpixel/s
     - 0.491 nJ
     - 0.399 nJ
     - 0.422 nJ
     - total over the pixel rate

The SRAM views are abstract, so their power is an estimate, and the limits
add the requirements' estimates to what the SRAM Liberty already gives, which
counts the SRAMs above the requirements' 54 mW. The total and the IR-drop
figure are therefore conservative. For the chip's power budget, take the
logic power and one of the two SRAM figures. The IR-drop figure of the
release run is in ``runs/``.

7 Scan
======

The block has 20 scan chains, each inside one clock domain, so none needs a
lockup latch. Their ports are listed below.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 20 30 30 20

   * - Chain
     - Input
     - Output
     - Clock
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - clk_fabric
   * - 1 to 19
     - ``scan_in[1]`` to ``scan_in[19]``
     - ``scan_out[1]`` to ``scan_out[19]``
     - clk_core

In shift ``scan_en`` and ``scan_mode`` are held high and both clocks run at up
to 200 MHz (5 ns period, ``constraints/shift.sdc``). Each data and scan port
then has a maximum delay of 1 ns and a minimum of 0 from the mean clock
arrival. The clock gates take their test enable from ``scan_en``.
``scan_mode`` drives no logic in the block and is passed in as the chip's test
strap. Neither SDC times a change of ``scan_en`` or ``scan_mode``, so both are
static in use. The layout built the ``scan_en`` tree against an input budget
of 0.2 ``clk_core`` periods (188.2 ps, ``constraints/flow.sdc``), which
sign-off does not check.

The chains were reordered by clock leaf after the clock tree
(``flow/scan_reorder.tcl``), which keeps each chain's flops and ends. The
chain order is therefore that of the delivered netlist, and test patterns must
be generated from it. The SRAMs are outside the chains and are not tested by
scan. The synchronizer stages are not scan flops, and the reset synchronizers
keep their functional form in test.

The Liberty views carry no arc on ``scan_en``, so shift timing at the chip
needs the netlist, SPEF and shift SDC. The shift SDC, like the functional
one, is written by ``make views`` after the tree and sets both clocks
propagated, so their insertion delay comes from the netlist and SPEF.

8 SRAM views
============

The derivative's eighteen SRAM macros are all ``fakeram_256x128``: two for
the coordinate ring and two for each of the eight source cache banks. The
ten of releases 1.4 and 1.5 are eight ``fakeram7_256x256`` for the source
cache and two ``fakeram_256x128`` for the coordinate ring. Their views are typical-only
abstracts, with 218 ps clock to output and 50 ps setup and hold. Both SDCs
derate the SRAM cell delays by 10% (0.90 early, 1.10 late) against 5% on the
rest of the block. Every figure that rests on these views is an estimate,
which covers the timing of paths to and from the SRAMs at SS and FF, the SRAM
power and the IR drop.

9 Transition limits
===================

Both SDCs limit transitions to 60 ps on clock paths and to 160 ps on data
paths and on the design, at all corners. The chip's top must hold the same at
the block's ports, with at most 60 ps at ``clk_core`` and ``clk_fabric`` and
160 ps at the other ports. The Liberty views do not carry the clock limit,
because their clock pins give a ``max_transition`` of about 159 ps, the top of
their tables. The chip's constraints must therefore set the 60 ps limit at the
block's clock pins.

Sign-off assumed a ``BUFx4_ASAP7_75t_L`` driver and a 4 fF load at each port
(``signoff/lens_warper.limits.toml``). The hand-off SDCs keep the loads and
leave the drivers to the chip.

10 Open items
=============

Release 1.6 is signed off (run r16), and its open items, which are the
project's own rules to judge a layout at placement, are listed in
``doc/release.rst`` section 4. No
item is open on release 1.5 (run r15) or release 1.4 (run r14). Every
target of the requirements is met by both grades. The stage-slack spread of
the Newton step and filter is 68.4 ps on the grade and 89.6 ps on release
1.4, against the target of 150 ps. The placed cell count of the grade
(76,501 with 372 spare cells in 31 groups, against an estimate of about
52,000) is no target. Every placed cell lies within 62.9 um of a spare of
each kind (``doc/plan.rst`` section 15.6).
