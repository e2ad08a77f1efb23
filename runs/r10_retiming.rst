=============================================
r10: retiming of the light stages, release 1.1
=============================================

.. ===========================================================================
.. r10_retiming.rst
.. RTL retiming, repair margin trials and closing runs
.. ===========================================================================

Release 1.0 (r09) missed the stage-slack spread with 410.1 ps, set by two
stages of a few gates: filter depth 4, the cache read address (445.5 ps), and
Newton depth 30, the FIFO pointers (294.7 ps). The two earlier kinds of
attempt could not reach them. r04 and r06 moved logic into the light stages
that a check by register name showed, and that check left the cache
addresses and the control registers out. r08 held the Newton step in a
placement region, which cannot take slack from a stage whose logic is short.
This run retimes the RTL, which is the third kind. The stage check needs
routed views, and it was not run on the placed or clock-tree databases as an
estimate: every trial was routed through the ECO, which takes about four
minutes at eight threads, and judged there.

RTL changes
===========

Each change moves logic between neighbouring depths and keeps the model's
results. All twelve bench runs passed after every step, bit for bit.

.. list-table:: RTL steps of r10
   :header-rows: 1
   :widths: 8 92

   * - Step
     - Change
   * - 1
     - The guess FIFOs take ``y'`` at depth 29 as it is formed, so Newton
       depth 30 merges into 29 and the loop takes 30 cycles. The filter's
       weight pipeline starts one cycle earlier, so the luma squares join
       depth 4, and a copy holds the vertical weights from depth 10 to 11.
   * - 2
     - ``u`` and ``v`` are formed at depth 21 from operands held since depth
       19, and the span offset of the cache read is formed at depth 2.
   * - 3
     - The rounding increments of ``dx`` and ``dy`` move into the stages that
       subtract them, 28 and 29.
   * - 4
     - The column of the first chroma tap is formed at depth 1.

Trials
======

Each trial below was built from synthesis, or from the clock tree where only
the repair margins changed, through the ECO at eight threads, and the stage
check ran on its routed views. Timing is the flow's own, after the ECO, at
SS. Trial D added a power-recovery pass after the repair of the clock-tree
step, which the router took back, and the stock flow's own power-recovery
pass at global routing stopped the step (``tools/README.rst`` gives both
messages). Neither stands in the flow.

.. list-table:: Trials of r10 (flow figures, ps)
   :header-rows: 1
   :widths: 7 7 10 9 11 8 8 9 11 20

   * - Trial
     - Step
     - Margins, setup / hold
     - Setup
     - Hold SS / FF
     - SLVT
     - Hold cells
     - Spread
     - Floor
     - Highest stage
   * - A
     - 1
     - 0 / 10
     - +3.6
     - +31.0 / +12.6
     - not read
     - not read
     - 201.4
     - 3.6
     - Newton 21, 204.9
   * - B
     - 2
     - 0 / 10
     - +16.5
     - +31.4 / +12.4
     - 13.98%
     - not read
     - 159.6
     - 16.5
     - Newton 0, 176.1
   * - C
     - 2
     - 50 / 10
     - +65.9
     - +31.1 / +13.1
     - 24.47%
     - not read
     - 151.9
     - 65.9
     - filter 1, 217.8
   * - D
     - 2
     - 25 / 10
     - +35.7 before the ECO
     - not read
     - 27.14%
     - not read
     - 177.1
     - 36.1
     - filter 1, 213.2
   * - E
     - 3
     - 0 / 10
     - +15.5
     - +30.6 / +12.0
     - 16.40%
     - 3,810
     - 202.4
     - 15.8
     - filter 1, 218.2
   * - E0
     - 3
     - 0 / 0
     - +42.4
     - +29.0 / +8.4
     - 18.86%
     - 3,055
     - 176.6
     - 42.8
     - filter 1, 219.3
   * - F
     - 4
     - 0 / 2
     - +25.7
     - +23.7 / +8.2
     - 21.51%
     - 3,557
     - 209.3
     - 26.3
     - filter 22, 235.6
   * - G
     - 4
     - 0 / 0
     - +24.2
     - +23.8 / +8.3
     - 15.67%
     - 3,279
     - 210.4
     - 25.7
     - filter 22, 236.1
   * - H
     - 4
     - 15 / 10
     - +40.9
     - +31.5 / +12.9
     - 21.20%
     - 4,305
     - 193.5
     - 41.1
     - filter 22, 234.6
   * - I
     - 4
     - 10 / 10
     - +38.4
     - +30.6 / +12.7
     - 18.13%
     - 4,166
     - 200.8
     - 38.4
     - filter 22, 239.2
   * - Release
     - 4
     - 10 / 10
     - +30.0
     - +30.9 / +12.3
     - 18.01%
     - 4,198
     - 204.7
     - 30.8
     - filter 22, 235.5

