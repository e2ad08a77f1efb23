#!/usr/bin/env python3
# ============================================================================
# hold_compare.py
# Router's hold optimism against sign-off, held to the margin
# ============================================================================
"""Usage: hold_compare.py --signoff DIR --router DIR --views-slow LOG --views-fast LOG
                          --margin PS [--window PS] [--bar PS] [--csv FILE]

DIR of --signoff is the sign-off command's output folder, whose timing/MODE/CORNER/sta.tsv
holds each endpoint's slack; func is needed and shift is read where it was timed. DIR of
--router holds router_MODE_CORNER.tsv from scripts/endpoint_hold.tcl. The optimism is the
router's slack less the sign-off slack, over every endpoint that sign-off reads within
--window of the hold bar, port paths included. The optimism, the views' distance and the bar
together must stay within --margin at each corner.
"""

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
VIEW_FIGURE = re.compile(r"^FIGURE views_\w+_worst_diff_ps (-?[0-9.]+) \((.*)\)$")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# Inputs
def read_signoff(path):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or lines[-1].split("\t")[0] != "end":
        fail(f"{path} has no closing line; the table is cut short")
    slacks = {}
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != "min":
            continue
        if len(fields) < 7:
            fail(f"{path}:{number}: cannot parse {line!r}")
        try:
            slack = float(fields[4]) * 1000.0
        except ValueError:
            fail(f"{path}:{number}: cannot parse {line!r}")
        endpoint = fields[5]
        port = fields[3] == "1"
        if endpoint not in slacks or slack < slacks[endpoint][0]:
            slacks[endpoint] = (slack, fields[6], port)
    if not slacks:
        fail(f"{path} holds no hold slack")
    return slacks


def read_router(path):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0] != "endpoint\tslack_ps\tstartpoint\tport_path":
        fail(f"{path}: unexpected header")
    closing = lines[-1].split("\t")
    if len(closing) != 2 or closing[0] != "end" or not closing[1].isdigit():
        fail(f"{path} has no closing line; the table is cut short")
    slacks = {}
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        try:
            slacks[fields[0]] = (float(fields[1]), fields[2], fields[3] == "1")
        except (IndexError, ValueError):
            fail(f"{path}:{number}: cannot parse {line!r}")
    if len(slacks) != int(closing[1]):
        fail(f"{path} holds {len(slacks)} endpoints and closes on {closing[1]}")
    return slacks


def views_distance(path):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    worst = None
    compared = 0
    for line in lines:
        if line.startswith("FAIL"):
            fail(f"{path}: {line}")
        if line.startswith("FIGURE views_compared "):
            compared = int(line.split()[2])
        elif "_worst_diff_ps" in line:
            match = VIEW_FIGURE.match(line)
            if not match:
                fail(f"{path}: cannot parse {line!r}")
            value = abs(float(match.group(1)))
            if worst is None or value > worst[0]:
                worst = (value, match.group(2))
    if worst is None or compared == 0:
        fail(f"{path} gives no views' distance")
    return worst


# Comparison
def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--signoff", type=Path, required=True)
    parser.add_argument("--router", type=Path, required=True)
    parser.add_argument("--views-slow", type=Path, required=True)
    parser.add_argument("--views-fast", type=Path, required=True)
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--window", type=float, default=60.0)
    parser.add_argument("--bar", type=float, default=1.0)
    parser.add_argument("--csv", type=Path)
    args = parser.parse_args()

    slow = views_distance(args.views_slow)
    fast = views_distance(args.views_fast)
    views = {"SS": slow, "FF": fast, "TT": max(slow, fast)}

    timed_modes = [mode for mode in MODES if (args.signoff / "timing" / mode).is_dir()]
    if "func" not in timed_modes:
        fail(f"no func timing in {args.signoff}")

    rows = []
    failed = False
    limit = args.bar + args.window
    for corner in CORNERS:
        joined = []
        for mode in timed_modes:
            signoff = read_signoff(args.signoff / "timing" / mode / corner / "sta.tsv")
            router = read_router(args.router / f"router_{mode}_{corner}.tsv")
            near = {name: value for name, value in signoff.items() if value[0] < limit}
            missing = [name for name in near if name not in router]
            if missing:
                fail(f"{mode} {corner}: {len(missing)} endpoints within the window have no router slack, "
                     f"first {missing[0]}")
            for name, (signoff_slack, start, port) in signoff.items():
                if name not in router:
                    continue
                router_slack, router_start, router_port = router[name]
                joined.append((router_slack - signoff_slack, name, mode, signoff_slack, router_slack,
                               start, port or router_port))
        rows.extend((corner, *entry) for entry in joined)

        if not joined:
            fail(f"{corner}: no endpoint is timed by both the router and sign-off")
        inside = sorted((entry for entry in joined if entry[3] < limit), key=lambda entry: entry[0])
        everywhere = max(joined, key=lambda entry: entry[0])
        distance, quantity = views[corner]
        print(f"FIGURE hold_views_distance_{corner}_ps {distance:.2f} ({quantity})")
        print(f"{corner}: every endpoint worst {everywhere[0]:+.2f} ps at {everywhere[1]} (sign-off {everywhere[3]:.2f} ps)")
        print(f"FIGURE hold_optimism_{corner}_every_endpoint_ps {everywhere[0]:.2f}")
        if not inside:
            print(f"{corner}: no endpoint within {args.window:.0f} ps of the {args.bar:.0f} ps bar")
            print(f"FIGURE hold_reserve_{corner}_ps {args.margin - args.bar - distance:.2f}")
            if distance + args.bar > args.margin:
                print(f"FAIL {corner}: views' distance {distance:.2f} ps and the {args.bar:.1f} ps bar exceed the "
                      f"{args.margin:.1f} ps hold margin")
                failed = True
            continue
        count = len(inside)
        worst = max(inside, key=lambda entry: entry[0])
        ports = [entry for entry in inside if entry[6]]
        port_worst = max(ports, key=lambda entry: entry[0]) if ports else None
        endpoints = len({entry[1] for entry in inside})
        port_endpoints = len({entry[1] for entry in ports})
        reserve = args.margin - args.bar - max(worst[0], 0.0) - distance
        print(f"{corner}: {endpoints} endpoints within {args.window:.0f} ps ({port_endpoints} on port paths), "
              f"router less sign-off: worst {worst[0]:+.2f} ps at {worst[1]} ({worst[2]}, sign-off {worst[3]:.2f} ps, "
              f"from {worst[5]}), 99th percentile {inside[int(0.99 * (count - 1))][0]:+.2f} ps, "
              f"median {inside[count // 2][0]:+.2f} ps")
        if port_worst:
            print(f"{corner}: port paths worst {port_worst[0]:+.2f} ps at {port_worst[1]} (from {port_worst[5]})")
        print(f"FIGURE hold_optimism_{corner}_ps {worst[0]:.2f}")
        print(f"FIGURE hold_optimism_{corner}_ports_ps {port_worst[0] if port_worst else 0.0:.2f}")
        print(f"FIGURE hold_reserve_{corner}_ps {reserve:.2f}")
        if reserve < 0:
            print(f"FAIL {corner}: optimism {max(worst[0], 0.0):.2f} ps, views' distance {distance:.2f} ps and the "
                  f"{args.bar:.1f} ps bar exceed the {args.margin:.1f} ps hold margin")
            failed = True

    if args.csv:
        with open(args.csv, "w") as stream:
            stream.write("corner,optimism_ps,endpoint,mode,signoff_ps,router_ps,startpoint,port_path\n")
            for row in rows:
                stream.write(",".join(str(value) for value in row) + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
