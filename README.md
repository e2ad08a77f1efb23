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

The picture shows the routed layout of release 1.4: the Newton step
(orange) at the west and over the north band, the coordinate SRAMs and the
four bank pairs of the source cache in one row, the filter rows (blue) in the
channels and the south band. The spare cells are marked magenta, the eight
that release 1.4 used yellow, and the wires that it added cyan. It is drawn
by `scripts/picture_units.py`.

## Status

**Release 1.4 is a metal-only ECO on the spare cells of release 1.3.** Every
transfer to offset `0x00C`, which holds no register, gets the ERROR
response, and `ID` reads `0x4C445703` (`doc/interface.rst` sections 4.1
and 4.2, `doc/plan.rst` section 14). Release 1.3 added register `BORDER`
(the key border mode) to release 1.2 as a functional ECO. The RTL,
testbench and flow of release 1.2 stay as they are; the changes are
`eco/rtl.patch` and `eco/tb.patch`, then `eco/rtl14.patch` and
`eco/tb14.patch`, applied to a copy. `make` rebuilds release 1.2's layout
from commit d6eae63, the release 1.3 stages on it, checks that layout's DEF
digest (dc55f074), and then patches it in metal: seven spare gates carry the
new logic and one spare buffer repairs a slew that the patch caused. Every
cell keeps its master and place, fill included, and only M2 to M4 and the
vias V1 to V3 changed.

The sign-off command gives SIGNOFF PASS on release 1.4 in the recording run
of r14 (30 checks), in `make signoff` from a fresh clone of commit ce3707a
with `build/` a new link, brought to commit 1e2f780 with the recorded row
before its sign-off step (31 checks, `record` among them, and all 30 of its
own steps), and in the release run with `--release` (31 checks, every
release bar applied, after a second recording run). Every target of the
requirements is met, and every bar of the release holds: setup at SS +47.9
ps (bar +40.0), hold at every corner above the 1 ps bar and at 3 ps or more
at every endpoint in the repairs' timing,
frozen against release 1.3 with no cell added, removed, resized or moved,
equivalence with the new synthesis and with the new RTL, gate simulation,
every bench run bit-exact, coverage 99.9 / 99.7% and mutants 93.3 / 90.0%.
The router's hold optimism, open on release 1.3, is closed at its cause:
the router's own extractor, and the repairs now time sign-off's parasitics
(`doc/plan.rst` section 9.4). No item is open.

Release 1.4 is the layout of commit ce3707a (run r14,
`runs/r14_metal_eco.rst`), and every figure below comes from it. Later
commits change documents, records and checks only and rebuild the same
layout (DEF digest 802cc4ba). Release 1.3 is commit 0e991dc (layout of
1efa2a3), release 1.2 commit b64a987 (layout of d6eae63), release 1.1
commit 6475b2e (layout of 54dd0bf) and release 1.0 commit ec51cce (layout
of 3b43ade); `doc/release.rst` says how each is rebuilt. The outline of
502.416 x 125.280 um (core) and 506.736 x 129.600 um (die) is that of RTL
freeze. The SRAM views are typical-only abstracts, so every figure that
rests on them (SRAM timing, SRAM power, IR drop) is an estimate.

