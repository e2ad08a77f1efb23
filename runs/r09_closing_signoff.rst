==========================================
r09: closing sign-off of release 1.0
==========================================

.. ===========================================================================
.. r09_closing_signoff.rst
.. Recording run, clean make signoff and release run
.. ===========================================================================

The layout of r08 was rebuilt with the final scripts (commit 3b43ade), which
write the views with joint gate inputs timed one at a time and print the
ECO's run time. The DEF is byte for byte that of r08, and a build from a
clean checkout gave the same DEF and the same views.

Recording run
=============

The sign-off command ran whole on the layout with ``--record`` in 27 minutes
at eight threads and wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock, rebuilt, size, structure, design, crossings, placement, bench,
         coverage, lvs, parasitics, electrical, slack, corners, equiv, grid,
         power, macros, gatesim, constrained, exceptions, clocks, sdc, ir,
         routing, mutants, drc, rtl, goals
   N/A   frozen, antenna, levels, faults, record
   SIGNOFF PASS lens_warper: 29 passed

.. list-table:: Figures of r09
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +40.0 / +213.8 / +282.3 ps
   * - Hold slack, func, SS / TT / FF
     - +30.3 / +17.2 / +11.8 ps
   * - Setup slack, shift, SS / hold, shift, FF
     - +3,304 / +11.8 ps
   * - Clock latency and skew (clk_core, SS)
     - 333.0 ps, 41.7 ps
   * - Port registers against the mean arrival
     - 12.9 ps
   * - Clock-pin slew at TT
     - 27.8 ps
   * - Static IR drop
     - 0.93% (estimate)
   * - Power, workload at TT
     - 112.9 mW, of which 84.0 mW SRAM (estimate)
   * - Mutants caught, all / control
     - 96.7% / 90.0%
   * - Synthesized / placed cells
     - 59,813 / 74,189
   * - Cell area, utilization
     - 11,176 um2, 58.0%
   * - Wire length
     - 543,118 um

The five worst setup paths at SS in the sign-off report are below. The ten
worst endpoints, timed in OpenSTA on the sign-off command's own SS
extraction with ``func.sdc``, follow.

.. code-block:: text

   slack    group      startpoint -> endpoint
    40.0  clk_core   u_filter_path.u_filter_row1.tap_chroma_q -> u_filter_path.u_filter_row1.product3_q[17]
    42.0  clk_core   u_source_map.y_part1[0] -> u_source_map.y_sum[44]
    42.4  clk_core   u_filter_path.u_filter_row1.tap_chroma_q -> u_filter_path.u_filter_row1.product3_q[18]
    42.4  clk_core   u_newton_step.u_core.u_mult_p1_form.partial_low[12] -> u_newton_step.u_core.u_mult_p1_form.product[23]
    44.2  clk_core   u_newton_step.u_core.xd_7[1] -> u_newton_step.u_core.wx_8[24]

.. code-block:: text

   Endpoint                                                     Required  Actual   Slack (ps)
   u_filter_path.u_filter_row1.product3_q[17]/D                   1213.4  1173.4    40.0
   u_source_map.y_sum[44]/D                                       1230.8  1188.8    42.0
   u_filter_path.u_filter_row1.product3_q[18]/D                   1219.4  1177.0    42.4
   u_newton_step.u_core.u_mult_p1_form.product[23]/D              1249.5  1207.2    42.4
   u_newton_step.u_core.wx_8[24]/D                                1225.1  1180.9    44.2
   u_filter_path.u_filter_column.bank_term[1].product_q[26]/D     1239.2  1194.8    44.4
   u_filter_path.u_filter_column.bank_term[1].product_q[21]/D     1234.1  1189.4    44.7
   u_newton_step.u_core.u_mult_fy.partial_low[29]/D               1222.0  1176.3    45.7
   u_newton_step.u_core.u_mult_fy.partial_high[27]/D              1217.2  1170.2    47.1
   u_newton_step.u_core.u_mult_radial.product[28]/D               1230.7  1182.8    47.9

Surviving mutants
=================

