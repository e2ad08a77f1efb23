#!/usr/bin/env python3
# ============================================================================
# layer_diff.py
# Shapes by layer and cells of two DEFs compared
# ============================================================================
"""Usage: layer_diff.py START_DEF FINAL_DEF [--held LAYER ...]

Prints the wire and via shapes that each layer gained and lost, the nets whose
wires changed, and the cells added, removed, resized and moved. Fails where a
held layer changed or any cell differs.
"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import metal_edit as edit  # noqa: E402
import metal_splice as splice  # noqa: E402


def components(text):
    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    cells = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s[^;]*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                             section):
        cells[match.group(1)] = (match.group(2), (int(match.group(4)), int(match.group(5)), match.group(6)))
    return cells


def special_text(text):
    return text[text.index("\nSPECIALNETS "):text.index("\nEND SPECIALNETS")]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--held", nargs="*", default=[])
    parser.add_argument("--gained", help="file that gets each gained wire shape: LAYER X1 Y1 X2 Y2")
    args = parser.parse_args()

    start_text, _, _, start_nets = splice.read_nets(args.start)
    final_text, _, _, final_nets = splice.read_nets(args.final)
    gained = Counter()
    lost = Counter()
    changed_nets = []
    gained_shapes = []
    for name in sorted(set(start_nets) | set(final_nets)):
        before = splice.shape_set(start_nets[name]) if name in start_nets else Counter()
        after = splice.shape_set(final_nets[name]) if name in final_nets else Counter()
        if before != after:
            changed_nets.append(name)
            for key, count in (after - before).items():
                gained[key[0]] += count
                if len(key) == 5:
                    gained_shapes.append(" ".join(str(value) for value in key))
            for key, count in (before - after).items():
                lost[key[0]] += count

    if args.gained:
        Path(args.gained).write_text("".join(f"{line}\n" for line in sorted(gained_shapes)))
    start_cells = components(start_text)
    final_cells = components(final_text)
    added = sorted(set(final_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(final_cells))
    resized = sorted(name for name in set(start_cells) & set(final_cells)
                     if start_cells[name][0] != final_cells[name][0])
    moved = sorted(name for name in set(start_cells) & set(final_cells)
                   if start_cells[name][1] != final_cells[name][1])
    special_same = special_text(start_text) == special_text(final_text)

    print(f"{'layer':6} {'gained':>8} {'lost':>8}")
    for layer in sorted(set(gained) | set(lost), key=lambda name: (name[1:], name[0])):
        print(f"{layer:6} {gained[layer]:8d} {lost[layer]:8d}")
    layers = sorted(set(gained) | set(lost))
    print(f"FIGURE layers_changed {' '.join(layers) if layers else 'none'}")
    print(f"FIGURE nets_changed {len(changed_nets)}")
    print(f"FIGURE cells_added {len(added)}")
    print(f"FIGURE cells_removed {len(removed)}")
    print(f"FIGURE cells_resized {len(resized)}")
    print(f"FIGURE cells_moved {len(moved)}")
    print(f"FIGURE special_wiring_unchanged {1 if special_same else 0}")
    failed = False
    held_changed = sorted(set(layers) & set(args.held))
    if held_changed:
        print(f"FAIL held layers changed: {' '.join(held_changed)}")
        failed = True
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        if names:
            print(f"FAIL {len(names)} cells {label}, such as {names[0]}")
            failed = True
    if not special_same:
        print("FAIL the supply wiring changed")
        failed = True
    if not start_cells or not start_nets:
        print("FAIL the start DEF has no cells or no nets")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
