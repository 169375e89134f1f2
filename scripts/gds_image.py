#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gds_image.py     small picture of a routed GDS
# ----------------------------------------------------------------------

import sys

import klayout.lay as lay


def main():
    gds, image, layers = sys.argv[1], sys.argv[2], sys.argv[3]
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(gds, True)
    view.load_layer_props(layers)
    view.max_hier()
    view.zoom_fit()
    view.save_image(image, 1200, 760)


if __name__ == "__main__":
    main()
