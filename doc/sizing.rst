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
count. The routed layout of run r08 holds 74,189 cells without taps, fillers
and macros, made up as the next table gives.

.. list-table:: Placed cells of run r08
   :header-rows: 1
   :widths: 50 25 25

   * - Kind
     - Cells
     - Share
   * - Logic and registers of the synthesized netlist
     - 58,348
     - 78.6%
   * - Setup repair buffers
     - 10,354
     - 14.0%
   * - Hold delay cells
     - 3,141
     - 4.2%
   * - Clock tree buffers
     - 1,040
     - 1.4%
   * - Port, slew and other buffers
     - 1,306
     - 1.8%
   * - Total
     - 74,189
     - 100%

The count stands 43% above the 52,000 of the requirements for three causes.
The Newton step synthesizes to about 30,400 cells against 21,000 planned,
setup repair adds 10,354 buffers to meet 941 ps at SS with the 5% derate, and
hold repair adds 3,141 delay cells. Register-to-register copies behind
different clock gates and inputs with a zero minimum budget take most of
these, because the derate and 8 ps of uncertainty leave them a few
picoseconds short (section 9.4).
