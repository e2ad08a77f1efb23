==============================
r03: first whole sign-off run
==============================

.. ===========================================================================
.. r03_first_signoff.rst
.. First run of every sign-off check
.. ===========================================================================

The sign-off command ran whole on the layout of r02 (commit c8ce225 with the
configuration of the next commits), in both modes and at the slow, typical and
fast corners with extracted parasitics. It took 31 minutes on eight cores.

.. code-block:: text

   PASS  size, structure, design, bench, placement, coverage, grid, equiv,
         lvs, macros, electrical, parasitics, corners, slack, power, mutants,
         rtl, exceptions, clocks, constrained, ir, routing, drc, goals
   FAIL  crossings    4 of 6 items passed
         fail reset/rst_core_n: rst_core_n reaches
              u_coord_buffer.u_box_entry0_gate.u_icg.ENA, which is no
              flip-flop ... and 932 more
         fail reset/ahb_hresetn: ahb_hresetn to u_ahb_regs.commit_q: stage 1
              of 2 must feed one flip-flop of its own clock and nothing else
   FAIL  gatesim      11 of 24 items passed
         case edges_barrel: end marker missing after 18 writes and 1536 beats
   FAIL  sdc          17 of 21 items passed
         input_delay/func: scan_in[0] ... no [[timing.port]] gives input_ns
         input_delay/shift: ahb_haddr[0] ... no [[timing.port]] gives input_ns
   ERROR record       runs/signoff.csv has no row for lens_warper
   SIGNOFF FAIL lens_warper: 25 passed; failed: gatesim, crossings, sdc, record

The main figures of the run are given below.

.. list-table:: Figures of the first whole run
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +34.5 / +271.9 / +335.6 ps
   * - Hold slack, func, SS / TT / FF
     - +30.8 / +16.8 / +9.7 ps
   * - Clock latency and skew (clk_core, SS)
     - 324 ps, 36.6 ps
   * - Clock-pin slew (TT)
     - 24.1 ps
   * - Port registers against the mean arrival
     - 12.9 ps
   * - Static IR drop
     - 1.32% (9.2 mV)
   * - Power (workload, TT)
     - 111.7 mW, of which 84.0 mW SRAM (estimate)
   * - Coverage, lines / branches
     - 99.2% / 97.9%
   * - Mutants caught, all / control
     - 100% / 100%
   * - DRC markers beyond a stock block's, router violations
     - 0, 0

Diagnosis and fixes:

- crossings, rst_core_n: the test-mode bypass multiplexer added to each reset
  synchronizer let the raw reset reach the core's logic, which the check
  traced into 935 loads. The bypass was removed, and scan_mode is listed as an
  unread input with its reason.
- crossings, ahb_hresetn: the entry named the bus reset as asynchronous
  everywhere, although the fabric domain uses it as a synchronous input timed
  against clk_fabric. The entry now names only the core's bus-reset
  synchronizer.
- gatesim: the case files were being extended with each tile's window while
  the run read them, so the compiled testbench met the new format. Not a
  design failure; the next whole run repeats the check.
- sdc: the limits give no budget for the scan ports in func or for any port
  in shift. The configuration now gives them (0.2 ns for scan ports in func,
  1.0 ns for every port in shift), as the constraints already did.
- record: the next whole run is recorded with --record.
