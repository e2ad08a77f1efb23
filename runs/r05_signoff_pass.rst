=====================================
r05: whole sign-off run, SIGNOFF PASS
=====================================

.. ===========================================================================
.. r05_signoff_pass.rst
.. Second whole sign-off run and the own checks
.. ===========================================================================

The layout of commit 83f6f53 (the rebalanced stages of r04, the plain reset
synchronizers, the narrowed crossings and the port budgets of the scan and
shift ports) was built from synthesis to the ECO at eight threads in 4
minutes, and the sign-off command ran whole on it with ``--record`` in 28
minutes. Every check passed.

.. code-block:: text

   PASS  lock, size, structure, design, crossings, bench, coverage, lvs,
         placement, electrical, parasitics, corners, slack, equiv, grid,
         power, gatesim, ir, macros, rtl, constrained, exceptions, clocks,
         sdc, routing, mutants, drc, goals
   N/A   frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lens_warper: 28 passed

.. list-table:: Figures of r05
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +37.6 / +259.4 / +324.9 ps
   * - Hold slack, func, SS / TT / FF
     - +31.2 / +18.2 / +10.8 ps
   * - Setup slack, shift, SS
     - +3,303 ps
   * - Clock latency and skew (clk_core, SS)
     - 332 ps, 27.9 ps
   * - Clock-pin slew (TT)
     - 24.0 ps
   * - Port registers against the mean arrival
     - 14.3 ps
   * - Static IR drop
     - 1.13% (7.9 mV)
   * - Power (workload, TT)
     - 112.2 mW, of which 84.0 mW SRAM (estimate)
   * - Coverage, lines / branches
     - 99.6% / 99.4%
   * - Mutants caught, all / control
     - 96.7% / 90.0%
   * - Synthesized / placed cells, registers
     - 59,190 / 74,821, 11,686
   * - Cell area, utilization
     - 11,109 um2, 58.0%
   * - DRC markers beyond a stock block, router violations
     - 0, 0

Three mutants survived, each an enable or a reset value whose change no
output can show:

- ``filter_column.v``: the total stage's clock-gate enable stuck at 1. The
  total registers then load in idle cycles too, and nothing reads them there.
- ``output_packer.v``: a pixel slot's clock-gate enable stuck at 1, the same
  kind.
- ``newton_fifo.v``: the seed FIFO's not-empty flag set by reset or frame
  start. The sequencer issues 16 priming pixels of column -3, which pop
  nothing, before the first pop of that FIFO, so the flag has been set by a
  push by then.

The project's own checks ran on the same layout:

.. code-block:: text

   FIGURE slvt_share_pct 15.33
   FIGURE utilization_placed_pct 56.36
   FIGURE utilization_final_pct 57.98
   FIGURE clone_registers 21
   FIGURE clone_copies 69
   FIGURE clone_max_fanout 14
   FIGURE stage_slack_spread_ps 403.8
   FAIL stage slack spread 403.8 ps over 150 ps
   0 failed: all 20 chains shift          (574 to 830 flops a chain)
   0 failed: no control output unknown for 300 cycles after reset
   FIGURE newton_loop_cycles 31

The block is therefore not signed off: the sign-off command passes, but the
stage slack spread is missed (r04, and a third attempt follows).