| Target (requirements) | Limit | Release 1.4 | Release 1.3 | Source |
|---|---|---|---|---|
| Setup at SS, 5% OCV, 28 ps uncertainty | >= 0; bar +40.0 ps | +47.9 ps | +47.9 ps | r14, slack |
| Hold at SS / TT / FF | >= 0; bar 1 ps (plan 9.4) | +30.8 / +18.1 / +11.6 ps | +30.8 / +18.1 / +11.6 ps | r14, slack |
| Hold in the repairs' timing, every endpoint | >= 3 ps margin (plan 9.4) | worst 30.8 / 18.1 / 11.6 ps | | `make hold-margin` |
| Router's hold optimism with views' distance and bar | <= 3 ps margin | optimism 0.16 / 0.70 / 0.13 ps; with the views' distance and the bar 2.29 / 2.83 / 1.88 ps (pass) | optimism 6.28 / 7.47 / 5.68 ps on the router's own extraction, over the 4 ps margin (fail) | `make hold-optimism` |
| Shift mode, setup at SS / hold at FF | >= 0 | +3,162 / +11.6 ps | +3,257 / +11.6 ps | r14, slack |
| AHB port budget on the patched paths | 1.25 ns | met: `ahb_hrdata[0]` 412.0 ps to spare at SS | | `make patch-paths14` |
| Throughput, sustained workload | <= 4.0 cycles/pixel | 4.0 | 4.0 | r14, bench |
| Newton loop, guess in to solution back | <= 64 cycles | 30 | 30 | `make newton-loop` |
| SLVT share of cells | <= 25% | 13.05% | 13.05% | `make eco14-checks` |
| Static IR drop per rail | <= 3% | 0.98% (estimate) | 0.98% (estimate) | r14, ir |
| Stage slack spread, Newton and filter | <= 150 ps | 89.6 ps | 89.6 ps | `make stage-slack` |
| Copies of coefficient and weight registers | from placed slack, reported | 61 copies of 20 of 318 registers; largest fanout 43 before, 13 left | the same | `make eco14-checks` |
| Placed cells | about 52,000 (estimate) | 74,540, of them 351 spare cells (8 used) | 74,540 | r14, placement |
| Die area at RTL freeze | <= 65,673 um2 | 65,673 um2 | 65,673 um2 | r14, goals |
| Frozen against release 1.3 | base layers, placement, pins, pin order, outline, ports, clock tree; V4 to M9 held | pass: 0 cells added, removed, resized or moved, 19 nets rerouted | | r14, frozen |
| Layers changed |  | M2, M3, M4, V1, V2, V3 | | `eco/layer_diff.py` |
| Equivalence with the new synthesis, and with the RTL | pass | pass, pass | pass, pass | r14, equiv, rtl |
| Final utilization |  | 58.3% | 58.3% | r14, placement |
| Wire length |  | 549,533 um | 549,158 um | r14, routing |
| DRC beyond a stock block, LVS | 0, pass | 0, pass | 0, pass | r14, drc, lvs |
| Clock latency and skew, clk_core (SS) |  | 333 ps, 36.1 ps | 333 ps, 36.1 ps | r14, clocks |
| Port registers against the mean arrival | sign-off bar | 13.0 ps | 13.0 ps | r14, clocks |
| Clock slew at every clock pin, SS / TT / FF, both modes | <= 60 ps (SDC); bar: release 1.3 | 50.7 / 43.1 / 40.9 ps | 50.7 / 43.1 / 40.9 ps | `make clock-slew` |
| Power, workload at TT |  | 112.13 mW (84.04 mW SRAM, estimate) | 112.13 mW | r14, power |
| Logic power (total less the SRAM group) |  | 28.09 mW | 28.09 mW | r14, power |
| Coverage, lines / branches | >= 90%; bar: release 1.3 | 99.9% / 99.7% | 99.9% / 99.7% | r14, coverage |
| Mutants caught, all / control | >= 85% / 70% | 93.3% / 90.0% of the new draw | 93.3% / 85.0% | r14, mutants |
| Liberty views against the routed netlist, SS / FF | within tolerance; bar: release 1.3 | worst 1.13 / 0.75 ps apart | 1.00 / 0.75 ps | `make views-check` |
| Scan chains | every chain shifts | 20 chains of 579 to 858 flops, as release 1.3 | 20 chains of 579 to 858 flops | `make scan-shift` |
| Four-state reset | no control output unknown | none, RTL and final netlist | the same | `make reset-xcheck` |

One figure stands above release 1.3's. The slow view stands 1.13 ps from
the routed netlist against 1.00 ps, on the clock-to-output arc of
`ahb_hrdata[0]` (clk_fabric rise, data rise), the read path that now runs
through the spare OAI21 and 87 um of new wire to the old hold cell; the
view interpolates that arc's delay over the port load less closely, and
every quantity of both views stays within its tolerance. The fast view
stands 0.75 ps off, as before. `runs/r14_metal_eco.rst` gives the mapping
against its plan, the layers and shapes that changed, the frozen figures,
the worst paths through the used spares and what failed on the way.

