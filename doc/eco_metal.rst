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
