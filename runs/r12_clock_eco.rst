=============================================
r12: clock ECO and port paths, release 1.2
=============================================

.. ===========================================================================
.. r12_clock_eco.rst
.. Causes of the two bars that r11 missed, trials and the rebuilt release 1.2
.. ===========================================================================

The first layout of release 1.2 (commit 59dbbb6, run r11) passed the
sign-off command but missed two of the release's own bars, each a release
1.1 figure: the clock slew at every clock pin (59.0 / 49.4 / 46.2 ps at SS /
TT / FF against 56.0 / 44.1 / 41.1 ps) and the views' distance from the
routed netlist (1.81 / 1.02 ps against 1.51 / 0.83 ps). This run found the
cause of each on that layout, changed the two stages that act on the routed
database, the ECO and the threshold swap, and rebuilt release 1.2. The RTL,
the testbench, its cases, the placement and the clock tree are those of r11.

Causes
======

Clock slew
----------

``make clock-slew`` times every pin of the clock network with OpenSTA on the
views' netlist and parasitics. On the r11 layout the pins over release 1.1's
figures stood on three nets (worst pin slew in ps):

.. list-table:: Clock nets over release 1.1's figures, r11 layout
   :header-rows: 1
   :widths: 28 10 10 10 42

   * - Net
     - SS
     - TT
     - FF
     - Loads and wire
   * - ``clknet_leaf_2_clk_core``
     - 59.0
     - 49.4
     - 46.2
     - four clock gates, two tree buffers and two SRAM clock buffers, from
       y = 20 to 110 um; 129.8 um of wire, 18.3 fF, 2.6 kOhm
   * - ``sram_clock_10``
     - 52.5
     - 46.5
     - 43.5
     - the 25 fF clock pin of ``u_cache_b3``; its buffer halfway along the
       111 um from the tree's branch, so 55 um of wire led to the pin
   * - ``clknet_leaf_8_clk_core``
     - 51.2
     - 44.5
     - 42.7
     - seven clock gates over 98 um of wire

The tree builder aims its slew at register clock pins only (4/5 of
``-max_sink_slew``), and the register pins meet it: sign-off's clock slew at
TT, taken at registers, was 27.0 ps. The pins of the tree's upper levels,
clock gates and tree buffers, have no aim. ``flow/cts_finish.tcl`` then
hangs each SRAM's clock buffer on a branch after the tree is built. With the
two SRAM clock buffers taken off ``clknet_leaf_2_clk_core``, the placement
estimate of its worst slew at SS fell from 58.3 to 50.7 ps (the router on
``4_cts.odb``, not built). Release 1.1's worst pin at FF was also an SRAM
clock pin, ``u_cache_b3`` at 41.1 ps, with its buffer 101 um from its branch.

The edges are wire-bound: the nets already run on M5 to M7, and an SLVT
driver on the three nets, tried in OpenSTA with ``replace_cell`` on the same
parasitics and not built, gave 54.5 / 47.1 / 45.1 ps on the first.

Views' distance
---------------

The worst differences between the views and the routed netlist are on the
AHB read data outputs, timed from ``clk_fabric``. In r11 the worst, the
clock-to-output of ``ahb_hrdata[30]``, stood 1.81 ps off in the slow view; in
release 1.1 the same arc stood 1.51 ps off. Two things bear on these
ports. The threshold swap had put the cells of the read paths at RVT, which
slowed them; and the ports' drivers were weak: 160 of the 224 outputs were
driven by the flow's port buffer at its smallest size, ``HB1xp67``,
``ahb_hrdata[30]`` among them, because where the paths had slack nothing
upsized them. In release 1.1, 136 outputs were driven by ``HB1xp67`` and
``ahb_hrdata[30]`` by an ``INVx1`` of the placement's repair. An
``HB1xp67`` drives the 4 fF port load with about 100 ps of transition, and
the view's output arcs interpolate such a driver's delay over the load less
closely.

Each cause was measured on its own. With the swap leaving the 419 cells on
port nets at their flavour (trial P) the slow view stood 1.68 ps off, and
with every cell on a port path kept (C2) 1.59 ps. On C2's layout, with the
views written again after the weak output drivers were swapped to
``BUFx4f`` in the router on the same wires and parasitics (not built), the
slow view stood 0.98 ps off (``ahb_hrdata[30]``).

Changes
=======

- ``flow/clock_eco.tcl``, sourced by the ECO (``flow/eco.tcl``) inside its
  incremental routing and before its repairs: a clock net whose worst pin
  slew on extracted wires exceeds ``CLOCK_ECO_SLEW`` (50 ps, the tree's
  ``-max_sink_slew``) at any corner gets a second driver of the same cell for
  the group of its loads farther from the first, halfway between the driver
  and that group; an SRAM clock net's buffer moves along the line to its pin
  to where both wires carry the same Elmore delay (25 fF at the pin, 2.3 fF
  at the buffer input, 0.12 fF a micron). A net whose driver is fed by a
  clock gate is left as it is. Every register keeps the same number of cells
  ahead of its clock pin, and the ECO's setup and hold repairs follow.
