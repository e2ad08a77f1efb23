#!/usr/bin/env python3
# ============================================================================
# hold_buffers.py
# Hold buffers of a layout by the path they delay
# ============================================================================
"""Usage: hold_buffers.py LAYOUT.def [PREFIX]

A hold buffer is an instance whose name starts with PREFIX (default 'hold',
the name that the repair gives it). Each one is followed down its chain of
hold buffers to the pins that the chain feeds, and counted in one class:

  port        the chain starts at an input port, behind buffers and inverters
              alone, or ends at an output port
  sram        the chain ends at an SRAM input
  scan        the chain ends at a scan input (SI) of a flop
  functional  any other register or clock-gate input
"""

import re
import sys
from collections import Counter

CLASSES = ("port", "sram", "scan", "functional")


def read_def(path):
    """Return {instance: master} and {net: [(instance or PIN, pin)]}."""
    masters = {}
    nets = {}
    section = None
    net = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("END COMPONENTS"):
                section = None
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END NETS"):
                section = None
                net = None
                continue
            if section == "components" and line.lstrip().startswith("- "):
                fields = line.split()
                masters[fields[1].replace("\\", "")] = fields[2]
            elif section == "nets":
                stripped = line.lstrip()
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                    nets[net] = []
                if net is not None and not stripped.startswith("+"):
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                        nets[net].append((instance.replace("\\", ""), pin))
                if stripped.rstrip().endswith(";"):
                    net = None
    return masters, nets


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    prefix = sys.argv[2] if len(sys.argv) > 2 else "hold"
    masters, nets = read_def(sys.argv[1])
    if not nets:
        sys.exit(f"FAIL no nets read from {sys.argv[1]}")

    # Pins of each instance and the net on each
    net_of = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net
    holds = [name for name in masters if name.startswith(prefix)]
    hold_set = set(holds)

    def output_net(instance):
        return net_of.get((instance, "Y"))

    def input_net(instance):
        return net_of.get((instance, "A"))

    def sinks(instance, seen):
        """Pins fed by the chain from a hold buffer, other hold buffers passed through."""
        found = []
        net = output_net(instance)
        if net is None:
            return found
        for load, pin in nets[net]:
            if load == instance:
                continue
            if load in hold_set and pin == "A":
                if load not in seen:
                    seen.add(load)
                    found.extend(sinks(load, seen))
            else:
                found.append((load, pin))
        return found

    def source(instance, seen):
        """Driver of a chain, upstream hold, port and other buffers passed through."""
        net = input_net(instance)
        if net is None:
            return None
        ports = [pin for driver, pin in nets[net] if driver == "PIN"]
        if ports:
            return ("PIN", ports[0])
        for driver, pin in nets[net]:
            if pin == "Y" and driver not in seen and masters.get(driver, "").startswith(("BUF", "HB", "INV")):
                seen.add(driver)
                return source(driver, seen)
        return ("cell", net)

    counts = Counter()
    masters_used = Counter()
    for name in holds:
        masters_used[masters[name]] += 1
        loads = sinks(name, {name})
        start = source(name, {name})
        kinds = set()
        for load, pin in loads:
            if load == "PIN":
                kinds.add("port")
            elif masters.get(load, "").startswith("fakeram"):
                kinds.add("sram")
            elif pin == "SI":
                kinds.add("scan")
            else:
                kinds.add("functional")
        if start and start[0] == "PIN":
            kinds.add("port")
        for kind in CLASSES:
            if kind in kinds:
                counts[kind] += 1
                break
        else:
            sys.exit(f"FAIL hold buffer {name} feeds no pin")

    print(f"{'class':12s} {'buffers':>8s}")
    for kind in CLASSES:
        print(f"{kind:12s} {counts[kind]:8d}")
    print("masters: " + ", ".join(f"{master} {count}" for master, count in masters_used.most_common()))
    for kind in CLASSES:
        print(f"FIGURE hold_buffers_{kind} {counts[kind]}")
    print(f"FIGURE hold_buffers {len(holds)}")


if __name__ == "__main__":
    main()