Trial D broke the SLVT limit of 25%.

The two stages that set release 1.0's spread are gone. Newton depth 30
merged into depth 29, which lies at 98 to 170 ps from step 3 on, and filter
depth 4 lies at 93 to 158 ps over the trials. Newton depth 21, the highest
stage of trial A (204.9 ps), lies at 46 to 111 ps from step 2 on. The floor follows the setup margin of the
repair, and each of the light stages moved by up to 115 ps between trials of
the same RTL: the first chroma column of filter depth 1 read 113.4 ps in G and
227.8 ps in I, with the same placement and only the repair margins changed.

The internal slacks of the check showed what r09's figure hid. Filter depths
18 to 22 hold the output packer's frame and tile counters
(``tiles_done_q``, ``frame_done_q``), which load from the ``out_ready`` port
through a few gates. Their worst slack is that port path, 217.8 to 239.2 ps
on the RTL of step 4 and 103.0 to 157.6 ps on the earlier steps, and their
logic between registers has more slack still. In r09 the same port path read
91.1 ps. No trial brought these stages inside the window, and they set the
spread in F to I.

Repair margins
==============

Trials E and E0 share the netlist and placement and differ only in the hold
margin. The 10 ps margin cost 755 delay cells (3,810 against 3,055) and left
the setup floor at 15.5 ps instead of 42.4 ps, since the delay cells sit on
multiplier paths. It raised hold at FF from +8.4 to +12.0 ps. The sign-off
command read hold at FF 0.6 ps below the flow in r09, so sign-off itself does
not need the margin. It is kept as a reserve for the chip's flat timing,
whose difference from the block's own timing no run of the project has
measured, and so that hold at FF holds release 1.0's +11.8 ps.

A setup margin raises the floor and the SLVT share together. Trial I (10 ps)
kept the SLVT share under release 1.0's 19.07% and hold at FF at +12.7 ps in
the flow, where 15 ps gave 21.20% and 50 ps 24.47%, and its margins were
kept. On the release layout the sign-off command read +43.0 ps of setup at
SS, above release 1.0's +40.0 ps.

The stamps of the floorplan and placement steps left out ``flow/backend.mk``,
which ``flow/config.mk`` includes and whose setup margin the floorplan's own
repair reads. In every trial the floorplan therefore kept the repair of its
last netlist at 0 ps, and the margins of the table applied from the clock
tree on. A clean checkout of commit b210f6e built the floorplan at 10 ps and
gave another layout, so its views differed from the committed ones. Both
steps now take ``flow/backend.mk`` into their stamps, and the release layout
is that of a clean build with the margins of trial I at every step.

Clean make signoff
==================

A fresh clone of commit 54dd0bf, with ``build/`` a new link, ran ``make
signoff`` at eight threads in 60 minutes. Its DEF and views equal those of
the working checkout's clean build byte for byte. The sign-off command
passed whole, the lock check included.

.. code-block:: text

   === layout: pass (256 s)
   === layout-checks: pass (21 s)
   === stage-slack: FAIL (145 s)
   === stage-table: pass (0 s)
   === stage-slack-probe: pass (143 s)
   === stage-slack-probe-depthless: pass (157 s)
   === clock-slew: pass (349 s)
   === views-check: pass (563 s)
   === region-density: pass (1 s)
   === newton-loop: pass (0 s)
   === newton-fifo: pass (0 s)
   === newton-fifo-probe: pass (0 s)
   === newton-saturation: pass (0 s)
   === newton-saturation-probe: pass (1 s)
   === reset-xcheck: pass (0 s)
   === reset-xcheck-netlist: pass (2 s)
   === scan-shift: pass (4 s)
   === signoff: pass (1921 s)
   failed steps: stage-slack
   17 passed, 1 failed

   SIGNOFF PASS lens_warper: 30 passed; not applicable: frozen, antenna,
   levels, faults

