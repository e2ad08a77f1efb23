============================================
r06: third attempt at the stage slack spread
============================================

.. ===========================================================================
.. r06_stage_balance_third.rst
.. Moving work into light stages of filter control and Newton
.. ===========================================================================

After r04 the spread stood at 403.8 ps. Its light stages were the
coordinate-queue capture of filter_control (436 ps of slack), its second step
(279 ps), the cache read-data lanes of filter_row (299 ps), and two Newton
stages that hold only a seed-table read (251 ps) or two negations (253 ps).
Commit 636ee61 moved work into them:

- The issue stage of filter_control now makes the four window-clamp tests of
  specification section 3.7, against limits worked out once when a window is
  taken. The later steps move one stage earlier, and the old third stage goes.
  The cache reads stay in cycles 4 and 5, so no latency changes.
- In the Newton step the determinant's saturation moves from depth 16 to 17,
  the normalization shift and the seed read are split over depths 17 and 18,
  and the saturation of u and v moves in front of their sign at depth 21.

All twelve testbench runs passed, the Newton unit vectors passed (6,120, and
removing either moved saturation fails 71 or 80 of them), and the loop stays
at 31 cycles.

.. list-table:: Stage slack before and after (routed, SS, ps)
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - r05 layout
     - This layout
   * - filter_control issue
     - 436.1
     - 129.8
   * - filter_control stage1 / stage2
     - 103.7 / 279.2
     - 183.3 / merged
   * - filter_row lane
     - 298.5
     - 277.3
   * - Newton 18 / 21
     - 251.2 / 253.1
     - 96.9 / 125.7
   * - Worst stage (filter_row sum)
     - 32.3
     - 22.8
   * - Spread over all stages
     - 403.8 (61 stages)
     - 254.4 (60 stages)

Two stages keep the spread above 150 ps. The filter_row lanes capture the
SRAM read data through the set select alone, and the SRAM's clock-to-output
time comes from a typical-only view, so that figure is an estimate. Moving
the tap selects into that stage would leave the tap stage with only the plane
select, since each lane combines two reads. The weight step of filter_control
(214 ps) is one three-operand subtraction between stages that are already
full. Repeated layouts of unchanged logic also moved single stages by up to
90 ps, which is of the order of the target itself.

This was the third well-founded attempt. The target stays open with its best
figure, 254.4 ps, in ``signoff/pending``.
