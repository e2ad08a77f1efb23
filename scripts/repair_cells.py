#!/usr/bin/env python3
# ============================================================================
# repair_cells.py
# Setup and hold cells that the flow added, by cause
# ============================================================================

import argparse
import csv
import os
import re
import statistics
import subprocess
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

import layout_cells
from hold_buffers import CLASSES as HOLD_CLASSES
from layout_cells import LayoutError, rst_table

STAGE_LOGS = ("3_3_place_gp.log", "3_4_place_resized.log", "4_1_cts.log", "5_1_grt.log", "7_eco.log")

# Name prefixes of the router's repairs and the cause each names
DESIGN_REPAIR_CAUSES = {"load_slew": "slew", "max_cap": "capacitance", "fanout": "fanout",
                        "wire": "wire length", "max_length": "wire length"}
TIMING_REPAIR_CAUSES = {"split": "timing path", "clone": "timing path", "remap": "timing path"}
PORT_PREFIXES = ("input", "output")
HOLD_PREFIX = "hold"
REBUFFER_PREFIX = "rebuffer"

PLACEMENT_REPAIR = "placement repair_design"
LIMIT_NOT_NAMED = "limit not named"
UNDETERMINED = "undetermined"
CAUSES = ("slew", "capacitance", "fanout", "wire length", LIMIT_NOT_NAMED, "timing path", UNDETERMINED)

# Hold classes by what needs the chain
SKEW_HIGH_PS = 20.0
SKEW_LOW_PS = 5.0
# Spare above this counts a chain as longer than its path needs
HOLD_MARGIN_PS = 10.0
NEEDS = ("SRAM input", "port budget", "skew over 20 ps", "skew 5 to 20 ps", "no skew, short path", "untimed")

# The router's log lines that count each step's insertions
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "tools"))
from router_messages import LOG_MESSAGES  # noqa: E402


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# Inputs
def read_logs(folder):
    events = {}
    for log in STAGE_LOGS:
        path = Path(folder) / log
        try:
            text = path.read_text(errors="replace")
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        counts = Counter()
        for line in text.splitlines():
            for label, pattern in LOG_MESSAGES:
                match = pattern.search(line)
                if match:
                    counts[label] += float(match.group(1))
        events[log] = counts
    if not any(events.values()):
        fail(f"no repair or placement message found in the stage logs of {folder}")
    return events


def read_synthesis_names(path):
    names = set()
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign"}
    modules = 0
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with stream:
        for line in stream:
            if line.startswith("module "):
                modules += 1
            match = instance.match(line)
            if match and match.group(1) not in keywords:
                names.add(match.group(2).lstrip("\\"))
    if modules == 0 or not names:
        fail(f"{path} holds no module with instances")
    return names


