#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
import time

STDCELL_LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_sram/lib/{}_typ_1p20V_25C.lib"
SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq_\d+")
PLAIN_FLOP = re.compile(r"sg13g2_dfrbpq_\d+")
CLOCK_GATE = "sg13g2_slgcp_1"
MACRO = re.compile(r"RM_IHPSG13_\w+")
FIRST_STAGE = re.compile(r"u_reset_sync\.meta(\W|$)")
SHIFT_INPUTS = {"scan_en": 1, "test_mode": 1, "rst_n": 1}
EXTRA_CYCLES = 20
SEED = 1

# FOUR-STATE VALUES
# Z is never produced, so three values are enough: 0, 1 and X.
X = 2
NOT = (1, 0, X)
AND = ((0, 0, 0), (0, 1, X), (0, X, X))
OR = ((0, 1, X), (1, 1, 1), (X, 1, X))
XOR = ((0, 1, X), (1, 0, X), (X, X, X))
SYMBOL = "01X"

# NET SOURCES
UNDRIVEN, INPUT, CONSTANT, LOGIC, FLOP, GATED, OPAQUE = range(7)


class NetlistError(Exception):
    pass


def count(number, word):
    return f"{number} {word}" + ("" if number == 1 else "s")


def display(key):
    if isinstance(key, tuple):
        return f"{key[0]}[{key[1]}]" if key[0] is not None else f"1'b{SYMBOL[key[1]].lower()}"
    return key


# LIBERTY
LIBERTY_ITEM = re.compile(
    r'(\w+)\s*\(([^)]*)\)\s*\{'
    r'|\}'
    r'|(\w+)\s*:\s*("(?:[^"\\]|\\[\s\S])*"|[^;{}]*?)\s*;'
    r'|\w+\s*\([^)]*\)\s*;')
SEQUENTIAL_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable"}


def read_liberty(path, cells):
    try:
        with open(path) as file:
            text = re.sub(r"/\*.*?\*/", " ", file.read(), flags=re.S)
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")
    stack = []
    cell = None
    for match in LIBERTY_ITEM.finditer(text):
        group, arguments, attribute, value = match.group(1, 2, 3, 4)
        if group:
            name = arguments.strip().strip('"')
            stack.append((group, name))
            if group == "cell" and len(stack) == 2:
                cell = cells[name] = {"pins": {}, "sequential": False}
            elif len(stack) == 3 and stack[1][0] == "cell" and group in ("pin", "bus"):
                cell["pins"][name] = {}
            elif len(stack) == 3 and stack[1][0] == "cell" and group in SEQUENTIAL_GROUPS:
                cell["sequential"] = True
        elif match.group(0) == "}":
            if not stack:
                raise NetlistError(f"{path}: unbalanced braces")
            stack.pop()
        elif attribute and len(stack) == 3 and stack[1][0] == "cell" and stack[2][0] in ("pin", "bus"):
            cell["pins"][stack[2][1]][attribute] = value.strip().strip('"')
    if stack or not cells:
        raise NetlistError(f"{path}: not a complete Liberty library")


def compile_function(expression, inputs):
    tokens = re.findall(r"\w+|\S", expression) + [None]
    index = 0

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def starts_operand(token):
        return token is not None and (token in "(!" or re.fullmatch(r"\w+", token))

    def factor():
        token = take()
        if token == "!":
            text = f"NOT[{factor()}]"
        elif token == "(":
            text = either()
            if take() != ")":
                raise NetlistError(f"cannot parse function \"{expression}\"")
        elif token in ("0", "1"):
            text = token
        elif token in inputs:
            text = f"v[{inputs.index(token)}]"
        else:
            raise NetlistError(f"function \"{expression}\" uses {token}, which is not an input pin")
        while tokens[index] == "'":
            take()
            text = f"NOT[{text}]"
        return text

    def exclusive():
        text = factor()
        while tokens[index] == "^":
            take()
            text = f"XOR[{text}][{factor()}]"
        return text

    def product():
        text = exclusive()
        while tokens[index] in ("*", "&") or starts_operand(tokens[index]):
            if tokens[index] in ("*", "&"):
                take()
            text = f"AND[{text}][{exclusive()}]"
        return text

    def either():
        text = product()
        while tokens[index] in ("+", "|"):
            take()
            text = f"OR[{text}][{product()}]"
        return text

    text = either()
    if tokens[index] is not None:
        raise NetlistError(f"cannot parse function \"{expression}\"")
    return eval(f"lambda v: {text}", {"NOT": NOT, "AND": AND, "OR": OR, "XOR": XOR})


