#!/usr/bin/env python3
import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    # The database reader lives inside OpenROAD's Python.
    command = ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__), *sys.argv[1:]]
    try:
        os.execvp(command[0], command)
    except OSError as error:
        sys.exit(f"picture: cannot start openroad: {error}")

import klayout.db as kdb
import klayout.lay as lay

# Fill, frame and dither pattern of each layer, drawn in this order
STYLE = {
    "die": (0xFFFFFF, 0x000000, 1),
    "straps": (0xD8D8D8, 0xD8D8D8, 0),
    "macros": (0x909090, 0x404040, 0),
    "soft": (0xFFF0C0, 0xD0A000, 5),
    "keepout": (0xFF9090, 0xC00000, 2),
    "cells": (0x3070D0, 0x3070D0, 0),
    "flops": (0xE08020, 0xE08020, 0),
    "overflow": (0xE00000, 0xE00000, 0),
    "pins": (0x00A000, 0x00A000, 0),
}


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def box_um(block, box):
    dbu = block.getDbUnitsPerMicron()
    return kdb.DBox(box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def draw_block(block, shapes):
    shapes["die"].append(box_um(block, block.getDieArea()))
    for inst in block.getInsts():
        master = inst.getMaster()
        if not inst.isPlaced():
            continue
        if master.isBlock():
            shapes["macros"].append(box_um(block, inst.getBBox()))
        elif master.findMTerm("CLK") is not None and master.findMTerm("Q") is not None:
            shapes["flops"].append(box_um(block, inst.getBBox()))
        elif not master.isFiller() and master.getType() != "CORE_WELLTAP":
            shapes["cells"].append(box_um(block, inst.getBBox()))
    for blockage in block.getBlockages():
        shapes["soft" if blockage.isSoft() else "keepout"].append(box_um(block, blockage.getBBox()))
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia() and wire.getTechLayer().getName() == "TopMetal1":
                    shapes["straps"].append(box_um(block, wire))

    # Pins are a few microns wide, so each is drawn as a 12 um square to stay visible.
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                centre = box_um(block, box).center()
                shapes["pins"].append(kdb.DBox(centre.x - 6, centre.y - 6, centre.x + 6, centre.y + 6))


def draw_overflow(report, shapes):
    # Each overflowing edge is reported with its gcell, so a tile is drawn once per edge.
    pattern = re.compile(r"overflow:(\d+)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    with open(report) as text:
        found = pattern.findall(text.read())
    for _, x0, y0, x1, y1 in found:
        shapes["overflow"].append(kdb.DBox(float(x0), float(y0), float(x1), float(y1)))
    return len(found)


def main():
    parser = argparse.ArgumentParser(description="Layout picture of an etamine_sld database.")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--output", required=True, help="PNG file")
    parser.add_argument("--width", type=int, default=1200, help="pixels")
    parser.add_argument("--congestion", help="global-route congestion report, drawn over the cells")
    args = parser.parse_args()

    for path in filter(None, (args.odb, args.congestion)):
        if not os.path.isfile(path):
            sys.exit(f"picture: {path} is missing")
    block = load(args.odb)
    shapes = {key: [] for key in STYLE}
    draw_block(block, shapes)
    if args.congestion:
        print(f"{draw_overflow(args.congestion, shapes)} overflowing gcell edges drawn")
    if args.congestion is None:
        del shapes["overflow"]

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(block.getName())
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    layout = view.cellview(index).layout()
    top = layout.top_cell()
    view.active_cellview().cell_name = top.name
    view.clear_layers()
    for number, (key, boxes) in enumerate(shapes.items(), start=1):
        layer = layout.layer(kdb.LayerInfo(number, 0))
        for box in boxes:
            top.shapes(layer).insert(box)
        fill, frame, dither = STYLE[key]
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.name = key
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()

    die = shapes["die"][0]
    height = round(args.width * die.height() / die.width())
    view.save_image(args.output, args.width, height)
    print(f"wrote {args.output}, {args.width} x {height} px")


if __name__ == "__main__":
    main()
