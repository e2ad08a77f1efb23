#!/usr/bin/env python3
# ============================================================================
# patch_cones.py
# Functional patch of the routed database from two netlists
# ============================================================================
"""Writes the edits that take the routed database from the old RTL to the new.

Every net of the new synthesized netlist and of the routed netlist gets a
signature: its values over the same random values of the registers, macros
and ports that both hold. Registers, clock gates, macro inputs and output
ports whose signature differs from the routed one are patched. Their new
fan-in cones reuse every routed net that carries the same function and create
the rest, and routed gates left without loads are swept. New registers become
scan flops on the nearest leaf of their clock's tree and join the scan chain
of their nearest neighbour in the same clock domain. Registers whose change
random values cannot reach are named in a file of forced sinks, and the
equivalence checks of the final netlist prove the whole.
"""

import argparse
import fnmatch
import hashlib
import gzip
import math
import random
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|ASYNC|fakeram)")
BUFFER = re.compile(r"^(BUF|HB\d)")
SIZE = re.compile(r"(xp\d+|x\d+f?|x\d+p\d+)$")
LEAF_NEW_SINKS = 4


def function_of(cell):
    base = re.sub(r"_ASAP7_75t_\w+$", "", cell)
    return SIZE.sub("", base)


# ----------------------------------------------------------------------------
# LEF pin directions
# ----------------------------------------------------------------------------

def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


# ----------------------------------------------------------------------------
# Verilog netlists
# ----------------------------------------------------------------------------

def clean(token):
    token = token.strip()
    if token.startswith("\\"):
        token = token[1:].strip()
    return token


def split_concat(expression):
    expression = expression.strip()
    if not expression.startswith("{"):
        return [expression]
    inner = expression[1:-1]
    return [part for part in (clean(item) for item in inner.split(",")) if part]


def expand_range(name, bounds):
    high, low = (int(value) for value in bounds.split(":"))
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for index in range(low, high + step, step)]


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}
        self.pins = {}
        self.inputs = []
        self.outputs = []
        self.directions = directions
        self.read(path)
        self.connect()

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        instance = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
        pin = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output"):
                body = statement[len(keyword):].strip()
                bounds = None
                match = re.match(r"\[(\d+:\d+)\]\s*(.*)$", body, re.S)
                if match:
                    bounds, body = match.group(1), match.group(2)
                for name in (clean(item) for item in body.split(",")):
                    bits = expand_range(name, bounds) if bounds else [name]
                    (self.inputs if keyword == "input" else self.outputs).extend(bits)
                continue
            if keyword in ("module", "wire", "endmodule", "assign", "reg", "inout"):
                if keyword == "assign":
                    raise SystemExit(f"unsupported assign in {path}: {statement[:80]}")
                continue
            match = instance.match(statement)
            if not match:
                raise SystemExit(f"unparsed statement in {path}: {statement[:80]}")
            cell, name, body = match.group(1), clean(match.group(2)), match.group(3)
            connections = {}
            for pin_name, expression in pin.findall(body):
                nets = split_concat(expression)
                if len(nets) == 1 and not expression.strip().startswith("{"):
                    net = clean(nets[0])
                    if net:
                        connections[pin_name] = net
                else:
                    for index, net in enumerate(reversed(nets)):
                        connections[f"{pin_name}[{index}]"] = net
            self.cells[name] = cell
            self.pins[name] = connections

    def direction(self, name, pin):
        cell = self.cells[name]
        pins = self.directions.get(cell)
        if pins is None:
            raise SystemExit(f"no LEF for {cell} ({name})")
        if pin not in pins:
            raise SystemExit(f"no pin {pin} on {cell} ({name})")
        return pins[pin]

    def connect(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for port in self.inputs:
            self.driver[port] = ("PORT", port)
        for port in self.outputs:
            self.loads[port].append(("PORT", port))
        for name, connections in self.pins.items():
            for pin, net in connections.items():
                if net.startswith("1'b"):
                    continue
                if self.direction(name, pin) == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name]))

    def input_pins(self, name):
        return [pin for pin in self.pins[name] if self.direction(name, pin) != "OUTPUT"]


