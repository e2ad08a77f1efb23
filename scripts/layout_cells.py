# ============================================================================
# layout_cells.py
# Units, kinds and flavours of a routed layout's cells
# ============================================================================

import re
from collections import Counter

# ASAP7 output pins; the SRAMs drive rd_out alone
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
SRAM_OUTPUT = re.compile(r"rd_out\[\d+\]$")
CLOCK_SINK_PINS = {"CLK", "clk"}

BUFFER_MASTER = re.compile(r"^(BUF|INV|HB\d|CKINV)")
REGISTER_MASTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE_MASTER = re.compile(r"^ICG")
TIE_MASTER = re.compile(r"^TIE(HI|LO)")
PHYSICAL_MASTER = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SRAM_MASTER = re.compile(r"^fakeram")
SYNTHESIS_FLAT_NAME = re.compile(r"^_\d+_$")
FLAVOUR_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}

# A top-level unit holding more than this share of the hierarchical cells is split into its children.
SPLIT_SHARE = 0.2

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class LayoutError(Exception):
    pass


class Layout:
    def __init__(self, path):
        self.path = path
        self.masters = {}
        self.nets = {}
        self.port_direction = {}
        self.read(path)
        self.connect()

    # DEF sections
    def read(self, path):
        try:
            stream = open(path)
        except OSError as error:
            raise LayoutError(f"cannot read {path}: {error.strerror}")
        declared = {}
        ended = set()
        section = None
        net = None
        pin_statement = ""
        with stream:
            for number, line in enumerate(stream, 1):
                if line.startswith(("COMPONENTS", "PINS", "NETS")):
                    fields = line.split()
                    section = fields[0]
                    if len(fields) < 2 or not fields[1].isdigit():
                        raise LayoutError(f"{path}:{number}: {section} gives no count")
                    declared[section] = int(fields[1])
                    continue
                if line.startswith("END "):
                    if section is not None:
                        ended.add(section)
                    section = None
                    net = None
                    continue
                stripped = line.strip()
                if section == "COMPONENTS":
                    if stripped.startswith("- "):
                        fields = stripped.split()
                        if len(fields) < 3:
                            raise LayoutError(f"{path}:{number}: component line not understood")
                        self.masters[fields[1].replace("\\", "")] = fields[2]
                elif section == "PINS":
                    if stripped.startswith("- "):
                        pin_statement = ""
                    pin_statement += " " + stripped
                    if stripped.endswith(";"):
                        self.read_pin(pin_statement, path, number)
                elif section == "NETS":
                    if stripped.startswith("- "):
                        fields = stripped.split(None, 2)
                        net = fields[1].replace("\\", "")
                        self.nets[net] = []
                        stripped = fields[2] if len(fields) > 2 else ""
                    # Wiring follows the first '+', and its coordinates look like connections.
                    if net is not None:
                        head, plus, _ = stripped.partition("+")
                        for instance, pin in CONNECTION.findall(head):
                            self.nets[net].append((instance.replace("\\", ""), pin.replace("\\", "")))
                        if plus:
                            net = None
                    if stripped.endswith(";"):
                        net = None
        found = {"COMPONENTS": len(self.masters), "PINS": len(self.port_direction), "NETS": len(self.nets)}
        for needed, count in found.items():
            if needed not in declared:
                raise LayoutError(f"{path} has no {needed} section")
            if needed not in ended:
                raise LayoutError(f"{path} ends inside its {needed} section")
            if count != declared[needed] or count == 0:
                raise LayoutError(f"{path} declares {declared[needed]} {needed.lower()} and holds {count}")

    def read_pin(self, statement, path, number):
        fields = statement.split()
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
        if len(fields) < 2 or direction is None:
            raise LayoutError(f"{path}:{number}: pin without a direction")
        self.port_direction[fields[1].replace("\\", "")] = direction.group(1)

    def is_output(self, instance, pin):
        if pin in OUTPUT_PINS:
            return True
        return bool(SRAM_MASTER.match(self.masters.get(instance, ""))) and bool(SRAM_OUTPUT.match(pin))

    # Driver and loads of each net
    def connect(self):
        self.driver = {}
        self.loads = {}
        self.outputs = {}
        self.inputs = {}
        for net, pins in self.nets.items():
            drivers = []
            for instance, pin in pins:
                if instance == "PIN":
                    if self.port_direction.get(pin) == "INPUT":
                        drivers.append((instance, pin))
                    continue
                if instance not in self.masters:
                    raise LayoutError(f"net {net} names {instance}, which is no component")
                if self.is_output(instance, pin):
                    drivers.append((instance, pin))
            cell_drivers = [driver for driver in drivers if driver[0] != "PIN"]
            if len(cell_drivers) > 1:
                raise LayoutError(f"net {net} has {len(cell_drivers)} drivers: "
                                  + ", ".join(f"{instance}/{pin}" for instance, pin in cell_drivers))
            driver = cell_drivers[0] if cell_drivers else (drivers[0] if drivers else None)
            self.driver[net] = driver
            self.loads[net] = [entry for entry in pins if entry != driver]
            for instance, pin in pins:
                if instance == "PIN":
                    continue
                if (instance, pin) == driver:
                    self.outputs.setdefault(instance, []).append(net)
                else:
                    self.inputs.setdefault(instance, {})[pin] = net

    def driver_cell(self, net):
        driver = self.driver.get(net)
        if driver is None or driver[0] == "PIN":
            return None
        return driver[0]

    # Buffers and inverters between the clock ports and the clock pins
    def clock_tree(self):
        tree = set()
        seen = set()
        queue = [net for instance, pins in self.inputs.items() for pin, net in pins.items()
                 if pin in CLOCK_SINK_PINS]
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            cell = self.driver_cell(net)
            if cell is None:
                continue
            master = self.masters[cell]
            if BUFFER_MASTER.match(master):
                tree.add(cell)
                queue.extend(self.inputs.get(cell, {}).values())
            elif CLOCK_GATE_MASTER.match(master) and "CLK" in self.inputs.get(cell, {}):
                queue.append(self.inputs[cell]["CLK"])
        return tree


