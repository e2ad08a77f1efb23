#!/usr/bin/env python3
# ============================================================================
# metal_edit.py
# Connectivity edits and wire cuts on a routed DEF
# ============================================================================
"""Applies the spare patch's connections to the start layout's DEF.

Writes the patched DEF, in which every net keeps its wires but those that
led only to a pin that the net lost, and a scratch DEF for the router, in
which the new nets and the nets that gained pins, with their wires, are the
only regular nets. Every other net within reach holds its shapes as special
wiring, which the router neither moves nor crosses. Wires are cut on the open
layers only. Where a cut would reach a held layer, the held shapes stay as
they are and are reported.
"""

import argparse
import json
import re
import sys
from collections import defaultdict

WIDTH = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40}
VIA_LAYERS = {"VIA12": ("M1", "M2"), "VIA23": ("M2", "M3"), "VIA34": ("M3", "M4"), "VIA45": ("M4", "M5"),
              "VIA56": ("M5", "M6"), "VIA67": ("M6", "M7"), "VIA78": ("M7", "M8"), "VIA89": ("M8", "M9")}

# Pads of the kit's vias, bottom and top, in DEF units
VIA_PADS = {"VIA12": ((-9, -11, 9, 11), (-14, -9, 14, 9)), "VIA23": ((-14, -9, 14, 9), (-9, -14, 9, 14)),
            "VIA34": ((-9, -17, 9, 17), (-20, -12, 20, 12)), "VIA45": ((-23, -12, 23, 12), (-12, -23, 12, 23)),
            "VIA56": ((-12, -27, 12, 27), (-23, -16, 23, 16)), "VIA67": ((-27, -16, 27, 16), (-16, -27, 16, 27)),
            "VIA78": ((-16, -27, 16, 27), (-27, -20, 27, 20)), "VIA89": ((-20, -20, 20, 20), (-20, -20, 20, 20))}
CUT_OF = {"VIA12": "V1", "VIA23": "V2", "VIA34": "V3", "VIA45": "V4", "VIA56": "V5", "VIA67": "V6",
          "VIA78": "V7", "VIA89": "V8"}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# LEF pins and DEF placement
# ----------------------------------------------------------------------------

