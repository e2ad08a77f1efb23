===================================
Lens-distortion warper: release 1.3
===================================

.. ===========================================================================
.. release.rst
.. Contents and verdict of release 1.3
.. ===========================================================================

1 Contents
==========

Release 1.3 of ``lens_warper`` adds the key border mode to the routed
layout of release 1.2 as a functional ECO. Its layout is built from commit
1efa2a3: ``make`` first rebuilds release 1.2's layout from commit d6eae63
by that commit's own flow and checks its DEF digest, then patches it. Later
commits change documents and records only and rebuild the same layout. The
release contains the items below.

.. list-table:: Release contents
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - RTL and testbench of release 1.2, frozen
     - ``rtl/``, ``tb/``, ``tests/``
   * - Release 1.3 change to RTL and testbench
     - ``eco/rtl.patch``, ``eco/tb.patch``, applied by ``make eco-src`` to a
       copy in ``build/eco/src/``; key border cases in ``eco/cases/``
   * - Reference model
     - ``model/``
   * - Specification and interface
     - ``doc/plan.rst`` (the ECO in section 13), ``doc/interface.rst``
   * - Integration notes and stage table
     - ``doc/integration.rst``, ``doc/stages.rst``
   * - Constraints
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
   * - Abstract and timing views
     - ``views/eco/lens_warper.lef``, ``views/eco/lens_warper_slow.lib``,
       ``views/eco/lens_warper_fast.lib``
   * - GDS, netlist, SPEF and hand-off SDCs
     - built by ``make eco-views`` into ``build/eco/views/``, not committed
   * - Sign-off configuration and limits
     - ``signoff/lens_warper_eco.toml`` with the locked limits and the
       frozen exceptions of ``signoff/lens_warper_eco_frozen.toml``
   * - Run records
     - ``runs/``, with this release in ``runs/r13_key_border_eco.rst``

2 Changes from release 1.2
==========================

Register ``BORDER`` at ``0x054`` holds ``KEY_ZERO``. With it set, every key
tap whose source column or row lies outside the source frame reads zero,
while the fill taps still repeat the edge samples (specification section
3.6). ``ID`` reads ``0x4C445702`` and addresses above ``0x054`` get the
ERROR response. With ``KEY_ZERO`` clear, the output stream and the
frame-store requests are those of release 1.2.

The ECO changes 170 registers and outputs of the routed layout and adds 99
flops and 675 gates, sweeps 100 gates, and adds 27 spare groups of 13 cells
for a later metal-only fix (plan sections 13.1 to 13.4). Every start cell
keeps its place, its pins and its clock. A repair on freshly extracted
wires follows, and a last pass gives 179 start cells on paths through the
changed tap registers a faster threshold flavour of the same footprint.
Each stage on the routed database ends with the timing gate, which times
the written netlist in fresh OpenSTA sessions at every corner and mode on
parasitics extracted as sign-off extracts them, and fails under the
release's bars.

The threshold swap of release 1.2 runs in ``flow/vt_swap.tcl`` on the
router's incremental timing at SS. A round stands while the worst path
keeps the lesser of 42 ps and the starting slack, less 6 ps (33.2 ps on
release 1.2, where the swap ended at 33.4 ps), and that timing does not
follow a swap, so sign-off judged the result: a swapped path that the router
held at 42 ps read +37.2 ps in trial A' of r11, and release 1.2 read +40.0
ps. Release 1.3 does not run that stage again.

3 Verdict
=========

The sign-off command gives SIGNOFF PASS on the release layout in the
recording run (30 checks), in the release run with ``--release`` (31
checks, every release bar applied) and in ``make signoff`` from a second
fresh clone of commit c7115b8 (31 checks; 27 of its 28 own steps passed,
``hold-optimism`` being the open item) (``runs/r13_key_border_eco.rst``). A first
``make signoff`` in a fresh clone passed every check of the command but
``record``, which a new configuration fails until its first recording run.
The figures stand in ``runs/signoff.csv``.

Every target of the requirements and every bar of the release is met:
setup at SS +47.9 ps against the bar of +40.0 ps, hold +30.8 / +18.1 /
+11.6 ps at SS / TT / FF, the frozen check against release 1.2, equivalence
with the new synthesis and the new RTL, gate simulation, every bench run
bit-exact, coverage 99.9% / 99.7%, mutants 93.3% / 85.0% of the new draw,
every scan chain shifting with the new flops in it, and a clean four-state
reset.

4 Open items and figures below release 1.2
==========================================

The router's hold optimism against sign-off exceeds the 4 ps hold margin
of plan section 9.4, once port paths and every endpoint within 60 ps count
at SS, TT and FF: 6.28 / 7.47 / 5.68 ps on release 1.3, with the views'
distance on top (7.83 / 6.25 / 5.55 ps on release 1.2). It is open in
``signoff/pending``. The sign-off command's own hold stays above the 1 ps bar
at every corner. The figures below stand above release 1.2's, all inside
their limits.

.. list-table:: Figures above release 1.2
   :header-rows: 1
   :widths: 30 20 50

   * - Item (release 1.2)
     - Release 1.3
     - Cause
   * - Clock slew at TT (42.2 ps)
     - 43.1 ps
     - At the clock pin of ``row_index_q[9]``, a new stage-1 flop on a
       leaf that took four new sinks.
   * - Views' distance, SS / FF (0.98 / 0.74 ps)
     - 1.00 / 0.75 ps
     - On the clock-to-output arcs of ``ahb_hrdata[19]`` and
       ``scan_out[13]``, each within its tolerance.
   * - Hold at FF (+11.8 ps)
     - +11.6 ps
     - At the scan input of the new flop ``active_height_less_two_q[7]``.
   * - Clock skew at SS (32.4 ps)
     - 36.1 ps
     - The 126 new sinks of the tree, 27 of them spare flops.
   * - Placed cells (73,428), wire (536,446 um), power (111.99 mW)
     - 74,540, 549,158 um, 112.13 mW
     - The patch, its repair and 351 spare cells, which draw 0.015 mW.

5 Rebuilding
============

Every view is rebuilt from a clean checkout with the installed tools alone,
and the checkout needs its history, because the start layout is rebuilt
from commit d6eae63. ``build/`` may be a link to a larger disk.

.. code-block:: text

   make eco-views    # start layout, patch, repair, views of release 1.3
   make signoff      # the above, the project's checks and the sign-off command

The flow repeats exactly at eight threads, the default of ``NUM_CORES``. A
build at another thread count gives another layout, so the committed views
then differ from the built ones and sign-off's rebuilt check fails.

Releases are named by commit, because the repository holds no tags. Release
1.2 is rebuilt with ``make signoff`` in a checkout of commit b64a987 whose
``build/`` starts empty; its layout is that of commit d6eae63, which
``make base`` also rebuilds here. Release 1.1 is rebuilt the same way from
commit 6475b2e (layout of 54dd0bf), and release 1.0 from commit ec51cce
(layout of 3b43ade).
