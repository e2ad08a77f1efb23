.. ===========================================================================
.. eco_metal.rst
.. Metal-only ECO of release 1.4 on the spare cells
.. ===========================================================================

Release 1.4 makes two bus changes to the routed layout of release 1.3 in
metal alone. Every cell of release 1.3, fill and spares included, keeps its
master and its place, and the new logic is made of spare cells that release
1.3 placed for such a fix (section 13.2).

14.1 The change
---------------

Offset ``0x00C`` holds no register. From release 1.4 every transfer to it,
read or write, gets the two-cycle ERROR response, as an address above
``0x054`` does, so that a driver with a wrong register pointer is caught at
once. The write changes nothing. ``ID`` reads ``0x4C445703``, the metal
revision after ``0x4C445702`` of release 1.3. Every other transfer gets the
response and read data of release 1.3, and every other output is bit for bit
that of release 1.3. ``ahb_hrdata`` differs only where it is not defined,
from the transfer to ``0x00C`` until the next OKAY transfer, because release
1.3 took index 3 there and release 1.4 keeps the last register. Interface sections 4.1 and 4.2
give the register map and the list of ERROR cases.

14.2 Patch plan
---------------

The change moves the next state of eight registers and one output. The
address, size and ID-write errors of the slave (``error_terms`` below) set
the ERROR response, so ``readyout_q`` and ``resp_q`` change with them, and
through the accepted transfer so do ``write_q`` and ``index_q[4:0]``. The new
ID changes ``ahb_hrdata[0]`` while ``index_q`` is 0. No register is added.

The new RTL's synthesis gives these nine sinks cones of 26 gates that share
few nets with the routed layout, because synthesis rebuilt the decode. On the
spare kinds alone the whole cones took 56 gates, more than the groups near
the slave hold. The patch is therefore made at the two nets where the RTL
changed, and its logic is ``eco/patch14.v``:

.. code-block:: text

   error_terms_new = error_terms | (haddr[6:2] == 3)
   read_bit0_new   = read_bit0 | ~(index_high | index_low)

An address with a bit of 11:7 or 1:0 set is already among the error terms,
so bits 6:2 decide alone. ``index_low`` and ``index_high`` are decodes that
the read multiplexer already holds (``index_q[2:0]`` and ``index_q[4:3]`` not
zero). ``eco/patch14_points.txt`` names the routed nets at the patch's ports.

.. list-table:: Planned patch
   :header-rows: 1
   :widths: 22 28 22 28

   * - Point
     - Routed net and pin driven
     - Gates
     - Spare group
   * - error terms
     - ``eco13_x_u_ahb_regs._0131_``, which drives the buffer
       ``load_slew65765`` at (81.2, 5.9) um
     - NOR2 x 2, NAND2, AOI21, INV
     - ``spare_0_1`` at (77.9, 23.0) um
   * - read data bit 0
     - the read multiplexer's bit 0, ahead of the hold cell
       ``load_slew52671`` at (101.7, 8.1) um
     - INV, OAI21
     - the group nearest the decodes and the multiplexer, ``spare_0_2`` to
       ``spare_0_4``

The seven gates use 7 of the 324 spare gates. Each is bound to the free spare
of its kind nearest to its drivers and loads by ``eco/spare_patch.py``, which
also compares the patched netlist with the new synthesis at every register,
macro input and output over 16,384 patterns, half of them word transfers
into the register map, because random addresses reach one offset once in
1,024 patterns. The sign-off command's equivalence check then proves the
result. New wires are routed on M1 to M4 with every other wire held, and
the old wire to each moved pin is cut back on the same layers (section 14.3).

14.3 Route in metal
-------------------

The patch is routed on M2 to M4, with V1 to reach the cells' pins, and every
other wire of the layout is held. ``eco/metal_edit.py`` applies the patch's
connections to release 1.3's DEF. A net that loses a pin loses the wires
that led only to it, cut back on M1 to M4. Where the cut reaches a held via,
150 units of the open-layer wire stay beside it, so that the via keeps a pad
of full area. The router then works on a
scratch copy in which every other net within 15 um of the patch is special
wiring of the same shapes, which it neither moves nor crosses. New nets are
routed whole. A net that gains a pin and has wire on a held layer joins by a
branch: a 72-unit gap in its own M2 to M4 wire, away from its vias, becomes
a pin of the branch, and the branch's wires join the net's wires in the
final DEF. ``eco/metal_splice.py`` fails where a net loses a shape that it
kept, or gains one on a held layer or outside the held region.

The router's check of the whole layout (``eco/metal_check.tcl``) must then
find nothing that the start lacks, but for two kinds that the method leaves
on changed nets: a dead end where a cut stops at a held layer, and the
overlap where a branch lands on its net's own wire. A failure at a tap is
avoided on the next try (``eco/metal_route.sh``, four tries at most). On the
first try the branch of ``_1917_`` (the index decode of bits 4:3) landed on
M2 across ``_0999_``, and the second try took a tap 5 um away and closed.

.. list-table:: Shapes changed by layer (``eco/layer_diff.py``)
   :header-rows: 1
   :widths: 20 20 20 40

   * - Layer
     - Gained
     - Lost
     - Cause of the loss
   * - V1
     - 27
     - 19
     - vias on the moved pins and on the used spares' tied inputs
   * - M2
     - 61
     - 11
     - wires to those pins
   * - V2, M3, V3
     - 73, 98, 117
     - 7, 4, 2
     - the same wires, cut back to the next junction
   * - M4
     - 65
     - 1
     - a dead wire of ``net155`` cut to a stub at its held via
   * - M1, V4 to M9
     - 0
     - 0
     -