- ``flow/port_drivers.tcl``, sourced by the ECO after the clock ECO: an
  output whose driver is a buffer weaker than ``BUFx4f`` (``HB1xp67``,
  ``BUFx2``, ``BUFx3``) takes a ``BUFx4f`` of the same flavour, the strength
  of the ``BUFx4`` that sign-off assumes for the chip's drivers
  (``PORT_DRIVER``). The ECO legalizes, routes and repairs after it.
- ``flow/vt_swap.tcl``: the cells on paths from the data inputs and to the
  outputs, launching and capturing registers included, keep their built
  threshold; the test-mode inputs ``scan_en`` and ``scan_mode``, which both
  sign-off modes hold by case analysis, are not counted as data inputs
  (``VT_SWAP_TEST_PORTS``).

Trials
======

Each trial was built at eight threads from the release 1.2 flow with the
change named, and judged with ``make clock-slew`` and ``make views-check``
on its routed layout; trial P on the r11 layout itself.

.. list-table:: Trials of r12
   :header-rows: 1
   :widths: 6 40 12 18 14 10

   * - Trial
     - Change against r11
     - Swapped cells
     - Clock slew SS / TT / FF (ps)
     - Views slow / fast (ps)
     - Setup SS (ps)
   * - P
     - swap leaves the 419 cells on port nets at their flavour
     - 55,622
     - not run
     - 1.68 / not read
     - not run
   * - C1
     - clock ECO on every net over 50 ps at SS, one of them behind a clock
       gate
     - 55,152
     - 55.8 / 42.2 / 40.9
     - not run
     - not run
   * - C2
     - clock ECO without the net behind the gate; the swap leaves every cell
       on port paths, ``scan_en`` and ``scan_mode`` included (15,644 cells)
     - 44,687
     - 50.7 / 42.2 / 40.9
     - 1.59 / 0.78
     - not run
   * - C3
     - as C2, with the test-mode inputs left out of the port paths (2,921
       cells)
     - 52,299
     - 50.7 / 42.2 / 40.9
     - 1.59 / 0.79
     - +40.8
   * - C4
     - as C3, with the 196 output drivers weaker than ``BUFx4f`` resized in
       the ECO, 25 hold delay cells among them
     - 52,285
     - 50.7 / 42.2 / 40.9
     - 0.98 / 0.74
     - +40.7
   * - C5
     - as C4, with the hold delay cells at outputs left as the repair made
       them (171 drivers resized)
     - 53,660
     - 50.7 / 42.2 / 40.9
     - 0.98 / 0.74
     - +40.0

In C1 the second driver of the net behind ``g_stage[7]``'s clock gate loaded
the gate's own output, which rose to 55.8 ps at SS; the rule now leaves such
nets. Setup at SS in C3 to C5 is the sign-off command's, from runs with
``--only slack,power`` (hold +30.8 to +30.9 / +18.1 to +18.2 / +11.8 ps).
C3's slow view still stood 1.59 ps off the netlist on ``ahb_hrdata[20]``
with the port paths' cells at LVT; C4's port drivers brought it to 0.98 ps.
C4 also resized 25 hold delay cells that drive outputs, whose delay the hold
repair had bought, and the repair bought it again elsewhere; C5 leaves them,
and is the release (setup +40.04 ps).

Release layout
==============

The release layout was built by ``make signoff`` in a fresh clone of commit
d6eae63 with ``build/`` a new link, in 49 minutes at eight threads. Its DEF
equals that of trial C5 byte for byte (md5 dc04f82b), and the views that it
wrote equal the committed ones. All 22 of the project's own steps passed,
and the sign-off command ran whole at the end:

.. code-block:: text

   PASS  rebuilt, lock, size, structure, design, crossings, bench, coverage,
         lvs, placement, equiv, grid, electrical, parasitics, slack, corners,
         power, macros, rtl, gatesim, routing, ir, exceptions, constrained,
         clocks, sdc, mutants, drc, goals, record
   N/A   frozen, antenna, levels, faults
   SIGNOFF PASS lens_warper: 30 passed; not applicable: frozen, antenna, levels, faults

The ECO's log in that run names what it mended:

.. code-block:: text

   Clock ECO: 5 clock nets over 50 ps
   Clock ECO: clknet_leaf_2_clk_core (59.1 ps) split, clock_eco_buffer_1 takes 3 of 8 loads
   Clock ECO: clknet_leaf_8_clk_core (51.3 ps) split, clock_eco_buffer_2 takes 3 of 7 loads
   Clock ECO: clknet_leaf_16_clk_core (51.0 ps) split, clock_eco_buffer_3 takes 4 of 12 loads
   Clock ECO: clknet_0_u_newton_step_u_core__02789_ (50.8 ps) left as it is: its driver is fed by ICGx2_ASAP7_75t_L
   Clock ECO: sram_clock_10 (52.5 ps) driver sram_clock_buffer_10 moved, 24.4 of 111.2 um from its load
   Port drivers: 171 output drivers resized to BUFx4f

