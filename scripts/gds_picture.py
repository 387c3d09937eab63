#!/usr/bin/env python3
# Draws a routed GDS as a PNG: the signal metals M2 to M7 in the platform's
# layer colours, the M8 and M9 power straps faint, and the macros' outlines
# usage: gds_picture.py GDS DEF PNG [WIDTH_PX]
#
# The SRAMs have no layout in the kit, so their outlines come from the DEF.

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

SIGNAL = {20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7"}
COLOURS = {20: 0x4363d8, 30: 0xe6194b, 40: 0x3cb44b, 50: 0xf58231, 60: 0x911eb4, 70: 0x42d4f4}
POWER = {80: "M8", 90: "M9"}
MACRO_LAYER = 200


def macro_boxes(def_path, lef_dir):
    """Placed macro boxes in um, from the DEF and the macros' LEF sizes."""
    sizes = {}
    for name in os.listdir(lef_dir):
        if name.startswith("fake") and name.endswith(".lef"):
            macro = None
            with open(os.path.join(lef_dir, name)) as lef:
                for line in lef:
                    words = line.split()
                    if len(words) >= 2 and words[0] == "MACRO":
                        macro = words[1]
                    elif macro and len(words) >= 4 and words[0] == "SIZE":
                        sizes[macro] = (float(words[1]), float(words[3]))
    scale = 1000.0
    boxes = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(fake\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            match = pattern.match(line)
            if match:
                _, master, x, y, orient = match.groups()
                if master not in sizes:
                    sys.exit("gds_picture: no LEF size for " + master)
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(x) / scale, int(y) / scale
                boxes.append(db.DBox(x, y, x + width, y + height))
            if line.startswith("END COMPONENTS"):
                break
    return boxes


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: gds_picture.py GDS DEF PNG [WIDTH_PX]")
    gds_path, def_path, png_path = sys.argv[1:4]
    width_px = int(sys.argv[4]) if len(sys.argv) > 4 else 1400
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    boxes = macro_boxes(def_path, os.path.join(platform, "lef"))
    if not boxes:
        sys.exit("gds_picture: no macro in " + def_path)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-text-font", "0")
    index = view.load_layout(gds_path, True)
    layout = view.cellview(index).layout()
    top = view.cellview(index).cell
    outline = layout.layer(MACRO_LAYER, 0)
    for box in boxes:
        top.shapes(outline).insert(box)
    view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
    view.add_missing_layers()
    shown = 0
    for entry in view.each_layer():
        info = layout.get_info(entry.layer_index()) if entry.layer_index() >= 0 else None
        number = info.layer if info else -1
        datatype = info.datatype if info else -1
        entry.visible = datatype == 0 and (number in SIGNAL or number in POWER or number == MACRO_LAYER)
        if number == MACRO_LAYER and datatype == 0:
            entry.fill_color = 0x404040
            entry.frame_color = 0x000000
            entry.dither_pattern = 2
            entry.width = 2
        elif number in SIGNAL and datatype == 0:
            entry.fill_color = COLOURS[number]
            entry.frame_color = COLOURS[number]
            entry.dither_pattern = 0
            entry.width = 0
        elif number in POWER and datatype == 0:
            entry.fill_color = 0xa0a0a0
            entry.frame_color = 0x808080
            entry.dither_pattern = 1
            entry.width = 1
        if entry.visible:
            shown += 1
    if shown < len(SIGNAL):
        sys.exit("gds_picture: the GDS lacks signal metal layers (%d shown)" % shown)
    view.max_hier()
    view.zoom_fit()
    bbox = top.dbbox()
    height_px = int(width_px * bbox.height() / bbox.width())
    view.save_image(png_path, width_px, height_px)
    print("gds_picture: %d layers, %d macros, %.1f x %.1f um, %s" % (shown, len(boxes), bbox.width(), bbox.height(), png_path))


if __name__ == "__main__":
    main()
