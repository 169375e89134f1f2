#!/usr/bin/env python3
# ----------------------------------------------------------------------
# layout_image.py     small placement picture of a DEF
# ----------------------------------------------------------------------

import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    definition, image = sys.argv[1], sys.argv[2]
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.expandvars(path) for path in sys.argv[3:]]
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_via_geometry = False
    config.produce_routing = False
    config.produce_special_routing = False
    config.produce_pins = False
    config.produce_labels = False
    config.produce_obstructions = False
    config.produce_lef_pins = False

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(definition, options, True)
    view.max_hier()
    view.zoom_fit()
    view.save_image(image, 1200, 760)


if __name__ == "__main__":
    main()
