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

13.2 Spare cells
----------------

Spare cells are placed with the patch, so that a later fix can be made in
metal alone. Their mix follows the fixes that this design is likely to need
late. A wrong or missing term in a control path (an enable, a decode, an
ERROR condition such as the one this release moved) takes a NAND2, a NOR2
or an AOI21 or OAI21. An inverted condition takes an inverter, and a one-bit
compare or a polarity that must follow a register takes an XOR2. A register
bit takes a scan flop of the design's own kind, and a long net or a load
added in metal takes a buffer.

.. list-table:: One spare group
   :header-rows: 1
   :widths: 30 15 55

   * - Cell
     - Count
     - Late fix
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - a gate in a control path
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - a term added to an enable or a decode
   * - ``INVx2``
     - 2
     - an inverted condition
   * - ``XOR2x1``
     - 1
     - a one-bit compare or a polarity
   * - ``BUFx4f``
     - 2
     - a buffer on a long net
   * - ``SDFHx1``
     - 1
     - a register bit
   * - ``TIELOx1``
     - 1
     - ties the group's inputs low

The groups sit on a grid of ten columns and three rows over the core, about
50 um by 42 um. A grid point that falls on an SRAM moves to the middle of the
nearest channel between SRAMs within 30 um, and is dropped where there is
none, so the SRAM row keeps its channels' groups only. Half the grid pitch
in each axis gives 46 um, counted along both axes, from any point of the core
to the nearest group. Cells in the SRAM channels lie farther, because their
row's grid points moved into the channels or were dropped, so the stated
reach is 70 um: every placed cell must lie within 70 um of a group of every
kind, and ``make spare-grid`` holds the final DEF to that. Each spare has its inputs
tied low through its group's tie cell, its outputs open and dont_touch set,
and its name starts with ``spare``.

The spare flop is clocked. ``eco/spare_cells.tcl`` connects its clock pin to
the leaf net of the nearest placed flop, so that a register fix needs no clock
wire in metal and leaves the tree as it is. Its data, scan input and scan
enable are tied low with the group's other inputs. The tree therefore gained
27 sinks, all on ``clk_core``: 0.49 fF of pin load each at TT (13.3 fF in
all), on leaves of 5 to 32 sinks, and the leaf wire to each. That wire is
short where the group sits among flops, but the flops of groups
``spare_0_0``, ``spare_1_0`` and ``spare_2_0`` lie 50, 40 and 29 um from
their leaf's nearest other sink. The [frozen] table lists the 27 as new
sinks, and the clock power of the README includes them. The skew and clock
slew of release 1.3 (36.1 ps and 50.7 / 43.1 / 40.9 ps, run r13) are measured
with them, and no figure without them was taken. The flop runs on the clock
of its leaf. 22 of the 27 leaves lie behind a unit's clock gate and none is on
``clk_fabric``, so a register fix that needs a free-running clock or the bus
clock must still move the clock pin to another leaf, which changes the tree.
A spare's output is constant, because its inputs are tied. A later metal-only
change may alter M1 to M7 and the vias between them. The cells, their places,
the base layers and the M8 and M9 grid stay as they are.

The spare cells' outputs are constant, because their inputs are tied. The
sign-off command's structure check of run r13 flagged none of them, and its
``[[allow]]`` entries for constant outputs name the block's ports, so no
entry was added for the spares, whose outputs are unloaded pins inside the
block.

13.3 ECO stages
---------------

The ECO runs as make stages on release 1.2's routed database, each saved
before the next starts.

