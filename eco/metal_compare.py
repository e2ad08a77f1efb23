#!/usr/bin/env python3
# ============================================================================
# metal_compare.py
# Router's rule check of the patched layout against the start
# ============================================================================
"""Compares the router's check of the final DEF with that of the start DEF.

A violation that the start layout lacks fails, but for two kinds that the cut
and the branches leave on purpose: a dead end of a wire cut back to a held
layer, and the overlap where a branch lands on its net's own wire. Both must
lie on a net that the patch changed. A failure near a branch's tap is written
to the avoid file, so that the next try takes another tap for that net.
"""

import argparse
import re
import sys
from pathlib import Path

ALLOWED = {"DeadEnd", "Overlap"}


def read_report(path):
    text = Path(path).read_text()
    violations = []
    for block in re.split(r"(?=violation type:)", text):
        if not block.strip():
            continue
        kind = re.search(r"violation type:\s*(.+)", block)
        sources = re.search(r"srcs:(.*)", block)
        box = re.search(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)", block)
        if not (kind and sources and box):
            print(f"FAIL unparsed violation in {path}: {block.strip()[:120]!r}")
            sys.exit(1)
        nets = tuple(sorted(re.findall(r"net:(\S+)", sources.group(1))))
        coordinates = tuple(float(value) for value in box.groups()[:4])
        violations.append((kind.group(1).strip(), nets, box.group(5), coordinates))
    return violations


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="check report of the start DEF")
    parser.add_argument("--final", required=True, help="check report of the final DEF")
    parser.add_argument("--edit-report", required=True, help="report of eco/metal_edit.py")
    parser.add_argument("--avoid", required=True, help="file of taps to avoid, appended to")
    args = parser.parse_args()

    for path in (args.start, args.final):
        log = Path(path).with_suffix(".log")
        if not Path(path).is_file() or not log.is_file() or "Number of violations" not in log.read_text():
            print(f"FAIL no finished check at {path}")
            return 1
    start = read_report(args.start)
    final = read_report(args.final)
    edit_report = Path(args.edit_report).read_text()
    changed = set(re.findall(r"^(?:cut|grown|whole) (\S+):", edit_report, re.M))
    changed |= set(re.findall(r"^branch of (\S+):", edit_report, re.M))
    changed |= {name for name in re.findall(r"\b(eco14_\w+)\b", edit_report)}
    taps = {name: (float(x), float(y)) for name, x, y in
            re.findall(r"^branch of (\S+): tap on \S+ at \(([-\d.]+), ([-\d.]+)\) um", edit_report, re.M)}

    remaining = list(start)
    new = []
    for violation in final:
        if violation in remaining:
            remaining.remove(violation)
        else:
            new.append(violation)
    allowed = [v for v in new if v[0] in ALLOWED and all(net in changed or net.startswith("eco14_") for net in v[1])]
    real = [v for v in new if v not in allowed]
    print(f"check: start {len(start)} violations, final {len(final)}; new {len(new)}, of which "
          f"{len(allowed)} dead ends and overlaps on changed nets, {len(real)} others")
    for kind in sorted({v[0] for v in allowed}):
        print(f"  allowed {kind}: {sum(1 for v in allowed if v[0] == kind)}")
    if not real:
        return 0
    avoid = []
    for kind, nets, layer, (x1, y1, x2, y2) in real:
        print(f"FAIL new {kind} on {layer} at ({x1:.3f}, {y1:.3f}) - ({x2:.3f}, {y2:.3f}), nets {' '.join(nets)}")
        for net in nets:
            if net in taps and abs(taps[net][0] - (x1 + x2) / 2) + abs(taps[net][1] - (y1 + y2) / 2) < 2.0:
                avoid.append(f"{net} {taps[net][0]:.3f} {taps[net][1]:.3f}")
    if avoid:
        with open(args.avoid, "a") as handle:
            handle.write("\n".join(sorted(set(avoid))) + "\n")
        print(f"taps to avoid on the next try: {len(set(avoid))}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