# VERILOG
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)
SIZED = re.compile(r"(\d+)\s*'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)")
DIGIT_BITS = {"b": 1, "o": 3, "h": 4}


def identifier(token):
    if token.startswith("\\"):
        return token[1:]
    if re.fullmatch(r"[A-Za-z_][\w$]*", token):
        return token
    raise NetlistError(f"expected a name, found '{token}'")


def constant_bits(token):
    width, base, digits = SIZED.fullmatch(token).groups()
    width, base, digits = int(width), base.lower(), digits.replace("_", "").lower()
    if base == "d":
        if not digits.isdigit():
            raise NetlistError(f"unsupported constant {token}")
        bits = [(int(digits) >> position) & 1 for position in range(width)]
    else:
        bits = []
        for digit in reversed(digits):
            if digit in "xz?":
                bits += [X] * DIGIT_BITS[base]
            else:
                bits += [(int(digit, 16) >> position) & 1 for position in range(DIGIT_BITS[base])]
        bits = (bits + [0] * width)[:width]
    return [(None, bit) for bit in reversed(bits)]


class Netlist:
    def __init__(self, path):
        try:
            with open(path) as file:
                text = file.read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error.strerror}")
        text = COMMENT.sub(lambda match: match.group(0) if match.group(0).startswith("\\") else " ", text)
        self.name = None
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        ended = False
        statement = []
        for token in VERILOG_TOKEN.findall(text):
            if ended:
                raise NetlistError(f"{path}: text after endmodule ('{token}')")
            if token == ";":
                self.read_statement(statement)
                statement = []
            elif token == "endmodule" and not statement:
                ended = True
            else:
                statement.append(token)
        if not ended or statement or self.name is None:
            raise NetlistError(f"{path}: no complete module")

    def read_statement(self, statement):
        head = statement[0] if statement else ""
        if head == "module":
            if self.name is not None:
                raise NetlistError("more than one module, only flat netlists are read")
            self.name = identifier(statement[1])
        elif head in ("input", "output", "inout", "wire"):
            self.read_declaration(statement)
        elif head == "assign":
            if "=" not in statement:
                raise NetlistError("assign without '='")
            split = statement.index("=")
            left = self.expression(statement[1:split])
            right = self.expression(statement[split + 1:])
            if len(left) != len(right):
                raise NetlistError(f"assign of {len(right)} bits to {len(left)} bits")
            self.assigns += zip(left, right)
        elif self.name is not None and len(statement) >= 4 and statement[2] == "(" and statement[-1] == ")":
            self.read_instance(statement)
        else:
            raise NetlistError("cannot parse statement: " + " ".join(statement[:12]))

    def read_declaration(self, statement):
        words = statement[1:]
        if words[:1] == ["wire"]:
            words = words[1:]
        bounds = None
        if words[:1] == ["["]:
            if len(words) < 5 or words[2] != ":" or words[4] != "]":
                raise NetlistError("cannot parse range in: " + " ".join(statement[:12]))
            bounds = (int(words[1]), int(words[3]))
            words = words[5:]
        for position, word in enumerate(words):
            if position % 2:
                if word != ",":
                    raise NetlistError("cannot parse declaration: " + " ".join(statement[:12]))
                continue
            name = identifier(word)
            if bounds:
                self.ranges[name] = bounds
            if statement[0] != "wire":
                self.ports[name] = statement[0]

    def read_instance(self, statement):
        cell, name = identifier(statement[0]), identifier(statement[1])
        body = statement[3:-1]
        pins = {}
        index = 0
        while index < len(body):
            if body[index:index + 1] != ["."] or body[index + 2:index + 3] != ["("] or ")" not in body[index:]:
                raise NetlistError(f"cannot parse connections of {name}, only named connections are read")
            close = body.index(")", index)
            pins[identifier(body[index + 1])] = self.expression(body[index + 3:close])
            index = close + 1
            if index < len(body):
                if body[index] != ",":
                    raise NetlistError(f"cannot parse connections of {name}")
                index += 1
        self.instances.append((cell, name, pins))

    def expression(self, tokens):
        bits, index = self.term(tokens, 0) if tokens else ([], 0)
        if index != len(tokens):
            raise NetlistError("cannot parse expression: " + " ".join(tokens[:12]))
        return bits

    def term(self, tokens, index):
        if index >= len(tokens):
            raise NetlistError("incomplete expression: " + " ".join(tokens[:12]))
        token = tokens[index]
        if token == "{":
            bits = []
            while True:
                part, index = self.term(tokens, index + 1)
                bits += part
                if index >= len(tokens) or tokens[index] not in (",", "}"):
                    raise NetlistError("cannot parse concatenation: " + " ".join(tokens[:12]))
                if tokens[index] == "}":
                    return bits, index + 1
        if SIZED.fullmatch(token):
            return constant_bits(token), index + 1
        name = identifier(token)
        index += 1
        if tokens[index:index + 1] == ["["]:
            if tokens[index + 2:index + 3] == ["]"]:
                return [(name, int(tokens[index + 1]))], index + 3
            if tokens[index + 2:index + 3] == [":"] and tokens[index + 4:index + 5] == ["]"]:
                return self.bits(name, int(tokens[index + 1]), int(tokens[index + 3])), index + 5
            raise NetlistError("cannot parse select: " + " ".join(tokens[:12]))
        if name in self.ranges:
            return self.bits(name, *self.ranges[name]), index
        return [name], index

    @staticmethod
    def bits(name, first, last):
        step = -1 if first > last else 1
        return [(name, position) for position in range(first, last + step, step)]


