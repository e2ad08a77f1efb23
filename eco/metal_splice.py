#!/usr/bin/env python3
# ============================================================================
# metal_splice.py
# Routed patch nets spliced into the patched DEF
# ============================================================================
"""Takes the wires of the routed nets from the scratch route into the patched DEF.

A net that gained pins by a branch must keep every shape that it had, a net
routed whole may change only on the open layers, and every net may gain shapes
only on the open layers and within the region that the route held. The figures of what was added, by layer, go to
the report.
"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import metal_edit as edit  # noqa: E402


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_nets(path, names=None):
    text = Path(path).read_text()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS")
    body = text[start + 1:end + 1].split("\n", 1)[1].rstrip("\n")
    nets = {}
    for block in re.split(r"\n(?=\s+- )", body):
        if not block.strip():
            continue
        net = edit.Net(block)
        if names is None or net.name in names:
            nets[net.name] = net
    return text, start, end, nets


def shape_set(net):
    shapes = Counter()
    for element in net.elements:
        boxes, via = edit.element_shapes(element)
        if via:
            x = (boxes[0][1][0] + boxes[0][1][2]) // 2
            y = (boxes[0][1][1] + boxes[0][1][3]) // 2
            shapes[(edit.CUT_OF[via], via, x, y)] += 1
            boxes = boxes[2:]
        for layer, box in boxes:
            shapes[(layer,) + box] += 1
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True, help="DEF written by the scratch route")
    parser.add_argument("--route-list", required=True)
    parser.add_argument("--open-layers", default="M1 V1 M2 V2 M3 V3 M4")
    parser.add_argument("--region", required=True, help="box within which the route held every wire")
    parser.add_argument("--final", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    open_layers = set(args.open_layers.split())
    region = tuple(int(value) for value in Path(args.region).read_text().split())
    pairs = [line.split() for line in Path(args.route_list).read_text().splitlines() if line.strip()]
    owners = {routed: owner for routed, owner in pairs}
    text, start, end, patched = read_nets(args.patched)
    _, _, _, routed = read_nets(args.routed, set(owners))
    missing = sorted(set(owners) - set(routed))
    if missing:
        fail(f"the scratch route lacks {missing[:3]}")

    report = []
    added = Counter()
    for name, owner in sorted(owners.items()):
        # A branch adds to its net's wires; a routed net must keep all that it had
        before = shape_set(patched[owner]) if name == owner else Counter()
        after = shape_set(routed[name])
        lost = before - after
        lost_layers = {key[0] for key in lost}
        if not lost_layers <= open_layers:
            fail(f"net {owner} lost shapes on held layers {sorted(lost_layers - open_layers)}")
        if lost and name != owner:
            fail(f"net {owner} lost {sum(lost.values())} of its shapes, such as {next(iter(lost))}")
        gain = after - before
        layers = {key[0] for key in gain}
        if not layers <= open_layers:
            fail(f"net {owner} gained shapes on held layers {sorted(layers - open_layers)}")
        for key, count in gain.items():
            added[key[0]] += count
            box = key[1:] if len(key) == 5 else (key[2], key[3], key[2], key[3])
            if not edit.touches(box, region) or box[0] < region[0] or box[2] > region[2] \
                    or box[1] < region[1] or box[3] > region[3]:
                fail(f"net {owner} gained a shape outside the held region: {key}")
        if name == owner:
            patched[owner].elements = routed[name].elements
        else:
            patched[owner].elements = patched[owner].elements + routed[name].elements
        report.append(f"{owner}: {sum(gain.values())} shapes added on {' '.join(sorted(layers)) or 'no layer'}"
                      + (f", {sum(lost.values())} rerouted on {' '.join(sorted(lost_layers))}" if lost else "")
                      + (f" (branch {name})" if name != owner else ""))

    # Final DEF: the patched one with the routed nets' wires
    body = text[start + 1:end + 1].split("\n", 1)[1].rstrip("\n")
    out = []
    for block in re.split(r"\n(?=\s+- )", body):
        if not block.strip():
            continue
        name = edit.Net(block).name
        out.append(patched[name].write() if name in set(owners.values()) else block)
    header = text[start + 1:end + 1].split("\n", 1)[0]
    Path(args.final).write_text(text[:start + 1] + header + "\n" + "\n".join(out) + "\n" + text[end + 1:])
    report.append("shapes added by layer: " + ", ".join(f"{layer} {count}" for layer, count in sorted(added.items())))
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 0


if __name__ == "__main__":
    sys.exit(main())
