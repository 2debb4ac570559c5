#!/usr/bin/env python3

import argparse
import collections
import fnmatch
import os
import re
import sys
import time

PROTECTED_CELLS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"]
DEFAULT_CONSTANTS = ["scan_en=0", "test_mode=0"]
DEFAULT_DEPTH = 2
CHAIN_LIMIT = 16

CONST0, CONST1, FLOATING = 0, 1, 2
PORT = -1


class CheckError(Exception):
    pass


# LIBERTY
LIBERTY_COMMENT = re.compile(r"/\*.*?\*/", re.S)
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+', re.S)
LIBERTY_GROUPS = {"library", "cell", "pin", "bus", "ff", "latch", "ff_bank", "latch_bank", "statetable",
                  "test_cell", "type", "memory"}


class Group:
    __slots__ = ("kind", "names", "attributes", "groups")

    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        text = text[1:-1]
    return text.replace("\\\n", " ").strip()


def parse_liberty(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise CheckError(f"cannot read Liberty {path}: {error.strerror}")
    tokens = LIBERTY_TOKEN.findall(LIBERTY_COMMENT.sub(" ", text))
    count = len(tokens)
    root = Group("file", [])
    stack = [(root, True)]
    position = 0

    def fail():
        nearby = " ".join(tokens[max(0, position - 5):position + 5])
        return CheckError(f"cannot parse Liberty {path} near token {position}: {nearby}")

    try:
        while position < count:
            token = tokens[position]
            if token == "}":
                stack.pop()
                if not stack:
                    raise fail()
                position += 1
                continue
            if token == ";":
                position += 1
                continue
            group, kept = stack[-1]
            following = tokens[position + 1]

            # simple attribute
            if following == ":":
                position += 2
                value = [tokens[position]]
                position += 1
                while (position < count and tokens[position] not in (";", "}")
                       and tokens[position + 1] not in (":", "(")):
                    value.append(tokens[position])
                    position += 1
                if position < count and tokens[position] == ";":
                    position += 1
                if kept:
                    group.attributes[token] = unquote(" ".join(value))
                continue

            # group or complex attribute
            if following != "(":
                raise fail()
            position += 2
            arguments, part = [], []
            while tokens[position] != ")":
                if tokens[position] == ",":
                    arguments.append("".join(part))
                    part = []
                else:
                    part.append(tokens[position])
                position += 1
            if part:
                arguments.append("".join(part))
            position += 1
            if position < count and tokens[position] == "{":
                position += 1
                child = Group(token, [unquote(argument) for argument in arguments])
                keep_child = kept and token in LIBERTY_GROUPS
                if keep_child:
                    group.groups.append(child)
                stack.append((child, keep_child))
            elif position < count and tokens[position] == ";":
                position += 1
    except IndexError:
        raise fail()
    if len(stack) != 1:
        raise CheckError(f"cannot parse Liberty {path}: unbalanced braces")
    return root


# BOOLEAN FUNCTIONS
EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^])")


