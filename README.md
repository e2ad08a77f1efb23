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

The picture shows the final layout of commit 83f6f53: the Newton step
(orange) at the west and over the north band, the coordinate SRAMs and the
four bank pairs of the source cache in one row, the filter rows (blue) in the
channels and the south band. It is drawn by `scripts/picture_units.py`.

## Status

The sign-off command gives **SIGNOFF PASS** (28 checks) on the layout of
commit 83f6f53, in run r05 (`runs/r05_signoff_pass.rst`). The block is still
**not signed off**, because one target that the project's own scripts measure
is missed: the routed worst slacks of the Newton and filter pipeline stages
spread over 403.8 ps against 150 ps. The placed cell count also stands well
above the requirements' estimate, and the clock is built by the tree builder
rather than as a trunk. These items stand in `signoff/pending` with their
figures and causes. All figures below come from r05 and from the project's own
checks on the same layout.

| Target (requirements) | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, 5% OCV, 28 ps uncertainty | >= 0 | +37.6 ps | r05, slack |
| Hold at SS / FF | >= 0 | +31.2 / +10.8 ps | r05, slack |
| Shift mode, setup at SS / hold at FF | >= 0 | +3,303 / +10.8 ps | r05, slack |
| Throughput, sustained workload | <= 4.0 cycles/pixel | 4.0000 | r05, bench |
| Newton loop, guess in to solution back | <= 64 cycles | 31 | `make newton-loop` |
| SLVT share of cells | <= 25% | 15.3% | `make checks` |
| Static IR drop per rail | <= 3% | 1.13% (estimate) | r05, ir |
| Stage slack spread, Newton and filter | <= 150 ps | **403.8 ps (missed)** | `make checks` |
| Clones of coefficient and weight registers | report | 69 copies of 21 registers, largest fanout left 14 | `make checks` |
| Placed cells (estimate) | about 52,000 | **74,821** (59,190 synthesized) | r05, placement |
| Starting utilization, 4:1 strip | 54% | 53.98%, core 502.0 x 125.3 um | `make check-floorplan` |
| Final utilization | | 58.0% | r05, placement |
| Routing layers | signals M1 to M7 | M2 to M7 used, nothing above M7 | r05, routing |
| DRC beyond a stock block, LVS | 0, pass | 0, pass | r05, drc, lvs |
| Router violations, antennas | 0 | 0, no rules in the kit | r05 |
| Clock latency and skew, clk_core (SS) | | 332 ps, 27.9 ps | r05, clocks |
| Port registers against the mean arrival | | 14.3 ps | r05, clocks |
| Power, workload at TT | | 112.2 mW (84.0 mW SRAM, estimate) | r05, power |
| Coverage, lines / branches | >= 90% | 99.6% / 99.4% | r05, coverage |
| Mutants caught, all / control | >= 85% / 70% | 96.7% / 90.0% | r05, mutants |
| Scan chains | every chain shifts | 20 chains of 574 to 830 flops | `make scan-shift` |
| Four-state reset | no control output unknown | none, RTL and final netlist | `make reset-xcheck` |

The SRAM views are typical-only abstracts, so every figure that rests on them
(SRAM timing, SRAM power, IR drop) is an estimate. Flat timing across a
hierarchy does not apply: the block is flat.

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
