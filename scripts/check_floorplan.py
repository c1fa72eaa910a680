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
        sys.exit(f"check_floorplan: cannot start openroad: {error}")

# TARGETS
UTILIZATION = (0.51, 0.53)
KEEPOUT = 220.0
CHANNELS = {"REF 0 to diff": (140.0, 155.0), "map to REF 2": (160.0, 175.0)}
CORRIDOR = (145.0, 160.0)
CHAINS = 8
TOP_SIGNAL_LAYER = "Metal5"
SUPPLY_PIN_LAYER = "TopMetal1"
ROW_HEIGHT = 3.78
SCAN_PORTS = {"clk", "rst_n", "test_mode"}
PIN_SIDES = [("s_axis_", "west"), ("m_axis_", "east"), ("scan_", "south"), ("bist_", "south")]
REFERENCE = "u_reference.u_ref_mem_{}"
DIFF = "u_dot.u_diff_mem"
MAP = "u_window.u_map_mem"
DELAY_CELL = re.compile(r"sg13g2_(buf|dlygate)\w*")
PORT_GATE = re.compile(r"sg13g2_and2_\d+")
PHYSICAL_ONLY = re.compile(r"sg13g2_(fill|decap)\w*")
# The pin band reaches 30 um from a macro's edge, and legalization moves a register there
# by up to about 25 um. Before the band, registers lay up to 1.3 mm from their pins.
PIN_REACH = 60.0           # um from an SRAM pin to its leaf driver or read register
PORT_REACH = 100.0         # um from a stream port pin to its register
ACCESS_DEPTH = 7.56        # um of access rows along an SRAM pin edge
UNREGISTERED_PORTS = {"s_axis_tvalid", "m_axis_tready"}  # handshakes into logic, by the RTL

failures = 0


def report(passed, what, detail=""):
    global failures
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'}: {what}" + (f" ({detail})" if detail else ""))


def read_config(path, settings=None):
    settings = {} if settings is None else settings
    with open(path) as config:
        for line in config:
            words = line.split("#", 1)[0].strip()
            include = re.match(r"^-?include\s+(\S+)$", words)
            if include:
                read_config(include.group(1), settings)
                continue
            assignment = re.match(r"^(?:export\s+)?(\w+)\s*(\?=|:=|=)\s*(.*)$", words)
            if assignment:
                name, operator, value = assignment.groups()
                if operator != "?=" or name not in settings:
                    settings[name] = value.strip()
    return settings


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return [microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def area(block, inst):
    master = inst.getMaster()
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


# SETTINGS
def check_settings(settings, block):
    report(settings.get("MAX_ROUTING_LAYER") == TOP_SIGNAL_LAYER, "signals routed up to Metal5",
           f"MAX_ROUTING_LAYER = {settings.get('MAX_ROUTING_LAYER')}")
    layers = [layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]
    top = layers.index(TOP_SIGNAL_LAYER)
    minimum = settings.get("MIN_ROUTING_LAYER", "Metal2")
    report(minimum in layers[:top + 1], "lowest signal layer at or below Metal5", f"MIN_ROUTING_LAYER = {minimum}")
    high = []
    supply_layers = set()
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                if bterm.getSigType() in ("POWER", "GROUND"):
                    supply_layers.add(layer)
                elif layers.index(layer) > top:
                    high.append(bterm.getName())
    report(not high, "signal pins at or below Metal5", ", ".join(high[:5]))
    report(supply_layers == {SUPPLY_PIN_LAYER}, "supply pins on TopMetal1 only", ", ".join(sorted(supply_layers)))
    grid_layers = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for wire in swire.getWires():
                    if not wire.isVia():
                        grid_layers.add(wire.getTechLayer().getName())
    report("TopMetal2" not in grid_layers, "no power grid on TopMetal2", ", ".join(sorted(grid_layers)))


# UTILIZATION
def check_utilization(synth_block, block):
    logic = sum(area(synth_block, inst) for inst in synth_block.getInsts()
                if not inst.getMaster().isBlock() and not DELAY_CELL.fullmatch(inst.getMaster().getName()))
    macros = sum(area(synth_block, inst) for inst in synth_block.getInsts() if inst.getMaster().isBlock())
    core = box_um(block, block.getCoreArea())
    free = (core[2] - core[0]) * (core[3] - core[1]) - KEEPOUT * KEEPOUT
    utilization = (logic + macros) / free
    report(UTILIZATION[0] <= utilization <= UTILIZATION[1], "utilization at the start 52% +- 1",
           f"{logic / 1e6:.3f} mm2 logic without buffers + {macros / 1e6:.3f} mm2 macros over "
           f"{free / 1e6:.3f} mm2 = {100 * utilization:.2f}%")
    width, height = core[2] - core[0], core[3] - core[1]
    report(abs(width / height - 1.5) < 0.01, "core 1.5:1 wide", f"{width:.2f} x {height:.2f} um")


# KEEP-OUT
def check_keepout(block):
    core = box_um(block, block.getCoreArea())
    keepout = [core[2] - KEEPOUT, core[3] - KEEPOUT, core[2], core[3]]
    cells = [inst.getName() for inst in block.getInsts()
             if inst.isPlaced() and overlaps(box_um(block, inst.getBBox()), keepout)]
    report(not cells, "keep-out free of cells", ", ".join(cells[:5]))
    rows = [row.getName() for row in block.getRows() if overlaps(box_um(block, row.getBBox()), keepout)]
    report(not rows, "keep-out free of rows", ", ".join(rows[:5]))
    placement = [blockage for blockage in block.getBlockages()
                 if not blockage.isSoft() and covers(box_um(block, blockage.getBBox()), keepout)]
    report(bool(placement), "hard placement blockage over the keep-out")
    routing = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
               if covers(box_um(block, obstruction.getBBox()), keepout)}
    layers = [layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]
    missing = [layer for layer in layers if layer not in routing]
    report(not missing, "routing blockage over the keep-out on every layer",
           "missing " + ", ".join(missing) if missing else ", ".join(layers))
    grid = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                if overlaps(box_um(block, wire), keepout):
                    grid += 1
    report(grid == 0, "power grid kept out of the keep-out", f"{grid} shapes")
    return keepout


