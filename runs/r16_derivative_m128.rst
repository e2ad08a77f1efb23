=========================================================
r16: release 1.6, the derivative with 256x128 cache banks
=========================================================

.. ===========================================================================
.. r16_derivative_m128.rst
.. Floorplan trials, layout and sign-off of the 256x128-cache derivative
.. ===========================================================================

Release 1.6 builds each source cache bank from two ``fakeram_256x128``
macros, eighteen macros in all, with the function, clock, outline and pins
of release 1.5 (``doc/plan.rst`` section 16). The RTL is the working tree's
with ``LW_CACHE_M128``. Its first synthesis gave 61,468 cells against the
ceiling of 104,000, and the release netlist 61,450 (sign-off ``synth_cells``).
The trials were built from the first netlist in build folders of their own,
at four threads but for trial A, to placement or global routing.

Floorplan plan against the result
=================================

The plan of section 16.3 asked for the eighteen macros in one row at
mid-height, in data-flow order, each half of a bank A facing the same half
of bank B across a channel of about 7.25 um, back-to-back macros 4 um apart
as in release 1.5, and release 1.5's east end of 10 um. The next table gives
what the layout holds.

.. list-table:: Floorplan, plan and result
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Plan (section 16.3, first draft)
     - Release layout
   * - Order, orientation, pin sides
     - coordinate pair, then per bank lo pair, hi pair; A MY, B R0
     - the same
   * - Cache channel
     - 7.5 um
     - 8 um
   * - Back-to-back gap
     - 4 um
     - 0.128 um (0.1 um on the site grid), hard blockage
   * - West logic, row, east end
     - 87.4 um, 405.0 um, 10 um
     - 120.6 um, 377.8 um, 4.0 um
   * - Row height
     - mid-height (y = 23.76 um)
     - the same
   * - Density limit of global placement
     - none
     - 50% over x = 250 to 370 um of the south band
   * - Spare groups
     - density grid and reach
     - the same, reach also to the channels' centres

The floorplan stage is drawn in ``doc/figures/floorplan_m128.png`` and the
routed layout in ``doc/figures/layout.png``, both with the macros named.

Trials
======

Trial A is the first layout of the plan. Its worst placed paths were the
``cb_ready`` handshake from ``u_filter_control.gap_q`` into
``u_coord_buffer.ring_space`` (-121.9 ps) and the Newton step's multipliers,
which the placer stretched along the south band because the west logic
had shrunk from 107 to 87 um.

.. list-table:: Trials (placed slack at SS, global routing overflow)
   :header-rows: 1
   :widths: 6 44 12 12 26

   * - Trial
     - Change
     - WNS
     - TNS
     - Overflow
   * - A
     - plan: 7.5 um channels, 4 um gaps, 10 um east end
     - -121.9
     - -8,679
     - not routed
   * - B
     - 6 um channels, 4 um east end
     - -92.2
     - -2,805
     - 16 on 16
   * - C
     - B at density 0.72
     - -111.6
     - -3,625
     - 8 on 8
   * - D
     - B at density 0.65
     - -96.4
     - -5,268
     - 13 on 13
   * - E
     - halves back to back a site step apart, 8 um channels, density 0.72
     - -47.7
     - -1,179
     - 4 on 4
   * - F
     - E at density 0.80
     - -25.4
     - -472
     - 1 on 1
   * - G
     - F with 0.128 um gaps
     - -53.5
     - -1,394
     - 14 on 14
   * - H
     - G, south band held to 50% from x = 250 to 370 um in global placement
     - -61.5
     - -1,698
     - 2 on 2
   * - I
     - H, spare groups also for the channels (release)
     - -62.4
     - -1,687
     - 2 on 2

Trial B's detailed layout failed its ECO stage. The routed setup was +23.4
ps before the ECO and -65.2 ps after it, at ``u_cache_a3.u_sram_hi/addr_in[6]``.
The SRAM clock buffers of bank 3 stood halfway along 96 to 134 um to the
nearest branch, the clock ECO moved ``sram_clock_buffer_9`` by 22.9 um to cure
a 74.4 ps slew, that SRAM's clock came about 60 ps later, and hold repair
then put four delay cells (about 250 ps at SS) on its address. Holding each
SRAM clock buffer within 20 um of its pin took the ECO of the same
floorplan to +19.4 ps after the ECO, with no failure.

