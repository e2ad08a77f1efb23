===================================
Lens-distortion warper: release 1.5
===================================

.. ===========================================================================
.. release.rst
.. Contents and verdict of release 1.5, the 1.2 GHz grade
.. ===========================================================================

1 Contents
==========

Release 1.5 is the 1.2 GHz grade of ``lens_warper``: ``clk_core`` at
833.333 ps, the function of release 1.4 bit for bit, in release 1.4's
outline, ports, pin shapes and pin order. Its layout is built from commit
fac28e8 by the working tree's flow; later commits change records, checks and
documents and rebuild the same layout. Release 1.4 stays the 1.0625 GHz
grade (section 5). The release contains the items below.

.. list-table:: Release contents
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - RTL and testbench
     - ``rtl/`` (the grade's RTL, with the release 1.3 and 1.4 changes
       folded in), ``tb/`` (release 1.4's testbench), ``tests/``, and the
       key border cases in ``eco/cases/``
   * - Reference model
     - ``model/``
   * - Specification and interface
     - ``doc/plan.rst`` (the grade in section 15), ``doc/interface.rst``
   * - Review, integration notes and stage table
     - ``doc/design_review.rst`` (section 6), ``doc/integration.rst``,
       ``doc/stages.rst``
   * - Constraints
     - ``constraints/func.sdc`` (both grades, the period from
       ``CORE_PERIOD_PS``), ``constraints/shift.sdc``,
       ``constraints/flow.sdc``
   * - Abstract and timing views
     - ``views/g1200/lens_warper.lef``, ``views/g1200/lens_warper_slow.lib``,
       ``views/g1200/lens_warper_fast.lib``
   * - GDS, netlist, SPEF and hand-off SDCs
     - built by ``make views`` into ``build/views/``, not committed
   * - Sign-off configuration and limits
     - ``signoff/lens_warper_1200.toml`` with the locked limits of the grade
       and its ``[frozen]`` table against release 1.4
   * - Run records
     - ``runs/``, with this release in ``runs/r15_grade1200.rst``

2 Changes from release 1.4
==========================

The function, register map and ``ID`` (``0x4C445703``) are those of release
1.4, so software cannot tell the grades apart from the register map. The
port budgets stay absolute, so 108 ps less of each clock cycle is left
inside the block at each port (plan section 15.4).

The RTL keeps its schedule, with four changes: 32 copies of the source
cache's set select, four copies of the plane flag in each filter row, four
copies of the parity in each Newton multiplier, and the source map's
rounding and clamp in two stages, so ``nt_valid`` to ``sm_valid`` takes 5
cycles. The Newton loop stays 30 cycles, and the workload runs at four
cycles a pixel. The flow's ECO and threshold swap time sign-off's
parasitics, the swap keeps 30 ps and never leaves less than the +20 ps bar,
spare groups follow the cell density, and every signal pin is placed where
release 1.4 has it (plan sections 15.3, 15.5 and 15.6).

3 Verdict
=========

The sign-off command gives SIGNOFF PASS on the grade's layout in the
recording run of r15 (30 checks), in ``make signoff`` from a fresh clone of
commit 1ae7180 with ``build/`` a new link (31 checks, ``record`` among them,
and all 40 of its own steps, release 1.4's rebuild with its digest and its
configuration's SIGNOFF PASS among them), and in the release run with
``--release`` (31 checks, every release bar applied) and a second recording
run in that clone, whose figures left ``runs/signoff.csv`` unchanged
(``runs/r15_grade1200.rst``). Every target of the requirements and every
bar of the release is met: setup at SS +27.2 ps against the bar of +20.0
ps, hold +29.6 / +16.5 / +11.1 ps at SS / TT / FF, the frozen check against
release 1.4 (ports, pins, pin order, outline), equivalence with the
synthesis and with the RTL, gate simulation, every bench run bit-exact at
0.833333 ns, coverage 99.87% / 99.69%, mutants 93.3% / 90.0% of the new
draw, SLVT 15.59%, IR drop 1.12%, every scan chain shifting and a clean
four-state reset. The figures stand in ``runs/signoff.csv``.

4 Open items and figures above release 1.4
==========================================

No item is open, and ``tb/pending`` holds no row. The figures that stand
above release 1.4's are listed below.

.. list-table:: Figures above release 1.4
   :header-rows: 1
   :widths: 30 20 50

   * - Item (release 1.4)
     - Release 1.5
     - Cause
   * - Power on the workload (112.13 mW)
     - 119.80 mW
     - The clock is 12.9% faster; energy a pixel falls from 0.422 to
       0.399 nJ.
   * - Static IR drop (0.98%)
     - 1.12%
     - The same grid carries the faster clock's current.
   * - SLVT share (13.05%)
     - 15.59%
     - The repair after the tree takes SLVT cells where the shorter period
       needs them.
   * - Slow view's distance (1.13 ps)
     - 1.29 ps
     - On the clock-to-output arc of ``ahb_hrdata[27]``; within its
       tolerance.

5 Rebuilding
============

Every view is rebuilt from a clean checkout with the installed tools alone,
and the checkout needs its history. ``build/`` may be a link to a larger
disk.

.. code-block:: text

   make views    # the grade: synthesis, layout, ECO, threshold swap, views
   make signoff  # release 1.4 and its sign-off, then the grade, the project's checks and the sign-off command

The flow repeats exactly at eight threads, the default of ``NUM_CORES``, and
``make rel14`` always runs release 1.4's stages at eight threads. A build at
another thread count gives another layout, so the committed views then
differ from the built ones and sign-off's rebuilt check fails.

Release 1.4, the 1.0625 GHz grade, is rebuilt by the files and stages of its
last commit, e3349fa, in ``build/rel14/`` (plan section 15.7):

.. code-block:: text

   make rel14          # release 1.4 from commit e3349fa, stopped unless its DEF digest is 802cc4ba
   make rel14-signoff  # signoff/lens_warper_eco14.toml on that layout

Releases are named by commit, because the repository holds no tags. Release
1.3 is rebuilt with ``make signoff`` in a checkout of commit 0e991dc whose
``build/`` starts empty; its layout is that of commit 1efa2a3, which ``make
rel14`` also rebuilds and checks by its DEF digest (dc55f074). Release 1.2
is rebuilt the same way from commit b64a987 (layout of d6eae63, which ``make
rel14`` also rebuilds), release 1.1 from commit 6475b2e (layout of 54dd0bf),
and release 1.0 from commit ec51cce (layout of 3b43ade).
