#!/usr/bin/env python3
# ==========================================================================
# layout_picture.py
# Picture of the routed block's metal from its GDS
# ==========================================================================

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# Metal and via layers drawn from the top cell, met1 to met5
SHOWN = ("68/20", "68/44", "69/20", "69/44", "70/20", "70/44", "71/20", "71/44", "72/20")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True, help="KLayout layer properties (.lyp)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("cell-box-flag", "false")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(args.gds, True)
    view.load_layer_props(args.layers)

    # Cells show as their outlines only, so that the routing stays readable.
    view.max_hier_levels = 1
    view.min_hier_levels = 0

    shown = 0
    layer = view.begin_layers()
    while not layer.at_end():
        node = layer.current()
        node.visible = node.source.split("@")[0] in SHOWN
        shown += node.visible
        layer.next()
    if shown == 0:
        sys.exit("ERROR: no metal layer found in the layer properties")

    view.zoom_fit()
    view.save_image(args.out, 1600, 1150)


if __name__ == "__main__":
    main()