# Step and cause of each added cell
def assign_steps(added, layout, tree, events):
    """Return {name: (step, cause)} for the cells without hierarchy that the flow added."""
    numbers = defaultdict(list)
    for name in added:
        number = layout_cells.name_number(name)
        if number is not None:
            numbers[layout_cells.name_prefix(name)].append(number)
    port_top = max((number for prefix in PORT_PREFIXES for number in numbers.get(prefix, [])), default=None)
    design_first = min((number for prefix in DESIGN_REPAIR_CAUSES for number in numbers.get(prefix, [])
                        if port_top is None or number > port_top), default=None)
    hold_first = min(numbers.get(HOLD_PREFIX, []), default=None)
    placement_logged = any(counts["placement repair_design area um2"] for counts in events.values())
    timing_logged = any(counts["repair_timing buffers"] for counts in events.values())

    # The router numbers every cell it adds from one counter, in the order of the stages. Cells of the
    # placement's repair_design lie between the port buffers and the first repair_design of 3_4 or 4_1,
    # which all come before the first hold repair; repair_timing's lie above that first repair_design.
    windows_known = (port_top is not None and design_first is not None
                     and (hold_first is None or design_first < hold_first))

    steps = {}
    for name in added:
        if name in tree:
            steps[name] = ("clock tree synthesis", "clock")
            continue
        if "." in name or layout_cells.TIE_MASTER.match(layout.masters[name]):
            steps[name] = ("floorplan and placement scripts", "not a repair")
            continue
        prefix = layout_cells.name_prefix(name)
        number = layout_cells.name_number(name)
        if prefix in PORT_PREFIXES:
            steps[name] = ("buffer_ports", "port")
        elif prefix == HOLD_PREFIX:
            steps[name] = ("repair_timing -hold", "hold")
        elif prefix in DESIGN_REPAIR_CAUSES:
            steps[name] = ("repair_design", DESIGN_REPAIR_CAUSES[prefix])
        elif prefix in TIMING_REPAIR_CAUSES:
            steps[name] = ("repair_timing", TIMING_REPAIR_CAUSES[prefix])
        elif prefix == REBUFFER_PREFIX and windows_known and number is not None:
            if port_top < number < design_first and placement_logged:
                steps[name] = (PLACEMENT_REPAIR, LIMIT_NOT_NAMED)
            elif number > design_first and timing_logged:
                steps[name] = ("repair_timing", "timing path")
            else:
                steps[name] = ("rebuffer outside the known windows", UNDETERMINED)
        elif prefix == REBUFFER_PREFIX:
            steps[name] = ("placement repair_design or repair_timing", UNDETERMINED)
        else:
            steps[name] = (f"unknown ({prefix})", UNDETERMINED)
    windows = {"port_top": port_top, "design_first": design_first, "hold_first": hold_first}
    return steps, windows


# Nets behind buffer chains
def origin_net(layout, name, tree):
    """Net of the first driver behind a buffer chain that is not itself a buffer or inverter."""
    seen = set()
    while True:
        net = layout.inputs.get(name, {}).get("A")
        if net is None:
            return None
        driver = layout.driver_cell(net)
        if driver is None or driver in seen or driver in tree \
                or not layout_cells.BUFFER_MASTER.match(layout.masters[driver]):
            return net
        seen.add(driver)
        name = driver


def tree_fanout(layout, net, memo):
    """Pins that a net reaches through buffers and inverters, ports included."""
    if net in memo:
        return memo[net]
    memo[net] = 0
    count = 0
    for load, _ in layout.loads.get(net, []):
        if load != "PIN" and layout_cells.BUFFER_MASTER.match(layout.masters[load]):
            for output in layout.outputs.get(load, []):
                count += tree_fanout(layout, output, memo)
        else:
            count += 1
    memo[net] = count
    return count


# Hold chains
def hold_chains(layout, holds):
    chains = []
    for name in sorted(holds):
        net = layout.inputs.get(name, {}).get("A")
        if net is None:
            fail(f"hold cell {name} has no input net")
        if layout.driver_cell(net) in holds:
            continue
        chain = [name]
        while True:
            following = [load for net in layout.outputs.get(chain[-1], []) for load, pin in layout.loads[net]
                         if load in holds and pin == "A"]
            if not following:
                break
            if len(following) > 1:
                fail(f"hold cell {chain[-1]} drives {len(following)} hold cells; chains are taken to be linear")
            chain.append(following[0])
        chains.append(chain)
    chained = sum(len(chain) for chain in chains)
    if chained != len(holds):
        fail(f"{len(holds) - chained} hold cells lie in no chain that starts behind a cell of another kind")
    return chains


def hold_class(layout, chain, holds):
    """Class of a chain by the rules of hold_buffers.py: port, sram, scan or functional."""
    kinds = set()
    for name in chain:
        for net in layout.outputs.get(name, []):
            for load, pin in layout.loads[net]:
                if load in holds and pin == "A":
                    continue
                if load == "PIN":
                    kinds.add("port")
                elif layout_cells.SRAM_MASTER.match(layout.masters[load]):
                    kinds.add("sram")
                elif pin == "SI":
                    kinds.add("scan")
                else:
                    kinds.add("functional")
    name = chain[0]
    seen = set()
    while True:
        net = layout.inputs.get(name, {}).get("A")
        if net is None:
            break
        if any(instance == "PIN" for instance, _ in layout.nets[net]):
            kinds.add("port")
            break
        driver = layout.driver.get(net)
        if driver is None or driver[0] in seen or not re.match(r"^(BUF|HB|INV)", layout.masters[driver[0]]):
            break
        seen.add(driver[0])
        name = driver[0]
    for kind in HOLD_CLASSES:
        if kind in kinds:
            return kind
    fail(f"hold chain from {chain[0]} feeds no pin")


