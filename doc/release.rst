===================================
Lens-distortion warper: release 1.4
===================================

.. ===========================================================================
.. release.rst
.. Contents and verdict of release 1.4
.. ===========================================================================

1 Contents
==========

Release 1.4 of ``lens_warper`` makes offset ``0x00C`` answer ERROR and
``ID`` read ``0x4C445703``, as a metal-only ECO on the spare cells of
release 1.3's routed layout. Its layout is built from commit ce3707a:
``make`` rebuilds release 1.2's layout from commit d6eae63, the release 1.3
stages on it, and checks that DEF's digest, then patches it in metal. Later
commits change documents and records only and rebuild the same layout. The
release contains the items below.

.. list-table:: Release contents
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - RTL and testbench of release 1.2, frozen
     - ``rtl/``, ``tb/``, ``tests/``
   * - Release 1.3 and 1.4 changes to RTL and testbench
     - ``eco/rtl.patch``, ``eco/tb.patch``, then ``eco/rtl14.patch``,
       ``eco/tb14.patch``, applied by ``make eco14-src`` to a copy in
       ``build/eco14/src/``; key border cases in ``eco/cases/``
   * - Patch logic, its nets and the repair
     - ``eco/patch14.v``, ``eco/patch14_points.txt``, ``eco/repair14.txt``
   * - Reference model
     - ``model/``
   * - Specification and interface
     - ``doc/plan.rst`` (the metal ECO in section 14), ``doc/interface.rst``
   * - Integration notes and stage table
     - ``doc/integration.rst``, ``doc/stages.rst``
   * - Constraints
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
   * - Abstract and timing views
     - ``views/eco14/lens_warper.lef``, ``views/eco14/lens_warper_slow.lib``,
       ``views/eco14/lens_warper_fast.lib``
   * - GDS, netlist, SPEF and hand-off SDCs
     - built by ``make eco14-views`` into ``build/eco14/views/``, not
       committed
   * - Sign-off configuration and limits
     - ``signoff/lens_warper_eco14.toml`` with the locked limits and its
       ``[frozen]`` table against release 1.3
   * - Run records
     - ``runs/``, with this release in ``runs/r14_metal_eco.rst``

2 Changes from release 1.3
==========================

Every transfer to offset ``0x00C``, read or write, gets the two-cycle ERROR
response, and the write changes nothing. ``ID`` reads ``0x4C445703``. Every
other transfer gets the response and read data of release 1.3, and every
other output is that of release 1.3 (interface sections 4.1 and 4.2,
specification section 14.1). A driver that also serves release 1.3 or
earlier reads ``ID`` first and skips ``0x00C``.

The layout keeps every cell of release 1.3 with its master and place, fill
included. Seven spare gates of ``spare_0_1`` and ``spare_0_2`` carry the new
logic, and one spare buffer of ``spare_0_1`` repairs the slew of the
address bit that the patch loaded. Only M2, M3, M4 and the vias V1 to V3
changed, and 19 nets. 316 spares are left (plan sections 14.2 to 14.6).

The repairs time the router on sign-off's parasitics from release 1.4 on.
The router's own extractor read hold up to 7.47 ps above sign-off, and on
sign-off's parasitics 0.45 ps remain, so the hold margin of plan section
9.4 is 3 ps and ``make hold-optimism`` passes.

3 Verdict
=========

The sign-off command gives SIGNOFF PASS on the release layout in the
recording run (30 checks), in ``make signoff`` from a fresh clone of commit
ce3707a with ``build/`` a new link, brought to commit 1e2f780 with the
recorded row before its sign-off step (31 checks, ``record`` among them, and
all 30 of its own steps), and in the recording and release runs after it
(30 checks with the same figures, and 31 checks with ``--release``, every
release bar applied) (``runs/r14_metal_eco.rst``). The figures
stand in ``runs/signoff.csv``.

Every target of the requirements and every bar of the release is met:
setup at SS +47.9 ps against the bar of +40.0 ps, hold +30.8 / +18.1 /
+11.6 ps at SS / TT / FF and every endpoint at least 3 ps in the repairs'
timing, the frozen check against release 1.3 with no cell added, removed,
resized or moved and V4 to M9 unchanged, equivalence with the new synthesis
and the new RTL, gate simulation, every bench run bit-exact, coverage
99.9% / 99.7%, mutants 93.3% / 90.0% of the new draw, every scan chain
shifting with release 1.3's lengths, and a clean four-state reset.

4 Open items and figures above release 1.3
==========================================

No item is open: the router's hold optimism of release 1.3 is closed at its
cause (plan section 9.4), and ``signoff/pending`` holds no row. One figure
stands above release 1.3's, inside its tolerance.

.. list-table:: Figures above release 1.3
   :header-rows: 1
   :widths: 30 20 50

   * - Item (release 1.3)
     - Release 1.4
     - Cause
   * - Slow view's distance (1.00 ps)
     - 1.13 ps
     - On the clock-to-output arc of ``ahb_hrdata[0]``, whose read path now
       runs through the spare OAI21 and 87 um of new wire; within its
       tolerance.
   * - Wire length (549,158 um)
     - 549,533 um
     - The patch's new wires.
   * - Spare reach (70 um stated)
     - 70.7 um for the OAI21
     - ``spare_0_2`` used its only OAI21 (plan section 14.5).

5 Rebuilding
============

Every view is rebuilt from a clean checkout with the installed tools alone,
and the checkout needs its history. ``build/`` may be a link to a larger
disk. From the commit that folds the release 1.3 and 1.4 patches into
``rtl/`` and ``tb/``, the working tree serves the 1.2 GHz grade, and release
1.4 is rebuilt by the files and stages of its last commit, e3349fa, in
``build/rel14/`` (plan section 15.7).

.. code-block:: text

   make rel14          # release 1.4 from commit e3349fa, stopped unless its DEF digest is 802cc4ba
   make rel14-signoff  # signoff/lens_warper_eco14.toml on that layout

The flow repeats exactly at eight threads, the default of ``NUM_CORES``, and
``make rel14`` always runs release 1.4's stages at eight threads. A build at
another thread count gives another layout, so the committed views then
differ from the built ones and sign-off's rebuilt check fails.

Releases are named by commit, because the repository holds no tags. Release
1.3 is rebuilt with ``make signoff`` in a checkout of commit 0e991dc whose
``build/`` starts empty; its layout is that of commit 1efa2a3, which ``make
rel14`` also rebuilds and checks by its DEF digest (dc55f074). Release 1.2
is rebuilt the same way from commit b64a987 (layout of d6eae63, which ``make
rel14`` also rebuilds), release 1.1 from commit 6475b2e (layout of 54dd0bf),
and release 1.0 from commit ec51cce (layout of 3b43ade).
