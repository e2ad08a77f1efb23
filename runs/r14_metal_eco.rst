=========================================================
r14: release 1.4, the offset 0x00C fault as a metal ECO
=========================================================

.. ===========================================================================
.. r14_metal_eco.rst
.. Metal-only ECO of release 1.4 and its sign-off
.. ===========================================================================

Release 1.4 answers every transfer to offset ``0x00C`` with ERROR and reads
``ID`` as ``0x4C445703``, made in metal alone on the spare cells of release
1.3. The RTL and testbench change is a second pair of patches in ``eco/``
(``rtl14.patch``, ``tb14.patch``), applied after release 1.3's. The release
layout is that of commit ce3707a, built by ``make signoff`` in a fresh clone
whose ``build/`` was a new link; the working tree's layout has the same DEF
digest (802cc4ba).

Start
=====

``make eco14-start`` rebuilds release 1.2's layout from commit d6eae63 and
the release 1.3 stages on it, and stops unless the DEF has release 1.3's
digest. The fresh clone gave it:

.. code-block:: text

   dc55f0742d31f0215b1e02a8a1038f9c  build/eco/layout/lens_warper.def

Patch and its mapping
=====================

Signatures over 16,384 patterns, half of them word transfers into the
register map, find nine changed sinks: ``ahb_hrdata[0]`` and the next state
of ``index_q[4:0]``, ``write_q``, ``readyout_q`` and ``resp_q``. Their cones
in the new synthesis hold 26 gates, and mapped whole onto the spare kinds
they took 56, so the patch is made at the two nets where the RTL changed
(plan section 14.2). ``eco/patch14.v`` synthesized with every cell but the
spare kinds excluded gives seven gates, and the binding puts them where the
plan put them:

.. list-table:: Plan against result
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Plan (14.2)
     - Result
   * - Changed registers and outputs
     - 8 registers, ``ahb_hrdata[0]``
     - the same nine sinks
   * - Gates of the patch
     - 7: NOR2 x 2, NAND2, AOI21, INV x 2, OAI21
     - 7, the same
   * - Groups
     - ``spare_0_1`` (error terms), ``spare_0_2`` to ``spare_0_4`` (ID bit)
     - ``spare_0_1`` (5 gates), ``spare_0_2`` (2 gates)
   * - Repair
     - none planned
     - one spare buffer of ``spare_0_1`` (slew, below)
   * - Spares left
     - 317
     - 316 of 324 (and 27 tie cells)

The first binding placed the ID bit's gates in ``spare_0_4``, 110 um from
the read path's hold cell, because it weighed every pin of the 22-load
index decode. Counting wire to the nearest pin of each net moved them to
``spare_0_2`` (commit 82d39d6). The patched netlist equals the new
synthesis at all 14,710 sinks over the same patterns, and the start netlist
differs at exactly the nine (``make eco14-verify``).

Route and layers
================

The patch is routed on M2 to M4 with every other wire held as special
wiring in a scratch copy (plan section 14.3). The first try's branch of
``_1917_`` shorted ``_0999_`` on M2, and the second try closed:

.. code-block:: text

   check: start 0 violations, final 48; new 48, of which 48 dead ends and overlaps on changed nets, 1 others
   FAIL new Short on M2 at (172.903, 6.894) - (172.967, 6.912), nets _0999_ _1917_
   === try 2
   check: start 0 violations, final 67; new 67, of which 67 dead ends and overlaps on changed nets, 0 others
   Metal route: closed on try 2

``eco/layer_diff.py`` against release 1.3's DEF:

.. code-block:: text

   layer    gained     lost
   V1           27       19
   M2           61       11
   V2           73        7
   M3           98        4
   V3          117        2
   M4           65        1
   FIGURE layers_changed M2 M3 M4 V1 V2 V3
   FIGURE nets_changed 19
   FIGURE cells_added 0
   FIGURE cells_removed 0
   FIGURE cells_resized 0
   FIGURE cells_moved 0
   FIGURE special_wiring_unchanged 1

The layers whose shapes changed are M2, M3, M4, V1, V2 and V3. M1 and V4 to
M9 are unchanged, and so are the fill and the supply wiring.

Repair
======

The first route's recording run failed one check of the sign-off command:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 561 s
           fail slew/func/SS: 1 pins over; worst eco13_x_u_ahb_regs._1007_/B3 0.1666 ns (at most 0.16)
   SIGNOFF FAIL lens_warper_eco14 (not signed off): 29 passed; failed: electrical

``net155`` (``ahb_haddr[4]`` behind its BUFx3) runs 145 um with 20 fF of
wire, and the branch to the spare NOR2 took its far sink over the limit.
``eco/repair14.txt`` puts the spare buffer ``spare_0_1_buf1`` in front of
that sink, and the route was made again with patch and repair together.
``make slew-check``, added to the gate, failed on the first route's layout
and passes on the second:

