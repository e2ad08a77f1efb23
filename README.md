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

The picture shows the routed layout of release 1.1: the Newton step (orange)
at the west and over the north band, the coordinate SRAMs and the four bank
pairs of the source cache in one row, the filter rows (blue) in the channels
and the south band. It is drawn by `scripts/picture_units.py`.

## Status

**The block is not signed off.** Release 1.1 retimes the stages that set
release 1.0's stage-slack spread. The sign-off command gives SIGNOFF PASS on
its layout in the recording run (29 checks), in `make signoff` from a
clean checkout (30 checks) and in the release run with `--release`
(30 checks), all in run r10. One target that the project's own
scripts measure is still missed: the routed worst slacks of the Newton and
filter pipeline stages spread over 204.7 ps against 150 ps. The two stages
that set release 1.0's 410.1 ps, the filter's cache read address and the
Newton FIFO pointers, no longer stand at the top. The output packer's tile
and frame counters now set filter depths 18 to 22 (219.6 and 235.5 ps),
loading from the `out_ready` port through a few gates, while the other
stages lie between 30.8 and 161.2 ps. The item stands in `signoff/pending`
with the three kinds of attempt made on it: retiming of the stages that a
check by register name showed (`runs/r04_stage_balance.rst`,
`runs/r06_stage_balance_third.rst`), a placement region for the Newton step
(`runs/r08_closure.rst`), and retiming of the cache read address and the
FIFO pointers with repair margin trials (`runs/r10_retiming.rst`).
`doc/release.rst` lists what release 1.1 contains, what fell below release
1.0 and how each release is rebuilt.

Release 1.1 is the layout of commit 54dd0bf, and every figure below comes
from it (run r10). Later commits change documents and checks only and
rebuild the same layout. Release 1.0 is tag `release-1.0` (commit ec51cce),
whose figures stand in `runs/r09_closing_signoff.rst`. The outline of
502.416 x 125.280 um (core) and 506.736 x 129.600 um (die) is that of RTL
freeze. The SRAM views are typical-only abstracts, so every figure that rests
on them (SRAM timing, SRAM power, IR drop) is an estimate.

| Target (requirements) | Limit | Release 1.1 | Release 1.0 | Source |
|---|---|---|---|---|
| Setup at SS, 5% OCV, 28 ps uncertainty | >= 0 | +43.0 ps | +40.0 ps | r10, slack |
| Hold at SS / TT / FF | >= 0 | +30.0 / +18.3 / +11.8 ps | +30.3 / +17.2 / +11.8 ps | r10, slack |
| Shift mode, setup at SS / hold at FF | >= 0 | +3,275 / +11.8 ps | +3,304 / +11.8 ps | r10, slack |
| Throughput, sustained workload | <= 4.0 cycles/pixel | 4.0 | 4.0 | r10, bench |
| Newton loop, guess in to solution back | <= 64 cycles | 30 | 31 | `make newton-loop` |
| SLVT share of cells | <= 25% | 18.0% | 19.1% | `make checks` |
| Static IR drop per rail | <= 3% | 1.10% (estimate) | 0.93% | r10, ir |
| Stage slack spread, Newton and filter | <= 150 ps | **204.7 ps (missed)** | 410.1 ps | `make stage-slack`, `doc/stages.rst` |
| Copies of coefficient and weight registers | from placed slack, reported | 61 copies of 20 of 318 registers; largest fanout 43 before, 14 left | 34 of 11; 40, 13 | `make checks`, `3_clones.rpt` |
| Placed cells | about 52,000 (estimate) | 75,389 (60,436 synthesized), see `doc/sizing.rst` | 74,189 | r10, placement |
| Die area at RTL freeze | <= 65,673 um2 | 65,673 um2 | 65,673 um2 | r10, goals |
| Final utilization | | 58.1% | 58.0% | r10, placement |
| Routing layers | signals M1 to M7 | M2 to M7 carry wire, M1, M8 and M9 none | M2 to M7 | r10, routing |
| DRC beyond a stock block, LVS | 0, pass | 0, pass | 0, pass | r10, drc, lvs |
| Clock latency and skew, clk_core (SS) | | 335 ps, 35.7 ps | 333 ps, 41.7 ps | r10, clocks |
| Port registers against the mean arrival | sign-off bar | 14.5 ps | 12.9 ps | r10, clocks |
| Clock slew at every clock pin, SS / TT / FF, both modes | <= 60 ps (SDC) | 56.0 / 44.1 / 41.1 ps | 54.9 / 47.0 / 44.3 ps | `make clock-slew` |
| Hold delay cells | | 4,198 | 3,141 | `make checks` |
| Power, workload at TT | | 112.5 mW (84.0 mW SRAM, estimate) | 112.9 mW | r10, power |
| Coverage, lines / branches | >= 90% | 99.6% / 99.4% | 99.6% / 99.4% (r07) | r10, coverage |
| Mutants caught, all / control | >= 85% / 70% | 93.3% / 85.0% | 96.7% / 90.0% | r10, mutants |
| Liberty views against the routed netlist, SS / FF | within tolerance | worst 1.51 / 0.83 ps apart, 1,693 quantities each | 1.42 / 0.84 ps | `make views-check` |
| Scan chains | every chain shifts | 20 chains of 579 to 830 flops | 20 chains of 573 to 830 flops | `make scan-shift` |
| Four-state reset | no control output unknown | none, RTL and final netlist | the same | `make reset-xcheck` |

