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

The picture shows the routed layout of release 1.3: the Newton step (orange)
at the west and over the north band, the coordinate SRAMs and the four bank
pairs of the source cache in one row, the filter rows (blue) in the channels
and the south band. The cells that the release 1.3 patch added are marked
white and the spare cells magenta. It is drawn by `scripts/picture_units.py`.

## Status

**Release 1.3 adds the key border mode to the signed-off layout of release
1.2 as a functional ECO.** Register `BORDER` at `0x054` holds `KEY_ZERO`:
with it set, key taps outside the source frame read zero while the fill
still repeats the edge samples, and `ID` reads `0x4C445702` (`doc/plan.rst`
section 3.6, `doc/interface.rst`). The RTL, testbench and flow of release
1.2 stay as they are; the change is `eco/rtl.patch` and `eco/tb.patch`,
applied to a copy, and the ECO stages in `eco/` patch release 1.2's routed
layout, which `make` first rebuilds from commit d6eae63 and checks against
its signed-off DEF digest. Every start cell keeps its place, and 27 groups
of spare cells are added for a later metal-only fix (`doc/plan.rst`
section 13).

The sign-off command gives SIGNOFF PASS on release 1.3 in the recording run
of r13 (30 checks), in the release run with `--release` (31 checks) and in
`make signoff` from a second fresh clone of commit c7115b8 (31 checks, and 27
of its 28 own steps, hold-optimism being the open item); the first fresh clone's
run passed every check of the command but `record`, which a new sign-off
configuration fails until its first recording run. Every
target of the requirements is met, and every bar of the release holds: setup at SS +47.9 ps (bar +40.0), hold at
every corner above the 1 ps bar, frozen, equivalence with the new synthesis
and with the new RTL, gate simulation, every bench run bit-exact, coverage
and mutants at or above release 1.2's. Every own check passes but one,
which is open in `signoff/pending`: the router reads hold up to 6.3 / 7.5 / 5.7 ps above
sign-off at SS / TT / FF, which with the views' distance exceeds the flow's
4 ps hold margin (`doc/plan.rst` section 9.4); it read as much on release
1.2 (7.8 / 6.3 / 5.6 ps), and sign-off's own hold stays above its bar.

Release 1.3 is the layout of commit 1efa2a3 (run r13,
`runs/r13_key_border_eco.rst`), and every figure below comes from it. Later
commits change documents, records and checks only and rebuild the same
layout. Release 1.2 is commit b64a987 (layout of d6eae63), release 1.1
commit 6475b2e (layout of 54dd0bf) and release 1.0 commit ec51cce (layout of
3b43ade); `doc/release.rst` says how each is rebuilt. The outline of
502.416 x 125.280 um (core) and 506.736 x 129.600 um (die) is that of RTL
freeze. The SRAM views are typical-only abstracts, so every figure that
rests on them (SRAM timing, SRAM power, IR drop) is an estimate.

