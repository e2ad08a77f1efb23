#!/usr/bin/env python3
"""Copies of the coefficient and weight registers in a DEF, and the largest fanout left among them.

clone_fanout.py DEF [FANOUT_LIMIT]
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
)

limit = int(sys.argv[2]) if len(sys.argv) > 2 else 16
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

for original in sorted(copies):
    members = [original] + sorted(copies[original])
    print(f"  {original}: {' '.join(str(fanout.get(member, 0)) for member in members)}")
largest = max(fanout.values()) if fanout else 0
print(f"FIGURE clone_registers {len(copies)}")
print(f"FIGURE clone_copies {sum(len(names) for names in copies.values())}")
print(f"FIGURE clone_max_fanout {largest}")
failures = []
if not copies:
    failures.append("no register copies")
if largest > limit:
    failures.append(f"largest fanout {largest} over {limit}")
for failure in failures:
    print(f"FAIL {failure}")
sys.exit(1 if failures else 0)
