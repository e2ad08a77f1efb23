====================================================
r15: release 1.5, the 1.2 GHz grade
====================================================

.. ===========================================================================
.. r15_grade1200.rst
.. Trials, layout and sign-off of the 1.2 GHz grade
.. ===========================================================================

Release 1.5 is a faster grade of the block: ``clk_core`` at 833.333 ps, the
function of release 1.4 bit for bit, in release 1.4's outline, ports, pin
shapes and pin order. The trials below were built from the working tree with
the folded RTL of release 1.4 and the changes named, each in a build folder
of its own, at eight threads unless stated. The release layout is the
working tree's ``make vtswap`` at the commit named in the verdict.

Trials
======

Each trial was judged at placement first, with the stage check on the placed
database (ideal clocks, scan flops, clock gates, OCV and uncertainty), and
some were carried further. Placed slack moves by up to 30 ps between trials
of one RTL, so a change was kept only where a pair of trials or a path's
structure showed its cause.

.. list-table:: Trials of run r15
   :header-rows: 1
   :widths: 6 38 14 14 28

   * - Trial
     - RTL and flow
     - Placed WNS / TNS (ps)
     - SLVT at placement
     - Further
   * - A
     - release 1.4's RTL, release 1.2's flow at 833.333 ps
     - -107.2 / -7,317
     - 26.9%
     - routed after the ECO +28.0 ps (router's extraction)
   * - B
     - A with copies of the set select and of the Newton parity, and the
       two-stage rounding (four threads for the stage check)
     - -69.5 / -1,937
     - 20.9%
     - worst on ``tap_chroma_q`` of filter row 0
   * - C
     - B with the plane-flag copies, spares, swap margin 30 ps
     - -46.5 / -992.5
     - 23.9%
     - global route +23.4 ps, routed after the ECO +23.9 ps (router's
       extraction)
   * - D
     - C with the Newton step held over the west logic through global
       placement (four threads)
     - -72.2 / -3,519
     - 23.8%
     - rejected at placement
   * - E
     - C with copies of the guess for the three multipliers of depth 1, and
       the repairs on sign-off's parasitics
     - -103.9 / -7,680
     - 21.5%
     - global route +14.5 ps; stopped there
   * - F
     - C without the plane-flag copies (four threads)
     - -67.6 / -1,994.7
     - 20.8%
     - the pair of C for the plane-flag copies
   * - G
     - C with the repairs on sign-off's parasitics
     - -46.5 / -992.5
     - 23.9%
     - routed +27.9 ps before and after the ECO, +26.7 ps after the swap
       (sign-off's parasitics in the router); sign-off ``slack`` and
       ``electrical`` pass, setup at SS +29.1 ps

Trial G's threshold swap first stopped on a spare gate (``[ERROR ODB-0368]
Attempt to change master of dont_touch instance spare_0_nand0``); the swap
now leaves spare gates alone.

Release layout
==============

The release layout is ``make vtswap`` at commit fac28e8, with the RTL of
commit f33240b, the flow of commit 87560e7, and the pins of release 1.4 and
the bound on ``scan_en`` into the fabric's flops of commit fac28e8. Its
first build, before those two, stopped its clock-tree repair at -61.0 ps on
``scan_en`` into the fabric's flops and moved 427 of 434 signal pins; both
are fixed in the flow (plan sections 15.5 and 15.6). The DEF digest is
f65eda10, and a second build at eight threads gave the same digest.

.. list-table:: Flow of the release layout (router's timing, SS)
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - Setup WNS
     - Hold WNS SS / FF
   * - Placement (ideal clocks)
     - -55.7 ps, TNS -473.0 ps
     -
   * - Global route
     - +27.5 ps
     - +28.4 / +8.4 ps
   * - Routed, sign-off's parasitics, before and after the ECO
     - +34.6 ps
     - +27.2 / +10.4 ps
   * - After the threshold swap
     - +27.2 ps
     - +29.6 / +11.1 ps

The release layout placed at -55.7 ps, 6.7% of the period and beyond the 5%
aimed at, on the sum stage of ``u_mult_x2`` and ``u_mult_scale``
(``partial_high[0]`` into ``product``), and at -38.3 ps from ``out_ready`` to
``frame_done_q``; trial C, whose pins the pin placer had put by the
placement, placed at -46.5 ps. The repair after the tree closed both: those
stages (Newton depths 2 and 11, and 15 and 16) read +27.0, +33.2 and
+23.6 ps routed, and ``frame_done_q`` +85.9 ps.

Global routing ended with 12 tracks over capacity on 12 gcell edges, as
release 1.2's did with 14, and the detailed route closed with no violation.
The swap moved 51,944 cells and left 11,927 SLVT cells of 76,501 (15.59%).
Spares: 372 cells in 31 groups, 23 by density and 8 for reach; every placed
cell lies within 62.9 um of a spare of each kind (limit 70 um).

Stage budget against the result
===============================

The budget of plan section 15.3 against the routed release layout, with the
stage check on the views' parasitics (``make stage-slack``):

.. list-table:: Planned stages, placed in trial C and routed
   :header-rows: 1
   :widths: 36 32 32

   * - Stage and change
     - Trial C, placed (ps)
     - Release layout, routed (ps)
   * - filter 6 and 7, set-select copies
     - +55.2, +6.0
     - +28.2, +37.4
   * - filter 9 to 12, plane-flag copies
     - +3.6 to -3.5
     - +20.5 to +17.4
   * - Newton first stages, parity copies and repair
     - -46.5 to +25.5
     - +19.2 to +25.5
   * - source 3 and 4, two-stage rounding
     - +104.6, +147.0
     - +64.9, +75.0
   * - every Newton and filter stage
     - -46.5 to +172.9
     - +17.4 to +85.9 (spread 68.4 ps)

Sign-off
========

The recording run on that layout gave SIGNOFF PASS with 30 checks, and its
figures are the grade's row of ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  slack        42 of 42 items passed
   PASS  power        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS lens_warper_1200: 30 passed; not applicable: antenna, levels, faults, record

The ten worst setup endpoints at SS in ``func``, from sign-off's endpoint
table (``timing/func/SS/sta.tsv``):

.. list-table:: Ten worst setup endpoints at SS
   :header-rows: 1
   :widths: 12 44 44

   * - Slack (ps)
     - Endpoint
     - Start
   * - +27.2
     - ``u_filter_path.u_filter_column.bank_term[0].product_q[18]$_DFF_P_/D``
     - ``u_filter_path.u_filter_row0.row_sum_q[9]$_DFF_P_/QN``
   * - +28.0
     - ``u_filter_path.u_filter_column.bank_term[0].product_q[26]$_DFF_P_/D``
     - ``u_filter_path.u_filter_row0.row_sum_q[9]$_DFF_P_/QN``
   * - +28.0
     - ``u_filter_path.u_filter_column.bank_term[0].product_q[21]$_DFF_P_/D``
     - ``u_filter_path.u_filter_row0.row_sum_q[9]$_DFF_P_/QN``
   * - +28.5
     - ``u_filter_path.u_filter_row1.product2_q[20]$_DFF_P_/D``
     - ``u_filter_path.u_filter_control.weight_chroma_q[26]$_DFF_P_/QN``
   * - +28.7
     - ``u_newton_step.u_core.u_mult_p1.partial_high[26]$_DFF_P_/D``
     - ``u_newton_step.coef_p1_q[11]$_DFF_P_/QN``
   * - +30.0
     - ``u_source_map.y_part1[20]$_DFF_P_/D``
     - ``u_param_sync.active_src_fy_q[14]$_DFF_P_/QN``
   * - +30.3
     - ``u_newton_step.u_core.u_mult_recip.partial_low[29]$_DFF_P_/D``
     - ``u_newton_step.u_core.seed_19[1]$_DFF_P_/QN``
   * - +30.4
     - ``u_filter_path.u_source_cache.u_cache_b3.u_sram/addr_in[0]``
     - ``u_fetch_engine.data_word[0]$_DFFE_PP_/QN``
   * - +30.4
     - ``u_filter_path.u_filter_row1.product2_q[21]$_DFF_P_/D``
     - ``u_filter_path.u_filter_control.weight_chroma_q[26]$_DFF_P_/QN``
   * - +30.6
     - ``u_newton_step.u_core.t22_13[14]$_DFF_P_/D``
     - ``u_newton_step.u_core.u_mult_y2.product[2]$_DFF_P_/QN``

Setup at SS +27.2 ps (bar +20.0), at TT +163.3 ps, at FF +219.9 ps; hold
+29.6 / +16.5 / +11.1 ps; shift mode setup +3,367.7 ps at SS. Power on the
workload at TT 119.80 mW (logic 32.03 mW), 0.399 nJ a pixel at 300
Mpixel/s. IR drop 1.12%. Clock skew 32.4 ps and mean arrival 332.9 ps at SS
as sign-off reads them, port registers within 11.0 ps of the mean.

The project's own checks on the same layout: the gate in fresh OpenSTA
sessions (+27.19 ps at SS, hold +29.60 / +16.52 / +11.11 ps), slew and
capacitance, every endpoint's hold at least 3 ps in the repairs' timing
(worst 11.10 ps at FF), the router's hold optimism at most 0.54 ps with
0.64 / 0.55 / 0.75 ps of the margin left, the stage spread 68.4 ps, clock
slew 49.4 / 41.9 / 39.8 ps, the views within tolerance (1.29 / 0.71 ps),
the abstract equal to release 1.4's, every scan chain shifting (20 chains of
585 to 858 flops), a clean four-state reset of the RTL and the netlist, and
the Newton loop at 30 cycles.

Clean build and release runs
============================

``make signoff`` ran in a fresh clone of commit 1ae7180 with ``build/`` a
new link, at eight threads. It rebuilt release 1.4 from commit e3349fa with
its DEF digest and ran its configuration once, then built the grade with
the same DEF digest as the working tree, and every one of its 40 steps
passed:

.. code-block:: text

   802cc4baecace49d84e7443c54371fab  build/rel14/build/eco14/layout/lens_warper.def
   SIGNOFF PASS lens_warper_eco14: 31 passed; not applicable: antenna, levels, faults
   f65eda105993916dc3ed49db74ac5fbb  build/layout/lens_warper.def
   PASS  record       16 of 16 items passed
   SIGNOFF PASS lens_warper_1200: 31 passed; not applicable: antenna, levels, faults
   failed steps: none
   40 passed, 0 failed

The clone was then brought to commit e5abb1b, which changes checks and
documents only, and the sign-off command ran twice more on its layout: with
``--release`` (SIGNOFF PASS, 31 checks, every release bar applied, ``record``
16 of 16) and with ``--record`` (SIGNOFF PASS, 30 checks), whose figures left
``runs/signoff.csv`` unchanged.

What failed or went unchecked
=============================

* The first recording run of the hold optimism was read on a wrong layout.
  A check run started at four threads (``make eco-probe NUM_CORES=4``) in
  the working tree redid synthesis and the flow at four threads and
  republished its routed layout before the ECO; ``make hold-optimism`` then
  read 6.66 ps of optimism. The run was stopped, the flow rebuilt at eight
  threads gave the release digest again, and every check on that layout was
  run again. No figure above comes from the four-thread layout.
* The first clean-clone run stopped in its first step, when the disk filled
  (``[ERROR ODB-0172] cannot write the database: No space left on device``);
  old build folders were removed and the run started again from an empty
  ``build/``.
* The first ``make spare-grid`` read no spare, because the script matched
  release 1.3's spare names; it was fixed before the figures above.
* The rtl check compares 1,604 of 38,639 points by random cycles, not by
  proof. The DRC deck samples windows of the layout.
* CI's floorplan check failed on the grade twice: the start utilization
  (54.55%) was held to the 54% of RTL freeze, which fixed an outline that
  the grade keeps for drop-in, and the 31 spare flops were counted as scan
  flops off the chains. The check now holds the outline and reports the
  utilization, and counts the spare flops apart with their inputs tied.
* The coefficient and weight registers needed no copy: all 319 kept their
  slack at placement, and the largest fanout left is 36 at placement (12 in
  the final netlist, behind the repair's buffers).
