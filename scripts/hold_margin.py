#!/usr/bin/env python3
# ============================================================================
# hold_margin.py
# Router's hold at every endpoint against the margin
# ============================================================================
"""Usage: hold_margin.py --router DIR --margin PS

DIR holds router_MODE_CORNER.tsv from scripts/endpoint_hold.tcl, for SS, TT and FF in
each mode that was timed. Every endpoint's hold slack must reach the margin.
"""

import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--router", required=True)
    parser.add_argument("--margin", type=float, required=True)
    args = parser.parse_args()

    tables = sorted(Path(args.router).glob("router_*_*.tsv"))
    corners = {path.stem.split("_")[-1] for path in tables}
    if not {"SS", "TT", "FF"} <= corners:
        print(f"FAIL {args.router} lacks a corner: found {sorted(corners)}")
        return 1
    failed = 0
    for path in tables:
        lines = path.read_text().splitlines()
        if len(lines) < 3 or not lines[-1].startswith("end\t"):
            print(f"FAIL {path} has no closing line; the table is cut short")
            return 1
        rows = []
        for number, line in enumerate(lines[1:-1], 2):
            fields = line.split("\t")
            try:
                rows.append((float(fields[1]), fields[0]))
            except (IndexError, ValueError):
                print(f"FAIL {path}:{number}: cannot parse {line!r}")
                return 1
        if len(rows) != int(lines[-1].split("\t")[1]):
            print(f"FAIL {path}: {len(rows)} rows against {lines[-1]!r}")
            return 1
        short = sorted(row for row in rows if row[0] < args.margin)
        mode, corner = path.stem.split("_")[1:]
        worst = min(rows)
        print(f"FIGURE hold_margin_{mode}_{corner}_worst_ps {worst[0]:.2f} ({worst[1]})")
        print(f"{mode} {corner}: {len(rows)} endpoints, {len(short)} under the {args.margin:.1f} ps margin")
        for slack, endpoint in short[:20]:
            print(f"FAIL {mode} {corner} hold {slack:.2f} ps at {endpoint}")
        failed += len(short)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