def time_chains(chains, arguments, work):
    chain_file = work / "hold_chains.txt"
    timing_file = work / "hold_chains_timing.tsv"
    log_file = work / "hold_chains.log"
    with open(chain_file, "w") as stream:
        for index, chain in enumerate(chains):
            stream.write("\t".join([f"chain{index}"] + chain) + "\n")
    environment = dict(os.environ, LIB_FILES=arguments.libs, NETLIST=arguments.netlist, SPEF_FILE=arguments.spef,
                       SDC_FILE=arguments.sdc, CHAIN_FILE=str(chain_file), CHAIN_TIMING=str(timing_file))
    script = Path(__file__).with_name("hold_chains.tcl")
    command = [arguments.sta, "-no_splash", "-exit", "-threads", str(arguments.threads), str(script)]
    started = time.monotonic()
    with open(log_file, "w") as log:
        result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - started
    text = log_file.read_text(errors="replace")
    failures = [line for line in text.splitlines() if line.startswith(("FAIL", "Error"))]
    if result.returncode != 0 or failures or "Hold chains:" not in text:
        fail(f"hold timing in sta failed (exit {result.returncode}); "
             + (failures[0] if failures else f"see {log_file}"))
    timing = {}
    with open(timing_file, newline="") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        for row in reader:
            if row["slack"] == "untimed":
                timing[row["chain"]] = None
                continue
            output_port = row.get("output_port") == "1"
            try:
                values = {key: float(row[key]) for key in
                          ("slack", "launch", "pessimism", "arrival", "chain_in", "chain_out")}
                values["capture"] = float(row["capture"]) if row["capture"] or not output_port else None
            except (TypeError, ValueError):
                fail(f"{timing_file}: chain {row.get('chain')} has a value that is not a number")
            values.update(startpoint=row["startpoint"], endpoint=row["endpoint"], end_pin=row["end_pin"],
                          output_port=output_port)
            timing[row["chain"]] = values
    if len(timing) != len(chains):
        fail(f"{timing_file} times {len(timing)} of {len(chains)} chains")
    return timing, seconds


def is_sram_pin(layout, pin):
    instance = pin.rpartition("/")[0]
    return bool(instance) and bool(layout_cells.SRAM_MASTER.match(layout.masters.get(instance, "")))


def skew_of(timing):
    """Capture less launch clock arrival, raw and less the reconvergence pessimism."""
    if timing is None or timing["capture"] is None:
        return None, None
    raw = timing["capture"] - timing["launch"]
    return raw, raw - timing["pessimism"]


def need_of(layout, chain, timing):
    end_cells = {load for name in chain for net in layout.outputs.get(name, []) for load, _ in layout.loads[net]}
    if any(load != "PIN" and layout_cells.SRAM_MASTER.match(layout.masters[load]) for load in end_cells):
        return "SRAM input"
    if timing is None:
        return "untimed"
    if is_sram_pin(layout, timing["endpoint"]):
        return "SRAM input"
    if "/" not in timing["startpoint"] or timing["output_port"]:
        return "port budget"
    skew = skew_of(timing)[1]
    if skew > SKEW_HIGH_PS:
        return "skew over 20 ps"
    if skew >= SKEW_LOW_PS:
        return "skew 5 to 20 ps"
    return "no skew, short path"


def median(values):
    return f"{statistics.median(values):.1f}" if values else ""