The bench now catches mutant 28 (bit 0 of the active ``OUT_Y0``), with the
clip frame run again at both ends of the range of ``OUT_Y0`` that keeps every
row's target. Three survivors remain, and each was applied by hand to a copy
of the RTL and run through all twelve runs, with every output compared in
every cycle against the unchanged design.

.. list-table:: Surviving mutants
   :header-rows: 1
   :widths: 25 75

   * - Mutant
     - Why no output shows it
   * - 14, ``product_compute_q`` stuck at 1 (``filter_column``)
     - The signal opens the gate of the column totals exactly in the cycle
       after the products load. With ``scan_en`` low the products load at no
       other edge but in core reset, so an always-open gate reloads equal
       sums. The one difference, after a reset, is overwritten two edges
       before the first take.
   * - 90, seed FIFO's ``avail`` held at 1 (``newton_fifo``)
     - The seed FIFO is popped only by seed-guess issues, and the issue timing
       keeps it non-empty then. A priming pixel issues at least 62 cycles
       after the one before it in its row, and a solution can be popped 31
       cycles after its issue.
   * - 95, enable of output slot 2 stuck at 1 (``output_packer``)
     - Slot 2 samples the pixel data at every edge, but the data change only
       at edges that raise ``pixel_valid``, so the slot holds the beat's third
       pixel at every push. The only difference lies in the first cycle of a
       core reset, where ``doc/interface.rst`` defines no output.

Clean make signoff
==================

A fresh clone of commit 3b43ade, with ``build/`` a new link, ran ``make
signoff`` at eight threads in 49 minutes. The flow gave the same DEF as the
working checkout, byte for byte, and the same views. The sign-off command
passed whole, with its record check against the ``runs/signoff.csv`` of the
recording run. The lock check had nothing to compare in that folder, which
has no locked limits beside it, and passed in the recording run.

.. code-block:: text

   === layout: pass (182 s)
   === layout-checks: pass (14 s)
   === stage-slack: FAIL (87 s)
   === stage-table: pass (0 s)
   === stage-slack-probe: pass (96 s)
   === clock-slew: pass (267 s)
   === views-check: pass (452 s)
   === region-density: pass (0 s)
   === newton-loop: pass (1 s)
   === reset-xcheck: pass (0 s)
   === reset-xcheck-netlist: pass (1 s)
   === scan-shift: pass (4 s)
   === signoff: pass (1623 s)
   failed steps: stage-slack
   12 passed, 1 failed

   SIGNOFF PASS lens_warper: 29 passed; not applicable: lock, frozen,
   antenna, levels, faults

The one failed step is the stage-slack spread of 410.1 ps, the open item of
``signoff/pending``. The project's own checks gave these figures.

.. code-block:: text

   FIGURE stage_slack_spread_ps 410.1
   FIGURE clock_slew_ss_func_ps 54.9    (tt 47.0, ff 44.3, the same in shift)
   FIGURE views_over_tolerance 0        (1,693 quantities at SS and at FF)
   FIGURE slvt_share_pct 19.07
   FIGURE hold_buffers 3141             (port 488, sram 3, scan 622, functional 2,028)
   FIGURE clone_copies 34               (11 of 318 registers, fanout 40 before, 13 left)
   0 failed: all 20 chains shift        (573 to 830 flops a chain)
   0 failed: no control output unknown for 300 cycles after reset
   FIGURE newton_loop_cycles 31

Release run
===========

The sign-off command then ran once with ``--release`` on the same layout, in
the working checkout, in 25 minutes at eight threads. Every release bar was
applied and nothing was refused.

.. code-block:: text

   PASS  lock, rebuilt, size, structure, design, crossings, bench, placement,
         coverage, grid, lvs, parasitics, electrical, slack, corners, macros,
         equiv, power, constrained, clocks, exceptions, sdc, rtl, routing,
         gatesim, ir, mutants, drc, goals, record
   N/A   frozen, antenna, levels, faults
   SIGNOFF PASS lens_warper: 30 passed; not applicable: frozen, antenna,
   levels, faults

The command judges no stage balance, so its release verdict leaves the
stage-slack spread of the project's own check open, as ``signoff/pending``
states.
