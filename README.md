# lens_warper: lens-distortion warper, ASAP7 block

`lens_warper` bends the rendered fill and key of a virtual-studio graphics
inserter into the tracked camera's lens distortion. For each pixel of a
32 x 16 output tile it solves the inverse of a radial and tangential lens
model with one Newton step from its left neighbour's solution, fetches the
source window into an SRAM cache and filters it with a separable Catmull-Rom
kernel, at one pixel every four cycles of `clk_core`. It is one flat ASAP7
block with ten SRAM macros, in two speed grades of the same function, ports,
pins and outline. The specification is `doc/plan.rst` and
`doc/interface.rst`, and the chip team's notes are `doc/integration.rst`.

![Layout of the 1.2 GHz grade, cells coloured by unit](doc/figures/layout.png)

The picture shows the routed layout of release 1.5, the 1.2 GHz grade: the
Newton step (orange) in the west logic and along the south band under the
coordinate SRAMs, the tile sequencer, parameter transfer and source map in
the north-west, the coordinate SRAMs and the four bank pairs of the source
cache in one row, and the filter (blue) in the channels and the south band.
The 31 spare groups are marked magenta. It is drawn by
`scripts/picture_units.py`.

## Grades

| Grade | Release | `clk_core` | Pixel rate | Layout of commit | Rebuilt by |
|---|---|---|---|---|---|
| 1.2 GHz | 1.5 | 833.333 ps | 300 Mpixel/s | fac28e8 | `make signoff` (the working tree) |
| 1.0625 GHz | 1.4 | 941.176 ps | 266 Mpixel/s | ce3707a | `make rel14`, from commit e3349fa |

Both grades have the same function bit for bit (register `BORDER`, ERROR
at `0x00C`, `ID` = `0x4C445703`), ports, pin shapes, pin order, outline and
abstract, so the chip takes either with no floorplan change. For the chip
team they differ in their timing views (`views/g1200/` and
`views/eco14/`), clock insertion delay and power (`doc/integration.rst`
sections 1.2, 3.3 and 6). `ID` does not tell them apart.

## Status

**Release 1.5, the 1.2 GHz grade, is signed off: SIGNOFF PASS.** The
grade keeps release 1.4's function and pins and closes `clk_core` at
833.333 ps with register copies on three select signals, a two-stage
rounding in the source map and a flow whose repairs time sign-off's
parasitics (`doc/plan.rst` section 15, `runs/r15_grade1200.rst`). Release
1.4, the 1.0625 GHz grade, is rebuilt from its own commit with its DEF
digest (802cc4ba) and passes its own sign-off configuration again.

The sign-off command gives SIGNOFF PASS on the grade in the recording run
of r15 (30 checks), in `make signoff` from a fresh clone of commit 1ae7180
with `build/` a new link (31 checks, `record` among them, and all 40 of its
own steps; in the same run release 1.4 was rebuilt with its DEF digest and
`signoff/lens_warper_eco14.toml` passed with 31 checks), and in the release
run with `--release` and a second recording run in that clone, brought to
the last code commit (31 checks with `--release`, every release bar applied,
and 30 checks with the same figures on `--record`). The figures below come from the
recording run on the layout of commit fac28e8, which the fresh clone
rebuilt with the same DEF digest (f65eda10); later commits change records,
checks and documents only. Release 1.4's figures are those of r14. The SRAM views are typical-only abstracts, so every figure that
rests on them (SRAM timing, SRAM power, IR drop) is an estimate.

