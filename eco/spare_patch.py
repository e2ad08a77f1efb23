#!/usr/bin/env python3
# ============================================================================
# spare_patch.py
# Functional patch mapped onto placed spare cells
# ============================================================================
"""Writes the connections that take a routed layout to new RTL on its spare cells.

The changed sinks and their new cones come from eco/patch_cones.py, on signatures whose
bus ports follow the register map in half of the patterns. The cone is synthesized again
with the spare kinds alone, and each of its gates is bound to a free spare of its kind,
nearest to its drivers and loads. No cell is added, removed or moved: used spares take
new connections in place of their tie net, and the old cone's gates stay placed.
"""

import argparse
import json
import math
import os
import random
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import patch_cones as cones  # noqa: E402

SPARE = re.compile(r"^(spare_\d+_\d+)_([a-z]+)(\d+)$")
PREFIX = "eco14_"


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------------

def bus_patterns(inputs, width, seed=14):
    """Half of the patterns hold a word transfer into the register map.

    An address decode is reached by random values once in 2^10 patterns, so a change
    at one offset is only seen with addresses drawn from the map.
    """
    generator = random.Random(seed)
    fixed = {}
    in_map = generator.getrandbits(width)
    index = [generator.getrandbits(width) for _ in range(5)]
    forced = {
        "ahb_hsel": 1, "ahb_hready": 1, "ahb_htrans[1]": 1,
        "ahb_hsize[0]": 0, "ahb_hsize[1]": 1, "ahb_hsize[2]": 0,
        "ahb_haddr[0]": 0, "ahb_haddr[1]": 0,
    }
    for bit in range(7, 12):
        forced[f"ahb_haddr[{bit}]"] = 0
    for port in inputs:
        if not port.startswith("ahb_"):
            continue
        free = generator.getrandbits(width)
        if port in forced:
            held = in_map if forced[port] else 0
            fixed[f"PORT {port}"] = (free & ~in_map) | held
        else:
            match = re.match(r"ahb_haddr\[(\d)\]$", port)
            if match and 2 <= int(match.group(1)) <= 6:
                fixed[f"PORT {port}"] = (free & ~in_map) | (index[int(match.group(1)) - 2] & in_map)
    fixed["PORT scan_en"] = 0
    fixed["PORT scan_mode"] = 0
    return fixed


# ----------------------------------------------------------------------------
# Patch module and its synthesis on the spare kinds
# ----------------------------------------------------------------------------

def read_points(path, routed):
    """Routed nets at the patch's inputs, and the pins that its outputs drive."""
    inputs = {}
    outputs = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 3:
            fail(f"{path}:{number}: expected PORT KIND NAME")
        port, kind, name = words
        if kind == "net":
            if name not in routed.driver:
                fail(f"{path}:{number}: no routed net {name}")
            inputs[port] = name
        elif kind == "port":
            if name not in routed.inputs:
                fail(f"{path}:{number}: no input port {name}")
            inputs[port] = cones.port_inside(routed, name)
        elif kind in ("pin", "drives"):
            inst, _, pin = name.rpartition("/")
            if inst not in routed.pins or pin not in routed.pins[inst]:
                fail(f"{path}:{number}: no routed pin {name}")
            if kind == "pin":
                inputs[port] = routed.pins[inst][pin]
            else:
                outputs[port] = (inst, pin)
        else:
            fail(f"{path}:{number}: unknown kind {kind}")
    return inputs, outputs


def read_repairs(path, routed):
    """Buffers that a repair puts in front of named sinks, with their reasons."""
    repairs = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 3 or words[0] != "buffer":
            fail(f"{path}:{number}: expected buffer NET INSTANCE/PIN")
        _, net, sink = words
        inst, _, pin = sink.rpartition("/")
        if net not in routed.driver or routed.pins.get(inst, {}).get(pin) != net:
            fail(f"{path}:{number}: {sink} is not a pin of routed net {net}")
        repairs.append((net, inst, pin))
    return repairs


def library_cells(lib_files):
    cells = []
    for path in lib_files:
        opener = cones.gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lib:
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cells.append(match.group(1))
    return cells