| Target (requirements) | Limit | Release 1.3 | Release 1.2 | Source |
|---|---|---|---|---|
| Setup at SS, 5% OCV, 28 ps uncertainty | >= 0; bar +40.0 ps | +47.9 ps | +40.0 ps | r13, slack |
| Hold at SS / TT / FF | >= 0; bar 1 ps (plan 9.4) | +30.8 / +18.1 / +11.6 ps | +30.8 / +18.1 / +11.8 ps | r13, slack |
| Shift mode, setup at SS / hold at FF | >= 0 | +3,257 / +11.6 ps | +3,296 / +11.8 ps | r13, slack |
| Throughput, sustained workload | <= 4.0 cycles/pixel | 4.0 | 4.0 | r13, bench |
| Newton loop, guess in to solution back | <= 64 cycles | 30 | 30 | `make newton-loop` |
| SLVT share of cells | <= 25% | 13.05% | 13.1% | `make eco-checks` |
| Static IR drop per rail | <= 3% | 0.98% (estimate) | 0.98% (estimate) | r13, ir |
| Stage slack spread, Newton and filter | <= 150 ps | 89.6 ps | 144.9 ps | `make stage-slack` |
| Copies of coefficient and weight registers | from placed slack, reported | 61 copies of 20 of 318 registers; largest fanout 43 before, 13 left | the same | `make eco-checks` |
| Placed cells | about 52,000 (estimate) | 74,540, of them 351 spare cells | 73,428 | r13, placement |
| Die area at RTL freeze | <= 65,673 um2 | 65,673 um2 | 65,673 um2 | r13, goals |
| Frozen against release 1.2 | placement, pins, pin order, outline, ports, clock tree | pass: 1,212 cells added, 100 removed, 179 resized, 0 moved, 1,853 nets rerouted | | r13, frozen |
| Equivalence with the new synthesis, and with the RTL | pass | pass, pass | | r13, equiv, rtl |
| Final utilization |  | 58.3% | 58.1% | r13, placement |
| Wire length |  | 549,158 um | 536,446 um | r13, routing |
| DRC beyond a stock block, LVS | 0, pass | 0, pass | 0, pass | r13, drc, lvs |
| Clock latency and skew, clk_core (SS) |  | 333 ps, 36.1 ps | 332 ps, 32.4 ps | r13, clocks |
| Port registers against the mean arrival | sign-off bar | 13.0 ps | 13.4 ps | r13, clocks |
| Clock slew at every clock pin, SS / TT / FF, both modes | <= 60 ps (SDC); bar: release 1.2 | 50.7 / 43.1 / 40.9 ps | 50.7 / 42.2 / 40.9 ps | `make clock-slew` |
| Power, workload at TT (spares' share) |  | 112.13 mW (84.04 mW SRAM, estimate; spares 0.015 mW) | 111.99 mW | r13, power |
| Logic power (total less the SRAM group) |  | 28.09 mW (spares 0.015 mW) | 27.95 mW | r13, power |
| Coverage, lines / branches | >= 90%; bar: release 1.2 | 99.9% / 99.7% | 99.6% / 99.4% | r13, coverage |
| Mutants caught, all / control | >= 85% / 70% | 93.3% / 85.0% of the new draw | 93.3% / 85.0% | r13, mutants |
| Liberty views against the routed netlist, SS / FF | within tolerance; bar: release 1.2 | worst 1.00 / 0.75 ps apart | 0.98 / 0.74 ps | `make views-check` |
| Scan chains | every chain shifts | 20 chains of 579 to 858 flops, the 99 new flops among them | 20 chains of 579 to 830 flops | `make scan-shift` |
| Four-state reset | no control output unknown | none, RTL and final netlist | the same | `make reset-xcheck` |

Three figures of the release stand above release 1.2's by a little, each
at a named pin or arc. The clock slew at TT is 43.1 ps against 42.2 ps, at
the clock pin of `u_filter_path.u_filter_control.row_index_q[9]`, one of the
new stage-1 flops on a leaf that took four new sinks. The slow view stands
1.00 ps from the routed netlist against 0.98 ps, on the clock-to-output arc
of `ahb_hrdata[19]` (clk_fabric rise, data fall), and the fast view 0.75 ps
against 0.74 ps, on `scan_out[13]`; every quantity of both views stays
within its tolerance. Hold at FF is +11.6 ps against +11.8 ps, on the scan
input of `u_param_sync.active_height_less_two_q[7]`, a new flop. The clock
skew grew from 32.4 to 36.1 ps with the 126 new sinks. `runs/r13_key_border_eco.rst`
gives the patch by unit, the frozen figures, the worst paths through the
patch and what failed on the way.

Power is given as the sign-off command reports it and as logic power. The
sign-off figure holds the ten SRAMs twice over: the power that their Liberty
gives on the clock pin, and the 54 mW of per-macro estimates of the
requirements, which the locked limits add on top. Logic power is the total
less the SRAM group. The spare cells draw 0.015 mW, mostly their 27 clocked
flops.

Five mutants of the sign-off command's new draw survive the bench, the same
five as in release 1.2 and none in the new logic. Mutants 14 (an
always-open gate of the column totals) and 94 (an always-open output slot)
change no output that the specification defines
(`runs/r09_closing_signoff.rst`). Mutant 90 (the seed FIFO's not-empty flag
held at 1 through a clear) is caught by `make newton-fifo`, mutant 26 (one
bit of the upper limit of `y'`, numbered 25 in release 1.2) by `make
newton-saturation`, and mutant 110 (`request_load` held at 1 in the fetch
engine's address block) by `make mutant-110`.

The equivalence proof in CI runs on a flow variant without register copies,
because the equivalence tool pairs no copies; CI also proves release 1.3's
synthesis equal to its RTL. The sign-off command's equiv check proves the
final netlist against the new synthesis, copies included, and its rtl check
compares the final netlist with the new RTL, part of it by random cycles.
The DRC deck runs on the windows that the command draws, so the DRC figure of
0 covers those windows.

## Building and testing

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with
the ASAP7 platform, OpenSTA, Verilator, Python 3 with the `klayout` module,
and the synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, which also gives their versions and the step each runs.
The Makefile takes the flow scripts' folder from the environment variable
`FLOW_HOME`, which the installed flow sets; a shell without it stops at
synthesis. `build/` holds every result and may be a link to a larger disk. The flow
repeats exactly at eight threads, the default of `NUM_CORES`. The checkout
needs its history, because `make base` rebuilds the start layout from
commit d6eae63 with `git archive`.

| Command | What it does |
|---|---|
| `make test` | the landing checks: model self-checks, both case sets up to date, the patched sources, sign-off's lock, design, bench, coverage and mutant checks on release 1.3, the Newton loop, the unit benches of the guess FIFO, the Newton step's saturation and the fetch engine's addresses (mutant 110) with their probes, the four-state reset, the flow through global placement with its checks, equivalence of that flow's netlist and of release 1.3's synthesis, the early sign-off and the floorplan targets (`.ci/run` calls it) |
| `make signoff` | release 1.2's layout rebuilt from its commit, the ECO (patch, spares, repair, timing gate), views and picture, the project's own checks (the gate's probe, the patch against the new synthesis, the frozen exceptions, the spare grid, stage slack and its three probes, clock slew, views, density, unit benches and their probes, scan, reset), the sign-off command whole, then the router's hold optimism |
| `make eco-views` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and hand-off SDCs of release 1.3 in `build/eco/views/` (`make views` builds release 1.2's from this tree's frozen flow) |
| `make timing-gate`, `hold-optimism`, `patch-paths` | the written netlist timed at every corner and mode against the bars, the router's hold against sign-off's, the worst paths through the patch |
| `make stage-table` | the stage table page from the last stage check and the flow's records |
| `make power-split`, `repair-cells`, `slack-histogram`, `gated-share`, `packer-paths` | the measurements of the recovery (`doc/plan.rst` section 12) |
| `make cases`, `make border-cases` | the testbench cases from the reference model, release 1.2's and the key border ones |

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of release 1.2, one module per file |
| `tb/`, `tests/` | top-level testbench of release 1.2, cases written by the model, own benches, cell models and probe inputs |
| `eco/` | release 1.3: RTL and testbench patches, key border cases, the ECO stages and their scripts |
| `model/` | bit-exact reference model and case generator |
| `constraints/` | SDC by mode |
| `flow/`, `scripts/` | layout hooks and the project's own checks |
| `tools/` | the tool layer: synthesis script, tool commands and settings, versions |
| `views/` | committed LEF and Liberty views of release 1.2, and of release 1.3 in `views/eco/` (generated) |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, review, integration notes, stage table, release |
| `runs/` | run table and records |