# MACROS
def find_macro(block, name):
    found = [inst for inst in block.getInsts()
             if inst.getMaster().isBlock() and inst.getName().startswith(name + ".")]
    return found[0] if len(found) == 1 else None


def check_macros(block, keepout):
    core = box_um(block, block.getCoreArea())
    names = {f"REF {index}": REFERENCE.format(index) for index in range(4)}
    names.update({"diff": DIFF, "map": MAP})
    boxes = {}
    for label, name in names.items():
        inst = find_macro(block, name)
        report(inst is not None, f"{label} found as the SRAM under {name}")
        if inst is None:
            return
        boxes[label] = (box_um(block, inst.getBBox()), inst.getOrient())

    def at(value, target, tolerance=ROW_HEIGHT):
        return abs(value - target) < tolerance

    west_x = boxes["REF 0"][0][0]
    middle_x = boxes["REF 1"][0][0]
    for label in ("REF 0", "REF 1"):
        box, orient = boxes[label]
        report(orient == "R0" and at(box[3], core[3]), f"{label} on the north edge in R0, pins facing south",
               f"{orient}, top at {box[3]:.2f} of {core[3]:.2f}")
    for label in ("REF 2", "REF 3"):
        box, orient = boxes[label]
        report(orient == "MX" and at(box[1], core[1]), f"{label} on the south edge in MX, pins facing north",
               f"{orient}, bottom at {box[1]:.2f} of {core[1]:.2f}")
    report(at(west_x, core[0]) and at(boxes["REF 2"][0][0], west_x), "REF 0 and 2 in the west column",
           f"x = {west_x:.2f}, {boxes['REF 2'][0][0]:.2f}")
    report(middle_x >= boxes["REF 0"][0][2] and at(boxes["REF 3"][0][0], middle_x),
           "REF 1 and 3 in the middle column", f"x = {middle_x:.2f}, {boxes['REF 3'][0][0]:.2f}")
    report(boxes["REF 1"][0][2] <= keepout[0], "north row ends west of the keep-out",
           f"{boxes['REF 1'][0][2]:.2f} <= {keepout[0]:.2f}")

    diff, diff_orient = boxes["diff"]
    memory, map_orient = boxes["map"]
    report(diff_orient == "R0" and at(diff[0], west_x), "diff memory in the west column, pins facing south",
           f"{diff_orient} at x = {diff[0]:.2f}")
    report(map_orient == "MX" and at(memory[0], west_x), "map memory in the west column, pins facing north",
           f"{map_orient} at x = {memory[0]:.2f}")
    report(memory[3] < diff[1], "map memory below the diff memory, logic between them",
           f"gap {diff[1] - memory[3]:.2f} um")
    heights = {"REF 0 to diff": boxes["REF 0"][0][1] - diff[3], "map to REF 2": memory[1] - boxes["REF 2"][0][3]}
    for label, height in heights.items():
        low, high = CHANNELS[label]
        report(low <= height <= high, f"channel {label} {low:.0f} to {high:.0f} um high", f"{height:.2f} um")
    for west, middle in (("REF 0", "REF 1"), ("REF 2", "REF 3")):
        width = boxes[middle][0][0] - boxes[west][0][2]
        report(CORRIDOR[0] <= width <= CORRIDOR[1],
               f"corridor {CORRIDOR[0]:.0f} to {CORRIDOR[1]:.0f} um wide between {west} and {middle}", f"{width:.2f} um")
    return boxes


