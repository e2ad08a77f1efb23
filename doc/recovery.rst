Release 1.1 met timing with slack to spare on most of its cells, and spent
cells and power where no path needed them. This section measures where the
power and the added cells of release 1.1 went, budgets the levers of release
1.2 against those figures, and gives the outcome. Every release 1.1 figure
below is read from the layout of commit 54dd0bf and its sign-off run of r10.

12.1 Power of release 1.1
-------------------------

The sign-off command gives power at TT on the workload's activity. Its total
of 112.457 mW splits as follows (``scripts/power_split.py``, ``make
power-split``).

.. list-table:: Power of release 1.1 by component and group (mW)
   :header-rows: 1
   :widths: 40 20 40

   * - Part
     - mW
     - Source
   * - Internal
     - 43.477
     - sign-off figure
   * - Switching
     - 13.476
     - sign-off figure
   * - Leakage
     - 1.504
     - sign-off figure
   * - SRAM estimates of the limits
     - 54.000
     - ``[power] macro_mw``, 6 mW for each 256x256 and 3 mW for each 256x128 macro
   * - Clock group
     - 4.263
     - sign-off figure
   * - Sequential group
     - 6.878
     - sign-off figure
   * - Combinational group
     - 17.275
     - sign-off figure
   * - Macro group
     - 84.040
     - sign-off figure

The macro group holds the power that the SRAM Liberty gives on its clock pin,
30.040 mW (24.048 mW for the eight 256x256 macros and 5.992 mW for the two
256x128 macros), and the 54.000 mW of estimates that the limits add on top.
The SRAMs are therefore counted twice over, once by their views and once by
the requirements' estimates, which makes the total and the IR-drop figure
conservative. Logic power, the total less the macro group, is 28.417 mW.

.. list-table:: Logic power of release 1.1 by unit
   :header-rows: 1
   :widths: 50 25 25

   * - Unit
     - mW
     - Share
   * - ``u_newton_step.u_core``
     - 13.614
     - 47.9%
   * - Clock tree
     - 4.002
     - 14.1%
   * - ``u_filter_path.u_source_cache``
     - 2.435
     - 8.6%
   * - ``u_filter_row0`` to ``u_filter_row3``, each
     - 1.04 to 1.19
     - 3.7 to 4.2%
   * - ``u_filter_column``
     - 1.079
     - 3.8%
   * - ``u_filter_control``
     - 0.879
     - 3.1%
   * - Every other unit
     - under 0.6 each
     -

A cell that the flow added counts in the unit of most of its loads. Of the
source cache's 2.435 mW, 2.377 mW lies in the 2,513 buffers between the
fetch engine and the eight cache SRAMs. By kind, the registers take 6.878 mW,
the clock gates and tree 4.264 mW, the 10,401 repair buffers and inverters
5.264 mW, the hold cells 0.191 mW and the synthesized logic 11.710 mW. The
SLVT cells, 18% of the count, take 5.784 mW and 0.131 of the 0.214 mW of
logic leakage.

12.2 Cells that the flow added
------------------------------

Of the 75,389 placed cells, 16,141 are not in the synthesized netlist
(``scripts/repair_cells.py``, ``make repair-cells``). The router numbers its
new cells from one counter in stage order, so the number ranges of each name
tell the steps apart, and each range matches the count of that step's log.

.. list-table:: Setup buffers of release 1.1 by cause
   :header-rows: 1
   :widths: 44 14 42

   * - Step and cause
     - Cells
     - Largest units
   * - Timing-driven global placement, its kept repair (no limit named)
     - 7,656
     - Newton core 2,015, source cache 1,937
   * - Setup repair after the tree (timing paths)
     - 2,681
     - Newton core 907, source cache 414
   * - Slew repair after placement and the tree
     - 269
     - source cache 125
   * - Capacitance and fanout
     - 0
     -
   * - Total
     - 10,606
     - Newton core 2,954, source cache 2,476

The placement step repairs against a placement without a clock tree and
keeps what it bought, and its log gives an area (+10.5%) but no limit. The
nets behind the most setup buffers are ``scan_en`` (fanout 12,026, 39 to 73
buffers in every unit), the source cache's ``data_set_q`` (fanout 2,780,
33 to 41 buffers in each filter row) and the fetch engine's data beats into
the eight cache SRAMs (15 to 17 buffers each for a fanout of 9 or 10).

The 4,198 hold cells lie in 2,713 chains. Each chain's worst hold path at FF
was timed through its first cell, with the chain's own delay taken out. The
skew below is the one that the check sees, the capture clock's arrival less
the launch clock's less the reconvergence pessimism.

.. list-table:: Hold cells of release 1.1 by what needs them
   :header-rows: 1
   :widths: 30 12 12 16 16 14

   * - Need
     - Chains
     - Cells
     - Median skew (ps)
     - Median chain delay (ps)
     - Chains with 10 ps spare
   * - SRAM input
     - 123
     - 123
     - -16.1
     - 20.5
     - 58
   * - Port with a 0 ps minimum budget
     - 138
     - 372
     - 34.4
     - 55.6
     - 3
   * - Skew over 20 ps
     - 558
     - 1,167
     - 24.0
     - 23.8
     - 221
   * - Skew 5 to 20 ps
     - 1,830
     - 2,472
     - 13.8
     - 12.8
     - 1,242
   * - No skew, short path
     - 64
     - 64
     - 3.8
     - 13.1
     - 54

