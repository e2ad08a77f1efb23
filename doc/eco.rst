.. ===========================================================================
.. eco.rst
.. Functional ECO of release 1.3 on the routed layout
.. ===========================================================================

Release 1.3 adds the key border mode (section 3.6) to the routed layout of
release 1.2 as an ECO. The RTL, scripts and testbench of release 1.2 stay as
they are, so that ``make`` rebuilds that layout from commit d6eae63 in a
folder of its own and checks that its DEF equals the signed-off one. The
change to the RTL and to the testbench is a pair of patches in ``eco/`` that
``make`` applies to a copy. The new RTL is synthesized whole, and its netlist
is the reference of the equivalence check. The ECO stage then changes only
the fan-in cones of the registers and outputs whose next state differs.

13.1 Where the patch lands
--------------------------

Synthesis restructures any expression that a change touches, so the new
logic is added beside the old expressions and never inside them. The key
taps are zeroed by a small module between each row filter's tap multiplexer
and its tap register, so that the multiplexer keeps its structure and only
one gate for each tap bit is new. The mask is pipelined with the existing
stage registers of ``filter_control`` and clocked by their clock gates, so
the clock tree gains sinks but no gate.

The estimate below was made from the RTL change before it was written. A
cone counts the new gates only, on the assumption that every net of the old
cone that keeps its function is reused.

.. list-table:: Estimate of the patch
   :header-rows: 1
   :widths: 22 38 12 14 14

   * - Unit
     - Registers and outputs whose next state changes
     - New flops
     - New gates
     - Swept gates
   * - ``ahb_regs``
     - ``ahb_hrdata[1:0]`` (ID and ``BORDER``), the ERROR decode, COMMIT
     - 1
     - 40
     - 20
   * - ``param_sync``
     - none
     - 2
     - 6
     - 0
   * - ``filter_control``
     - none
     - 28
     - 220
     - 0
   * - ``filter_row`` (four)
     - ``tap_q`` (40 bits each, 160 in all)
     - 0
     - 180
     - 0
   * - Total
     - about 165
     - 31
     - 446
     - 20

The row tests compare ``iy - 1 + j`` with 0 and ``H - 1`` (four 13-bit
comparisons of about 40 gates), the column tests reuse the comparisons that
the lane selects already make, and the rotation into bank order is four
4:1 multiplexers. Section 13.4 compares the estimate with the patch.