# ----------------------------------------------------------------------------
# Structure of fan-in cones
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Signatures by random simulation
# ----------------------------------------------------------------------------

def read_functions(lib_files):
    """Output functions of the combinational cells, as Python expressions."""
    functions = {}
    for path in lib_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = expression
    return functions


def signatures(netlist, functions, width, fixed):
    """Value of every net over the same random leaf values in both netlists."""
    mask = (1 << width) - 1
    values = {}
    compiled = {}

    def leaf_value(key):
        if key in fixed:
            return fixed[key]
        seed = int(hashlib.sha1(key.encode()).hexdigest(), 16)
        generator = random.Random(seed)
        return generator.getrandbits(width)

    def leaf(net):
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return mask
        source = netlist.driver.get(net)
        if source is None:
            return 0
        if source[0] == "PORT":
            return leaf_value(f"PORT {source[1]}")
        name, pin = source
        if netlist.sequential(name):
            return leaf_value(f"SEQ {re.sub(r'_clone[0-9]+$', '', name)} {pin}")
        return None

    for start in list(netlist.driver):
        if start in values:
            continue
        stack = [start]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            value = leaf(net)
            if value is not None:
                values[net] = value
                stack.pop()
                continue
            name, pin = netlist.driver[net]
            inputs = netlist.input_pins(name)
            pending = [netlist.pins[name][p] for p in inputs if netlist.pins[name][p] not in values]
            if pending:
                stack.extend(pending)
                continue
            cell = netlist.cells[name]
            for out_pin, out_net in netlist.pins[name].items():
                if netlist.direction(name, out_pin) != "OUTPUT":
                    continue
                key = (cell, out_pin)
                if key not in compiled:
                    expression = functions.get(cell, {}).get(out_pin)
                    if expression is None:
                        raise SystemExit(f"no function for {cell}/{out_pin}")
                    arguments = sorted(p for p, kind in netlist.directions[cell].items() if kind == "INPUT")
                    compiled[key] = (arguments, eval(f"lambda {', '.join(arguments)}: ({expression})"))
                arguments, function = compiled[key]
                inputs_now = [values.get(netlist.pins[name].get(a), 0) for a in arguments]
                values[out_net] = function(*inputs_now) & mask
            stack.pop()
    return values


def sinks(netlist):
    """Register, clock-gate and macro inputs and output ports, with their nets."""
    result = {}
    for name in netlist.cells:
        if netlist.sequential(name):
            for pin in netlist.input_pins(name):
                result[(name, pin)] = netlist.pins[name][pin]
    for port in netlist.outputs:
        result[("PORT", port)] = port
    return result


# ----------------------------------------------------------------------------
# Routed database: placement and clock tree
# ----------------------------------------------------------------------------

def read_placement(def_path):
    places = {}
    units = 1000
    in_components = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if in_components and line.lstrip().startswith("-"):
                words = line.split()
                name = words[1].replace("\\", "")
                if "(" in words:
                    index = words.index("(")
                    places[name] = (int(words[index + 1]), int(words[index + 2]))
    return places, units


def clock_root(routed, net):
    """Clock port at the root of a routed clock net, through buffers and gates."""
    seen = set()
    while net not in seen:
        seen.add(net)
        source = routed.driver.get(net)
        if source is None:
            return None
        if source[0] == "PORT":
            return source[1]
        name, _ = source
        cell = function_of(routed.cells[name])
        if cell.startswith("ICG"):
            net = routed.pins[name]["CLK"]
        elif BUFFER.match(cell) or cell.startswith("INV"):
            net = routed.pins[name][routed.input_pins(name)[0]]
        else:
            return None
    return None