"Spare" is a chain's slack less its own delay. 1,578 chains keep more than
10 ps of it, which points at the 10 ps hold margin rather than at the paths.

12.3 Slack over the cells
-------------------------

Each standard cell of the routed layout was given the worst setup slack at SS
over every path through it (``scripts/slack_histogram.tcl``, ``make
slack-histogram``, the flow's extraction).

.. list-table:: Cells of release 1.1 by their worst setup slack at SS
   :header-rows: 1
   :widths: 40 20 20 20

   * - Cells that lie only on paths with
     - All cells
     - LVT
     - SLVT
   * - More than 50 ps
     - 73,156
     - 60,875
     - 12,281
   * - More than 100 ps
     - 56,495
     - 52,015
     - 4,480
   * - More than 200 ps
     - 36,380
     - 35,862
     - 518

Of 75,244 timed cells, 1,166 lie on no timed path, all of them in the
``scan_en`` tree, which ``func.sdc`` holds constant. Three quarters of the
cells sit only on paths with more than 100 ps to spare.

12.4 Recovery budget
--------------------

The budget takes each lever at its cause. The setup cost is read against the
sign-off bar of +40.0 ps at SS, release 1.0's figure.

.. list-table:: Recovery budget
   :header-rows: 1
   :widths: 26 34 20 20

   * - Lever
     - Action
     - Expected gain
     - Setup cost
   * - Placement's kept repair
     - ``GPL_KEEP_OVERFLOW = 0``: timing-driven placement repairs virtual
       copies only, and repair after the tree buys what the built clock
       needs
     - up to 7,656 buffers, less what the later repair adds back
     - none expected, repair follows the tree
   * - Hold margin
     - 10 ps to 4 ps, derived in section 9.4
     - about 700 delay cells (trial E0 of r10: 755)
     - the margin's 27 ps of setup floor comes back
   * - Threshold swap
     - SLVT to LVT and LVT to RVT on the routed layout after the ECO
       (``flow/vt_swap.tcl``), in the router's incremental timing at SS on
       its own extraction. A round swaps the cells whose paths all keep its
       threshold (400 down to 43 ps), takes back those on paths under 42
       ps, and stands while the worst path keeps the lesser of 42 ps and
       the starting slack, less 6 ps of drift (36 ps at most). That timing
       does not follow a swap, and the result is not timed again before it
       is written. On the release layout the floor was 33.2 ps, and the swap
       ended at 33.4 ps
     - about 1 mW of logic power, from a trial that swapped 55,000 cells
       and lowered their power from 15.6 to 14.7 mW
     - no floor at sign-off: a swapped path that the router held at 42 ps
       read +37.2 ps (trial A' of r11), and the release layout +40.0 ps
   * - Downsizing
     - not taken
     - the same slack as the swap, but each change needs new routing
     -
   * - Clock gating
     - not taken
     - 91.3% of the registers (10,832 of 11,858) already stand behind 194
       clock gates (``make gated-share``), and more would change the RTL
     -

The trial swap of r11 shows why the threshold lever is small here: at TT the
RVT cells save about 6% of the swapped cells' internal power at their real
slews and loads, and nothing of their switching power, while leakage at TT
is only 0.2 mW of logic. The budget therefore falls short of the 10% aim on
logic power, and the placed-cell aim rests on the first two levers.

12.5 Outcome
------------

The first layout of release 1.2 is trial B of r11: the placement's repair
kept virtual, hold repaired to 4 ps and the threshold swap in the router.
The next table compares it with release 1.1, every figure from the sign-off
command's whole runs (r10 and r11) or from ``make checks``. Section 12.6
gives the release layout of r12, which adds the clock ECO and the port
drivers to it.

.. list-table:: First layout of release 1.2 against release 1.1
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1 (r10)
     - First layout (r11)
     - Change
   * - Total power at TT, workload (mW)
     - 112.457
     - 111.952
     - -0.505
   * - Logic power, total less the SRAM group (mW)
     - 28.417
     - 27.912
     - -1.8%
   * - Internal / switching / leakage (mW)
     - 43.477 / 13.476 / 1.504
     - 43.222 / 13.322 / 1.408
     -
   * - Clock / sequential / combinational group (mW)
     - 4.263 / 6.878 / 17.275
     - 4.608 / 6.677 / 16.627
     -
   * - Placed cells
     - 75,389
     - 73,359
     - -2.7%
   * - Setup buffers / hold delay cells
     - 10,337 / 4,198
     - 6,214 / 2,367
     - -4,123 / -1,831
   * - Clock tree buffers
     - 743
     - 976
     - +233
   * - SLVT share of cells
     - 18.0%
     - 13.3%
     -
   * - Wire length (um)
     - 544,491
     - 536,123
     - -1.5%
   * - Setup at SS (ps)
     - +43.0
     - +40.0
     - at the bar
   * - Stage-slack spread (ps)
     - 204.7
     - 145.1
     - met

The threshold swap moved 56,046 cells, and the SLVT share fell from
18.0% to 13.3%. Logic power fell by 0.505 mW (1.8%), short of the 10% aim.
The combinational and sequential groups fell by 0.85 mW, near the budget's
1 mW, but the larger clock tree that the virtual placement repair brings
took 0.35 mW of it back. At TT an RVT cell saves only about 6% of an LVT
cell's internal power at its real slews and loads, and nothing of its
switching power, so the threshold lever cannot reach 10% here. What limits
the aim further is the clock tree and the Newton step's 13.6 mW, which only
a smaller tree or RTL changes would reduce. The placed cells fell
by 2,030 (2.7%), short of the 5% aim: setup buffers fell by 4,123
and hold cells by 1,831, while the slew repair after placement bought 4,310
buffers that the placement's own repair had bought before, and the tree 233
more. Wire length fell by 1.5%, from 544,491 to 536,123 um, which meets its aim.

12.6 Release layout
-------------------

The first layout missed two bars of the release, the clock slew and the
views' distance from the routed netlist. Run r12 found their causes on the
routed layout and mended them in the ECO: a second driver for three clock
nets whose gates, buffers and SRAM clock buffers lay far apart, one SRAM
clock buffer moved toward its pin, and a ``BUFx4f`` for each output that a
weaker buffer drove; the swap now leaves the cells on port paths at their
flavour (``runs/r12_clock_eco.rst``). The placement and the clock tree are those of
r11. The table compares the release layout with the first one and with
release 1.1, from the sign-off command's whole runs and ``make checks``.

.. list-table:: Release layout (r12) against the first layout (r11) and release 1.1 (r10)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1 (r10)
     - First layout (r11)
     - Release 1.2 (r12)
   * - Total power at TT, workload (mW)
     - 112.457
     - 111.952
     - 111.992
   * - Logic power, total less the SRAM group (mW)
     - 28.417
     - 27.912
     - 27.953
   * - Clock / sequential / combinational group (mW)
     - 4.263 / 6.878 / 17.275
     - 4.608 / 6.677 / 16.627
     - 4.632 / 6.695 / 16.625
   * - Swapped cells
     - none
     - 56,046
     - 53,660
   * - Placed cells
     - 75,389
     - 73,359
     - 73,428
   * - Setup buffers / hold delay cells
     - 10,337 / 4,198
     - 6,214 / 2,367
     - 6,214 / 2,433
   * - SLVT share of cells
     - 18.0%
     - 13.3%
     - 13.1%
   * - Wire length (um)
     - 544,491
     - 536,123
     - 536,446
   * - Setup at SS (ps)
     - +43.0
     - +40.0
     - +40.0
   * - Clock slew, SS / TT / FF (ps)
     - 56.0 / 44.1 / 41.1
     - 59.0 / 49.4 / 46.2
     - 50.7 / 42.2 / 40.9
   * - Views' distance, slow / fast (ps)
     - 1.51 / 0.83
     - 1.81 / 1.02
     - 0.98 / 0.74
   * - Stage-slack spread (ps)
     - 204.7
     - 145.1
     - 144.9

Logic power rose by 0.04 mW over the first layout, which has 2,386 fewer
swapped cells, because the cells on port paths keep their flavour, three
more clock drivers, 171 larger port drivers and 66 more hold delay cells;
how the rise divides among them was not measured. Against release 1.1
logic power fell by 0.464 mW (1.6%) and the placed cells by 1,961 (2.6%),
both short of their aims for the reasons of section 12.5. Wire length fell
by 1.5%, which meets its aim.

The ECO resized 171 output drivers to ``BUFx4f``, and its hold repair, which
runs after it, resized 59 of them back to ``HB1xp67`` for hold. The next
table gives the drivers of the release layout's 224 outputs, read from its
database. The hold delay cells are those that ``eco/hold_cells.py`` finds
inserted by the hold repair in the stage databases and logs of r12.

.. list-table:: Output drivers of the release layout (r12)
   :header-rows: 1
   :widths: 60 20

   * - Driver
     - Outputs
   * - Buffer of ``BUFx4`` strength or more
     - 131
   * - Port buffer ``HB1xp67``, resized back by the hold repair
     - 59
   * - Hold delay cell ``HB1xp67``
     - 25
   * - Tie cell of a constant output
     - 8
   * - Inverter ``INVx1``
     - 1

The comment of ``flow/port_drivers.tcl`` gives the placement's repair, kept
virtual, as the reason why the port buffers stay at ``HB1xp67``. That cause
was not measured, and release 1.1, whose placement kept its repair, also
drove 136 outputs with ``HB1xp67``. What was measured is the count alone:
160 of the 224 outputs on the r11 layout, whose port paths had slack that no
repair spent on the buffer.
