#!/usr/bin/env python3
# ============================================================================
# picture_units.py
# Layout picture with cells coloured by unit
# ============================================================================
"""Usage: picture_units.py DEF PNG WIDTH LEF..."""

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("u_newton_step", "Newton step", 0xE0603C),
    ("u_filter_path.u_filter_row", "filter rows", 0x3C8CE0),
    ("u_filter_path.u_filter_column", "filter column", 0x2850A0),
    ("u_filter_path.u_filter_control", "filter control", 0x64B4F0),
    ("u_filter_path", "cache and packer", 0x9696DC),
    ("u_fetch_engine", "fetch engine", 0x50C878),
    ("u_coord_buffer", "coordinate ring", 0x28A050),
    ("u_source_map", "source map", 0xF0B43C),
    ("u_tile_sequencer", "tile sequencer", 0xDCDC50),
    ("u_param_sync", "parameter transfer", 0xC864C8),
    ("u_ahb_regs", "register file", 0xA03CA0),
    ("", "clock, repair and other", 0x909090),
]


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def macro_label(instance):
    name = instance.replace("\\", "").replace("/", ".")
    found = re.search(r"u_coord_ram(\d)", name)
    if found:
        return "coord " + found.group(1)
    found = re.search(r"u_cache_([ab])(\d)(?:\.u_sram_(lo|hi))?", name)
    if found:
        label = found.group(1).upper() + found.group(2)
        return label + (" " + found.group(3) if found.group(3) else "")
    return name.split(".")[-1]


def unit_of(instance):
    name = instance.replace("\\", "").replace("/", ".")
    for index, (prefix, _, _) in enumerate(UNITS):
        if prefix and name.startswith(prefix):
            return index
    return len(UNITS) - 1


def main():
    def_file, png_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    sizes = read_sizes(sys.argv[4:])
    text = open(def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("lens_warper")
    unit_layers = [layout.layer(index + 1, 0) for index in range(len(UNITS))]
    macro_layer = layout.layer(100, 0)
    outline_layer = layout.layer(101, 0)
    label_layer = layout.layer(106, 0)
    for edge in (db.Box(die[0], die[1], die[2], die[1] + units), db.Box(die[0], die[3] - units, die[2], die[3]),
                 db.Box(die[0], die[1], die[0] + units, die[3]), db.Box(die[2] - units, die[1], die[2], die[3])):
        top.shapes(outline_layer).insert(edge)

    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for instance, master, x, y, orient in pattern.findall(components):
        if master not in sizes or master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        width_um, height_um = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width_um, height_um = height_um, width_um
        box = db.Box(int(x), int(y), int(x) + round(width_um * units), int(y) + round(height_um * units))
        if master.startswith("fakeram"):
            top.shapes(macro_layer).insert(box)
            # Macro names, written upwards along each macro
            text = db.Text(macro_label(instance), db.Trans(db.Trans.R90, box.center().x + 2 * units, box.center().y))
            text.size = 5 * units
            text.halign = db.HAlign.HAlignCenter
            top.shapes(label_layer).insert(text)
        else:
            top.shapes(unit_layers[unit_of(instance)]).insert(box)

    # Spare cells, and the patch cells of an ECO, drawn as 3 um marks over the units
    highlight = os.environ.get("PATCH_CELLS")
    patch_names = set()
    if highlight:
        patch_names = {line.strip() for line in open(highlight) if line.strip()}
    patch_layer = layout.layer(102, 0)
    spare_layer = layout.layer(103, 0)
    mark = 3 * units
    for instance, master, x, y, orient in pattern.findall(components):
        name = instance.replace("\\", "")
        if name.startswith("spare_"):
            layer = spare_layer
        elif name in patch_names:
            layer = patch_layer
        else:
            continue
        centre_x, centre_y = int(x), int(y)
        top.shapes(layer).insert(db.Box(centre_x - mark // 2, centre_y - mark // 2, centre_x + mark // 2, centre_y + mark // 2))

    # Spares that a metal patch used, and the wires that it added, in their own colours
    used_file = os.environ.get("USED_SPARES")
    wires_file = os.environ.get("PATCH_WIRES")
    if used_file and wires_file:
        used = {line.strip() for line in open(used_file) if line.strip()}
        used_layer = layout.layer(104, 0)
        wire_layer = layout.layer(105, 0)
        mark = 4 * units
        for instance, master, x, y, orient in pattern.findall(components):
            if instance.replace("\\", "") in used:
                top.shapes(used_layer).insert(db.Box(int(x) - mark // 2, int(y) - mark // 2,
                                                     int(x) + mark // 2, int(y) + mark // 2))
        # Drawn 0.5 um wide, so that the wires show at the picture's scale
        drawn = units // 4
        for line in open(wires_file):
            words = line.split()
            if len(words) == 5:
                x1, y1, x2, y2 = (int(value) for value in words[1:])
                top.shapes(wire_layer).insert(db.Box(x1 - drawn, y1 - drawn, x2 + drawn, y2 + drawn))

    view = lay.LayoutView()
    view.show_layout(layout, False)
    for layer_index, (_, label, colour) in enumerate(UNITS):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer_index + 1}/0"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.name = label
        view.insert_layer(view.end_layers(), properties)
    for source, colour, pattern_index in (("100/0", 0x505050, 0), ("101/0", 0xC0C0C0, 0),
                                          ("102/0", 0xFFFFFF, 0), ("103/0", 0xFF30FF, 0),
                                          ("105/0", 0x00FFFF, 0), ("104/0", 0xFFFF00, 0),
                                          ("106/0", 0xFFFFFF, 0)):
        properties = lay.LayerPropertiesNode()
        properties.source = source
        properties.fill_color = colour
        properties.frame_color = colour if source in ("103/0", "104/0", "105/0") else 0xFFFFFF
        properties.dither_pattern = pattern_index
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#000000")
    view.set_config("text-font", "1")
    view.set_config("apply-text-trans", "true")
    view.set_config("default-text-size", "5")
    view.set_config("text-visible", "true")
    view.max_hier()
    view.zoom_fit()
    height = round(width * (die[3] - die[1]) / (die[2] - die[0])) + 8
    view.save_image(png_file, width, height)


if __name__ == "__main__":
    main()
