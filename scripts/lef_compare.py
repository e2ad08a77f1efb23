#!/usr/bin/env python3
# ============================================================================
# lef_compare.py
# Size and pins of two abstract views
# ============================================================================
"""Compare the macro size and every pin (name, direction, use, layer and
rectangles) of two LEF abstracts, so that one grade drops in where the other
stood.

usage: lef_compare.py REFERENCE.lef CANDIDATE.lef
"""

import re
import sys


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_abstract(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    size = None
    pins = {}
    pin = None
    layer = None
    in_obs = False
    for line in lines:
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "SIZE" and pin is None:
            size = (words[1], words[3])
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": None, "shapes": []}
        elif words[0] == "OBS":
            in_obs = True
        elif in_obs and words[0] == "END":
            in_obs = False
        elif pin is not None and not in_obs:
            if words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
                layer = None
            elif words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None:
                    fail(f"{path}: a rectangle of pin {pin} has no layer")
                pins[pin]["shapes"].append((layer, tuple(words[1:5])))
    if size is None:
        fail(f"{path} gives no macro size")
    if not pins:
        fail(f"{path} holds no pin")
    return size, pins


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lef_compare.py REFERENCE.lef CANDIDATE.lef")
    reference, candidate = sys.argv[1], sys.argv[2]
    size_a, pins_a = read_abstract(reference)
    size_b, pins_b = read_abstract(candidate)
    faults = []
    if size_a != size_b:
        faults.append(f"size {size_b[0]} x {size_b[1]} against {size_a[0]} x {size_a[1]}")
    for name in sorted(set(pins_a) - set(pins_b)):
        faults.append(f"pin {name} is missing")
    for name in sorted(set(pins_b) - set(pins_a)):
        faults.append(f"pin {name} is new")
    for name in sorted(set(pins_a) & set(pins_b)):
        a, b = pins_a[name], pins_b[name]
        for key in ("direction", "use"):
            if a[key] != b[key]:
                faults.append(f"pin {name}: {key} {b[key]} against {a[key]}")
        if sorted(a["shapes"]) != sorted(b["shapes"]):
            faults.append(f"pin {name}: shapes differ")
    print(f"FIGURE lef_pins {len(pins_b)}")
    print(f"size {size_b[0]} x {size_b[1]} um, {len(pins_b)} pins, "
          f"{sum(len(pin['shapes']) for pin in pins_b.values())} pin rectangles")
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if faults:
        print(f"FAIL {len(faults)} differences from {reference}")
        sys.exit(1)
    print(f"the same size and pins as {reference}")


if __name__ == "__main__":
    main()