The changed layers are M2, M3, M4 and V1 to V3, and 19 nets changed: the 8
new nets, 9 nets that gained a pin (one of them rerouted whole on the open
layers, because only a via was left of it) and the two tie nets. Cuts stop
at a held layer on two nets. The read multiplexer's bit 0 (``net52650``)
keeps its M5 run towards the hold cell that it no longer drives, and
``net155`` keeps its M5 and M6 run to x = 115 um, which led to the sink that
the repair buffer now drives. The router's check lists 59 dead ends on these
and the tie nets, and 8 overlaps where the branches land. No cell was added,
removed, resized or moved, fill included, and the supply wiring is
unchanged.

14.4 The patch against its plan
-------------------------------

The patch came out as planned: seven gates, the error terms in
``spare_0_1`` and the ID bit in ``spare_0_2``. The repair of section 14.6
added a spare buffer of ``spare_0_1``. The table gives each used spare with
its reach, the farthest of its drivers and loads (for a routed net, the
nearest of its pins).

.. list-table:: Used spares
   :header-rows: 1
   :widths: 22 18 18 14 28

   * - Spare
     - Cell
     - Place (um)
     - Reach (um)
     - Function
   * - ``spare_0_1_nor1``
     - NOR2
     - 77.2, 23.0
     - 28.4
     - address bits 4 and 5 clear
   * - ``spare_0_1_nand0``
     - NAND2
     - 77.5, 23.0
     - 28.9
     - address bits 2 and 3 set, inverted
   * - ``spare_0_1_nor0``
     - NOR2
     - 77.2, 22.7
     - 27.4
     - address bits 2 and 3 set, bit 6 clear
   * - ``spare_0_1_aoi0``
     - AOI21
     - 77.8, 22.7
     - 19.8
     - error terms or word 3, inverted
   * - ``spare_0_1_inv1``
     - INV
     - 77.5, 22.7
     - 20.4
     - new error terms, to the old buffer
   * - ``spare_0_1_buf1``
     - BUF
     - 77.1, 23.2
     - 86.6
     - repair: drives the far sink of ``ahb_haddr[4]``
   * - ``spare_0_2_inv1``
     - INV
     - 133.2, 22.7
     - 20.2
     - read bit 0, inverted
   * - ``spare_0_2_oai0``
     - OAI21
     - 132.0, 19.7
     - 54.3
     - read bit 0 or index 0, to the old hold cell

The OAI21's reach is the index decode at (177, 10) um, 54 um from the group,
while the read path's hold cell lies 31 um to the west. No group lies
between them, because the grid's groups on this row stand at 133 and
199 um. 316 spares are left: 26 AOI21, 26 OAI21, 52 INV, 53 NAND2, 52 NOR2,
27 XOR2, 53 BUF and 27 flops.

14.5 Spare grid
---------------

The grid of section 13.2 follows the core, not the logic. Its west column
(``spare_0_0``, ``spare_1_0``, ``spare_2_0`` at x = 27 um) lies in the band
west of the Newton step, where the layout picture shows almost no cells,
while the dense Newton and filter regions get the same 50 um pitch. The two
groups used here served the AHB slave's cells along the south edge at reach
of 20 to 29 um, and 54 um for the one gate whose loads lay between groups.
``make spare-grid14`` measures the spares that are left: every placed cell
lies within 68.5 um of an AOI21 and 70.7 um of an OAI21, and within 65.1 um
of every other kind, so the remaining grid's reach is 71 um, against 70 um
stated for the full grid.

A later layout should place its groups by cell density instead: one group
for each equal share of the placed cells (about 2,750 cells here), at the
centre of its share, with the kinds in proportion to the logic around it,
and a group at most every 70 um in sparse bands. The placed spares of this
layout stay where they are.

14.6 Repair and gate
--------------------

The layout is extracted again before any repair, by OpenROAD from the DEF
with sign-off's cut resistances, and the repair may use spare cells alone.
On the first route, sign-off's electrical check read 166.6 ps of slew at SS
on ``eco13_x_u_ahb_regs._1007_/B3``, the far sink of ``ahb_haddr[4]``
(``net155``), against the 160 ps limit. That net runs from its BUFx3 input
buffer at the west edge to x = 145 um with 20 fF of wire, and the branch to
the spare NOR2 loaded it. ``eco/repair14.txt`` puts the spare buffer
``spare_0_1_buf1`` in front of that sink. The buffer sits by the net that it
relieves, and its own 87 um of wire hangs on its output. The route is then
made again from release 1.3's DEF with the patch and the repair together.

The stage ends with the gate: the written netlist timed on the fresh
parasitics in fresh OpenSTA sessions at SS, TT and FF in both modes against
the release's bars, the slew and capacitance limits at SS in both modes
(``make slew-check``, which failed on the first route), and every endpoint's
hold in the router's timing on the same parasitics held to the 3 ps margin
of section 9.4 (``make hold-margin``). No endpoint falls short of that
margin, and the worst, at FF, reads 11.6 ps. The patched paths keep the AHB
budget: the worst reaches ``ahb_hrdata[0]`` with 412.0 ps to spare at SS
against its 1.25 ns output budget, and ``index_q`` 472.9 ps.
