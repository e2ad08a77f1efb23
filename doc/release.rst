===================================
Lens-distortion warper: release 1.0
===================================

.. ===========================================================================
.. release.rst
.. Contents and verdict of release 1.0
.. ===========================================================================

1 Contents
==========

Release 1.0 of ``lens_warper`` is the routed layout of commit 3b43ade, built
from the frozen RTL (commit 636ee61) with the scripts of that commit. Later
commits change documents and checks only and rebuild the same layout.
It contains the items below.

.. list-table:: Release contents
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - RTL and testbench
     - ``rtl/``, ``tb/``, ``tests/``, with the reference model in ``model/``
   * - Specification and interface
     - ``doc/plan.rst``, ``doc/interface.rst``
   * - Integration notes and stage table
     - ``doc/integration.rst``, ``doc/stages.rst``
   * - Constraints
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
   * - Abstract and timing views
     - ``views/lens_warper.lef``, ``views/lens_warper_slow.lib``,
       ``views/lens_warper_fast.lib``
   * - GDS, netlist, SPEF and hand-off SDCs
     - built by ``make views`` into ``build/views/``, not committed
   * - Sign-off configuration and limits
     - ``signoff/``
   * - Run records
     - ``runs/``

2 Verdict
=========

The sign-off command gives SIGNOFF PASS on the release layout in all three
runs of r09 (``runs/r09_closing_signoff.rst``): the recording run (29
checks), ``make signoff`` from a clean checkout (29 checks) and the release
run with ``--release`` (30 checks, every release bar applied). The figures
that it records stand in ``runs/signoff.csv``.

The block is not signed off, because one target that the project's own
scripts measure is missed (section 3). Every other own check of ``make
signoff`` passes: clock slew, the timing views against the routed netlist,
scan shift, four-state reset, the Newton loop, utilization and SLVT share.

3 Open items
============

The open items are listed below with their figures on the release layout.

.. list-table:: Open items
   :header-rows: 1
   :widths: 30 20 50

   * - Item
     - Figure
     - Cause
   * - Stage-slack spread, Newton and filter (target 150 ps)
     - 410.1 ps
     - The cache read address of filter depth 4 (445.5 ps) and the Newton
       FIFO pointers of depth 30 (294.7 ps) hold a few gates of logic. The
       other 50 stages lie between 35.4 and 176.7 ps. Four attempts of two
       kinds (runs r04, r06, r08) left it open.
   * - Placed cells (estimate about 52,000)
     - 74,189
     - The Newton step synthesizes to about 30,400 cells, and repair adds
       10,354 setup buffers and 3,141 hold cells (``doc/sizing.rst``). The
       estimate is corrected, so this is no miss.
   * - Hold cells (aim about 2,500)
     - 3,141
     - Register copies behind different clock gates, inputs with a zero
       minimum budget and links between clock leaves in the scan chains
       (``doc/plan.rst`` section 9.4).

The SRAM views are typical-only abstracts, so SRAM timing, SRAM power and IR
drop are estimates. Hold inside the block should be read 4 to 6 ps worse at
the chip's flat timing.

4 Rebuilding the views
======================

Every view is rebuilt from a clean checkout with the installed tools alone.
``build/`` may be a link to a larger disk.

.. code-block:: text

   make views        # GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDCs
   make signoff      # layout, views, the project's checks and the sign-off command

The flow repeats exactly at eight threads, the default of ``NUM_CORES``. A
build at another thread count gives another layout, so the committed views
then differ from the built ones and sign-off's rebuilt check fails.
