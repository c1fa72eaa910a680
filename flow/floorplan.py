#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys

# TARGETS
# With the first full synthesis (0.609 mm2 of logic in 42,159 cells, buffers aside) and
# 4 x 784.48 x 336.46 + 2 x 784.48 x 118.78 = 1.242 mm2 of macros, the core is
# (0.609 + 1.242) / 0.52 + 0.048 = 3.608 mm2. At 1.5:1 in whole sites and rows that is
# 2,326.6 x 1,553.6 um, and utilization comes to 51.9%.
# The west column stacks 2 x 336.5 + 2 x 118.8 um of macros. Their LEF obstructs Metal1
# and Metal3 over the whole macro, Metal2 nearly so and Metal4 over 43% of it; Metal5 is
# free but for the SRAM grid's straps (2 x 2 um in each 20 um). The three openings between
# them are reached from the corridor, and over the macros on Metal5. Their
# heights come from the global routes of the first placements: 146 um under REF 0, 166 um
# over REF 2 and 335 um for the logic between the diff and map memories, after row
# snapping. REF 1 and 3 leave 884 um for the band and lanes, and with the 150 um corridor
# the north row ends 398 um west of the keep-out.
UTILIZATION = 0.52         # cells and macros over the core less the keep-out
ASPECT = 1.5               # width over height
KEEPOUT = 220.0            # square at the north-east corner of the core
CHANNELS = {"north": 140.0, "south": 160.0}  # under REF 0 and over REF 2
COLUMN_GAP = 150.0         # routing corridor between the west and middle macro columns
FROZEN_CORE = (2336.64, 1561.14)  # core width and height fixed at RTL freeze (7911563), um
MARGIN_X = 10.08           # core to die, whole sites and 0.48 um tracks
MARGIN_Y = 11.34           # core to die, whole rows and 0.42 um tracks
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
PIN_CLEARANCE = 20.0       # pin regions stop short of macros, corners and the keep-out
CLOCK_PIN_SPAN = 10.0      # clk at the west end of the south pin range
CAPTURE_ROWS = 8           # rows along a reference macro's pins left open in its channel
ACCESS_ROWS = 2            # rows along every macro's pin edge that no cell enters
LEAF_ROWS = 6              # rows beyond them for the macro's leaf buffers and read registers
MOUTH_WIDTH = 70.0         # cell-free strip of the corridor east of the map memory's end
MOUTH_REACH = 70.0         # how far the strip reaches past the map memory's south and north edges

