.. ===========================================================================
.. derivative_m128.rst
.. The 256x128-cache derivative of release 1.6
.. ===========================================================================

Release 1.6 is the 1.2 GHz grade built for a chip whose memory plan
qualifies one SRAM kind, the ``fakeram_256x128``. Each of the eight source
cache banks is two such macros in place of one ``fakeram7_256x256``, so the
block holds eighteen macros. Function, clock, ports, pin shapes, pin order
and outline are those of release 1.5, and the chip can take either release
with no floorplan change.

16.1 What changes
-----------------

The memory set is a build option of the one RTL. With the define
``LW_CACHE_M128``, which ``design_m128.json`` and the Makefile's
``RTL_DEFINES`` give to synthesis, equivalence and simulation,
``cache_ram`` instantiates two halves. Without it the bank is the one macro
of release 1.5, and that build is proved equal to release 1.5's netlist by
the sign-off of ``lens_warper_1200`` on the rebuilt layout (section 16.6).

.. list-table:: The derivative against release 1.5
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 1.5
     - Release 1.6, derivative
   * - Cache bank
     - one ``fakeram7_256x256``, ``u_sram``
     - ``u_sram_lo`` (pixels 0 to 3, bits 127:0) and ``u_sram_hi``
       (pixels 4 to 7, bits 255:128), two ``fakeram_256x128``
   * - Macros
     - ten (two 256x128, eight 256x256)
     - eighteen 256x128
   * - Macro row
     - 385.4 um, four filter channels of 14.5 um
     - eight cache channels (section 16.3)
   * - Power grid
     - M5 straps over every macro onto its M4 rails
     - the same grid, over eighteen macros
   * - SRAM estimate of the requirements
     - 2 x 3 mW + 8 x 6 mW = 54 mW
     - 18 x 3 mW = 54 mW
   * - Function, register map, ``ID``
     - ``ID`` = ``0x4C445703``
     - the same, bit for bit
   * - Clocks, modes, port budgets, uncertainty, OCV
     - 833.333 ps, ``func`` and ``shift``
     - the same
   * - Ports, pin shapes, pin order, outline
     - die 506.736 x 129.600 um
     - the same (``[frozen]`` against release 1.5, ``make lef-compare``)
   * - Cache capacity, word, windows, sets
     - 8 x 256 words of 256 bits, windows up to 64 x 64, two sets
     - the same

Both halves of a bank take the same enable, write and address on the same
edge. A word is therefore written whole, and both halves of a word are read
on the same cycle with the one cycle of latency of a single macro. No
register, latency or control state is added, so the cycles of section 15.3
stand.

16.2 The 256x128 beside the 256x256
-----------------------------------

The views of the two kinds differ only in size and word width. The next
table gives what the kit's Liberty and LEF views say.

.. list-table:: Macro views
   :header-rows: 1
   :widths: 36 32 32

   * - Figure
     - ``fakeram7_256x256``
     - ``fakeram_256x128``
   * - Size
     - 33.250 x 84.000 um
     - 16.720 x 84.000 um
   * - Signal pins, all on the west edge in R0
     - 523 (256 in, 256 out, 11 control)
     - 267 (128 in, 128 out, 11 control)
   * - Clock to ``rd_out``
     - 218 ps at either slew
     - 218 ps
   * - Setup and hold of ``addr_in``, ``wd_in``, ``ce_in``, ``we_in``
     - 50 ps and 50 ps
     - 50 ps and 50 ps
   * - Input capacitance, clock and data
     - 25 fF and 5 fF
     - 25 fF and 5 fF
   * - Clock energy, each edge, and input pin energy
     - 1.345 pJ and 0.013 pJ
     - 1.345 pJ and 0.013 pJ
   * - Leakage
     - 128.9 uW
     - 128.9 uW

