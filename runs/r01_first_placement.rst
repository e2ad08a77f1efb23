========================================
r01: first placement of the complete RTL
========================================

.. ===========================================================================
.. r01_first_placement.rst
.. First placed run and its long paths
.. ===========================================================================

The complete RTL (59,396 synthesized cells) was synthesized, floorplanned at
54% into a 502.4 x 125.3 um core and placed, with scan flops swapped in and
stitched into 20 chains. Timing at the slow corner in ``func`` included the
scan flops, the 195 clock gates, 5% derates and 28 ps of uncertainty.

Placement density was first set from five samples (0.62, 0.72, 0.76, 0.80 and
0.85), which gave WNS of -184, -34, -75, -16 and -27 ps. The spread was noise
from placement rather than a trend, so the samples decided nothing beyond
keeping 0.80. The cause of the misses lay in the RTL. All ten worst paths ran
from one register, ``u_newton_step.cycle_odd_q``, through the operand select
of every shared multiplier into its partial-product registers (22 to 29
cells):

.. code-block:: text

   startpoint  u_newton_step.cycle_odd_q
   endpoint    u_newton_step.u_core.u_mult_radial.partial_low[*]
   fan-out tree of the parity select      140 to 290 ps

The fix went into the RTL: each multiplier now keeps its own copy of the cycle
parity, so the select no longer needs a buffer tree across the Newton step.

.. list-table:: Before and after
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (SS, placed)
     - One parity register
     - Parity per multiplier
   * - WNS
     - -16.0 ps
     - see r02 (met after the tree)
   * - TNS
     - -91.1 ps
     - 0
   * - SLVT share
     - 17.1%
     - 16.5%

Not checked in this run: routing, hold and anything after placement.
