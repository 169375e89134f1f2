#!/usr/bin/env python3
# ----------------------------------------------------------------------
# stream_gds.py     routed DEF to GDS with the kit's cell layouts
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

import klayout.db as db


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("definition")
    parser.add_argument("output")
    parser.add_argument("--tech", required=True, help="the kit's .lyt")
    parser.add_argument("--map", required=True, help="the kit's LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    return parser.parse_args()


def def_counts(path):
    text = open(path).read()
    components = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
    design = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
    return design, components


def main():
    args = arguments()
    design, components = def_counts(args.definition)

    # LEF paths are given absolute, because the kit's .lyt would count them
    # from the DEF's folder and silently drop the vias it can't find.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.abspath(args.map)
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.definition, options)
    top = layout.cell(design)
    if top is None:
        sys.exit(f"stream_gds: {design} not found in {args.definition}")

    # cell shapes from the kit's GDS instead of the LEF abstracts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(design).copy_tree(top)
    final = result.cell(design)

    # checks against the DEF
    errors = []
    placed = sum(1 for inst in final.each_inst() if not result.cell(inst.cell_index).name.startswith("VIA_"))
    vias = sum(1 for inst in final.each_inst() if result.cell(inst.cell_index).name.startswith("VIA_"))
    if placed != components:
        errors.append(f"{placed} cell instances in the GDS, {components} components in the DEF")
    if vias == 0:
        errors.append("no via instances: the LEF vias were not found")
    for index in final.each_child_cell():
        cell = result.cell(index)
        if cell.is_empty():
            errors.append(f"cell {cell.name} has no layout")
    for cell in result.each_cell():
        if cell.name != design and cell.parent_cells() == 0:
            errors.append(f"cell {cell.name} is not placed")

    result.write(args.output)
    print(f"stream_gds: {placed} instances, {vias} via instances, {result.cells()} cells, written {args.output}")
    for error in errors:
        print(f"stream_gds: ERROR {error}")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
