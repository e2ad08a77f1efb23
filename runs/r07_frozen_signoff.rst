==============================================
r07: RTL freeze and sign-off of its layout
==============================================

.. ===========================================================================
.. r07_frozen_signoff.rst
.. Whole sign-off run on the frozen RTL
.. ===========================================================================

The RTL is frozen at commit 636ee61, the last change that the reports of r05
and r06 called for. Later RTL changes need a reason from a report, a review or
a failing test, given in their commit message.

At 54% starting utilization in a 4:1 strip, the frozen RTL's synthesized area
(59,474 cells and 25,153 um2 of macros) gives the outline below. It is held as
a limit from this freeze on.

.. list-table:: Outline of the frozen RTL
   :header-rows: 1
   :widths: 25 25 25 25

   * - Boundary
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Core
     - 502.416
     - 125.280
     - 62,943
   * - Die
     - 506.736
     - 129.600
     - 65,673

The layout of commit 636ee61 was built from synthesis to the ECO at eight
threads, and the sign-off command ran whole on it with ``--record`` in 30
minutes.

.. code-block:: text

   PASS  lock, size, structure, design, bench, crossings, coverage, grid,
         placement, lvs, equiv, macros, electrical, parasitics, corners,
         slack, power, gatesim, constrained, exceptions, clocks, sdc, rtl,
         ir, routing, mutants, drc, goals
   N/A   frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lens_warper: 28 passed

.. list-table:: Figures of r07
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +28.4 / +269.8 / +328.2 ps
   * - Hold slack, func, SS / TT / FF
     - +24.5 / +14.1 / +9.7 ps
   * - Setup slack, shift, SS
     - +3,305 ps
   * - Clock latency and skew (clk_core, SS)
     - 339 ps, 24.9 ps
   * - Clock-pin slew (TT)
     - 24.9 ps
   * - Port registers against the mean arrival
     - 13.7 ps
   * - Static IR drop
     - 1.37% (9.6 mV)
   * - Power (workload, TT)
     - 112.0 mW, of which 84.0 mW SRAM (estimate)
   * - Coverage, lines / branches
     - 99.6% / 99.4%
   * - Mutants caught, all / control
     - 93.3% / 90.0%
   * - Synthesized / placed cells, registers
     - 59,474 / 75,221, 11,707
   * - Cell area, utilization
     - 11,158 um2, 58.0%
   * - DRC markers beyond a stock block, router violations
     - 0, 0

Four mutants survived. Three are those of r05. The fourth sets bit 0 of
``active_out_y0_q`` to 1 in reset, which no output shows, because every frame
loads the active set from the held set before it reads it.

The project's own checks on the same layout:

.. code-block:: text

   FIGURE slvt_share_pct 13.15
   FIGURE utilization_placed_pct 56.39
   FIGURE utilization_final_pct 58.01
   FIGURE clone_registers 37
   FIGURE clone_copies 123
   FIGURE clone_max_fanout 13
   FIGURE stage_slack_spread_ps 254.4
   FAIL stage slack spread 254.4 ps over 150 ps
   0 failed: all 20 chains shift          (574 to 830 flops a chain)
   0 failed: no control output unknown for 300 cycles after reset
   FIGURE newton_loop_cycles 31

CI passed in a fresh clone with an empty HOME (9 steps, about 10 minutes on
seven cores).

``make signoff`` was then run in a fresh clone of commit 58d0b4a. It rebuilt
the layout from the RTL in 193 s with the same figures (SLVT 13.15%, 123
clones, stage slack spread 254.4 ps), ran the project's own checks, and ran
the sign-off command whole, which gave ``SIGNOFF PASS lens_warper: 29
passed``, the record check among them. The run ended ``7 passed, 1 failed``,
the failure being the stage-slack check.