Power is given as the sign-off command reports it and as logic power. The
sign-off figure holds the ten SRAMs twice over: the power that their Liberty
gives on the clock pin, and the 54 mW of per-macro estimates of the
requirements, which the locked limits add on top. Logic power is the total
less the SRAM group.

Four mutants of the sign-off command's new draw survive the bench, none in
the new logic. Mutants 14 (an always-open gate of the column totals) and
94 (an always-open output slot) change no output that the specification
defines (`runs/r09_closing_signoff.rst`). Mutant 90 (the seed FIFO's
not-empty flag held at 1 through a clear) is caught by `make newton-fifo`,
and mutant 27 (one bit of the upper limit of `y'`, numbered 26 in release
1.3) by `make newton-saturation`. Mutant 110 of release 1.3's draw (the
fetch engine's `request_load`) keeps its unit bench, `make mutant-110`.

The equivalence proof in CI runs on a flow variant without register copies,
because the equivalence tool pairs no copies; CI also proves the synthesis
of releases 1.3 and 1.4 equal to their RTL. The sign-off command's equiv
check proves the final netlist against the new synthesis, copies included,
and its rtl check compares the final netlist with the new RTL, part of it
by random cycles. The DRC deck runs on the windows that the command draws,
so the DRC figure of 0 covers those windows; the router's own rule check of
the whole layout finds nothing that release 1.3 lacks but the dead ends and
branch overlaps that the metal route leaves on purpose.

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
| `make test` | the landing checks: model self-checks, both case sets up to date, the patched sources of releases 1.3 and 1.4, sign-off's lock, design, bench, coverage and mutant checks on release 1.4, the Newton loop, the unit benches of the guess FIFO, the Newton step's saturation and the fetch engine's addresses (mutant 110) with their probes, the four-state reset, the flow through global placement with its checks, equivalence of that flow's netlist and of the synthesis of releases 1.3 and 1.4, the early sign-off and the floorplan targets (`.ci/run` calls it) |
| `make signoff` | release 1.2's layout rebuilt from its commit, the release 1.3 ECO on it checked by its DEF digest, the metal ECO (patch on spares, route on M2 to M4, repair, gate), views and picture, the project's own checks (the probes of the gate, the hold margin and the layer comparison, the patch against the new synthesis, the remaining spare grid, the paths through the used spares, stage slack and its three probes, clock slew, views, density, unit benches and their probes, scan, reset), the sign-off command whole, then the router's hold optimism |
| `make eco14-views` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and hand-off SDCs of release 1.4 in `build/eco14/views/` (`make eco-views` and `make views` build those of releases 1.3 and 1.2) |
| `make eco14-gate`, `hold-margin`, `hold-optimism`, `patch-paths14`, `spare-grid14` | the written netlist timed at every corner and mode against the bars with its slew limits, every endpoint's hold against the margin, the router's hold against sign-off's, the worst paths through the used spares, the reach of the spares left |
| `make stage-table14` | the stage table page from the last stage check and the flow's records |
| `make power-split`, `repair-cells`, `slack-histogram`, `gated-share`, `packer-paths` | the measurements of the recovery (`doc/plan.rst` section 12) |
| `make cases`, `make border-cases` | the testbench cases from the reference model, release 1.2's and the key border ones |

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of release 1.2, one module per file |
| `tb/`, `tests/` | top-level testbench of release 1.2, cases written by the model, own benches, cell models and probe inputs |
| `eco/` | releases 1.3 and 1.4: RTL and testbench patches, key border cases, patch logic and repair, the ECO stages and their scripts |
| `model/` | bit-exact reference model and case generator |
| `constraints/` | SDC by mode |
| `flow/`, `scripts/` | layout hooks and the project's own checks |
| `tools/` | the tool layer: synthesis script, tool commands and settings, versions |
| `views/` | committed LEF and Liberty views of release 1.2, of release 1.3 in `views/eco/` and of release 1.4 in `views/eco14/` (generated) |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, review, integration notes, stage table, release |
| `runs/` | run table and records |
