#!/usr/bin/env python3
# ============================================================================
# hold_cells.py
# Cells that the start layout's hold repair inserted
# ============================================================================
"""Usage: hold_cells.py --results DIR --logs DIR --router CMD --work DIR -o FILE

DIR of --results is the flow's results folder of the start layout (base/, eco/ and vt/ under
it) and DIR of --logs the base variant's logs. CMD runs a Tcl file in the router.
"""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

# Stages that ran repair_timing -hold: database before, database after, log
STAGES = (
    ("cts", "base/3_place.odb", "base/4_cts.odb", "4_1_cts.log"),
    ("grt", "base/4_cts.odb", "base/5_1_grt.odb", "5_1_grt.log"),
    ("eco", "base/6_final.odb", "eco/6_final.odb", "7_eco.log"),
)
FINAL = "vt/6_final.odb"
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
HOLD_COUNT = re.compile(r"RSZ-0032\] Inserted (\d+) hold buffers")
NUMBERED = re.compile(r"(\d+)$")

DUMP_TCL = """read_db $::env(DESIGN_DB)
set out [open $::env(INSTANCE_LIST) w]
foreach inst [[ord::get_db_block] getInsts] {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  puts $out "[$inst getName] [[$inst getMaster] getName] $inputs $outputs"
}
close $out
"""


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def instances(router, work, results, database):
    path = results / database
    if not path.is_file():
        fail(f"cannot read {path}")
    listing = work / (database.replace("/", "_") + ".txt")
    environment = dict(os.environ, DESIGN_DB=str(path), INSTANCE_LIST=str(listing))
    run = subprocess.run(shlex.split(router) + [str(work / "instances.tcl")], env=environment,
                         capture_output=True, text=True)
    if run.returncode != 0 or not listing.is_file():
        fail(f"the router could not list the instances of {path}: {run.stdout[-400:]}{run.stderr[-400:]}")
    found = {}
    for line in listing.read_text().splitlines():
        fields = line.split()
        if len(fields) != 4:
            fail(f"{listing}: cannot parse {line!r}")
        found[fields[0]] = (fields[1], int(fields[2]), int(fields[3]))
    if not found:
        fail(f"{path} holds no instance")
    return found


def hold_count(log):
    try:
        text = log.read_text(errors="replace")
    except OSError as error:
        fail(f"cannot read {log}: {error.strerror}")
    counts = [int(match.group(1)) for match in HOLD_COUNT.finditer(text)]
    if len(counts) != 1:
        fail(f"{log} reports the hold repair {len(counts)} times, not once")
    return counts[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--results", type=Path, required=True)
    parser.add_argument("--logs", type=Path, required=True)
    parser.add_argument("--router", required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    (args.work / "instances.tcl").write_text(DUMP_TCL)
    cache = {}

    def listing(database):
        if database not in cache:
            cache[database] = instances(args.router, args.work, args.results, database)
        return cache[database]

    # The hold repair is the last step of each of these stages, and the router numbers its new
    # cells from one counter in stage order. Its cells are therefore the stage's newest numbered
    # cells, as many as its log counts.
    recorded = []
    summary = []
    for stage, before, after, log in STAGES:
        count = hold_count(args.logs / log)
        old = listing(before)
        new = []
        for name, (master, inputs, outputs) in listing(after).items():
            if name in old or master.startswith(PHYSICAL):
                continue
            number = NUMBERED.search(name)
            if number:
                new.append((int(number.group(1)), name, master, inputs, outputs))
        new.sort()
        if len(new) < count:
            fail(f"{stage}: {len(new)} new numbered cells, fewer than the {count} hold cells of {log}")
        chosen = new[len(new) - count:]
        odd = [entry for entry in chosen if (entry[3], entry[4]) != (1, 1)]
        if odd:
            fail(f"{stage}: {odd[0][1]} ({odd[0][2]}) is no buffer, so the count of {log} does not match the cells")
        recorded.extend((stage, name, master) for _, name, master, _, _ in chosen)
        summary.append(f"{stage} {count}")
        print(f"{stage}: {count} hold cells of {log}, numbers {chosen[0][0]} to {chosen[-1][0]}, "
              f"next older cell {new[len(new) - count - 1][1] if len(new) > count else 'none'}")

    final = listing(FINAL)
    kept = [(stage, name, master) for stage, name, master in recorded if name in final]
    print(f"{len(kept)} of {len(recorded)} hold cells stand in {FINAL}")

    lines = [
        "# Cells that the hold repair of the start layout inserted, one instance a line.",
        "# Generated by eco/hold_cells.py from the stage databases and logs of release 1.2",
        f"# ({', '.join(summary)}); not edited by hand.",
    ]
    lines.extend(name for _, name, _ in kept)
    args.output.write_text("\n".join(lines) + "\n")
    print(f"FIGURE hold_cells_recorded {len(kept)}")


if __name__ == "__main__":
    main()
