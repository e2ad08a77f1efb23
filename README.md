# lens_warper: lens-distortion warper, ASAP7 block

`lens_warper` bends the rendered fill and key of a virtual-studio graphics
inserter into the tracked camera's lens distortion. For each pixel of a
32 x 16 output tile it solves the inverse of a radial and tangential lens
model with one Newton step from its left neighbour's solution, fetches the
source window into an SRAM cache and filters it with a separable Catmull-Rom
kernel, at one pixel every four cycles of `clk_core`. It is one flat ASAP7
block, built as three designs of the same function, ports, pins and outline.
The specification is `doc/plan.rst` and `doc/interface.rst`, and the chip
team's notes are `doc/integration.rst`.

![Layout of the 256x128-cache derivative, cells coloured by unit and macros named](doc/figures/layout.png)

The picture shows the routed layout of release 1.6, the derivative whose
source cache is built of `fakeram_256x128` macros alone: the Newton step
(orange) in the west logic and the north band at the west end, the tile
sequencer, parameter transfer and source map in the south-west, the two
coordinate SRAMs and the sixteen cache halves in one row (each half of a
bank A facing the same half of bank B across an 8 um channel), and the
filter (blue) in the channels and the south band. The 32 spare groups are
marked magenta. It is drawn by `scripts/picture_units.py`.

## Designs

| Design | Release | SRAM macros | `clk_core` | Layout of commit | DEF digest | Rebuilt by |
|---|---|---|---|---|---|---|
| 256x128-cache derivative | 1.6 | 18 x `fakeram_256x128` | 833.333 ps | 98f296c | 046ab66d | `make views` (the working tree, `LW_CACHE_M128`) |
| 1.2 GHz grade | 1.5 | 2 x `fakeram_256x128`, 8 x `fakeram7_256x256` | 833.333 ps | fac28e8 | f65eda10 | `make rel15`, from commit 2657651 |
| 1.0625 GHz grade | 1.4 | as release 1.5 | 941.176 ps | ce3707a | 802cc4ba | `make rel14`, from commit e3349fa |

All three have the same function bit for bit (register `BORDER`, ERROR at
`0x00C`, `ID` = `0x4C445703`), ports, pin shapes, pin order, outline and
abstract, so the chip takes any of them with no floorplan change. The RTL is
one source: the define `LW_CACHE_M128`, which `design_m128.json` and the
Makefile's `RTL_DEFINES` set, makes each cache bank two 256x128 halves
(`rtl/cache_ram.v`). For the chip team the designs differ in their macro
list, timing views (`views/m128/`, `views/g1200/`, `views/eco14/`), clock
insertion delay and power (`doc/integration.rst` sections 1.2 and 6). `ID`
does not tell them apart.

## Status

**Release 1.6, the derivative, is signed off: SIGNOFF PASS.** `make
signoff` in a fresh clone of commit 98f296c with `build/` a new link passed
all 54 of its own steps: release 1.4 rebuilt with its DEF digest (802cc4ba)
and `signoff/lens_warper_eco14.toml` SIGNOFF PASS, release 1.5 rebuilt with
its digest (f65eda10) and `signoff/lens_warper_1200.toml` SIGNOFF PASS with
the working tree's RTL built without the define, and the derivative rebuilt
with the working tree's digest (046ab66d) and `signoff/lens_warper_m128.toml`
SIGNOFF PASS (31 checks, `frozen` and `record` among them). The clone,
brought to commit 83c6d2b (documents and the emptied pending list only),
then gave SIGNOFF PASS with `--release` (31 checks, every release bar
applied) and with `--record` (30 checks, `runs/signoff.csv` unchanged).

The figures below are from the recording run of r16 on the layout of
commit 98f296c (DEF digest 046ab66d) and the project's own checks on it;
release 1.5's are those of r15. The SRAM views are typical-only abstracts,
so every figure that rests on them (SRAM timing, SRAM power, IR drop) is an
estimate.

