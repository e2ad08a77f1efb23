=============================================
r11: power and area recovery, release 1.2
=============================================

.. ===========================================================================
.. r11_recovery.rst
.. Measurements, recovery trials and closing runs of release 1.2
.. ===========================================================================

Release 1.1 (r10) passed the sign-off command with +43.0 ps of setup at SS,
while three quarters of its cells lay only on paths with more than 100 ps of
slack, and 14,535 of its placed cells came from repair. This run measured
where its power and added cells went (plan section 12) and tried three
levers against them: a threshold swap on the routed layout, the placement's
kept repair, and a hold margin derived from measured differences. The RTL,
the testbench and its cases are unchanged.

Trials
======

Each trial was built at eight threads through the ECO or the swap, and
judged on its routed layout. Setup, hold and power are the sign-off
command's, from runs with ``--only slack,power`` in a folder of their own;
the spread is the stage check's on the routed views.

.. list-table:: Trials of r11
   :header-rows: 1
   :widths: 6 30 9 9 9 9 9 9

   * - Trial
     - Change against release 1.1
     - Swapped cells
     - Setup SS (ps)
     - Hold (ps)
     - Power (mW)
     - Placed cells
     - Spread (ps)
   * - V1
     - swap on the release 1.1 layout, chosen in the router with its
       coupling model off, 40 ps margin
     - 57,667
     - +1.4
     - +12.5
     - 111.44
     - 75,389
     - 201.8
   * - V2
     - swap chosen in the router's own timing, 35 ps margin, 2 ps drift
     - 54,742
     - +36.7
     - +10.5
     - not run
     - 75,389
     - not run
   * - R1
     - placement repair virtual, hold margin 4 ps, swap in the router, 42 ps,
       2 ps drift
     - 22,466
     - +45.6
     - +10.5
     - 112.77
     - 73,359
     - not run
   * - B
     - as R1, 6 ps drift
     - 56,046
     - +40.0
     - +11.7
     - 111.95
     - 73,359
     - 145.1
   * - A
     - hold margin 4 ps, swap in the router, 42 ps, 6 ps drift
     - 50,547
     - +30.3
     - +8.0
     - 111.49
     - 74,720
     - 173.9
   * - A'
     - swap in the router, 42 ps, 6 ps drift
     - 54,666
     - +37.2
     - +12.0
     - 111.53
     - 75,389
     - not run
   * - S
     - swap chosen in OpenSTA on the flow's extraction, 36 ps, 2 ps drift
     - 51,574
     - +27.1
     - +10.5
     - 111.56
     - 75,389
     - 204.3

Release 1.2 is the layout of trial B. V1 showed that the router's timing
with its coupling model turned off is far from sign-off once RVT cells are in
a path: the multiplier paths that it held at 40 ps or more, sign-off read at
+1.4 to +9 ps. With the model on (V2, A', A, B), a swap moved paths that held
none of its cells, through the neighbours that switch in their windows, so
the script reverts the round's cells beside a path and in its fan-in cone as
well, and undoes a round that leaves a path more than the drift under the
margin. Even so, neither timer followed the swap while it edited. In A' the
router held a path of swapped cells at 42 ps that sign-off read at +37.2 ps
(``u_source_map.y_part2[27]``), and the router's own fresh read of the
swapped database in trial S gave -0.6 ps. In trial S OpenSTA chose the swaps
with ``replace_cell`` and kept its worst slack at 30.8 ps, while a fresh read
of the netlist that it had chosen, with the same parasitics, gave 22.7 ps,
and sign-off +27.1 ps. So the swap's margin is not what sign-off reads, and
the release rests on the sign-off command's own timing of the swapped layout.
Trial B met the setup bar there with +40.0 ps.

Keeping the placement's repair virtual (R1, B) took 2,030 cells off the
layout, 4,123 setup buffers and 1,831 hold cells among them, and the flow's
setup after the ECO rose from 30.0 to 39.2 ps. The clock tree grew from 743
to 976 buffers and took 0.37 mW more (R1), and its worst slew at SS rose from
56.0 to 59.0 ps, above release 1.1's figure, which is a bar of this release.
A tree option that bounds the slew of the tree's own nets (``-max_slew 45``
in ``CTS_ARGS``) changed nothing. The release keeps the lever, because it
closes the stage-slack spread and the setup bar, and the clock slew stays
under the SDC's 60 ps. The views' distance from the routed netlist also rose
above release 1.1's figure on this layout, inside the check's tolerance; the
two bars that the release misses stand in the README and in
``doc/release.rst``.