| Target (requirements) | Limit | 1.2 GHz grade (r15) | Release 1.4 (r14) | Source |
|---|---|---|---|---|
| Setup at SS, 5% OCV, 28 ps uncertainty | >= 0; bar +20.0 ps (1.4: +40.0) | +27.2 ps | +47.9 ps | slack |
| Hold at SS / TT / FF, both modes | >= 0; bar 1 ps (plan 9.4) | +29.6 / +16.5 / +11.1 ps | +30.8 / +18.1 / +11.6 ps | slack |
| Hold in the repairs' timing, every endpoint | margin of plan 9.4 | worst 29.6 / 16.5 / 11.1 ps | worst 30.8 / 18.1 / 11.6 ps | `make hold-margin` |
| Shift mode, setup at SS / hold at FF | >= 0 | +3,368 / +11.1 ps | +3,162 / +11.6 ps | slack |
| Throughput, sustained workload | <= 4.0 cycles/pixel | 4.0 (300 Mpixel/s) | 4.0 (266 Mpixel/s) | bench |
| Newton loop, guess in to solution back | <= 64 cycles | 30 | 30 | `make newton-loop` |
| SLVT share of cells | <= 25% | 15.59% | 13.05% | `make checks` |
| Static IR drop per rail | <= 3% | 1.12% (estimate) | 0.98% (estimate) | ir |
| Stage slack spread, Newton and filter | <= 150 ps | 68.4 ps (17.4 to 85.9 ps) | 89.6 ps | `make stage-slack` |
| Copies of coefficient and weight registers | from placed timing, reported | none needed: all 319 met their slack at placement; largest fanout 36 at placement, 12 in the final netlist | 61 copies; largest fanout 43 before, 13 left | `make checks` |
| Cells, synthesis / placed | <= 104,000 | 61,942 / 76,501 (372 spares) | 60,744 / 74,540 | synthesis, placement |
| Die area | <= 65,673 um2 | 65,673 um2 | 65,673 um2 | goals |
| Frozen against release 1.4 | ports, pins, pin order, outline | pass | | frozen |
| Abstract against release 1.4's | same size and pins | 436 pins, the same | | `make lef-compare` |
| Equivalence with synthesis and with the RTL | pass | pass, pass | pass, pass | equiv, rtl |
| Gate simulation, every bench run | pass | pass | pass | gatesim |
| DRC beyond a stock block, LVS | 0, pass | 0, pass | 0, pass | drc, lvs |
| Clock slew at every clock pin, SS / TT / FF | <= 60 ps (SDC) | 49.4 / 41.9 / 39.8 ps | 50.7 / 43.1 / 40.9 ps | `make clock-slew` |
| clk_core insertion at the flops, SS (least / mean / greatest) | | 338.9 / 355.6 / 374.4 ps, skew 35.5 ps | 337.4 / 355.0 / 374.2 ps, skew 36.8 ps | `make clock-tree` |
| Port registers against the mean arrival | sign-off bar | 11.0 ps | 13.0 ps | clocks |
| Power, workload at TT | figure | 119.80 mW at 300 Mpixel/s, 0.399 nJ a pixel | 112.13 mW at 266 Mpixel/s, 0.422 nJ a pixel | power |
| Logic power (total less the SRAM group) | figure | 32.04 mW | 28.09 mW | power |
| Coverage, lines / branches | >= 90% | 99.87% / 99.69%, two lines and two branches named below | 99.87% / 99.69% | coverage |
| Mutants caught, all / control | >= 85% / 70% | 93.3% / 90.0% of the new draw | 93.3% / 90.0% | mutants |
| Liberty views against the routed netlist, SS / FF | within tolerance | worst 1.29 / 0.71 ps apart | 1.13 / 0.75 ps | `make views-check` |
| Scan chains | every chain shifts | 20 chains of 585 to 858 flops | 20 chains of 579 to 858 flops | `make scan-shift` |
| Four-state reset | no control output unknown | none, RTL and final netlist | the same | `make reset-xcheck` |

The grade's power is 7.7 mW above release 1.4's at a 12.9% higher clock,
and its energy a pixel 5.4% lower, because the SRAM estimates of the
requirements (54 mW) do not scale with the clock. The sign-off figure holds
the ten SRAMs twice over: the power that their Liberty gives on the clock
pin, and the per-macro estimates, which the locked limits add on top. Logic
power is the total less the SRAM group.