The one failed step is the stage-slack spread of ``signoff/pending``. The
project's own checks gave these figures.

.. code-block:: text

   FIGURE stage_slack_spread_ps 204.7     (30.8 to 235.5; 14 stages outside by an internal slack)
   FIGURE stage_registers_unscheduled 2518  (probe without the filter chain: FAIL, as it must)
   FIGURE clock_slew_ss_func_ps 56.0      (tt 44.1, ff 41.1, the same in shift)
   FIGURE views_over_tolerance 0          (1,693 quantities at SS and at FF; worst 1.51 / 0.83 ps)
   FIGURE slvt_share_pct 18.01
   FIGURE hold_buffers 4198               (port 371, sram 55, scan 621, functional 3,151)
   FIGURE clone_copies 61                 (20 of 318 registers, fanout 43 before, 14 left)
   FIGURE placed_cells 75389
   FIGURE newton_loop_cycles 30
   0 failed: newton_fifo pops when empty, after clear and when full   (probe: 17 failed)
   0 failed: newton step against the model                           (probe: 8 failed)
   0 failed: all 20 chains shift          (579 to 830 flops a chain)
   0 failed: no control output unknown for 300 cycles after reset

Figures
=======

.. list-table:: Sign-off figures of release 1.1 against release 1.0
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.1 (r10)
     - Release 1.0 (r09)
   * - Setup slack, func, SS / TT / FF
     - +43.0 / +287.6 / +339.5 ps
     - +40.0 / +213.8 / +282.3 ps
   * - Hold slack, func, SS / TT / FF
     - +30.0 / +18.3 / +11.8 ps
     - +30.3 / +17.2 / +11.8 ps
   * - Setup slack, shift, SS / hold, shift, FF
     - +3,275 / +11.8 ps
     - +3,304 / +11.8 ps
   * - Clock latency and skew (clk_core, SS)
     - 334.9 ps, 35.7 ps
     - 333.0 ps, 41.7 ps
   * - Port registers against the mean arrival
     - 14.5 ps
     - 12.9 ps
   * - Clock-pin slew at TT
     - 28.6 ps
     - 27.8 ps
   * - Static IR drop
     - 1.10% (estimate)
     - 0.93% (estimate)
   * - Power, workload at TT
     - 112.5 mW, of which 84.0 mW SRAM (estimate)
     - 112.9 mW, of which 84.0 mW SRAM (estimate)
   * - Coverage, lines / branches
     - 99.6% / 99.4%
     - 99.6% / 99.4% (measured in r07)
   * - Mutants caught, all / control
     - 93.3% / 85.0%
     - 96.7% / 90.0%
   * - Synthesized / placed cells
     - 60,436 / 75,389
     - 59,813 / 74,189
   * - Cell area, utilization
     - 11,234 um2, 58.1%
     - 11,176 um2, 58.0%
   * - Wire length
     - 544,491 um
     - 543,118 um

The static IR drop rose from 0.93% to 1.10%, inside the 3% limit; its cause
was not analysed. The ten worst setup endpoints at SS, timed in OpenSTA on
the sign-off command's own SS extraction with ``func.sdc``, are below, the
first five with their startpoints. The worst equals the sign-off command's
setup slack at SS.

.. code-block:: text

   slack    startpoint -> endpoint
    43.0  u_newton_step.u_core.u_mult_poly.partial_low[12] -> u_newton_step.u_core.u_mult_poly.product[27]
    46.3  u_param_sync.active_src_fx_q[3] -> u_source_map.x_part0[27]
    46.8  u_newton_step.u_core.u_mult_fy.select_odd -> u_newton_step.u_core.u_mult_fy.partial_low[30]
    47.1  u_filter_path.u_filter_control.weight_vertical_q[1] -> u_filter_path.u_filter_column.bank_term[0].product_q[21]
    47.9  u_newton_step.u_core.u_mult_p1_form.partial_low[12] -> u_newton_step.u_core.u_mult_p1_form.product[23]

