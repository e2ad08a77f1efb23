================================================
r08: honest stage figure and hold at its causes
================================================

.. ===========================================================================
.. r08_closure.rst
.. Stage check, hold classes, clock edges and copies
.. ===========================================================================

The RTL is that of the freeze (636ee61) but for the bench. This run changed
the stage check, the scan order, the clock edges, the copy rule, the views and
the hold cells, each judged after the tree or on the routed layout, and built
the layout of commit a20b464 from synthesis to the ECO at eight threads in
about three minutes. A rerun of an earlier state of these scripts, from an
emptied build, gave the same DEF byte for byte, and r09 shows the same for
this layout from a clean checkout.

Stage figure
============

The stage check counted registers by name and left out ``guess_x_q``, the
tap-column clamps of ``filter_control`` stage 2, the cache read addresses and
the window limits. It now reads each register's depth from its load condition
(plan, end of section 5) and leaves out only registers that repeat a value.
On the layout of 636ee61 the spread reads 412.0 ps, not 254.4 ps. On this
run's layout it reads 410.1 ps.

.. code-block:: text

   filter 04   445.5 ps    17  u_filter_path.u_filter_control.read_row_q[11]
   newton 30   294.7 ps    20  u_newton_step.u_solution_fifo.write_pointer[2]
   newton 21   176.7 ps    70  u_newton_step.u_core.us_22[23]
   filter 09    35.4 ps   711  u_filter_path.u_filter_row1.product3_q[17]
   FIGURE stage_slack_spread_ps 410.1
   FAIL stage slack spread 410.1 ps over 150 ps

These lines are those of the stage check in r09 on the same DEF. The run of
this record printed the same slacks, but named ``u_seed_fifo`` and
``filter_row2`` for depths 30 and 9, where registers of both FIFOs and of
several row filters share the worst slack; ``doc/stages.rst`` gives the r09
names.

The other 50 stages lie between 35.4 and 176.7 ps. Filter depth 4 loads the
cache read address, one add and one subtract from stage 2, and Newton depth 30
moves the FIFO pointers on a push. Neither holds more than a few gates. The
probe ``tests/probes/light_newton_depth.sdc`` gives depth 12 two cycles, and
``make stage-slack-probe`` then sees the check fail on it.

.. code-block:: text

   newton 12   984.8 ps    98  u_newton_step.u_core.t11_13[24]
   FIGURE stage_slack_spread_ps 949.4
   FAIL stage slack spread 949.4 ps over 450 ps

The attempt of a new kind was a region that held the Newton step in the west
logic region. Judged after the tree, it failed. The router keeps cells outside
the region's group out of the region, as an inclusive region and as a
suggested one, so the clock buffers of the Newton gates stood east of it and
their subtrees reached back across the region.

.. list-table:: Newton region, after the tree
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - No region
     - Inclusive
     - Suggested
   * - clk_core skew at SS
     - 21.6 ps
     - 264.7 ps
     - 219.8 ps
   * - Setup WNS at SS
     - +22.6 ps
     - -92.6 ps
     - -161.5 ps

The region was taken out again (commits de95990 and 5558e51). The spread stays
open in ``signoff/pending`` with its figure and cause.

Hold cells
==========

Of 10,110 hold cells on the layout of 636ee61, 7,307 delayed shift paths, and
all but a handful of those sat between flops on different clock leaves. The
chains are now reordered after the tree, leaf by leaf and parent by parent,
with each chain's members and ends kept. The kit's delay cells HB1xp67 to
HB4xp67 were barred with the other xp cells and are now free for the repair.
The clock root of each clock was moved beside its pin and each SRAM clock
buffer halfway to its SRAM, for the clock edges (below).

.. list-table:: Hold cells by class
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - 636ee61
     - Leaf order
     - Parent order, r08
   * - Shift path to a scan input
     - 7,307
     - 1,276
     - 622
   * - Register or clock-gate input
     - 1,934
     - 2,175
     - 2,028
   * - Port path
     - 851
     - 513
     - 488
   * - SRAM input
     - 18
     - 4
     - 3
   * - Total
     - 10,110
     - 3,968
     - 3,141

The aim was a quarter of 10,110, about 2,500, and 3,141 remain. The register
class counts delay cells at register and clock-gate inputs, and
``scripts/hold_buffers.py`` does not tell a copy between two registers from a
path through logic, so no share of either is given. Such a path between
registers behind different clock gates loses the 5% derate on the clock paths
below their common buffer, the 8 ps of uncertainty and the 10 ps margin
against the flop's clock-to-output. The port class holds inputs whose minimum
budget is 0 ps, and the shift class the 1,079 links between two leaves.

Clock edges and copies
======================

The SDCs now limit clock transitions to 60 ps and data to 160 ps in both
modes. The project's clock-slew check read 104.7 ps at the SRAM clock pin of
bank B3 and 62 ps at the clock root's input at SS on the layout of 636ee61. On
this layout it reads at most 54.9 ps at SS, 47.0 ps at TT and 44.3 ps at FF, in
both modes, over 14,217 clock pins.

Copies are now chosen by placed slack. All 318 coefficient and weight
registers, the vertical weights among them, were considered, and the 11 whose
placed slack was under 0 ps got 34 copies. The largest fanout before copying
was 40 and the largest left is 13, by ``scripts/clone_fanout.py`` on the
routed DEF.

Figures
=======

.. list-table:: Figures of the routed layout
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - 636ee61 (r07)
     - a20b464 (r08)
   * - Setup WNS at SS, flow after the ECO
     - +22.9 ps
     - +34.7 ps
   * - Hold WNS at SS / FF, flow after the ECO
     - +24.6 / +10.1 ps
     - +31.3 / +12.4 ps
   * - Placed cells without taps and fillers
     - 75,221
     - 74,189
   * - Cell area, sign-off command (r07, r09)
     - 11,158 um2
     - 11,176 um2
   * - Final utilization
     - 58.0%
     - 58.0%
   * - SLVT share
     - 13.15%
     - 19.07%
   * - Router violations after the ECO
     - 0
     - 0

The sign-off command's timing group ran on this layout (``--only timing``):
parasitics, electrical, slack and corners passed. The whole run of the closing
commit is recorded in r09.
