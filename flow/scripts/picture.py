#!/usr/bin/env python3
# ==========================================================================
# picture.py
# Placement picture from the flow's DEF
# ==========================================================================

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Layer: fill colour, frame colour, dither pattern (0 solid, 1 hollow)
STYLE = {
    "die": (0xffffff, 0x000000, 1),
    "cells": (0x4f7fbf, 0x4f7fbf, 0),
    "taps": (0xc8c8c8, 0xc8c8c8, 0),
    "macros": (0xe8e8e8, 0x404040, 0),
    "fences": (0xe07020, 0xe07020, 0),
}


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        with open(path) as lef:
            text = lef.read()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    with open(path) as def_file:
        text = def_file.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    components = []
    for name, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
            section):
        components.append((master, int(x) / units, int(y) / units, orient))
    regions = []
    block = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.S | re.M)
    if block:
        for x0, y0, x1, y1 in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                         block.group(1)):
            regions.append([int(v) / units for v in (x0, y0, x1, y1)])
    return die, components, regions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, components, regions = read_def(args.def_file)
    if not components:
        sys.exit(f"{args.def_file}: no placed components")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placement")
    layers = {name: layout.layer(db.LayerInfo(index, 0, name))
              for index, name in enumerate(STYLE)}

    def box(x0, y0, x1, y1):
        return db.DBox(x0, y0, x1, y1)

    top.shapes(layers["die"]).insert(box(*die))
    missing = set()
    for master, x, y, orient in components:
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if "tap" in master:
            layer = "taps"
        elif width > 100:
            layer = "macros"
        else:
            layer = "cells"
        top.shapes(layers[layer]).insert(box(x, y, x + width, y + height))
    for region in regions:
        top.shapes(layers["fences"]).insert(box(*region))
    if missing:
        sys.exit(f"no LEF size for {sorted(missing)[:5]}")

    view = lay.LayoutView()
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
    view.clear_layers()
    for name, (fill, frame, dither) in STYLE.items():
        props = lay.LayerPropertiesNode()
        props.source = f"{name} {list(STYLE).index(name)}/0@{index + 1}"
        props.fill_color = fill
        props.frame_color = frame
        props.dither_pattern = dither
        view.insert_layer(view.end_layers(), props)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.out, args.width, height)
    print(f"{args.out}: {args.width} x {height}, {len(components)} instances")


if __name__ == "__main__":
    main()