def is_physical(master):
    return bool(PHYSICAL_MASTER.match(master))


def is_flow_name(name):
    """True for a name without hierarchy that synthesis did not give."""
    return "." not in name and not SYNTHESIS_FLAT_NAME.match(name)


def name_prefix(name):
    match = re.match(r"[A-Za-z]+(?:_[A-Za-z]+)*", name)
    return match.group(0) if match else name


def name_number(name):
    match = re.match(r"^[A-Za-z]+(?:_[A-Za-z]+)*_?(\d+)$", name)
    return int(match.group(1)) if match else None


def flavour(master):
    match = FLAVOUR_SUFFIX.search(master)
    if match:
        return FLAVOURS[match.group(1)]
    if SRAM_MASTER.match(master):
        return "SRAM"
    return "other"


def cell_kind(name, master, tree):
    if SRAM_MASTER.match(master):
        return "SRAM macros"
    if is_physical(master):
        return "fill and taps"
    if TIE_MASTER.match(master):
        return "tie cells"
    if name in tree:
        return "clock buffers"
    if CLOCK_GATE_MASTER.match(master):
        return "clock gates"
    if REGISTER_MASTER.match(master):
        return "registers"
    if is_flow_name(name):
        prefix = name_prefix(name)
        if prefix == "hold":
            return "hold cells"
        if prefix in ("input", "output"):
            return "port buffers"
        if BUFFER_MASTER.match(master):
            return "repair buffers and inverters"
        return "logic added by repair"
    return "synthesized logic"


KINDS = ("registers", "clock gates", "clock buffers", "repair buffers and inverters", "logic added by repair",
         "port buffers", "hold cells", "synthesized logic", "tie cells", "fill and taps", "SRAM macros")


