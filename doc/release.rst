===================================
Lens-distortion warper: release 1.6
===================================

.. ===========================================================================
.. release.rst
.. Contents and verdict of release 1.6, the 256x128-cache derivative
.. ===========================================================================

1 Contents
==========

Release 1.6 is a derivative of ``lens_warper`` for a chip whose memory plan
qualifies one SRAM kind, the ``fakeram_256x128``. Each of the eight source
cache banks is two such macros, eighteen macros in all, with the function,
``clk_core`` (833.333 ps), outline, ports, pin shapes and pin order of
release 1.5. Its layout is built from commit 98f296c by the working tree's
flow. Release 1.5 (the 1.2 GHz grade with 256x256 cache banks) and release
1.4 (the 1.0625 GHz grade) stay as they are and are rebuilt from their own
commits (section 5). The release contains the items below.

.. list-table:: Release contents
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - RTL and testbench
     - ``rtl/`` (one RTL for every design; ``LW_CACHE_M128`` selects the
       derivative's banks), ``tb/`` (release 1.4's testbench), ``tests/``
       with the unit benches of the cache banks and the fetch edges, and the
       key border cases in ``eco/cases/``
   * - Design files
     - ``design_m128.json`` (the derivative, with the define),
       ``design.json`` (release 1.5's memory set)
   * - Reference model
     - ``model/``
   * - Specification and interface
     - ``doc/plan.rst`` (the derivative in section 16), ``doc/interface.rst``
   * - Review, integration notes and stage table
     - ``doc/design_review.rst`` (section 7), ``doc/integration.rst``,
       ``doc/stages.rst``
   * - Constraints
     - ``constraints/func.sdc`` (every design, the period from
       ``CORE_PERIOD_PS``), ``constraints/shift.sdc``,
       ``constraints/flow.sdc``
   * - Abstract and timing views
     - ``views/m128/lens_warper.lef``, ``views/m128/lens_warper_slow.lib``,
       ``views/m128/lens_warper_fast.lib``
   * - GDS, netlist, SPEF and hand-off SDCs
     - built by ``make views`` into ``build/views/``, a folder of the
       derivative's own, not committed
   * - Sign-off configuration and limits
     - ``signoff/lens_warper_m128.toml`` with the locked limits of the
       derivative and its ``[frozen]`` table against release 1.5
   * - Run records
     - ``runs/``, with this release in ``runs/r16_derivative_m128.rst``

2 Changes from release 1.5
==========================

The function, register map and ``ID`` (``0x4C445703``) are those of release
1.5, so software cannot tell the releases apart. ``cache_ram`` instantiates
``u_sram_lo`` (pixels 0 to 3) and ``u_sram_hi`` (pixels 4 to 7) with one
enable, write and address, so no register, latency or control state is
added. The macro row holds the coordinate pair and, for each bank, the low
halves of sets A and B across one 8 um channel and the high halves across
the next, with back-to-back halves 0.128 um apart. Global placement is held
to 50% density over the south band where the filter rows meet the filter
column, each SRAM clock buffer stands within 20 um of its pin, and the spare
groups also reach the cache channels (plan sections 16.3 and 16.5).

3 Verdict
=========

The sign-off command gives SIGNOFF PASS on the derivative's layout in
``make signoff`` from a fresh clone of commit 98f296c with ``build/`` a new
link (31 checks, ``frozen`` and ``record`` among them, and all 54 of its own
steps; in the same run release 1.4 and release 1.5 were rebuilt with their
DEF digests and their configurations gave SIGNOFF PASS), then in that clone,
brought to commit 83c6d2b, with ``--release`` (31 checks, every release
bar applied) and ``--record`` (30 checks, ``runs/signoff.csv``
unchanged). The first recording run in the working tree failed ``frozen``
only, on release 1.5's DEF, whose 256x256 macros the derivative's views do
not hold; the start is now that DEF without them
(``runs/r16_derivative_m128.rst``).

Setup at SS is +30.1 ps against the bar of +20.0 ps, hold +25.3 / +16.1 /
+8.7 ps at SS / TT / FF, equivalence with the synthesis and with the RTL,
gate simulation and every bench run at 0.833333 ns pass, coverage is
99.87% / 99.69%, mutants 93.3% / 90.0% of the new draw, SLVT 19.47%, IR
drop 1.27%, every scan chain shifts and the four-state reset is clean.

4 Open items and figures above release 1.5
==========================================

``tb/pending`` is empty, so no check of the sign-off command may stay open.
The items below are open.

.. list-table:: Open items
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - Placed slack within about 5% of the period
     - -62.4 ps (7.5%) on the chroma weights into the filter rows and the
       sum stage of ``u_mult_poly``; sign-off setup +30.1 ps
   * - No overflow in global routing before the detailed route
     - 2 tracks on 2 M2 edges in the Newton step's cluster over coordinate
       SRAM 0, with free tracks; 0 router violations

The figures that stand above release 1.5's are listed below.

.. list-table:: Figures above release 1.5
   :header-rows: 1
   :widths: 30 20 50

   * - Item (release 1.5)
     - Release 1.6
     - Cause
   * - Power on the workload (119.80 mW)
     - 147.20 mW
     - Eighteen macros take 26.8 mW more than ten by their Liberty, which
       charges each the same clock energy whatever its size.
   * - IR drop (1.12%)
     - 1.27%
     - Each 256x128 takes three strap pairs where a 256x256 took six.
   * - SLVT share (15.59%)
     - 19.47%
     - The repair after the tree on the longer cache row.
   * - ``clk_core`` insertion at SS (355.6 ps)
     - 380.0 ps
     - The cache row's registers spread over a longer row.

5 Rebuilding
============

Every view is rebuilt from a clean checkout with the installed tools alone,
and the checkout needs its history. ``build/`` may be a link to a larger
disk. The flow repeats exactly at eight threads, the default of
``NUM_CORES``, and a build folder keeps the thread count of its first stage.

.. code-block:: text

   make views          # the derivative: synthesis with LW_CACHE_M128, layout, ECO, threshold swap, views
   make signoff        # releases 1.4 and 1.5 and their sign-off, then the derivative, the project's checks and the sign-off command

Release 1.5, the 1.2 GHz grade, is rebuilt by the files and stages of its
last commit, 2657651, in ``build/rel15/``, and signed off on that layout with
the working tree's RTL built without the define:

.. code-block:: text

   make rel15          # release 1.5 from commit 2657651, stopped unless its DEF digest is f65eda10
   make rel15-signoff  # signoff/lens_warper_1200.toml on that layout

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