# The reference macros sit in the north and south rows with their pins facing the
# centre. The diff and map memories sit in the west column between them.
MACROS = [
    {"name": "u_reference.u_ref_mem_0", "column": "west", "row": "north", "orient": "R0"},
    {"name": "u_reference.u_ref_mem_1", "column": "middle", "row": "north", "orient": "R0"},
    {"name": "u_reference.u_ref_mem_2", "column": "west", "row": "south", "orient": "MX"},
    {"name": "u_reference.u_ref_mem_3", "column": "middle", "row": "south", "orient": "MX"},
    {"name": "u_dot.u_diff_mem", "column": "west", "row": "below_north", "orient": "R0"},
    {"name": "u_window.u_map_mem", "column": "west", "row": "above_south", "orient": "MX"},
]


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    classes[macro] = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def count_instances(netlist, masters):
    counts = {}
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\($")
    with open(netlist) as verilog:
        for line in verilog:
            match = pattern.match(line)
            if match and match.group(1) in masters:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def snap(value, grid, direction):
    steps = value / grid
    steps = math.ceil(steps - 1e-9) if direction > 0 else math.floor(steps + 1e-9)
    return round(steps * grid, 3)


def derive(counts, sizes, classes, core_size=None):
    logic_area = 0.0
    buffer_area = 0.0
    macro_area = 0.0
    logic_cells = 0
    buffer_cells = 0
    for master, count in counts.items():
        width, height = sizes[master]
        area = count * width * height
        if classes.get(master) == "BLOCK":
            macro_area += area
        elif re.fullmatch(r"sg13g2_buf_\d+", master):
            buffer_area += area
            buffer_cells += count
        else:
            logic_area += area
            logic_cells += count

    # Buffers from synthesis are removed at the floorplan and rebuilt by repair, so
    # the outline is sized on the logic alone.
    core_area = (logic_area + macro_area) / UTILIZATION + KEEPOUT * KEEPOUT
    width = snap(math.sqrt(core_area * ASPECT), SITE_WIDTH, +1)
    height = snap(core_area / width, ROW_HEIGHT, +1)
    if core_size is not None:
        width, height = core_size
    return {
        "logic_cells": logic_cells,
        "buffer_cells": buffer_cells,
        "logic_area_um2": round(logic_area, 1),
        "buffer_area_um2": round(buffer_area, 1),
        "macro_area_um2": round(macro_area, 1),
        "core_area_um2": round(width * height, 1),
        "core_width_um": width,
        "core_height_um": height,
        "utilization": round((logic_area + macro_area) / (width * height - KEEPOUT * KEEPOUT), 4),
    }


def place_macros(core, sizes, masters_of):
    x0, y0, x1, y1 = core
    west_width = max(sizes[masters_of[m["name"]]][0] for m in MACROS if m["column"] == "west")
    columns = {"west": x0, "middle": x0 + snap(west_width + COLUMN_GAP, SITE_WIDTH, +1)}
    channels = {row: snap(height, ROW_HEIGHT, +1) for row, height in CHANNELS.items()}

    # Origins sit on the row grid, so channels hold whole rows and are at least as high
    # as planned.
    def on_rows(y, direction):
        return y0 + snap(y - y0, ROW_HEIGHT, direction)

    placed = {}
    for macro in MACROS:
        width, height = sizes[masters_of[macro["name"]]]
        if macro["row"] == "north":
            y = on_rows(y1 - height, -1)
        elif macro["row"] == "south":
            y = y0
        elif macro["row"] == "below_north":
            y = on_rows(placed[(macro["column"], "north")]["y"] - channels["north"] - height, -1)
        else:
            reference = placed[(macro["column"], "south")]
            y = on_rows(reference["y"] + reference["height"] + channels["south"], +1)
        placed[(macro["column"], macro["row"])] = dict(
            macro, master=masters_of[macro["name"]], x=round(columns[macro["column"]], 3), y=round(y, 3),
            width=width, height=height)
    return list(placed.values()), channels


def main():
    parser = argparse.ArgumentParser(description="Derive the floorplan of etamine_sld.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes, classes = read_lef_sizes(args.lef)
    counts = count_instances(args.netlist, sizes)
    blocks = [master for master in counts if classes.get(master) == "BLOCK"]
    if not counts or len(blocks) != 2:
        sys.exit(f"floorplan.py: expected the two SRAM masters in {args.netlist}, found {blocks}")

    # OUTLINE
    # The outline was fixed at RTL freeze. A netlist synthesized since is placed in it, and
    # its own utilization is reported.
    sizing = derive(counts, sizes, classes, FROZEN_CORE)
    die = [0.0, 0.0, round(sizing["core_width_um"] + 2 * MARGIN_X, 3),
           round(sizing["core_height_um"] + 2 * MARGIN_Y, 3)]
    core = [MARGIN_X, MARGIN_Y, round(MARGIN_X + sizing["core_width_um"], 3),
            round(MARGIN_Y + sizing["core_height_um"], 3)]

    masters_of = {}
    with open(args.netlist) as verilog:
        text = verilog.read()
    for macro in MACROS:
        found = [master for master in blocks
                 if re.search(r"^\s*" + master + r"\s+\\?" + re.escape(macro["name"]) + r"\.", text, re.M)]
        if len(found) != 1:
            sys.exit(f"floorplan.py: no single SRAM instance under {macro['name']}")
        masters_of[macro["name"]] = found[0]
    macros, channels = place_macros(core, sizes, masters_of)

    by_name = {m["name"]: m for m in macros}
    diff = by_name["u_dot.u_diff_mem"]
    map_memory = by_name["u_window.u_map_mem"]
    if map_memory["y"] + map_memory["height"] >= diff["y"]:
        sys.exit("floorplan.py: the west column does not fit the core height")

    # The north row must end west of the keep-out.
    keepout = [round(core[2] - KEEPOUT, 3), round(core[3] - KEEPOUT, 3), core[2], core[3]]
    north_end = max(m["x"] + m["width"] for m in macros if m["row"] == "north")
    if north_end > keepout[0]:
        sys.exit(f"floorplan.py: the north row ends at x = {north_end:.1f}, inside the keep-out")

    # PIN REGIONS
    # REF 2 and REF 3 cover the south edge up to the pin range, so its west end is the
    # point of the edge nearest the registers from which the clock trunk reaches the logic
    # without crossing a macro.
    south_row_end = max(m["x"] + m["width"] for m in macros if m["row"] == "south")
    south_start = south_row_end + PIN_CLEARANCE
    pins = [
        {"side": "west", "names": ["s_axis_*"],
         "range": [map_memory["y"] + map_memory["height"] + PIN_CLEARANCE, diff["y"] - PIN_CLEARANCE]},
        {"side": "east", "names": ["m_axis_*"],
         "range": [core[1] + PIN_CLEARANCE, keepout[1] - PIN_CLEARANCE]},
        {"side": "south", "names": ["clk"], "range": [south_start, south_start + CLOCK_PIN_SPAN]},
        {"side": "south", "names": ["rst_n", "test_mode", "scan_*", "bist_*"],
         "range": [south_start + CLOCK_PIN_SPAN, core[2] - PIN_CLEARANCE]},
    ]
    for region in pins:
        region["range"] = [round(value, 3) for value in region["range"]]

    # CHANNEL BLOCKAGES
    # Under Metal5 a channel is reached only through its east mouth. Soft blockages keep the
    # global placer out of each channel except for a strip along the reference macro's pins,
    # which holds its pin band (leaf buffers and read-data registers).
    strip = CAPTURE_ROWS * ROW_HEIGHT
    north, south = by_name["u_reference.u_ref_mem_0"], by_name["u_reference.u_ref_mem_2"]
    west_end = south["x"] + south["width"]
    soft_blockages = [
        [south["x"], south["y"] + south["height"] + strip, west_end, map_memory["y"]],
        [north["x"], diff["y"] + diff["height"], west_end, north["y"] - strip],
    ]
    soft_blockages = [[round(value, 3) for value in box] for box in soft_blockages]

    # MOUTH CORRIDOR
    # The nets of REF 2's channel, of the map memory's pins and of the middle pocket leave
    # the west column round the map memory's east end. A hard placement blockage keeps
    # the corridor east of that end free of cells, so that its tracks serve those nets.
    mouth_blockages = [[round(value, 3) for value in [
        west_end, map_memory["y"] - MOUTH_REACH, west_end + MOUTH_WIDTH,
        map_memory["y"] + map_memory["height"] + MOUTH_REACH]]]

    # SRAM PIN INTERFACE
    # Every macro has its pins on one long edge. The first rows along it stay empty, so
    # that each pin has room for its access and for jogs to its driver. The rows beyond
    # them hold a leaf buffer for each driven input and the register of each read-data
    # output (pin_interface.tcl), so that no net to or from a macro pin leaves the band.
    # The band is as deep as the capture strip in the west column's channels.
    bands = []
    for macro in macros:
        faces_south = macro["orient"] == "R0"
        edge = macro["y"] if faces_south else macro["y"] + macro["height"]
        step = -ROW_HEIGHT if faces_south else ROW_HEIGHT
        access_end = edge + step * ACCESS_ROWS
        leaf_end = access_end + step * LEAF_ROWS
        box = lambda a, b: [round(macro["x"], 3), round(min(a, b), 3),
                            round(macro["x"] + macro["width"], 3), round(max(a, b), 3)]
        bands.append({"name": macro["name"], "edge_y": round(edge, 3),
                      "faces": "south" if faces_south else "north",
                      "access": box(edge, access_end), "leaf": box(access_end, leaf_end)})
    if ACCESS_ROWS + LEAF_ROWS > CAPTURE_ROWS:
        sys.exit("floorplan.py: the SRAM pin bands are deeper than the capture strips")

    plan = {
        "sizing": dict(sizing, channels_um=channels, keepout_um=KEEPOUT, margin_um=[MARGIN_X, MARGIN_Y],
                       target_utilization=UTILIZATION, aspect=ASPECT),
        "die": die,
        "core": core,
        "keepout": keepout,
        "macros": macros,
        "pins": pins,
        "soft_blockages": soft_blockages,
        "mouth_blockages": mouth_blockages,
        "sram_bands": bands,
    }
    with open(args.output, "w") as output:
        json.dump(plan, output, indent=2)
        output.write("\n")
    print(f"core {sizing['core_width_um']:.2f} x {sizing['core_height_um']:.2f} um, "
          f"logic {sizing['logic_area_um2'] / 1e6:.3f} mm2 in {sizing['logic_cells']} cells "
          f"(+{sizing['buffer_cells']} buffers), utilization {100 * sizing['utilization']:.1f}%")


if __name__ == "__main__":
    main()