def clock_leaves(routed, net):
    """Nets below a clock net, through tree buffers, that drive register clock pins."""
    leaves = []
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        drives_register = False
        drives_buffer = False
        for load, pin in routed.loads.get(current, []):
            if load == "PORT":
                continue
            cell = function_of(routed.cells[load])
            if BUFFER.match(cell) and routed.direction(load, pin) == "INPUT":
                drives_buffer = True
                for out_pin, out_net in routed.pins[load].items():
                    if routed.direction(load, out_pin) == "OUTPUT":
                        stack.append(out_net)
            elif pin == "CLK" and routed.sequential(load) and not cell.startswith("ICG"):
                drives_register = True
        if drives_register:
            leaves.append((drives_buffer, current))
    # Nets that drive tree buffers too are taken only where no true leaf is
    # left, so that a new sink never loads a branch of the tree.
    true_leaves = [net for branch, net in leaves if not branch]
    return true_leaves or [net for _, net in leaves]


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

def scan_twin(cell):
    match = re.match(r"^DFF([HL])QN(x\d+)(_ASAP7_75t_\w+)$", cell)
    if not match:
        raise SystemExit(f"no scan twin for {cell}")
    return f"SDF{match.group(1)}{match.group(2)}{match.group(3)}"


def unit_of(name):
    parts = name.split(".")
    if len(parts) == 1:
        return "(top)"
    if parts[0] == "u_filter_path" and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def informative(value, width):
    ones = bin(value).count("1")
    return width // 256 < ones < width - width // 256