Trial F placed best but its detailed route left eight M4 spacing faults,
one between each pair of abutting halves, whose full-size M4 obstructions
stood 0.02 um apart after the site-grid step. Exactly abutted halves routed
clean but placed at -59.3 ps with 5 overflowed edges, and a 0.1 um gap
(trial G) keeps the obstructions 0.128 um apart, over the 0.072 um that
wide M4 needs. Other trials gave no gain: the row one step north (-61.3 ps,
4 edges) or south (-79.9 ps, 8), the filter column's cells padded by two
sites (-93.7 ps, 6) or with the filter control by one (-138.2 ps, 7), wider
density limits (-86.0 to -151.0 ps, 1 to 2 edges), a second limit over the
north band (-139.0 ps, 3), global placement steered by the global router's
congestion (the same as F), and partial blockages over the bands, which
detailed placement refused because the rows under them hold fixed tap
cells.

Release layout
==============

The release layout is ``make views`` at commit 98f296c, DEF digest 046ab66d
(``md5sum build/layout/lens_warper.def``). Its placement summary:

.. code-block:: text

   Worst setup slack (slow, func): -62.4 ps
   Total negative slack (slow, func): -1687.4 ps
   Cells: 66155, area 10427.1 um2, SLVT 14925 (22.6%)
   Spares: 72 channel points measured for reach
   Spares: 384 cells in 32 groups (22 by density, one a 2750 cells, and 10 for reach)
   Register clones: 0 copies of 0 registers, largest fanout 36 before and 36 left

Global routing ended with two M2 edges one track over the adjusted
capacity, both with free tracks, at x = 131.7 um, y = 116.9 to 118.0 um in
the north band over coordinate SRAM 0, on the Newton step's nets and the
leaves of its gated clocks:

.. code-block:: text

   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
   Global route: setup WNS 22.2 ps, TNS 0.0 ps (slow), hold WNS 27.4 ps (slow), hold WNS 8.4 ps (fast)
   Detailed route: 0 router violations
   Routed, after the ECO: setup WNS 34.8 ps, TNS 0.0 ps (slow), hold WNS 27.4 ps (slow), hold WNS 8.8 ps (fast)
   After the swap: setup WNS 30.1 ps, TNS 0.0 ps (slow), hold WNS 25.3 ps (slow), hold WNS 8.7 ps (fast)

The ten worst setup endpoints at SS in the project's gate (``make
timing-gate``, OpenROAD's extraction, a fresh OpenSTA session) are listed
below. Sign-off's own worst is +30.1 ps, at
``u_mult_x2.partial_high[27]`` from ``select_odd[3]``.

.. list-table:: Ten worst setup endpoints, func at SS
   :header-rows: 1
   :widths: 42 46 12

   * - Start
     - End
     - Slack (ps)
   * - ``u_newton_step.u_core.u_mult_det.product[23]``
     - ``u_newton_step.u_core.det_17[23]``
     - 21.3
   * - ``u_fetch_engine.fetch_state[1]``
     - ``u_fetch_engine.row_top[12]``
     - 22.4
   * - ``u_newton_step.u_core.u_mult_det.product[25]``
     - ``u_newton_step.u_core.det_17[17]``
     - 22.5
   * - ``u_fetch_engine.fetch_state[1]``
     - ``u_fetch_engine.row_top[11]``
     - 23.2
   * - ``u_newton_step.coef_p1_q[7]``
     - ``u_newton_step.u_core.u_mult_p1.partial_high[14]``
     - 23.6
   * - ``u_newton_step.coef_p1_q[7]``
     - ``u_newton_step.u_core.u_mult_p1.partial_high[18]``
     - 24.0
   * - ``u_newton_step.coef_p1_q[7]``
     - ``u_newton_step.u_core.u_mult_p1.partial_high[22]``
     - 24.1
   * - ``u_source_map.xu[19]``
     - ``u_source_map.x_part1[27]``
     - 24.4
   * - ``u_newton_step.coef_p1_q[7]``
     - ``u_newton_step.u_core.u_mult_p1.partial_high[26]``
     - 25.0
   * - ``u_filter_path.u_filter_control.index_x_q[2]``
     - ``u_filter_path.u_filter_control.stage2_luma_lanes_q[0]``
     - 25.1

Sign-off
========

A recording run on trial H's layout in the working tree was stopped after
its timing checks had passed, when the spare reach changed the layout
(trial I). The recording run on the release layout in the working tree then
failed one check, ``frozen``: sign-off reads the start DEF with the
configuration's macro views, which hold no ``fakeram7_256x256``, so release
1.5's DEF could not be read (``unknown library cell referenced
(fakeram7_256x256)``). A frame that held only pins and rows was refused as
holding no cell. The start is now release 1.5's DEF without its eight
256x256 instances and their 4,184 net pins (``scripts/def_frame.py``,
written by ``make rel15``), and the frozen check passed with 4 of 4 items in
a run of its own on the release layout. Every other check of that recording
run passed, and the whole sign-off passed in the fresh clone below.