def read_mapped(path):
    """Gates and assigns of the synthesized cone."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    gates = []
    assigns = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("module", "input", "output", "wire", "endmodule"):
            continue
        if keyword == "assign":
            left, right = statement[len("assign"):].split("=")
            assigns.append((cones.clean(left), cones.clean(right)))
            continue
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"unparsed statement in {path}: {statement[:80]}")
        pins = {pin: cones.clean(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3))}
        gates.append((match.group(1), cones.clean(match.group(2)), pins))
    return gates, assigns


# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

def read_spares(routed, places):
    spares = {}
    for name, cell in routed.cells.items():
        match = SPARE.match(name)
        if match and match.group(2) != "tie":
            tied = all(net.endswith("_low") for pin, net in routed.pins[name].items()
                       if routed.direction(name, pin) == "INPUT" and pin != "CLK")
            if tied:
                spares[name] = {"cell": cell, "group": match.group(1), "kind": match.group(2),
                                "place": places[name]}
    return spares


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def net_points(routed, places, net, moved=()):
    points = []
    source = routed.driver.get(net)
    if source and source[0] != "PORT" and source[0] in places:
        points.append(places[source[0]])
    for load, pin in routed.loads.get(net, []):
        if load != "PORT" and load in places and (load, pin) not in moved:
            points.append(places[load])
    return points


def bind(mapped, spares, anchors, free_by_cell):
    """Each gate to the free spare of its cell with the least wire to its nets.

    A gate's wire to a routed net is counted to the nearest pin of that net, where its
    branch will leave, and to a new net from the net's sinks and the other bound gates.
    """
    binding = {}

    def cost(name, place):
        total = 0
        for pin, net in mapped[name][1].items():
            points = list(anchors["routed"].get(net, [])) + list(anchors["sinks"].get(net, []))
            points += [spares[binding[other]]["place"] for other in anchors["gates"].get(net, [])
                       if other != name and other in binding]
            # A repair buffer relieves the net at its input, so wire there counts four times
            weight = 4 if name.startswith("repair_") and net in anchors["routed"] else 1
            if points:
                total += weight * min(distance(point, place) for point in points)
        return total

    for _ in range(4):
        pairs = []
        for name, (cell, _) in mapped.items():
            for spare in free_by_cell.get(cell, []):
                pairs.append((cost(name, spares[spare]["place"]), name, spare))
        pairs.sort()
        binding = {}
        taken = set()
        for _, name, spare in pairs:
            if name in binding or spare in taken:
                continue
            binding[name] = spare
            taken.add(spare)
        missing = [name for name in mapped if name not in binding]
        if missing:
            fail(f"no free spare for {len(missing)} gates, such as {missing[0]} ({mapped[missing[0]][0]})")
    return binding, None


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def compare_sinks(new, other, functions, width, fixed):
    """Sinks of the new synthesis whose value differs in the other netlist."""
    new_values = cones.signatures(new, functions, width, fixed)
    other_values = cones.signatures(other, functions, width, fixed)
    differ = []
    checked = 0
    for (name, pin), net in sorted(cones.sinks(new).items()):
        if pin in ("CLK", "SE", "SI") or (name == "PORT" and pin.startswith("scan_out")):
            continue
        other_net = pin if name == "PORT" else other.pins.get(name, {}).get(pin)
        if other_net is None:
            differ.append(f"{name}/{pin} missing")
            continue
        checked += 1
        if new_values.get(net) != other_values.get(other_net):
            differ.append(f"{name}/{pin}")
    return checked, differ


def verify(args):
    directions = cones.read_directions(args.lef)
    new = cones.Netlist(args.new, directions)
    other = cones.Netlist(args.verify, directions)
    functions = cones.read_functions(args.lib)
    checked, differ = compare_sinks(new, other, functions, args.width, bus_patterns(other.inputs, args.width))
    print(f"verify: {checked} sinks compared over {args.width} patterns, half of them in the register map, "
          f"{len(differ)} differ")
    for item in differ[:100]:
        print(f"FAIL {item}")
    return 1 if differ or checked == 0 else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--verify", help="routed netlist to compare with --new, in place of a patch")
    parser.add_argument("--old", help="synthesized netlist of the routed RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--routed", help="netlist written from the routed database")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty of every cell flavour")
    parser.add_argument("--spare-lib", nargs="+", help="Liberty that holds the spare kinds")
    parser.add_argument("--patch", help="Verilog of the patch logic")
    parser.add_argument("--points", help="routed nets and pins at the patch's ports")
    parser.add_argument("--synthesis", help="command that maps the patch")
    parser.add_argument("--repairs", help="buffers put in front of sinks after a first route, with reasons")
    parser.add_argument("--work")
    parser.add_argument("--width", type=int, default=16384)
    parser.add_argument("--edits", help="JSON of the edits")
    parser.add_argument("--report")
    args = parser.parse_args()
    if args.verify:
        return verify(args)
    for name in ("old", "routed", "def_file", "spare_lib", "patch", "points", "synthesis", "work", "edits", "report"):
        if getattr(args, name) is None:
            parser.error(f"--{name.replace('_file', '').replace('_', '-')} is needed for a patch")

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    directions = cones.read_directions(args.lef)
    old = cones.Netlist(args.old, directions)
    new = cones.Netlist(args.new, directions)
    routed = cones.Netlist(args.routed, directions)
    places, _ = cones.read_placement(args.def_file)
    functions = cones.read_functions(args.lib)

    # Changed sinks and the cones that the new synthesis gives them
    fixed = bus_patterns(routed.inputs, args.width)
    routed_values = cones.signatures(routed, functions, args.width, fixed)
    new_values = cones.signatures(new, functions, args.width, fixed)
    whole = cones.build_patch(old, new, routed, routed_values, new_values, args.width, PREFIX, [])
    if whole["new_registers"]:
        fail(f"the change adds registers ({whole['new_registers'][:3]}), which spare logic does not serve here")
    if not whole["changed"]:
        fail("no sink changes between the two netlists")

    # Patch logic on the spare kinds alone
    spares = read_spares(routed, places)
    kinds = sorted({spare["cell"] for spare in spares.values() if spare["kind"] != "flop"})
    excluded = [cell for cell in library_cells(args.spare_lib) if cell not in kinds]
    command = args.synthesis.split() + ["--top", "eco_patch14", "--same-polarity", "-o", str(work / "mapped.v")]
    for path in args.spare_lib:
        command += ["--lib", path]
    for cell in excluded:
        command += ["--dont-use", cell]
    command.append(args.patch)
    with open(work / "mapped.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"patch synthesis failed; see {work / 'mapped.log'}")
    mapped_gates, assigns = read_mapped(work / "mapped.v")
    if assigns:
        fail(f"patch synthesis left assigns, such as {assigns[0]}")

    # Mapped gates on routed nets and new ones
    inputs, outputs = read_points(args.points, routed)

    repair_sinks = {}

    def real(net):
        if net in repair_sinks:
            return repair_sinks[net]
        if net in inputs:
            return inputs[net]
        if net in outputs:
            return f"{PREFIX}{net.replace('[', '_').replace(']', '')}"
        return f"{PREFIX}n{net.strip('_')}"

    mapped = {}
    for cell, name, pins in mapped_gates:
        if cell not in kinds:
            fail(f"patch synthesis used {cell}, which is no spare kind")
        mapped[name] = (cell, {pin: real(net) for pin, net in pins.items()})
    # Repair buffers from the spare buffers, each driving the sinks named for it
    repairs = read_repairs(args.repairs, routed) if args.repairs else []
    buffer_cells = sorted({spare["cell"] for spare in spares.values() if spare["kind"] == "buf"})
    if repairs and len(buffer_cells) != 1:
        fail(f"spare buffers of {len(buffer_cells)} kinds, where one is expected")
    for index, (net, inst, pin) in enumerate(repairs):
        name = f"repair_{index}"
        output = f"{PREFIX}buffered_{index}"
        mapped[name] = (buffer_cells[0], {"A": net, "Y": output})
        outputs[f"repair_{index}"] = (inst, pin)
        repair_sinks[f"repair_{index}"] = output
    driven = {net for cell, pins in mapped.values() for pin, net in pins.items() if directions[cell][pin] == "OUTPUT"}
    for port in outputs:
        if real(port) not in driven:
            fail(f"patch output {port} is driven by no gate")

    # Anchors for binding
    anchors = {"routed": {}, "sinks": defaultdict(list), "gates": defaultdict(list)}
    for name, (cell, pins) in mapped.items():
        for pin, net in pins.items():
            anchors["gates"][net].append(name)
            if net in routed.driver:
                points = net_points(routed, places, net, set(outputs.values()))
                if not points:
                    fail(f"routed net {net} has no placed pin")
                anchors["routed"][net] = points
    for port, (inst, pin) in outputs.items():
        anchors["sinks"][real(port)].append(places[inst])
    free_by_cell = defaultdict(list)
    for spare_name, spare in sorted(spares.items()):
        free_by_cell[spare["cell"]].append(spare_name)
    binding, _ = bind(mapped, spares, anchors, free_by_cell)

    # Edits
    used = {}
    for name, (cell, pins) in mapped.items():
        spare = binding[name]
        used[spare] = {"gate": name, "cell": cell, "group": spares[spare]["group"], "pins": pins,
                       "tie": sorted({net for pin, net in routed.pins[spare].items()
                                      if routed.direction(spare, pin) == "INPUT"})}
    reconnect = [{"inst": inst, "pin": pin, "old": routed.pins[inst][pin], "new": real(port)}
                 for port, (inst, pin) in sorted(outputs.items())]
    edits = {"new_nets": sorted(driven), "spares": used, "reconnect": reconnect,
             "changed_sinks": [f"{name}/{pin}" for name, pin in whole["changed"]]}

    # The patched netlist against the new synthesis at every sink
    for spare, item in used.items():
        routed.pins[spare] = dict(item["pins"])
    for item in reconnect:
        routed.pins[item["inst"]][item["pin"]] = item["new"]
    routed.connect()
    checked, differ = compare_sinks(new, routed, functions, args.width, fixed)
    Path(args.edits).write_text(json.dumps(edits, indent=1, sort_keys=True) + "\n")
    (work / "used_spares.txt").write_text("".join(f"{spare}\n" for spare in sorted(used)))

    # Report
    lines = [f"changed sinks: {len(whole['changed'])}",
             f"gates of the changed cones in the new synthesis: {len(whole['cells'])}",
             f"gates of the patch on the spare kinds: {len(mapped)}",
             f"patched netlist against the new synthesis: {checked} sinks over {args.width} patterns, {len(differ)} differ",
             ""]
    lines.append("changed sinks")
    for item in edits["changed_sinks"]:
        lines.append(f"  {item}")
    lines.append("")
    lines.append(f"{'gate':8} {'cell':22} {'spare':20} {'x_um':>8} {'y_um':>7} {'reach_um':>9}")
    for name, (cell, pins) in sorted(mapped.items(), key=lambda item: binding[item[0]]):
        spare = binding[name]
        here = spares[spare]["place"]
        reach = 0.0
        for pin, net in pins.items():
            points = list(anchors["sinks"].get(net, []))
            if net in anchors["routed"]:
                points.append(min(anchors["routed"][net], key=lambda p: distance(p, here)))
            points += [spares[binding[other]]["place"] for other in anchors["gates"].get(net, []) if other != name]
            if points:
                reach = max(reach, max(distance(p, here) for p in points) / 1000.0)
        lines.append(f"{name:8} {cell:22} {spare:20} {here[0] / 1000:8.2f} {here[1] / 1000:7.2f} {reach:9.1f}")
    lines.append("")
    by_group = defaultdict(lambda: defaultdict(int))
    for spare, item in used.items():
        by_group[item["group"]][spares[spare]["kind"]] += 1
    lines.append("spares used by group and kind")
    for group in sorted(by_group):
        lines.append(f"  {group}: " + ", ".join(f"{kind} {count}" for kind, count in sorted(by_group[group].items())))
    left = defaultdict(int)
    for spare_name, spare in spares.items():
        if spare_name not in used:
            left[spare["kind"]] += 1
    lines.append(f"spares left: {sum(left.values())} of {len(spares)} (" +
                 ", ".join(f"{kind} {count}" for kind, count in sorted(left.items())) + ")")
    lines.append("")
    lines.append("sink reconnections")
    for item in reconnect:
        lines.append(f"  {item['inst']}/{item['pin']}: {item['old']} -> {item['new']}")
    for item in differ[:50]:
        lines.append(f"FAIL differs: {item}")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:5]))
    if differ or checked == 0:
        fail(f"{len(differ)} sinks of the patched netlist differ from the new synthesis")
    return 0


if __name__ == "__main__":
    sys.exit(main())