The hold margin of 4 ps that plan section 9.4 derives was built with the
stock placement (A) and there missed the setup bar (+30.3 ps), so the margin
alone does not set setup: with the placement's repair virtual (B) the same
margin met it. A trial with 3 ps and the stock placement read 29.2 ps of
setup in the flow after the ECO and held 3,515 hold cells against 4,198.

Release layout
==============

The release layout was built by ``make signoff`` in a fresh clone of commit
59dbbb6 with ``build/`` a new link, in 55 minutes at eight threads. Its DEF
equals that of trial B byte for byte (md5 cc20cca3), and the views that it
wrote were committed. The sign-off command ran whole at the end:

.. code-block:: text

   PASS  rebuilt, lock, size, structure, design, crossings, bench, coverage,
         lvs, placement, equiv, grid, electrical, parasitics, slack, corners,
         power, macros, rtl, gatesim, routing, ir, exceptions, constrained,
         clocks, sdc, mutants, drc, goals, record
   N/A   frozen, antenna, levels, faults
   SIGNOFF PASS lens_warper: 30 passed; not applicable: frozen, antenna, levels, faults

Of the project's own 23 steps 22 passed. The probe of skipped registers
failed on its own pattern (section below). The stage check read a spread of
145.1 ps, so the pending row of the spread was removed (commit 261935a).
The recording run and the release run followed in the same clone, at commit
4252ad2, which changes the probe's pattern only:

.. code-block:: text

   recording run (--record), 26 minutes at eight threads
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lens_warper: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. code-block:: text

   release run (--release), 26 minutes at eight threads
   PASS  record       16 of 16 items passed
   SIGNOFF PASS lens_warper: 30 passed; not applicable: frozen, antenna, levels, faults

The layout is drawn in ``doc/figures/layout.png``: the Newton step still
spreads over the north band and the west end beside the AHB and clock pins
holds few cells. The figures against release 1.1, with the power split and
the counts of setup buffers and hold cells before and after, stand in plan
section 12.5, and the budget that they answer in section 12.4. Two bars of
the release are missed, the clock slew (59.0 / 49.4 / 46.2 ps against 56.0 /
44.1 / 41.1 ps) and the views' distance from the routed netlist (1.81 / 1.02
ps against 1.51 / 0.83 ps); both stay inside their limits. The static IR drop
fell from 1.10% to 0.98%.

Ten worst setup endpoints
=========================

The ten worst setup endpoints at SS in ``func``, from the sign-off command's
own timing table of the recording run, are below with their startpoints.

.. code-block:: text

   slack    startpoint -> endpoint
    40.0  u_filter_path.u_filter_row1.product0_q[0] -> u_filter_path.u_filter_row1.outer_sum_q[18]
    44.2  u_newton_step.coef_p2_q[16]clone1 -> u_newton_step.u_core.u_mult_p2.partial_low[22]
    46.0  u_newton_step.coef_p2_q[16]clone1 -> u_newton_step.u_core.u_mult_p2.partial_low[21]
    46.2  u_newton_step.u_core.g1_10[5] -> u_newton_step.u_core.u_mult_poly.partial_low[15]
    47.7  u_newton_step.u_core.u_mult_y2.product[26] -> u_newton_step.u_core.t22_13[17]
    47.8  u_newton_step.u_core.g1_10[5] -> u_newton_step.u_core.u_mult_poly.partial_low[28]
    48.0  u_newton_step.u_core.u_mult_y2.product[26] -> u_newton_step.u_core.t22_13[18]
    48.4  u_filter_path.u_filter_row3.row_sum_q[1] -> u_filter_path.u_filter_column.bank_term[3].product_q[26]
    48.5  u_newton_step.u_core.u_mult_p2_form.select_odd -> u_newton_step.u_core.u_mult_p2_form.partial_low[20]
    48.6  u_newton_step.u_core.r_25[2] -> u_newton_step.u_core.u_mult_update.partial_low[35]