The recording run on the release layout gave these lines:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed

.. list-table:: Sign-off figures of the release layout
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Setup at SS / TT / FF, func
     - +30.1 / +175.1 / +228.5 ps
   * - Hold at SS / TT / FF, func and shift
     - +25.3 / +16.1 / +8.7 ps
   * - Setup in shift at SS
     - +3,352 ps
   * - Power on the workload at TT (SRAM group)
     - 147.20 mW (114.59 mW)
   * - IR drop
     - 1.27%
   * - Cells, synthesis / placed
     - 61,450 / 75,026
   * - Coverage, lines / branches
     - 99.87% / 99.69%
   * - Mutants, all / control
     - 93.3% / 90.0%, survivors 14, 27, 90 and 94
   * - Cycles a pixel
     - 4.0

The grid check found every supply pin of the eighteen macros on its net and
no pin or shape cut off (``grid connected/VDD`` and ``/VSS``: 0), and the
macro check no supply fault. The IR drop is read per rail with the
requirements' 3 mW for each macro:

.. code-block:: text

   ir drop/VDD | 1.1977 % (at most 3), 8.38 mV at load_slew43861 (437.184, 87.75)
   ir drop/VSS | 1.2744 % (at most 3), 8.92 mV at sram_clock_buffer_5 (312.606, 95.58)

The own steps gave: hold margin of plan 9.4 held at every endpoint, with
optimism at most 0.64 ps and the views' distance 1.18 / 0.65 ps against the
3 ps margin (reserves 0.69 / 0.68 / 0.71 ps at SS / TT / FF), SLVT 19.47%,
stage spread 60.0 ps, clock slew 47.0 / 40.5 / 38.7 ps, ``clk_core``
insertion 380.0 ps mean and 31.8 ps skew at SS, spare reach 62.1 um, 20
chains of 585 to 858 flops, the four-state reset clean on RTL and netlist,
``lef-compare`` equal to release 1.5's abstract, and every probe failing
its copy.

Release 1.5 was rebuilt in the working tree by ``make rel15`` with its
digest f65eda10, and ``signoff/lens_warper_1200.toml`` gave SIGNOFF PASS (31
checks) on it, with the working tree's RTL built without the define.

Clean build and release runs
============================

``make signoff`` ran in a fresh clone of commit 98f296c with ``build/`` a
new link to an empty folder, at eight threads. Release 1.4 was rebuilt with
its DEF digest 802cc4ba and ``signoff/lens_warper_eco14.toml`` passed,
release 1.5 was rebuilt with its digest f65eda10 and
``signoff/lens_warper_1200.toml`` passed, and the derivative was rebuilt with
the working tree's digest 046ab66d and passed, with all 54 of the project's
own steps:

.. code-block:: text

   SIGNOFF PASS lens_warper_eco14: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS lens_warper_1200: 31 passed; not applicable: antenna, levels, faults
   PASS  frozen       4 of 4 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS lens_warper_m128: 31 passed; not applicable: antenna, levels, faults
   failed steps: none
   54 passed, 0 failed

The clone was then brought to commit 83c6d2b, which changes documents, run
records and the pending list only (``tb/pending`` emptied). The release run
and a second recording run gave:

.. code-block:: text

   signoff run signoff/lens_warper_m128.toml --release
   SIGNOFF PASS lens_warper_m128: 31 passed; not applicable: antenna, levels, faults
   signoff run signoff/lens_warper_m128.toml --record
   SIGNOFF PASS lens_warper_m128: 30 passed; not applicable: antenna, levels, faults, record

The recording run left ``runs/signoff.csv`` unchanged.

What failed or went unchecked
=============================

* The release layout placed at -62.4 ps, 7.5% of the period, beyond the
  5% aimed at. The stages beyond it are the chroma weights into the filter
  rows and the sum stage of ``u_mult_poly``; both close after the tree's
  repair (plan section 16.5 gives their causes and why they stand).
* Global routing left two edges one track over the adjusted capacity, in
  the Newton step's cluster. The plan's rule of no overflow before the
  detailed route is not met; the detailed route left no violation.
* Placed slack moved by tens of picoseconds between neighbouring
  floorplans of one netlist, so the choice among trials E to I rests on few
  samples of each.
* The bench covers ``rtl/fetch_engine.v`` lines 240 and 241 only through the
  unit bench ``tests/unit/fetch_edges_tb.v``; the locked block testbench
  still reaches neither, so sign-off's coverage names them.
* The SRAM clock difference between the two halves of a bank (up to 42.4 ps
  in the clock tree stage's estimate) has no bound of its own; every half is
  timed at its own pin.
