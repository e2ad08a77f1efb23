#!/usr/bin/env python3
# ============================================================================
# hold_compare.py
# Router hold slack against the sign-off timing
# ============================================================================
"""Usage: hold_compare.py ROUTER_CSV SIGNOFF_TSV [NEAR_PS]

ROUTER_CSV is the table of scripts/endpoint_hold.tcl (endpoint, slack in ps) and
SIGNOFF_TSV the sign-off command's timing table of one corner. Endpoints that both
time are joined, and the amount by which the router reads hold better than the
sign-off timing is summed up over all of them and over those that sign-off reads
within NEAR_PS (default 20 ps).
"""

import csv
import sys


def read_router(path):
    slacks = {}
    with open(path) as stream:
        reader = csv.DictReader(stream)
        if reader.fieldnames != ["endpoint", "slack_ps"]:
            sys.exit(f"FAIL {path}: unexpected header {reader.fieldnames}")
        for row in reader:
            slacks[row["endpoint"]] = float(row["slack_ps"])
    return slacks


def read_signoff(path):
    slacks = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and len(fields) >= 6 and fields[1] == "min" and fields[2] == "hold":
                endpoint = fields[5]
                slack = float(fields[4]) * 1000.0
                slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    return slacks


def summary(label, pairs):
    gaps = sorted(router - signoff for router, signoff in pairs)
    if not gaps:
        sys.exit(f"FAIL no endpoint in {label}")
    count = len(gaps)
    print(f"{label}: {count} endpoints, router less sign-off: "
          f"worst {gaps[-1]:+.2f} ps, 99th percentile {gaps[int(0.99 * (count - 1))]:+.2f} ps, "
          f"median {gaps[count // 2]:+.2f} ps, best {gaps[0]:+.2f} ps")
    return gaps[-1]


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    near = float(sys.argv[3]) if len(sys.argv) == 4 else 20.0
    router = read_router(sys.argv[1])
    signoff = read_signoff(sys.argv[2])
    if not router or not signoff:
        sys.exit("FAIL an input holds no hold slack")
    common = [(router[name], signoff[name]) for name in router if name in signoff]
    summary("All joined", common)
    worst = summary(f"Sign-off within {near:.0f} ps", [pair for pair in common if pair[1] < near])
    print(f"FIGURE hold_router_optimism_ps {max(worst, 0.0):.2f}")


if __name__ == "__main__":
    main()