# PINS
def check_pins(block, keepout, boxes):
    die = box_um(block, block.getDieArea())
    south_row_end = max(boxes["REF 2"][0][2], boxes["REF 3"][0][2])
    misplaced = {}
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side = next((side for prefix, side in PIN_SIDES if name.startswith(prefix)),
                    "south" if name in SCAN_PORTS else None)
        placed = [box_um(block, box) for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not placed:
            misplaced[name] = "unplaced"
            continue
        x0, y0, x1, y1 = placed[0]
        edges = {"west": x0 <= die[0], "east": x1 >= die[2], "south": y0 <= die[1], "north": y1 >= die[3]}
        count += 1
        if side is None or not edges[side]:
            misplaced[name] = next((edge for edge, on in edges.items() if on), "inside")
        elif side == "east" and y1 > keepout[1]:
            misplaced[name] = "east beside the keep-out"
        elif side == "south" and x0 < south_row_end:
            misplaced[name] = "south under the macro row"
    report(not misplaced and count > 0, f"{count} signal pins on their sides",
           ", ".join(f"{name} {where}" for name, where in list(misplaced.items())[:6]))


# SCAN CHAINS
def reach(net, held=frozenset()):
    """Input pins and output ports fed by a net, seen through buffers and delay cells, and
    through an AND gate whose other input is one of the held nets (scan_en's)."""
    pins, ports = [], []
    pending, seen = [net], set()
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        ports.extend(bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if DELAY_CELL.fullmatch(inst.getMaster().getName()) or held_gate(inst, iterm, held):
                pending.extend(out.getNet() for out in inst.getITerms() if out.isOutputSignal())
            else:
                pins.append(iterm)
    return pins, ports


def held_gate(inst, iterm, held):
    if not PORT_GATE.fullmatch(inst.getMaster().getName()):
        return False
    others = [other for other in inst.getITerms() if other.isInputSignal() and other.getMTerm().getName() != iterm.getMTerm().getName()]
    return len(others) == 1 and others[0].getNet() is not None and others[0].getNet().getId() in held


def held_nets(block):
    """Nets of scan_en, seen through buffers."""
    enable = block.findBTerm("scan_en")
    nets, pending = set(), [enable.getNet() if enable else None]
    while pending:
        net = pending.pop()
        if net is None or net.getId() in nets:
            continue
        nets.add(net.getId())
        for iterm in net.getITerms():
            if iterm.isInputSignal() and DELAY_CELL.fullmatch(iterm.getInst().getMaster().getName()):
                pending.extend(out.getNet() for out in iterm.getInst().getITerms() if out.isOutputSignal())
    return frozenset(nets)


def is_scan(inst):
    master = inst.getMaster()
    return master.findMTerm("SCD") is not None and master.findMTerm("SCE") is not None


def pins_named(pins, name):
    return [pin.getInst() for pin in pins if pin.getMTerm().getName() == name]


def trace(block, chain, limit):
    scan_in = block.findBTerm(f"scan_in[{chain}]")
    scan_out = f"scan_out[{chain}]"
    if scan_in is None or block.findBTerm(scan_out) is None:
        return [], "scan ports missing"
    order = []
    seen = set()
    held = held_nets(block)
    net = scan_in.getNet()
    while True:
        pins, ports = reach(net)
        if order:
            # After the first flop the chain may reach its port through the scan_en gate.
            _, gated = reach(net, held)
            if scan_out in gated and scan_out not in ports:
                ports = ports + [scan_out]
        flops = pins_named(pins, "SCD")
        if scan_out in ports and not flops and order:
            return order, ""
        if len(flops) != 1:
            after = order[-1].getName() if order else "scan_in"
            return order, f"{len(flops)} scan inputs after {after}"
        inst = flops[0]
        if inst.getName() in seen or len(order) > limit:
            return order, f"{inst.getName()} reached twice"
        seen.add(inst.getName())
        order.append(inst)
        net = inst.findITerm("Q").getNet()


def check_chains(block):
    scan_flops = {inst.getName() for inst in block.getInsts() if is_scan(inst)}
    synchronizer = [inst for inst in block.getInsts() if inst.getName().startswith("u_reset_sync.")
                    and inst.getMaster().findMTerm("CLK") is not None]
    report(len(synchronizer) == 2 and not any(is_scan(inst) for inst in synchronizer),
           "both reset synchronizer flops left out of scan", ", ".join(inst.getName() for inst in synchronizer))

    enable = block.findBTerm("scan_en")
    pins, _ = reach(enable.getNet() if enable else None)
    enabled = {inst.getName() for inst in pins_named(pins, "SCE")}
    off = sorted(scan_flops - enabled)
    report(not off, "every scan flop enabled from scan_en",
           f"{len(off)} not, such as {', '.join(off[:3])}" if off else "")

    lengths = []
    chained = set()
    for chain in range(CHAINS):
        order, problem = trace(block, chain, len(scan_flops))
        if problem:
            report(False, f"chain {chain} traced from scan_in[{chain}] to scan_out[{chain}]", problem)
            continue
        lengths.append(len(order))
        chained.update(inst.getName() for inst in order)
        last = order[-1].getName()
        report(not last.startswith("u_reset_sync."), f"chain {chain}: {len(order)} flops, ends on {last}")
    report(len(lengths) == CHAINS and max(lengths) - min(lengths) <= 1, "eight chains balanced within one flop",
           ", ".join(str(length) for length in lengths))
    missing = scan_flops - chained
    report(not missing, f"all {len(scan_flops)} scan flops in a chain", f"{len(missing)} left out" if missing else "")


# SRAM PIN INTERFACE
# Every driven SRAM input is driven from a cell within PIN_REACH of the pin, every SRAM
# output goes to one register's D pin within PIN_REACH, and no cell stands in the access
# rows along a macro's pin edge. Stream port registers stand within PORT_REACH of their pins.
def centre(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def distance(block, first, second):
    return microns(block, abs(first[0] - second[0]) + abs(first[1] - second[1]))


def check_sram_pins(block):
    far_inputs, far_outputs, blocked = [], [], []
    worst_input = worst_output = 0.0
    inputs = outputs = 0
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    for macro in macros:
        for iterm in macro.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() != "SIGNAL" or iterm.getMTerm().getName().endswith("_CLK"):
                continue
            pin = centre(iterm.getBBox())
            name = f"{macro.getName()}/{iterm.getMTerm().getName()}"
            if iterm.isInputSignal():
                drivers = [other for other in net.getITerms() if other.isOutputSignal()]
                if len(drivers) == 1 and drivers[0].getInst().getMaster().getName().startswith("sg13g2_tie"):
                    continue
                inputs += 1
                reach_um = (distance(block, pin, centre(drivers[0].getInst().getBBox()))
                            if len(drivers) == 1 and drivers[0].getInst().isPlaced() else float("inf"))
                worst_input = max(worst_input, reach_um)
                if reach_um > PIN_REACH:
                    far_inputs.append(name)
            elif iterm.isOutputSignal():
                outputs += 1
                loads = [other for other in net.getITerms() if other.isInputSignal()]
                reach_um = (distance(block, pin, centre(loads[0].getInst().getBBox()))
                            if len(loads) == 1 and loads[0].getMTerm().getName() == "D"
                            and loads[0].getInst().isPlaced() else float("inf"))
                worst_output = max(worst_output, reach_um)
                if reach_um > PIN_REACH:
                    far_outputs.append(name)
        box = box_um(block, macro.getBBox())
        if macro.getOrient() == "R0":
            band = [box[0], box[1] - ACCESS_DEPTH, box[2], box[1]]
        else:
            band = [box[0], box[3], box[2], box[3] + ACCESS_DEPTH]
        blocked += [inst.getName() for inst in block.getInsts()
                    if inst.isPlaced() and not inst.getMaster().isBlock()
                    and not PHYSICAL_ONLY.fullmatch(inst.getMaster().getName())
                    and overlaps(box_um(block, inst.getBBox()), band)]
    report(inputs > 0 and not far_inputs, f"{inputs} driven SRAM inputs driven from within {PIN_REACH:.0f} um",
           f"worst {worst_input:.1f} um; {len(far_inputs)} farther, such as {', '.join(far_inputs[:3])}")
    report(outputs > 0 and not far_outputs, f"{outputs} SRAM outputs registered within {PIN_REACH:.0f} um",
           f"worst {worst_output:.1f} um; {len(far_outputs)} farther, such as {', '.join(far_outputs[:3])}")
    report(bool(macros) and not blocked, f"access rows along the SRAM pin edges free of cells",
           f"{len(blocked)} cells, such as {', '.join(blocked[:3])}" if blocked else f"{ACCESS_DEPTH} um deep")


def check_port_registers(block):
    far, count = [], 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        if not (name.startswith("s_axis_") or name.startswith("m_axis_")) or name in UNREGISTERED_PORTS:
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            far.append(f"{name} unplaced")
            continue
        pin = centre(boxes[0])
        registers = []
        if bterm.getIoType() == "INPUT":
            pins, _ = reach(bterm.getNet())
            registers = [iterm.getInst() for iterm in pins if iterm.getMTerm().getName() == "D"]
        else:
            net = bterm.getNet()
            for _ in range(8):
                drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()] if net else []
                if len(drivers) != 1:
                    break
                inst = drivers[0].getInst()
                if drivers[0].getMTerm().getName() in ("Q", "Q_N"):
                    registers = [inst]
                    break
                if not DELAY_CELL.fullmatch(inst.getMaster().getName()):
                    break
                net = next((iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal()), None)
        count += 1
        nearest = min((distance(block, pin, centre(inst.getBBox())) for inst in registers), default=float("inf"))
        if nearest > PORT_REACH:
            far.append(f"{name} {nearest:.0f} um")
    report(count > 0 and not far, f"{count} stream ports registered within {PORT_REACH:.0f} um of their pins",
           ", ".join(far[:4]))


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan checks of the placed etamine_sld.")
    parser.add_argument("--config", required=True, help="ORFS design configuration")
    parser.add_argument("--synth", required=True, help="synthesized database (1_synth.odb)")
    parser.add_argument("--placed", required=True, help="placed database (3_place.odb)")
    parser.add_argument("--sram-only", action="store_true", help="only the SRAM pin and port register checks")
    args = parser.parse_args()

    if args.sram_only:
        if not os.path.isfile(args.placed):
            sys.exit(f"check_floorplan: {args.placed} is missing")
        _, block = load(args.placed)
        check_sram_pins(block)
        check_port_registers(block)
        print(f"{failures} of the SRAM pin checks failed" if failures else "SRAM pin checks passed")
        sys.exit(1 if failures else 0)

    for path in (args.config, args.synth, args.placed):
        if not os.path.isfile(path):
            sys.exit(f"check_floorplan: {path} is missing")
    settings = read_config(args.config)
    _, synth_block = load(args.synth)
    _, block = load(args.placed)

    check_settings(settings, block)
    check_utilization(synth_block, block)
    keepout = check_keepout(block)
    boxes = check_macros(block, keepout)
    if boxes:
        check_pins(block, keepout, boxes)
    check_sram_pins(block)
    check_port_registers(block)
    check_chains(block)

    print(f"{failures} of the floorplan and scan checks failed" if failures else "Floorplan and scan checks passed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