.. list-table:: ECO stages
   :header-rows: 1
   :widths: 20 80

   * - Stage
     - Work
   * - ``base``
     - release 1.2's layout from commit d6eae63, built by that commit's own
       flow in ``build/base12``. The stage fails unless its DEF has the md5
       of the signed-off one (dc04f82b).
   * - ``eco-src``, ``eco-synth``
     - the RTL and testbench with ``eco/rtl.patch`` and ``eco/tb.patch``
       applied to a copy, and the new RTL synthesized at eight threads. This
       netlist is the sign-off command's ``files.synth``.
   * - ``eco-patch``
     - ``eco/patch_cones.py`` compares the new netlist with the routed one
       and writes the edits. ``eco/patch.tcl`` applies them, adds the spare
       groups, legalizes the new cells with every start cell locked, and
       routes the nets whose pins changed.
   * - ``eco-repair``
     - the patched wires are extracted before any repair. The repair then
       sizes new cells and buffers the patched nets, with every other start
       cell and net held. A last pass gives start cells on paths through the
       patch a faster threshold flavour of the same footprint, so that no
       cell moves. Routing, fill, the final files and the GDS follow.
   * - checks
     - the timing gate in a fresh OpenSTA session at every corner and mode,
       the random-pattern comparison with the new netlist, the frozen
       exceptions, the spare grid and the own checks of section 10.4.

The ECO's settings (``eco/config.mk``) run every stage at eight threads. The
frozen ``flow/config.mk`` still says ``NUM_CORES ?= 4``, which no build
reads: every call of the flow, the start commit's included, passes
``NUM_CORES`` on the command line, and the stage digests hold it.

13.4 The patch against its estimate
-----------------------------------

The patch of the release layout (run r13) is compared below with the
estimate of section 13.1. Changed counts the registers and outputs whose
next state differs. The top level's gates are those whose synthesized names
carry no unit, and its swept gates are the router's own buffers in the old
cones.

.. list-table:: Patch by unit, estimate and result
   :header-rows: 1
   :widths: 26 16 16 14 14 14

   * - Unit
     - Changed (est.)
     - Changed
     - New flops (est. / result)
     - New gates (est. / result)
     - Swept (est. / result)
   * - ``ahb_regs``, ports and top level
     - about 5
     - 10
     - 1 / 1
     - 40 / 90
     - 20 / 99
   * - ``param_sync``
     - 0
     - 0
     - 2 / 54
     - 6 / 89
     - 0 / 0
   * - ``filter_path``, ``filter_control``
     - 0
     - 0
     - 28 / 44
     - 220 / 311
     - 0 / 0
   * - ``filter_row`` (four)
     - 160
     - 160
     - 0 / 0
     - 180 / 185
     - 0 / 1
   * - Total
     - about 165
     - 170
     - 31 / 99
     - 446 / 675
     - 20 / 100

The flops are three times the estimate. The row test of the estimate was a
13-bit comparison with the height in stage 1. Laid out from the synthesized
ripple of full adders, it missed setup by 380 ps, so the last two source
rows (``H - 1`` and ``H - 2``) are now found on the fabric clock when the
held set is copied and carried in the held and active sets (52 flops), and
the row index waits a stage (13 flops) so that stage 2 tests it by equality.
The source row index also needs the top bits of ``coord_ys_q`` that release
1.2's synthesis had swept as unread (7 flops). The ``ahb_regs`` change
reaches eight control registers that see the ERROR limit (``index_q``,
``write_q``, ``readyout_q``, ``resp_q``) besides the two read-data ports.

The gates are half as many again as the estimate, because the cones of the
new registers and of the eight control registers are copied whole from the
new synthesis, where the estimate reused the comparisons that the lane
selects already make. Two whole sign-off runs showed why: a reused routed
net of equal random signature differed from the new one where a comparison
meets its bound (``stage2_column_outside_q[2]``) and at the new address
limit (the eight control registers). Only the tap registers' cones reuse
routed nets now, and the equivalence check proves the whole.

After the patch the repair added 63 buffers of ``repair_design`` and 24
hold cells on the patched nets, and gave 179 start cells on paths
through the tap registers a faster threshold flavour of the same footprint.
The start layout's worst path into ``tap_q`` ran at 42 ps in the router's
timing, and the key mask after the tap multiplexer adds about 28 ps to it.
