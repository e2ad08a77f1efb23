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

The picture shows the routed layout of release 1.2: the Newton step (orange)
at the west and over the north band, the coordinate SRAMs and the four bank
pairs of the source cache in one row, the filter rows (blue) in the channels
and the south band. It is drawn by `scripts/picture_units.py`.

## Status

**The block is signed off, and release 1.2 meets every bar of its own.**
The sign-off command gives SIGNOFF PASS on the layout of release 1.2 in
`make signoff` from a clean checkout (30 checks), in the recording run (29
checks) and in the release run with `--release` (30 checks), all in run
r12. Every target of the requirements is met, the project's own checks
included: the stage-slack spread is 144.9 ps against 150 ps, so no item is
pending. In `make signoff` all 22 of the project's own steps passed.

Release 1.2 recovers power and cells on the RTL of release 1.1: the
timing-driven placement no longer keeps its own repair, hold is repaired to
a derived 4 ps margin, and 53,660 cells of the routed layout are swapped to
slower threshold flavours where their paths have slack, the cells on port
paths excepted. The ECO on the routed layout gives a second driver to the
clock nets whose edges were slow and moves one SRAM clock buffer, and
drives each output port with at least a `BUFx4f`. Every bar of the release
holds: setup at SS +40.0 ps (bar +40.0), the clock slew at every clock pin
50.7 / 42.2 / 40.9 ps at SS / TT / FF (release 1.1: 56.0 / 44.1 / 41.1), and the
views' distance from the routed netlist 0.98 / 0.74 ps (release 1.1: 1.51 /
0.83). Neither aim is reached in full: logic power fell by 1.6%
(28.42 to 27.95 mW) against 10%, and placed cells by 2.6% (75,389 to
73,428) against 5%; wire length fell by 1.5% (`doc/plan.rst` section
12, `runs/r11_recovery.rst`, `runs/r12_clock_eco.rst`). `doc/release.rst`
lists what fell below release 1.1 and how each release is rebuilt.

Release 1.2 is the layout of commit d6eae63, and every figure below comes
from it (run r12). Later commits change documents and records only and rebuild the same
layout. Its first layout, commit 59dbbb6 (run r11), passed the sign-off
command but missed the clock slew and views bars, and is superseded.
Releases are named by commit: release 1.1 is commit 6475b2e (layout of
54dd0bf) and release 1.0 commit ec51cce (layout of 3b43ade), with their
figures in `runs/r10_retiming.rst` and `runs/r09_closing_signoff.rst`. The
outline of 502.416 x 125.280 um (core) and 506.736 x 129.600 um (die) is
that of RTL freeze. The SRAM views are typical-only abstracts, so every
figure that rests on them (SRAM timing, SRAM power, IR drop) is an
estimate.

| Target (requirements) | Limit | Release 1.2 | Release 1.1 | Source |
|---|---|---|---|---|
| Setup at SS, 5% OCV, 28 ps uncertainty | >= 0; bar +40.0 ps | +40.0 ps | +43.0 ps | r12, slack |
| Hold at SS / TT / FF | >= 0; bar 1 ps (plan 9.4) | +30.8 / +18.1 / +11.8 ps | +30.0 / +18.3 / +11.8 ps | r12, slack |
| Shift mode, setup at SS / hold at FF | >= 0 | +3,296 / +11.8 ps | +3,275 / +11.8 ps | r12, slack |
| Throughput, sustained workload | <= 4.0 cycles/pixel | 4.0 | 4.0 | r12, bench |
| Newton loop, guess in to solution back | <= 64 cycles | 30 | 30 | `make newton-loop` |
| SLVT share of cells | <= 25% | 13.1% | 18.0% | `make checks` |
| Static IR drop per rail | <= 3% | 0.98% (estimate) | 1.10% (estimate) | r12, ir |
| Stage slack spread, Newton and filter | <= 150 ps | 144.9 ps | 204.7 ps (missed) | `make stage-slack`, `doc/stages.rst` |
| Copies of coefficient and weight registers | from placed slack, reported | 61 copies of 20 of 318 registers; largest fanout 43 before, 13 left | 61 of 20; 43, 14 | `make checks`, `3_clones.rpt` |
| Placed cells | about 52,000 (estimate); aim 71,600 | 73,428 (60,436 synthesized), see `doc/sizing.rst` | 75,389 | r12, placement |
| Setup buffers / hold delay cells | aim: fewer | 6,214 / 2,433 | 10,337 / 4,198 | `make checks` |
| Die area at RTL freeze | <= 65,673 um2 | 65,673 um2 | 65,673 um2 | r12, goals |
| Final utilization |  | 58.1% | 58.1% | r12, placement |
| Wire length | aim: no higher | 536,446 um | 544,491 um | r12, routing |
| DRC beyond a stock block, LVS | 0, pass | 0, pass | 0, pass | r12, drc, lvs |
| Clock latency and skew, clk_core (SS) |  | 332 ps, 32.4 ps | 335 ps, 35.7 ps | r12, clocks |
| Port registers against the mean arrival | sign-off bar | 13.4 ps | 14.5 ps | r12, clocks |
| Clock slew at every clock pin, SS / TT / FF, both modes | <= 60 ps (SDC); bar: release 1.1 | 50.7 / 42.2 / 40.9 ps | 56.0 / 44.1 / 41.1 ps | `make clock-slew` |
| Power, workload at TT |  | 112.0 mW (84.0 mW SRAM, estimate) | 112.5 mW | r12, power |
| Logic power (total less the SRAM group) | aim: 10% below release 1.1 | 27.95 mW (-1.6%) | 28.42 mW | r12, power |
| Coverage, lines / branches | >= 90% | 99.6% / 99.4% | 99.6% / 99.4% | r12, coverage |
| Mutants caught, all / control | >= 85% / 70% | 93.3% / 85.0% | 93.3% / 85.0% | r12, mutants |
| Liberty views against the routed netlist, SS / FF | within tolerance; bar: release 1.1 | worst 0.98 / 0.74 ps apart, 1,693 quantities each | 1.51 / 0.83 ps | `make views-check` |
| Scan chains | every chain shifts | 20 chains of 579 to 830 flops | 20 chains of 579 to 830 flops | `make scan-shift` |
| Four-state reset | no control output unknown | none, RTL and final netlist | the same | `make reset-xcheck` |

