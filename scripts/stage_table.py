#!/usr/bin/env python3
# ============================================================================
# stage_table.py
# Stage slack and flow tables for doc/stages.rst
# ============================================================================

import argparse
import csv
import json
import os
import re
import sys
import textwrap

SPREAD_LIMIT = 150.0

UNIT_NAMES = {"newton": "Newton", "filter": "filter", "source": "source map"}
# The balance of plan section 5 covers the Newton step and the filter path; the source map's stages
# are listed beside them (plan section 15.3)
BALANCED = ("newton", "filter")
CORNER_NAMES = {"slow": "SS", "fast": "FF", "both": "SS and FF", None: "corner not recorded"}
NOT_RECORDED = "not recorded"
NUMBER = r"-?\d+(?:\.\d+)?"
ELAPSED = rf"Elapsed time: (?:(\d+):)?(\d+):({NUMBER})\[h:\]min:sec\..*"
LIBERTY = r"read_liberty -corner (\w+) \S*_(SS|FF|TT)_nldm"

# The ECO runs outside the stock flow's timed steps and prints its own time.
ECO_ELAPSED = rf"ECO elapsed: ({NUMBER}) s"


def fail(message):
    sys.exit(f"FAIL {message}")


def read(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# Groups of the last line that starts with start, or None without such a line
def figure(path, text, start, pattern):
    lines = [line.strip() for line in text.splitlines() if line.strip().startswith(start)]
    if not lines:
        return None
    match = re.fullmatch(pattern, lines[-1])
    if match is None:
        fail(f"cannot parse '{lines[-1]}' in {path}")
    return match.groups()


def first_number(groups):
    return None if groups is None else float(groups[0])


# A key that a step records more than once keeps its last value, which is the
# one after the step's own repairs.
def metrics(path):
    try:
        data = json.loads(read(path))
    except json.JSONDecodeError as error:
        fail(f"cannot parse {path}: {error}")
    if not isinstance(data, dict):
        fail(f"{path} holds no metrics")
    return path, data


def value(source, key):
    path, data = source
    if key not in data:
        return None
    if isinstance(data[key], bool) or not isinstance(data[key], (int, float)):
        fail(f"{key} in {path} is not a number")
    return data[key]


# Cells and area of standard cells and macros, fillers left out
def layout_size(source, prefix):
    counts = [value(source, f"{prefix}__design__instance__count__{kind}") for kind in ("stdcell", "macros")]
    areas = [value(source, f"{prefix}__design__instance__area__{kind}") for kind in ("stdcell", "macros")]
    utilization = value(source, f"{prefix}__design__instance__utilization")
    return [
        NOT_RECORDED if None in counts else f"{sum(counts):,.0f}",
        NOT_RECORDED if None in areas else f"{sum(areas):,.1f}",
        NOT_RECORDED if utilization is None else f"{100 * utilization:.1f}",
    ]


def number(figure_value, digits=1, note=""):
    if figure_value is None:
        return NOT_RECORDED
    text = f"{figure_value:,.{digits}f}"
    return f"{text} ({note})" if note else text


def slack(figure_value, corner, wanted):
    if figure_value is None:
        return NOT_RECORDED
    return number(figure_value, note="" if corner == wanted else CORNER_NAMES.get(corner, corner))


# Worst path of the report_checks sections of a stock report, and its corner
def worst_path(path, delay):
    inside = False
    corner = None
    paths = []
    for line in read(path).splitlines():
        line = line.strip()
        if line.startswith("====="):
            inside = False
        elif line.endswith(f"report_checks -path_delay {delay}"):
            inside = True
        elif inside and line.startswith("Corner:"):
            corner = line.split()[-1]
        elif inside and "slack (" in line:
            match = re.fullmatch(rf"({NUMBER})\s+slack \((?:MET|VIOLATED)\)", line)
            if match is None:
                fail(f"cannot parse '{line}' in {path}")
            paths.append((float(match.group(1)), corner))
    if not paths:
        fail(f"no {delay} path in {path}")
    return min(paths)


# One line of the flow's timing summaries: setup at one corner, hold at each
def timing_summary(path, stage):
    found = figure(path, read(path), f"{stage}: setup", rf"{re.escape(stage)}: setup WNS ({NUMBER}) ps, "
                   rf"TNS ({NUMBER}) ps \((\w+)\)((?:, hold WNS {NUMBER} ps \(\w+\))+)")
    if found is None:
        return None, None, None, {}
    holds = {corner: float(hold) for hold, corner in re.findall(rf"hold WNS ({NUMBER}) ps \((\w+)\)", found[3])}
    return float(found[0]), float(found[1]), found[2], holds


def run_time(seconds, threads):
    if seconds is None:
        return NOT_RECORDED
    if threads == {"8"}:
        return f"{seconds:.1f}"
    if not threads:
        return f"{seconds:.1f} (threads not logged)"
    return f"{seconds:.1f} (at {' and '.join(sorted(threads))} threads)"


def join_words(words):
    return words[0] if len(words) == 1 else f"{', '.join(words[:-1])} and {words[-1]}"


def depth_phrase(unit, depths):
    plural = "s" if len(depths) > 1 else ""
    return f"{UNIT_NAMES[unit]} depth{plural} {join_words([str(depth) for depth in depths])}"


def places(stages, slack_value):
    phrases = []
    for unit in UNIT_NAMES:
        depths = sorted(depth for (stage_unit, depth), entry in stages.items()
                        if stage_unit == unit and entry[1] == slack_value)
        if depths:
            phrases.append(depth_phrase(unit, depths))
    return join_words(phrases)


# Depths of the Newton step's schedule, the first column of its pipeline table
def schedule_depths(path):
    lines = read(path).splitlines()
    title = ".. list-table:: Newton step pipeline"
    if title not in lines:
        fail(f"{path} holds no table '{title[len('.. list-table:: '):]}'")
    cells = []
    for line in lines[lines.index(title) + 1:]:
        if line and not line.startswith(" "):
            break
        match = re.fullmatch(r"   \* - (.*)", line)
        if match:
            cells.append(match.group(1).strip())
    if not cells or cells[0] != "Depth":
        fail(f"the pipeline table of {path} does not start with the column Depth")
    if not cells[1:] or not all(re.fullmatch(r"\d+", cell) for cell in cells[1:]):
        fail(f"the pipeline table of {path} gives depths that are not numbers: {', '.join(cells[1:])}")
    return sorted(int(cell) for cell in cells[1:])


def paragraph(text):
    return textwrap.fill(text, 78, break_on_hyphens=False, break_long_words=False).splitlines() + [""]


def list_table(title, widths, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}".rstrip() for cell in row[1:]]
    return lines + [""]


parser = argparse.ArgumentParser(description="Write the stage and flow tables of a layout.")
parser.add_argument("--stages", required=True, help="stage table CSV of scripts/stage_slack.tcl")
parser.add_argument("--flow", required=True, help="work folder of the layout flow, with logs/ and reports/")
parser.add_argument("--synth", required=True, help="synthesis folder")
parser.add_argument("--schedule", required=True, help="schedule of the Newton step, doc/newton_schedule.rst")
parser.add_argument("--run", required=True, help="name of the run record, such as r08")
parser.add_argument("--commit", required=True, help="commit of the layout")
parser.add_argument("-o", dest="output", required=True, help="page to write")
args = parser.parse_args()

# Stage table
# A file that does not end in a newline was cut off while being written.
text = read(args.stages)
if not text.endswith("\n"):
    fail(f"{args.stages} does not end with a newline and may be truncated")
HEADER = ["unit", "depth", "registers", "worst_slack_ps", "endpoint", "internal_slack_ps", "internal_endpoint",
          "alone_slack_ps", "alone_endpoint"]
rows = list(csv.reader(text.splitlines()))
if not rows or rows[0] != HEADER:
    fail(f"{args.stages} does not start with the header {','.join(HEADER)}")
stages = {}
internal = {}
for line_number, row in enumerate(rows[1:], start=2):
    try:
        unit, depth, registers, worst_slack, endpoint, internal_slack, _, alone_slack, _ = row
        key = (unit, int(depth))
        entry = (int(registers), float(worst_slack), endpoint)
        figures = tuple(float(item) if item else None for item in (internal_slack, alone_slack))
    except ValueError:
        fail(f"cannot parse line {line_number} of {args.stages}: {','.join(row)}")
    if unit not in UNIT_NAMES or key[1] < 0 or entry[0] < 1 or not endpoint or figures[0] is None:
        fail(f"line {line_number} of {args.stages} holds no valid stage: {','.join(row)}")
    if key in stages:
        fail(f"line {line_number} of {args.stages} repeats {unit} depth {key[1]}")
    stages[key] = entry
    internal[key] = figures

gaps = []
for unit in UNIT_NAMES:
    depths = sorted(depth for stage_unit, depth in stages if stage_unit == unit)
    if not depths:
        fail(f"{args.stages} holds no {unit} stage")
    missing = sorted(set(range(depths[-1] + 1)) - set(depths))
    if missing:
        gaps.append((unit, missing))

# Depths that a retiming merged into a neighbour, shown as such in the table.
# The schedule lists the Newton step's depths up to the one in which it reports
# its result, depth 30 with nt_valid. A depth that it lists after the last one
# at which the stage check measures a register holds no register of its own:
# the work that loaded there moved into the last measured depth, as the FIFO
# push did from depth 30 into depth 29 when the retiming of release 1.1 let the
# FIFOs take y' in the cycle in which it is formed. Such a depth is merged into
# that last measured depth. A depth without a stage inside the measured range,
# such as Newton depth 24, whose registers only hold values, stays a depth that
# holds no stage.
MERGED = {}
last_newton = max(depth for unit, depth in stages if unit == "newton")
for depth in schedule_depths(args.schedule):
    if depth > last_newton:
        MERGED[("newton", depth)] = last_newton

def slack_text(figure_value):
    return "none" if figure_value is None else f"{figure_value:.1f}"


stage_rows = [["Unit", "Depth", "Registers", "Worst slack (ps)", "Internal (ps)", "Depth alone (ps)", "Endpoint"]]
for unit in UNIT_NAMES:
    for (stage_unit, depth), (registers, worst_slack, endpoint) in sorted(stages.items()):
        if stage_unit == unit:
            all_slack, alone_slack = internal[(stage_unit, depth)]
            stage_rows.append([unit, str(depth), f"{registers:,}", f"{worst_slack:.1f}", slack_text(all_slack),
                               slack_text(alone_slack), f"``{endpoint}``"])
    for (stage_unit, depth), into in sorted(MERGED.items()):
        if stage_unit == unit:
            if (stage_unit, depth) in stages:
                fail(f"{unit} depth {depth} is listed as merged but holds a stage")
            stage_rows.append([unit, str(depth), "0", "none", "none", "none", f"merged into depth {into}"])

balanced = {key: entry for key, entry in stages.items() if key[0] in BALANCED}
worst = min(entry[1] for entry in balanced.values())
best = max(entry[1] for entry in balanced.values())
spread = best - worst
outside = [key for key, figures in sorted(internal.items())
           if key[0] in BALANCED
           and any(item is not None and not worst <= item <= worst + SPREAD_LIMIT for item in figures)]

# Flow inputs
base_logs = os.path.join(args.flow, "logs", "asap7", "lens_warper", "base")
base_reports = os.path.join(args.flow, "reports", "asap7", "lens_warper", "base")
eco_logs = os.path.join(args.flow, "logs", "asap7", "lens_warper", "eco")

step_logs = {
    "floorplan": ["1_synth", "2_1_floorplan", "2_2_floorplan_macro", "2_3_floorplan_tapcell", "2_4_floorplan_pdn"],
    "placement": ["3_1_place_gp_skip_io", "3_2_place_iop", "3_3_place_gp", "3_4_place_resized", "3_5_place_dp"],
    "clock tree": ["4_1_cts"],
    "global route": ["5_1_grt"],
    "detailed route": ["5_2_route", "5_3_fillcell"],
    "ECO": ["7_eco"],
}

# Run times and corners from the step logs
times = {}
corners = {}
log_texts = {}
for step, names in step_logs.items():
    seconds = 0.0
    threads = set()
    for name in names:
        path = os.path.join(base_logs, f"{name}.log")
        log_texts[name] = read(path)
        for corner, process in re.findall(LIBERTY, log_texts[name]):
            corners.setdefault(corner, set()).add(process)
        if name == "7_eco":
            elapsed = figure(path, log_texts[name], "ECO elapsed:", ECO_ELAPSED)
            if elapsed is None:
                fail(f"{path} ends without its elapsed time, so the ECO may not have finished")
            seconds += float(elapsed[0])
        else:
            elapsed = figure(path, log_texts[name], "Elapsed time:", ELAPSED)
            if elapsed is None:
                fail(f"{path} ends without an elapsed time, so its step may not have finished")
            seconds += 3600 * int(elapsed[0] or 0) + 60 * int(elapsed[1]) + float(elapsed[2])
        threads.update(re.findall(r"Using (\d+) thread", log_texts[name]))
    times[step] = run_time(seconds, threads)

# The tables name corners SS and FF, so the flow's corners must read exactly those libraries.
if corners != {"slow": {"SS"}, "fast": {"FF"}}:
    fail(f"the step logs do not read SS cells at the slow corner and FF cells at the fast one: {corners}")

# Synthesis
results_path = os.path.join(args.synth, "results.txt")
results = read(results_path)
synth_log = os.path.join(args.synth, "synth.log")
real = figure(synth_log, read(synth_log), "real", rf"real\s+(\d+)m({NUMBER})s")
synth_row = [
    "Synthesis",
    number(first_number(figure(results_path, results, "cells ", r"cells (\d+)")), 0),
    number(first_number(figure(results_path, results, "area ", rf"area ({NUMBER})"))),
    NOT_RECORDED,
    slack(first_number(figure(results_path, results, "worst slack ", rf"worst slack ({NUMBER})")), None, "slow"),
    slack(first_number(figure(results_path, results, "total negative slack ", rf"total negative slack ({NUMBER})")),
          None, "slow"),
    NOT_RECORDED,
    "",
    NOT_RECORDED,
    run_time(None if real is None else 60 * int(real[0]) + float(real[1]), set()),
]

# Floorplan, before the taps
floorplan = metrics(os.path.join(base_logs, "2_1_floorplan.json"))
floorplan_report = os.path.join(base_reports, "2_floorplan_final.rpt")
floorplan_setup = worst_path(floorplan_report, "max")
floorplan_hold = worst_path(floorplan_report, "min")
floorplan_row = ["Floorplan"] + layout_size(floorplan, "floorplan") + [
    slack(floorplan_setup[0], floorplan_setup[1], "slow"),
    slack(value(floorplan, "floorplan__timing__setup__tns"), "both", "slow"),
    slack(floorplan_hold[0], floorplan_hold[1], "fast"),
    "",
    NOT_RECORDED,
    times["floorplan"],
]

# Placement
placement = metrics(os.path.join(base_logs, "3_5_place_dp.json"))
summary_path = os.path.join(base_reports, "3_place_summary.txt")
summary = read(summary_path)
place_wns = figure(summary_path, summary, "Worst setup slack",
                   rf"Worst setup slack \((\w+), \w+\): ({NUMBER}) ps")
place_tns = figure(summary_path, summary, "Total negative slack",
                   rf"Total negative slack \((\w+), \w+\): ({NUMBER}) ps")
place_hold = worst_path(os.path.join(base_reports, "3_detailed_place.rpt"), "min")
place_wire = value(placement, "detailedplace__route__wirelength__estimated")
placement_row = ["Placement"] + layout_size(placement, "detailedplace") + [
    NOT_RECORDED if place_wns is None else slack(float(place_wns[1]), place_wns[0], "slow"),
    NOT_RECORDED if place_tns is None else slack(float(place_tns[1]), place_tns[0], "slow"),
    slack(place_hold[0], place_hold[1], "fast"),
    "",
    number(place_wire, 0, "estimate"),
    times["placement"],
]

# Clock tree, as it stands after the repair that ends the step
# The step's metrics and report are taken before that repair, so only its
# closing slacks, worst over both corners, and the last wire estimate are used.
cts = metrics(os.path.join(base_logs, "4_1_cts.json"))
cts_log = os.path.join(base_logs, "4_1_cts.log")
cts_setup = first_number(figure(cts_log, log_texts["4_1_cts"], "worst slack max", rf"worst slack max ({NUMBER})"))
cts_hold = first_number(figure(cts_log, log_texts["4_1_cts"], "worst slack min", rf"worst slack min ({NUMBER})"))
cts_row = [
    "Clock tree", NOT_RECORDED, NOT_RECORDED, NOT_RECORDED,
    slack(cts_setup, "both", "slow"),
    NOT_RECORDED,
    slack(cts_hold, "both", "fast"),
    "",
    number(value(cts, "cts__route__wirelength__estimated"), 0, "estimate"),
    times["clock tree"],
]

# Global route, with the overflow left in its last congestion report
grt = metrics(os.path.join(base_logs, "5_1_grt.json"))
grt_summary = os.path.join(base_reports, "5_summary.txt")
grt_wns, grt_tns, grt_corner, grt_holds = timing_summary(grt_summary, "Global route")
congestion_path = os.path.join(base_reports, "congestion_post_recover_power.rpt")
congestion = read(congestion_path)
edges = re.findall(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)", congestion)
if len(edges) != congestion.count("violation type:"):
    fail(f"cannot parse every entry of {congestion_path}")
grt_row = ["Global route"] + layout_size(grt, "globalroute") + [
    slack(grt_wns, grt_corner, "slow"),
    slack(grt_tns, grt_corner, "slow"),
    slack(grt_holds.get("fast"), "fast", "fast"),
    str(sum(int(overflow) for _, _, overflow in edges)),
    number(value(grt, "globalroute__global_route__wirelength"), 0),
    times["global route"],
]

# Detailed route, timed on extracted wires before the ECO
finish = metrics(os.path.join(base_logs, "6_report.json"))
route = metrics(os.path.join(base_logs, "5_2_route.json"))
eco_summary = os.path.join(base_reports, "7_eco.txt")
route_wns, route_tns, route_corner, route_holds = timing_summary(eco_summary, "Routed, before the ECO")
route_drc = value(route, "detailedroute__route__drc_errors")
route_row = ["Detailed route"] + layout_size(finish, "finish") + [
    slack(route_wns, route_corner, "slow"),
    slack(route_tns, route_corner, "slow"),
    slack(route_holds.get("fast"), "fast", "fast"),
    NOT_RECORDED if route_drc is None else f"{route_drc:.0f}",
    number(value(route, "detailedroute__route__wirelength"), 0),
    times["detailed route"],
]

# ECO
eco_finish = metrics(os.path.join(eco_logs, "6_report.json"))
eco_log = os.path.join(base_logs, "7_eco.log")
eco_wns, eco_tns, eco_corner, eco_holds = timing_summary(eco_summary, "Routed, after the ECO")
eco_drc = read(os.path.join(base_reports, "7_eco_drc.rpt")).count("violation type:")
eco_wire = first_number(figure(eco_log, log_texts["7_eco"], "Total wire length =", r"Total wire length = (\d+) um\."))
eco_row = ["ECO"] + layout_size(eco_finish, "finish") + [
    slack(eco_wns, eco_corner, "slow"),
    slack(eco_tns, eco_corner, "slow"),
    slack(eco_holds.get("fast"), "fast", "fast"),
    str(eco_drc),
    number(eco_wire, 0),
    times["ECO"],
]

# Inputs are named relative to the repository, whatever path the command line gave
repository = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def repository_path(path):
    relative = os.path.relpath(os.path.abspath(path), repository)
    if relative.startswith(".."):
        fail(f"{path} lies outside the repository {repository}")
    return relative


# Page
title = "Lens-distortion warper: stage table"
page = ["=" * len(title), title, "=" * len(title), ""]
page += [".. " + "=" * 75, ".. stages.rst", ".. Stage slacks and flow figures of one layout", ".. " + "=" * 75, ""]
page += paragraph(
    f"This page is generated by ``scripts/stage_table.py`` for run {args.run} at commit ``{args.commit}`` "
    f"from the stage table ``{repository_path(args.stages)}``, the layout flow's folder "
    f"``{repository_path(args.flow)}`` and the synthesis folder ``{repository_path(args.synth)}``, and it is "
    "not edited by hand.")

page += ["1 Pipeline stages", "=================", ""]
intro = ("Every stage of the Newton step (``u_newton_step``), the source map (``u_source_map``) and the "
         "filter path (``u_filter_path``) is listed below by depth with its worst routed setup slack at SS "
         "and the endpoint register that sets it")
if gaps:
    verb = "hold" if len(gaps) > 1 or len(gaps[0][1]) > 1 else "holds"
    missing_depths = join_words([depth_phrase(unit, depths) for unit, depths in gaps])
    intro += f", except {missing_depths}, which {verb} no stage."
else:
    intro += ", and every depth of each unit holds a stage."
page += paragraph(intro)
page += paragraph(
    "The internal slacks count only paths that start at a register or memory. The first is taken over every "
    "register of the stage, and the second over the registers that load at that depth alone, or none where "
    "every register of the stage also loads at another depth.")
page += list_table("Pipeline stages", [8, 6, 9, 10, 10, 10, 47], stage_rows)
verdict = "within" if spread <= SPREAD_LIMIT else f"{spread - SPREAD_LIMIT:.1f} ps more than"
page += paragraph(
    f"A register that loads at two depths is counted in both stages. The worst slacks spread over "
    f"{spread:.1f} ps, from {worst:.1f} ps at {places(balanced, worst)} to {best:.1f} ps at "
    f"{places(balanced, best)}, which is {verdict} the {SPREAD_LIMIT:.0f} ps that the specification allows "
    "for the Newton step and the filter path. The source map's stages are listed beside them and take no "
    "part in that balance.")
if outside:
    listed = join_words([f"{UNIT_NAMES[unit]} {depth}" for unit, depth in outside])
    page += paragraph(
        f"By an internal slack, these stages lie outside the window from {worst:.1f} to "
        f"{worst + SPREAD_LIMIT:.1f} ps, a weakness of the balance: {listed}.")
else:
    page += paragraph("Every internal slack lies inside the window of the worst slacks.")

page += ["2 Flow by step", "==============", ""]
page += paragraph("The figures that each step of the flow leaves are given below, with slacks in ps.")
flow_header = ["Step", "Cells", "Cell area (um2)", "Utilization (%)", "WNS at SS", "TNS at SS", "Worst hold at FF",
               "Overflow (tracks) or DRC count", "Wire length (um)", "Run time at 8 threads (s)"]
page += list_table("Flow by step", [11, 9, 10, 9, 10, 10, 10, 9, 11, 11],
                   [flow_header, synth_row, floorplan_row, placement_row, cts_row, grt_row, route_row, eco_row])
page += paragraph(
    "Cells and cell area count the standard cells and the SRAM macros without fillers. The synthesis "
    "area is the library area of the cells and the layout area their footprint. The floorplan figures "
    "are taken before the taps are placed.")
page += paragraph(
    "A figure marked with a corner other than that of its column holds for that corner, and one marked "
    "SS and FF is the worst over both corners. Synthesis timing comes before the clock tree and every "
    "repair, and the synthesis files name no corner. The flow takes its own clock tree metrics before "
    "the timing repair that ends that step, so the clock tree row gives only the worst slacks logged at "
    "its end and the last wire estimate. Timing after detailed route and ECO is on extracted wires.")
notes = ("Overflow counts the tracks over capacity in the last congestion report of global routing, and "
         "the DRC count is the router's count after its last pass. Run time is the sum of the elapsed times "
         "in the logs of a step. The floorplan includes the stock flow's netlist read, and the final reports "
         "and GDS merges are left out.")
page += paragraph(notes)

with open(args.output, "w") as stream:
    stream.write("\n".join(page).rstrip("\n") + "\n")
print(f"wrote {args.output}: {len(stages)} stages, spread {spread:.1f} ps against {SPREAD_LIMIT:.0f} ps")
