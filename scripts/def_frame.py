#!/usr/bin/env python3
# ============================================================================
# def_frame.py
# A DEF without the instances of some masters
# ============================================================================
"""Usage: def_frame.py DEF OUT MASTER...

Writes the DEF without the components of the named masters and without their pins in the
nets. Sign-off's [frozen] table compares the derivative's ports, pins, pin order and outline
with release 1.5's layout, whose fakeram7_256x256 cache banks the derivative's macro views
do not hold.
"""

import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    source, target, masters = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    removed = set()
    section = None
    skipping = False
    lines = []
    for line in open(source):
        words = line.split()
        if words and words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and len(words) >= 2 and words[1].isdigit():
            section = words[0]
        elif words[:1] == ["END"]:
            section = None
        if section == "COMPONENTS" and words[:1] == ["-"]:
            skipping = words[2] in masters
            if skipping:
                removed.add(words[1])
        if section == "COMPONENTS" and skipping:
            if words and words[-1] == ";":
                skipping = False
            continue
        lines.append(line)
    if not removed:
        sys.exit(f"FAIL {source} holds no component of {' '.join(sorted(masters))}")

    # Pins of the removed instances in nets and special nets, and the components' count
    names = "|".join(re.escape(name) for name in sorted(removed, key=len, reverse=True))
    connection = re.compile(r"\(\s*(?:" + names + r")\s+\S+\s*\)")
    dropped = 0
    section = None
    with open(target, "w") as handle:
        for line in lines:
            words = line.split()
            if words and words[0] == "COMPONENTS" and len(words) >= 2 and words[1].isdigit():
                line = f"COMPONENTS {int(words[1]) - len(removed)} ;\n"
                section = None
            elif words and words[0] in ("NETS", "SPECIALNETS"):
                section = words[0]
            elif words[:1] == ["END"]:
                section = None
            if section:
                line, count = connection.subn("", line)
                dropped += count
            handle.write(line)
    print(f"{target}: {len(removed)} instances of {' '.join(sorted(masters))} left out, {dropped} of their net pins")


if __name__ == "__main__":
    main()
