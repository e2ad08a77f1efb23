.. ===========================================================================
.. grade1200.rst
.. The 1.2 GHz grade of release 1.5
.. ===========================================================================

Release 1.5 is a faster grade of the same block. ``clk_core`` runs at
1.2 GHz (833.333 ps) in place of 1.0625 GHz (941.176 ps), and the chip can
take either grade with no floorplan change. The grade is a new layout of new
RTL. Release 1.4 stays the 1.0625 GHz grade and is rebuilt from its own
commit (section 15.7).

15.1 What changes
-----------------

The core period is the only changed target of the requirements. The next
table lists what follows from it, the release's own setup bar among them, and
what stays.

.. list-table:: The grade against release 1.4
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 1.4
     - Release 1.5, 1.2 GHz grade
   * - ``clk_core`` period at SS
     - 941.176 ps
     - 833.333 ps
   * - Pixel rate at four cycles a pixel
     - 266 Mpixel/s
     - 300 Mpixel/s (207 needed)
   * - Function, register map, ``ID``
     - ``BORDER``, ERROR at ``0x00C``, ``ID`` = ``0x4C445703``
     - the same, bit for bit
   * - Ports, pin shapes, pin order, outline
     - die 506.736 x 129.600 um
     - the same
   * - ``clk_fabric``, shift clock, modes
     - 2.5 ns, 5 ns, ``func`` and ``shift``
     - the same
   * - Port budgets (absolute)
     - read data 376 ps, request 424 ps, stream 376 ps, AHB 1.25 ns
     - the same
   * - Time left inside the block for those ports
     - 537, 489, 537 ps
     - 429, 381, 429 ps
   * - Uncertainty, OCV
     - 28 / 8 ps, 5% (10% on the SRAMs)
     - the same
   * - Data transition limit
     - 160 ps
     - 160 ps, the Liberty tables' point, now a fifth of the period
   * - Source map, ``nt_valid`` to ``sm_valid``
     - 4 cycles
     - 5 cycles (section 15.3)
   * - Newton loop, guess in to solution back
     - 30 cycles
     - 30 cycles
   * - Setup bar at SS (the release's own, over the target of 0)
     - +40.0 ps
     - +20.0 ps, 2.4% of the period, as release 1.4's bar was 4.3%
       of its period at the start of release 1.1's closure
   * - SLVT cells
     - at most 25%
     - at most 25%
   * - Power and static IR drop
     - 112.13 mW at 266 Mpixel/s (TT), 0.98% drop
     - a figure of the layout, with the workload run at 833.333 ps
       (section 15.8)

Both grades read the same ``ID``, so software cannot tell them apart from the
register map. The chip team tells them apart by the part that it builds.

The SDC is one file for both grades. ``constraints/func.sdc`` reads the core
period from ``CORE_PERIOD_PS`` and takes 941.176 ps without it. The Makefile
exports 833.333 for the grade's synthesis, layout and checks, and each
sign-off configuration sets it for its own grade. Every other constraint
derives from the period as before (the reset and crossing bounds of one core
period, and the scan enable budget of a fifth of it).

15.2 Release 1.4 at the new period
----------------------------------

Release 1.4's routed layout, timed at 833.333 ps in a fresh OpenSTA session on
its own netlist, sign-off's parasitics and the grade's SDC, loses 107.8 ps at
every endpoint. Every stage of the Newton step, the source map and the
filter path then misses, except filter depth 1, as the next table shows
(``make rel14-at-833``).

.. include:: rel14_at_833.rst

That layout had been slowed on purpose. Its threshold swap (section 12)
moved every cell that kept 42 ps of slack to a slower flavour, so its stages
sit at 45 to 60 ps at 941.176 ps whatever their logic. The table therefore
says that no stage has room, but not which stages need a change. The RTL of
release 1.4, synthesized and placed at 833.333 ps with the flow of release
1.2 (trial A of run r15), answers that. Before the clock tree, with ideal
clocks, scan flops, clock gates, OCV and uncertainty, it reads -107.2 ps and
-7,317 ps of total slack, 13% of the period, with 26.9% SLVT cells before any
swap. The stages that miss by more than 5% of the period there are listed
below, with the path that sets each.

.. list-table:: Stages beyond 5% of the period at placement, trial A
   :header-rows: 1
   :widths: 18 12 70

   * - Stage
     - Slack (ps)
     - Cause
   * - filter 6 and 7
     - -107.2, -40.6
     - ``data_set_q`` of the source cache selects 1,024 bits of SRAM read
       data for the filter rows' lane registers, through 15 levels of
       buffers
   * - Newton 16 and 17
     - -63.3
     - ``u_mult_fy``: the parity flop drives 52 operand multiplexers, then
       the partial products
   * - Newton 13 and 14
     - -47.7
     - ``u_mult_det``, the same structure
   * - Newton 1 and 10
     - -42.6
     - ``u_mult_y2``, the same structure
   * - source 3
     - -57.8
     - rounding of the 46-bit sum and the clamp to the frame in one cycle

Routed without an RTL change (trial A), the same netlist reached +28.0 ps in
the router's timing after the ECO, at the cost of 26.9% SLVT cells at
placement and a repair that had to win back 13% of the period. The grade
does not rest on that repair.

15.3 Slack budget by stage
--------------------------

Each change below takes a stage that trial A placed beyond 5% of the period
back inside it, with the placed slack that it gave in trial C of run r15. The
stages not listed keep their logic, and the repair after the tree sizes
them and swaps their thresholds.

.. list-table:: Changes and their placed slack
   :header-rows: 1
   :widths: 18 44 19 19

   * - Stage
     - Change
     - Trial A (ps)
     - Trial C (ps)
   * - filter 6 and 7
     - a copy of the set select for each 32-bit word of the read data (32
       copies, 30 to 32 multiplexers each)
     - -107.2, -40.6
     - +55.2, +6.0
   * - filter 9 to 12
     - four copies of the plane flag ``tap_chroma_q`` in each of the four
       filter rows (16 in all), one for each tap's weight field, 9 to 13
       multiplexers each
     - +36.4 to +30.3
     - +3.6 to -3.5
   * - Newton multipliers, first stage (depths 1, 4, 5, 7, 9, 10, 13, 14,
       16, 17, 19, 22, 25, 26)
     - four copies of the parity flop in each of the 15 multipliers, one
       for each half of each operand; the rest by sizing and thresholds
     - -63.3 to -4.9
     - -46.5 to +25.5
   * - source 3 and 4
     - the rounding to Q.6 and the clamp to the frame in two stages
     - -57.8
     - +104.6, +147.0

Placed slack moves by up to 30 ps between trials of one RTL, so each figure
is one trial, and the plane-flag copies were judged by a pair. Trial A placed
filter depths 9 to 12 inside 5% of the period, but trial B, with every change
above except the plane-flag copies, placed them at -69.5 ps on
``tap_chroma_q`` into ``product0_q`` of row 0. Trial F is trial C without the
plane-flag copies, with the same flow and spares,: it placed at -67.6 ps
and -1,994.7 ps in total on that same path, against -46.5 ps and -992.5 ps
for trial C.

In trial C the worst stage is Newton 1 and 10 at -46.5 ps (5.6% of the
period), on ``guess_x_q`` into ``u_mult_xy``. Copies of the guess for each of
the three multipliers of depth 1 (trial E) placed at -103.9 ps and -7,680 ps
in total and reached +14.5 ps at global routing against +23.4 ps for trial
C, so the guess keeps one register. An extra register stage between the
guess and those multipliers, with every later depth one cycle later and the
loop at 31 cycles, was not taken either. The first stages of the Newton
multipliers therefore rest on the repair after the tree, and section 15.8
gives their routed slack.

A split of each Newton product into three partial products in place of two
was weighed and not taken. It takes one carry-save level out of the first
stage and adds one to the second, whose placed slack (Newton depths 2, 8,
11, 15, 18) is 11 to 42 ps in trial C, so it would move the miss into the
second stage.

Source-map depths count from the cycle in which ``nt_valid`` is high, so
``valid_input`` marks depth 1 and ``valid_round`` depth 4, and the stage
table lists them beside the Newton and filter stages, as section 5 defines
those. The 150 ps balance of section 5 covers the Newton step and the filter
path alone, as the requirements state it.

The latencies that follow:

* Newton loop: 30 cycles, within the 64 that a column of 16 pixels leaves.
* Source map: 5 cycles from ``nt_valid`` to ``sm_valid``, one more than
  release 1.4. The coordinate buffer holds the even pixel of a pair, copies
  it into the ring word when the odd pixel arrives and raises a pending
  write, which the next write cycle of the eight-cycle frame takes to the
  SRAM. That wait is at most five cycles, and the next odd pixel comes eight
  cycles later, so one word register is enough at any phase of ``sm_valid``.
  The depth ``D`` from issue to ring write is at most 41 cycles (at most 40
  in release 1.4). ``make coord-ring`` drives ``sm_valid`` in every cycle of
  the frame and checks every word written.
* Filter path: unchanged. The set-select copies load in the cycle in which
  ``data_set_q`` loaded.
* Fetch lead: one tile time is 2,048 cycles, 1.71 us at 1.2 GHz against
  1.93 us at 1.0625 GHz. A frame store that answers within about
  2,048 - ``D`` - 1,152 = 855 cycles of each request (section 4.5) never
  stalls the output, which is 0.71 us at 1.2 GHz against 0.81 us.
* Throughput: four cycles a pixel in the workload run, 300 Mpixel/s.

15.4 Ports and memories
-----------------------

At 833.333 ps less 28 ps of uncertainty, the absolute budgets leave 429 ps
inside the block for read data, 381 ps for requests and 429 ps for the
output stream. The next table gives the first registers behind each port
and the logic between.

.. list-table:: Boundary registers
   :header-rows: 1
   :widths: 30 30 40

   * - Ports
     - Register
     - Logic between port and register
   * - ``fs_rd_valid``, ``fs_rd_data``
     - ``data_valid``, ``data_beat``
     - none for the data, an AND with ``fs_rd_ready`` for the valid
   * - ``fs_rd_ready``, ``fs_req_valid``, ``fs_req_addr``, ``fs_req_beats``
     - registers of the fetch engine
     - none
   * - ``fs_req_ready``
     - ``fs_req_valid``
     - one gate
   * - ``out_valid``, ``out_data``, ``out_first``, ``out_last``
     - the output packer's head
     - none
   * - ``out_ready``
     - head and spare valid flags, the enables of their clock gates,
       ``tiles_done_q``, ``frame_done_q``, ``credit_return_q``
     - the pop of the head beat, two gate levels to each

``out_ready`` cannot take a register of its own, because the beat that it
pops must leave in the same cycle to keep the port's transfers as they are.
The compare of ``tiles_done_q`` with the frame's tile count comes from
registers alone. ``credit_return_q`` returns one credit to the filter
control for each beat that leaves; the filter issues a pixel only while it
holds a credit, so the packer's head and spare never overflow. The enables
of the head and spare clock gates are timed against the gates' own clock
pins, which the tree places ahead of the registers, so these paths are read
after the tree (section 15.8).

The SRAMs have typical views only, so their access of 218 ps is an estimate,
timed with a 10% derate. Their read data reaches registers with no logic
between but the set select of the source cache, which section 15.3 takes off
its buffer tree.

15.5 Constraints and repair
---------------------------

The flow of release 1.2 is kept with three changes:

* The ECO on the routed database and the threshold swap time the router on
  sign-off's parasitics, written by OpenROAD's extractor from the routed DEF
  with sign-off's cut resistances (``flow/signoff_parasitics.tcl``), as
  release 1.4's repairs did (section 9.4).
* The threshold swap keeps 30 ps of setup slack at SS in place of 42 ps,
  and no round may leave less than the grade's bar of +20 ps
  (``VT_SWAP_SETUP_BAR``). With the router timing sign-off's parasitics, no
  cushion of release 1.2's 1.14 times the wire capacitance remains.
* Spare cells are placed by cell density (section 15.6).

The hold margin of section 9.4 is derived again from the grade's own
figures on its routed layout: the router's hold above sign-off's on the same
parasitics (``make hold-optimism``, over every endpoint within 60 ps of the
bar), the views' distance from the routed netlist (``make views-check``) and
the 1 ps bar. The next table gives them.

.. list-table:: Parts of the grade's hold margin (run r15)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part
     - SS
     - TT
     - FF
   * - Optimism over the window (every endpoint)
     - 0.07 ps (0.37)
     - 0.16 ps (0.42)
     - 0.54 ps (0.54)
   * - Views' distance
     - 1.29 ps
     - 1.29 ps
     - 0.71 ps
   * - Bar
     - 1.00 ps
     - 1.00 ps
     - 1.00 ps
   * - Sum
     - 2.36 ps
     - 2.45 ps
     - 2.25 ps

The sum is at most 2.45 ps, so the margin stays 3 ps, with 0.64, 0.55 and
0.75 ps to spare (release 1.4: 0.71, 0.17 and 1.12 ps). Past the bar, the
views' distance takes most of it: the slow view's clock-to-output of
``ahb_hrdata[27]``, 1.29 ps, which the TT check also reads from the slow
view. Every endpoint of the grade holds the margin in the repairs' timing
(``make hold-margin``), the worst at 11.1 ps at FF, and the flow repairs
hold to 4 ps (``HOLD_SLACK_MARGIN``).

15.6 Floorplan and spares
-------------------------

The outline, pins and macro row are those of release 1.4. The grade's
synthesized netlist, 61,942 cells, starts at 54.55% of the core, against the
54% that fixed the outline at RTL freeze; the outline stays, as drop-in
needs, so ``make check-floorplan`` holds the outline of RTL freeze and
reports the start utilization as a figure. Release 1.2 placed
its pins by side with the pin placer, which orders them within each side by
the placement, and a new netlist moved 427 of the 434 signal pins in the
first layout of the grade. The floorplan therefore places every signal pin
at release 1.4's layer, centre and size (``flow/pins_release14.tcl``, written
by ``make pin-script`` from release 1.4's DEF), and the pin placer is not run.
The sign-off configuration holds pins, pin order, ports and outline frozen
against release 1.4's DEF, and ``make lef-compare`` holds the grade's
abstract to release 1.4's.

Release 1.4's
picture shows the band west of the Newton step nearly empty, while the step
also spreads over the north band above the coordinate SRAMs and the first
bank pair. A guide that held the Newton step over the west logic through
both global placements, and was taken out before repair and the clock tree
so that their buffers stay free (run r08 failed on a region that stayed,
section 9.1), was tried on trial C's RTL (trial D). It placed at -72.2 ps and
-3,519 ps in total against -46.5 ps and -992.5 ps without it. The step's
loads are the sequencer, the coefficient registers, the source map and the
coordinate ring, all at the west end of the macro row, and the north band
keeps its wires to them short. The Newton step therefore keeps no region,
and ``NEWTON_REGION`` stays 0 in ``flow/config.mk``. Trial D was placed
before the pins of release 1.4 were fixed (below). With them, the release
layout's Newton step fills the west logic from about 60 um and runs along the
south band under the coordinate SRAMs and the first bank pair, while the
tile sequencer, the parameter transfer and the source map take the north
band; the band west of about 60 um stays nearly empty in both.

Spares come after global placement (``flow/spare_cells.tcl``), in groups of
the kinds of release 1.3: two NAND2, two NOR2, two INV, an AOI21, an OAI21,
an XOR2, two BUFx4f and a scan flop, with a tie cell. The placed cells are
cut into equal shares of 2,750 cells by recursive bisection across the
longer side of each share, and each share gets a group at the placed cell
nearest its centre. Then the placed cell farthest from every group gets a
group, until every placed cell lies within 60 um of one. Each group holds the
same kinds in the same numbers, not in proportion to the logic around it.
The spare flops stay off the scan chains, with their inputs tied low, and
``make check-floorplan`` counts them apart. ``make spare-grid`` measures the
Manhattan distance from every placed cell
to the nearest spare of each kind on the final layout and holds it to
70 um, which leaves 10 um for the legalization of the groups and for the
repair's buffers.

15.7 Release 1.4 beside the grade
---------------------------------

The working tree holds the grade's RTL, with the release 1.3 and 1.4
patches folded in, its testbench, constraints and flow. Release 1.4 is built
by the files and stages of its last commit, e3349fa, in ``build/rel14/``:
``make rel14`` extracts that commit and runs its own stages, which rebuild
release 1.2's layout from commit d6eae63, apply the release 1.3 and 1.4
patches to a copy of its sources and patch the layout. The target stops
unless the DEF digest is 802cc4ba, that of the signed-off layout, and ``make
rel14-signoff`` runs ``signoff/lens_warper_eco14.toml`` on it. Both need the
repository's history.

15.8 Result
-----------

The grade's layout (run r15, commit fac28e8) meets every target, and the
sign-off command gives SIGNOFF PASS. The stages planned in section 15.3
landed as below, on the routed layout with the views' parasitics
(``make stage-slack``).

.. list-table:: Planned stages on the routed layout
   :header-rows: 1
   :widths: 30 20 20 30

   * - Stage
     - Trial C, placed (ps)
     - Routed (ps)
     - Worst endpoint
   * - filter 6 and 7
     - +55.2, +6.0
     - +28.2, +37.4
     - ``far_cube_q``, ``centre_far_q`` of the filter control
   * - filter 9 to 12
     - +3.6 to -3.5
     - +20.5 to +17.4
     - ``tap_q`` of row 0, ``bank_term[0].product_q`` of the column
   * - Newton first stages (1, 4, 5, 7, 9, 10, 13, 14, 16, 17, 19, 22, 25,
       26)
     - -46.5 to +25.5
     - +19.2 to +25.5
     - ``u_mult_update.partial_high`` (depths 25, 26)
   * - source 3 and 4
     - +104.6, +147.0
     - +64.9, +75.0
     - ``x_round``, ``sm_ys``
   * - Every Newton and filter stage
     -
     - +17.4 to +85.9, a spread of 68.4 ps
     -

The release layout placed at -55.7 ps (6.7% of the period) on the sum stage
of ``u_mult_x2`` and ``u_mult_scale``, and at -38.3 ps from ``out_ready``,
against -46.5 ps for trial C, whose pins the pin placer had put by the
placement. The repair after the tree closed both (table above).

The stage check reads the views' parasitics, which the router extracts with
1.14 times sign-off's wire capacitance, so its worst stage (+17.4 ps) lies
under the sign-off figure of +27.2 ps at SS. The fresh OpenSTA gate on
OpenROAD's extraction reads +27.19 ps, at
``u_filter_path.u_filter_column.bank_term[0].product_q[18]``, and the
sign-off command +27.2 ps.
