#!/usr/bin/env python3
# ============================================================================
# slvt_share.py
# SLVT share of the placed cells of a DEF
# ============================================================================
"""Usage: slvt_share.py DEF [LIMIT_PCT]"""

import sys

from def_cells import PHYSICAL_ONLY, read_components


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


if len(sys.argv) not in (2, 3):
    sys.exit(__doc__)
limit = float(sys.argv[2]) if len(sys.argv) > 2 else 25.0
try:
    _, _, _, components = read_components(sys.argv[1])
except OSError as error:
    fail(f"cannot read {sys.argv[1]}: {error.strerror}")
except (IndexError, ValueError) as error:
    fail(f"cannot parse {sys.argv[1]}: {error}")

cells = 0
slvt_cells = 0
for _, master in components:
    if not master.endswith(("_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_R")) or master.startswith(PHYSICAL_ONLY):
        continue
    cells += 1
    if master.endswith("_SL"):
        slvt_cells += 1

# A DEF without cells would otherwise pass at a share of 0%
if cells == 0:
    fail(f"no placed cell of the kit in {sys.argv[1]} ({len(components)} components)")

share = 100.0 * slvt_cells / cells
print(f"FIGURE placed_cells {cells}")
print(f"FIGURE slvt_cells {slvt_cells}")
print(f"FIGURE slvt_share_pct {share:.2f}")
if share > limit:
    fail(f"SLVT share {share:.2f}% over {limit:.0f}%")