def build_patch(old, new, routed, routed_hash, new_hash, width, prefix, forced):
    old_sinks = sinks(old)
    new_sinks = sinks(new)

    # Routed net for each function, from the routed netlist's own signatures: the
    # router's repair rebuilds logic under the synthesized names, so a name alone
    # does not carry its function.
    routed_by_hash = {}
    for net, value in routed_hash.items():
        source = routed.driver.get(net)
        if source and source[0] == "PORT":
            continue
        if value not in routed_by_hash and informative(value, width):
            routed_by_hash[value] = net

    changed = []
    added = []
    for key, net in sorted(new_sinks.items()):
        name = key[0]
        if name == "PORT" and key[1].startswith("scan_out"):
            continue
        if key not in old_sinks:
            if name != "PORT" and name not in old.cells:
                added.append(key)
                continue
            raise SystemExit(f"new pin {key} on an existing cell")
        if name != "PORT" and name not in routed.pins:
            raise SystemExit(f"{name} is in both synthesized netlists but not in the routed one")
        routed_net = key[1] if name == "PORT" else routed.pins[name][key[1]]
        if new_hash.get(net) != routed_hash.get(routed_net) or any(fnmatch.fnmatchcase(f"{name}/{key[1]}", pattern)
                                                                   for pattern in forced):
            changed.append(key)
    removed = sorted({key[0] for key in old_sinks if key[0] != "PORT" and key[0] not in new.cells})
    if removed:
        raise SystemExit(f"registers removed, which this patch does not handle: {removed[:5]}")
    for key in changed:
        if key[1] == "CLK":
            raise SystemExit(f"clock of {key[0]} changed, which this patch does not handle")

    new_registers = sorted({key[0] for key in added})
    cells = {}          # new cell name -> master
    nets = []           # new nets
    connections = []    # (instance, pin, net)
    routed_net_of = {}  # new-netlist net -> routed net name
    created = set()     # new-netlist nets that get a net of their own

    def new_name(name, exact=False):
        if new.sequential(name):
            return name
        return f"{prefix}x_{name}" if exact else f"{prefix}{name}"

    for register in new_registers:
        cell = new.cells[register]
        if not cell.startswith("DFF"):
            raise SystemExit(f"new {cell} {register}: only flops can be added")
        cells[register] = scan_twin(cell)
        for pin, net in new.pins[register].items():
            if new.direction(register, pin) == "OUTPUT":
                routed_net_of[net] = f"{prefix}{net}"
                nets.append(routed_net_of[net])
                created.add(net)

    # The cone of a forced sink or a new register is copied whole, down to its
    # registers and ports: a routed net of equal signature may still differ
    # from the new one where random values do not reach (a comparison at its
    # boundary, an address at the new limit).
    exact_net_of = {}
    exact_created = set()

    def resolve(net, exact=False):
        """Routed net for a net of the new netlist, creating its driver when needed."""
        net_of = exact_net_of if exact else routed_net_of
        made = exact_created if exact else created
        order = []
        stack = [net]
        while stack:
            current = stack.pop()
            if current in net_of:
                continue
            value = new_hash.get(current)
            source = new.driver.get(current)
            if source and source[0] != "PORT" and new.sequential(source[0]):
                if source[0] in routed.pins:
                    net_of[current] = routed.pins[source[0]][source[1]]
                else:
                    net_of[current] = routed_net_of[current]
                continue
            if source and source[0] == "PORT":
                net_of[current] = port_inside(routed, source[1])
                continue
            if not exact and value in routed_by_hash and informative(value, width):
                net_of[current] = routed_by_hash[value]
                continue
            if source is None:
                raise SystemExit(f"leaf net {current} of the new netlist has no routed net")
            name, _ = source
            for pin, output in new.pins[name].items():
                if new.direction(name, pin) == "OUTPUT" and output not in net_of:
                    net_of[output] = f"{prefix}x_{output}" if exact else f"{prefix}{output}"
                    nets.append(net_of[output])
                    made.add(output)
            cells[new_name(name, exact)] = new.cells[name]
            order.append((name, exact))
            for pin in new.input_pins(name):
                stack.append(new.pins[name][pin])
        return order

    def is_forced(key):
        return any(fnmatch.fnmatchcase(f"{key[0]}/{key[1]}", pattern) for pattern in forced)

    gates = []
    for key in changed + added:
        name, pin = key
        if pin == "CLK":
            continue
        gates.extend(resolve(pin if name == "PORT" else new.pins[name][pin], exact=is_forced(key) or key in added))
    for name, exact in gates:
        net_of = exact_net_of if exact else routed_net_of
        made = exact_created if exact else created
        for pin, net in new.pins[name].items():
            if new.direction(name, pin) == "OUTPUT" and net not in made:
                continue
            connections.append((new_name(name, exact), pin, net_of[net]))

    # Reconnected sinks, their register copies with them. An output port is taken at the
    # input of the buffers that drive it, which stay in place.
    reconnected = []
    for name, pin in changed:
        net_of = exact_net_of if is_forced((name, pin)) else routed_net_of
        if name == "PORT":
            target = net_of[pin]
            buffer_name, buffer_pin = port_buffer(routed, pin)
            old_net = routed.pins[buffer_name][buffer_pin]
            connections.append((buffer_name, buffer_pin, target))
            reconnected.append((buffer_name, buffer_pin, old_net))
            continue
        target = net_of[new.pins[name][pin]]
        old_net = routed.pins[name][pin]
        copies = [other for other, other_pin in routed.loads[old_net]
                  if other_pin == pin and (other == name or other.startswith(f"{name}_clone"))]
        for copy in copies:
            connections.append((copy, pin, target))
            reconnected.append((copy, pin, old_net))
    for register in new_registers:
        for pin, net in new.pins[register].items():
            if pin == "CLK":
                continue
            if new.direction(register, pin) == "OUTPUT":
                connections.append((register, pin, routed_net_of[net]))
            else:
                connections.append((register, pin, exact_net_of[net]))

    return {
        "changed": changed,
        "added": added,
        "new_registers": new_registers,
        "cells": cells,
        "nets": nets,
        "connections": connections,
        "reconnected": reconnected,
        "new_hash": new_hash,
        "routed_net_of": routed_net_of,
    }


