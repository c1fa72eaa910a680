import argparse
import re
import sys

DESIGN = "etamine_sld"
DIRECTIONS = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("lef")
args = parser.parse_args()
problems = []


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# NETLIST PORTS
# The module's port list and the declarations up to its first instance.
with open(args.netlist) as file:
    text = file.read()
match = re.search(rf"^module\s+{DESIGN}\s*\(([^;]*)\)\s*;", text, re.MULTILINE)
if not match:
    fail(f"no module {DESIGN} in {args.netlist}")
listed = [name.strip() for name in match.group(1).split(",")]
if not all(re.fullmatch(r"[A-Za-z_]\w*", name) for name in listed):
    fail(f"unread port list in {args.netlist}: {match.group(1).strip()[:200]}")
netlist = {}
declared = set()
for statement in text[match.end():].split(";"):
    statement = " ".join(statement.split())
    words = statement.split(" ", 1)
    if words[0] in ("", "wire", "assign", "supply0", "supply1"):
        continue
    if words[0] not in DIRECTIONS:
        break
    declaration = re.fullmatch(r"(input|output|inout)(?: \[(\d+):(\d+)\])? ([A-Za-z_]\w*(?: ?, ?[A-Za-z_]\w*)*)",
                               statement)
    if not declaration:
        fail(f"unread declaration in {args.netlist}: {statement}")
    direction, msb, lsb, names = declaration.groups()
    for name in re.split(r" ?, ?", names):
        declared.add(name)
        if msb is None:
            netlist[name] = DIRECTIONS[direction]
            continue
        step = 1 if int(lsb) >= int(msb) else -1
        for bit in range(int(msb), int(lsb) + step, step):
            netlist[f"{name}[{bit}]"] = DIRECTIONS[direction]
for name in sorted(set(listed) - declared):
    problems.append(f"{name} is in the port list of {args.netlist} without a direction")
for name in sorted(declared - set(listed)):
    problems.append(f"{name} has a direction in {args.netlist} but is not in the port list")

# LEF PINS
# Every statement inside a PIN must be known, so that a pin is never half read.
with open(args.lef) as file:
    lines = file.read().splitlines()
lef = {}
supplies = set()
pin = None
in_macro = False
in_port = False
for number, raw in enumerate(lines, 1):
    line = raw.split("#", 1)[0].strip()
    if not line:
        continue
    words = line.rstrip(";").split()
    if words[:2] == ["MACRO", DESIGN]:
        in_macro = True
        continue
    if not in_macro:
        continue
    if pin is None:
        if words[0] == "PIN" and len(words) == 2:
            pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
        elif words[:2] == ["END", DESIGN]:
            in_macro = False
        continue
    if in_port:
        if words[0] == "END" and len(words) == 1:
            in_port = False
        elif words[0] not in ("LAYER", "RECT", "POLYGON", "VIA", "CLASS"):
            fail(f"{args.lef} line {number}: unread statement in pin {pin['name']}: {line}")
        continue
    if words[0] == "DIRECTION" and len(words) == 2:
        pin["direction"] = words[1]
    elif words[0] == "USE" and len(words) == 2:
        pin["use"] = words[1]
    elif words[0] == "PORT" and len(words) == 1:
        in_port = True
    elif words == ["END", pin["name"]]:
        if pin["use"] in ("POWER", "GROUND"):
            supplies.add(pin["name"])
        else:
            lef[pin["name"]] = pin["direction"]
        pin = None
    elif words[0] in ("SHAPE", "ANTENNAMODEL") or words[0].startswith("ANTENNA"):
        continue
    else:
        fail(f"{args.lef} line {number}: unread statement in pin {pin['name']}: {line}")
if pin is not None or in_macro:
    fail(f"{args.lef} ends inside macro {DESIGN}")
if not lef:
    fail(f"no signal pin of {DESIGN} in {args.lef}")

# COMPARISON
for name, direction in sorted(netlist.items()):
    if name in supplies:
        problems.append(f"{name} is a port of the netlist and a supply pin in the LEF")
    elif name not in lef:
        problems.append(f"{name} is a port of the netlist and not a pin in the LEF")
    elif lef[name] != direction:
        problems.append(f"{name} is {direction.lower()} in the netlist and {lef[name]} in the LEF")
for name in sorted(set(lef) - set(netlist)):
    problems.append(f"{name} is a signal pin in the LEF and not a port of the netlist")

for problem in problems:
    print(f"FAIL {problem}")
if problems:
    sys.exit(1)
print(f"PASS {args.netlist} and {args.lef}: {len(netlist)} signal ports alike, supplies {' '.join(sorted(supplies))}")
print("VIEW CHECK PASS")
