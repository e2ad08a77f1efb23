===================================
r02: first routed layout, with ECO
===================================

.. ===========================================================================
.. r02_first_route.rst
.. First pass through clock tree, routing and ECO
.. ===========================================================================

The layout of commit c8ce225 was taken from placement through cloning, the
clock tree, repair at both corners, global and detailed routing, fill, and a
timing ECO on the routed database. The whole flow took 5.5 minutes on eight
cores.

The clock tree was built by the tree builder with clock wires estimated on M5,
BUFx12f cells, a skew bound of 25 ps and a sink slew bound of 70 ps. The SRAM
clock pins were taken off the net before the tree and each was given its own
buffer on an early branch after it. The constraints were read again once the
tree was built, so the port budgets count from the mean clock arrival, and
setup and hold were then repaired at the slow and fast corners with a 10 ps
hold margin.

.. list-table:: Figures of the run (flow's own timing)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before the ECO
     - After the ECO
   * - Setup WNS, SS
     - +25.9 ps
     - +25.9 ps
   * - Hold WNS, SS / FF
     - +2.8 / +0.2 ps
     - +31.3 / +10.5 ps
   * - Global-route overflow
     - 0 (2 gcell edges over the adjusted capacity, none short of tracks)
     - 0
   * - Router violations
     - 0
     - 0
   * - Placed cells
     - 72,200 (about)
     - 74,025
   * - SLVT share
     - 16.5%
     - 16.5%

The ECO's hold repair added about 1,800 buffers to lift a fast-corner hold
slack of 0.2 ps to 10 ps. That margin was the flow's own, and the buffers are
most of the difference between the placed and the final cell count.

Three of the project's own checks were run on the final layout. The SLVT share
(16.5%), utilization (56.3% placed, 57.8% final) and the clone report (35
copies of 23 registers, largest fanout left 13, was 43) met their targets.
The stage-slack check failed: the spread of the worst setup slack over all
register groups of the Newton step and the filter was 734 ps, against 150 ps.

.. code-block:: text

   newton 03                           518.3 ps
   newton 04                            38.4 ps
   newton 26                           760.5 ps
   filter_column luma                  684.8 ps
   filter_row product3                  35.2 ps
   FIGURE stage_slack_spread_ps 734.4

Two causes were read from the per-group list. The check counted registers
that only delay a value, and control registers, as stages of their own.
Some arithmetic stages are light: Newton depth 3 holds only the sums r2, ax
and ay (518 ps of slack), and the column filter's product and sum stages
hold about 500 ps. Both are taken up in r04.

Not done in this run: a clock trunk of the project's own along the strip's
centre line. The tree builder's tree stands in for it, and 357 of the 3,119
nets at the SRAM pins still carry hold buffers, mostly at banks a2, a3, b1,
b2 and b3, whose clocks arrive 3 to 11 ps after the registers'.