def port_inside(routed, port):
    """Net behind the buffers that an input port drives alone, so that new logic keeps them."""
    net = port
    while True:
        loads = routed.loads.get(net, [])
        if len(loads) != 1 or loads[0][0] == "PORT":
            return net
        name, pin = loads[0]
        if not BUFFER.match(function_of(routed.cells[name])):
            return net
        outputs = [n for p, n in routed.pins[name].items() if routed.direction(name, p) == "OUTPUT"]
        net = outputs[0]


def port_buffer(routed, port):
    """First buffer of the chain that drives an output port, and its input pin."""
    net = port
    found = None
    while True:
        source = routed.driver.get(net)
        if source is None or source[0] == "PORT":
            break
        name, _ = source
        if not BUFFER.match(function_of(routed.cells[name])):
            break
        pin = routed.input_pins(name)[0]
        found = (name, pin)
        net = routed.pins[name][pin]
    if found is None:
        raise SystemExit(f"output port {port} has no buffer to take the patch")
    return found


def sweep(routed, patch):
    """Routed gates whose outputs lose every load once the sinks are reconnected."""
    lost = defaultdict(int)
    for name, pin, old_net in patch["reconnected"]:
        lost[old_net] += 1
    used_by_patch = {net for _, _, net in patch["connections"]}
    removed = []
    stack = list(lost)
    while stack:
        net = stack.pop()
        remaining = len(routed.loads.get(net, [])) - lost[net]
        if remaining > 0 or net in used_by_patch:
            continue
        source = routed.driver.get(net)
        if source is None or source[0] == "PORT":
            continue
        name, _ = source
        if routed.sequential(name) or name in removed:
            continue
        outputs = [n for p, n in routed.pins[name].items() if routed.direction(name, p) == "OUTPUT"]
        if any(len(routed.loads.get(n, [])) - lost[n] > 0 or n in used_by_patch for n in outputs):
            continue
        removed.append(name)
        for pin in routed.input_pins(name):
            source_net = routed.pins[name][pin]
            lost[source_net] += 1
            stack.append(source_net)
    return removed


