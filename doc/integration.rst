=========================================
Lens-distortion warper: integration notes
=========================================

.. ===========================================================================
.. integration.rst
.. Notes for integrating the hardened block
.. ===========================================================================

1 Block
=======

``lens_warper`` is delivered as a hardened ASAP7 block with its GDS, LEF,
Liberty at the slow and fast corners, gate-level netlist, SPEF and SDC. The
Makefile builds every view from the repository (``make views``). The block
takes one ``clk_core`` at 1.0625 GHz and one ``clk_fabric`` at up to 400 MHz,
which are asynchronous to each other.

2 Programming sequence
======================

A frame is set up and started as follows:

1. Write the parameter registers (``0x010`` to ``0x050``) for the frame.
2. Set ``CTRL.COMMIT``.
3. Give a rising edge on ``frame_start`` at the frame's start.
4. Read ``STATUS`` at any time. BUSY falls when the frame's last output beat
   has been taken. Bits 8 to 12 are sticky and cleared by writing 1.

Any write to a parameter register clears COMMIT, so a strobe that arrives
while the host is still updating the set starts the frame with the last
complete set and sets START_STALE. The pending set may be rewritten while a
frame runs.

The two warpers of an inserter are programmed alike, with ``TILES.ALTERNATE``
set and ``ROW_FIRST`` of 0 and 1. Each then returns 68 or 67 tile rows of a
2160-line frame.

3 Clocks and resets
===================

``ahb_hresetn`` must be released on a ``clk_fabric`` edge, with the setup and
hold of an ordinary input. ``rst_core_n`` may be released at any time and is
synchronized inside. Both resets must stay low for at least 5 ns. The frame
store and the compositor must share ``rst_core_n`` with the block, because
the block drops all outstanding requests and beats in a core reset.

4 Ports and budgets
===================

Read-request and read-data ports sit on the north edge, the output stream on
the south edge, and clocks, resets, AHB, strobe and scan on the west edge. The
external delays that the block's timing assumes are given in the interface
specification, section 1. They count from the mean clock arrival at the
block's registers, which the block's Liberty views report as the clock pins'
insertion delay.

5 Power
=======

The supplies ``VDD`` and ``VSS`` are on the M9 straps of the block, which the
chip's M9 or bump grid must join along their length. The static IR-drop
figure of the block assumes feed along the whole strap. The SRAM power in it
is an estimate (6 mW for each 256x256 and 3 mW for each 256x128 macro),
because the SRAM views are abstract.

6 Test
======

The block has 20 scan chains, with ``scan_in`` and ``scan_out`` on the west
edge. Chain 0 is clocked by ``clk_fabric`` and chains 1 to 19 by ``clk_core``.
Shift runs at up to 200 MHz with ``scan_en`` and ``scan_mode`` high. The
SRAMs are not in the chains and are not tested by scan.
