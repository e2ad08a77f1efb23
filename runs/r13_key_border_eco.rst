======================================================
r13: release 1.3, the key border mode as a routed ECO
======================================================

.. ===========================================================================
.. r13_key_border_eco.rst
.. Functional ECO of release 1.3 and its sign-off
.. ===========================================================================

Release 1.3 adds register ``BORDER`` and the key border mode to the routed
layout of release 1.2. The change to the RTL and testbench is a pair of
patches in ``eco/``, and the ECO stages patch the start layout, which
``make base`` rebuilds from commit d6eae63. The release layout is that of
commit 1efa2a3, built by ``make signoff`` in a fresh clone whose
``build/`` was a new link. The patched layout in the working tree has the
same DEF digest (dc55f074), and the recording and release runs read it.

Start
=====

The clean build rebuilt release 1.2's layout from commit d6eae63 by that
commit's flow in 238 s, and its DEF has the digest of the signed-off one.

.. code-block:: text

   dc04f82bb77f34b07e6bd74965bbaa35  build/base12/build/layout/lens_warper.def
   === start-layout: pass (238 s)

Patch
=====

``eco/patch_cones.py`` gives every net of the new synthesis and of the
routed netlist a signature over 16,384 random values of the registers,
macros and ports that both hold. 170 registers and outputs differ: the 160
tap registers of the four row filters, eight AHB control registers whose
change lies at the new address limit (named in ``eco/forced_sinks.txt``,
since random values do not reach it) and ``ahb_hrdata[1:0]``. Plan section
13.4 compares the patch with its estimate by unit.

.. list-table:: Patch and repair
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Estimate
     - Result
   * - Registers and outputs whose next state changes
     - about 165
     - 170
   * - New flops
     - 31
     - 99
   * - New gates of the cones
     - 446
     - 675
   * - Gates swept
     - 20
     - 100
   * - Spare cells with their tie cells (27 groups)
     -
     - 351
   * - Buffers of ``repair_design`` / hold cells of the repair
     -
     - 63 / 24
   * - Start cells given a faster flavour, same footprint
     -
     - 179

The new flops take the nearest leaf of their stage's clock gate, at most
four to a leaf, and join the scan chain of their nearest flop in their clock
domain. The chains now hold 579 to 858 flops (chain 0: 858, 10: 618,
14: 596, 8: 586, 11 and 13: 583, 19: 580, the rest 579), and every chain
shifts (``make scan-shift``).

The timing of the patched layout, read by the router before and after the
repair, and by the timing gate in fresh OpenSTA sessions on parasitics that
OpenROAD extracts as sign-off does:

.. code-block:: text

   Patched, before repair: setup WNS -58.6 ps, TNS -1560.5 ps (slow), hold WNS 27.1 ps (slow), hold WNS 7.0 ps (fast)
   Repaired and routed: setup WNS 42.6 ps, TNS 0.0 ps (slow), hold WNS 31.4 ps (slow), hold WNS 12.2 ps (fast)
   FIGURE gate_func_SS_setup_ps +47.89 (u_newton_step.u_core.u_mult_poly.partial_low[28]$_DFF_P_/D)
   FIGURE gate_func_SS_hold_ps +30.83 (u_filter_path.u_filter_control.weight_vertical_q[31]$_DFF_P_/SI)
   FIGURE gate_func_TT_hold_ps +18.13 (u_filter_path.u_filter_control.weight_vertical_q[31]$_DFF_P_/SI)
   FIGURE gate_func_FF_hold_ps +11.62 (u_param_sync.active_height_less_two_q[7]$_DFF_P_/SI)
   FIGURE gate_shift_SS_setup_ps +3256.65 (ahb_hrdata[0])

Worst paths through the patch
=============================

``make patch-paths`` times the final netlist at SS on the gate's
parasitics. The worst setup path through a patched cell ends at
``u_filter_path.u_filter_row3.tap_q[35]`` at +55.9 ps: the plane select of
the tap multiplexer, then the key mask's AND gate, and the next nine end at
other tap registers of the same row filter (+57.0 to +60.6 ps). The mask adds about
28 ps to that path, which ran at 42 ps in the router's timing of release
1.2; the threshold pass gave the start cells along it faster flavours. The
ten worst setup endpoints of the block at SS are below. None of them holds
a patched cell.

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