The bench reaches every line and branch of the RTL but two of each. In
`rtl/fetch_engine.v` line 240 (and its assignment, line 241) a window's top
row at or below the source frame's last row is clamped to that row; no case
of the bench puts a whole window below the frame. In
`rtl/tile_sequencer.v` line 186 the last `else if` has no arm for a clock
edge with none of its three conditions, which the clock gate of those
registers only passes with `scan_en` high. Four mutants of the new draw
survive the bench, none in the new logic and the same as release 1.4's:
mutants 14 and 94 change no output that the specification defines
(`runs/r09_closing_signoff.rst`), mutant 90 is caught by `make newton-fifo`
and mutant 27 by `make newton-saturation`.

The equivalence proof in CI runs on a flow variant without register copies.
The sign-off command's equiv check proves the final netlist against the
synthesis, and its rtl check compares the final netlist with the RTL, 1,604
of 38,639 compare points by 20,000 random cycles. The DRC deck runs on the
windows that the command draws, so the DRC figure of 0 covers those windows.

## Building and testing

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with
the ASAP7 platform, OpenSTA, Verilator, Python 3 with the `klayout` module,
and the synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, which also gives their versions and the step each runs.
The Makefile takes the flow scripts' folder from the environment variable
`FLOW_HOME`, which the installed flow sets; a shell without it stops at
synthesis. `build/` holds every result and may be a link to a larger disk.
The flow repeats exactly at eight threads, the default of `NUM_CORES`; a
build at another count gives another layout. The checkout needs its
history, because `make rel14` extracts release 1.4's commit with `git
archive`.

| Command | What it does |
|---|---|
| `make test` | the landing checks: model self-checks, both case sets up to date, sign-off's lock, design, bench, coverage and mutant checks on the grade, the Newton loop, the unit benches of the guess FIFO, the Newton step's saturation, the fetch engine's addresses (mutant 110) and the coordinate ring's writes, with their probes, the four-state reset, the flow through global placement with its checks, equivalence of that flow's netlist, the early sign-off and the floorplan targets (`.ci/run` calls it) |
| `make signoff` | release 1.4 rebuilt from its commit with its DEF digest and its sign-off configuration run once, then the grade: layout, gate on sign-off's parasitics (setup bar, slew, hold margin) with probes, views, picture, abstract against release 1.4's, spare reach, the project's own checks (stage slack and its three probes, clock slew, clock tree, views, density, unit benches and their probes, scan, reset), the sign-off command whole, then the router's hold optimism |
| `make vtswap`, `make views` | the grade's layout in `build/layout/`; GDS, LEF, Liberty at SS and FF, netlist, SPEF and hand-off SDCs in `build/views/` |
| `make rel14`, `make rel14-signoff` | release 1.4 from commit e3349fa in `build/rel14/`, stopped unless its DEF digest is 802cc4ba; its sign-off configuration on that layout |
| `make rel14-at-833` | release 1.4's routed netlist timed at 833.333 ps (`doc/rel14_at_833.rst`) |
| `make timing-gate`, `hold-margin`, `hold-optimism`, `spare-grid`, `lef-compare`, `clock-tree` | the written netlist timed at every corner and mode against the bars, every endpoint's hold against the margin, the router's hold against sign-off's, the spares' reach, the abstract against release 1.4's, clock insertion and skew |
| `make stage-table` | the stage table page from the last stage check and the flow's records |
| `make cases`, `make border-cases` | the testbench cases from the reference model, release 1.2's and the key border ones |

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of the 1.2 GHz grade, one module per file |
| `tb/`, `tests/` | top-level testbench (release 1.4's), cases written by the model, own benches, cell models and probe inputs |
| `eco/` | key border cases of release 1.3, release 1.4's design file, the gate and hold checks |
| `model/` | bit-exact reference model and case generator |
| `constraints/` | SDC by mode, one functional SDC for both grades |
| `flow/`, `scripts/` | layout hooks and the project's own checks |
| `tools/` | the tool layer: synthesis script, tool commands and settings, versions |
| `views/` | committed LEF and Liberty views of the grade in `views/g1200/` and of release 1.4 in `views/eco14/` (generated) |
| `signoff/` | sign-off configurations of both grades, locked limits |
| `doc/` | specification, interface, review, integration notes, stage table, release |
| `runs/` | run table and records |