| Target (requirements) | Limit | Release 1.6 (r16) | Release 1.5 (r15) | Source |
|---|---|---|---|---|
| Setup at SS, 5% OCV, 28 ps uncertainty | >= 0; bar +20.0 ps | +30.1 ps | +27.2 ps | slack |
| Hold at SS / TT / FF, both modes | >= 0; bar 1 ps (plan 9.4) | +25.3 / +16.1 / +8.7 ps | +29.6 / +16.5 / +11.1 ps | slack |
| Hold in the repairs' timing, every endpoint | 3 ps margin of plan 9.4 | held; reserves 0.69 / 0.68 / 0.71 ps | held | `make hold-margin`, `hold-optimism` |
| Shift mode, setup at SS / hold at FF | >= 0 | +3,352 / +8.7 ps | +3,368 / +11.1 ps | slack |
| Throughput, sustained workload | <= 4.0 cycles/pixel | 4.0 (300 Mpixel/s) | 4.0 | bench |
| Newton loop, guess in to solution back | <= 64 cycles | 30 | 30 | `make newton-loop` |
| SLVT share of cells | <= 25% | 19.47% | 15.59% | `make checks` |
| Static IR drop per rail | <= 3% | 1.27% (estimate) | 1.12% | ir |
| Stage slack spread, Newton and filter | <= 150 ps | 60.0 ps | 68.4 ps | `make stage-slack` |
| Copies of coefficient and weight registers | from placed timing, reported | none: all 319 met their slack at the first placement; largest fanout 36 there, 13 in the final netlist | none; 36 and 12 | `make checks` |
| Cells, synthesis / placed | <= 104,000 | 61,450 / 75,026 (384 spares) | 61,942 / 76,501 | synthesis, placement |
| Die area | <= 65,673 um2 | 65,673 um2 | 65,673 um2 | goals |
| Frozen against release 1.5 (1.5 against 1.4) | ports, pins, pin order, outline | pass | pass | frozen |
| Abstract against release 1.5's | same size and pins | 436 pins, the same | | `make lef-compare` |
| Equivalence with synthesis and with the RTL | pass | pass, pass | pass, pass | equiv, rtl |
| Gate simulation, every bench run | pass | pass | pass | gatesim |
| DRC beyond a stock block, LVS | 0, pass | 0, pass | 0, pass | drc, lvs |
| Clock slew at every clock pin, SS / TT / FF | <= 60 ps (SDC) | 47.0 / 40.5 / 38.7 ps | 49.4 / 41.9 / 39.8 ps | `make clock-slew` |
| clk_core insertion at the flops, SS (least / mean / greatest) | | 368.2 / 380.0 / 400.0 ps, skew 31.8 ps | 338.9 / 355.6 / 374.4 ps, skew 35.5 ps | `make clock-tree` |
| Power, workload at TT | figure | 147.20 mW at 300 Mpixel/s, 0.491 nJ a pixel | 119.80 mW, 0.399 nJ | power |
| Logic power / SRAM group | figure | 32.61 / 114.59 mW | 32.03 / 87.76 mW | power |
| Coverage, lines / branches | >= 90% | 99.87% / 99.69%, lines named below | 99.87% / 99.69% | coverage |
| Mutants caught, all / control | >= 85% / 70% | 93.3% / 90.0% of a draw with a wrapper mutant | 93.3% / 90.0% | mutants |
| Liberty views against the routed netlist | within tolerance | 0 arcs over, worst 1.18 / 0.65 ps at SS / FF | 1.29 / 0.71 ps | `make views-check` |
| Scan chains | every chain shifts | 20 chains of 585 to 858 flops | 20 of 585 to 858 | `make scan-shift` |
| Four-state reset | no control output unknown | none, RTL and final netlist | the same | `make reset-xcheck` |
| Spare reach, every placed cell | <= 70 um | 62.1 um | 62.9 um | `make spare-grid` |
| Placed slack at SS (judged before routing) | about 5% of the period | -62.4 ps (7.5%), open | -55.7 ps (6.7%) | flow |
| Global routing overflow before the detailed route | none | 2 tracks on 2 edges, open | 12 on 12 | flow |

The derivative's power is 27.4 mW above release 1.5's: the logic takes
within 0.6 mW of the grade's, and the eighteen macros take 26.8 mW more than
ten by their Liberty, which charges every macro the same clock energy
whatever its size. The requirements' SRAM estimate is 54 mW for both, and
the limits add it on top of the Liberty's figure (`doc/plan.rst` section
16.4).

Open items and weaknesses of release 1.6:

* The layout placed at -62.4 ps, 7.5% of the period, on the chroma weights
  of the filter control into the filter rows and the sum stage of
  `u_mult_poly`, and global routing left two tracks over capacity on two M2
  edges in the Newton step's cluster over coordinate SRAM 0. Both close in
  the detailed route and the repairs (sign-off setup +30.1 ps, 0 router
  violations), but neither meets the rule to judge at placement. Nine
  floorplans were tried (`doc/plan.rst` section 16.5, `runs/r16_derivative_m128.rst`).