Access and setup are unchanged, so each read path keeps its logic. Each
SRAM clock is taken from the register tree 130 ps ahead of the registers'
mean arrival (``SRAM_CLOCK_LEAD``, plan section 15.5). With the 10% SRAM
derate, read data then leave a half 240 - 130 = 110 ps after the registers'
clock, and the set multiplexer and the filter row's tap register have
833.333 - 28 - 110 = 695 ps less their setup and the wire. Address, enable,
write and fill data must arrive 50 ps before an SRAM clock that is 130 ps
early, which leaves 833.333 - 28 - 130 - 50 = 625 ps from the launching
register. What changes is the wire. Each half of a bank sits in its own
channel, and a filter row reads two channels 40.7 um apart (centre to
centre, section 16.3), where release 1.5 read one. Each fill data bit still
reaches eight macros (its half in every bank of both sets), over a cache
row about as long as release 1.5's. Each bank's address, enable and write
now drive two macros, one in each channel. The two halves of a bank take
SRAM clock buffers of their own, so their clocks can arrive tens of
picoseconds apart. Each half's inputs and outputs are timed against its own
clock pin, so that skew is checked by timing alone and needs no design
change. The plan adds no register on these paths and reads their slack at
each placement (section 16.5).

16.3 Floorplan
--------------

The outline, rows, pins and power grid are those of release 1.5. The macros
stand in one row at mid-height, placed by ``flow/macro_place.tcl`` at exact
locations on the site grid, in 2.16 um steps in y (whole rows and M4
tracks), with 2 um halos. Data come from the north (fetch requests and read
data), the filter rows sit beside the banks they read, and the output
leaves south, as in release 1.5.

The order from west to east follows the data flow: the two coordinate SRAMs
across their 12 um channel next to the source map and fetch engine, then for
each bank 0 to 3 the low halves of sets A and B across one cache channel and
the high halves across the next. Each half of a bank A is mirrored (MY) so
that its pins face the same half of bank B (R0). The set multiplexer of
each half's read data therefore lies in the channel between its two inputs,
and the fill data bits of that half reach both macros across the channel.
Two macros that stand back to back have no pins between them and keep only
the site-grid step that follows a 0.1 um gap (0.128 um), under a hard
blockage. The gap clears the 0.072 um spacing of the macros' full-size M4
obstructions; with the macros a site step apart and no gap, the detailed
route left eight spacing faults between neighbours.

.. list-table:: Macro row, west to east
   :header-rows: 1
   :widths: 34 12 54

   * - Macros
     - Orientation
     - Next gap
   * - ``u_coord_ram0``, ``u_coord_ram1``
     - MY, R0
     - 12 um coordinate channel, then 0.128 um
   * - ``u_cache_a<b>.u_sram_lo``, ``u_cache_b<b>.u_sram_lo``
     - MY, R0
     - 8 um cache channel, then 0.128 um
   * - ``u_cache_a<b>.u_sram_hi``, ``u_cache_b<b>.u_sram_hi``
     - MY, R0
     - 8 um cache channel, then 0.128 um (none after bank 3)

A channel between two 256x128 halves carries 2 x 267 pins, half of the
1,046 that release 1.5's 14.5 um filter channel carried, so the same pin
density needs 7.4 um. The pins leave on M4, and the channel's vertical
tracks are M3, M5 and M7, with M5 to M7 free over the macros. The channels
are 8 um. The row is 300.96 um of macros, 12 um of coordinate channel,
eight cache channels and eight back-to-back steps, 377.76 um in all, and
starts 120.64 um from the west edge of the core with 4.0 um left at the east
end. The two channels of a bank are 41.6 um apart, centre to centre. Section
16.5 gives the trials behind these widths.

The west band holds the Newton step and source map, the north band over the
west end the rest of the Newton step and the fetch engine, and the south
band and the channels the filter rows, filter column and output packer. No
region is placed for the Newton step or source map, as in release 1.5 (plan
section 15.6). The M5 straps of the core grid, 5.4 um apart, cross every
macro and drop onto its M4 rails, which gives each 256x128 three straps of
each supply. ``make floorplan-picture`` draws the floorplan stage with the
macros named (``doc/figures/floorplan_m128.png``).

Spares keep release 1.5's kinds and the density-weighted grid of plan
section 15.6 (``flow/spare_cells.tcl``), and ``make spare-grid`` holds the
reach.

16.4 Power
----------

The requirements' estimate is 3 mW for each 256x128, 54 mW for the
eighteen, as the grade's ten came to 54 mW. The kit's Liberty charges 1.345
pJ for each clock edge with no condition on the enable, and 128.9 uW of
leakage, so a macro whose clock runs every cycle takes 2 x 1.345 pJ x 1.2
GHz + 0.129 mW = 3.36 mW at 1.2 GHz, whatever its size. By the Liberty the
eighteen macros take 60.4 mW where the grade's ten took 33.6 mW.

