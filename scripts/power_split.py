#!/usr/bin/env python3
# ============================================================================
# power_split.py
# Power at TT by unit, cell kind and flavour
# ============================================================================

import argparse
import csv
import json
import math
import sys
import tomllib
from collections import Counter, defaultdict

import layout_cells
from layout_cells import LayoutError, rst_table

FIGURES = ("internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "power_mw")
TABLE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PARTS = ("internal", "switching", "leakage", "total")

# Figures that should agree are compared to this many mW.
TOLERANCE_MW = 0.01


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_report(path):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON: {error}")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        fail(f"{path} has no figures section")
    values = {}
    for name in FIGURES:
        value = figures.get(name)
        if isinstance(value, dict):
            value = value.get("value")
        if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
            fail(f"{path} gives no number for {name}")
        values[name] = float(value)
    return values


def read_estimates(path):
    try:
        with open(path, "rb") as stream:
            limits = tomllib.load(stream)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        fail(f"{path} is not TOML: {error}")
    estimates = limits.get("power", {}).get("macro_mw")
    if not isinstance(estimates, dict) or not estimates:
        fail(f"{path} has no [power] macro_mw estimates")
    for master, value in estimates.items():
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            fail(f"{path}: macro_mw.{master} is not a number")
    return {master: float(value) for master, value in estimates.items()}


def read_instances(path):
    rows = []
    try:
        stream = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header != TABLE_COLUMNS:
            fail(f"{path} does not start with the columns {' '.join(TABLE_COLUMNS)}")
        for number, fields in enumerate(reader, 2):
            if len(fields) != len(TABLE_COLUMNS):
                fail(f"{path}:{number}: {len(fields)} fields where {len(TABLE_COLUMNS)} belong")
            try:
                watts = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: a power is not a number")
            if not all(math.isfinite(value) for value in watts):
                fail(f"{path}:{number}: a power is not finite")
            if abs(sum(watts[:3]) - watts[3]) > 1e-6 * max(abs(watts[3]), 1e-12):
                fail(f"{path}:{number}: internal, switching and leakage do not add up to the total")
            rows.append((fields[0], fields[1], [value * 1e3 for value in watts]))
    if not rows:
        fail(f"{path} has no instances")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Power at TT of a routed layout, split by unit, kind and flavour.")
    parser.add_argument("report", help="report.json of the sign-off command")
    parser.add_argument("instances", help="its per-instance power table (TSV)")
    parser.add_argument("limits", help="limits TOML with the [power] macro estimates")
    parser.add_argument("layout", help="routed DEF that the table was made from")
    parser.add_argument("--csv", help="write the tables as CSV here instead of after them")
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)

    figures = read_report(arguments.report)
    estimates = read_estimates(arguments.limits)
    rows = read_instances(arguments.instances)
    try:
        layout = layout_cells.Layout(arguments.layout)
        units = layout_cells.Units(layout)
    except LayoutError as error:
        fail(str(error))

    # Table against layout
    missing = [name for name, _, _ in rows if name not in layout.masters]
    if missing:
        fail(f"{len(missing)} instances of the table are not in {arguments.layout}, first {missing[0]}")
    if len(rows) != len(layout.masters):
        fail(f"the table has {len(rows)} instances and the layout {len(layout.masters)}")
    for name, master, _ in rows:
        if layout.masters[name] != master:
            fail(f"{name} is {master} in the table and {layout.masters[name]} in the layout")

    # Sums by key
    groups = {"unit": defaultdict(lambda: [0.0] * 4), "kind": defaultdict(lambda: [0.0] * 4),
              "flavour": defaultdict(lambda: [0.0] * 4)}
    cells = {key: Counter() for key in groups}
    flow_cells = Counter()
    flow_power = defaultdict(float)
    sram = defaultdict(lambda: [0, 0.0])
    table_total = [0.0] * 4
    for name, master, power in rows:
        table_total = [sum(pair) for pair in zip(table_total, power)]
        if layout_cells.SRAM_MASTER.match(master):
            sram[master][0] += 1
            sram[master][1] += power[3]
            continue
        kind = layout_cells.cell_kind(name, master, units.tree)
        keys = {"kind": kind}
        if not layout_cells.is_physical(master):
            keys["flavour"] = layout_cells.flavour(master)
            keys["unit"] = units.unit[name]
            if layout_cells.is_flow_name(name) and keys["unit"] != layout_cells.CLOCK_TREE_UNIT:
                flow_cells[keys["unit"]] += 1
                flow_power[keys["unit"]] += power[3]
        for group, key in keys.items():
            groups[group][key] = [sum(pair) for pair in zip(groups[group][key], power)]
            cells[group][key] += 1

    for part, name in zip(PARTS[:3], FIGURES[:3]):
        index = PARTS.index(part)
        if abs(table_total[index] - figures[name]) > TOLERANCE_MW:
            fail(f"the table's {part} power, {table_total[index]:.3f} mW, is not the report's {name}, "
                 f"{figures[name]:.3f} mW")

    # SRAM share
    unknown = [master for master in sram if master not in estimates]
    if unknown:
        fail(f"the limits give no estimate for {', '.join(unknown)}")
    if not sram:
        fail("the table holds no SRAM rows")
    liberty_mw = sum(power for _, power in sram.values())
    estimate_mw = sum(count * estimates[master] for master, (count, _) in sram.items())
    sram_mw = liberty_mw + estimate_mw
    if abs(sram_mw - figures["macro_power_mw"]) > TOLERANCE_MW:
        fail(f"Liberty {liberty_mw:.3f} mW and estimates {estimate_mw:.3f} mW make {sram_mw:.3f} mW, "
             f"not the report's macro_power_mw {figures['macro_power_mw']:.3f} mW")

    logic_mw = figures["power_mw"] - figures["macro_power_mw"]
    table_logic_mw = table_total[3] - liberty_mw
    if abs(logic_mw - table_logic_mw) > TOLERANCE_MW:
        fail(f"logic power is {logic_mw:.3f} mW by the report and {table_logic_mw:.3f} mW by the table")
    unit_sum = sum(power[3] for power in groups["unit"].values())
    if abs(unit_sum - table_logic_mw) > TOLERANCE_MW:
        fail(f"the units add up to {unit_sum:.3f} mW, not the {table_logic_mw:.3f} mW of logic")

    # Tables
    total = figures["power_mw"]
    share = lambda value, whole: f"{100.0 * value / whole:.1f}"
    records = []

    print(f"Power of lens_warper at TT on the workload: {total:.3f} mW, of which {logic_mw:.3f} mW is logic "
          f"and {figures['macro_power_mw']:.3f} mW the ten SRAMs.")

    estimate_row = ["SRAM estimates of the limits", f"{estimate_mw:.3f}", share(estimate_mw, total)]
    component_rows = [[name.replace("_power_mw", ""), f"{figures[name]:.3f}", share(figures[name], total)]
                      for name in FIGURES[:3]] + [estimate_row, ["total", f"{total:.3f}", "100.0"]]
    rst_table("Components", "The report's components, with the limits' SRAM estimates that lie outside them.",
              ["component", "mW", "%"], component_rows)
    records += [("component", row[0], "", "", "", "", row[1]) for row in component_rows]

    group_rows = [[name.replace("_power_mw", ""), f"{figures[name]:.3f}", share(figures[name], total)]
                  for name in FIGURES[3:7]] + [["total", f"{total:.3f}", "100.0"]]
    rst_table("Groups", "The report's groups of cells.", ["group", "mW", "%"], group_rows)
    records += [("group", row[0], "", "", "", "", row[1]) for row in group_rows]

    sram_rows = []
    for master, (count, power) in sorted(sram.items()):
        sram_rows.append([master, count, f"{power:.3f}", f"{estimates[master]:.1f}",
                          f"{count * estimates[master]:.3f}", f"{power + count * estimates[master]:.3f}"])
        records.append(("sram", master, count, "", "", "", f"{power + count * estimates[master]:.6f}"))
    sram_rows.append(["total", sum(count for count, _ in sram.values()), f"{liberty_mw:.3f}", "",
                      f"{estimate_mw:.3f}", f"{sram_mw:.3f}"])
    rst_table("SRAM share", f"The Liberty part is the sum of the macro rows of the table. Together with the "
              f"estimates it makes {sram_mw:.3f} mW against the report's macro_power_mw of "
              f"{figures['macro_power_mw']:.3f} mW.",
              ["master", "macros", "Liberty mW", "estimate each mW", "estimates mW", "total mW"], sram_rows)

    def part_rows(group, order, extra=None):
        result = []
        for key in order:
            if key not in groups[group]:
                continue
            power = groups[group][key]
            row = [key, cells[group][key]] + (extra(key) if extra else []) + [f"{value:.3f}" for value in power]
            row.append(share(power[3], table_logic_mw))
            result.append(row)
            records.append((group, key, cells[group][key]) + tuple(f"{value:.6f}" for value in power))
        power = [sum(groups[group][key][index] for key in groups[group]) for index in range(4)]
        result.append(["total", sum(cells[group].values())] + (["", ""] if extra else [])
                      + [f"{value:.3f}" for value in power] + ["100.0"])
        return result

    heading = ["internal mW", "switching mW", "leakage mW", "total mW", "% of logic"]
    unit_order = units.ordered(groups["unit"])
    flow_extra = lambda key: [flow_cells[key] or "", f"{flow_power[key]:.3f}" if flow_cells[key] else ""]
    rst_table("Logic power by unit",
              f"Logic power is the total less the SRAMs, {logic_mw:.3f} mW. A cell without hierarchy, which the "
              f"flow added, counts in the unit that most of the cells on its output net belong to "
              f"({units.how['loads']} cells by their loads, {units.how['driver']} by their driver, "
              f"{units.how['none']} left at the top level). Units holding more than "
              f"{layout_cells.SPLIT_SHARE:.0%} of the hierarchical cells are split one level down. The clock "
              f"tree stands apart. Fill and tap cells are left out.",
              ["unit", "cells", "added cells", "added mW"] + heading, part_rows("unit", unit_order, flow_extra))

    kind_order = [kind for kind in layout_cells.KINDS if kind != "SRAM macros"]
    rst_table("Logic power by cell kind", "Kinds go by master and, for cells that the flow added, by name.",
              ["kind", "cells"] + heading, part_rows("kind", kind_order))

    rst_table("Logic power by threshold flavour", "The flavour is the master's suffix (_L, _SL).",
              ["flavour", "cells"] + heading, part_rows("flavour", ["LVT", "SLVT", "RVT", "other"]))

    # CSV
    csv_rows = [("table", "key", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw")] + records
    if arguments.csv:
        with open(arguments.csv, "w", newline="") as stream:
            csv.writer(stream).writerows(csv_rows)
        print(f"\nCSV: {arguments.csv}")
    else:
        print()
        csv.writer(sys.stdout).writerows(csv_rows)

    print()
    print(f"FIGURE logic_power_mw {logic_mw:.3f}")
    print(f"FIGURE sram_liberty_power_mw {liberty_mw:.3f}")
    print(f"FIGURE sram_estimate_power_mw {estimate_mw:.3f}")
    for kind in ("repair buffers and inverters", "hold cells", "clock buffers", "registers"):
        if kind in groups["kind"]:
            print(f"FIGURE power_{kind.split()[0]}_mw {groups['kind'][kind][3]:.3f}")
    for key in ("LVT", "SLVT"):
        if key in groups["flavour"]:
            print(f"FIGURE power_{key.lower()}_mw {groups['flavour'][key][3]:.3f}")


if __name__ == "__main__":
    main()