``[frozen]`` keeps placement, pins, pin order, outline, ports and the clock
tree against the start DEF. Its exceptions, written by
``eco/frozen_except.py``, are the 100 swept gates and the 126 new flops (99
registers and 27 spare flops) that the clock tree gains as sinks; the 1,086
other added cells and the 204 reconnected start cells change no kept item.
The command's figures:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 290 s
           note: placement: frozen.except allows 100 changes
           note: clock_tree: frozen.except allows 126 changes
   cells_added 1212, cells_removed 100, cells_resized 179, cells_moved 0, nets_rerouted 1853

The 1,212 added cells are the 774 cells of the cones, 351 spare cells, 63
buffers of ``repair_design`` and 24 hold cells. The 179 resized cells are
the start cells of the threshold pass, each in the footprint it had.

Spare grid
==========

27 groups of 13 cells sit on a grid of ten columns and three rows; three
grid points on the SRAM row had no channel within 30 um and were dropped.

.. code-block:: text

   kind   spares  farthest um
   aoi        27         62.6
   buf        54         63.3
   flop       27         65.1
   inv        54         62.2
   nand       54         63.0
   nor        54         63.8
   oai        27         63.1
   xor        27         63.6

Every placed cell lies within 65.1 um of a spare of each kind, against the
stated reach of 70 um (``make spare-grid``, which fails at a 5 um limit).

Sign-off
========