# DESIGN MODEL
class Flop:
    def __init__(self, name, cell, pins, scan):
        self.name, self.cell, self.scan = name, cell, scan
        for pin in ("Q", "CLK", "D", "RESET_B") + (("SCD", "SCE") if scan else ()):
            if pin not in pins:
                raise NetlistError(f"{name}: {cell} without pin {pin}")
            setattr(self, pin.lower(), pins[pin])
        self.gates = []


class Design:
    def __init__(self, netlist, library):
        self.ids = {}
        self.names = []
        self.kind = []
        self.source = []
        self.origin = []
        self.flops = []
        self.gates = []
        self.links = {}
        self.multi_input = []
        for value in (0, 1, X):
            self.drive(self.net((None, value)), CONSTANT, value, "a constant")
        for name, direction in netlist.ports.items():
            if direction == "inout":
                raise NetlistError(f"inout port {name} is not supported")
            bounds = netlist.ranges.get(name)
            for key in Netlist.bits(name, *bounds) if bounds else [name]:
                net = self.net(key)
                if direction == "input":
                    self.drive(net, INPUT, key, f"input {display(key)}")
        for left, right in netlist.assigns:
            inputs = (self.net(right),)
            self.drive(self.net(left), LOGIC, (lambda v: v[0], inputs), "an assign")
            self.links[self.net(left)] = (inputs[0], 0)
        functions = {}
        for cell, name, pins in netlist.instances:
            self.add_instance(cell, name, pins, library, functions)
        self.link_held_gates()
        self.static = [None] * len(self.names)
        self.dynamic = [False] * len(self.names)
        self.values = {}
        self.changing = set()
        self.current = {}
        self.state = []

    def net(self, key):
        net = self.ids.get(key)
        if net is None:
            net = self.ids[key] = len(self.names)
            self.names.append(display(key))
            self.kind.append(UNDRIVEN)
            self.source.append(None)
            self.origin.append(None)
        return net

    def drive(self, net, kind, source, what):
        if self.kind[net] != UNDRIVEN:
            raise NetlistError(f"net {self.names[net]} is driven by {self.origin[net]} and by {what}")
        self.kind[net] = kind
        self.source[net] = source
        self.origin[net] = what

    def pin_net(self, name, pins, pin):
        bits = pins.get(pin)
        if bits is None or len(bits) != 1:
            raise NetlistError(f"{name}: pin {pin} must connect exactly one net")
        return self.net(bits[0])

    def add_instance(self, cell, name, pins, library, functions):
        if SCAN_FLOP.fullmatch(cell) or PLAIN_FLOP.fullmatch(cell):
            scan = bool(SCAN_FLOP.fullmatch(cell))
            flop = Flop(name, cell, {pin: self.pin_net(name, pins, pin) for pin in pins}, scan)
            self.drive(flop.q, FLOP, len(self.flops), f"flop {name}")
            self.flops.append(flop)
            return
        if cell == CLOCK_GATE:
            gate = {pin.lower(): self.pin_net(name, pins, pin) for pin in ("GATE", "SCE", "CLK", "GCLK")}
            gate["name"] = name
            self.drive(gate["gclk"], GATED, len(self.gates), f"clock gate {name}")
            self.gates.append(gate)
            return
        model = library.get(cell)
        if model is None:
            raise NetlistError(f"{name}: unknown cell {cell}")
        if MACRO.fullmatch(cell):
            for pin, bits in pins.items():
                if pin not in model["pins"]:
                    raise NetlistError(f"{name}: {cell} has no pin {pin}")
                if model["pins"][pin].get("direction") == "output":
                    for key in bits:
                        self.drive(self.net(key), OPAQUE, name, f"macro {name}")
            return
        if model["sequential"]:
            raise NetlistError(f"{name}: sequential cell {cell} is not modelled")
        inputs = [pin for pin, attributes in model["pins"].items() if attributes.get("direction") == "input"]
        for pin in pins:
            direction = model["pins"].get(pin, {}).get("direction")
            if direction not in ("input", "output"):
                raise NetlistError(f"{name}: {cell} pin {pin} is {direction or 'unknown'}")
        input_nets = tuple(self.pin_net(name, pins, pin) if pins.get(pin) else None for pin in inputs)
        for pin, bits in pins.items():
            if model["pins"][pin]["direction"] != "output" or not bits:
                continue
            attributes = model["pins"][pin]
            if "function" not in attributes or "three_state" in attributes:
                raise NetlistError(f"{name}: {cell} output {pin} has no plain logic function")
            if (cell, pin) not in functions:
                functions[cell, pin] = compile_function(attributes["function"], inputs)
            if None in input_nets:
                missing = [pin for pin, net in zip(inputs, input_nets) if net is None]
                raise NetlistError(f"{name}: input {missing[0]} is not connected")
            output = self.pin_net(name, pins, pin)
            function = functions[cell, pin]
            self.drive(output, LOGIC, (function, input_nets), f"{cell} {name}")
            if len(inputs) == 1 and function((0,)) != function((1,)) and X not in (function((0,)), function((1,))):
                self.links[output] = (input_nets[0], function((0,)))
            elif len(inputs) > 1:
                self.multi_input.append((output, function, input_nets))

    # A gate whose other inputs are all held by the shift inputs (such as scan_out's AND
    # with scan_en) passes or inverts its one free input during shift, so it links the
    # two nets like a buffer. Held values are traced back through links to their ports.
    def held_value(self, net):
        inversions, passed = 0, set()
        while net in self.links and net not in passed:
            passed.add(net)
            net, inverting = self.links[net]
            inversions += inverting
        if self.kind[net] == INPUT and self.source[net] in SHIFT_INPUTS:
            return SHIFT_INPUTS[self.source[net]] ^ (inversions % 2)
        return None

    def link_held_gates(self):
        added = True
        while added:
            added = False
            for output, function, input_nets in self.multi_input:
                if output in self.links:
                    continue
                held = [self.held_value(net) for net in input_nets]
                free = [index for index, value in enumerate(held) if value is None]
                if len(free) != 1:
                    continue
                results = []
                for value in (0, 1):
                    values = list(held)
                    values[free[0]] = value
                    results.append(function(tuple(values)))
                if results[0] != results[1] and X not in results:
                    self.links[output] = (input_nets[free[0]], results[0])
                    added = True

    def describe(self, net):
        return self.origin[net] or "nothing"

    # EVALUATION
    # Nets outside the cones of the flops and scan_in are kept for the whole run, the rest
    # for one cycle. The walk is iterative because data cones can be deeper than the stack.
    def value(self, net):
        known = self.static[net]
        if known is not None:
            return known
        known = self.current.get(net)
        if known is not None:
            return known
        return self.resolve(net)

    def resolve(self, root):
        stack = [root]
        open_nets = set()
        while stack:
            net = stack[-1]
            if self.static[net] is not None or net in self.current:
                stack.pop()
                continue
            kind, source = self.kind[net], self.source[net]
            dynamic = False
            if kind == LOGIC:
                function, inputs = source
                pending = [item for item in inputs if self.static[item] is None and item not in self.current]
                if pending:
                    if net in open_nets or any(item in open_nets for item in pending):
                        raise NetlistError(f"combinational loop through net {self.names[net]}")
                    open_nets.add(net)
                    stack += pending
                    continue
                open_nets.discard(net)
                values = tuple(self.static[item] if self.static[item] is not None else self.current[item]
                               for item in inputs)
                result = function(values)
                dynamic = any(self.dynamic[item] for item in inputs)
            elif kind == FLOP:
                result, dynamic = self.state[source], True
            elif kind == INPUT:
                result = self.values.get(source, 0)
                dynamic = source in self.changing
            elif kind == CONSTANT:
                result = source
            elif kind in (GATED, OPAQUE):
                result = X
            else:
                raise NetlistError(f"net {self.names[net]} is needed in shift but has no driver")
            stack.pop()
            self.dynamic[net] = dynamic
            if dynamic:
                self.current[net] = result
            else:
                self.static[net] = result
        return self.value(root)

    # CLOCKS
    # A flop clocked through an odd number of inverters would update half a cycle off, which
    # this cycle-based model cannot represent, so such a flop is reported as an error.
    def trace_clocks(self):
        paths = {}
        for flop in self.flops:
            net, gates, inversions, passed = flop.clk, [], 0, set()
            while True:
                if net in passed:
                    raise NetlistError(f"clock of {flop.name} loops through net {self.names[net]}")
                passed.add(net)
                if net in paths:
                    found, known_inversions = paths[net]
                    gates += found
                    inversions += known_inversions
                    break
                kind = self.kind[net]
                if kind == INPUT and self.source[net] == "clk":
                    break
                if kind == GATED:
                    gates.append(self.source[net])
                    net = self.gates[self.source[net]]["clk"]
                elif net in self.links:
                    net, inverting = self.links[net]
                    inversions += inverting
                else:
                    raise NetlistError(f"clock of {flop.name} comes from {self.describe(net)} "
                                       f"(net {self.names[net]}), not from clk")
            if inversions % 2:
                raise NetlistError(f"{flop.name} is clocked on the falling edge of clk")
            paths[flop.clk] = (gates, inversions)
            flop.gates = gates

    def gate_open(self, index, opened):
        state = opened.get(index)
        if state is None:
            gate = self.gates[index]
            state = self.value(gate["sce"])
            if state != 1:
                state = OR[state][self.value(gate["gate"])]
            opened[index] = state
        return state

    # SHIFT
    def shift(self, scan_in, scan_out, pattern):
        self.changing = set(scan_in)
        self.values = {source: SHIFT_INPUTS.get(source, X if source == "clk" else 0)
                       for net, source in enumerate(self.source) if self.kind[net] == INPUT}
        self.state = [X] * len(self.flops)
        observed = [[] for _ in scan_out]
        for bits in pattern:
            self.current = {}
            opened = {}
            for key, bit in zip(scan_in, bits):
                self.values[key] = bit
            for chain, net in enumerate(scan_out):
                observed[chain].append(self.value(net))
            # Every flop samples before any flop updates, so flops behind a clock gate see the
            # same edge as flops on the ungated clock.
            following = []
            for index, flop in enumerate(self.flops):
                enabled = 1
                for gate in flop.gates:
                    enabled = AND[enabled][self.gate_open(gate, opened)]
                old = self.state[index]
                new = old
                if enabled != 0:
                    if flop.scan:
                        select = self.value(flop.sce)
                        if select == 1:
                            sample = self.value(flop.scd)
                        elif select == 0:
                            sample = self.value(flop.d)
                        else:
                            sample = self.value(flop.scd)
                            sample = sample if sample == self.value(flop.d) else X
                    else:
                        sample = self.value(flop.d)
                    new = sample if enabled == 1 or sample == old else X
                reset = self.value(flop.reset_b)
                if reset != 1:
                    new = 0 if reset == 0 or new == 0 else X
                following.append(new)
            self.state = following
        return observed

    # CHAINS
    def trace_chain(self, index):
        net = self.net(("scan_out", index))
        members, inversions, seen = [], 0, set()
        while True:
            kind = self.kind[net]
            if kind == INPUT:
                if self.source[net] == ("scan_in", index):
                    return members[::-1], inversions, None
                return members[::-1], inversions, f"starts at {self.describe(net)}"
            if net in self.links:
                net, inverting = self.links[net]
                inversions += inverting
            elif kind == FLOP:
                flop = self.flops[self.source[net]]
                if not flop.scan:
                    members.append(flop)
                    return members[::-1], inversions, f"reaches non-scan flop {flop.name}"
                if self.source[net] in seen:
                    return members[::-1], inversions, f"loops back to {flop.name}"
                seen.add(self.source[net])
                members.append(flop)
                net = flop.scd
            else:
                return members[::-1], inversions, f"net {self.names[net]} is driven by {self.describe(net)}"