A read of only the half that a filter row needs would drop ``ce_in`` on the
other half. The Liberty gives ``ce_in`` 0.013 pJ and puts the read energy on
the clock pin, so by these views such a read saves nothing (0.0 mW), and
only a gated macro clock would. The plan therefore keeps both halves
enabled on every read, so both halves of a bank take the same inputs on the
same edge.

Sign-off's power check on the release layout gives 147.20 mW on the
workload at TT, of which 114.59 mW is the SRAM group (60.59 mW by the
Liberty and the requirements' 54 mW, which the limits add) and 32.61 mW the
logic, against 119.80 mW and 32.03 mW in release 1.5. At 300 Mpixel/s that
is 0.491 nJ a pixel (release 1.5: 0.399 nJ). The ``ir`` check takes the
requirements' 3 mW for each macro from the limits and gives 1.27% of drop
(release 1.5: 1.12%). Each 256x128 is fed by three strap pairs of M5, where
a 256x256 had six.

16.5 Layout and closure
-----------------------

The flow and its repairs are those of release 1.5 (plan section 15.5):
timing at SS with scan, clock gates, OCV and uncertainty in, repairs on
sign-off's parasitics, and the threshold swap's 30 ps margin and +20 ps
floor. Each layout was judged at placement and global routing before the
detailed route. The trials of the next table ran on the first netlist of
the derivative, to placement or global routing, at four threads (the first
at eight; placement gave the same figures at both counts).

.. list-table:: Floorplan trials, placed slack at SS and global routing overflow
   :header-rows: 1
   :widths: 8 38 14 14 26

   * - Trial
     - Change
     - Placed WNS
     - Placed TNS
     - Overflow (tracks on edges)
   * - A
     - 7.5 um channels, 4 um back gaps, 10 um east end (west logic 87 um)
     - -121.9 ps
     - -8,679 ps
     - not routed
   * - B
     - 6 um channels, 4 um east end (west logic 105 um)
     - -92.2 ps
     - -2,805 ps
     - 16 on 16
   * - C
     - B at density 0.72
     - -111.6 ps
     - -3,625 ps
     - 8 on 8
   * - D
     - B at density 0.65
     - -96.4 ps
     - -5,268 ps
     - 13 on 13
   * - E
     - back-to-back halves a site step apart, 8 um channels (west logic
       121 um), density 0.72
     - -47.7 ps
     - -1,179 ps
     - 4 on 4
   * - F
     - E at density 0.80
     - -25.4 ps
     - -472 ps
     - 1 on 1, but eight M4 spacing faults between neighbours after the
       detailed route
   * - G
     - F with 0.128 um back-to-back gaps
     - -53.5 ps
     - -1,394 ps
     - 14 on 14
   * - H
     - G with global placement held to 50% density over the south band from
       x = 250 to 370 um
     - -61.5 ps
     - -1,698 ps
     - 2 on 2
   * - I
     - H with spare groups that also reach the cache channels (release
       layout)
     - -62.4 ps
     - -1,687 ps
     - 2 on 2

Trial B's first detailed layout also showed why the east end needed care.
No register branch lay within 90 um of bank 3's halves, so their SRAM clock
buffers stood halfway along 96 to 134 um, the clock ECO moved one of them
and made that SRAM's clock 60 ps later, and hold repair then put 250 ps of
delay cells on its address pins. ``flow/cts_finish.tcl`` now keeps each SRAM
clock buffer within 20 um of its pin (``SRAM_CLOCK_BUFFER_REACH``).

Other trials moved figures without a gain. A row one step north of
mid-height placed at -61.3 ps with 4 overflowed edges, one step south at
-79.9 ps with 8. Padding the filter column's cells by two sites placed at
-93.7 ps with 6, wider density limits (200 to 440 um, or 250 to 400 um) cut
the overflow to one edge but placed at -86.0 to -151.0 ps, a second limit of
60% over the north band at the west end of the row placed at -139.0 ps with
3, and exactly abutted halves placed at -59.3 ps with 5. Placed slack moves by tens of
picoseconds between neighbouring floorplans of the same netlist, so the
table ranks the floorplans by their overflow and by slack together.

Up to trial G nearly every overflowed edge lay in the south band, on the
horizontal layers, between x = 250 and 400 um, and most held filter control
and filter row nets: the four filter rows' sums meet the filter column
there, with the filter control's weights running east and west along the
same band. The density limit of trial H moved the filter cells apart and
cleared that band but for two edges just east of the limit. In the release
layout (trial I) no south band edge is left. Two M2 edges stay one track
over the adjusted capacity, both with free tracks, at x = 131.7 um and
y = 116.9 to 118.0 um in the north band over coordinate SRAM 0, and both
hold the Newton step's own nets and the leaves of its gated clocks. The
detailed route finishes them with no violation.

The spare groups of trial H reached every placed cell within 78.0 um, over
the 70 um that ``make spare-grid`` holds. The cells farthest from a spare
were repair buffers at mid-height in the cache channel at x = 395 um, which
was empty at global placement when the groups were set. The groups now also
reach points every 10 um down each channel's centre (``flow/spare_cells.tcl``),
which added three groups and brought the reach to 62.1 um.

The release layout placed at -62.4 ps (7.5% of the period), beyond the 5%
aimed at. The stages beyond 5% were the chroma weights of the filter control
into the filter rows' products (-62.4 ps, ``weight_chroma_q`` into
``product0_q`` of row 3) and the sum stage of ``u_mult_poly`` (-61.2 ps,
``partial_high[0]`` into ``product``).
The weights fan out to one load in each of the four filter rows, which
spread over 330 um of row, and at the first global placement every weight
register met its slack by 75 ps or more, so the register copies of plan
section 15.6 made none. The sum stage is release 1.5's (finding h of the
read of release 1.5). A change to its registers would make the grade's RTL
differ from release 1.5's netlist, which ``lens_warper_1200`` checks on the
rebuilt layout, so the stage stands as in release 1.5 and is closed by the
repair after the clock tree.