def main():
    parser = argparse.ArgumentParser(description="Setup and hold cells that the flow added to a routed layout.")
    parser.add_argument("layout", help="routed DEF")
    parser.add_argument("synthesis", help="synthesized netlist")
    parser.add_argument("logs", help="folder of the flow's stage logs")
    parser.add_argument("--netlist", required=True, help="routed netlist for the hold timing")
    parser.add_argument("--spef", required=True, help="FF parasitics")
    parser.add_argument("--sdc", required=True, help="functional constraints")
    parser.add_argument("--libs", default=os.environ.get("LIB_FILES", ""), help="FF Liberty files (LIB_FILES)")
    parser.add_argument("--work", required=True, help="folder for the timing run and the CSV files")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--sta", default="sta")
    arguments = parser.parse_args()
    if not arguments.libs.split():
        fail("no Liberty files given (--libs or LIB_FILES)")
    sys.setrecursionlimit(100000)
    started = time.monotonic()

    events = read_logs(arguments.logs)
    synthesized = read_synthesis_names(arguments.synthesis)
    try:
        layout = layout_cells.Layout(arguments.layout)
        units = layout_cells.Units(layout)
    except LayoutError as error:
        fail(str(error))
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    kept = sum(1 for name in synthesized if name in layout.masters)
    if kept < 0.5 * len(synthesized):
        fail(f"only {kept} of {len(synthesized)} synthesized cells are in the layout, so the two do not belong together")
    added = {name for name, master in layout.masters.items()
             if name not in synthesized and not layout_cells.is_physical(master)}
    steps, windows = assign_steps(added, layout, units.tree, events)

    # Stage logs
    labels = [label for label, _ in LOG_MESSAGES]
    log_rows = [[label] + [f"{events[log][label]:g}" if events[log][label] else "" for log in STAGE_LOGS]
                for label in labels if any(events[log][label] for log in STAGE_LOGS)]
    rst_table("Insertions named in the stage logs", "Counts that the router's messages give in each stage log.",
              ["message"] + [log.removesuffix(".log") for log in STAGE_LOGS], log_rows)

    # Added cells by prefix
    groups = defaultdict(list)
    for name in added:
        prefix = layout_cells.name_prefix(name) if "." not in name else "(hierarchical)"
        if layout_cells.TIE_MASTER.match(layout.masters[name]):
            prefix = "(tie cells)"
        groups[(prefix, steps[name])].append(name)
    prefix_rows = []
    for (prefix, (step, cause)), names in sorted(groups.items(), key=lambda item: -len(item[1])):
        found = [layout_cells.name_number(name) for name in names if name not in units.tree]
        found = [number for number in found if number is not None]
        span = f"{min(found)}-{max(found)}" if found else ""
        masters = Counter(re.sub(r"x\w+_ASAP7_75t_", "_", layout.masters[name]) for name in names)
        prefix_rows.append([prefix, span, len(names), step, cause,
                            ", ".join(f"{master} {count}" for master, count in masters.most_common(4))])
    rst_table("Cells added by the flow",
              f"{len(added)} placed cells are not in the synthesized netlist. The number in a name comes from the "
              f"router's one counter: port buffers end at {windows['port_top']}, the first repair_design cell "
              f"is {windows['design_first']} and the first hold cell {windows['hold_first']}. A rebuffer name "
              f"is used by the placement's timing-driven repair_design, whose log names no limit, and by "
              f"repair_timing, and these windows tell the two apart.",
              ["prefix", "numbers", "cells", "step", "cause", "masters"], prefix_rows,
              ["<", "<", ">", "<", "<", "<"])

    # Setup buffers
    holds = {name for name in added if layout_cells.name_prefix(name) == HOLD_PREFIX and "." not in name}
    setup = sorted(name for name in added if steps[name][1] not in ("port", "hold", "clock", "not a repair"))
    by_unit = defaultdict(Counter)
    for name in setup:
        by_unit[units.unit[name]][steps[name][1]] += 1
    causes = [cause for cause in CAUSES if cause in ("slew", "capacitance", "fanout", "timing path")
              or any(by_unit[unit][cause] for unit in by_unit)]
    unit_rows = []
    for unit in units.ordered(by_unit):
        unit_rows.append([unit, sum(by_unit[unit].values())] + [by_unit[unit][cause] for cause in causes])
    unit_rows.append(["total", len(setup)] + [sum(by_unit[unit][cause] for unit in by_unit) for cause in causes])
    logic = sum(1 for name in setup if not layout_cells.BUFFER_MASTER.match(layout.masters[name]))
    rst_table("Setup buffers by unit and cause",
              f"Setup buffers are the added cells that are neither hold cells, port buffers nor the clock tree "
              f"({logic} of them are logic that repair_timing rebuilt, remap). A cell counts in the unit of most "
              f"of its loads. The cause \"{LIMIT_NOT_NAMED}\" marks the placement's repair_design, whose log "
              f"gives an area but no limit, so slew, capacitance and fanout cannot be told apart there.",
              ["unit", "cells"] + causes, unit_rows)

    # Nets that carry them
    memo = {}
    carried = defaultdict(Counter)
    for name in setup:
        net = origin_net(layout, name, units.tree)
        if net is not None:
            carried[units.unit[name]][net] += 1
    net_rows = []
    with open(work / "setup_buffers.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["instance", "master", "step", "cause", "unit", "origin_net"])
        for name in setup:
            writer.writerow([name, layout.masters[name], *steps[name], units.unit[name],
                             origin_net(layout, name, units.tree) or ""])
    for unit in units.ordered(carried):
        for net, count in carried[unit].most_common(10):
            driver = layout.driver.get(net)
            source = f"{driver[0]}/{driver[1]}" if driver and driver[0] != "PIN" else f"port {net}"
            net_rows.append([unit, net, source, count, tree_fanout(layout, net, memo)])
    rst_table("Nets that carry the most setup buffers",
              "For each unit, the ten original nets behind the most of its setup buffers, found by following "
              "buffer and inverter chains back to a driver of another kind. The fanout counts the pins that the "
              "net reaches through its buffers.",
              ["unit", "net", "driver", "buffers", "fanout"], net_rows, ["<", "<", "<", ">", ">"])

    # Hold cells named otherwise
    named_otherwise = Counter((layout_cells.name_prefix(name) if "." not in name else "(hierarchical)",
                               steps.get(name, ("in the synthesized netlist", ""))[0])
                              for name, master in layout.masters.items()
                              if re.match(r"^HB\d", master) and name not in holds)
    logged_holds = sum(counts["hold buffers"] for counts in events.values())
    rst_table("HB cells not named hold",
              f"The logs count {logged_holds:g} hold buffers inserted and the layout holds {len(holds)} hold "
              f"cells. The HB masters under other names are therefore counted with the step that their names "
              f"place them in, not as hold cells.",
              ["prefix", "step", "cells"], [[prefix, step, count] for (prefix, step), count
                                            in named_otherwise.most_common()], ["<", "<", ">"])

    # Hold chains
    chains = hold_chains(layout, holds)
    timing, sta_seconds = time_chains(chains, arguments, work)
    if not any(timing.values()):
        fail("no hold chain lies on a timed path, so the constraints or parasitics did not apply")
    classes = {}
    needs = {}
    for index, chain in enumerate(chains):
        classes[index] = hold_class(layout, chain, holds)
        needs[index] = need_of(layout, chain, timing[f"chain{index}"])

    class_rows = []
    for kind in HOLD_CLASSES:
        members = [index for index in classes if classes[index] == kind]
        class_rows.append([kind, len(members), sum(len(chains[index]) for index in members)])
    class_rows.append(["total", len(chains), len(holds)])
    rst_table("Hold cells by class", "Classes as scripts/hold_buffers.py gives them, counted by chain and by cell.",
              ["class", "chains", "cells"], class_rows)

    need_rows = []
    for need in NEEDS:
        members = [index for index in needs if needs[index] == need]
        timed = [timing[f"chain{index}"] for index in members if timing[f"chain{index}"]]
        skews = [skew_of(row) for row in timed if row["capture"] is not None]
        delays = [row["arrival"] - row["launch"] for row in timed]
        chain_delays = [row["chain_out"] - row["chain_in"] for row in timed]
        without = [delay - chain_delay for delay, chain_delay in zip(delays, chain_delays)]
        spare = [row["slack"] - chain_delay for row, chain_delay in zip(timed, chain_delays)]
        need_rows.append([need, len(members), sum(len(chains[index]) for index in members),
                          median([raw for raw, _ in skews]), median([net for _, net in skews]), median(without),
                          median(chain_delays), median([row["slack"] for row in timed]), median(spare),
                          sum(1 for value in spare if value > HOLD_MARGIN_PS) if timed else ""])
    need_rows.append(["total", len(chains), len(holds)] + [""] * 7)
    pessimism = [timing[f"chain{index}"]["pessimism"] for index in needs
                 if needs[index].startswith(("skew", "no skew"))]
    raw_classes = Counter()
    for index in needs:
        raw = skew_of(timing[f"chain{index}"])[0]
        if needs[index].startswith(("skew", "no skew")):
            raw_classes["over 20 ps" if raw > SKEW_HIGH_PS else "5 to 20 ps" if raw >= SKEW_LOW_PS
                        else "under 5 ps"] += len(chains[index])
    rst_table("Hold cells by what needs them",
              f"Each chain's worst hold path at FF ({Path(arguments.sdc).name}, propagated clocks), through its "
              f"first cell. Raw skew is the capture clock's arrival less the launch clock's. The classes go by "
              f"the skew that the check sees, which is the raw skew less the reconvergence pessimism (median "
              f"{median(pessimism)} ps on these paths, from the early and late derates). By raw skew the "
              f"register-to-register chains would hold {raw_classes['over 20 ps']} cells over 20 ps, "
              f"{raw_classes['5 to 20 ps']} from 5 to 20 ps and {raw_classes['under 5 ps']} under 5 ps. A port "
              f"launches at its external arrival. The data path runs from the launch clock pin, and the chain's "
              f"own delay is taken out of it. Spare is the slack less the chain's delay, a first-order view of "
              f"the slack left if the chain were removed. Values are medians in ps.",
              ["need", "chains", "cells", "raw skew", "skew", "data path without chain", "chain delay", "slack",
               "spare", f"spare > {HOLD_MARGIN_PS:g} ps"], need_rows)

    cross_cells = Counter()
    for index in classes:
        cross_cells[(classes[index], needs[index])] += len(chains[index])
    rst_table("Hold cells by class and need", "Cells in each class of hold_buffers.py against what needs them.",
              ["class"] + list(NEEDS), [[kind] + [cross_cells[(kind, need)] or "" for need in NEEDS]
                                        for kind in HOLD_CLASSES])

    with open(work / "hold_chains.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["chain", "cells", "first", "class", "need", "slack_ps", "raw_skew_ps", "skew_ps",
                         "data_path_ps", "chain_delay_ps", "startpoint", "endpoint", "end_pin"])
        for index, chain in enumerate(chains):
            row = timing[f"chain{index}"]
            if row is None:
                writer.writerow([f"chain{index}", len(chain), chain[0], classes[index], needs[index]])
                continue
            raw, skew = skew_of(row)
            writer.writerow([f"chain{index}", len(chain), chain[0], classes[index], needs[index],
                             f"{row['slack']:.2f}", "" if raw is None else f"{raw:.2f}",
                             "" if skew is None else f"{skew:.2f}", f"{row['arrival'] - row['launch']:.2f}",
                             f"{row['chain_out'] - row['chain_in']:.2f}", row["startpoint"], row["endpoint"],
                             row["end_pin"]])

    print()
    print(f"FIGURE setup_buffers {len(setup)}")
    for cause in causes:
        print(f"FIGURE setup_buffers_{cause.replace(' ', '_')} {sum(by_unit[unit][cause] for unit in by_unit)}")
    print(f"FIGURE hold_cells {len(holds)}")
    print(f"FIGURE hold_chains {len(chains)}")
    for need in NEEDS:
        count = sum(len(chains[index]) for index in needs if needs[index] == need)
        print(f"FIGURE hold_cells_{re.sub(r'[^a-z0-9]+', '_', need.lower()).strip('_')} {count}")
    print(f"Run time: {time.monotonic() - started:.1f} s, of which sta {sta_seconds:.1f} s; CSV in {work}")


if __name__ == "__main__":
    main()
