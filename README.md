# lens_warper: lens-distortion warper, ASAP7 block

`lens_warper` bends the rendered fill and key of a virtual-studio graphics
inserter into the tracked camera's lens distortion. For each pixel of a
32 x 16 output tile it solves the inverse of a radial and tangential lens
model with one Newton step from its left neighbour's solution, fetches the
source window into an SRAM cache and filters it with a separable Catmull-Rom
kernel, at one pixel every four cycles of a 1.0625 GHz clock. It is one flat
ASAP7 block with ten SRAM macros. The specification is `doc/plan.rst` and
`doc/interface.rst`.

![Layout, cells coloured by unit](doc/figures/layout.png)

The picture shows the final layout of commit 636ee61: the Newton step
(orange) at the west and over the north band, the coordinate SRAMs and the
four bank pairs of the source cache in one row, the filter rows (blue) in the
channels and the south band. It is drawn by `scripts/picture_units.py`.

## Status

The RTL is frozen at commit 636ee61 (`runs/r07_frozen_signoff.rst`). At 54%
starting utilization in a 4:1 strip its synthesized area gives a core of
502.416 x 125.280 um (62,943 um2) and a die of 506.736 x 129.600 um
(65,673 um2).

The sign-off command gives **SIGNOFF PASS** (28 checks) on the layout of that
commit, in run r07. The block is still **not signed off**, because one target
that the project's own scripts measure is missed after three attempts: the
routed worst slacks of the Newton and filter pipeline stages spread over
254.4 ps against 150 ps (`runs/r04_stage_balance.rst`,
`runs/r06_stage_balance_third.rst`). The placed cell count also stands well
above the requirements' estimate, and the clock is built by the tree builder
rather than as a trunk. These items stand in `signoff/pending` with their
figures and causes, as does a locked limit (cells = 104000) that misstates
the requirements' 52,000. All figures below come from r07 and from the
project's own checks on the same layout. `make signoff` in a fresh clone
rebuilt that layout with the same figures and gave SIGNOFF PASS again (29
checks, the record check among them), with only the stage-slack check
failing.

| Target (requirements) | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, 5% OCV, 28 ps uncertainty | >= 0 | +28.4 ps | r07, slack |
| Hold at SS / FF | >= 0 | +24.5 / +9.7 ps | r07, slack |
| Shift mode, setup at SS / hold at FF | >= 0 | +3,305 / +9.7 ps | r07, slack |
| Throughput, sustained workload | <= 4.0 cycles/pixel | 4.0000 | r07, bench |
| Newton loop, guess in to solution back | <= 64 cycles | 31 | `make newton-loop` |
| SLVT share of cells | <= 25% | 13.2% | `make checks` |
| Static IR drop per rail | <= 3% | 1.37% (estimate) | r07, ir |
| Stage slack spread, Newton and filter | <= 150 ps | **254.4 ps (missed)** | `make checks` |
| Clones of coefficient and weight registers | report | 123 copies of 37 registers, largest fanout 46 before, 12 left | `make checks` |
| Placed cells (estimate) | about 52,000 | **75,221** (59,474 synthesized) | r07, placement |
| Starting utilization, 4:1 strip | 54% | 53.98%, core 502.4 x 125.3 um | `make check-floorplan` |
| Final utilization | | 58.0% | r07, placement |
| Routing layers | signals M1 to M7 | M2 to M7 used, nothing above M7 | r07, routing |
| DRC beyond a stock block, LVS | 0, pass | 0, pass | r07, drc, lvs |
| Router violations, antennas | 0 | 0, no rules in the kit | r07 |
| Clock latency and skew, clk_core (SS) | | 339 ps, 24.9 ps | r07, clocks |
| Port registers against the mean arrival | | 13.7 ps | r07, clocks |
| Power, workload at TT | | 112.0 mW (84.0 mW SRAM, estimate) | r07, power |
| Coverage, lines / branches | >= 90% | 99.6% / 99.4% | r07, coverage |
| Mutants caught, all / control | >= 85% / 70% | 93.3% / 90.0% | r07, mutants |
| Scan chains | every chain shifts | 20 chains of 574 to 830 flops | `make scan-shift` |
| Four-state reset | no control output unknown | none, RTL and final netlist | `make reset-xcheck` |

The SRAM views are typical-only abstracts, so every figure that rests on them
(SRAM timing, SRAM power, IR drop) is an estimate. Flat timing across a
hierarchy does not apply: the block is flat. The equivalence proof in CI runs
on a flow variant without register cloning, because the equivalence tool
pairs no register copies; the sign-off command's equiv and rtl checks prove
the cloned final netlist. The constraints set no slew limit on clock paths,
so no clock-slew check of the project's own applies; the sign-off command's
clocks check holds the clock-pin slew (24.9 ps at TT against 60 ps).

## Building and testing

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with
the ASAP7 platform, Verilator, Python 3 with the `klayout` module, and the
synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, which also gives their versions and the step each runs.
`build/` holds every result and may be a link to a larger disk.

| Command | What it does |
|---|---|
| `make test` | the landing checks: model self-checks, cases up to date, sign-off's lock, design, bench, coverage and mutant checks, the Newton loop, the four-state reset, the flow through global placement with its checks, equivalence, the early sign-off and the floorplan targets (`.ci/run` calls it) |
| `make signoff` | the layout from RTL to the ECO, views and picture, the project's own checks, then the sign-off command whole |
| `make views` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC in `build/views/` |
| `make cases` | the testbench cases from the reference model |

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/`, `tests/` | top-level testbench, cases written by the model, own benches and cell models |
| `model/` | bit-exact reference model and case generator |
| `constraints/` | SDC by mode |
| `flow/`, `scripts/` | layout hooks and the project's own checks |
| `tools/` | the tool layer: synthesis script, tool commands, versions |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, review, integration notes |
| `runs/` | run table and records |
