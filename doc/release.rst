===================================
Lens-distortion warper: release 1.2
===================================

.. ===========================================================================
.. release.rst
.. Contents and verdict of release 1.2
.. ===========================================================================

1 Contents
==========

Release 1.2 of ``lens_warper`` is the routed layout of commit 59dbbb6,
built from the RTL of commit a6459be, the same RTL as release 1.1. Later
commits change documents and checks only and rebuild the same layout. It
contains the items below.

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
     - ``runs/``, with this release in ``runs/r11_recovery.rst``

2 Changes from release 1.1
==========================

The RTL is unchanged. The timing-driven placement no longer keeps the
repair that it buys against a placement without a clock tree, and hold is
repaired to 4 ps, the margin that plan section 9.4 derives, instead of 10
ps. A new stage after the ECO swaps 56,046 cells one threshold flavour
slower, SLVT to LVT and LVT to RVT, where every path through the cell keeps
42 ps of setup at SS in the router's timing. The placement and wires stay
as they are there, and the GDS takes in the RVT cells' layout. The ECO
now fails on a slack left negative. The stage check counts the registers
that it skips and fails on them, and a unit test of the fetch engine's
addresses catches mutant 110. Plan section 12 gives the measurements and the
budget behind the release.

3 Verdict
=========

The sign-off command gives SIGNOFF PASS on the release layout in all three
runs of r11 (``runs/r11_recovery.rst``): ``make signoff`` from a clean
checkout of commit 59dbbb6 (30 checks), the recording run (29 checks) and
the release run with ``--release`` (30 checks, every release bar
applied). The figures that it records stand in ``runs/signoff.csv``.

Every target of the requirements is met, the project's own checks included,
and no item is pending: the stage-slack spread is 145.1 ps against 150 ps.
In ``make signoff`` one own step failed, the probe of skipped registers,
whose pattern took one cell flavour where the check listed two. The check
failed on the probe as it must, and with the pattern widened (commit
4252ad2) the probe passed in the same checkout. Every other own step passed:
the ECO's probe, the stage check and its other two probes, clock slew, the
timing views, region density, the Newton loop, the unit benches and their
probes, scan shift, four-state reset, utilization and SLVT share.

4 Open items and figures below release 1.1
==========================================

No item is open. Two bars of the release, release 1.1 figures that were
not to get worse, are missed, and other figures fell below release 1.1; all
stay inside their limits. They are listed below with their values on the
release layout.

.. list-table:: Figures below release 1.1
   :header-rows: 1
   :widths: 30 20 50

   * - Item (release 1.1)
     - Release 1.2
     - Cause
   * - Clock slew, SS / TT / FF (56.0 / 44.1 / 41.1 ps), a bar
     - 59.0 / 49.4 / 46.2 ps
     - Within the SDC's 60 ps. The tree builder made 924 buffers for
       ``clk_core`` on the new placement against 676, and its worst slew
       is at a leaf buffer's input (plan section 9.3).
   * - Views against the routed netlist, SS / FF (1.51 / 0.83 ps), a bar
     - 1.81 / 1.02 ps
     - Within the check's tolerance at every one of 1,693 quantities; the
       worst is the clock-to-output of an AHB read-data port.
   * - Setup at SS (+43.0 ps)
     - +40.0 ps
     - At the release's bar of +40.0 ps; the threshold swap takes slack from
       paths that had it.
   * - Hold at TT / FF (+18.3 / +11.8 ps)
     - +18.1 / +11.7 ps
     - Hold margin of 4 ps instead of 10; above the 1 ps bar of plan 9.4.
   * - Shift-mode setup at SS (+3,275 ps)
     - +3,024 ps
     - Not analysed; the limit is 0.
   * - Clock power (4.26 mW)
     - 4.61 mW
     - The larger tree.
   * - SRAM clock lead at SS (0.2 to 73.2 ps, aim 130 ps)
     - 1.8 to 87.4 ps
     - As in release 1.1, short of the aim; release 1.0 held it nearer.
   * - SRAM-input hold cells (55; release 1.0: 3)
     - 27
     - Fewer than release 1.1, still above release 1.0.
   * - Mutants caught, all / control (93.3% / 85.0%)
     - 93.3% / 85.0%
     - Unchanged; survivor 110 is caught by ``make mutant-110``, the bench
       being locked (README).

Release 1.2 reaches neither aim in full: logic power fell by 1.8% against
10%, and placed cells by 2.7% against 5% (plan section 12.5).

The sign-off power of 111.95 mW holds 27.91 mW of logic and 84.04 mW for the
ten SRAMs: 30.04 mW that their Liberty gives on the clock pin, and the 54 mW
of per-macro estimates that the limits add on top of it (``doc/integration.rst``
section 6). The SRAM views are typical-only abstracts, so SRAM timing, SRAM
power and IR drop are estimates.

The stage check's depth-alone figure, which times only the registers that
load at one depth, still shows register groups whose own logic is short:
Newton depth 19 (485.0 ps), filter depths 4 (239.7 ps, the cache read
address) and 6 (239.7 ps), 11 (225.2 ps) and 7 (215.8 ps). Their stages no
longer set the spread, because registers that load at several depths count
there too and the threshold swap took slack from every light path
(``doc/stages.rst``).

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

Releases are named by commit, because the repository holds no tags. Release
1.1 is rebuilt with ``make signoff`` in a checkout of commit 6475b2e whose
``build/`` starts empty; its layout is that of commit 54dd0bf. Release 1.0 is
rebuilt the same way from commit ec51cce; its layout is that of commit
3b43ade.
