===================================
Lens-distortion warper: release 1.1
===================================

.. ===========================================================================
.. release.rst
.. Contents and verdict of release 1.1
.. ===========================================================================

1 Contents
==========

Release 1.1 of ``lens_warper`` is the routed layout of commit 54dd0bf, built
from the RTL of commit a6459be, which retimes the light stages of release
1.0. Later commits change documents and checks only and rebuild the same
layout. It contains the items below.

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
     - ``runs/``, with this release in ``runs/r10_retiming.rst``

2 Changes from release 1.0
==========================

The RTL moves logic between neighbouring pipeline depths, as plan section
5.1 gives. The Newton loop takes 30 cycles instead of 31, and every output
of the block is unchanged. The flow repairs setup to a 10 ps margin, and the
floorplan and placement steps of the ``Makefile`` now take ``flow/backend.mk``
into their stamps. The stage check fails on a register without a depth and
gives internal slacks, and unit benches of the guess FIFO and of the Newton
step's saturation were added.

3 Verdict
=========

The sign-off command gives SIGNOFF PASS on the release layout in all three
runs of r10 (``runs/r10_retiming.rst``): ``make signoff`` from a clean
checkout of commit 54dd0bf (30 checks), the recording run (29 checks) and
the release run with ``--release`` (30 checks, every release bar applied).
The figures that it records stand in ``runs/signoff.csv``.

The block is not signed off, because one target that the project's own
scripts measure is missed (section 4). Every other own check of ``make
signoff`` passes: the stage check's two probes, clock slew, the timing views
against the routed netlist, region density, the Newton loop, the unit
benches and their probes, scan shift, four-state reset, utilization and SLVT
share.

4 Open items and figures below release 1.0
==========================================

The open item and the figures that fell below release 1.0 are listed below
with their values on the release layout.

.. list-table:: Open items
   :header-rows: 1
   :widths: 30 20 50

   * - Item
     - Figure
     - Cause
   * - Stage-slack spread, Newton and filter (target 150 ps)
     - 204.7 ps
     - The output packer's tile and frame counters set filter depths 18 to
       22 (219.6 and 235.5 ps), loading from the ``out_ready`` port through
       a few gates. The other stages lie between 30.8 and 161.2 ps. The
       cache read address and the Newton FIFO pointers, which set release
       1.0's 410.1 ps, no longer stand at the top (``runs/r10_retiming.rst``).
   * - Hold at SS, func (release 1.0: +30.3 ps)
     - +30.0 ps
     - A new netlist and layout, 0.3 ps apart; hold at TT rose to +18.3 ps,
       hold at FF stayed at +11.8 ps and setup at SS rose to +43.0 ps.
   * - Static IR drop (0.93%)
     - 1.10%
     - Estimate on typical-only SRAM power; not analysed further. The limit
       is 3%.
   * - Clock slew at SS (54.9 ps)
     - 56.0 ps
     - Within the SDC's 60 ps; TT and FF fell to 44.1 and 41.1 ps.
   * - SS view against the routed netlist (1.42 ps)
     - 1.51 ps
     - Within the check's tolerance at every one of 1,693 quantities.
   * - Port registers from the mean arrival (12.9 ps)
     - 14.5 ps
     - Within the sign-off command's bar.
   * - Hold delay cells (3,141)
     - 4,198
     - The 10 ps setup margin and the new netlist (plan section 9.4).
   * - Mutants caught, all / control (96.7% / 90.0%)
     - 93.3% / 85.0%
     - The draw changed with the RTL. Survivors 25 and 90 are caught by
       unit benches, and 110 changes no output by reading of the RTL; the
       bench is locked for this release (README).

The SRAM views are typical-only abstracts, so SRAM timing, SRAM power and IR
drop are estimates.

5 Rebuilding
============

Every view is rebuilt from a clean checkout with the installed tools alone.
``build/`` may be a link to a larger disk.

.. code-block:: text

   make views        # GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDCs
   make signoff      # layout, views, the project's checks and the sign-off command

The flow repeats exactly at eight threads, the default of ``NUM_CORES``. A
build at another thread count gives another layout, so the committed views
then differ from the built ones and sign-off's rebuilt check fails.

Release 1.0 is rebuilt from its last commit, ec51cce (tag ``release-1.0``),
with ``make signoff`` in a checkout of that commit whose ``build/`` starts
empty. Its layout is that of commit 3b43ade.
