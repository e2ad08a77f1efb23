# lens_warper: lens-distortion warper, ASAP7 block

`lens_warper` bends the rendered fill and key of a virtual-studio graphics
inserter into the tracked camera's lens distortion. For each pixel of a
32 x 16 output tile it solves the inverse of a radial and tangential lens
model with one Newton step from its left neighbour's solution, fetches the
source window into an SRAM cache and filters it with a separable Catmull-Rom
kernel, at one pixel every four cycles of a 1.0625 GHz clock. It is one flat
ASAP7 block with ten SRAM macros. The specification is `doc/plan.rst` and
`doc/interface.rst`, and the chip team's notes are `doc/integration.rst`.

![Layout, cells coloured by unit](doc/figures/layout.png)

The picture shows the routed layout of release 1.0: the Newton step (orange)
at the west and over the north band, the coordinate SRAMs and the four bank
pairs of the source cache in one row, the filter rows (blue) in the channels
and the south band. It is drawn by `scripts/picture_units.py`.

## Status

**The block is not signed off.** The sign-off command gives SIGNOFF PASS
(29 checks) on the layout of release 1.0, both in the recording run and in
`make signoff` from a clean checkout (runs r09). One target that the
project's own scripts measure is missed: the routed worst slacks of the
Newton and filter pipeline stages spread over 410.1 ps against 150 ps. The
other stages lie within 141 ps of each other, and two stages of a few gates
each (the filter's cache read address and the Newton FIFO pointers) set the
spread. It stands in `signoff/pending` with its cause, after four attempts of
two kinds (`runs/r04_stage_balance.rst`, `runs/r06_stage_balance_third.rst`,
`runs/r08_closure.rst`). The release run of the sign-off command
(`--release`) also gives SIGNOFF PASS (30 checks); `doc/release.rst` lists
what release 1.0 contains and how to rebuild it.

The RTL is frozen at commit 636ee61. The layout and every figure below come
from commit 3b43ade (run r09). Later commits change documents and checks
only, and rebuild the same layout. Its outline of 502.416 x 125.280 um (core)
and 506.736 x 129.600 um (die) is that of RTL freeze. The SRAM views
are typical-only abstracts, so every figure that rests on them (SRAM timing,
SRAM power, IR drop) is an estimate.

| Target (requirements) | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, 5% OCV, 28 ps uncertainty | >= 0 | +40.0 ps | r09, slack |
| Hold at SS / TT / FF | >= 0 | +30.3 / +17.2 / +11.8 ps | r09, slack |
| Shift mode, setup at SS / hold at FF | >= 0 | +3,304 / +11.8 ps | r09, slack |
| Throughput, sustained workload | <= 4.0 cycles/pixel | 4.0 | r09, bench |
| Newton loop, guess in to solution back | <= 64 cycles | 31 | `make newton-loop` |
| SLVT share of cells | <= 25% | 19.1% | `make checks` |
| Static IR drop per rail | <= 3% | 0.93% (estimate) | r09, ir |
| Stage slack spread, Newton and filter | <= 150 ps | **410.1 ps (missed)** | `make stage-slack`, `doc/stages.rst` |
| Copies of coefficient and weight registers | from placed slack, reported | 34 copies of 11 of 318 registers; largest fanout 40 before, 13 left | `make checks`, `3_clones.rpt` |
| Placed cells | about 52,000 (estimate) | 74,189 (59,813 synthesized), see `doc/sizing.rst` | r09, placement |
| Die area at RTL freeze | <= 65,673 um2 | 65,673 um2 | r09, goals |
| Final utilization | | 58.0% | r09, placement |
| Routing layers | signals M1 to M7 | M2 to M7 used, nothing above M7 | r09, routing |
| DRC beyond a stock block, LVS | 0, pass | 0, pass | r09, drc, lvs |
| Clock latency and skew, clk_core (SS) | | 333 ps, 41.7 ps | r09, clocks |
| Port registers against the mean arrival | sign-off bar | 12.9 ps | r09, clocks |
| Clock slew at every clock pin, SS / TT / FF, both modes | <= 60 ps (SDC) | 54.9 / 47.0 / 44.3 ps | `make clock-slew` |
| Hold delay cells | | 3,141 (10,110 at RTL freeze) | `make checks` |
| Power, workload at TT | | 112.9 mW (84.0 mW SRAM, estimate) | r09, power |
| Coverage, lines / branches | >= 90% | 99.6% / 99.4% | r09, coverage |
| Mutants caught, all / control | >= 85% / 70% | 96.7% / 90.0% | r09, mutants |
| Liberty views against the routed netlist, SS / FF | within tolerance | worst 1.42 / 0.84 ps apart, 1,693 quantities each | `make views-check` |
| Scan chains | every chain shifts | 20 chains of 573 to 830 flops | `make scan-shift` |
| Four-state reset | no control output unknown | none, RTL and final netlist | `make reset-xcheck` |

Three mutants survive, and no check from the specification can see them:
an always-open gate that reloads equal sums in `filter_column`, the seed
FIFO's not-empty flag held at 1, which the issue timing never tests, and an
output slot that differs only in the first cycle of a core reset, when the
interface defines no output (`runs/r09_closing_signoff.rst`). Hold inside the
block should be read 4 to 6 ps worse at the chip's flat timing. The
equivalence proof in CI runs on a flow variant without register copies,
because the equivalence tool pairs no copies; the sign-off command's equiv
and rtl checks prove the final netlist with them.

## Building and testing

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with
the ASAP7 platform, OpenSTA, Verilator, Python 3 with the `klayout` module,
and the synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, which also gives their versions and the step each runs.
`build/` holds every result and may be a link to a larger disk. The flow
repeats exactly at eight threads, the default of `NUM_CORES`.

| Command | What it does |
|---|---|
| `make test` | the landing checks: model self-checks, cases up to date, sign-off's lock, design, bench, coverage and mutant checks, the Newton loop, the four-state reset, the flow through global placement with its checks, equivalence, the early sign-off and the floorplan targets (`.ci/run` calls it) |
| `make signoff` | the layout from RTL to the ECO, views and picture, the project's own checks (stage slack and its probe, clock slew, views, density, scan, reset), then the sign-off command whole |
| `make views` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and hand-off SDCs in `build/views/` |
| `make stage-table` | the stage table page from the last stage check and the flow's records |
| `make cases` | the testbench cases from the reference model |

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/`, `tests/` | top-level testbench, cases written by the model, own benches, cell models and probe inputs |
| `model/` | bit-exact reference model and case generator |
| `constraints/` | SDC by mode |
| `flow/`, `scripts/` | layout hooks and the project's own checks |
| `tools/` | the tool layer: synthesis script, tool commands and settings, versions |
| `views/` | committed LEF and Liberty views of the release layout (generated) |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, review, integration notes, stage table, release |
| `runs/` | run table and records |
