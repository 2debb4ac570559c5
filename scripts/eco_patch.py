#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import sys
import time
from collections import Counter, defaultdict

WIDTH = 4096
DETECT_BATCHES = 64
CHECK_BATCHES = 128
MIN_TOGGLES = 16  # ones and zeros a net must show before it can be a cut point
HELD_PORTS = {"scan_en": 0}
# Scan stitching replaces the scan outputs of the RTL (test_mode and scan_in) by the chain ends, so they are not compared.
SKIPPED_PORTS = ("scan_out",)
STATE_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable", "memory"}
PORT = ""  # instance field of a port key
CONSTANT_DRIVER = "'"


def fail(text):
    sys.exit(f"eco_patch: {text}")


def key_text(key):
    instance, pin = key
    return pin if instance == PORT else f"{instance}/{pin}"


# LIBERTY

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|\n|[^\s{}();:,"]+')
FUNCTION_TOKEN = re.compile(r"[A-Za-z_][\w\[\]]*|\S")


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []


def parse_liberty(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\[ \t]*\r?\n", " ", text)
    tokens = LIBERTY_TOKEN.findall(text)
    tokens.append("\n")
    end = len(tokens) - 1
    root = Group("", [])
    stack = [root]
    position = 0
    while position < end:
        token = tokens[position]
        position += 1
        if token in ("\n", ";"):
            continue
        if token == "}":
            if len(stack) == 1:
                fail(f"{path}: closing brace outside any group")
            stack.pop()
            continue
        while position < end and tokens[position] == "\n":
            position += 1
        mark = tokens[position]
        if mark == ":":
            position += 1
            value = []
            while position < end and tokens[position] not in (";", "\n", "}"):
                value.append(tokens[position].strip('"'))
                position += 1
            stack[-1].attributes[token] = " ".join(value)
        elif mark == "(":
            position += 1
            arguments = [""]
            while position < end and tokens[position] != ")":
                part = tokens[position]
                if part == ",":
                    arguments.append("")
                elif part != "\n":
                    arguments[-1] += part.strip('"')
                position += 1
            position += 1
            arguments = [argument.strip() for argument in arguments if argument.strip()]
            look = position
            while look < end and tokens[look] == "\n":
                look += 1
            if tokens[look] == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position = look + 1
            else:
                stack[-1].attributes.setdefault(token, arguments)
        else:
            fail(f"{path}: cannot read the statement that starts with {token!r}")
    if len(stack) != 1:
        fail(f"{path}: file ends inside group {stack[-1].kind}")
    return root


def parse_function(text):
    tokens = FUNCTION_TOKEN.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        if position >= len(tokens):
            raise ValueError("expression ends early")
        position += 1
        return tokens[position - 1]

    def starts_factor(token):
        return token is not None and (token in ("(", "!", "0", "1") or token[0].isalpha() or token[0] == "_")

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    def both():
        node = exclusive()
        while True:
            if peek() in ("*", "&"):
                take()
            elif not starts_factor(peek()):
                return node
            node = ("and", node, exclusive())

    def exclusive():
        node = factor()
        while peek() == "^":
            take()
            node = ("xor", node, factor())
        return node

    def factor():
        token = take()
        if token == "!":
            return ("not", factor())
        if token == "(":
            node = either()
            if take() != ")":
                raise ValueError("unbalanced parenthesis")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token[0].isalpha() or token[0] == "_":
            node = ("pin", token)
        else:
            raise ValueError(f"unexpected {token!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    node = either()
    if position != len(tokens):
        raise ValueError(f"unexpected {tokens[position]!r}")
    return node


def function_pins(node):
    if node[0] == "pin":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(function_pins(child) for child in node[1:]))


def evaluate(node, values, mask):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return mask if node[1] else 0
    if kind == "not":
        return mask ^ evaluate(node[1], values, mask)
    left = evaluate(node[1], values, mask)
    right = evaluate(node[2], values, mask)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def compile_function(node, inputs):
    slot = {pin: index for index, pin in enumerate(inputs)}

    def render(node):
        kind = node[0]
        if kind == "pin":
            return f"v[p[{slot[node[1]]}]]"
        if kind == "const":
            return "M" if node[1] else "0"
        if kind == "not":
            return f"(M^{render(node[1])})"
        operator = {"and": "&", "or": "|", "xor": "^"}[kind]
        return f"({render(node[1])}{operator}{render(node[2])})"

    namespace = {}
    exec(f"def evaluate(v, M, p):\n    return {render(node)}\n", namespace)
    return namespace["evaluate"]


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "unknown"  # comb, boundary, passive or unknown
        self.reason = ""
        self.directions = {}
        self.buses = {}
        self.clocks = set()
        self.pad = False
        self.functions = {}
        self.evaluators = {}
        self.inputs = []
        self.outputs = []
        self.constant = None  # value of a tie cell
        self.register = False

    def is_buffer(self):
        return self.kind == "comb" and len(self.inputs) == 1 and self.functions[self.outputs[0]] == ("pin", self.inputs[0])


def build_cell(group, types, path):
    cell = Cell(group.arguments[0])
    types = dict(types)
    types.update((child.arguments[0], child) for child in group.groups if child.kind == "type")
    texts = {}
    three_state = False
    for child in group.groups:
        if child.kind == "pin":
            bits = child.arguments
        elif child.kind == "bus":
            bus = child.arguments[0]
            bus_type = types.get(child.attributes.get("bus_type"))
            if bus_type is None:
                fail(f"{path}: bus {bus} of {cell.name} has no type")
            first = int(bus_type.attributes["bit_from"])
            last = int(bus_type.attributes["bit_to"])
            step = 1 if last >= first else -1
            bits = [f"{bus}[{index}]" for index in range(first, last + step, step)]
            cell.buses[bus] = bits
        else:
            continue
        attributes = child.attributes
        direction = attributes.get("direction")
        for bit in bits:
            cell.directions[bit] = direction
            if "true" in (attributes.get("clock"), attributes.get("clock_gate_clock_pin")):
                cell.clocks.add(bit)
            if direction == "output" and "function" in attributes:
                texts[bit] = attributes["function"]
        cell.pad |= attributes.get("is_pad") == "true"
        three_state |= "three_state" in attributes

    cell.inputs = [bit for bit, direction in cell.directions.items() if direction == "input"]
    cell.outputs = [bit for bit, direction in cell.directions.items() if direction == "output"]
    others = [bit for bit, direction in cell.directions.items() if direction not in ("input", "output", "internal")]
    if cell.pad or any(child.kind in STATE_GROUPS for child in group.groups):
        cell.kind = "boundary"
        cell.register = any(child.kind == "ff" for child in group.groups)
        return cell
    if others:
        cell.reason = f"pin {others[0]} is {cell.directions[others[0]]}"
        return cell
    if not cell.outputs:
        cell.kind = "passive"
        return cell
    if three_state:
        cell.reason = "three-state output"
        return cell
    for output in cell.outputs:
        if output not in texts:
            cell.reason = f"output {output} has no function"
            return cell
        try:
            node = parse_function(texts[output])
        except ValueError as error:
            cell.reason = f"function {texts[output]!r} of {output}: {error}"
            return cell
        strange = function_pins(node) - set(cell.inputs)
        if strange:
            cell.reason = f"function of {output} reads {sorted(strange)[0]}, which is no input"
            return cell
        cell.functions[output] = node
        cell.evaluators[output] = compile_function(node, cell.inputs)
    cell.kind = "comb"
    if not cell.inputs and len(cell.outputs) == 1:
        cell.constant = evaluate(cell.functions[cell.outputs[0]], {}, 1)
    return cell


def read_library(paths):
    library = {}
    for path in paths:
        root = parse_liberty(path)
        count = 0
        for group in root.groups:
            if group.kind != "library":
                continue
            types = {child.arguments[0]: child for child in group.groups if child.kind == "type"}
            for child in group.groups:
                if child.kind == "cell" and child.arguments[0] not in library:
                    library[child.arguments[0]] = build_cell(child, types, path)
                    count += 1
        if count == 0:
            fail(f"{path}: no cells read")
    return library


# NETLIST

COPY = re.compile(r"^(.*)_region\d+$")
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
CONSTANT = re.compile(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)$")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}
ZERO, ONE, UNKNOWN = "1'b0", "1'b1", "1'bx"


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}  # port bit -> (direction, net)
        self.instances = {}  # instance -> (master, {pin bit: net})


def constant_bits(token):
    size, base, digits = CONSTANT.match(token).groups()
    digits = digits.replace("_", "").lower()
    if base in "dD":
        if not digits.isdigit():
            raise ValueError(f"cannot read constant {token}")
        bits = bin(int(digits))[2:]
    else:
        per = {"b": 1, "o": 3, "h": 4}[base.lower()]
        bits = "".join(digit * per if digit in "xz?" else format(int(digit, 16), f"0{per}b") for digit in digits)
    width = int(size) if size else len(bits)
    bits = bits[-width:].rjust(width, "0")
    return [ZERO if bit == "0" else ONE if bit == "1" else UNKNOWN for bit in bits]


def merge_gate_copies(netlist, library):
    # The layout copies a clock gate by region (NAME_regionN), with the inputs of the original. Each copy's output
    # is taken as the original's, so that both netlists have the same sources on the clock side.
    merged = 0
    for name in sorted(netlist.instances):
        found = COPY.match(name)
        if not found or found.group(1) not in netlist.instances:
            continue
        master, pins = netlist.instances[name]
        original_master, original_pins = netlist.instances[found.group(1)]
        cell = library.get(master)
        if master != original_master or cell is None:
            continue
        # The tree and repair may buffer a copy's clock and enable apart from the original's.
        outputs = [pin for pin in pins if cell.directions.get(pin) == "output"]
        if len(outputs) != 1 or set(pins) != set(original_pins):
            fail(f"{netlist.path}: {name} is not a copy of {found.group(1)}")
        copy_net, original_net = pins[outputs[0]], original_pins[outputs[0]]
        del netlist.instances[name]
        for other, (other_master, other_pins) in netlist.instances.items():
            for pin, net in other_pins.items():
                if net == copy_net:
                    other_pins[pin] = original_net
        merged += 1
    return merged


def read_netlist(path, library):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", text, flags=re.S)
    tokens = VERILOG_TOKEN.findall(text)
    tokens.append(";")
    netlist = Netlist(path)
    vectors = {}
    aliases = []
    position = 0

    def complain(what):
        context = " ".join(tokens[max(0, position - 4):position + 4])
        fail(f"{path}: {what} near '{context}'")

    def expect(token):
        nonlocal position
        if tokens[position] != token:
            complain(f"expected {token!r}")
        position += 1

    def number():
        nonlocal position
        if not tokens[position].isdigit():
            complain("expected a number")
        position += 1
        return int(tokens[position - 1])

    def span():
        expect("[")
        high = number()
        expect(":")
        low = number()
        expect("]")
        step = 1 if low >= high else -1
        return list(range(high, low + step, step))

    def reference():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            if tokens[position].isdigit() and tokens[position + 1] == "{":
                count = number()
                inner = reference()
                expect("}")
                return inner * count
            bits = reference()
            while tokens[position] == ",":
                position += 1
                bits += reference()
            expect("}")
            return bits
        if CONSTANT.match(token):
            position += 1
            try:
                return constant_bits(token)
            except ValueError as error:
                complain(str(error))
        if not (token.startswith("\\") or token[0].isalpha() or token[0] == "_"):
            complain("expected a net")
        name = token[1:] if token.startswith("\\") else token
        position += 1
        if tokens[position] != "[":
            return vectors.get(name, [name])
        if tokens[position + 2] == ":":
            return [f"{name}[{index}]" for index in span()]
        position += 1
        index = number()
        expect("]")
        return [f"{name}[{index}]"]

    while position < len(tokens) - 1:
        token = tokens[position]
        if token == ";":
            position += 1
        elif token == "module":
            if netlist.module is not None:
                complain("a second module (a flat netlist is expected)")
            netlist.module = tokens[position + 1]
            while tokens[position] != ";":
                position += 1
        elif token == "endmodule":
            position += 1
        elif token in DECLARATIONS:
            position += 1
            while tokens[position] in ("wire", "reg", "signed", "logic"):
                position += 1
            indices = span() if tokens[position] == "[" else None
            while True:
                name = tokens[position]
                name = name[1:] if name.startswith("\\") else name
                position += 1
                bits = [name] if indices is None else [f"{name}[{index}]" for index in indices]
                if indices is not None:
                    vectors[name] = bits
                if token in ("input", "output", "inout"):
                    for bit in bits:
                        netlist.ports[bit] = (token, bit)
                elif token in ("supply0", "supply1"):
                    aliases.append((bits, [ZERO if token == "supply0" else ONE] * len(bits)))
                if tokens[position] != ",":
                    break
                position += 1
            expect(";")
        elif token == "assign":
            position += 1
            left = reference()
            expect("=")
            right = reference()
            expect(";")
            if len(left) != len(right):
                complain("assignment of unequal widths")
            aliases.append((left, right))
        else:
            master = token
            cell = library.get(master)
            position += 1
            if tokens[position] == "#":
                position += 1
                depth = 0
                while True:
                    depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                    position += 1
                    if depth == 0:
                        break
            name = tokens[position]
            name = name[1:] if name.startswith("\\") else name
            position += 1
            if cell is None:
                fail(f"{path}: {name} is a {master}, which no Liberty file describes")
            expect("(")
            pins = {}
            while tokens[position] != ")":
                expect(".")
                pin = tokens[position]
                position += 1
                expect("(")
                bits = [] if tokens[position] == ")" else reference()
                expect(")")
                if tokens[position] == ",":
                    position += 1
                names = cell.buses.get(pin, [pin] if pin in cell.directions else None)
                if names is None:
                    fail(f"{path}: {name} ({master}) has no pin {pin}")
                if bits and len(bits) != len(names):
                    fail(f"{path}: pin {pin} of {name} is {len(names)} bits wide, given {len(bits)}")
                pins.update(zip(names, bits))
            expect(")")
            expect(";")
            if name in netlist.instances:
                fail(f"{path}: instance {name} appears twice")
            netlist.instances[name] = (master, pins)
    if netlist.module is None:
        fail(f"{path}: no module read")

    # ASSIGNMENTS AS ALIASES
    if aliases:
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        def weight(net):
            return (net not in (ZERO, ONE), net not in netlist.ports, len(net), net)

        for left, right in aliases:
            for first, second in zip(left, right):
                first, second = find(first), find(second)
                if first != second:
                    keep, drop = sorted((first, second), key=weight)
                    parent[drop] = keep
        netlist.ports = {bit: (direction, find(net)) for bit, (direction, net) in netlist.ports.items()}
        for name, (master, pins) in netlist.instances.items():
            netlist.instances[name] = (master, {pin: find(net) for pin, net in pins.items()})
    return netlist


# CIRCUIT

class Circuit:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.names = []
        self.ids = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.sources = {}
        self.sinks = {}
        self.constants = {}
        self.gates = []
        path = netlist.path

        for bit, (direction, net) in netlist.ports.items():
            index = self.net(net)
            if direction == "input":
                self.drive(index, (PORT, bit))
                self.sources[(PORT, bit)] = index
            elif direction == "output":
                self.loads[index].append((PORT, bit))
                self.sinks[(PORT, bit)] = index
            else:
                fail(f"{path}: port {bit} is {direction}, which is not handled")

        for name, (master, pins) in netlist.instances.items():
            cell = library[master]
            if cell.kind == "unknown":
                fail(f"{path}: cannot read the function of {master} ({name}): {cell.reason}")
            for pin, net in pins.items():
                index = self.net(net)
                if cell.directions[pin] == "output":
                    self.drive(index, (name, pin))
                    if cell.kind == "boundary":
                        self.sources[(name, pin)] = index
                else:
                    self.loads[index].append((name, pin))
                    if cell.kind == "boundary":
                        self.sinks[(name, pin)] = index
            if cell.kind == "comb":
                missing = [pin for pin in cell.inputs if pin not in pins]
                if missing:
                    fail(f"{path}: input {missing[0]} of {name} ({master}) is not connected")
                self.gates.append(name)

        for net, value in ((ZERO, 0), (ONE, 1)):
            if net in self.ids:
                self.drive(self.ids[net], (CONSTANT_DRIVER, net))
                self.constants[self.ids[net]] = value
        self.undriven = {index for index in self.loads if index not in self.driver}
        for index in self.undriven:
            self.sources[("?" + path, self.names[index])] = index

        self.order_gates()
        self.program = []
        for name in self.gates:
            master, pins = netlist.instances[name]
            cell = library[master]
            inputs = tuple(self.ids[pins[pin]] for pin in cell.inputs)
            for output in cell.outputs:
                if output in pins:
                    self.program.append((cell.evaluators[output], self.ids[pins[output]], inputs))
        self.find_clock_tree()

    def net(self, name):
        index = self.ids.get(name)
        if index is None:
            index = self.ids[name] = len(self.names)
            self.names.append(name)
        return index

    def drive(self, index, driver):
        if index in self.driver:
            fail(f"{self.netlist.path}: net {self.names[index]} has two drivers, "
                 f"{key_text(self.driver[index])} and {key_text(driver)}")
        self.driver[index] = driver

    def cell(self, instance):
        return self.library[self.netlist.instances[instance][0]]

    def pins(self, instance):
        return self.netlist.instances[instance][1]

    def gate_inputs(self, instance):
        pins = self.pins(instance)
        return [self.ids[pins[pin]] for pin in self.cell(instance).inputs]

    def gate_outputs(self, instance):
        pins = self.pins(instance)
        return [self.ids[pins[pin]] for pin in self.cell(instance).outputs if pin in pins]

    def comb_driver(self, index):
        instance = self.driver.get(index, (PORT, ""))[0]
        if instance in (PORT, CONSTANT_DRIVER) or self.cell(instance).kind != "comb":
            return None
        return instance

    def order_gates(self):
        waiting = {}
        readers = defaultdict(list)
        for name in self.gates:
            count = 0
            for index in self.gate_inputs(name):
                readers[index].append(name)
                count += self.comb_driver(index) is not None
            waiting[name] = count
        ready = [name for name in self.gates if waiting[name] == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for index in self.gate_outputs(name):
                for reader in readers.get(index, ()):
                    waiting[reader] -= 1
                    if waiting[reader] == 0:
                        ready.append(reader)
        if len(order) != len(self.gates):
            stuck = next(name for name in self.gates if waiting[name] > 0)
            fail(f"{self.netlist.path}: combinational loop through {stuck}")
        self.gates = order
        self.readers = readers

    def find_clock_tree(self):
        # Gates whose every load is a clock pin or another such gate, worked from the leaves back.
        self.clock_cells = set()

        def clocked(index):
            real = False
            for instance, pin in self.loads[index]:
                if instance == PORT:
                    return False
                cell = self.cell(instance)
                if cell.kind == "passive":
                    continue
                if not (instance in self.clock_cells or (cell.kind == "boundary" and pin in cell.clocks)):
                    return False
                real = True
            return real

        for name in reversed(self.gates):
            outputs = self.gate_outputs(name)
            if outputs and all(clocked(index) for index in outputs):
                self.clock_cells.add(name)
        self.clock_nets = {index for index in self.loads if clocked(index)}

    def run(self, words, rng, mask):
        values = [0] * len(self.names)
        for key, index in self.sources.items():
            word = words.get(key)
            values[index] = rng.getrandbits(WIDTH) if word is None else word
        for index, value in self.constants.items():
            values[index] = mask if value else 0
        for function, index, inputs in self.program:
            values[index] = function(values, mask, inputs)
        return values

    def support(self, index):
        # The sources whose values reach a net through gates, by key.
        memo = self.__dict__.setdefault("support_memo", {})
        if index in memo:
            return memo[index]
        work = [index]
        while work:
            top = work[-1]
            if top in memo:
                work.pop()
                continue
            instance = self.comb_driver(top)
            if instance is None:
                driver = self.driver.get(top)
                memo[top] = frozenset([driver]) if driver is not None and driver in self.sources else frozenset()
                work.pop()
                continue
            inputs = self.gate_inputs(instance)
            waiting = [other for other in inputs if other not in memo]
            if waiting:
                work.extend(waiting)
                continue
            memo[top] = frozenset().union(*(memo[other] for other in inputs))
            work.pop()
        return memo[index]

    def depth(self, index):
        # Gates between a net and the nearest sources, along its longest path: of nets of the same function, the one
        # of least depth is the earliest to arrive.
        if not hasattr(self, "depths"):
            self.depths = {}
            for name in self.gates:
                level = 1 + max((self.depths.get(other, 0) for other in self.gate_inputs(name)), default=0)
                for output in self.gate_outputs(name):
                    self.depths[output] = level
        return self.depths.get(index, 0)

    def reach(self, start):
        seen = set(start)
        work = list(start)
        while work:
            index = work.pop()
            for reader in self.readers.get(index, ()):
                for output in self.gate_outputs(reader):
                    if output not in seen:
                        seen.add(output)
                        work.append(output)
        return seen

    def cone(self, start):
        gates = set()
        nets = set(start)
        work = list(start)
        while work:
            instance = self.comb_driver(work.pop())
            if instance is None or instance in gates:
                continue
            gates.add(instance)
            for index in self.gate_inputs(instance):
                if index not in nets:
                    nets.add(index)
                    work.append(index)
        return gates, nets

    def port_sinks(self, port):
        # The output port and the input of the pad that drives it.
        keys = {(PORT, bit) for bit in self.netlist.ports if bit.split("[")[0] == port}
        for instance, pin in list(keys):
            driver = self.driver.get(self.ids[self.netlist.ports[pin][1]])
            if driver is not None and driver[0] not in (PORT, CONSTANT_DRIVER) and self.cell(driver[0]).pad:
                keys.update((driver[0], input_pin) for input_pin in self.cell(driver[0]).inputs)
        return keys

    def held_keys(self, port, value):
        # The pad that takes the port is held too, because its output is a source of its own.
        if port not in self.netlist.ports:
            return {}
        held = {(PORT, port): value}
        for instance, pin in self.loads[self.ids[self.netlist.ports[port][1]]]:
            if instance != PORT and self.cell(instance).pad:
                for output in self.cell(instance).outputs:
                    held[(instance, output)] = value
        return held


# PATTERNS

# Each batch leans one way, with a share of the sources that follows it, the rest split between 1/2 and the other way.
LEANS = ((None, 0.0), ("low", 0.75), ("high", 0.75), ("mixed", 0.0),
         ("low", 0.9), ("high", 0.9), ("low", 0.97), ("high", 0.97))


def biased_word(rng, lean, share, mask):
    if lean is None:
        return rng.getrandbits(WIDTH)
    roll = rng.random()
    if lean == "mixed":
        side = "low" if roll < 1 / 3 else "high" if roll < 2 / 3 else "half"
    else:
        other = "high" if lean == "low" else "low"
        side = lean if roll < share else "half" if roll < (1 + share) / 2 else other
    if side == "half":
        return rng.getrandbits(WIDTH)
    word = rng.getrandbits(WIDTH)
    for _ in range(rng.randint(1, 5)):
        word &= rng.getrandbits(WIDTH)
    return word if side == "low" else word ^ mask


def batches(keys, held, seed, stage, count):
    mask = (1 << WIDTH) - 1
    for batch in range(count):
        rng = random.Random(f"{seed}:{stage}:{batch}")
        lean, share = LEANS[batch % len(LEANS)]
        words = {}
        for key in keys:
            if key in held:
                words[key] = mask if held[key] else 0
            else:
                words[key] = biased_word(rng, lean, share, mask)
        yield words, rng, mask


class Comparison:
    def __init__(self, base, new):
        self.base = base
        self.new = new
        extra_sources = set(new.sources) - set(base.sources)
        undriven = [key for key in extra_sources if key[0].startswith("?")]
        if undriven:
            fail(f"{new.netlist.path}: net {undriven[0][1]} has loads and no driver")
        if extra_sources:
            fail(f"source {key_text(min(extra_sources))} of the new netlist has no match in the base")
        self.skipped = set()
        for port in SKIPPED_PORTS:
            self.skipped |= base.port_sinks(port) | new.port_sinks(port)
        extra_sinks = set(new.sinks) - set(base.sinks) - self.skipped
        if extra_sinks:
            fail(f"sink {key_text(min(extra_sinks))} of the new netlist has no match in the base")
        self.keys = sorted(set(base.sources) & set(new.sources))
        self.sinks = sorted(set(new.sinks) - self.skipped)
        self.held = {}
        for port, value in HELD_PORTS.items():
            self.held.update(base.held_keys(port, value))
            self.held.update(new.held_keys(port, value))

        # ONE-SIDED SOURCES
        for circuit, other in ((base, new), (new, base)):
            lonely = [index for key, index in circuit.sources.items() if key not in other.sources]
            reached = circuit.reach(lonely)
            for key in self.sinks:
                if circuit.sinks[key] in reached:
                    fail(f"sink {key_text(key)} of {circuit.netlist.path} depends on a source "
                         f"that the other netlist does not have")

    def differences(self, seed, stage, count):
        changed = Counter()
        for words, rng, mask in batches(self.keys, self.held, seed, stage, count):
            base_values = self.base.run(words, rng, mask)
            new_values = self.new.run(words, rng, mask)
            for key in self.sinks:
                difference = base_values[self.base.sinks[key]] ^ new_values[self.new.sinks[key]]
                if difference:
                    changed[key] += difference.bit_count()
        return changed

    def classes(self, cone_nets, seed, stage, count):
        # Split the base nets and the cone nets into classes of equal words, batch by batch.
        groups = [(list(range(len(self.base.names))), sorted(cone_nets))]
        ones = Counter()
        for words, rng, mask in batches(self.keys, self.held, seed, stage, count):
            base_values = self.base.run(words, rng, mask)
            new_values = self.new.run(words, rng, mask)
            split = []
            for base_nets, new_nets in groups:
                parts = {}
                for index in new_nets:
                    parts.setdefault(new_values[index], ([], []))[1].append(index)
                for index in base_nets:
                    part = parts.get(base_values[index])
                    if part is not None:
                        part[0].append(index)
                split.extend(part for part in parts.values() if part[0])
            groups = split
            for index in cone_nets:
                ones[index] += new_values[index].bit_count()
        equal = {}
        for base_nets, new_nets in groups:
            for index in new_nets:
                equal[index] = base_nets
        return equal, ones


    def deltas(self, sinks, extras, seed, stage, count):
        # For each sink, a base net x with new = old | x, new = old | (x & extra) or new = old & !x, where old is the
        # sink's present net and extra the output of one added register or the AND of two. Such a sink takes one gate,
        # and a pair one AND gate more, which sinks with the same x and first register share.
        base = self.base
        nets = [index for index in range(len(base.names))
                if index in base.driver and index not in base.clock_nets and index not in base.constants]
        entries = []
        for sink in sinks:
            entries.append([sink, "andnot", None, None])
            for extra in [None] + [(key,) for key in extras] + \
                    [(first, second) for number, first in enumerate(extras) for second in extras[number + 1:]]:
                entries.append([sink, "or", extra, None])
        ones = Counter()
        for words, rng, mask in batches(self.keys, self.held, seed, stage, count):
            base_values = base.run(words, rng, mask)
            new_values = self.new.run(words, rng, mask)
            for entry in entries:
                sink, form, extra, candidates = entry
                if candidates == []:
                    continue
                old = base_values[base.sinks[sink]]
                new = new_values[self.new.sinks[sink]]
                if form == "or":
                    if old & (mask ^ new):
                        entry[3] = []
                        continue
                    need_one, need_zero = new & (mask ^ old), mask ^ new
                    gate = mask
                    for key in extra or ():
                        gate &= base_values[base.sources[key]]
                    if gate & need_one != need_one:
                        entry[3] = []
                        continue
                else:
                    if new & (mask ^ old):
                        entry[3] = []
                        continue
                    need_one, need_zero = old & (mask ^ new), old & new
                    gate = mask
                keep = []
                for index in (nets if candidates is None else candidates):
                    value = base_values[index] & gate
                    if value & need_one == need_one and not value & need_zero:
                        keep.append(index)
                entry[3] = keep
        found = {}
        for sink, form, extra, candidates in entries:
            if candidates and sink not in found:
                found[sink] = (form, extra, candidates)
        return found


# PATCH

def shared_depth(first, second):
    depth = 0
    for left, right in zip(first.split("."), second.split(".")):
        if left != right:
            break
        depth += 1
    return depth


class Patcher:
    def __init__(self, base, new, equal, ones, total, early=False):
        self.early = early
        self.base = base
        self.new = new
        self.equal = equal
        self.ones = ones
        self.total = total
        self.memo = {}
        self.cells = []
        self.nets = []
        self.ties = defaultdict(list)
        for instance in base.gates:
            cell = base.cell(instance)
            if cell.constant is not None:
                self.ties[cell.constant].append((instance, base.names[base.gate_outputs(instance)[0]]))

    def cut_points(self, index):
        # A base net cuts the cone where it matched on every pattern, toggled enough, and reads no source that the
        # new net does not read, so that a match by chance in unrelated logic is not taken.
        if not self.equal.get(index) or not MIN_TOGGLES <= self.ones[index] <= self.total - MIN_TOGGLES:
            return []
        support = self.new.support(index)
        return [other for other in self.equal[index] if self.base.support(other) <= support]

    def rank(self, index):
        base = self.base
        instance = base.comb_driver(index)
        buffered = instance is not None and base.cell(instance).is_buffer()
        name = base.names[index]
        depth = base.depth(index) if self.early else 0
        return (index in base.clock_nets, depth, buffered, len(name), name)

    def tie(self, value, sink):
        # The tie cell deepest in the hierarchy of the sink is taken, as the one most likely to be near it.
        if self.ties[value]:
            instance, net = min(self.ties[value], key=lambda tie: (-shared_depth(tie[0], sink), tie[0]))
            return net
        masters = sorted(name for name, cell in self.new.library.items() if cell.constant == value)
        if not masters:
            fail(f"the base has no tie net of value {value} and no Liberty file has a tie cell for it")
        return self.add_cell(masters[0], {})

    def add_cell(self, master, inputs):
        cell = self.new.library[master]
        number = len(self.cells)
        pins = dict(inputs)
        outputs = []
        for output in cell.outputs:
            net = f"eco_net_{len(self.nets)}"
            self.nets.append(net)
            pins[output] = net
            outputs.append(output)
        self.cells.append({"name": f"eco_{number}", "master": master, "pins": pins, "output": outputs[0]})
        return pins[cell.outputs[0]]

    def resolve(self, index, sink):
        if index in self.memo:
            return self.memo[index]
        new = self.new
        driver = new.driver.get(index)
        if driver is None:
            fail(f"net {new.names[index]} of the new netlist has no driver")
        instance, pin = driver
        if instance == CONSTANT_DRIVER:
            result = self.tie(new.constants[index], sink)
        elif driver in new.sources:
            result = self.base.names[self.base.sources[driver]]
        elif new.cell(instance).constant is not None:
            result = self.tie(new.cell(instance).constant, sink)
        elif self.cut_points(index):
            result = self.base.names[min(self.cut_points(index), key=self.rank)]
        else:
            pins = new.pins(instance)
            cell = new.cell(instance)
            if len(cell.outputs) != 1:
                fail(f"gate {instance} of the new netlist has {len(cell.outputs)} outputs, which a patch cannot copy")
            inputs = {input_pin: self.resolve(new.ids[pins[input_pin]], sink) for input_pin in cell.inputs}
            result = self.add_cell(cell.name, inputs)
        self.memo[index] = result
        return result


def dead_cells(base, changed, cells):
    live = defaultdict(int)
    for index, loads in base.loads.items():
        live[index] = sum(1 for instance, pin in loads if instance == PORT or base.cell(instance).kind != "passive")
    for instance, pin in changed:
        live[base.sinks[(instance, pin)]] -= 1
    for cell in cells:
        for pin, net in cell["pins"].items():
            if net in base.ids and pin != cell["output"]:
                live[base.ids[net]] += 1
    dead = set()
    work = [base.comb_driver(base.sinks[key]) for key in changed]
    while work:
        instance = work.pop()
        if instance is None or instance in dead or instance in base.clock_cells:
            continue
        outputs = base.gate_outputs(instance)
        if any(live[index] > 0 for index in outputs):
            continue
        dead.add(instance)
        for index in outputs:
            dead.update(name for name, pin in base.loads[index] if name != PORT and base.cell(name).kind == "passive")
        for index in base.gate_inputs(instance):
            live[index] -= 1
            work.append(base.comb_driver(index))
    return sorted(dead)


# CHECK

def apply_patch(base, patch, library):
    netlist = base.netlist
    instances = dict(netlist.instances)
    added = set(patch["nets"])
    clash = sorted(added & set(base.ids))
    if clash:
        fail(f"patch net {clash[0]} is already a net of the base")

    def known(net, where):
        if net not in base.ids and net not in added:
            fail(f"{where} names net {net}, which is neither a base net nor a patch net")

    for cell in patch["cells"]:
        name, master = cell["name"], cell["master"]
        if name in instances:
            fail(f"patch cell {name} is already an instance")
        if library.get(master) is None or library[master].kind != "comb":
            fail(f"patch cell {name} is a {master}, which is no combinational cell")
        pins = set(library[master].inputs + library[master].outputs)
        if set(cell["pins"]) != pins:
            fail(f"patch cell {name} connects {sorted(cell['pins'])}, but {master} has {sorted(pins)}")
        for net in cell["pins"].values():
            known(net, f"patch cell {name}")
        instances[name] = (master, dict(cell["pins"]))
    for register in patch.get("registers", []):
        name, master = register["name"], register["master"]
        if name in instances:
            fail(f"patch register {name} is already an instance")
        if library.get(master) is None or not (library[master].register or is_clock_gate(library[master])):
            fail(f"patch register {name} is a {master}, which is no flip-flop or clock gate")
        pins = set(library[master].inputs + library[master].outputs)
        joined = {**register["pins"], **register.get("held", {})}
        if set(joined) != pins:
            fail(f"patch register {name} connects {sorted(joined)}, but {master} has {sorted(pins)}")
        for net in joined.values():
            known(net, f"patch register {name}")
        instances[name] = (master, joined)
    for connection in patch["connect"]:
        name, pin, net = connection["inst"], connection["pin"], connection["net"]
        if name not in netlist.instances or pin not in netlist.instances[name][1]:
            fail(f"patch reconnects {name}/{pin}, which the base does not have")
        known(net, f"reconnection of {name}/{pin}")
        master, pins = instances[name]
        instances[name] = (master, {**pins, pin: net})
    for name in patch["dead"]:
        if name not in netlist.instances:
            fail(f"dead cell {name} is not in the base")
        if base.cell(name).kind not in ("comb", "passive") or name in base.clock_cells:
            fail(f"dead cell {name} is a {netlist.instances[name][0]}, which must not be removed")
        del instances[name]

    patched = Netlist(f"{netlist.path} with {patch.get('path', 'the patch')}")
    patched.module = netlist.module
    patched.ports = netlist.ports
    patched.instances = instances
    circuit = Circuit(patched, library)
    lost = sorted(circuit.names[index] for index in circuit.undriven if circuit.names[index] not in
                  {base.names[old] for old in base.undriven})
    if lost:
        fail(f"net {lost[0]} has loads left but no driver after the dead cells are removed")
    return circuit


def check_patch(path, base, new, library, seed):
    try:
        with open(path) as handle:
            patch = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read patch {path}: {error}")
    for field in ("cells", "nets", "connect", "dead"):
        if field not in patch:
            fail(f"patch {path} has no {field!r}")
    patch["path"] = path
    patched = apply_patch(base, patch, library)
    comparison = Comparison(patched, new)
    differences = comparison.differences(seed, "check", CHECK_BATCHES)
    return differences, len(comparison.sinks)


# SPARE TYPES
# A gate whose type has no spare is rebuilt from the spare types: first a type of the same function and pins, else
# one of these networks. A number names the output of an earlier gate of the network.
NETWORKS = {
    "nand3": [("nand2", {"A": "A", "B": "B"}), ("nand2b", {"A_N": 0, "B": "C"})],
    "nand4": [("nand2", {"A": "A", "B": "B"}), ("nor2b", {"A": 0, "B_N": "C"}), ("nand2", {"A": 1, "B": "D"})],
    "nor3": [("nor2", {"A": "A", "B": "B"}), ("nor2b", {"A": "C", "B_N": 0})],
    "nor4": [("nor2", {"A": "A", "B": "B"}), ("nor2", {"A": "C", "B": "D"}), ("nand2", {"A": 0, "B": 1}),
             ("inv", {"A": 2})],
    "and2": [("nand2", {"A": "A", "B": "B"}), ("inv", {"A": 0})],
    "and3": [("nand2", {"A": "A", "B": "B"}), ("nor2b", {"A": 0, "B_N": "C"})],
    "and4": [("nand2", {"A": "A", "B": "B"}), ("nor2b", {"A": 0, "B_N": "C"}), ("nand2", {"A": 1, "B": "D"}),
             ("inv", {"A": 2})],
    "or2": [("nor2", {"A": "A", "B": "B"}), ("inv", {"A": 0})],
    "or3": [("nor2", {"A": "A", "B": "B"}), ("nand2b", {"A_N": "C", "B": 0})],
    "xor2": [("xnor2", {"A": "A", "B": "B"}), ("inv", {"A": 0})],
    "mux2": [("inv", {"A": "S"}), ("a22oi", {"A1": "A0", "A2": 0, "B1": "A1", "B2": "S"}), ("inv", {"A": 1})],
}


def type_name(master):
    return re.sub(r"^sg13g2_|_\d+$", "", master)


def network_masters(network, allowed):
    masters = []
    for kind, pins in network:
        found = sorted(master for master in allowed if type_name(master) == kind)
        if not found:
            return None
        masters.append(found[0])
    return masters


def network_matches(cell, network, masters, library):
    # Every input combination, one bit each, in one word.
    count = len(cell.inputs)
    mask = (1 << (1 << count)) - 1
    values = {}
    for position, pin in enumerate(cell.inputs):
        word = 0
        for row in range(1 << count):
            if row >> position & 1:
                word |= 1 << row
        values[pin] = word
    outputs = []
    for (kind, pins), master in zip(network, masters):
        gate = library[master]
        if set(pins) != set(gate.inputs) or len(gate.outputs) != 1:
            return False
        inputs = {pin: outputs[source] if isinstance(source, int) else values.get(source) for pin, source in pins.items()}
        if any(value is None for value in inputs.values()):
            return False
        outputs.append(evaluate(gate.functions[gate.outputs[0]], inputs, mask))
    return outputs[-1] == evaluate(cell.functions[cell.outputs[0]], values, mask)


def to_spare_types(patcher, library, allowed):
    cells = patcher.cells
    patcher.cells = []
    rebuilt = Counter()
    for cell in cells:
        master = cell["master"]
        gate = library[master]
        if master in allowed:
            patcher.cells.append(cell)
            continue
        same = sorted(other for other in allowed if library.get(other) is not None and library[other].kind == "comb"
                      and library[other].inputs == gate.inputs and library[other].outputs == gate.outputs
                      and network_matches(gate, [(type_name(other), {pin: pin for pin in gate.inputs})], [other], library))
        if same:
            patcher.cells.append({**cell, "master": same[0]})
            rebuilt[f"{master} as {same[0]}"] += 1
            continue
        network = NETWORKS.get(type_name(master))
        masters = network_masters(network, allowed) if network else None
        if masters is None or not network_matches(gate, network, masters, library):
            fail(f"patch cell {cell['name']} is a {master}, which has no spare and no network of spare types")
        outputs = []
        for step, ((kind, pins), part) in enumerate(zip(network, masters)):
            inputs = {pin: outputs[source] if isinstance(source, int) else cell["pins"][source]
                      for pin, source in pins.items()}
            if step < len(network) - 1:
                outputs.append(patcher.add_cell(part, inputs))
            else:
                output = library[part].outputs[0]
                patcher.cells.append({"name": cell["name"], "master": part, "pins": {**inputs, output: cell["pins"][cell["output"]]},
                                      "output": output})
        rebuilt[f"{master} as {' + '.join(masters)}"] += 1
    for number, cell in enumerate(patcher.cells):
        cell["name"] = f"eco_{number}"
    return rebuilt


# ADDED REGISTERS
# A register or clock gate that only the new netlist has joins the base with its inputs tied low, so that its output
# is a source of both. Its inputs then differ and are patched like any other sink.

def is_clock_gate(cell):
    return cell.kind == "boundary" and not cell.register and not cell.pad and cell.clocks and len(cell.outputs) == 1


def added_registers(base, new, library):
    added = []
    for name, (master, pins) in sorted(new.instances.items()):
        if name in base.instances:
            continue
        cell = library[master]
        if cell.kind == "boundary" and not cell.register and not is_clock_gate(cell):
            fail(f"new cell {name} is a {master}; a patch adds registers, clock gates and gates only")
        if cell.kind == "boundary":
            added.append(name)
    return added


def with_registers(base, new, names, library):
    extended = Netlist(f"{base.path} with the added registers")
    extended.module = base.module
    extended.ports = base.ports
    extended.instances = dict(base.instances)
    outputs = {}
    for number, name in enumerate(names):
        master, pins = new.instances[name]
        cell = library[master]
        if len(cell.outputs) != 1:
            fail(f"added register {name} is a {master} with {len(cell.outputs)} outputs")
        net = f"eco_net_reg_{number}"
        extended.instances[name] = (master, {**{pin: ZERO for pin in cell.inputs}, cell.outputs[0]: net})
        outputs[name] = (cell.outputs[0], net)
    return extended, outputs


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Functional ECO patch from a routed netlist to a new synthesized one")
    parser.add_argument("--base", required=True, help="routed netlist")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", required=True, action="append", help="Liberty file, repeated")
    parser.add_argument("--out", help="patch file to write")
    parser.add_argument("--verify", help="check this patch file against the new netlist and write nothing")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--detect-batches", type=int, default=DETECT_BATCHES,
                        help="batches of patterns that find changed sinks and cut points")
    parser.add_argument("--cones-only", action="store_true", help="copy every changed cone, with no one-gate fixes")
    parser.add_argument("--early", action="store_true",
                        help="of base nets of the same function, cut at the one of least logic depth")
    parser.add_argument("--cells", help="comma-separated gate types that the patch may use (the spare types)")
    arguments = parser.parse_args()
    if not arguments.out and not arguments.verify:
        parser.error("give --out or --verify")
    sys.setrecursionlimit(100000)
    start = time.time()
    if arguments.out and os.path.exists(arguments.out):
        os.remove(arguments.out)

    library = read_library(arguments.liberty)
    base_netlist = read_netlist(arguments.base, library)
    new_netlist = read_netlist(arguments.new, library)
    for netlist in (base_netlist, new_netlist):
        merged = merge_gate_copies(netlist, library)
        if merged:
            print(f"copies     {netlist.path}: {merged} clock gate copies taken as their originals")
    base = Circuit(base_netlist, library)
    new = Circuit(new_netlist, library)
    print(f"base       {arguments.base}: {len(base.netlist.instances)} cells, {len(base.names)} nets")
    print(f"new        {arguments.new}: {len(new.netlist.instances)} cells, {len(new.names)} nets")
    registers = added_registers(base_netlist, new_netlist, library)
    extended = base
    register_outputs = {}
    if registers:
        extended_netlist, register_outputs = with_registers(base_netlist, new_netlist, registers, library)
        extended = Circuit(extended_netlist, library)
    print(f"registers  {len(registers)} added" + "".join(f", {name}" for name in registers))
    comparison = Comparison(extended, new)
    skipped = len(set(extended.sinks) - set(new.sinks) - comparison.skipped)
    print(f"boundary   {len(comparison.keys)} common sources, {len(comparison.sinks)} sinks compared, "
          f"{skipped} base-only sinks and the {', '.join(SKIPPED_PORTS)} pads skipped, "
          f"{', '.join(sorted(HELD_PORTS))} held")

    patch_path = arguments.verify
    if not arguments.verify:
        # CHANGED SINKS
        detect_batches = arguments.detect_batches
        total = detect_batches * WIDTH
        changed = comparison.differences(arguments.seed, "detect", detect_batches)
        print(f"patterns   {total} in {detect_batches} biased batches")
        print(f"changed    {len(changed)} sink{'s' * (len(changed) != 1)}")
        for key in sorted(changed):
            print(f"  {key_text(key):60s} {changed[key]:8d} patterns differ")
        ports = [key for key in changed if key[0] == PORT]
        if ports:
            fail(f"output port {ports[0][1]} changed; a port cannot be reconnected")

        # CUT POINTS AND PATCH
        sinks = sorted(changed)
        cone_gates, cone_nets = new.cone([new.sinks[key] for key in sinks])
        equal, ones = comparison.classes(cone_nets, arguments.seed, "detect", detect_batches)
        patcher = Patcher(extended, new, equal, ones, total, arguments.early)
        connect = []
        added = {}
        simple = {}
        if not arguments.cones_only:
            extras = [(name, register_outputs[name][0]) for name in registers]
            simple = comparison.deltas([sink for sink in sinks if sink[0] not in registers], extras,
                                       arguments.seed, "detect", detect_batches)
        # Of a pair, the register that most sinks share goes into the shared AND gate.
        shared = Counter(key for form, extra, candidates in simple.values() if extra and len(extra) == 2 for key in extra)
        terms = {}
        for (instance, pin), (form, extra, candidates) in sorted(simple.items()):
            old = extended.names[extended.sinks[(instance, pin)]]
            term = extended.names[min(candidates, key=patcher.rank)]
            text = term
            if form == "or":
                second = term
                if extra and len(extra) == 2:
                    first, last = sorted(extra, key=lambda key: (-shared[key], key))
                    if (term, first) not in terms:
                        terms[(term, first)] = patcher.add_cell("sg13g2_and2_1",
                                                                {"A": term, "B": register_outputs[first[0]][1]})
                    term, second = terms[(term, first)], register_outputs[last[0]][1]
                    text = f"{text} & {first[0]} & {last[0]}"
                elif extra:
                    second = register_outputs[extra[0][0]][1]
                    text = f"{text} & {extra[0][0]}"
                net = patcher.add_cell("sg13g2_a21o_1", {"A1": term, "A2": second, "B1": old})
            else:
                net = patcher.add_cell("sg13g2_nor2b_1", {"A": term, "B_N": old})
            connect.append({"inst": instance, "pin": pin, "net": net})
            print(f"one gate   {instance}/{pin} = {old} {'|' if form == 'or' else '& !'} {text}")
        for name in registers:
            output, net = register_outputs[name]
            added[name] = {"name": name, "master": new.netlist.instances[name][0], "pins": {output: net},
                           "output": output, "choices": {}}
        for instance, pin in sinks:
            if (instance, pin) in simple:
                continue
            index = new.sinks[(instance, pin)]
            net = patcher.resolve(index, instance)
            if instance not in added:
                connect.append({"inst": instance, "pin": pin, "net": net})
                continue
            added[instance]["pins"][pin] = net
            # Clock and reset may come from any base net of the same function, so the layout can take a near one.
            if pin != "D" and net in extended.ids:
                added[instance]["choices"][pin] = sorted(extended.names[other] for other in equal.get(index, [])
                                                         if not extended.names[other].startswith("eco_net_"))
        # A held port (scan_en) reads the same as a tied-low input, so such a pin is joined by the layout to the
        # held port's own net near the cell.
        held_sources = {index for key, index in new.sources.items() if key in comparison.held}
        for name, register in added.items():
            for pin in sorted(set(new.cell(name).inputs) - set(register["pins"])):
                index = new.ids[new.pins(name)[pin]]
                while index not in held_sources and new.comb_driver(index) is not None \
                        and new.cell(new.comb_driver(index)).is_buffer():
                    index = new.gate_inputs(new.comb_driver(index))[0]
                if index not in held_sources or new.driver[index] not in extended.sources:
                    fail(f"added register {name}: input {pin} did not differ from a tied-low one")
                held_net = extended.names[extended.sources[new.driver[index]]]
                register["held"] = {**register.get("held", {}), pin: held_net}
        if arguments.cells:
            allowed = set(arguments.cells.split(","))
            unknown = sorted(master for master in allowed if master not in library)
            if unknown:
                fail(f"spare type {unknown[0]} is in no Liberty file")
            for change, count in sorted(to_spare_types(patcher, library, allowed).items()):
                print(f"spare type {count} {change}")
        dead = dead_cells(extended, [sink for sink in sinks if sink[0] not in added and sink not in simple],
                          patcher.cells)
        masters = Counter(cell["master"] for cell in patcher.cells)
        print(f"cone       {len(cone_gates)} cells in the new netlist behind the changed sinks")
        print(f"patch      {len(patcher.cells)} cell{'s' * (len(patcher.cells) != 1)}" + "".join(f", {count} {master}" for master, count in sorted(masters.items())))
        for connection in connect:
            print(f"  {connection['inst']}/{connection['pin']} <- {connection['net']}")
        for register in added.values():
            print(f"register   {register['name']} ({register['master']})")
            for pin, net in sorted(register["pins"].items()):
                choices = register["choices"].get(pin)
                print(f"  {pin:8s} {net}" + (f"  ({len(choices)} base nets of the same function)" if choices else ""))
            for pin, net in sorted(register.get("held", {}).items()):
                print(f"  {pin:8s} held port net {net}")
        print(f"dead       {len(dead)} cell{'s' * (len(dead) != 1)}" + (f": {' '.join(dead[:8])}" + (" ..." if len(dead) > 8 else "") if dead else ""))

        patch = {
            "base": arguments.base,
            "new": arguments.new,
            "changed_sinks": [{"inst": instance, "pin": pin} for instance, pin in sinks],
            "cells": patcher.cells,
            "registers": list(added.values()),
            "nets": patcher.nets + [net for output, net in register_outputs.values()],
            "connect": connect,
            "dead": dead,
        }
        # The patch is written under a temporary name and renamed only once the check has passed.
        patch_path = arguments.out + ".new"
        try:
            with open(patch_path, "w") as handle:
                json.dump(patch, handle, indent=2)
                handle.write("\n")
        except OSError as error:
            fail(f"cannot write {patch_path}: {error.strerror}")

    # PATCHED BASE AGAINST NEW
    differences, compared = check_patch(patch_path, base, new, library, arguments.seed)
    patterns = CHECK_BATCHES * WIDTH
    elapsed = time.time() - start
    if differences:
        for key in sorted(differences)[:10]:
            print(f"  {key_text(key):60s} {differences[key]:8d} patterns differ")
        print(f"check      FAIL: {len(differences)} of {compared} sinks differ over {patterns} fresh patterns ({elapsed:.0f} s)")
        if not arguments.verify:
            print(f"           the patch is left in {patch_path} and {arguments.out} is not written")
        sys.exit(1)
    print(f"check      pass: {compared} sinks equal over {patterns} fresh patterns")
    if not arguments.verify:
        os.replace(patch_path, arguments.out)
        print(f"written    {arguments.out}")
    print(f"time       {elapsed:.0f} s")


if __name__ == "__main__":
    main()