.. code-block:: text

   eco13_x_u_ahb_regs._1007_/B3          160.0000  166.6039   -6.6039 (VIOLATED)
   FAIL func: pins over their limits
   (second route)
   slew and capacitance in func at SS: no pin over its limit
   slew and capacitance in shift at SS: no pin over its limit

Gate and worst paths
====================

The gate timed the written netlist on OpenROAD's extraction in fresh
sessions: setup at SS +47.89 ps (bar +40.00), hold +30.83 / +18.13 / +11.62
ps at SS / TT / FF in both modes, every other setup above 0. ``make
hold-margin`` holds every endpoint's hold, in the router's timing on the
same parasitics, to 3 ps: the worst is 30.81 / 18.13 / 11.62 ps, and none of
26,578 endpoints falls short at any corner or mode. The worst paths through
the used spares at SS (``make patch-paths14``):

.. code-block:: text

   ahb_hrdata[0] (output)                                1445.1 1033.1  412.0 (MET)
   u_ahb_regs.index_q[4]$_SDFFE_PP0P_/D                  2636.0 2163.1  472.9 (MET)
   u_ahb_regs.index_q[3]$_SDFFE_PP0P_/D                  2636.3 2162.5  473.8 (MET)
   u_ahb_regs.index_q[0]$_SDFFE_PP0P_/D                  2636.8 2158.7  478.1 (MET)
   u_ahb_regs.write_q$_SDFF_PP0_/D                       2627.3 2136.6  490.7 (MET)
   hold: u_ahb_regs.index_q[2]$_SDFFE_PP0P_/D             232.6  378.4  145.8 (MET)

The read of ``ahb_hrdata[0]`` runs from ``index_q[2]`` through the read
multiplexer to ``spare_0_2_inv1`` and ``spare_0_2_oai0`` and the old hold
cell, 1033 ps against its 1,445 ps required time. The ten worst setup
endpoints of the block at SS hold no used spare and are those of release
1.3:

.. code-block:: text

   u_newton_step.u_core.u_mult_poly.partial_low[28]$_DFF_P_/D            47.9
   u_filter_path.u_filter_column.bank_term[3].product_q[26]$_DFF_P_/D    48.1
   u_filter_path.u_filter_column.pixel_q[16]$_DFF_P_/D                   49.6
   u_filter_path.u_filter_control.far_square_q[11]$_DFF_P_/D             49.8
   u_newton_step.u_core.u_mult_poly.partial_low[21]$_DFF_P_/D            50.0
   u_newton_step.u_core.u_mult_recip.partial_high[31]$_DFF_P_/D          50.2
   u_newton_step.u_core.u_mult_recip.partial_high[23]$_DFF_P_/D          50.3
   u_newton_step.u_core.u_mult_recip.partial_high[27]$_DFF_P_/D          50.4
   u_newton_step.u_core.u_mult_poly.partial_low[15]$_DFF_P_/D            50.4
   u_source_map.x_part0[18]$_DFF_P_/D                                    50.5

Frozen check
============

The ``[frozen]`` table keeps base layers, placement, pins, pin order,
outline, ports and the clock tree against release 1.3's DEF, with V4 to M9
held, and needs no exception:

.. code-block:: text

   PASS  frozen       17 of 17 items passed, 280 s
   (items) base_layers, placement, pins, pin_order, outline, ports, clock_tree,
           layer/V4, M5, V5, M6, V6, M7, V7, M8, V8, M9: 0 changes each
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 19

Spare grid
==========

``make spare-grid14`` measures the 316 spares that are left:

.. code-block:: text

   kind   spares  farthest um
   aoi        26         68.5
   buf        53         63.3
   flop       27         65.1
   inv        52         62.2
   nand       53         63.0
   nor        52         63.8
   oai        26         70.7
   xor        27         63.6

The remaining grid reaches every placed cell within 71 um of each kind
(70.7 um for the OAI21, of which ``spare_0_2`` lost its only one), against
70 um for the full grid. Plan section 14.5 says how a later grid should
follow cell density.

Hold optimism
=============

The router's hold optimism of release 1.3 came from its own extractor,
whose nets carry a median 1.14 times sign-off's wire capacitance; the
constraints and settings that both read are the same (plan section 9.4).
``make hold-optimism`` now times the router on OpenROAD's extraction from
the DEF, as the repairs do, and judges the optimism, the views' distance
and the 1 ps bar against the 3 ps margin. In the fresh clone:

