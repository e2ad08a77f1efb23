The first synthesis of the whole block (LVT with SLVT allowed, registers
kept, slow corner, ``NEWTON_STEPS`` = 1) gave the cell counts below against
the planned sizes of section 6. The figures are synthesized cells before scan
and clock tree, from the synthesis of commit 6ee3dfd. The next commit, which
samples the core-reset status in a flop, gives 59,010 cells.

.. list-table:: Cells per unit at the first synthesis
   :header-rows: 1
   :widths: 34 22 22 22

   * - Unit
     - Planned
     - Synthesized
     - Ratio
   * - ``ahb_regs``
     - 2,500
     - 931
     - 0.37
   * - ``param_sync`` and reset synchronizers
     - 500
     - 1,850
     - 3.70
   * - ``tile_sequencer``
     - 2,500
     - 2,900
     - 1.16
   * - ``newton_step``
     - 21,000
     - 30,396
     - 1.45
   * - ``source_map``
     - 2,000
     - 2,927
     - 1.46
   * - ``coord_buffer``
     - 1,500
     - 1,125
     - 0.75
   * - ``fetch_engine``
     - 3,000
     - 1,596
     - 0.53
   * - ``source_cache``
     - 500
     - 245
     - 0.49
   * - ``filter_control``
     - 3,000
     - 2,355
     - 0.79
   * - ``filter_row`` (four)
     - 10,000
     - 9,756
     - 0.98
   * - ``filter_column``
     - 2,500
     - 2,790
     - 1.12
   * - ``output_packer``
     - 1,000
     - 871
     - 0.87
   * - Top level and grouping
     - 0
     - 1,378
     -
   * - Total
     - 50,000
     - 59,120
     - 1.18

The Newton step is 45% over its plan. Its 15 multipliers take about 18,500
cells, because each of the 30 products is exact before its one rounding, and
its pipeline holds about 2,400 flops. Placement adds about 5,000 cells of
buffers and repair, so the placed design is about 64,600 cells against the
52,000 planned.

``NEWTON_STEPS`` is therefore 1. A second step would add a second set of 15
multipliers, about 30,000 cells, and take the placed design to about 95,000
cells, far from 52,000, while one step already lies above it. The plan's
condition for the second step, room left by the trial synthesis, is not met.

The planned size of the placed block is therefore corrected to the measured
count. The routed layout of release 1.2 (run r12) holds 73,428 cells without
taps, end caps, fillers and macros, made up as the next table gives
(``scripts/placed_cells.py``, part of ``make checks``). Release 1.1 (run r10)
held 75,389 and release 1.0 (run r08) 74,189.

.. list-table:: Placed cells of releases 1.2 and 1.1
   :header-rows: 1
   :widths: 44 18 18 20

   * - Kind
     - Release 1.2
     - Release 1.1
     - Share in 1.2
   * - Logic and registers of the synthesized netlist
     - 59,633
     - 59,248
     - 81.2%
   * - Register copies
     - 61
     - 61
     - 0.1%
   * - Setup repair buffers
     - 6,214
     - 10,337
     - 8.5%
   * - Hold delay cells
     - 2,433
     - 4,198
     - 3.3%
   * - Clock tree buffers
     - 976
     - 743
     - 1.3%
   * - Port, slew, tie and other cells
     - 4,111
     - 802
     - 5.6%
   * - Total
     - 73,428
     - 75,389
     - 100%

The count stands 41% above the 52,000 of the requirements. The Newton step
synthesizes to about 30,400 cells against 21,000 planned, repair adds about
10,300 buffers to meet 941 ps at SS with the 5% derate and a 10 ps setup
margin, and hold repair adds 2,433 delay cells at a 4 ps margin (section
9.4). In release 1.2 the placement's timing-driven step keeps no repair of
its own, so the slew repair after placement buys 4,310 buffers that the
table counts with the other cells, and setup repair after the tree buys the
rest (section 12). The ECO's three second drivers of clock nets stand with
the other cells, and its 171 resized port drivers replace cells that were
counted there before.
