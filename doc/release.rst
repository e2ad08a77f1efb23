===================================
Lens-distortion warper: release 1.2
===================================

.. ===========================================================================
.. release.rst
.. Contents and verdict of release 1.2
.. ===========================================================================

1 Contents
==========

Release 1.2 of ``lens_warper`` is the routed layout of commit d6eae63,
built from the RTL of commit a6459be, the same RTL as release 1.1. Later
commits change documents and records only and rebuild the same layout. Its first
layout, commit 59dbbb6 (run r11), missed two bars of the release and is
superseded (section 4). It contains the items below.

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
     - ``runs/``, with this release in ``runs/r12_clock_eco.rst`` and its
       measurements and first layout in ``runs/r11_recovery.rst``

2 Changes from release 1.1
==========================

The RTL is unchanged. The timing-driven placement no longer keeps the
repair that it buys against a placement without a clock tree, and hold is
repaired to 4 ps, the margin that plan section 9.4 derives, instead of 10
ps. The ECO on the routed layout first mends the clock nets whose worst pin
slew exceeds 50 ps, with a second driver for the far group of a net's loads
or, on an SRAM clock net, by moving the buffer (plan section 9.3), and
resizes each output's buffer driver that is weaker than a ``BUFx4f`` to a
``BUFx4f``; it then repairs setup and hold and fails on a slack left
negative. That hold repair resized 59 of the 171 resized drivers back to
``HB1xp67`` (plan section 12.6). A new stage after the ECO swaps 53,660
cells one threshold flavour slower, SLVT to LVT and LVT to RVT, in the
router's incremental timing at SS: a cell whose paths all keep a round's
threshold is swapped, those on paths under 42 ps go back, and a round stands
while the worst path keeps the lesser of 42 ps and the starting slack, less
6 ps (33.2 ps here, and the swap ended at 33.4 ps). That timing does not
follow a swap, so sign-off judges the result: a swapped path that the router
held at 42 ps read +37.2 ps in trial A' of r11, and the release layout
reads +40.0 ps. The cells on paths from the data inputs and to the outputs
keep their flavour. The placement and wires stay as they are there, and the
GDS takes in the RVT cells' layout. The stage check counts the registers
that it skips and fails on them, and a unit test of the fetch engine's
addresses catches mutant 110. Plan section 12 gives the measurements and
the budget behind the release, and ``runs/r12_clock_eco.rst`` the causes of
the two bars that the first layout missed.

3 Verdict
=========

The sign-off command gives SIGNOFF PASS on the release layout in all three
runs of r12 (``runs/r12_clock_eco.rst``): ``make signoff`` from a clean
checkout of commit d6eae63 (30 checks), the recording run (29 checks) and
the release run with ``--release`` (30 checks, every release bar
applied). The figures that it records stand in ``runs/signoff.csv``.

Every target of the requirements is met, the project's own checks included,
and no item is pending: the stage-slack spread is 144.9 ps against 150 ps.
In ``make signoff`` all 22 of the project's own steps passed: the ECO's
probe, the stage check and its three probes, clock slew, the timing views,
region density, the Newton loop, the unit benches and their probes, scan
shift, four-state reset, utilization and SLVT share.

4 Open items and figures below release 1.1
==========================================

No item is open, and every bar of the release is met. The first layout of
release 1.2 (commit 59dbbb6, run r11) missed two of them, the clock slew
(59.0 / 49.4 / 46.2 ps against 56.0 / 44.1 / 41.1 ps) and the views'
distance from the routed netlist (1.81 / 1.02 ps against 1.51 / 0.83 ps);
``runs/r12_clock_eco.rst`` gives their causes and the fixes in the ECO. On
the release layout they read 50.7 / 42.2 / 40.9 ps and 0.98 / 0.74 ps. The
figures below fell below release 1.1, all inside their limits.

.. list-table:: Figures below release 1.1
   :header-rows: 1
   :widths: 30 20 50

   * - Item (release 1.1)
     - Release 1.2
     - Cause
   * - Setup at SS (+43.0 ps)
     - +40.0 ps
     - At the release's bar of +40.0 ps; the threshold swap takes slack from
       paths that had it.
   * - Hold at TT (+18.3 ps)
     - +18.1 ps
     - Hold margin of 4 ps instead of 10; above the 1 ps bar of plan 9.4.
   * - Clock power (4.26 mW)
     - 4.63 mW
     - The larger tree that the new placement gets (976 buffers against
       743), and the ECO's three second drivers.
   * - SRAM clock lead at SS (0.2 to 73.2 ps, aim 130 ps)
     - 1.8 to 87.4 ps
     - As in release 1.1, short of the aim; release 1.0 held it nearer
       (figures of the tree step, before the ECO).
   * - SRAM-input hold cells (55; release 1.0: 3)
     - 63
     - The ECO moved the clock buffer of ``u_cache_b3`` toward its pin,
       which lengthened the branch that also clocks ``u_cache_a3``; both
       SRAMs' clocks came 1 to 4 ps later at SS, and their inputs took more
       delay cells for their 50 ps hold.
   * - Mutants caught, all / control (93.3% / 85.0%)
     - 93.3% / 85.0%
     - Unchanged; survivor 110 is caught by ``make mutant-110``, the bench
       being locked (README).

Release 1.2 reaches neither aim in full: logic power fell by 1.6% against
10%, and placed cells by 2.6% against 5% (plan sections 12.5 and 12.6).

The sign-off power of 111.99 mW holds 27.95 mW of logic and 84.04 mW for the
ten SRAMs: 30.04 mW that their Liberty gives on the clock pin, and the 54 mW
of per-macro estimates that the limits add on top of it (``doc/integration.rst``
section 6). The SRAM views are typical-only abstracts, so SRAM timing, SRAM
power and IR drop are estimates.

The stage check's depth-alone figure, which times only the registers that
load at one depth, still shows register groups whose own logic is short:
Newton depth 19 (486.9 ps), filter depths 4 (251.7 ps) and 6 (239.7 ps), 11
(225.2 ps) and 7 (215.8 ps). Their stages no longer set the spread, because
registers that load at several depths count there too and the threshold
swap took slack from every light path (``doc/stages.rst``).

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
``build/`` starts empty; its layout is that of commit 54dd0bf. The first,
superseded layout of release 1.2 is rebuilt the same way from commit 4e1d2c1
(layout of 59dbbb6), and release 1.0 from commit ec51cce (layout of
3b43ade).
