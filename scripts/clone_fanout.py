#!/usr/bin/env python3
"""Copies of the coefficient and weight registers in a DEF, and their fanouts.

clone_fanout.py DEF

The fanout before copying is the sum over a register and its copies.
"""

import fnmatch
import re
import sys

PATTERNS = (
    "u_param_sync.active_k*",
    "u_param_sync.active_p*",
    "u_newton_step.coef_*",
    "u_filter_path.u_filter_control.weight_luma_q*",
    "u_filter_path.u_filter_control.weight_chroma_q*",
    "u_filter_path.u_filter_control.weight_vertical_q*",
)

text = open(sys.argv[1]).read()
nets = text[text.index("\nNETS "):text.index("\nEND NETS")]

fanout = {}
for statement in nets.split(";"):
    connections = re.split(r"\s\+\s", statement, maxsplit=1)[0]
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
    drivers = [inst for inst, pin in pins if pin == "QN"]
    for driver in drivers:
        name = driver.replace("\\", "")
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in PATTERNS):
            fanout[name] = len(pins) - 1

copies = {}
for name in fanout:
    match = re.match(r"(.*)_clone\d+$", name)
    if match:
        copies.setdefault(match.group(1), []).append(name)

before = {}
for name, count in fanout.items():
    original = re.sub(r"_clone\d+$", "", name)
    before[original] = before.get(original, 0) + count

for original in sorted(copies):
    members = [original] + sorted(copies[original])
    print(f"  {original}: {' '.join(str(fanout.get(member, 0)) for member in members)}")
if not fanout:
    print(f"FAIL no coefficient or weight register found in {sys.argv[1]}")
    sys.exit(1)
print(f"FIGURE clone_registers_considered {len(before)}")
print(f"FIGURE clone_registers {len(copies)}")
print(f"FIGURE clone_copies {sum(len(names) for names in copies.values())}")
print(f"FIGURE clone_max_fanout_before {max(before.values())}")
print(f"FIGURE clone_max_fanout {max(fanout.values())}")