``make signoff`` in the fresh clone of commit 1efa2a3 ran the start
layout, the ECO, the views and every own check, then the sign-off command
whole. Every check of the command passed but ``record``, which a first run
of a new configuration fails until ``--record`` has written its row of
``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 290 s
   PASS  parasitics   3 of 3 items passed, 526 s
   PASS  electrical   13 of 13 items passed, 526 s
   PASS  slack        42 of 42 items passed, 528 s
   PASS  equiv        6 of 6 items passed, 868 s
   PASS  power        4 of 4 items passed, 1021 s
   PASS  rtl          7 of 7 items passed, 1250 s
   PASS  ir           2 of 2 items passed, 1373 s
   SIGNOFF FAIL lens_warper_eco (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults
   failed steps: timing-gate-probe signoff hold-optimism
   25 passed, 3 failed

Of the three failed steps, ``hold-optimism`` is the open item below, and
the gate's probe failed because the threshold pass had sped up its path;
with its bound moved (commit 5c9ebe2) it was rerun in the same clone and
the gate failed on it as it must (``FAIL func SS setup +26.68 ps ... under
the bar of +40.00 ps``). The recording run then
wrote the row in the working tree, whose layout has the same DEF digest:

.. code-block:: text

   SIGNOFF PASS lens_warper_eco: 30 passed; not applicable: antenna, levels, faults, record

The release run with ``--release`` on the same layout, after the row was
committed (c7115b8), and ``make signoff`` in a second fresh clone of that
commit, whose DEF has the same digest:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS lens_warper_eco: 31 passed; not applicable: antenna, levels, faults
   (make signoff, second fresh clone of c7115b8, same DEF digest dc55f074)
   SIGNOFF PASS lens_warper_eco: 31 passed; not applicable: antenna, levels, faults
   === signoff: pass (1850 s)
   === hold-optimism: FAIL (20 s)
   failed steps: hold-optimism
   27 passed, 1 failed

The figures of the release runs (``runs/signoff.csv``):

.. list-table:: Sign-off figures of release 1.3 against release 1.2
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.3
     - Release 1.2 (r12)
   * - Setup at SS, func
     - +47.9 ps
     - +40.0 ps
   * - Hold at SS / TT / FF, func and shift
     - +30.8 / +18.1 / +11.6 ps
     - +30.8 / +18.1 / +11.8 ps
   * - Shift setup at SS
     - +3,257 ps
     - +3,296 ps
   * - Coverage, lines / branches
     - 99.9% / 99.7%
     - 99.6% / 99.4%
   * - Mutants, all / control (new draw)
     - 93.3% / 85.0%
     - 93.3% / 85.0%
   * - Placed cells (spare cells)
     - 74,540 (351)
     - 73,428
   * - Wire length
     - 549,158 um
     - 536,446 um
   * - Power at TT, logic power (spares)
     - 112.13 mW, 28.09 mW (0.015 mW)
     - 111.99 mW, 27.95 mW
   * - IR drop
     - 0.98%
     - 0.98%
   * - Clock latency and skew at SS
     - 333 ps, 36.1 ps
     - 332 ps, 32.4 ps
   * - Stage-slack spread
     - 89.6 ps
     - 144.9 ps
   * - Clock slew SS / TT / FF
     - 50.7 / 43.1 / 40.9 ps
     - 50.7 / 42.2 / 40.9 ps
   * - Views' distance, SS / FF
     - 1.00 / 0.75 ps
     - 0.98 / 0.74 ps

What failed on the way
======================

Each of these was found by a run of this record and fixed before the
release layout.

.. list-table:: Failures on the way to the release layout
   :header-rows: 1
   :widths: 45 55

   * - Failure
     - Cause and fix
   * - The first structural patch rebuilt 5,800 sinks
     - Synthesis restructures unchanged units when any constant changes;
       cones are compared by function (random signatures) since.
   * - Row test missed setup by 380 ps
     - A 13-bit difference with the height, synthesized as a ripple of full
       adders. The last two source rows are now found on the fabric clock
       and the core tests by equality.
   * - The key mask after the plane select cost 28 ps (router 14 ps)
     - Moving the mask before the plane select made synthesis rebuild the
       whole tap multiplexer (2,170 gates). The mask stays after it, and a
       threshold pass speeds the start cells along those paths.
   * - One tap register wrong after the patch (``eco-verify``)
     - The router's repair rebuilds logic under the synthesized names; nets
       are now matched by the routed netlist's own signatures.
   * - 270 nets with open wires, two slew misses, 17 inputs without their
       port buffer (sign-off)
     - Every net of a new or moved cell is routed again; ``repair_design``
       runs first; new logic takes an input behind its port buffer.
   * - Power, IR, gate simulation and equivalence failed on new flop names
     - Names are written escaped as the database keeps them.
   * - Eight AHB registers, then ``stage2_column_outside_q[2]``, differed from
       the new synthesis (sign-off's equivalence)
     - A routed net of equal random signature differed at the address limit
       or at a comparison's bound. Cones of forced sinks and new registers
       are copied whole.
   * - Two start cells moved by one site (frozen)
     - The repair's legalization pushed them; start cells stay locked
       through repair and routing.
   * - Clock slew at SS 52.7 ps at ``held_height_less_two_q[11]``
     - New held flops went many to a leaf; at most four new sinks a leaf.
   * - The timing gate's probe passed in the clean build
     - The threshold pass made its path faster; the probe's bound moved
       from 930 to 915 ps (commit 5c9ebe2), and the probe was run again.

Not checked, or open
====================

The router's hold optimism is open (``signoff/pending``). ``make
hold-optimism`` reads, over every endpoint within 60 ps and port paths
included:

.. code-block:: text

   FIGURE hold_optimism_SS_ps 6.28
   FAIL SS: optimism 6.28 ps and views' distance 1.00 ps exceed the 4.0 ps hold margin
   TT: port paths worst +7.47 ps at u_fetch_engine.fs_rd_ready$_DFF_P_/SI (from scan_in[10])
   FAIL TT: optimism 7.47 ps and views' distance 1.00 ps exceed the 4.0 ps hold margin
   FF: 18536 endpoints within 60 ps (295 on port paths), router less sign-off: worst +5.68 ps at
       u_fetch_engine.fs_rd_ready$_DFF_P_/SI (func, sign-off 28.48 ps, from scan_in[10])

Release 1.2 read 7.83 / 6.25 / 5.55 ps. The 4 ps margin of plan section 9.4
rested on release 1.1's 2.98 ps, register paths at FF within 20 ps, which no
run record holds. Sign-off's own hold is the figure that stands.

Three figures stand a little above release 1.2, each named at its pin: the
clock slew at TT (43.1 ps at the clock pin of ``row_index_q[9]``, a new
stage-1 flop on a leaf with four new sinks), the views' distance (1.00 ps
on the clock-to-output arc of ``ahb_hrdata[19]``, 0.75 ps on
``scan_out[13]``, each within its tolerance) and hold at FF (+11.6 ps at the
scan input of the new flop ``active_height_less_two_q[7]``).

``eco-verify`` compares the final netlist with the new synthesis by random
values only, so it cannot see the changes at the address limit; the
sign-off command's equiv check proves them. ``make stage-table`` was not run
for this release, so ``doc/stages.rst`` still shows release 1.2. The spare
cells were not used in a trial metal-only change.
