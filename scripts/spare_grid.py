#!/usr/bin/env python3
# ============================================================================
# spare_grid.py
# Distance from placed cells to the nearest spares
# ============================================================================

import re
import sys

import numpy

SPARE = re.compile(r"^spare_\d+(?:_\d+)?_([a-z]+)\d$")


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: spare_grid.py DEF LIMIT_UM [USED_SPARES]")
    def_file, limit = sys.argv[1], float(sys.argv[2])
    used = set()
    if len(sys.argv) == 4:
        with open(sys.argv[3]) as handle:
            used = {line.strip() for line in handle if line.strip()}
        if not used:
            sys.exit(f"FAIL {sys.argv[3]} names no used spare")
    units = None
    spares = {}
    cells = []
    in_components = False
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("-"):
                words = line.split()
                name, master = words[1].replace("\\", ""), words[2]
                if "(" not in words:
                    continue
                index = words.index("(")
                point = (int(words[index + 1]), int(words[index + 2]))
                match = SPARE.match(name)
                if match and name in used:
                    continue
                if match:
                    spares.setdefault(match.group(1), []).append(point)
                elif not name.startswith("spare_") and "ASAP7" in master and not master.startswith(("FILLER", "DECAP", "TAPCELL")):
                    cells.append(point)
    if units is None or not cells or not spares:
        sys.exit("FAIL the DEF has no units, no placed cells or no spares")

    points = numpy.array(cells, dtype=float) / units
    failed = False
    print(f"{'kind':6} {'spares':>6} {'farthest um':>12}")
    for kind in sorted(spares):
        group = numpy.array(spares[kind], dtype=float) / units
        nearest = numpy.full(len(points), numpy.inf)
        for x, y in group:
            nearest = numpy.minimum(nearest, numpy.abs(points[:, 0] - x) + numpy.abs(points[:, 1] - y))
        worst = nearest.max()
        print(f"{kind:6} {len(group):6d} {worst:12.1f}")
        print(f"FIGURE spare_distance_{kind}_um {worst:.1f}")
        if worst > limit:
            print(f"FAIL a placed cell lies {worst:.1f} um from the nearest {kind} spare, over {limit} um")
            failed = True
    print(f"cells measured: {len(points)}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