Power is given as the sign-off command reports it and as logic power. The
sign-off figure holds the ten SRAMs twice over: 30.04 mW that their Liberty
gives on the clock pin, and the 54 mW of per-macro estimates of the
requirements (6 mW for each 256x256 and 3 mW for each 256x128 macro), which
the locked limits add on top. Logic power is the total less the SRAM group.

Release 1.2 holds or improves most figures of release 1.1. These fell below
it, all inside their limits: setup at SS (+40.0 against +43.0 ps, at the
release's bar), hold at TT (+18.1 against +18.3 ps), clock power (4.63
against 4.26 mW) and the SRAM-input hold cells (63 against 55, and 3 in
release 1.0), after the ECO moved one SRAM clock buffer. As in release 1.1,
the SRAM clock lead stays short of its 130 ps aim (1.8 to 87.4 ps).
`doc/release.rst` lists them with their causes.

By the stage check's depth-alone figure, which times only the registers that
load at one depth, some register groups still carry short logic of their
own: Newton depth 19 (486.9 ps), filter depths 4 (251.7 ps) and 6 (239.7
ps), filter depth 11 (225.2 ps) and filter depth 7 (215.8 ps). Their stages
no longer set the spread because registers that load at several depths count
there too, and because the threshold swap took slack from every light path.
The retiming of release 1.1 did not lengthen that logic.

Five mutants of the sign-off command's draw survive the bench, which is
locked. Mutants 14 (an always-open gate of the column totals) and 94 (an
always-open output slot) change no output that the specification defines
(`runs/r09_closing_signoff.rst`). Mutant 90 (the seed FIFO's not-empty flag
held at 1 through a clear) shows only if a seed is popped before its push,
and `make newton-fifo` catches it. Mutant 25 (one bit of the upper limit of
`y'`) shows only when a Newton step saturates `y'` at the top, and `make
newton-saturation` catches it against the model. Mutant 110 (`request_load`
held at 1 as the condition of the fetch engine's address block) is not
equivalent, as release 1.1 stated by a reading of the RTL: after a core
reset that follows a fetch whose last row lies above the frame's bottom
row, it steps the row address once more in reset, and `fs_req_addr` shows
one stride more while `fs_req_valid` is low, until the next request. The
interface defines `fs_req_addr` only while a request is valid, so the bench
does not see it; `make mutant-110` checks the address pin across a core
reset and fails on the mutant (`tests/unit/fetch_address_tb.v`).

The equivalence proof in CI runs on a flow variant without register copies,
because the equivalence tool pairs no copies. The sign-off command's equiv
check proves the final netlist against the synthesized one, copies
included, and its rtl check compares the final netlist with the RTL. That
rtl check is not a full proof: 1,625 of its 38,184 compare points rest on
20,000 random cycles in each of 64 runs. The DRC deck ran on 133 of the
die's 663 windows, which the command draws, so the DRC figure of 0 covers
those windows.

## Building and testing

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with
the ASAP7 platform, OpenSTA, Verilator, Python 3 with the `klayout` module,
and the synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, which also gives their versions and the step each runs.
The Makefile takes the flow scripts' folder from the environment variable
`FLOW_HOME`, which the installed flow sets; a shell without it stops at
synthesis. `build/` holds every result and may be a link to a larger disk. The flow
repeats exactly at eight threads, the default of `NUM_CORES`.

| Command | What it does |
|---|---|
| `make test` | the landing checks: model self-checks, cases up to date, sign-off's lock, design, bench, coverage and mutant checks, the Newton loop, the unit benches of the guess FIFO, the Newton step's saturation and the fetch engine's addresses (mutant 110) with their probes, the four-state reset, the flow through global placement with its checks, equivalence, the early sign-off and the floorplan targets (`.ci/run` calls it) |
| `make signoff` | the layout from RTL through the ECO (slow clock nets, output drivers, timing repair) and the threshold swap, views and picture, the project's own checks (the ECO's probe, stage slack and its three probes, clock slew, views, density, unit benches and their probes, scan, reset), then the sign-off command whole |
| `make views` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and hand-off SDCs in `build/views/` |
| `make stage-table` | the stage table page from the last stage check and the flow's records |
| `make power-split`, `repair-cells`, `slack-histogram`, `gated-share`, `hold-compare`, `packer-paths` | the measurements of the recovery (`doc/plan.rst` section 12) |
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