* The locked block testbench reaches every line and branch of the RTL but
  two of each: `rtl/fetch_engine.v` lines 240 and 241 (a window wholly
  below the frame), now reached by the unit bench `make fetch-edges`
  (`tests/unit/fetch_edges_tb.v`), and `rtl/tile_sequencer.v` line 186, an
  `else` that the clock gate passes only with `scan_en` high. The four
  surviving mutants are release 1.4's: 14 and 94 change no defined output,
  90 is caught by `make newton-fifo` and 27 by `make newton-saturation`.
* The two halves of a bank take SRAM clocks from branches of their own, up
  to 42.4 ps apart in the clock tree stage's estimate; each half is timed at
  its own pin, and no bound is set.
* Sign-off's rtl check compares a sample of points by random cycles, and
  its DRC deck runs on the windows that it draws.

## Building and testing

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with
the ASAP7 platform, OpenSTA, Verilator, Python 3 with the `klayout` module,
and the synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, which also gives their versions and the step each runs.
The Makefile takes the flow scripts' folder from the environment variable
`FLOW_HOME`, which the installed flow sets; a shell without it stops at
synthesis. `build/` holds every result and may be a link to a larger disk.
The flow repeats exactly at eight threads, the default of `NUM_CORES`; a
build at another count gives another layout, so a build folder keeps the
count of its first stage and a make at another count stops (`make
thread-guard-probe` shows it). The checkout needs its history, because `make
rel14` and `make rel15` extract their releases' commits with `git archive`.

| Command | What it does |
|---|---|
| `make test` | the landing checks: model self-checks, both case sets up to date, sign-off's lock, design, bench, coverage and mutant checks on the derivative and its bench on release 1.5's memory set, the Newton loop, the cache bank and fetch edge unit benches and the review's probes, the unit benches of the guess FIFO, the Newton step's saturation, the fetch engine's addresses (mutant 110) and the coordinate ring's writes, with their probes, the four-state reset, the flow through global placement with its checks, equivalence of that flow's netlist, the early sign-off and the floorplan targets (`.ci/run` calls it) |
| `make signoff` | release 1.4 and release 1.5 rebuilt from their commits with their DEF digests and their sign-off configurations run once each, then the derivative: layout, gate on sign-off's parasitics (setup bar, slew, hold margin) with probes, views, picture, abstract against release 1.5's, spare reach, the project's own checks (stage slack and its three probes, clock slew, clock tree, views, density, unit benches and their probes, scan, reset), the sign-off command whole, then the router's hold optimism |
| `make vtswap`, `make views` | the derivative's layout in `build/layout/`; GDS, LEF, Liberty at SS and FF, netlist, SPEF and hand-off SDCs in `build/views/` |
| `make rel14`, `make rel14-signoff` | release 1.4 from commit e3349fa in `build/rel14/`, stopped unless its DEF digest is 802cc4ba; its sign-off configuration on that layout |
| `make rel15`, `make rel15-signoff` | release 1.5 from commit 2657651 in `build/rel15/`, stopped unless its DEF digest is f65eda10, and that DEF without its 256x256 macros for the derivative's frozen check; `signoff/lens_warper_1200.toml` on that layout |
| `make floorplan-picture` | the floorplan stage drawn with the macros named (`doc/figures/floorplan_m128.png`) |
| `make rel14-at-833` | release 1.4's routed netlist timed at 833.333 ps (`doc/rel14_at_833.rst`) |
| `make timing-gate`, `hold-margin`, `hold-optimism`, `spare-grid`, `lef-compare`, `clock-tree` | the written netlist timed at every corner and mode against the bars, every endpoint's hold against the margin, the router's hold against sign-off's, the spares' reach, the abstract against release 1.5's, clock insertion and skew |
| `make stage-table` | the stage table page from the last stage check and the flow's records |
| `make cases`, `make border-cases` | the testbench cases from the reference model, release 1.2's and the key border ones |

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of the block, one module per file; `LW_CACHE_M128` selects the derivative's cache banks |
| `tb/`, `tests/` | top-level testbench (release 1.4's), cases written by the model, own benches, cell models and probe inputs |
| `eco/` | key border cases of release 1.3, release 1.4's design file, the gate and hold checks |
| `model/` | bit-exact reference model and case generator |
| `constraints/` | SDC by mode, one functional SDC for every design |
| `flow/`, `scripts/` | layout hooks and the project's own checks |
| `tools/` | the tool layer: synthesis script, tool commands and settings, versions |
| `views/` | committed LEF and Liberty views of the derivative in `views/m128/`, of release 1.5 in `views/g1200/` and of release 1.4 in `views/eco14/` (generated) |
| `signoff/` | sign-off configurations of the three designs, locked limits |
| `doc/` | specification, interface, review, integration notes, stage table, release |
| `runs/` | run table and records |
