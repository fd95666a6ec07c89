#!/usr/bin/env python3
"""Picture of a partition's layout from its DEF, drawn by KLayout."""

import argparse
import os

import klayout.db as db
import klayout.lay as lay

# GDS layer, fill colour, frame colour and dither pattern (0 solid, 1 hollow)
LAYERS = [
    ("235/0", "#f4f4f4", "#b8b8b8", 1),  # cell and die outlines
    ("40/3", "#6f8fca", "#2a4f8f", 0),   # M4 obstructions: the macros
    ("40/251", "#d03030", "#d03030", 0), # M4 pins: macro pin edges
    ("50/251", "#e8b030", "#b07000", 2), # M5 pins: ports and power straps
]

# Signal and supply wires with --wires, in place of the cell outlines
WIRES = [
    ("20/0", "#7fb070", "#7fb070", 0),    # M2
    ("30/0", "#5f8fc8", "#5f8fc8", 0),    # M3
    ("40/0", "#b070b0", "#b070b0", 0),    # M4
    ("50/0", "#e0a040", "#e0a040", 0),    # M5
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--tech", required=True, help="KLayout .lyt of the platform")
    parser.add_argument("--lef", action="append", default=[], help="LEF files, technology first")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--wires", action="store_true", help="draw the routed wires too")
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.produce_obstructions = True
    options.lefdef_config.obstructions_datatype = 3

    view = lay.LayoutView()
    view.load_layout(args.def_file, options, technology.name, True)
    view.clear_layers()
    for source, fill, frame, pattern in (WIRES + LAYERS[1:] if args.wires else LAYERS):
        node = lay.LayerPropertiesNode()
        node.source = source
        node.fill_color = int(fill[1:], 16)
        node.frame_color = int(frame[1:], 16)
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)

    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.max_hier()

    box = view.active_cellview().cell.dbbox()
    height = max(1, int(args.width * box.height() / box.width()))
    view.zoom_box(box)
    view.save_image(args.png, args.width, height)


if __name__ == "__main__":
    main()