The output packer's counters
============================

Release 1.1's pending row named the ``out_ready`` port as what loads the
tile and frame counters of filter depths 18 to 22. ``make packer-paths``
times the worst path from the port and from any start into each counter
(``scripts/port_path.tcl``, OpenSTA on the flow's extraction at SS, the
port budgets following the tree as in the stage check).

.. list-table:: Paths from out_ready into the output packer's counters
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Layout
     - Endpoint
     - Slack (ps)
     - Cells
     - Delay cells
   * - Release 1.0 (r09)
     - ``frame_done_q``
     - 91.1
     - 16
     - 3
   * - Release 1.0 (r09)
     - ``tiles_done_q[4]``
     - 129.7
     - 12
     - 3
   * - Release 1.1 (r10)
     - ``frame_done_q``
     - 256.6
     - 5
     - 0
   * - Release 1.1 (r10)
     - ``tiles_done_q[4]``
     - 219.6
     - 7
     - 0
   * - Release 1.2 (r11)
     - ``frame_done_q``
     - 239.6
     - 5
     - 0
   * - Release 1.2 (r11)
     - ``tiles_done_q[4]``
     - 131.6
     - 7
     - 1

In release 1.0 the port's path carried three hold delay cells
(``hold18436``, ``hold19660``, ``hold20314``) ahead of its input buffer, for
the port's minimum budget of 0 ps, and synthesis had built the frame-done
condition as a chain of six AND3 gates. In release 1.1 the hold repair put
no delay cell on that path and synthesis built the condition from one AND3
and two AND5 gates, so the path lost about 165 ps. The output packer and its
constraints did not change; what moved was the hold repair at the port and
the synthesized shape of one condition. The worst path into ``frame_done_q``
from a register start is the tile count's comparison, 235.5 ps in release
1.1 and 152.4 ps in release 1.2, with 21 cells and no delay cell. In release
1.2 the hold repair put one delay cell on the port's path again, and the
threshold swap slowed its cells, so these stages no longer set the spread.

RVT cells at sign-off
=====================

The RVT cells share footprint and pins with their LVT and SLVT twins: the
kit's three cell LEFs differ, cell by cell, only in the names and in the
threshold implant layer of the obstructions (212 cells each). The sign-off
command's timing scripts read the five RVT libraries at SS, TT and FF in
both modes, its power script reads them at TT, and its layout export reads
the RVT LEF. Its drc check found no cell that differs between the GDS and
the database, so the GDS holds the RVT cells' layout.

Checks of the stages that changed
=================================

The ECO stage now times setup and hold after its last repair and fails on a
negative slack. ``make eco-probe`` adds a 20 ps limit on the path from the
tile counter to the frame flag (``tests/probes/eco_missed_path.sdc``), and
in ``make signoff`` the stage failed on it as it must and wrote no database:

.. code-block:: text

   FAIL slow: setup WNS -685.2 ps, hold WNS 30.4 ps
   FAIL fast: setup WNS -367.0 ps, hold WNS 9.7 ps

The stage check's new probe, which takes the scan rule off the 20 ``y'``
registers, saw the check fail on them in ``make signoff``, but its own
pattern expected one cell flavour in the FAIL line, and the swap had left
two (``FAIL 18 SDFHx1_ASAP7_75t_R, 2 SDFHx1_ASAP7_75t_L registers
skipped``), so the step failed. Commit 4252ad2 widened the pattern, and the
probe then passed in the same checkout.

The swap's own check failed as it must when the swap ran in the router
without a floor on drift: ``FAIL setup WNS 14.2 ps under the floor of 37.9
ps``, and the stage wrote no database.

What was not run
================

The swap's trials were judged on routed layouts only; the swap acts there.
The placement-repair and hold-margin trials were not judged at placement or
after the tree, because their bars (sign-off setup, clock slew) are routed
figures. Downsizing and more clock gating were budgeted and not tried (plan
section 12.4). No trial of the Newton step in a compact region was built.
