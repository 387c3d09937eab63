#!/usr/bin/env python3
# Draws a placed or routed DEF as a PNG, cells coloured by top-level unit
# usage: layout_picture.py DEF PNG [WIDTH_PX]

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

UNITS = ["u_fetch", "u_cache", "u_stepper", "u_cost", "u_sweep", "u_regs", "u_ingest",
         "u_seq", "u_out", "u_feature", "macro", "other"]
COLOURS = [0xe6194b, 0x3cb44b, 0x4363d8, 0xf58231, 0x911eb4, 0x42d4f4, 0xf032e6,
           0xbfef45, 0x469990, 0xffe119, 0x808080, 0xa9a9a9]


def master_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    scale = 1000.0
    die = None
    components = []
    in_components = False
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    pending = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                die = [n / scale for n in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                pending += " " + line.strip()
                if pending.rstrip().endswith(";"):
                    match = pattern.search(pending)
                    if match:
                        name, master, x, y, orient = match.groups()
                        components.append((name, master, int(x) / scale, int(y) / scale, orient))
                    pending = ""
    if die is None:
        sys.exit("layout_picture: no DIEAREA in " + path)
    return die, components


def unit_of(name, master, sizes):
    if master.startswith("fake"):
        return "macro"
    top = name.replace("\\", "").split("/")[0].split(".")[0]
    return top if top in UNITS else "other"


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: layout_picture.py DEF PNG [WIDTH_PX]")
    def_path, png_path = sys.argv[1], sys.argv[2]
    width_px = int(sys.argv[3]) if len(sys.argv) > 3 else 1000
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, f) for f in os.listdir(platform) if f.endswith(".lef")]
    sizes = master_sizes(lefs)
    die, components = read_def(def_path)
    if not components:
        sys.exit("layout_picture: no placed components in " + def_path)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {unit: layout.layer(index + 1, 0, unit) for index, unit in enumerate(UNITS)}
    outline = layout.layer(100, 0, "die")
    top.shapes(outline).insert(db.DBox(die[0], die[1], die[2], die[3]))

    missing = set()
    for name, master, x, y, orient in components:
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        unit = unit_of(name, master, sizes)
        top.shapes(layers[unit]).insert(db.DBox(x, y, x + width, y + height))
    if missing:
        sys.exit("layout_picture: masters without a LEF size: " + " ".join(sorted(missing)[:10]))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "picture"
    view.add_missing_layers()
    for entry in view.each_layer():
        source = entry.source_layer
        colour = 0x000000 if source == 100 else COLOURS[source - 1]
        entry.fill_color = colour
        entry.frame_color = colour
        entry.dither_pattern = 1 if source == 100 else 0
        entry.width = 1
    view.max_hier()
    view.zoom_fit()
    height_px = int(width_px * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(png_path, width_px, height_px)
    print("layout_picture: %d cells, die %.1f x %.1f um, %s" % (len(components), die[2] - die[0], die[3] - die[1], png_path))


if __name__ == "__main__":
    main()
