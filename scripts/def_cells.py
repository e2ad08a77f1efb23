# ============================================================================
# def_cells.py
# Instances of a DEF and the sizes of their masters
# ============================================================================

"""Instances of a DEF with their masters, and the sizes of the masters from LEF files."""

import re

PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")


def read_components(def_file):
    """Return the die box, the row box and a list of (instance, master) from a DEF."""
    units = 1000.0
    die = None
    rows = []
    components = []
    in_components = False
    with open(def_file) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif line.startswith("ROW "):
                fields = line.split()
                rows.append((float(fields[3]) / units, float(fields[4]) / units, fields, line))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components and line.lstrip().startswith("- "):
                fields = line.split()
                components.append((fields[1], fields[2]))
    return units, die, rows, components


def read_sizes(lef_files):
    """Return {master: (width, height)} in microns."""
    sizes = {}
    for lef_file in lef_files:
        master = None
        with open(lef_file) as stream:
            for line in stream:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    master = fields[1]
                elif master and len(fields) >= 4 and fields[0] == "SIZE":
                    sizes[master] = (float(fields[1]), float(fields[3]))
                    master = None
    return sizes


def is_physical_only(master):
    return master.startswith(PHYSICAL_ONLY) and not master.startswith("TAPCELL")


def is_tap(master):
    return master.startswith("TAPCELL")