Release 1.1 holds or improves most figures of release 1.0, and these fell
below it: hold at SS (+30.0 against +30.3 ps), the static IR drop (1.10%
against 0.93%, not analysed further), the clock slew at SS (56.0 against
54.9 ps, within the SDC's 60 ps), the worst distance of the SS view from the
routed netlist (1.51 against 1.42 ps, within its tolerance), the port
registers' distance from the mean arrival (14.5 against 12.9 ps), the hold
delay cells (4,198 against 3,141) and the mutant scores (below). Each stays
inside its limit where it has one. `doc/release.rst` lists them.

Five mutants of the sign-off command's draw survive the bench, which is locked
for this release and cannot gain a test. The draw changed with the RTL, and
two of them are new to release 1.1. Mutants 14 (an always-open gate of the
column totals), 90 (the seed FIFO's not-empty flag held at 1 through a clear)
and 94 (an always-open output slot, numbered 95 in release 1.0) survived
release 1.0 too, and `runs/r09_closing_signoff.rst` gives why no output shows
them. Mutant 90 shows only if a seed is popped before its push, and `make
newton-fifo` now catches it in the FIFO alone. Mutant 25 (one bit of the upper
limit of `y'`) shows only when a Newton step saturates `y'` at the top, which
no case of the bench reaches; `make newton-saturation` catches it against the
model. Mutant 110 (`request_load` held at 1 as the condition of the fetch
engine's address block) changes no output, by reading of the RTL: that block
is clocked only through a gate whose enable holds `request_load` in every
state that takes the branch, or in reset, and the registers that the mutant
also loads during a reset are loaded again by the next fetch's clamp state
before they are read. No tool proved this.

The equivalence proof in CI runs on a flow variant without register copies,
because the equivalence tool pairs no copies. The sign-off command's equiv
check proves the final netlist against the synthesized one, copies
included, and its rtl check compares the final netlist with the RTL. That
rtl check is not a full proof: 1,628 of its 38,184 compare points rest on
20,000 random cycles in each of 64 runs. The DRC deck ran on 133 of the
die's 663 windows, which the command draws, so the DRC figure of 0 covers
those windows.

## Building and testing

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with
the ASAP7 platform, OpenSTA, Verilator, Python 3 with the `klayout` module,
and the synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, which also gives their versions and the step each runs.
`build/` holds every result and may be a link to a larger disk. The flow
repeats exactly at eight threads, the default of `NUM_CORES`.

| Command | What it does |
|---|---|
| `make test` | the landing checks: model self-checks, cases up to date, sign-off's lock, design, bench, coverage and mutant checks, the Newton loop, the unit benches of the guess FIFO and the Newton step's saturation with their probes, the four-state reset, the flow through global placement with its checks, equivalence, the early sign-off and the floorplan targets (`.ci/run` calls it) |
| `make signoff` | the layout from RTL to the ECO, views and picture, the project's own checks (stage slack and its two probes, clock slew, views, density, unit benches, scan, reset), then the sign-off command whole |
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