.. code-block:: text

   Endpoint                                                     Required  Actual   Slack (ps)
   u_newton_step.u_core.u_mult_poly.product[27]/D                 1228.4  1185.4    43.0
   u_source_map.x_part0[27]/D                                     1217.1  1170.8    46.3
   u_newton_step.u_core.u_mult_fy.partial_low[30]/D               1227.0  1180.2    46.8
   u_filter_path.u_filter_column.bank_term[0].product_q[21]/D     1244.0  1196.9    47.1
   u_newton_step.u_core.u_mult_p1_form.product[23]/D              1214.6  1166.7    47.9
   u_newton_step.u_core.u_mult_update.partial_low[27]/D           1217.2  1168.6    48.6
   u_source_map.y_part1[27]/D                                     1216.2  1167.5    48.7
   u_filter_path.u_filter_row3.outer_sum_q[18]/D                  1237.9  1188.9    49.0
   u_newton_step.u_core.u_mult_y2.partial_high[27]/D              1221.9  1172.5    49.4
   u_newton_step.u_core.u_mult_fx.partial_high[34]/D              1216.1  1166.5    49.6

Surviving mutants
=================

The draw of the sign-off command changed with the RTL, and five mutants
survive the bench, which is locked for this release. The README gives the
reasons; mutants 25 and 90 are caught by the new unit benches, whose probes
apply each to a copy of the RTL, and mutant 110 was judged by reading the
RTL alone.

.. list-table:: Surviving mutants
   :header-rows: 1
   :widths: 25 75

   * - Mutant
     - Why the bench does not see it
   * - 14, ``product_compute_q`` stuck at 1 (``filter_column``)
     - As in r09: an always-open gate reloads equal sums.
   * - 25, bit 1 of the upper limit of ``y'`` (``newton_core``)
     - No case of the bench saturates ``y'`` at the top.
       ``make newton-saturation`` fails on it in 8 of 32 vectors.
   * - 90, seed FIFO's ``avail`` held at 1 (``newton_fifo``)
     - As in r09: each seed is popped long after its push.
       ``make newton-fifo`` fails on it in 17 of 56 checks.
   * - 94, enable of output slot 2 stuck at 1 (``output_packer``)
     - Mutant 95 of r09: the slot holds the beat's third pixel at every
       push.
   * - 110, ``request_load`` held at 1 in the address block
       (``fetch_engine``)
     - The block's gate passes an edge only while the branch's condition
       holds, or in reset, and a fetch's clamp state reloads every register
       that the mutant changes in reset before it is read. This reading was
       wrong: r11 shows that ``fs_req_addr`` changes while no request is
       valid, and ``make mutant-110`` catches it.

Recording run
=============

The sign-off command ran whole on the same layout with ``--record``, in the
working checkout at commit 60ed457 with ``build/`` a new link, in 29 minutes at
eight threads, and wrote ``runs/signoff.csv``. Its figures equal those of the
clean clone's run.

.. code-block:: text

   PASS  lock, rebuilt, size, structure, design, crossings, bench, coverage,
         placement, grid, lvs, equiv, electrical, parasitics, slack, corners,
         power, macros, constrained, clocks, exceptions, sdc, gatesim, rtl,
         ir, routing, mutants, drc, goals
   N/A   frozen, antenna, levels, faults, record
   SIGNOFF PASS lens_warper: 29 passed

Release run
===========

The sign-off command then ran once with ``--release`` on the same layout, in
the working checkout at commit b91f1ac, in 30 minutes at eight threads.
Every release bar was applied and nothing was refused. Its record check
compared the figures with the ``runs/signoff.csv`` of the recording run.

.. code-block:: text

   PASS  rebuilt, lock, size, structure, design, crossings, bench, coverage,
         placement, equiv, lvs, grid, electrical, parasitics, slack, corners,
         macros, power, constrained, clocks, exceptions, sdc, ir, routing,
         gatesim, rtl, mutants, drc, goals, record
   N/A   frozen, antenna, levels, faults
   SIGNOFF PASS lens_warper: 30 passed; not applicable: frozen, antenna,
   levels, faults

The command judges no stage balance, so its release verdict leaves the
stage-slack spread of the project's own check open, as ``signoff/pending``
states.