def place_and_clock(routed, new, patch, places, removed):
    """Places of new cells near their routed neighbours, clock leaves and scan order."""
    removed_set = set(removed)
    anchors = defaultdict(list)
    for inst, pin, net in patch["connections"]:
        anchors[net].append(inst)
    position = {}
    for name in patch["cells"]:
        position[name] = None

    def routed_points(net):
        points = []
        source = routed.driver.get(net)
        if source and source[0] != "PORT" and source[0] not in removed_set and source[0] in places:
            points.append(places[source[0]])
        for load, _ in routed.loads.get(net, [])[:8]:
            if load != "PORT" and load not in removed_set and load in places:
                points.append(places[load])
        return points

    neighbours = defaultdict(set)
    fixed_points = defaultdict(list)
    for inst, pin, net in patch["connections"]:
        if inst in position:
            fixed_points[inst].extend(routed_points(net))
            for other in anchors[net]:
                if other != inst and other in position:
                    neighbours[inst].add(other)
                elif other != inst and other in places:
                    fixed_points[inst].append(places[other])
    for _ in range(30):
        for name in position:
            points = list(fixed_points[name])
            points += [position[other] for other in neighbours[name] if position[other]]
            if points:
                position[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    for name, value in position.items():
        if value is None:
            raise SystemExit(f"new cell {name} has no placed neighbour")

    # Clock leaves: the nearest leaf below the register's clock in the new
    # netlist, with a few new sinks a leaf at most, so that no leaf's edges slow
    clocks = []
    new_sinks = defaultdict(int)
    for register in patch["new_registers"]:
        clock_net = new.pins[register]["CLK"]
        value = patch["new_hash"][clock_net]
        source = new.driver.get(clock_net)
        if source[0] == "PORT":
            root = source[1]
        else:
            gate, gate_pin = source
            if gate not in routed.pins:
                raise SystemExit(f"clock source {gate} of {register} is not in the routed netlist")
            root = routed.pins[gate][gate_pin]
        leaves = clock_leaves(routed, root)
        if not leaves:
            raise SystemExit(f"no clock leaf below {root} for {register}")
        x, y = position[register]

        def distance(net):
            source = routed.driver[net]
            if source[0] == "PORT" or source[0] not in places:
                return math.inf
            px, py = places[source[0]]
            return abs(px - x) + abs(py - y)

        open_leaves = [net for net in leaves if new_sinks[net] < LEAF_NEW_SINKS] or leaves
        leaf = min(open_leaves, key=distance)
        new_sinks[leaf] += 1
        clocks.append((register, leaf, clock_root(routed, leaf)))
    return position, clocks


def stitch(routed, patch, places, position, clocks):
    """New registers joined to the chain of their nearest scan flop in the same clock domain."""
    successor = {}
    scan_flops = []
    qn_net = {}
    for name, cell in routed.cells.items():
        if cell.startswith("SDF"):
            scan_flops.append(name)
            qn_net[name] = routed.pins[name]["QN"]
    for name in scan_flops:
        for load, pin in routed.loads.get(qn_net[name], []):
            if load != "PORT" and pin == "SI":
                successor[name] = load
    domain = {name: clock_root(routed, routed.pins[name]["CLK"]) for name in scan_flops}
    scan_enable = {name: routed.pins[name]["SE"] for name in scan_flops}
    connections = []
    changed_successors = []
    for register, leaf, root in clocks:
        x, y = position[register]
        candidates = [name for name in scan_flops if domain[name] == root and name in successor and name in places]
        if not candidates:
            raise SystemExit(f"no scan flop in domain {root} for {register}")
        before = min(candidates, key=lambda name: abs(places[name][0] - x) + abs(places[name][1] - y))
        after = successor[before]
        qn_net[register] = patch["routed_net_of"][patch["register_qn"][register]]
        successor[before] = register
        successor[register] = after
        scan_enable[register] = scan_enable[before]
        connections.append((register, "SE", scan_enable[before]))
        connections.append((register, "CLK", leaf))
        changed_successors.append((before, register, after))

    # SI pins from the final order
    touched = set()
    for before, register, after in changed_successors:
        touched.update((before, register, after))
    for name in touched:
        if name in successor and successor[name] in touched:
            follower = successor[name]
            connections.append((follower, "SI", qn_net[name]))
    return connections, changed_successors


def verify(new, routed, functions, width):
    """Sinks of the new netlist against the same sinks of a patched routed netlist."""
    fixed = {"PORT scan_en": 0, "PORT scan_mode": 0}
    new_values = signatures(new, functions, width, fixed)
    routed_values = signatures(routed, functions, width, fixed)
    differ = []
    checked = 0
    for (name, pin), net in sorted(sinks(new).items()):
        if pin in ("CLK", "SE", "SI") or (name == "PORT" and pin.startswith("scan_out")):
            continue
        if name == "PORT":
            routed_net = pin
        elif name in routed.pins and pin in routed.pins[name]:
            routed_net = routed.pins[name][pin]
        else:
            differ.append(f"{name}/{pin} missing")
            continue
        checked += 1
        if new_values.get(net) != routed_values.get(routed_net):
            differ.append(f"{name}/{pin}")
    print(f"verify: {checked} sinks compared over {width} patterns, {len(differ)} differ")
    for item in differ[:400]:
        print(f"FAIL {item}")
    return 1 if differ or checked == 0 else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--verify", help="patched routed netlist to compare with --new, in place of a patch")
    parser.add_argument("--old", help="synthesized netlist of the routed RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--routed", help="netlist written from the routed database")
    parser.add_argument("--def", dest="def_file", help="DEF of the routed database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty of every cell flavour")
    parser.add_argument("--width", type=int, default=16384, help="random patterns")
    parser.add_argument("--force", help="file of INSTANCE/PIN patterns taken as changed")
    parser.add_argument("--prefix", default="eco13_")
    parser.add_argument("--tcl", help="edits for the router")
    parser.add_argument("--report")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    if args.verify:
        functions = read_functions(args.lib)
        return verify(Netlist(args.new, directions), Netlist(args.verify, directions), functions, args.width)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    routed = Netlist(args.routed, directions)
    places, units = read_placement(args.def_file)

    functions = read_functions(args.lib)
    fixed = {"PORT scan_en": 0, "PORT scan_mode": 0}
    routed_values = signatures(routed, functions, args.width, fixed)
    new_values = signatures(new, functions, args.width, fixed)
    forced = []
    if args.force:
        with open(args.force) as handle:
            forced = [line.split("#")[0].strip() for line in handle if line.split("#")[0].strip()]
    patch = build_patch(old, new, routed, routed_values, new_values, args.width, args.prefix, forced)
    patch["register_qn"] = {register: new.pins[register]["QN"] for register in patch["new_registers"]}
    removed = sweep(routed, patch)
    position, clocks = place_and_clock(routed, new, patch, places, removed)
    scan_connections, chain_edits = stitch(routed, patch, places, position, clocks)
    connections = patch["connections"] + scan_connections

    # The database keeps the brackets of a Verilog escaped name escaped, and
    # only the bits of a port bus plain.
    port_bits = set(routed.inputs) | set(routed.outputs)

    def db(name):
        return name if name in port_bits else name.replace("[", "\\[").replace("]", "\\]")

    with open(args.tcl, "w") as tcl:
        tcl.write("# Generated by eco/patch_cones.py from the old and new synthesized netlists; not edited by hand\n")
        tcl.write("set patch_removed {\n")
        for name in removed:
            tcl.write(f"  {{{db(name)}}}\n")
        tcl.write("}\nset patch_nets {\n")
        for net in patch["nets"]:
            tcl.write(f"  {{{db(net)}}}\n")
        tcl.write("}\nset patch_cells {\n")
        for name, master in sorted(patch["cells"].items()):
            x, y = position[name]
            tcl.write(f"  {{{{{db(name)}}} {master} {int(x)} {int(y)}}}\n")
        tcl.write("}\nset patch_connections {\n")
        for inst, pin, net in connections:
            tcl.write(f"  {{{{{db(inst)}}} {pin} {{{db(net)}}}}}\n")
        tcl.write("}\n")

    # Report by unit
    units_table = defaultdict(lambda: [0, 0, 0, 0])
    for name, pin in patch["changed"]:
        units_table[unit_of(name)][0] += 1
    for name in patch["new_registers"]:
        units_table[unit_of(name)][1] += 1
    for name in patch["cells"]:
        if name not in patch["new_registers"]:
            bare = name[len(args.prefix):]
            units_table[unit_of(bare[2:] if bare.startswith("x_") else bare)][2] += 1
    for name in removed:
        units_table[unit_of(name)][3] += 1
    with open(args.report, "w") as report:
        report.write(f"{'unit':32} {'changed':>8} {'new regs':>8} {'gates':>8} {'swept':>8}\n")
        for unit in sorted(units_table):
            row = units_table[unit]
            report.write(f"{unit:32} {row[0]:8d} {row[1]:8d} {row[2]:8d} {row[3]:8d}\n")
        total = [sum(row[i] for row in units_table.values()) for i in range(4)]
        report.write(f"{'total':32} {total[0]:8d} {total[1]:8d} {total[2]:8d} {total[3]:8d}\n\n")
        report.write("changed sinks\n")
        for name, pin in patch["changed"]:
            report.write(f"  {name}/{pin}\n")
        report.write("new registers (clock leaf, domain)\n")
        for register, leaf, root in clocks:
            report.write(f"  {register} {leaf} {root}\n")
        report.write("scan chain insertions (before, new, after)\n")
        for before, register, after in chain_edits:
            report.write(f"  {before} -> {register} -> {after}\n")
        report.write("swept cells\n")
        for name in removed:
            report.write(f"  {name} {routed.cells[name]}\n")
    print(open(args.report).read().split("\n\n")[0])


if __name__ == "__main__":
    sys.exit(main())