def write_netlist(database, work):
    os.makedirs(work, exist_ok=True)
    netlist = os.path.join(work, os.path.splitext(os.path.basename(database))[0] + ".v")
    script = os.path.join(work, "write_netlist.tcl")
    log = os.path.join(work, "write_netlist.log")
    if os.path.exists(netlist):
        os.remove(netlist)
    with open(script, "w") as file:
        file.write(f"read_db {{{os.path.abspath(database)}}}\nwrite_verilog {{{os.path.abspath(netlist)}}}\n")
    try:
        with open(log, "w") as output:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                                    stdout=output, stderr=subprocess.STDOUT, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise NetlistError(f"openroad did not write the netlist: {error}")
    if result.returncode != 0 or not os.path.exists(netlist):
        raise NetlistError(f"openroad did not write the netlist, see {log}")
    return netlist


def run(arguments):
    path = arguments.netlist
    if not os.path.exists(path):
        raise NetlistError(f"{path} does not exist")
    if path.endswith(".odb"):
        path = write_netlist(path, arguments.work)
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise NetlistError("PDK_ROOT is not set")

    # PORTS
    netlist = Netlist(path)
    chains = arguments.chains
    for port in ("scan_in", "scan_out"):
        if netlist.ranges.get(port) not in ((chains - 1, 0), (0, chains - 1)) or port not in netlist.ports:
            raise NetlistError(f"{port} is not a port of {chains} bits")
    for port in ("clk", *SHIFT_INPUTS):
        if netlist.ports.get(port) != "input":
            raise NetlistError(f"{port} is not an input")

    # CELLS
    library = {}
    read_liberty(os.path.join(pdk, STDCELL_LIBERTY), library)
    for cell in sorted({cell for cell, _, _ in netlist.instances if MACRO.fullmatch(cell)}):
        read_liberty(os.path.join(pdk, SRAM_LIBERTY.format(cell)), library)
    design = Design(netlist, library)
    design.trace_clocks()

    # STRUCTURE
    problems = []
    traced = [design.trace_chain(index) for index in range(chains)]
    owners = {}
    for index, (members, _, broken) in enumerate(traced):
        for flop in members:
            owners.setdefault(flop.name, []).append(index)
    scan_flops = [flop for flop in design.flops if flop.scan]
    outside = [flop.name for flop in scan_flops if flop.name not in owners]
    shared = [name for name, chains_of in owners.items() if len(chains_of) > 1]
    if outside:
        problems.append(f"{count(len(outside), 'scan flop')} in no chain ({', '.join(outside[:3])})")
    if shared:
        problems.append(f"{count(len(shared), 'flop')} in more than one chain ({', '.join(shared[:3])})")
    lengths = [len(members) for members, _, broken in traced if broken is None]
    if lengths and max(lengths) - min(lengths) > 1:
        problems.append(f"chain lengths range from {min(lengths)} to {max(lengths)}")

    # SHIFT
    cycles = max(lengths, default=0) + EXTRA_CYCLES
    generator = random.Random(SEED)
    pattern = [[generator.getrandbits(1) for _ in range(chains)] for _ in range(cycles)]
    scan_in = [("scan_in", index) for index in range(chains)]
    scan_out = [design.net(("scan_out", index)) for index in range(chains)]
    observed = design.shift(scan_in, scan_out, pattern)

    # RESULTS
    failed_chains = 0
    for index, (members, inversions, broken) in enumerate(traced):
        reasons = [broken] if broken else []
        for position, flop in enumerate(members):
            if FIRST_STAGE.match(flop.name) or FIRST_STAGE.match(design.names[flop.q]):
                where = "ends on" if position == len(members) - 1 else "contains"
                reasons.append(f"{where} {flop.name}")
        if broken is None:
            length = len(members)
            wrong = [cycle for cycle in range(length, cycles)
                     if observed[index][cycle] != pattern[cycle - length][index]]
            if wrong:
                inverters = f", {count(inversions, 'inverter')} in the chain" if inversions else ""
                reasons.append(f"scan_out[{index}] differs from scan_in[{index}] {length} cycles earlier in "
                               f"{len(wrong)} of {cycles - length} cycles, first at cycle {wrong[0]} "
                               f"(read {SYMBOL[observed[index][wrong[0]]]}{inverters})")
        extent = count(len(members), "flop") if broken is None else "broken"
        ends = f"first {members[0].name}, last {members[-1].name}" if members else "no flops"
        print(f"chain {index}: {extent}, {ends}, {'FAIL' if reasons else 'PASS'}")
        for reason in reasons:
            print(f"  {reason}")
        failed_chains += bool(reasons)
    for problem in problems:
        print(problem)
    return failed_chains + len(problems), len(scan_flops), cycles, lengths


def main():
    parser = argparse.ArgumentParser(description="Cycle-based scan shift simulation of a gate-level netlist")
    parser.add_argument("netlist", help="netlist written by openroad (.v), or a database (.odb)")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--work", default="build/scan", help="folder for the netlist written from a database")
    arguments = parser.parse_args()
    start = time.monotonic()
    try:
        failures, flops, cycles, lengths = run(arguments)
    except NetlistError as error:
        print(f"ERROR: {error}")
        print("FAIL: the netlist could not be evaluated")
        return 2
    seconds = time.monotonic() - start
    if failures:
        print(f"FAIL: {count(failures, 'problem')}, {flops} scan flops, {cycles} shift cycles, {seconds:.1f} s")
        return 1
    print(f"PASS: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops hold all {flops} scan flops, "
          f"{cycles} shift cycles, {seconds:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
