#!/usr/bin/env python3
import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

LAYERS = ["Activ", "GatPoly", "Cont", "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Recog.diode"]
LONG_WIRE = 1000.0  # Metal2, 0.5 um wide, ratio near 1000
SHORT_WIRE = 20.0  # ratio near 20
WIRE_WIDTH = 0.5


def read_layers():
    if "PDK_ROOT" not in os.environ:
        sys.exit("make_cases: PDK_ROOT is not set")
    layer_properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    numbers = {}
    for entry in ElementTree.parse(layer_properties).getroot().iter("properties"):
        name = entry.findtext("name", "")
        source = entry.findtext("source", "")
        if "/" in source:
            layer, datatype = source.split("@")[0].split("/")
            numbers[name] = (int(layer), int(datatype))
    missing = []
    result = {}
    for name in LAYERS:
        key = name if "." in name else f"{name}.drawing"
        if key in numbers:
            result[name] = numbers[key]
        else:
            missing.append(key)
    if missing:
        sys.exit(f"make_cases: {layer_properties} has no {', '.join(missing)}")
    return result


def draw(layout, cell, layer, left, bottom, right, top):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(left, bottom, right, top))


def gate_with_wire(layout, cell, layers, wire_length):
    # NMOS gate of 0.5 x 1.0 um, its poly contacted above the channel
    draw(layout, cell, layers["Activ"], 0.0, 0.0, 2.0, 1.0)
    draw(layout, cell, layers["GatPoly"], 0.75, -0.3, 1.25, 2.0)
    draw(layout, cell, layers["Cont"], 0.92, 1.62, 1.08, 1.78)
    draw(layout, cell, layers["Metal1"], 0.6, 1.4, 1.4, 2.2)

    # Metal2 wire east from Via1
    draw(layout, cell, layers["Via1"], 0.905, 1.905, 1.095, 2.095)
    draw(layout, cell, layers["Metal2"], 0.75, 1.75, 0.75 + wire_length, 1.75 + WIRE_WIDTH)


def diode(layout, cell, layers):
    # Same n+ diffusion as in sg13g2_antennanp, outside NWell and without pSD
    draw(layout, cell, layers["Activ"], -2.0, 1.4, -1.22, 2.18)
    draw(layout, cell, layers["Recog.diode"], -2.0, 1.4, -1.22, 2.18)
    draw(layout, cell, layers["Cont"], -1.69, 1.71, -1.53, 1.87)


def main():
    parser = argparse.ArgumentParser(description="Write the GDS test cases of check_antenna.py.")
    parser.add_argument("out", help="output folder")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    layers = read_layers()

    # BAD CASES
    layout = db.Layout()
    layout.dbu = 0.001

    open_gate = layout.create_cell("open_gate")
    gate_with_wire(layout, open_gate, layers, LONG_WIRE)

    # The diode joins only through Metal3, so the Metal2 wire is already etched while the
    # gate is unprotected. The kit deck accepts this one.
    late_diode = layout.create_cell("late_diode")
    gate_with_wire(layout, late_diode, layers, LONG_WIRE)
    diode(layout, late_diode, layers)
    draw(layout, late_diode, layers["Metal1"], -2.0, 1.4, -1.22, 2.18)
    draw(layout, late_diode, layers["Via1"], -1.705, 1.695, -1.515, 1.885)
    draw(layout, late_diode, layers["Metal2"], -2.0, 1.4, -1.22, 2.18)
    draw(layout, late_diode, layers["Via2"], -1.705, 1.695, -1.515, 1.885)
    draw(layout, late_diode, layers["Metal3"], -2.0, 1.55, 3.0, 2.3)
    draw(layout, late_diode, layers["Via2"], 2.405, 1.905, 2.595, 2.095)

    layout.write(os.path.join(arguments.out, "bad.gds"))

    # GOOD CASES
    layout = db.Layout()
    layout.dbu = 0.001

    short_wire = layout.create_cell("short_wire")
    gate_with_wire(layout, short_wire, layers, SHORT_WIRE)

    near_diode = layout.create_cell("near_diode")
    gate_with_wire(layout, near_diode, layers, LONG_WIRE)
    diode(layout, near_diode, layers)
    draw(layout, near_diode, layers["Metal1"], -2.0, 1.4, 1.4, 2.2)

    layout.write(os.path.join(arguments.out, "good.gds"))


if __name__ == "__main__":
    main()
