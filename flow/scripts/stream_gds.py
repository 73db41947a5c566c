#!/usr/bin/env python3
# ==========================================================================
# stream_gds.py
# GDS of the routed block from its DEF
# ==========================================================================

import argparse
import os
import re
import sys

import klayout.db as db


def load_options(map_file, lef_files):
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.dbu = 0.001

    # LEF paths are given whole. Relative ones in the technology count from
    # the DEF's folder, and a miss there drops the vias with a warning only.
    lefdef.lef_files = [os.path.abspath(path) for path in lef_files]
    lefdef.read_lef_with_def = False
    lefdef.map_file = os.path.abspath(map_file)

    # Fences and blockages are placement data, not mask layers.
    lefdef.produce_regions = False
    lefdef.produce_placement_blockages = False
    return options


def used_vias(def_file):
    with open(def_file) as stream:
        text = stream.read()
    keywords = {"NEW", "ROUTED", "FIXED", "COVER", "SHIELD", "NOSHIELD", "RECT", "VIRTUAL",
                "MASK", "USE", "SHAPE", "STYLE", "WEIGHT", "SOURCE", "ORIGINAL", "PATTERN",
                "TAPER", "TAPERRULE", "POLYGON", "PROPERTY", "FIXEDBUMP"}
    names = set()
    for section in ("SPECIALNETS", "NETS"):
        block = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
        if block:
            names.update(re.findall(r"\)\s+([A-Za-z_][\w.$]*)", block.group(1)))
    return names - keywords


def copy_cell(target_layout, target, source_layout, source, done):
    for layer in source_layout.layer_indexes():
        shapes = source.shapes(layer)
        if not shapes.is_empty():
            info = source_layout.get_info(layer)
            target.shapes(target_layout.layer(info)).insert(shapes)

    for inst in source.each_inst():
        child = source_layout.cell(inst.cell_index)
        if child.name in done:
            child_target = target_layout.cell(child.name)
        else:
            child_target = target_layout.cell(child.name) or target_layout.create_cell(child.name)
            copy_cell(target_layout, child_target, source_layout, child, done)
            done.add(child.name)
        array = inst.cell_inst.dup()
        array.cell_index = child_target.cell_index()
        target.insert(array)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.def_file, args.map] + args.lef + args.gds:
        if not os.path.isfile(path):
            sys.exit(f"ERROR: no file {path}")

    # Routing and placement from the DEF
    layout = db.Layout()
    layout.read(args.def_file, load_options(args.map, args.lef))
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.def_file}: no cell {args.top}")

    # Cell views from the kit's GDS. A cell found in several files is taken
    # once, because the two SRAMs share their bit cells and a second copy
    # would double every shape in them.
    placeholders = {}
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if not cell.name.startswith("VIA_"):
            placeholders[cell.name] = cell
    for cell in placeholders.values():
        cell.clear()

    done = set()
    for path in args.gds:
        source_layout = db.Layout()
        source_layout.read(path)
        for name, cell in placeholders.items():
            if name in done:
                continue
            source = source_layout.cell(name)
            if source is not None:
                copy_cell(layout, cell, source_layout, source, done)
                done.add(name)

    missing = sorted(set(placeholders) - done)
    for name in missing:
        print(f"ERROR: no GDS for {name}", file=sys.stderr)

    # Checks on the stream. Every via that the wiring names must have shapes,
    # because the reader drops an unknown one with a warning only.
    vias = [cell for cell in layout.each_cell() if cell.name.startswith("VIA_")]
    empty_vias = [cell.name for cell in vias if cell.is_empty()]
    for name in sorted(used_vias(args.def_file)):
        if layout.cell("VIA_" + name) is None:
            empty_vias.append(name)
    wires = sum(top.shapes(layer).size() for layer in layout.layer_indexes())
    instances = top.child_instances()
    print(f"{args.top}: {instances} instances, {wires} shapes, {len(vias)} via cells, "
          f"{len(done)} cells from GDS")
    errors = len(missing)
    if instances == 0 or wires == 0:
        print("ERROR: the top cell is empty", file=sys.stderr)
        errors += 1
    if not vias:
        print("ERROR: no vias were read", file=sys.stderr)
        errors += 1
    for name in empty_vias:
        print(f"ERROR: via {name} has no shapes", file=sys.stderr)
        errors += 1
    if errors:
        sys.exit(1)

    # Only the top cell's tree is written.
    save = db.SaveLayoutOptions()
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"Wrote {args.out}")


if __name__ == "__main__":
    main()
