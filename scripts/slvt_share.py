#!/usr/bin/env python3
"""SLVT share of the placed cells of a DEF: slvt_share.py DEF [LIMIT_PCT]."""

import sys

from def_cells import PHYSICAL_ONLY, read_components

limit = float(sys.argv[2]) if len(sys.argv) > 2 else 25.0
_, _, _, components = read_components(sys.argv[1])

cells = 0
slvt_cells = 0
for _, master in components:
    if not master.endswith(("_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_R")) or master.startswith(PHYSICAL_ONLY):
        continue
    cells += 1
    if master.endswith("_SL"):
        slvt_cells += 1

share = 100.0 * slvt_cells / cells if cells else 0.0
print(f"FIGURE placed_cells {cells}")
print(f"FIGURE slvt_cells {slvt_cells}")
print(f"FIGURE slvt_share_pct {share:.2f}")
if share > limit:
    print(f"FAIL SLVT share {share:.2f}% over {limit:.0f}%")
    sys.exit(1)