.. code-block:: text

   SS: 1973 endpoints within 60 ps (22 on port paths), router less sign-off: worst +0.16 ps
   TT: 13900 endpoints within 60 ps (193 on port paths), router less sign-off: worst +0.70 ps
       at u_source_map.x_part2[1]$_DFF_P_/SI (from scan_in[6])
   FF: 18539 endpoints within 60 ps (293 on port paths), router less sign-off: worst +0.13 ps
   FIGURE hold_reserve_SS_ps 0.71
   FIGURE hold_reserve_TT_ps 0.17
   FIGURE hold_reserve_FF_ps 1.12
   === hold-optimism: pass (14 s)

.. list-table:: Hold optimism before and after
   :header-rows: 1
   :widths: 40 30 30

   * - Figure, SS / TT / FF
     - Release 1.3 (router's extraction)
     - Release 1.4 (sign-off's parasitics)
   * - Optimism, worst within 60 ps
     - 6.28 / 7.47 / 5.68 ps
     - 0.16 / 0.70 / 0.13 ps
   * - Views' distance
     - 1.00 / 1.00 / 0.75 ps
     - 1.13 / 1.13 / 0.75 ps
   * - Margin, and what is left
     - 4 ps, short by 3.3 / 4.5 / 2.4 ps
     - 3 ps (bar included), 0.71 / 0.17 / 1.12 ps left

The row ``hold_optimism`` left ``signoff/pending``. TT keeps the least,
0.17 ps, because the slow view's distance rose with the patched read path.

Sign-off
========

``make signoff`` in a fresh clone of commit ce3707a, with ``build/`` a
new link, rebuilt releases 1.2 and 1.3 and the metal ECO (the same DEF,
802cc4ba) and ran every own step. The run was held before its sign-off step
until the recording run in the working tree had written its row, and the
clone was brought to that commit (1e2f780); the sign-off command then ran
whole:

.. code-block:: text

   PASS  frozen       17 of 17 items passed, 275 s
   PASS  electrical   13 of 13 items passed, 516 s
   PASS  slack        42 of 42 items passed, 518 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS lens_warper_eco14: 31 passed; not applicable: antenna, levels, faults
   === hold-optimism: pass (14 s)
   failed steps: none
   30 passed, 0 failed

The recording run in the working tree (SIGNOFF PASS, 30 checks) wrote that
row. After the clean run, the recording and release runs read the clone's
layout; the recording run wrote the same figures again:

.. code-block:: text

   (signoff run --record, clone's layout)
   SIGNOFF PASS lens_warper_eco14: 30 passed; not applicable: antenna, levels, faults, record
   (signoff run --release, clone's layout)
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS lens_warper_eco14: 31 passed; not applicable: antenna, levels, faults

Coverage is 99.87% of lines and 99.69% of branches, and 28 of 30 mutants
of the new draw (18 of 20 control mutants) are caught. The four survivors
are those of release 1.3: 14 and 94 change no defined output, 90 is caught
by ``make newton-fifo`` and 27 (numbered 26 in release 1.3) by ``make
newton-saturation``. Every scan chain shifts with release 1.3's lengths (13
of 579 flops, 580, 583 twice, 586, 596, 618 and 858).

What failed on the way
======================

* The whole changed cones of the new synthesis took 56 spare-kind gates,
  which the groups near the slave do not hold; the patch was made at the
  two changed nets instead (7 gates).
* Random signatures reach the address decode once in 1,024 patterns, so
  half the patterns now hold word transfers into the map.
* The router may move wires that it finds in the design: a net routed
  whole lost 50 of its shapes, a trial with dont_touch on every other net
  ended with 59,745 violations, and its incremental global route took wire
  off the nets that gained pins. Held nets became special wiring in a
  scratch copy, and nets with wire on held layers join by branches to taps
  in their own wire.
* A branch to a pin that the net's own via covers found no access; taps are
  gaps in the net's M2 to M4 wire.
* A cut that stopped beside a held via left a lone via pad (min area) and a
  tie net open where the flop's scan pins lie on M2. Pins are now read on
  M1 and M2, and the cut keeps a stub beside held vias.
* The first route's tap of ``_1917_`` shorted ``_0999_``; the retry closed.
* The first route broke the slew limit on ``net155`` (repair above).
* The first ``make signoff`` in a fresh clone stopped writing the start's
  digest into a folder that a clean build lacks (commit ce3707a).

Not checked, or open
====================

Nothing is open. The DRC deck of the sign-off command ran on 133 of the
die's 663 windows, drawn by the command, and may not have covered the
patch; the router's own check of the whole layout did. The patch's
function rests on the sign-off command's equivalence proof and on the
bus-pattern comparison of ``make eco14-verify``; the testbench's new tests
ran on the RTL, and on the new synthesis and the final netlist in the sign-off
command's gate simulation of every run. The repair was planned from
the first route's sign-off report and is written in ``eco/repair14.txt``,
not found by a repair command. No metal fix has yet used a spare flop, and
none of the 316 spares left was exercised.
