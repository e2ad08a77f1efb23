=========
Run table
=========

.. ===========================================================================
.. runs.rst
.. Every layout and sign-off run that decided something
.. ===========================================================================

Each row is one run of the flow or of the sign-off command, with the stage it
reached and its figures. Timing is at the slow corner in ``func`` unless
stated, and hold is given at SS and FF. The column "Figures from" names the
extraction that timed the row: the flow's own, after its ECO, for a layout
run, and the sign-off command's for a sign-off run. Cell area is the sign-off
command's ``cell_area_um2`` where a sign-off run read the layout, and the
flow's placed cell area otherwise. Overflow counts the tracks over capacity
in the last congestion report of global routing, as the stage table does.
The record of each run gives its cause, fix and the lines it rests on. A run
that built several trials has one row, for the layout that it released; the
ten routed trials of r10 (A to I and E0) stand with the flow's figures in
the trial table of ``runs/r10_retiming.rst``, the trials of r11 in that
of ``runs/r11_recovery.rst``, those of r12 in that of
``runs/r12_clock_eco.rst``, the placement trials A to G of r15 in that
of ``runs/r15_grade1200.rst``, and the floorplan trials A to I of r16 in that
of ``runs/r16_derivative_m128.rst``.

.. list-table:: Runs
   :header-rows: 1
   :widths: 6 9 14 9 9 9 13 8 7 9 10

   * - Run
     - Commit
     - Stage reached
     - Figures from
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r01
     - f07f2fe
     - placement
     - flow
     - -16.0
     - -91.1
     - not run
     - not run
     - not run
     - 10,123
     - r01_first_placement.rst
   * - r02
     - c8ce225
     - ECO on routed layout
     - flow
     - +25.9
     - 0
     - +31.3 / +10.5
     - 0
     - 0 (router)
     - 11,010
     - r02_first_route.rst
   * - r03
     - c8ce225
     - whole sign-off
     - sign-off
     - +34.5
     - 0
     - +30.8 / +9.7
     - 0
     - 0
     - 11,010
     - r03_first_signoff.rst
   * - r04
     - 3d5aaa1
     - ECO on routed layout
     - flow
     - +32.3
     - 0
     - not read
     - 0
     - not read
     - 11,109
     - r04_stage_balance.rst
   * - r05
     - 83f6f53
     - whole sign-off
     - sign-off
     - +37.6
     - 0
     - +31.2 / +10.8
     - 0
     - 0
     - 11,109
     - r05_signoff_pass.rst
   * - r06
     - 636ee61
     - ECO on routed layout
     - flow
     - +20.5
     - 0
     - not read
     - 0
     - not read
     - 11,158
     - r06_stage_balance_third.rst
   * - r07
     - 636ee61
     - whole sign-off
     - sign-off
     - +28.4
     - 0
     - +24.5 / +9.7
     - 0
     - 0
     - 11,158
     - r07_frozen_signoff.rst
   * - r08
     - a20b464
     - ECO on routed layout, timing checks
     - flow
     - +34.7
     - 0
     - +31.3 / +12.4
     - 6 tracks
     - 0 (router)
     - 11,176
     - r08_closure.rst
   * - r09
     - 3b43ade
     - whole sign-off, clean make signoff, release
     - sign-off
     - +40.0
     - 0
     - +30.3 / +11.8
     - 6 tracks
     - 0
     - 11,176
     - r09_closing_signoff.rst
   * - r10
     - 54dd0bf
     - RTL retiming trials, clean make signoff, whole sign-off, release
     - sign-off
     - +43.0
     - 0
     - +30.0 / +11.8
     - 1 track
     - 0
     - 11,234
     - r10_retiming.rst
   * - r11
     - 59dbbb6
     - recovery trials, clean make signoff, whole sign-off, release
     - sign-off
     - +40.0
     - 0
     - +30.8 / +11.7
     - 15 tracks
     - 0
     - 11,203
     - r11_recovery.rst
   * - r12
     - d6eae63
     - clock ECO and port-driver trials, clean make signoff, whole sign-off, release
     - sign-off
     - +40.0
     - 0
     - +30.8 / +11.8
     - 15 tracks
     - 0
     - 11,213
     - r12_clock_eco.rst
   * - r13
     - 1efa2a3
     - key border ECO on release 1.2 (patch, spares, repair), clean make signoff, whole sign-off, release
     - sign-off
     - +47.9
     - 0
     - +30.8 / +11.6
     - 2 tracks
     - 0
     - 11,350
     - r13_key_border_eco.rst
   * - r14
     - ce3707a
     - metal-only ECO on release 1.3's spares (patch, route on M2 to M4, spare-buffer repair), clean make signoff, whole sign-off, release
     - sign-off
     - +47.9
     - 0
     - +30.8 / +11.6
     - 0 (patch)
     - 0
     - 11,350
     - r14_metal_eco.rst
   * - r15
     - fac28e8
     - whole sign-off, 1.2 GHz grade
     - sign-off
     - +27.2
     - 0
     - +29.6 / +11.1
     - 12
     - 0
     - 11,533
     - r15_grade1200.rst
   * - r16
     - 98f296c
     - whole sign-off, 256x128-cache derivative
     - sign-off
     - +30.1
     - 0
     - +25.3 / +8.7
     - 2
     - 0
     - 11,508
     - r16_derivative_m128.rst
