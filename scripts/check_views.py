#!/usr/bin/env python3
# ============================================================================
# check_views.py
# Port arcs of a block's Liberty view, read as a timer would
# ============================================================================

import gzip
import re
import sys

CHECK_TYPES = {
    "setup_rising": ("setup", "rise"),
    "setup_falling": ("setup", "fall"),
    "recovery_rising": ("setup", "rise"),
    "recovery_falling": ("setup", "fall"),
    "hold_rising": ("hold", "rise"),
    "hold_falling": ("hold", "fall"),
    "removal_rising": ("hold", "rise"),
    "removal_falling": ("hold", "fall"),
}
EDGE_TYPES = {"rising_edge": "rise", "falling_edge": "fall"}
TREE_TYPES = {"min_clock_tree_path": "tree_min", "max_clock_tree_path": "tree_max"}
SLEW_AXES = ("related_pin_transition", "input_net_transition")
DATA_SLEW_AXIS = "constrained_pin_transition"
LOAD_AXIS = "total_output_net_capacitance"


class ViewError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty text
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    words = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(words):
        word = words[position]
        if word == "}":
            stack.pop()
            if not stack:
                raise ViewError("unbalanced braces")
            position += 1
            continue
        following = words[position + 1] if position + 1 < len(words) else ""
        if following == ":":
            end = position + 2
            while end < len(words) and words[end] not in (";", "}"):
                end += 1
            stack[-1].attrs[word] = " ".join(unquote(item) for item in words[position + 2:end])
            position = end + 1 if end < len(words) and words[end] == ";" else end
        elif following == "(":
            try:
                end = words.index(")", position + 2)
            except ValueError:
                raise ViewError(f"unclosed ( after {word}") from None
            args = [unquote(item) for item in words[position + 2:end] if item != ","]
            after = words[end + 1] if end + 1 < len(words) else ";"
            if after == "{":
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].complex.setdefault(word, []).append(args)
                position = end + 2 if after == ";" else end + 1
        else:
            raise ViewError(f"unexpected '{word} {following}'")
    if len(stack) != 1:
        raise ViewError("unbalanced braces")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ViewError(f"{len(libraries)} library groups, expected one")
    return libraries[0]


def numbers(args, where):
    values = []
    for arg in args:
        for item in arg.split(","):
            item = item.strip()
            if not item:
                continue
            try:
                values.append(float(item))
            except ValueError:
                raise ViewError(f"{where}: '{item}' is no number") from None
    return values


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def bracket(axis, x):
    lower = 0
    while lower < len(axis) - 2 and x >= axis[lower + 1]:
        lower += 1
    return lower, lower + 1


class Table:
    def __init__(self, group, templates, where):
        self.where = where
        self.variables = []
        self.axes = []
        if group.name() != "scalar":
            template = templates.get(group.name())
            if template is None:
                raise ViewError(f"{where}: no template {group.name()}")
            for index in (1, 2, 3):
                variable = template.attrs.get(f"variable_{index}")
                if variable is None:
                    break
                key = f"index_{index}"
                axis = group.complex.get(key) or template.complex.get(key)
                if not axis:
                    raise ViewError(f"{where}: no {key}")
                values = numbers(axis[0], where)
                if any(later <= earlier for earlier, later in zip(values, values[1:])):
                    raise ViewError(f"{where}: {key} does not ascend")
                self.variables.append(variable)
                self.axes.append(values)
        rows = group.complex.get("values")
        if not rows:
            raise ViewError(f"{where}: no values")
        self.values = numbers(rows[0], where)
        size = 1
        for axis in self.axes:
            size *= len(axis)
        if len(self.values) != size:
            shape = "x".join(str(len(axis)) for axis in self.axes) or "1"
            raise ViewError(f"{where}: {len(self.values)} values for a {shape} table")

    def at(self, indices):
        offset = 0
        for axis, index in zip(self.axes, indices):
            offset = offset * len(axis) + index
        return self.values[offset]

    def evaluate(self, point):
        """Linear on every axis, and extrapolated beyond its ends."""
        shares = [((), 1.0)]
        for axis, x in zip(self.axes, point):
            if len(axis) == 1:
                shares = [(indices + (0,), share) for indices, share in shares]
                continue
            lower, upper = bracket(axis, x)
            weight = (x - axis[lower]) / (axis[upper] - axis[lower])
            shares = [(indices + (index,), share * part) for indices, share in shares
                      for index, part in ((lower, 1.0 - weight), (upper, weight))]
        value = sum(share * self.at(indices) for indices, share in shares)
        return value, self.chord_error(point)

    def chord_error(self, point):
        """Error bound of the chord between table points, |f''| (x - a)(b - x) / 2 summed over the axes."""
        nearest = []
        for axis, x in zip(self.axes, point):
            nearest.append(min(range(len(axis)), key=lambda index: abs(axis[index] - x)))
        error = 0.0
        for dimension, (axis, x) in enumerate(zip(self.axes, point)):
            if len(axis) < 3:
                continue
            lower, upper = bracket(axis, x)
            curvature = 0.0
            for start in (lower - 1, lower):
                if start < 0 or start + 2 >= len(axis):
                    continue
                samples = []
                for step in range(3):
                    indices = list(nearest)
                    indices[dimension] = start + step
                    samples.append(self.at(indices))
                left = (samples[1] - samples[0]) / (axis[start + 1] - axis[start])
                right = (samples[2] - samples[1]) / (axis[start + 2] - axis[start + 1])
                curvature = max(curvature, 2.0 * abs(right - left) / (axis[start + 2] - axis[start]))
            error += curvature * abs((x - axis[lower]) * (axis[upper] - x)) / 2.0
        return error


