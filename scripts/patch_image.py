#!/usr/bin/env python3
# ----------------------------------------------------------------------
# patch_image.py     placement picture with the ECO's cells marked
# ----------------------------------------------------------------------

import argparse
import os
import re

import klayout.db as db
import klayout.lay as lay

# a placed component of the DEF: name, cell, origin
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
MARK_UM = 8.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("definition")
    parser.add_argument("image")
    parser.add_argument("--prefix", default="eco_read_", help="name prefix of the cells to mark")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.expandvars(path) for path in args.lef]
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    for name in ("via_geometry", "routing", "special_routing", "pins", "labels", "obstructions", "lef_pins"):
        setattr(config, f"produce_{name}", False)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.load_layout(args.definition, options, True)
    layout = view.cellview(index).layout()
    top = view.cellview(index).cell

    units = None
    marks = 0
    layer = layout.layer(db.LayerInfo(1000, 0, "patch"))
    with open(args.definition) as file:
        for line in file:
            if units is None:
                found = re.match(r"^\s*UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
                continue
            found = COMPONENT.match(line)
            if found and found.group(1).startswith(args.prefix):
                x = int(found.group(3)) / units
                y = int(found.group(4)) / units
                box = db.DBox(x - MARK_UM / 2, y - MARK_UM / 2, x + MARK_UM / 2, y + MARK_UM / 2)
                top.shapes(layer).insert(box)
                marks += 1
    if marks == 0:
        raise SystemExit(f"patch_image: no component named {args.prefix}* in {args.definition}")

    view.add_missing_layers()
    properties = view.begin_layers()
    while not properties.at_end():
        node = properties.current()
        if node.source_layer == 1000:
            node.fill_color = 0xd01010
            node.frame_color = 0xd01010
            node.dither_pattern = 0
        properties.next()
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.image, 1200, 760)
    print(f"patch_image: {marks} cells marked in {args.image}")


if __name__ == "__main__":
    main()