16.6 Releases and memory sets
-----------------------------

The working tree builds the derivative. Release 1.5 is rebuilt by
``make rel15`` from its last commit (2657651) in ``build/rel15``, and the
rebuild stops unless its DEF digest is f65eda10. ``signoff/lens_warper_1200``
times that layout with the working tree's RTL built without the define, so
the grade's memory set of the one RTL is checked against release 1.5's
netlist. Release 1.4 stays as it is (``make rel14``).

16.7 Result
-----------

The release layout is that of commit 98f296c (DEF digest 046ab66d, run r16).
The next table gives its figures from sign-off's recording run and the
project's checks, beside release 1.5's.

.. list-table:: The derivative against release 1.5
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.6
     - Release 1.5
   * - Setup at SS / TT / FF
     - +30.1 / +175.1 / +228.5 ps
     - +27.2 / +163.3 / +219.9 ps
   * - Hold at SS / TT / FF, both modes
     - +25.3 / +16.1 / +8.7 ps
     - +29.6 / +16.5 / +11.1 ps
   * - Placed slack at SS (share of the period)
     - -62.4 ps (7.5%)
     - -55.7 ps (6.7%)
   * - Global routing overflow, tracks on edges
     - 2 on 2
     - 12 on 12
   * - Cells at synthesis / placed
     - 61,450 / 75,026 (384 spares in 32 groups)
     - 61,942 / 76,501 (372 spares in 31 groups)
   * - SLVT share
     - 19.47%
     - 15.59%
   * - Stage-slack spread
     - 60.0 ps
     - 68.4 ps
   * - Clock slew, SS / TT / FF
     - 47.0 / 40.5 / 38.7 ps
     - 49.4 / 41.9 / 39.8 ps
   * - ``clk_core`` insertion at the flops, SS (mean, skew)
     - 380.0 ps, 31.8 ps
     - 355.6 ps, 35.5 ps
   * - Power on the workload, energy a pixel
     - 147.20 mW, 0.491 nJ
     - 119.80 mW, 0.399 nJ
   * - IR drop
     - 1.27%
     - 1.12%
   * - Spare reach
     - 62.1 um
     - 62.9 um

The ``clk_core`` tree is 24 ps deeper because the cache row's SRAM and
filter registers spread over a longer row, and the SRAMs' clocks stand 64.4
ps ahead of the flops' mean at SS.
