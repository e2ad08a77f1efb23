#!/usr/bin/env python3
# ============================================================================
# placed_cells.py
# Placed cells of a routed DEF by origin
# ============================================================================

"""Counts the placed cells of a DEF without taps, end caps, fillers and macros,
split by where they come from: the synthesized netlist, register copies, the
repair's setup buffers, hold delay cells, the clock tree and the rest (port,
slew and tie cells). A name in no class of its own counts as the rest.

    placed_cells.py ROUTED_DEF SYNTH_NETLIST
"""

import re
import sys

from def_cells import is_physical_only, read_components

CLASSES = [
    ("synthesized", "logic and registers of the synthesized netlist"),
    ("copies", "register copies"),
    ("setup", "setup repair buffers"),
    ("hold", "hold delay cells"),
    ("clock", "clock tree buffers"),
    ("other", "port, slew, tie and other cells"),
]


def netlist_instances(path):
    names = set()
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*[A-Za-z]\w*\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", line)
            if match:
                names.add(match.group(1).lstrip("\\"))
    return names


def origin(name, synthesized):
    if name in synthesized:
        return "synthesized"
    if re.search(r"_clone\d*$", name):
        return "copies"
    if name.startswith(("rebuffer", "split", "remap")):
        return "setup"
    if name.startswith("hold"):
        return "hold"
    if name.startswith(("clkbuf", "clkload", "sram_clock_buffer")):
        return "clock"
    return "other"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: placed_cells.py ROUTED_DEF SYNTH_NETLIST")
    synthesized = netlist_instances(sys.argv[2])
    if len(synthesized) < 1000:
        sys.exit(f"FAIL only {len(synthesized)} instances read from {sys.argv[2]}")
    _, _, _, components = read_components(sys.argv[1])
    counts = {name: 0 for name, _ in CLASSES}
    for name, master in components:
        if is_physical_only(master) or master.startswith("fakeram") or "TAPCELL" in name \
                or name.startswith("PHY_EDGE"):
            continue
        counts[origin(name.replace("\\", ""), synthesized)] += 1
    total = sum(counts.values())
    if total == 0 or counts["synthesized"] == 0:
        sys.exit(f"FAIL no placed cells of the netlist found in {sys.argv[1]}")
    for name, text in CLASSES:
        print(f"  {text:<48} {counts[name]:>7,} {100 * counts[name] / total:6.1f}%")
        print(f"FIGURE placed_cells_{name} {counts[name]}")
    print(f"FIGURE placed_cells {total}")


if __name__ == "__main__":
    main()
