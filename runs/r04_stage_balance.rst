=====================================
r04: stage definition and rebalancing
=====================================

.. ===========================================================================
.. r04_stage_balance.rst
.. Second attempt at the stage slack spread
.. ===========================================================================

r02 left a stage slack spread of 734 ps against the 150 ps target. Reading
its list showed that the check itself was wrong in two ways. It counted
registers that only delay a value and the filter's control registers as
stages of their own, and it took slack at clock pins as well as data pins, so
paths launched from a group were mixed into that group's figure. That is why
Newton depth 3 (the sums r2, ax and ay) showed 518 ps. Measured at its data
pins it has 53 ps.

The check now measures slack at data pins only, skips a register whose data
input is reached through buffers and inverters alone, skips the filter's
control registers by name (valids, counts, credits, selects, window fields,
cache addresses), and groups filter registers by the clock gate that loads
them. The definition stands at the end of section 5 of the specification.
Under it the r02 layout has a spread of 609 ps over 63 stages.

The RTL was then changed where real arithmetic stages were light:

- The column filter's result register was merged into its total step. The
  total step keeps two pair sums, and the last add, rounding, clamp and chroma
  select feed the pixel assembly directly, one cycle sooner.
- The row filter adds its inner and outer taps apart, and the rounding step
  takes their difference with the round-half-to-even, so the sum no longer
  ends in one long carry chain.
- The Newton update adds its rounding bit at depth 27, so depths 28 and 29
  are two-operand subtractions.
- sigma u and sigma v moved from depth 20 to depth 21, beside t = 2 - e.

.. list-table:: Stage slack before and after (routed, SS)
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Before (ps)
     - After (ps)
   * - Column result and pixel
     - 280.6 / 635.2
     - 134.8 (merged)
   * - Column total
     - 47.0
     - 99.7
   * - Row sum and round
     - 35.2 / 297.5
     - 38.7 / 39.7
   * - Newton 27, 28, 29
     - 292.7 / 95.8 / 125.2
     - 141.0 / 132.6 / 114.0
   * - Newton 20 and 21
     - 193.5 / 344.8
     - copies only / 253.1
   * - Spread over all stages
     - 609.1 (63 stages)
     - 403.8 (61 stages)
   * - Worst setup slack
     - +26.1
     - +32.3

All twelve testbench runs passed after the change, with the Newton loop at 31
cycles. The design grew by 190 cells and 96 registers, from the split sums.

What remains is given below with its cause.

.. code-block:: text

   filter_control issue      436.1 ps  takes the coordinate queue head, almost no logic
   filter_row lane           298.5 ps  takes cache read data through the set select
   filter_control stage2     279.2 ps  short chroma rounding and row offset
   newton 18                 251.2 ps  seed-table read between multiplier stages
   newton 21                 253.1 ps  t = 2 - e and the sign of u and v
   FIGURE stage_slack_spread_ps 403.8
