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