(lines shortened). The ECO's probe saw the stage fail as it must, with the
clock ECO and the port drivers in it:

.. code-block:: text

   FAIL slow: setup WNS -477.2 ps, hold WNS 30.4 ps
   FAIL fast: setup WNS -279.5 ps, hold WNS 9.7 ps

The recording run and the release run followed in the same clone at commit
d6eae63:

.. code-block:: text

   recording run (--record), 25 minutes at eight threads
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lens_warper: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. code-block:: text

   release run (--release), 25 minutes at eight threads
   PASS  record       16 of 16 items passed
   SIGNOFF PASS lens_warper: 30 passed; not applicable: frozen, antenna, levels, faults

The recorded figures were committed as ``runs/signoff.csv`` (commit
a669d77).

The layout is drawn in ``doc/figures/layout.png``; it is that of r11 but for
the three second clock drivers, one moved SRAM clock buffer and the larger
port drivers, none visible at this scale. Its figures against the first
layout and release 1.1 stand in plan section 12.6. Every bar of the release
is met: setup at SS +40.0 ps (+40.04), hold +30.8 / +18.1 / +11.8 ps, clock
slew 50.7 / 42.2 / 40.9 ps, the views' distance 0.98 / 0.74 ps, the
stage-slack spread 144.9 ps, 61 copies of 20 registers with the largest
fanout 43 before and 13 left, 20 scan chains that shift, no unknown control
output after reset, equivalence, coverage 99.6% / 99.4% and mutants 93.3% /
85.0%. The router's hold at FF stood at most 1.96 ps above sign-off's over
the 875 register endpoints that sign-off reads within 20 ps (``make
hold-compare``), so with the fast view's 0.74 ps the hold margin's parts
take 2.70 ps of its 4 ps.

Ten worst setup endpoints
=========================

The ten worst setup endpoints at SS in ``func``, from the sign-off command's
own timing table of the ``make signoff`` run, are below with their
startpoints.

.. code-block:: text

   slack    startpoint -> endpoint
    40.0  u_filter_path.u_filter_row1.product0_q[0] -> u_filter_path.u_filter_row1.outer_sum_q[18]
    44.8  u_newton_step.coef_p2_q[16] -> u_newton_step.u_core.u_mult_p2.partial_low[22]
    45.6  u_newton_step.coef_p2_q[16] -> u_newton_step.u_core.u_mult_p2.partial_high[26]
    45.8  u_core_reset_sync.stage2 -> u_filter_path.u_filter_row3.u_cr_gate.u_icg/ENA
    46.5  u_newton_step.coef_p2_q[16] -> u_newton_step.u_core.u_mult_p2.partial_low[21]
    46.6  u_filter_path.u_filter_row3.row_sum_q[1] -> u_filter_path.u_filter_column.bank_term[3].product_q[26]
    47.5  u_newton_step.u_core.u_mult_poly.select_odd -> u_newton_step.u_core.u_mult_poly.partial_low[23]
    47.8  u_newton_step.u_core.g1_10[5] -> u_newton_step.u_core.u_mult_poly.partial_low[28]
    48.0  u_newton_step.u_core.det_17[24] -> u_newton_step.u_core.singular_18
    48.1  u_newton_step.u_core.u_mult_p2_form.product[3] -> u_newton_step.u_core.wx_8[23]

What was not run
================

The clock ECO and the port drivers were judged on routed layouts only, where
they act. No change to the tree builder's options or to the SRAM clock
buffers' hook-up in ``flow/cts_finish.tcl`` was built: either would move the
placement's repair and the routed timing of every path, where the ECO moves
only the nets that it mends. The input ports' buffers were not resized: the
views' input arcs stood within 0.25 ps of the netlist. The SLVT drivers and
the SRAM clock buffers taken off their branch were timed or estimated only,
as said above, and not built.

Known weaknesses
================

- The comment of ``flow/port_drivers.tcl`` says that the port buffers stay
  at their smallest size "with the placement's repair kept virtual".
  Release 1.1, whose placement kept its repair, also had 136 outputs on
  ``HB1xp67``, so that qualifier is not a measured cause. The file was left
  as built, so that the release layout's inputs stay those of d6eae63.
- The clock ECO's own stops (no slew at a pin, no Liberty pin, loads that do
  not split) and the port drivers' stop on a missing master have not been
  seen to fire.
- Logic power rose by 0.04 mW over the first layout; how that divides among
  the kept port-path cells, the second clock drivers, the larger port
  drivers and the added hold cells was not measured.