def parse_expression(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"cannot parse function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "(":
            node = disjunction()
            if take() != ")":
                raise CheckError(f"unbalanced function '{text}'")
        elif token == "!":
            node = ("not", primary())
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and (token[0].isalpha() or token[0] == "_"):
            node = ("var", token)
        else:
            raise CheckError(f"cannot parse function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
            elif token is None or token in (")", "+", "|", "^", "'"):
                return node
            node = ("and", node, exclusive())

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    node = disjunction()
    if peek() is not None:
        raise CheckError(f"cannot parse function '{text}'")
    return node


def expression_variables(node, found=None):
    found = [] if found is None else found
    if node[0] == "var":
        if node[1] not in found:
            found.append(node[1])
    elif node[0] != "const":
        for child in node[1:]:
            expression_variables(child, found)
    return found


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# Bit r of table is the value for row r, where bit i of r is variable i.
class Function:
    __slots__ = ("variables", "table")

    def __init__(self, node):
        self.variables = expression_variables(node)
        if len(self.variables) > 12:
            raise CheckError(f"function of {len(self.variables)} inputs")
        self.table = 0
        for row in range(1 << len(self.variables)):
            values = {name: (row >> bit) & 1 for bit, name in enumerate(self.variables)}
            self.table |= evaluate(node, values) << row

    @classmethod
    def of(cls, text):
        return cls(parse_expression(text))


REDUCE_MEMO = {}


# The constant value (or None) and the variables the value still depends on, with fixed values (None where free).
def reduce_function(function, fixed):
    key = (function.table, len(function.variables), fixed)
    if key in REDUCE_MEMO:
        value, relevant = REDUCE_MEMO[key]
        return value, [function.variables[bit] for bit in relevant]
    free = [bit for bit, value in enumerate(fixed) if value is None]
    base = sum(1 << bit for bit, value in enumerate(fixed) if value == 1)
    rows = []
    for combination in range(1 << len(free)):
        row = base
        for position, bit in enumerate(free):
            if (combination >> position) & 1:
                row |= 1 << bit
        rows.append(row)
    table = function.table
    outputs = {(table >> row) & 1 for row in rows}
    if len(outputs) == 1:
        result = (outputs.pop(), ())
    else:
        relevant = tuple(bit for bit in free
                         if any(((table >> row) ^ (table >> (row ^ (1 << bit)))) & 1 for row in rows))
        result = (None, relevant)
    REDUCE_MEMO[key] = result
    return result[0], [function.variables[bit] for bit in result[1]]


# CELL MODELS
# A Liberty cell is logic, a clock gate, a flop, a latch or a macro.
class Cell:

    def __init__(self, group, types):
        self.name = group.names[0]
        self.kind = "logic"
        self.inputs = []
        self.outputs = []
        self.buses = {}
        self.functions = {}
        self.clock_pins = []
        self.data = []
        self.asynchronous = []
        self.clock_flags = set()
        self.gate_roles = {}
        self.group = group
        self.types = types
        self.built = False

    def bus_bits(self, bus):
        type_name = bus.attributes.get("bus_type")
        if type_name not in self.types:
            raise CheckError(f"{self.name}: bus {bus.names[0]} has no type '{type_name}'")
        first, last = self.types[type_name]
        step = -1 if first > last else 1
        return [f"{bus.names[0]}[{index}]" for index in range(first, last + step, step)]

    def build(self):
        if self.built:
            return
        self.built = True
        group = self.group
        pin_attributes = {}
        for pin in group.children("pin"):
            for name in pin.names:
                pin_attributes[name] = pin.attributes
        for bus in group.children("bus"):
            bits = self.bus_bits(bus)
            self.buses[bus.names[0]] = bits
            attributes = dict(bus.attributes)
            for pin in bus.children("pin"):
                for key in ("direction", "clock"):
                    if key in pin.attributes and key not in attributes:
                        attributes[key] = pin.attributes[key]
            for bit in bits:
                pin_attributes[bit] = attributes

        directions = {}
        for name, attributes in pin_attributes.items():
            direction = attributes.get("direction", "")
            if direction == "internal":
                continue
            if direction not in ("input", "output", "inout"):
                raise CheckError(f"{self.name}: pin {name} has direction '{direction}'")
            directions[name] = direction
            if attributes.get("clock", "false") == "true":
                self.clock_flags.add(name)

        if "clock_gating_integrated_cell" in group.attributes:
            self.kind = "gate"
        elif group.children("ff") or group.children("ff_bank"):
            self.kind = "flop"
        elif group.children("latch") or group.children("latch_bank"):
            self.kind = "latch"
        elif group.children("memory"):
            self.kind = "macro"
        elif group.children("statetable"):
            raise CheckError(f"{self.name}: state table outside a clock gate")

        for name, direction in directions.items():
            function = pin_attributes[name].get("function")
            if direction == "input" or (direction == "inout" and not function):
                self.inputs.append(name)
            else:
                self.outputs.append(name)
                if direction == "inout":
                    self.inputs.append(name)

        if self.kind == "logic":
            self.build_logic(pin_attributes)
        elif self.kind == "gate":
            self.build_gate(pin_attributes)
        elif self.kind in ("flop", "latch"):
            self.build_storage()
        else:
            self.build_macro()

    def build_logic(self, pin_attributes):
        for name in self.outputs:
            attributes = pin_attributes[name]
            if "function" not in attributes:
                raise CheckError(f"{self.name}: output {name} has no function")
            function = Function.of(attributes["function"])
            enable = Function.of(attributes["three_state"]) if "three_state" in attributes else None
            for variable in function.variables + (enable.variables if enable else []):
                if variable not in self.inputs:
                    raise CheckError(f"{self.name}: function of {name} names '{variable}', no input")
            self.functions[name] = (function, enable)

    def build_gate(self, pin_attributes):
        clock, enables, output = None, [], None
        for name, attributes in pin_attributes.items():
            if attributes.get("clock_gate_clock_pin") == "true":
                clock = name
            elif attributes.get("clock_gate_enable_pin") == "true" or attributes.get("clock_gate_test_pin") == "true":
                enables.append(name)
            elif attributes.get("clock_gate_out_pin") == "true":
                output = name
        if not clock or not enables or not output:
            raise CheckError(f"{self.name}: clock gate without clock, enable or output pin")
        # The gate's latch passes the enables while the clock is low, and the output follows the clock while
        # the latched value is high, so as a cone the gate is CLK and any enable.
        text = f"{clock}*({'+'.join(enables)})"
        self.functions[output] = (Function.of(text), None)
        self.gate_roles = {clock: "clock", **{name: "enable" for name in enables}}
        self.outputs = [output]

    def build_storage(self):
        kind = self.kind
        group_kind = "ff" if kind == "flop" else "latch"
        banks = self.group.children(group_kind) + self.group.children(group_kind + "_bank")
        if len(banks) != 1:
            raise CheckError(f"{self.name}: {len(banks)} {group_kind} groups")
        state = banks[0].attributes
        if kind == "flop":
            clock_text, data_text = state.get("clocked_on"), state.get("next_state")
        else:
            clock_text, data_text = state.get("enable"), state.get("data_in")
        if not clock_text or not data_text:
            raise CheckError(f"{self.name}: {kind} without clock or data")
        self.clock_pins = Function.of(clock_text).variables
        self.data = [Function.of(data_text)]
        self.asynchronous = [Function.of(state[key]) for key in ("clear", "preset") if key in state]
        for function in self.data + self.asynchronous:
            for variable in function.variables:
                if variable not in self.inputs:
                    raise CheckError(f"{self.name}: {kind} names '{variable}', no input")

    def build_macro(self):
        self.clock_pins = [name for name in self.inputs if name in self.clock_flags]
        if not self.clock_pins:
            # A macro Liberty without clock attributes: take the SRAM compiler's port clock names instead.
            self.clock_pins = [name for name in self.inputs if name in ("A_CLK", "B_CLK")]
        if not self.clock_pins:
            raise CheckError(f"{self.name}: macro without a clock pin")

    def pin_bits(self, pin):
        if pin in self.buses:
            return self.buses[pin]
        if pin in self.inputs or pin in self.outputs:
            return [pin]
        return None


def read_libraries(paths):
    cells = {}
    for path in paths:
        root = parse_liberty(path)
        for library in root.children("library"):
            types = {}
            for type_group in library.children("type"):
                attributes = type_group.attributes
                try:
                    types[type_group.names[0]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
                except (KeyError, ValueError):
                    raise CheckError(f"{path}: type {type_group.names[0]} without bit_from and bit_to")
            for cell in library.children("cell"):
                cells.setdefault(cell.names[0], Cell(cell, types))
    if not cells:
        raise CheckError("no cells in the Liberty files")
    return cells


def assign_cell():
    cell = Cell(Group("cell", ["assign"]), {})
    cell.built = True
    cell.inputs, cell.outputs = ["A"], ["Y"]
    cell.functions["Y"] = (Function.of("A"), None)
    return cell


# NETLIST
VERILOG_COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)|^\s*`[^\n]*", re.S | re.M)
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
BASED_NUMBER = re.compile(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)$")
DIRECTIONS = ("input", "output", "inout")
BEHAVIOURAL = {"always", "initial", "parameter", "localparam", "defparam", "function", "task", "generate",
               "specify", "genvar", "integer", "real", "event", "module"}
NET_KINDS = ("wire", "tri", "supply0", "supply1", "wand", "wor", "reg")


class Netlist:
    def __init__(self, cells):
        self.cells = cells
        self.net_names = ["1'b0", "1'b1", "(unconnected)"]
        self.net_ids = {}
        self.vectors = {}
        self.ports = {}
        self.supplies = {}
        self.instance_names = []
        self.instance_cells = []
        self.instance_pins = []
        self.unknown = collections.Counter()
        self.module = None

    def net(self, name):
        number = self.net_ids.get(name)
        if number is None:
            number = len(self.net_names)
            self.net_ids[name] = number
            self.net_names.append(name)
        return number

    def add_instance(self, cell, name, pins):
        self.instance_names.append(name)
        self.instance_cells.append(cell)
        self.instance_pins.append(pins)


class NetlistParser:
    def __init__(self, path, netlist):
        self.path = path
        self.netlist = netlist
        try:
            with open(path) as stream:
                text = stream.read()
        except OSError as error:
            raise CheckError(f"cannot read netlist {path}: {error.strerror}")
        self.tokens = VERILOG_TOKEN.findall(VERILOG_COMMENT.sub(" ", text))
        self.position = 0
        self.assigns = 0

    def fail(self, message):
        context = " ".join(self.tokens[max(0, self.position - 6):self.position + 6])
        raise CheckError(f"{self.path}: {message}, near '{context}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        if token is None:
            self.fail("unexpected end of file")
        self.position += 1
        return token

    def expect(self, token):
        if self.take() != token:
            self.position -= 1
            self.fail(f"expected '{token}'")

    def identifier(self):
        token = self.take()
        if token.startswith("\\"):
            return token[1:]
        if token[0].isalpha() or token[0] == "_":
            return token
        self.position -= 1
        self.fail("expected a name")

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.position -= 1
            self.fail("expected a number")
        return int(token)

    def range(self):
        if self.peek() != "[":
            return None
        self.take()
        first = self.number()
        self.expect(":")
        last = self.number()
        self.expect("]")
        return first, last

    def parse(self):
        while self.peek() is not None:
            if self.take() != "module":
                self.position -= 1
                self.fail("statement outside a module")
            if self.netlist.module is not None:
                self.fail("more than one module; the check takes a flat netlist")
            self.netlist.module = self.identifier()
            self.header()
            while self.peek() != "endmodule":
                self.statement()
            self.take()

    def header(self):
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                token = self.peek()
                if token in DIRECTIONS:
                    self.take()
                    self.declaration(token, header=True)
                elif token == ",":
                    self.take()
                else:
                    self.identifier()
            self.take()
        self.expect(";")

    def names_of(self, name, bounds):
        if bounds is None:
            return [name]
        first, last = bounds
        step = -1 if first > last else 1
        return [f"{name}[{index}]" for index in range(first, last + step, step)]

    def declaration(self, direction, header=False):
        while self.peek() in NET_KINDS or self.peek() == "signed":
            self.take()
        bounds = self.range()
        while True:
            name = self.identifier()
            if bounds is not None:
                self.netlist.vectors[name] = bounds
            for bit in self.names_of(name, bounds):
                self.netlist.ports[bit] = direction
                self.netlist.net(bit)
            if self.peek() != ",":
                break
            self.take()
            if header and self.peek() in DIRECTIONS + (")",):
                break
        if not header:
            self.expect(";")

    def statement(self):
        token = self.take()
        if token in DIRECTIONS:
            self.declaration(token)
        elif token in NET_KINDS:
            self.net_declaration(token)
        elif token in BEHAVIOURAL:
            self.position -= 1
            self.fail(f"'{token}' in a gate netlist")
        elif token == "assign":
            while True:
                self.assignment()
                if self.peek() != ",":
                    break
                self.take()
            self.expect(";")
        elif token[0].isalpha() or token[0] in "_\\":
            self.position -= 1
            self.instances()
        else:
            self.position -= 1
            self.fail("statement not understood")

    def net_declaration(self, kind):
        while self.peek() == "signed":
            self.take()
        bounds = self.range()
        while True:
            name = self.identifier()
            if bounds is not None:
                self.netlist.vectors[name] = bounds
            for bit in self.names_of(name, bounds):
                number = self.netlist.net(bit)
                if kind in ("supply0", "supply1"):
                    self.netlist.supplies[number] = int(kind[-1])
            if self.peek() == "=":
                self.take()
                self.connect_assign(self.names_of(name, bounds), self.expression())
            if self.peek() != ",":
                break
            self.take()
        self.expect(";")

    def assignment(self):
        target = self.expression()
        self.expect("=")
        self.connect_assign(None, self.expression(), target)

    def connect_assign(self, names, source, target=None):
        if target is None:
            target = [self.netlist.net(name) for name in names]
        if len(target) != len(source):
            self.fail(f"assignment of {len(source)} bits to {len(target)}")
        for left, right in zip(target, source):
            if left in (CONST0, CONST1, FLOATING):
                self.fail("assignment to a constant")
            self.assigns += 1
            self.netlist.add_instance(self.netlist.cells["$assign"], f"assign{self.assigns}", {"A": right, "Y": left})

    def instances(self):
        type_name = self.identifier()
        if self.peek() == "#":
            self.fail("instance with parameters")
        cell = self.netlist.cells.get(type_name)
        if cell is None:
            self.netlist.unknown[type_name] += 1
        else:
            cell.build()
        while True:
            name = self.identifier()
            if self.peek() == "[":
                self.fail("instance array")
            self.expect("(")
            pins = {}
            while self.peek() != ")":
                if self.take() != ".":
                    self.position -= 1
                    self.fail("connection by position")
                pin = self.identifier()
                self.expect("(")
                bits = [] if self.peek() == ")" else self.expression()
                self.expect(")")
                if self.peek() == ",":
                    self.take()
                if cell is not None:
                    self.connect(cell, name, pin, bits, pins)
            self.take()
            if cell is not None:
                self.netlist.add_instance(cell, name, pins)
            if self.peek() != ",":
                break
            self.take()
        self.expect(";")

    def connect(self, cell, instance, pin, bits, pins):
        names = cell.pin_bits(pin)
        if names is None:
            self.fail(f"{cell.name} has no pin {pin} (instance {instance})")
        if not bits:
            return
        if len(bits) != len(names):
            self.fail(f"{len(bits)} bits on {cell.name} pin {pin} of {len(names)} (instance {instance})")
        for name, net in zip(names, bits):
            pins[name] = net

    def expression(self):
        token = self.peek()
        if token is None:
            self.fail("unexpected end of file")
        if token == "{":
            self.take()
            if self.peek().isdigit() and self.tokens[self.position + 1] == "{":
                count = self.number()
                self.take()
                inner = self.concatenation_items()
                self.expect("}")
                self.expect("}")
                return inner * count
            bits = self.concatenation_items()
            self.expect("}")
            return bits
        if token[0].isdigit() or token[0] == "'":
            return self.constant(self.take())
        name = self.identifier()
        if self.peek() == "[":
            self.take()
            first = self.number()
            if self.peek() == ":":
                self.take()
                last = self.number()
                self.expect("]")
                return [self.netlist.net(bit) for bit in self.names_of(name, (first, last))]
            self.expect("]")
            return [self.netlist.net(f"{name}[{first}]")]
        if name in self.netlist.vectors:
            return [self.netlist.net(bit) for bit in self.names_of(name, self.netlist.vectors[name])]
        return [self.netlist.net(name)]

    def concatenation_items(self):
        bits = []
        while True:
            bits.extend(self.expression())
            if self.peek() != ",":
                return bits
            self.take()

    def constant(self, token):
        match = BASED_NUMBER.match(token)
        if not match:
            value = int(token)
            return [CONST1 if (value >> bit) & 1 else CONST0 for bit in range(31, -1, -1)]
        width, base, digits = match.groups()
        digits = digits.replace("_", "").lower()
        bits = []
        if base.lower() == "d":
            value = int(digits)
            bits = [CONST1 if (value >> bit) & 1 else CONST0 for bit in range(31, -1, -1)]
        else:
            size = {"b": 1, "o": 3, "h": 4}[base.lower()]
            for digit in digits:
                if digit in "xz?":
                    bits.extend([FLOATING] * size)
                else:
                    value = int(digit, 16)
                    bits.extend(CONST1 if (value >> bit) & 1 else CONST0 for bit in range(size - 1, -1, -1))
        if width:
            width = int(width)
            bits = ([CONST0] * max(0, width - len(bits)) + bits)[-width:]
        return bits


# DESIGN GRAPH
class Design:
    def __init__(self, netlist):
        self.netlist = netlist
        self.names = netlist.instance_names
        self.cells = netlist.instance_cells
        self.pins = netlist.instance_pins
        count = len(netlist.net_names)
        self.driver = [None] * count
        self.loads = [[] for _ in range(count)]
        self.value = {CONST0: 0, CONST1: 1}
        self.value.update(netlist.supplies)
        self.relevant = [None] * len(self.names)
        self.clocks = [None] * len(self.names)
        self.asynchronous = [None] * len(self.names)

        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[netlist.net_ids[port]] = (PORT, port)
        for instance, cell in enumerate(self.cells):
            pins = self.pins[instance]
            for pin in cell.outputs:
                net = pins.get(pin)
                if net is None or net in (CONST0, CONST1, FLOATING):
                    continue
                if self.driver[net] is not None:
                    raise CheckError(f"net {netlist.net_names[net]} has two drivers: "
                                     f"{self.describe_driver(net)} and {self.names[instance]}/{pin}")
                self.driver[net] = (instance, pin)
            for pin in cell.inputs:
                net = pins.get(pin)
                if net is not None:
                    self.loads[net].append((instance, pin))

    def describe_driver(self, net):
        instance, pin = self.driver[net]
        return f"port {pin}" if instance == PORT else f"{self.names[instance]}/{pin}"

    def fixed(self, instance, variables):
        pins = self.pins[instance]
        return tuple(self.value.get(pins.get(name, FLOATING)) for name in variables)

    # CONSTANTS
    def propagate_constants(self, constants):
        pending = collections.deque(range(len(self.names)))
        for net, value in constants.items():
            self.value[net] = value
        queued = set(pending)
        while pending:
            instance = pending.popleft()
            queued.discard(instance)
            cell = self.cells[instance]
            if cell.kind not in ("logic", "gate"):
                continue
            pins = self.pins[instance]
            for output, (function, enable) in cell.functions.items():
                net = pins.get(output)
                if net is None or net in self.value:
                    continue
                value, _ = reduce_function(function, self.fixed(instance, function.variables))
                if enable is not None:
                    enabled, _ = reduce_function(enable, self.fixed(instance, enable.variables))
                    if enabled != 0:
                        value = None
                if value is None:
                    continue
                self.value[net] = value
                for load, _ in self.loads[net]:
                    if load not in queued:
                        queued.add(load)
                        pending.append(load)

    # RELEVANT PINS
    def analyse(self):
        for instance, cell in enumerate(self.cells):
            if cell.kind in ("logic", "gate"):
                relevant = {}
                for output, (function, enable) in cell.functions.items():
                    pins = set(reduce_function(function, self.fixed(instance, function.variables))[1])
                    if enable is not None:
                        pins.update(reduce_function(enable, self.fixed(instance, enable.variables))[1])
                    relevant[output] = sorted(pins)
                self.relevant[instance] = relevant
            elif cell.kind in ("flop", "latch"):
                data = set()
                for function in cell.data:
                    data.update(reduce_function(function, self.fixed(instance, function.variables))[1])
                clear = set()
                for function in cell.asynchronous:
                    clear.update(reduce_function(function, self.fixed(instance, function.variables))[1])
                self.relevant[instance] = sorted(data)
                self.asynchronous[instance] = sorted(clear)
                self.clocks[instance] = [pin for pin in cell.clock_pins if self.is_traced(instance, pin)]
            else:
                self.relevant[instance] = [pin for pin in cell.inputs
                                           if pin not in cell.clock_pins and self.is_traced(instance, pin)]
                self.asynchronous[instance] = []
                self.clocks[instance] = [pin for pin in cell.clock_pins if self.is_traced(instance, pin)]

    def is_traced(self, instance, pin):
        return self.pins[instance].get(pin, FLOATING) not in self.value

    def is_element(self, instance):
        return self.cells[instance].kind in ("flop", "latch", "macro")

    def element_outputs(self, instance):
        pins = self.pins[instance]
        return [pins[pin] for pin in self.cells[instance].outputs if pin in pins]

    # FORWARD FROM THE RESET
    def forward(self, sources, through_elements):
        reached = set(sources)
        marked = set()
        pending = collections.deque(sources)
        while pending:
            net = pending.popleft()
            for instance, pin in self.loads[net]:
                cell = self.cells[instance]
                if cell.kind in ("logic", "gate"):
                    targets = [self.pins[instance][output] for output, pins in self.relevant[instance].items()
                               if pin in pins and output in self.pins[instance]]
                elif through_elements and pin in (self.asynchronous[instance] or ()):
                    marked.add(instance)
                    targets = self.element_outputs(instance)
                else:
                    continue
                for target in targets:
                    if target not in reached and target not in self.value:
                        reached.add(target)
                        pending.append(target)
        return reached, marked

    # BACKWARD THROUGH LOGIC
    # Elements, ports and clock gates reached from (net, origin) pairs. An origin is an element, a protected pin or
    # a clock gate's enable on the way from one of them.
    def backward(self, starts):
        origin_of = {}
        pending = collections.deque()
        for net, origin in starts:
            if net not in self.value and net not in origin_of:
                origin_of[net] = origin
                pending.append(net)
        elements, ports, gates = {}, set(), set()
        while pending:
            net = pending.popleft()
            origin = origin_of[net]
            driver = self.driver[net]
            if driver is None:
                raise CheckError(f"traced net {self.netlist.net_names[net]} has no driver "
                                 f"(reached from {self.describe_origin(origin)})")
            instance, pin = driver
            if instance == PORT:
                ports.add(pin)
                continue
            if self.is_element(instance):
                elements.setdefault(instance, origin)
                continue
            cell = self.cells[instance]
            if cell.kind == "gate":
                gates.add(instance)
            for source_pin in self.relevant[instance][pin]:
                source = self.pins[instance].get(source_pin, FLOATING)
                if source not in self.value and source not in origin_of:
                    if cell.gate_roles.get(source_pin) == "enable":
                        origin_of[source] = ("gate", instance, source_pin, origin)
                    else:
                        origin_of[source] = origin
                    pending.append(source)
        return elements, ports, gates

    def describe_origin(self, origin):
        if isinstance(origin, tuple):
            return f"{display_name(self.names[origin[1]])}/{origin[2]}"
        return display_name(self.names[origin])

    # Cells from net back to a port, through the nets of targets
    def route_to(self, net, targets):
        route = []
        seen = set()
        while net not in seen:
            seen.add(net)
            instance, pin = self.driver[net]
            if instance == PORT:
                route.append(f"port {pin}")
                return route
            route.append(display_name(self.names[instance]))
            following = [self.pins[instance][source] for source in self.relevant[instance][pin]
                         if self.pins[instance].get(source) in targets]
            if not following:
                return route
            net = following[0]
        return route


# NAMES
SYNTHESIS_SUFFIX = re.compile(r"\$_[A-Z0-9]+(?:_[A-Z0-9]+)*_$")


def display_name(name):
    return SYNTHESIS_SUFFIX.sub("", name)


def module_of(name):
    name = display_name(name)
    depth = 0
    cut = -1
    for position, character in enumerate(name):
        if character == "[":
            depth += 1
        elif character == "]":
            depth -= 1
        elif character == "." and depth == 0:
            cut = position
    return name[:cut] if cut > 0 else "(top)"


# CHECK
class Violation:
    def __init__(self, kind, level, element, cell, pin, path, module=None):
        self.kind = kind
        self.level = level
        self.element = element
        self.cell = cell
        self.pin = pin
        self.path = path
        self.module = module or module_of(element)


def parse_constants(items):
    constants = {}
    for item in items:
        port, separator, value = item.partition("=")
        if not separator or value not in ("0", "1"):
            raise CheckError(f"constant '{item}' is not PORT=0 or PORT=1")
        constants[port] = int(value)
    return constants


def default_libraries():
    flow, kit = os.environ.get("FLOW_HOME"), os.environ.get("PDK_ROOT")
    if not flow or not kit:
        raise CheckError("no --liberty given, and FLOW_HOME or PDK_ROOT is not set")
    platform = os.path.join(flow, "platforms", "ihp-sg13g2", "lib")
    macros = os.path.join(kit, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
    return [os.path.join(platform, "sg13g2_stdcell_slow_1p08V_125C.lib"),
            os.path.join(platform, "sg13g2_io_slow_1p08V_3p0V_125C.lib")] + \
        [os.path.join(macros, f"RM_IHPSG13_{size}_c2_bm_bist_slow_1p08V_125C.lib")
         for size in ("1P_256x64", "2P_256x32", "1P_256x48", "1P_64x64")]


class Check:
    def __init__(self, arguments):
        self.arguments = arguments
        self.lines = []
        self.violations = []

    def say(self, text=""):
        self.lines.append(text)

    def run(self):
        arguments = self.arguments
        started = time.monotonic()

        cells = read_libraries(arguments.liberty)
        cells["$assign"] = assign_cell()
        netlist = Netlist(cells)
        NetlistParser(arguments.netlist, netlist).parse()
        if netlist.module is None:
            raise CheckError(f"{arguments.netlist} holds no module")
        if netlist.unknown:
            listed = ", ".join(f"{name} ({count})" for name, count in sorted(netlist.unknown.items()))
            raise CheckError(f"cell types not in the Liberty files: {listed}")
        for port in (arguments.reset_port, arguments.clock_port):
            if port not in netlist.ports:
                raise CheckError(f"module {netlist.module} has no port {port}")
        design = Design(netlist)
        self.design = design
        loaded = time.monotonic()

        self.say(f"netlist    {arguments.netlist} (module {netlist.module})")
        kinds = collections.Counter(cell.kind for cell in design.cells if cell.name != "assign")
        assigns = len(design.cells) - sum(kinds.values())
        self.say(f"cells      {sum(kinds.values())}: {kinds['flop']} flops, {kinds['latch']} latches, "
                 f"{kinds['gate']} clock gates, {kinds['macro']} macros, {kinds['logic']} others"
                 + (f", {assigns} assigned bits" if assigns else ""))

        # constants
        constants = parse_constants(arguments.constant)
        seeds = {}
        notes = []
        for port, value in constants.items():
            if port in netlist.ports:
                seeds[netlist.net_ids[port]] = value
            else:
                notes.append(f"{port} is no port, so it is not held")
        design.propagate_constants(seeds)
        design.analyse()
        held = " ".join(f"{port}={value}" for port, value in constants.items() if port in netlist.ports)
        self.say(f"constants  {held or 'none'}, {len(design.value) - 2} nets constant"
                 + ("".join(f"; {note}" for note in notes)))

        # asynchronous elements
        # reset_logic holds the nets that the reset port reaches through logic alone. A protected or capture input
        # on one of them is a violation even where no asynchronous element stands on the way.
        reset_net = netlist.net_ids[arguments.reset_port]
        reset_logic, _ = design.forward([reset_net], through_elements=False)
        _, cleared = design.forward([reset_net], through_elements=True)
        self.cleared = cleared
        self.say(f"reset      {arguments.reset_port}: {len(cleared)} elements with an asynchronous clear or "
                 f"preset from it")

        # protected pins
        protected = []
        for pattern in arguments.protect:
            matched = [instance for instance, name in enumerate(design.names)
                       if design.cells[instance].name != "assign"
                       and (fnmatch.fnmatchcase(display_name(name), pattern)
                            or fnmatch.fnmatchcase(design.cells[instance].name, pattern))]
            if not matched:
                self.violations.append(Violation("no-match", "-", "-", "-", "-", f"pattern {pattern}",
                                                 module="(patterns)"))
            for instance in matched:
                if instance not in protected:
                    protected.append(instance)
        self.say(f"protected  {len(protected)} instances")
        starts = []
        for instance in protected:
            cell = design.cells[instance]
            traced = [pin for pin in cell.inputs if design.is_traced(instance, pin)]
            self.say(f"  {display_name(design.names[instance])}  {cell.name}  {len(traced)} of "
                     f"{len(cell.inputs)} inputs traced")
            starts.extend((design.pins[instance].get(pin, FLOATING), ("pin", instance, pin)) for pin in traced)

        # level 0
        self.level_of = {}
        self.parent = {}
        self.check_reset_logic(starts, reset_logic, 0)
        elements, ports, gates = design.backward(starts)
        levels = [self.enter(elements, 0)]
        gate_names = sorted(display_name(design.names[gate]) for gate in gates)
        self.say(f"clocks     protected pins reach ports {', '.join(sorted(ports)) or 'none'}; "
                 f"{len(gates)} clock gates in front of them" + (":" if gates else ""))
        for name in gate_names:
            self.say(f"  {name}")
        if arguments.clock_port not in ports:
            self.say(f"  note: the protected pins do not reach {arguments.clock_port}")

        # depth
        self.chain_registers = set()
        self.reset_registers = set()
        depth = self.find_depth(levels[0])
        self.check_enables_held(protected, gates)

        # levels 1 to k
        # An element clocked from another port changes only at that clock's edges, and its value reaches clk_core
        # through a crossing with its own rules (a synchronized toggle, with the data held until the next frame), so
        # the count of clk_core edges stops at it. It is still judged for an asynchronous clear.
        foreign = {}
        for level in range(1, depth + 1):
            starts = []
            for instance in levels[level - 1]:
                roots = self.clock_roots(instance)
                if roots and arguments.clock_port not in roots:
                    foreign[instance] = (level - 1, roots)
                    continue
                # The reset chain samples an asynchronously cleared synchronizer stage by design.
                if instance in self.chain_registers:
                    continue
                for pin in design.relevant[instance] + design.clocks[instance]:
                    starts.append((design.pins[instance].get(pin, FLOATING), instance))
            self.check_reset_logic(starts, reset_logic, level)
            elements, _, _ = design.backward(starts)
            levels.append(self.enter(elements, level))

        if foreign:
            self.say(f"crossings  {len(foreign)} elements clocked from other ports, not traced further:")
            grouped = collections.Counter((module_of(display_name(design.names[instance])), level,
                                           ", ".join(sorted(roots))) for instance, (level, roots) in foreign.items())
            for (module, level, roots), count in sorted(grouped.items()):
                self.say(f"  {module}  L{level}  {count}, clocked from {roots}")
        self.say("levels     level  elements  asynchronous")
        for level, members in enumerate(levels):
            count = sum(1 for item in members if item in cleared)
            self.say(f"           L{level:<5d} {len(members):8d}  {count:12d}")

        for level, members in enumerate(levels):
            for instance in sorted(members, key=lambda item: design.names[item]):
                if instance in cleared:
                    self.violations.append(Violation(
                        "async-element", level, display_name(design.names[instance]),
                        design.cells[instance].name, "-", self.path(instance)))
        finished = time.monotonic()
        self.say(f"time       {loaded - started:.1f} s to read, {finished - loaded:.1f} s to check")
        return self.report()

    # ENABLES HELD BY THE RESET CHAIN
    # The clears reach the memory side over a reset tree that no timing check follows through to the macros, so with
    # the chain's last register at 0 every protected enable pin and the enable of every clock gate in front of the
    # macros must be 0 by logic alone.
    def check_enables_held(self, protected, gates):
        design = self.design
        if not self.reset_registers:
            self.say("enables    no reset chain, so no enable is held")
            return
        saved = dict(design.value)
        seeds = {}
        for register in self.reset_registers:
            for pin in design.cells[register].outputs:
                net = design.pins[register].get(pin)
                if net is None:
                    continue
                if pin not in ("Q", "Q_N", "QN"):
                    raise CheckError(f"{design.cells[register].name}: output {pin} of a reset register is neither Q "
                                     f"nor its complement")
                seeds[net] = 0 if pin == "Q" else 1
        design.propagate_constants(seeds)
        held = design.value
        design.value = saved
        pins = []
        for instance in protected:
            for pin in design.cells[instance].inputs:
                if fnmatch.fnmatchcase(pin, self.arguments.enable_pin):
                    pins.append((instance, pin))
        for gate in sorted(gates):
            for pin, role in design.cells[gate].gate_roles.items():
                if role == "enable":
                    pins.append((gate, pin))
        loose = [(instance, pin) for instance, pin in pins if held.get(design.pins[instance].get(pin, FLOATING)) != 0]
        self.say(f"enables    {len(pins) - len(loose)} of {len(pins)} macro enables and clock gate enables held "
                 f"at 0 by {', '.join(sorted(display_name(design.names[item]) for item in self.reset_registers))}")
        for instance, pin in loose:
            self.violations.append(Violation("enable-free", 0, display_name(design.names[instance]),
                                             design.cells[instance].name, pin,
                                             f"{display_name(design.names[instance])}/{pin} is not 0 while the "
                                             f"reset chain is"))

    # Ports that reach an element's clock pins
    def clock_roots(self, instance):
        design = self.design
        starts = [(design.pins[instance].get(pin, FLOATING), instance) for pin in design.clocks[instance]]
        _, ports, _ = design.backward(starts)
        return ports

    def enter(self, elements, level):
        members = []
        for instance, origin in elements.items():
            if instance in self.level_of:
                continue
            self.level_of[instance] = level
            self.parent[instance] = origin
            members.append(instance)
        return members

    def check_reset_logic(self, starts, reset_logic, level):
        design = self.design
        seen = set()
        for net, origin in starts:
            if net not in reset_logic:
                continue
            if isinstance(origin, tuple):
                _, instance, pin = origin
                path = f"{display_name(design.names[instance])}/{pin}"
            else:
                instance = origin
                pin = next(pin for pin in design.relevant[instance] + design.clocks[instance]
                           if design.pins[instance].get(pin) == net)
                path = self.path(instance) + f"/{pin}"
            if (instance, pin) in seen:
                continue
            seen.add((instance, pin))
            route = design.route_to(net, reset_logic)
            self.violations.append(Violation(
                "async-net", level, display_name(design.names[instance]), design.cells[instance].name, pin,
                f"{path} <- {' <- '.join(route)}"))

    # Elements from the protected pin down to instance, with the clock gates whose enables were passed.
    def path(self, instance):
        design = self.design
        names = [display_name(design.names[instance])]
        origin = self.parent[instance]
        while True:
            if isinstance(origin, int):
                names.append(display_name(design.names[origin]))
                origin = self.parent[origin]
            elif origin[0] == "gate":
                names.append(f"{display_name(design.names[origin[1]])}/{origin[2]}")
                origin = origin[3]
            else:
                names.append(f"{display_name(design.names[origin[1]])}/{origin[2]}")
                break
        return " <- ".join(reversed(names))

    def find_depth(self, level0):
        design = self.design
        synchronous = [instance for instance in level0
                       if instance not in self.cleared and design.asynchronous[instance]]
        if not synchronous:
            self.say(f"depth      k = {DEFAULT_DEPTH}, taken by default: no element of L0 has a reset "
                     f"that is not asynchronous")
            return DEFAULT_DEPTH

        drivers = collections.Counter()
        direct_ports = collections.Counter()
        for instance in synchronous:
            starts = [(design.pins[instance][pin], instance) for pin in design.asynchronous[instance]]
            elements, ports, _ = design.backward(starts)
            for element in elements:
                drivers[element] += 1
            for port in ports:
                direct_ports[port] += 1

        chains = []
        for port, count in sorted(direct_ports.items()):
            chains.append((0, f"port {port}", count))
        for register, count in sorted(drivers.items(), key=lambda item: design.names[item[0]]):
            length, names = self.chain(register)
            chains.append((length, names, count))
            if length is not None:
                self.reset_registers.add(register)
        ended = [chain for chain in chains if chain[0] is not None]
        if ended:
            depth = min(chain[0] for chain in ended)
            lengths = sorted({chain[0] for chain in ended})
            self.say(f"depth      k = {depth}, the shortest reset chain on the asynchronous pins of "
                     f"{len(synchronous)} L0 elements (chain lengths {', '.join(map(str, lengths))})")
        else:
            depth = DEFAULT_DEPTH
            self.say(f"depth      k = {depth}, taken by default: no reset chain of L0 ends at an asynchronous "
                     f"element or a port")
        for length, names, count in chains:
            shown = f"no end within {CHAIN_LIMIT} registers" if length is None else f"{length} registers"
            self.say(f"  {names}: {shown}, clears {count} L0 elements")
        return depth

    # Registers from register back through their D inputs to an asynchronous element or a port
    def chain(self, register):
        design = self.design
        depth = {register: 1}
        parent = {register: None}
        frontier = [register]

        def names(last, tail):
            found = []
            while last is not None:
                found.append(display_name(design.names[last]))
                self.chain_registers.add(last)
                last = parent[last]
            return " <- ".join(reversed(found)) + tail

        while frontier and depth[frontier[0]] <= CHAIN_LIMIT:
            following = []
            for item in frontier:
                if item in self.cleared:
                    text = names(item, " (asynchronous)")
                    self.chain_registers.discard(item)
                    return depth[item] - 1, text
                starts = [(design.pins[item][pin], item) for pin in design.relevant[item]]
                elements, ports, _ = design.backward(starts)
                if ports:
                    return depth[item], names(item, f" <- port {sorted(ports)[0]}")
                for element in elements:
                    if element not in depth:
                        depth[element] = depth[item] + 1
                        parent[element] = item
                        following.append(element)
            frontier = sorted(following, key=lambda item: item in self.cleared, reverse=True)
        return None, names(register, "")

    def report(self):
        violations = self.violations
        if self.arguments.out:
            directory = os.path.dirname(self.arguments.out)
            if directory:
                os.makedirs(directory, exist_ok=True)
            with open(self.arguments.out, "w") as stream:
                stream.write("kind\tlevel\tmodule\telement\tcell\tpin\tpath\n")
                for item in violations:
                    stream.write(f"{item.kind}\t{item.level}\t{item.module}\t{item.element}\t{item.cell}\t"
                                 f"{item.pin}\t{item.path}\n")

        kinds = collections.Counter(item.kind for item in violations)
        self.say("violations " + (", ".join(f"{kinds[kind]} {kind}" for kind in
                                           ("async-element", "async-net", "enable-free", "no-match") if kinds[kind]) or "none"))
        by_module = collections.defaultdict(list)
        for item in violations:
            by_module[item.module].append(item)
        for module in sorted(by_module):
            items = by_module[module]
            levels = collections.Counter(item.level for item in items)
            shown = ", ".join(f"L{level} {count}" if level != "-" else str(count)
                              for level, count in sorted(levels.items(), key=lambda pair: str(pair[0])))
            self.say(f"  {module}  {len(items)} ({shown})")
            for item in sorted(items, key=lambda entry: (str(entry.level), entry.element)):
                level = f"L{item.level}" if item.level != "-" else "-"
                self.say(f"    {level:3s} {item.kind:13s} {item.element}  {item.path}")
        for line in self.lines:
            print(line)
        if violations:
            print(f"RESET REACH FAIL: {len(violations)} violations")
            return 1
        print("RESET REACH PASS")
        return 0


def main():
    parser = argparse.ArgumentParser(
        description="Registers and logic within k clock edges of the protected SRAM pins must not be cleared "
                    "asynchronously by the reset port.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append")
    parser.add_argument("--protect", action="append", help="instance name or cell name pattern")
    parser.add_argument("--constant", action="append", help="PORT=VALUE in function mode")
    parser.add_argument("--reset-port", default="rst_n")
    parser.add_argument("--clock-port", default="clk_core")
    parser.add_argument("--enable-pin", default="?_MEN", help="pattern of the protected macros' enable pins")
    parser.add_argument("--out", help="violation table (TSV)")
    arguments = parser.parse_args()
    arguments.protect = arguments.protect or PROTECTED_CELLS
    arguments.constant = arguments.constant or DEFAULT_CONSTANTS
    try:
        arguments.liberty = arguments.liberty or default_libraries()
        return Check(arguments).run()
    except CheckError as error:
        print(f"RESET REACH ERROR: {error}")
        return 2
    except RecursionError:
        print("RESET REACH ERROR: function nested too deeply")
        return 2


if __name__ == "__main__":
    sys.exit(main())
