#!/usr/bin/env python3
"""Core utilization and outline of the final and the placed layout.

utilization.py FINAL_DEF PLACED_DEF LEF... ; UTILIZATION_LIMIT (percent) and ASPECT (width over height)
with ASPECT_TOLERANCE come from the environment.
"""

import os
import sys

from def_cells import is_physical_only, read_components, read_sizes

final_def, placed_def = sys.argv[1:3]
sizes = read_sizes(sys.argv[3:])
limit = float(os.environ.get("UTILIZATION_LIMIT", "70"))
aspect_goal = float(os.environ.get("ASPECT", "4"))
aspect_tolerance = float(os.environ.get("ASPECT_TOLERANCE", "0.1"))


def measure(def_file):
    """Core box from the rows, and cells, taps and macros over it."""
    _, die, rows, components = read_components(def_file)
    xs, ys, xe, ye = [], [], [], []
    for x, y, fields, _ in rows:
        count = int(fields[fields.index("DO") + 1])
        step = float(fields[fields.index("STEP") + 1]) / 1000.0
        xs.append(x)
        ys.append(y)
        xe.append(x + count * step)
        ye.append(y)
    row_height = min(b - a for a, b in zip(sorted(set(ys)), sorted(set(ys))[1:]))
    core = (min(xs), min(ys), max(xe), max(ye) + row_height)
    used = 0.0
    missing = set()
    for _, master in components:
        if is_physical_only(master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        used += width * height
    if missing:
        raise SystemExit(f"no LEF size for {sorted(missing)[:5]}")
    width = core[2] - core[0]
    height = core[3] - core[1]
    return die, width, height, 100.0 * used / (width * height)


die, width, height, final_utilization = measure(final_def)
_, placed_width, placed_height, placed_utilization = measure(placed_def)
print(f"FIGURE die_width_um {die[2] - die[0]:.3f}")
print(f"FIGURE die_height_um {die[3] - die[1]:.3f}")
print(f"FIGURE core_width_um {width:.3f}")
print(f"FIGURE core_height_um {height:.3f}")
print(f"FIGURE utilization_placed_pct {placed_utilization:.2f}")
print(f"FIGURE utilization_final_pct {final_utilization:.2f}")

failures = []
if final_utilization > limit:
    failures.append(f"final utilization {final_utilization:.2f}% over {limit:.0f}%")
if abs(width / height - aspect_goal) > aspect_tolerance:
    failures.append(f"core aspect {width / height:.2f}, not {aspect_goal:g}:1")
if (placed_width, placed_height) != (width, height):
    failures.append("the final core differs from the placed one")
for failure in failures:
    print(f"FAIL {failure}")
sys.exit(1 if failures else 0)