def read_lef(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = {"size": (0, 0), "pins": defaultdict(list)}
                elif macro and words[0] == "SIZE":
                    macros[macro]["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "LAYER":
                    layer = words[1]
                elif macro and pin and words[0] == "RECT" and layer in ("M1", "M2"):
                    x1, y1, x2, y2 = (round(float(value) * 1000) for value in words[1:5])
                    macros[macro]["pins"][pin].append((layer, (x1, y1, x2, y2)))
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return macros


def pin_shapes(macro, place, orient, pin):
    width, height = macro["size"]
    x0, y0 = place
    shapes = []
    for layer, (x1, y1, x2, y2) in macro["pins"].get(pin, []):
        if orient == "N":
            box = (x1, y1, x2, y2)
        elif orient == "FS":
            box = (x1, height - y2, x2, height - y1)
        elif orient == "FN":
            box = (width - x2, y1, width - x1, y2)
        elif orient == "S":
            box = (width - x2, height - y2, width - x1, height - y1)
        else:
            fail(f"orientation {orient} is not handled")
        shapes.append((layer, (box[0] + x0, box[1] + y0, box[2] + x0, box[3] + y0)))
    return shapes


# ----------------------------------------------------------------------------
# DEF nets
# ----------------------------------------------------------------------------

class Net:
    def __init__(self, text):
        self.text = text
        head, _, rest = text.partition("\n")
        body = text
        match = re.match(r"\s*-\s+(\S+)", head)
        self.name = match.group(1)
        cut = re.search(r"\n\s*\+|\s\+\s", body)
        pins_text = body[:cut.start()] if cut else body.rstrip().rstrip(";")
        self.pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", pins_text[len(match.group(0)):])
        options_text = body[cut.start():] if cut else ""
        routed = re.search(r"\+\s+ROUTED\b", options_text)
        self.options = options_text[:routed.start()] if routed else options_text.rstrip().rstrip(";")
        self.options = self.options.rstrip()
        self.elements = []
        if routed:
            wiring = options_text[routed.end():].rstrip().rstrip(";")
            for chunk in re.split(r"\bNEW\b", wiring):
                chunk = " ".join(chunk.split())
                if chunk:
                    self.elements.append(chunk)

    def write(self):
        lines = [f"    - {self.name} " + " ".join(f"( {inst} {pin} )" for inst, pin in self.pins)]
        if self.options:
            lines[0] += " " + self.options.strip()
        for index, element in enumerate(self.elements):
            lines.append(("      + ROUTED " if index == 0 else "      NEW ") + element)
        return "\n".join(lines) + " ;"


def element_shapes(element):
    """Layer boxes of one routing element, and its layers."""
    words = element.replace("(", " ( ").replace(")", " ) ").split()
    layer = words[0]
    position = 1
    if words[position] == "TAPER":
        position += 1
    points = []
    tail = []
    while position < len(words):
        if words[position] == "(":
            end = words.index(")", position)
            coordinates = words[position + 1:end]
            if tail:
                tail.append(coordinates)
            else:
                points.append(coordinates)
            position = end + 1
        else:
            tail.append(words[position])
            position += 1
    resolved = []
    last = None
    for coordinates in points:
        x = last[0] if coordinates[0] == "*" else int(coordinates[0])
        y = last[1] if coordinates[1] == "*" else int(coordinates[1])
        last = (x, y)
        resolved.append(last)
    half = WIDTH[layer] // 2
    shapes = []
    if tail and tail[0] == "RECT":
        dx1, dy1, dx2, dy2 = (int(value) for value in tail[1])
        x, y = resolved[0]
        shapes.append((layer, (x + dx1, y + dy1, x + dx2, y + dy2)))
    elif tail:
        via = tail[0]
        if via not in VIA_LAYERS:
            fail(f"via {via} is not handled")
        x, y = resolved[-1]
        for via_layer, pad in zip(VIA_LAYERS[via], VIA_PADS[via]):
            shapes.append((via_layer, (x + pad[0], y + pad[1], x + pad[2], y + pad[3])))
        for (x1, y1), (x2, y2) in zip(resolved, resolved[1:]):
            shapes.append((layer, (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)))
        return shapes, via
    for (x1, y1), (x2, y2) in zip(resolved, resolved[1:]):
        shapes.append((layer, (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)))
    if len(resolved) == 1 and not shapes:
        x, y = resolved[0]
        shapes.append((layer, (x - half, y - half, x + half, y + half)))
    return shapes, None


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def layers_of(element):
    shapes, via = element_shapes(element)
    names = {layer for layer, _ in shapes}
    if via:
        names.add(CUT_OF[via])
    return names


STUB = 150


def shorten(element, shapes, index, alive, openable):
    """A straight wire cut back to STUB units from the held shape at one of its ends."""
    words = element.replace("(", " ( ").replace(")", " ) ").split()
    if "RECT" in words or words[-1].startswith("VIA") or words.count("(") != 2:
        return None
    layer, box = shapes[index][0][0]
    x1, y1, x2, y2 = box
    half = WIDTH[layer] // 2
    horizontal = x2 - x1 > y2 - y1
    ends = [(x1 + half, y1 + half), (x2 - half, y2 - half)]
    for end, other in (ends, ends[::-1]):
        for neighbour in range(len(shapes)):
            if neighbour == index or not alive[neighbour] or openable(neighbour):
                continue
            if any(near_layer == layer and near[0] <= end[0] <= near[2] and near[1] <= end[1] <= near[3]
                   for near_layer, near in shapes[neighbour][0]):
                length = abs(other[0] - end[0]) + abs(other[1] - end[1])
                if length <= 2 * STUB:
                    return None
                step = STUB if (other[0] > end[0] or other[1] > end[1]) else -STUB
                tip = (end[0] + step, end[1]) if horizontal else (end[0], end[1] + step)
                taper = " TAPER" if "TAPER" in words else ""
                return f"{layer}{taper} ( {end[0]} {end[1]} ) ( {tip[0]} {tip[1]} )"
    return None


def prune(net, lost_shapes, kept_shapes, open_layers):
    """Removes the wires that led only to lost pins, on the open layers."""
    shapes = [element_shapes(element) for element in net.elements]
    alive = [True] * len(net.elements)

    def pin_touch(index, pin_boxes):
        return any(layer == pin_layer and touches(box, pin) for layer, box in shapes[index][0]
                   for pin_layer, pin in pin_boxes)

    def openable(index):
        return layers_of(net.elements[index]) <= open_layers

    for index in range(len(shapes)):
        if pin_touch(index, lost_shapes) and not pin_touch(index, kept_shapes):
            if not openable(index):
                return None, f"a held shape lands on a lost pin: {net.elements[index]}"
            alive[index] = False

    def links(index):
        sides = defaultdict(int)
        held_next = False
        for other in range(len(shapes)):
            if other == index or not alive[other]:
                continue
            for layer, box in shapes[index][0]:
                if any(layer == other_layer and touches(box, other_box) for other_layer, other_box in shapes[other][0]):
                    sides[layer] += 1
                    held_next = held_next or not openable(other)
                    break
        return sides, held_next

    held_stubs = []
    shortened = set()
    changed = True
    while changed:
        changed = False
        for index in range(len(shapes)):
            if not alive[index] or pin_touch(index, kept_shapes):
                continue
            sides, held_next = links(index)
            via = shapes[index][1]
            dangling = (len(sides) < 2) if via else (sum(sides.values()) < 2)
            if dangling:
                # The wire next to a held via stays as a short stub, so that the via keeps a
                # pad of full area and the net sheds the rest of the dead wire
                if openable(index) and not held_next:
                    alive[index] = False
                    changed = True
                elif openable(index) and index not in shortened:
                    stub = shorten(net.elements[index], shapes, index, alive, openable)
                    if stub:
                        net.elements[index] = stub
                        shapes[index] = element_shapes(stub)
                        changed = True
                    shortened.add(index)
                elif net.elements[index] not in held_stubs:
                    held_stubs.append(net.elements[index])
    removed = [element for element, keep in zip(net.elements, alive) if not keep]
    net.elements = [element for element, keep in zip(net.elements, alive) if keep]
    return removed, held_stubs


def special(net):
    """The net's wires as special wiring of the same shapes, which the router keeps."""
    pieces = []
    for element in net.elements:
        shapes, via = element_shapes(element)
        layer = shapes[0][0] if not via else element.split()[0]
        words = element.replace("(", " ( ").replace(")", " ) ").split()
        if via:
            pad = VIA_PADS[via][0]
            x, y = shapes[0][1][0] - pad[0], shapes[0][1][1] - pad[1]
            pieces.append(f"{layer} 0 ( {x} {y} ) {via}")
            for layer_name, (x1, y1, x2, y2) in shapes[2:]:
                pieces.append(special_box(layer_name, x1, y1, x2, y2))
        else:
            for layer_name, (x1, y1, x2, y2) in shapes:
                pieces.append(special_box(layer_name, x1, y1, x2, y2))
    if not pieces:
        return None
    # Without its pins, so that the router asks no pin access of a held net
    return (f"    - {net.name} + USE SIGNAL\n      + ROUTED " + "\n      NEW ".join(pieces) + " ;")


def special_box(layer, x1, y1, x2, y2):
    """A box as a path with flush ends; an odd width grows by one unit."""
    if x2 - x1 >= y2 - y1:
        width = y2 - y1 + (y2 - y1) % 2
        middle = (y1 + y2 + 1) // 2
        return f"{layer} {width} ( {x1} {middle} 0 ) ( {x2} {middle} 0 )"
    width = x2 - x1 + (x2 - x1) % 2
    middle = (x1 + x2 + 1) // 2
    return f"{layer} {width} ( {middle} {y1} 0 ) ( {middle} {y2} 0 )"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--open-layers", default="M1 V1 M2 V2 M3 V3 M4")
    parser.add_argument("--patched", required=True, help="DEF with the edits and cuts")
    parser.add_argument("--scratch", required=True, help="DEF whose only unrouted nets are the ones to route")
    parser.add_argument("--route-list", required=True, help="nets to route, each with the net it becomes")
    parser.add_argument("--region", required=True, help="file that gets the box of held wiring")
    parser.add_argument("--avoid", help="taps that an earlier try found at fault: NET X Y in um")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    open_layers = set(args.open_layers.split())
    edits = json.load(open(args.edits))
    avoid = defaultdict(list)
    if args.avoid:
        with open(args.avoid) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 3:
                    avoid[words[0]].append((float(words[1]) * 1000, float(words[2]) * 1000))
    macros = read_lef(args.lef)
    text = open(args.def_file).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS")
    head, body, tail = text[:start + 1], text[start + 1:end + 1], text[end + 1:]
    blocks = re.split(r"\n(?=\s+- )", body.split("\n", 1)[1].rstrip("\n"))
    nets = {}
    order = []
    for block in blocks:
        if block.strip():
            net = Net(block)
            nets[net.name] = net
            order.append(net.name)

    # Placement of every component
    placement = {}
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                             components):
        placement[match.group(1)] = (match.group(2), (int(match.group(3)), int(match.group(4))), match.group(5))

    def def_name(name):
        return name.replace("[", "\\[").replace("]", "\\]") if "\\[" not in name else name

    def shapes_of(inst, pin):
        key = def_name(inst)
        if key not in placement:
            fail(f"no placed component {key}")
        master, place, orient = placement[key]
        boxes = pin_shapes(macros[master], place, orient, pin)
        if not boxes:
            fail(f"no M1 shape for {master}/{pin}")
        return boxes

    # Pin moves: (instance, pin) -> (old net, new net)
    moves = {}
    for spare, item in edits["spares"].items():
        for pin, net in item["pins"].items():
            moves[(spare, pin)] = (None, net)
    for item in edits["reconnect"]:
        moves[(item["inst"], item["pin"])] = (item["old"], item["new"])
    for net in nets.values():
        for inst, pin in net.pins:
            key = (inst.replace("\\", ""), pin)
            if key in moves and moves[key][0] is None:
                moves[key] = (net.name, moves[key][1])

    lost = defaultdict(list)
    gained = defaultdict(list)
    for (inst, pin), (old, new) in moves.items():
        old_def = def_name(old) if old else None
        if old_def and old_def in nets:
            lost[old_def].append((inst, pin))
        gained[def_name(new)].append((inst, pin))

    # New nets
    for name in edits["new_nets"]:
        key = def_name(name)
        if key in nets:
            fail(f"new net {key} is already in the DEF")
        nets[key] = Net(f"    - {key} + USE SIGNAL ;")
        order.append(key)

    report = []
    for name, pins in sorted(lost.items()):
        net = nets[name]
        pins_set = {(inst, pin) for inst, pin in pins}
        kept_pins = [(inst, pin) for inst, pin in net.pins if (inst.replace("\\", ""), pin) not in pins_set]
        if len(kept_pins) == len(net.pins):
            fail(f"net {name} does not hold the pins it should lose: {pins}")
        net.pins = kept_pins
        lost_shapes = [box for inst, pin in pins for box in shapes_of(inst, pin)]
        kept_shapes = [box for inst, pin in kept_pins if inst != "PIN" for box in shapes_of(inst, pin)]
        removed, stubs = prune(net, lost_shapes, kept_shapes, open_layers)
        if removed is None:
            fail(f"net {name}: {stubs}")
        report.append(f"cut {name}: lost {len(pins)} pins, removed {len(removed)} wire elements, "
                      f"stubs at held layers {len(stubs)}")
        for stub in stubs:
            report.append(f"  stub at a held layer: {stub}")

    # Patched DEF: every pin on its new net
    grown = []
    branches = []
    for name, pins in sorted(gained.items()):
        if name not in nets:
            fail(f"no net {name} to take {pins[0]}")
        net = nets[name]
        net.pins = net.pins + [(def_name(inst), pin) for inst, pin in pins]
        if name.replace("\\", "") not in edits["new_nets"] and net.elements:
            grown.append(name)
            report.append(f"grown {name}: {len(pins)} new pins on {len(net.elements)} wire elements")

    def write_patched(path):
        out = [head, f"NETS {len(order)} ;\n"]
        for name in order:
            out.append(nets[name].write() + "\n")
        out.append(tail)
        with open(path, "w") as handle:
            handle.write("".join(out))

    def tap(name, index):
        """A gap in the net's own wire, which the branch reaches as a pin."""
        net = nets[name]
        new_boxes = [box for inst, pin in gained[name] for _, box in shapes_of(inst, pin)]
        centre = (sum((b[0] + b[2]) / 2 for b in new_boxes) / len(new_boxes),
                  sum((b[1] + b[3]) / 2 for b in new_boxes) / len(new_boxes))
        stops = defaultdict(list)
        for index_element, element in enumerate(net.elements):
            for layer, box in element_shapes(element)[0]:
                stops[layer].append((index_element, box))
        best = None
        for index_element, element in enumerate(net.elements):
            shapes, via = element_shapes(element)
            if via or " RECT " in element or shapes[0][0] not in ("M2", "M3", "M4") or len(shapes) != 1:
                continue
            layer, (x1, y1, x2, y2) = shapes[0]
            horizontal = x2 - x1 > y2 - y1
            low, high = (x1, x2) if horizontal else (y1, y2)
            # Every other shape of the net on the layer that meets the segment
            keep = [(b[0], b[2]) if horizontal else (b[1], b[3]) for other, b in stops[layer]
                    if other != index_element and touches(b, (x1, y1, x2, y2))]
            keep += [(low, low + 60), (high - 60, high)]
            # Free stretches of the segment, at least 150 units from any via or end
            points = sorted(set([low + 60, high - 60] + [edge for a, b in keep for edge in (a - 45, b + 45)]))
            for a, b in zip(points, points[1:]):
                if b - a < 150 or any(not (b <= k0 or a >= k1) for k0, k1 in keep):
                    continue
                target = centre[0] if horizontal else centre[1]
                middle = min(max(target, a + 75), b - 75)
                point = (middle, (y1 + y2) / 2) if horizontal else ((x1 + x2) / 2, middle)
                if any(abs(point[0] - ax) + abs(point[1] - ay) < 1000 for ax, ay in avoid.get(name, [])):
                    continue
                cost = abs(point[0] - centre[0]) + abs(point[1] - centre[1])
                if best is None or cost < best[0]:
                    best = (cost, index_element, layer, horizontal, int(middle), (x1, y1, x2, y2))
        if best is None:
            return None
        _, element_index, layer, horizontal, middle, (x1, y1, x2, y2) = best
        # Pin of 72 units, with 45 of space to the net's own wire on each side
        if horizontal:
            pin_box = (middle - 36, y1, middle + 36, y2)
            pieces = [(x1, y1, middle - 81, y2), (middle + 81, y1, x2, y2)]
        else:
            pin_box = (x1, middle - 36, x2, middle + 36)
            pieces = [(x1, y1, x2, middle - 81), (x1, middle + 81, x2, y2)]
        return element_index, layer, pin_box, pieces, best[0]

    def write_scratch(path, margin):
        routed_nets = []
        pins = []
        boxes = []
        replaced = {}
        for name in [def_name(item) for item in edits["new_nets"]]:
            net = nets[name]
            routed_nets.append(net.write())
            boxes += [box for inst, pin in net.pins if inst != "PIN" for _, box in shapes_of(inst.replace("\\", ""), pin)]
        for index, name in enumerate(grown):
            net = nets[name]
            found = tap(name, index)
            if found is None:
                # No stretch to tap: routed whole, which the open layers must hold, and the
                # splice checks that it keeps every shape that it had
                if not all(layers_of(element) <= open_layers for element in net.elements):
                    fail(f"net {name} has no free stretch of M2 to M4 wire and reaches a held layer")
                routed_nets.append(net.write())
                branches.append((name, name))
                boxes += [box for element in net.elements for _, box in element_shapes(element)[0]]
                boxes += [box for inst, pin in gained[name] for _, box in shapes_of(inst, pin)]
                report.append(f"whole {name}: routed with its {len(net.elements)} wire elements")
                continue
            element_index, layer, pin_box, pieces, reach = found
            branch = f"eco14_branch_{index}"
            pin_name = f"eco14_tap_{index}"
            new_pins = [(def_name(inst), pin) for inst, pin in gained[name]]
            routed_nets.append(f"    - {branch} ( PIN {pin_name} ) " + " ".join(f"( {i} {p} )" for i, p in new_pins)
                               + " + USE SIGNAL ;")
            cx, cy = (pin_box[0] + pin_box[2]) // 2, (pin_box[1] + pin_box[3]) // 2
            pins.append(f"    - {pin_name} + NET {branch} + DIRECTION INPUT + USE SIGNAL\n"
                        f"      + LAYER {layer} ( {pin_box[0] - cx} {pin_box[1] - cy} ) ( {pin_box[2] - cx} {pin_box[3] - cy} )\n"
                        f"      + PLACED ( {cx} {cy} ) N ;")
            replaced[name] = (element_index, layer, pieces)
            branches.append((branch, name))
            boxes += [box for inst, pin in gained[name] for _, box in shapes_of(inst, pin)] + [pin_box]
            report.append(f"branch of {name}: tap on {layer} at ({cx / 1000:.3f}, {cy / 1000:.3f}) um, "
                          f"{reach / 1000:.1f} um from its new pins")
        region = (min(b[0] for b in boxes) - margin, min(b[1] for b in boxes) - margin,
                  max(b[2] for b in boxes) + margin, max(b[3] for b in boxes) + margin)

        # Every other net near them keeps its shapes as special wiring
        held = []
        for name in order:
            net = nets[name]
            if name in {def_name(n) for n in edits["new_nets"]} or (name, name) in branches:
                continue
            near = any(touches(box, region) for element in net.elements for _, box in element_shapes(element)[0])
            if not near:
                continue
            saved = net.elements
            if name in replaced:
                element_index, layer, pieces = replaced[name]
                net.elements = [element for i, element in enumerate(saved) if i != element_index]
            wiring = special(net)
            net.elements = saved
            if name in replaced:
                extra = "\n      NEW ".join(special_box(layer, *piece) for piece in replaced[name][2]
                                           if piece[2] > piece[0] and piece[3] > piece[1])
                wiring = wiring[:-2] + ("\n      NEW " + extra if extra else "") + " ;" if wiring else None
            if wiring:
                held.append(wiring)
        special_start = head.index("\nSPECIALNETS ")
        special_end = head.index("\nEND SPECIALNETS")
        count = int(head[special_start:].split()[1])
        scratch_head = (head[:special_start] + f"\nSPECIALNETS {count + len(held)} ;" +
                        head[special_start:special_end].split("\n", 2)[2].join(["\n", ""]) +
                        "\n" + "\n".join(held) + head[special_end:])
        pins_start = scratch_head.index("\nPINS ")
        pins_end = scratch_head.index("\nEND PINS")
        pin_count = int(scratch_head[pins_start:].split()[1])
        scratch_head = (scratch_head[:pins_start] + f"\nPINS {pin_count + len(pins)} ;" +
                        scratch_head[pins_start:pins_end].split("\n", 2)[2].join(["\n", ""]) + "\n" +
                        "\n".join(pins) + scratch_head[pins_end:])
        with open(path, "w") as handle:
            handle.write(scratch_head + f"NETS {len(routed_nets)} ;\n" + "\n".join(routed_nets) + "\n" + tail)
        return region, len(held)

    write_patched(args.patched)
    region, held = write_scratch(args.scratch, 15000)
    report.append(f"scratch: {held} nets held as special wiring within {region} (DEF units)")
    with open(args.region, "w") as handle:
        handle.write(" ".join(str(value) for value in region) + "\n")
    with open(args.route_list, "w") as handle:
        for name in edits["new_nets"]:
            handle.write(f"{def_name(name)} {def_name(name)}\n")
        for branch, name in branches:
            handle.write(f"{branch} {name}\n")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 0


if __name__ == "__main__":
    sys.exit(main())