# ----------------------------------------------------------------------------
# Arcs of the view
# ----------------------------------------------------------------------------

def pins_of(cell):
    for group in cell.groups:
        if group.kind == "pin":
            yield group
        elif group.kind == "bus":
            yield from group.children("pin")


def read_view(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        library = parse(handle.read())
    if library.attrs.get("time_unit") != "1ps":
        raise ViewError(f"time unit {library.attrs.get('time_unit')}, expected 1ps")
    load_unit = library.complex.get("capacitive_load_unit", [[]])[0]
    if len(load_unit) != 2 or float(load_unit[0]) != 1.0 or load_unit[1].lower() != "ff":
        raise ViewError("capacitive load unit is not 1 fF")
    templates = {group.name(): group for group in library.children("lu_table_template")}
    cells = library.children("cell")
    if len(cells) != 1:
        raise ViewError(f"{len(cells)} cells, expected one")

    # As in a timer, every arc of a kind counts. A check takes its largest
    # table, and clock to output its earliest and its latest.
    arcs = {}
    pin_caps = {}
    for pin in pins_of(cells[0]):
        port = pin.name()
        pin_caps[port] = float(pin.attrs.get("capacitance", "0"))
        for timing in pin.children("timing"):
            timing_type = timing.attrs.get("timing_type", "combinational")
            clock = timing.attrs.get("related_pin", port)
            where = f"{port} {timing_type} {clock}"
            if timing_type in CHECK_TYPES:
                kind, clock_edge = CHECK_TYPES[timing_type]
                groups = [(kind, edge, f"{edge}_constraint") for edge in ("rise", "fall")]
            elif timing_type in EDGE_TYPES:
                clock_edge = EDGE_TYPES[timing_type]
                groups = [(kind, edge, f"cell_{edge}") for edge in ("rise", "fall")
                          for kind in ("output_max", "output_min")]
            elif timing_type in TREE_TYPES:
                if timing.attrs.get("timing_sense", "positive_unate") != "positive_unate":
                    continue
                clock_edge = None
                groups = [(TREE_TYPES[timing_type], edge, f"cell_{edge}") for edge in ("rise", "fall")]
            elif timing_type in ("min_pulse_width", "minimum_period"):
                continue
            else:
                raise ViewError(f"{where}: timing type not handled")
            for kind, edge, table_name in groups:
                for table in timing.children(table_name):
                    key = (kind, port, clock, clock_edge or edge, edge)
                    arcs.setdefault(key, []).append(Table(table, templates, where))
    return arcs, pin_caps


def evaluate(kind, tables, clock_slew, second, pin_cap):
    results = []
    for table in tables:
        point = []
        for variable in table.variables:
            # The load axis counts the whole net, the pin's own capacitance included.
            if variable == LOAD_AXIS:
                point.append(pin_cap + second)
            elif variable == DATA_SLEW_AXIS:
                point.append(second)
            elif variable in SLEW_AXES:
                point.append(clock_slew)
            else:
                raise ViewError(f"{table.where}: axis {variable} not handled")
        results.append(table.evaluate(point))
    pick = min if kind in ("output_min", "tree_min") else max
    return pick(results, key=lambda result: result[0])


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_views.py VIEW.lib < QUERIES")
    try:
        arcs, pin_caps = read_view(sys.argv[1])
        asked = set()

        # A query line holds KIND PORT CLOCK CLOCK_EDGE EDGE CLOCK_SLEW SECOND. SECOND is
        # the data port's slew for a check and the external load for an output.
        for line in sys.stdin:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 7:
                raise ViewError(f"query '{line.strip()}' has {len(fields)} fields")
            key = tuple(fields[:5])
            asked.add(key)
            if key not in arcs:
                print(*key, "missing")
                continue
            pin_cap = pin_caps.get(key[1], 0.0)
            value, error = evaluate(key[0], arcs[key], float(fields[5]), float(fields[6]), pin_cap)
            print(*key, f"{value:.4f} {error:.4f} {pin_cap:.4f}")

        for key in sorted(set(arcs) - asked):
            print("extra", *key)
    except (ViewError, OSError, ValueError, IndexError) as error:
        print(f"ERROR {sys.argv[1]}: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