# Units
def split_units(masters):
    counts = Counter(name.split(".")[0] for name, master in masters.items()
                     if "." in name and not is_physical(master) and not SRAM_MASTER.match(master))
    total = sum(counts.values())
    return {top for top, count in counts.items() if count > SPLIT_SHARE * total}


def unit_of_name(name, split):
    parts = name.split(".")
    if parts[0] not in split:
        return parts[0]
    if len(parts) > 2:
        return f"{parts[0]}.{parts[1]}"
    return f"{parts[0]} (own)"


CLOCK_TREE_UNIT = "clock tree"
TOP_UNIT = "top level"


class Units:
    """Unit of every cell; a cell without hierarchy takes the unit that most of its loads belong to."""

    def __init__(self, layout):
        self.layout = layout
        self.split = split_units(layout.masters)
        self.tree = layout.clock_tree()
        self.unit = {}
        self.how = Counter()
        for name, master in layout.masters.items():
            if is_physical(master):
                continue
            if name in self.tree:
                self.unit[name] = CLOCK_TREE_UNIT
            elif "." in name:
                self.unit[name] = unit_of_name(name, self.split)
        # Loads first, then the driver side for cells that feed only ports or each other
        flat = [name for name, master in layout.masters.items() if name not in self.unit and not is_physical(master)]
        self.by_loads = {}
        for name in flat:
            self.from_loads(name)
        for name in flat:
            if self.by_loads[name] is not None:
                self.unit[name] = self.by_loads[name]
                self.how["loads"] += 1
        for name in flat:
            if name not in self.unit:
                self.from_driver(name)

    @staticmethod
    def majority(votes):
        return sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0] if votes else None

    def from_loads(self, name):
        if name in self.unit:
            return self.unit[name]
        if name in self.by_loads:
            return self.by_loads[name]
        self.by_loads[name] = None
        votes = Counter()
        for net in self.layout.outputs.get(name, ()):
            for load, _ in self.layout.loads[net]:
                if load == "PIN" or load in self.tree:
                    continue
                unit = self.from_loads(load)
                if unit is not None:
                    votes[unit] += 1
        self.by_loads[name] = self.majority(votes)
        return self.by_loads[name]

    def from_driver(self, name):
        if name in self.unit:
            return self.unit[name]
        self.unit[name] = None
        votes = Counter()
        for net in self.layout.inputs.get(name, {}).values():
            driver = self.layout.driver_cell(net)
            if driver is not None and driver not in self.tree:
                unit = self.from_driver(driver)
                if unit is not None:
                    votes[unit] += 1
        unit = self.majority(votes)
        self.how["driver" if unit else "none"] += 1
        self.unit[name] = unit or TOP_UNIT
        return self.unit[name]

    def ordered(self, names):
        """Units in the order of the hierarchy, the clock tree and the top level last."""
        rank = {CLOCK_TREE_UNIT: 2, TOP_UNIT: 1}
        return sorted(set(names), key=lambda unit: (rank.get(unit, 0), unit))


# Reports
def rst_table(title, sentence, headings, rows, align=None):
    """Print a simple reStructuredText table under a section title."""
    text = [[str(cell) for cell in row] for row in rows]
    widths = [max([len(heading)] + [len(row[column]) for row in text]) for column, heading in enumerate(headings)]
    align = align or ["<"] + [">"] * (len(headings) - 1)
    rule = "  ".join("=" * width for width in widths)
    print()
    print(title)
    print("-" * len(title))
    print()
    if sentence:
        print(sentence)
        print()
    print(rule)
    print("  ".join(f"{heading:{side}{width}}" for heading, side, width in zip(headings, align, widths)))
    print(rule)
    for row in text:
        print("  ".join(f"{cell:{side}{width}}" for cell, side, width in zip(row, align, widths)))
    print(rule)
