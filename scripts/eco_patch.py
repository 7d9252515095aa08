#!/usr/bin/env python3
"""Logic patch of a metal-only ECO: spare-cell gates that make a routed netlist match a resynthesised one."""

import argparse
import functools
import glob
import gzip
import itertools
import json
import os
import random
import re
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_GROUPS = ("AO", "OA", "INVBUF", "SIMPLE", "SEQ")
KIT_FLAVORS = ("RVT", "LVT", "SLVT")
GATE_COPY = re.compile(r"(_copy\d+|_gate\d*)$")
REUSE_DEPTH = 2
REUSE_NETS = 4
REUSE_GATES = 2


class Unusable(Exception):
    pass


class Failed(Exception):
    pass


class OutOfTime(Exception):
    def __init__(self, gates):
        super().__init__(gates)
        self.gates = gates


def open_text(path):
    path = Path(path)
    if not path.is_file():
        raise Unusable(f"missing file {path}")
    return gzip.open(path, "rt", errors="replace") if path.suffix == ".gz" else open(path, errors="replace")


# Boolean expressions of Liberty

EXPR_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\].]*)|([01])|(.))")


def parse_function(text):
    tokens = []
    for match in EXPR_TOKEN.finditer(text.strip()):
        name, const, other = match.groups()
        if name:
            tokens.append(("var", name))
        elif const:
            tokens.append(("const", int(const)))
        elif other and not other.isspace():
            tokens.append(("op", other))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", None)

    def take():
        nonlocal position
        token = peek()
        position += 1
        return token

    def starts_operand(token):
        return token[0] in ("var", "const") or token == ("op", "!") or token == ("op", "(")

    def unary():
        token = take()
        if token == ("op", "!"):
            node = ("not", unary())
        elif token == ("op", "("):
            node = expr_or()
            if take() != ("op", ")"):
                raise Unusable(f"unbalanced function {text!r}")
        elif token[0] in ("var", "const"):
            node = token
        else:
            raise Unusable(f"unparsed function {text!r}")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def expr_xor():
        node = unary()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, unary())
        return node

    def expr_and():
        node = expr_xor()
        while True:
            if peek() in (("op", "*"), ("op", "&")):
                take()
            elif not starts_operand(peek()):
                return node
            node = ("and", node, expr_xor())

    def expr_or():
        node = expr_and()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            node = ("or", node, expr_and())
        return node

    node = expr_or()
    if position != len(tokens):
        raise Unusable(f"unparsed function {text!r}")
    return node


def expr_vars(node, found=None):
    found = [] if found is None else found
    if node[0] == "var":
        if node[1] not in found:
            found.append(node[1])
    elif node[0] != "const":
        for child in node[1:]:
            expr_vars(child, found)
    return found


def python_expr(node, names):
    kind = node[0]
    if kind == "var":
        return names[node[1]]
    if kind == "const":
        return "M" if node[1] else "0"
    if kind == "not":
        return f"(M ^ {python_expr(node[1], names)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_expr(node[1], names)} {operator} {python_expr(node[2], names)})"


def compile_function(node, args):
    """Function of bit-parallel words: f(M, *args), M being the all-ones word."""
    names = {arg: f"a{index}" for index, arg in enumerate(args)}
    params = ", ".join(["M"] + [f"a{index}" for index in range(len(args))])
    return eval(f"lambda {params}: {python_expr(node, names)}")


def substitute(node, nodes):
    """Variables replaced by expressions, with double negations taken out."""
    kind = node[0]
    if kind == "var":
        return nodes.get(node[1], node)
    if kind == "const":
        return node
    if kind == "not":
        inner = substitute(node[1], nodes)
        return inner[1] if inner[0] == "not" else ("not", inner)
    return (kind,) + tuple(substitute(child, nodes) for child in node[1:])


def render(node, names):
    kind = node[0]
    if kind == "var":
        return names.get(node[1], node[1])
    if kind == "const":
        return str(node[1])
    if kind == "not":
        inner = render(node[1], names)
        return "!" + inner if node[1][0] in ("var", "const", "not") else f"!({inner})"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    parts = []
    for child in node[1:]:
        text = render(child, names)
        if child[0] not in ("var", "const", "not") and child[0] != kind:
            text = f"({text})"
        parts.append(text)
    return operator.join(parts)


# Liberty

class Pin:
    def __init__(self, name, bus=False):
        self.name = name
        self.bus = bus
        self.direction = None
        self.function = None
        self.clock = False
        self.gate_enable = False
        self.gate_test = False
        self.bus_type = None
        self.bits = [name]


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.storage = []
        self.icg = False
        self.memory = False
        self.kind = None

    def inputs(self):
        return [pin for pin in self.pins.values() if pin.direction == "input"]

    def outputs(self):
        return [pin for pin in self.pins.values() if pin.direction == "output"]


GROUP = re.compile(r"\s*(\w+)\s*\(([^()]*)\)\s*\{")
ATTRIBUTE = re.compile(r"\s*(\w+)\s*:\s*(\"(?:[^\"\\]|\\.)*\"|[^;{}]*?)\s*(?:;|$)")
SKIP = re.compile(r"[^;{}]*[;{}]?")
STORAGE_ATTRIBUTES = ("next_state", "clocked_on", "clear", "preset", "data_in", "enable")


def read_liberty(path, cells, types):
    stack = []
    in_comment = False
    with open_text(path) as file:
        for line in file:
            if in_comment or "/*" in line:
                kept = []
                rest = line
                while rest:
                    if in_comment:
                        end = rest.find("*/")
                        if end < 0:
                            rest = ""
                        else:
                            in_comment = False
                            rest = rest[end + 2:]
                    else:
                        start = rest.find("/*")
                        if start < 0:
                            kept.append(rest)
                            rest = ""
                        else:
                            kept.append(rest[:start])
                            in_comment = True
                            rest = rest[start + 2:]
                line = " ".join(kept)
            if "{" not in line and "}" not in line and ":" not in line:
                continue
            position = 0
            length = len(line)
            while position < length:
                if line[position].isspace():
                    position += 1
                    continue
                if line[position] == "}":
                    if not stack:
                        raise Unusable(f"{path}: unbalanced braces")
                    stack.pop()
                    position += 1
                    continue
                match = GROUP.match(line, position)
                if match:
                    argument = match.group(2).strip().strip('"')
                    stack.append(open_group(match.group(1), argument, stack, cells, types))
                    position = match.end()
                    continue
                match = ATTRIBUTE.match(line, position)
                if match and match.end() > position:
                    set_attribute(stack, match.group(1), match.group(2).strip().strip('"'))
                    position = match.end()
                    continue
                match = SKIP.match(line, position)
                if match.group(0).endswith("{"):
                    stack.append(("other", None))
                position = max(match.end(), position + 1)
    if stack:
        raise Unusable(f"{path}: group {stack[-1][0]} is not closed")


def open_group(kind, arg, stack, cells, types):
    parent = stack[-1] if stack else ("top", None)
    if kind == "type" and parent[0] == "library":
        types[arg] = {}
        return ("type", types[arg])
    if kind == "cell" and parent[0] == "library":
        cell = Cell(arg)
        cells[arg] = cell
        return ("cell", cell)
    if parent[0] == "cell":
        cell = parent[1]
        if kind in ("pin", "bus"):
            pin = Pin(arg, bus=kind == "bus")
            cell.pins[arg] = pin
            return ("pin", pin)
        if kind in ("ff", "latch"):
            names = [name.strip() for name in arg.split(",")]
            storage = {"kind": kind, "vars": names}
            cell.storage.append(storage)
            return ("storage", storage)
        if kind == "memory":
            cell.memory = True
    if kind == "library":
        return ("library", None)
    return ("other", None)


def set_attribute(stack, name, value):
    if not stack:
        return
    kind, target = stack[-1]
    if kind == "pin":
        if name == "direction":
            target.direction = value
        elif name == "function":
            target.function = value
        elif name == "clock":
            target.clock = value == "true"
        elif name == "clock_gate_enable_pin":
            target.gate_enable = value == "true"
        elif name == "clock_gate_test_pin":
            target.gate_test = value == "true"
        elif name == "bus_type":
            target.bus_type = value
    elif kind == "storage" and name in STORAGE_ATTRIBUTES:
        target[name] = value
    elif kind == "type":
        target[name] = value
    elif kind == "cell" and name == "clock_gating_integrated_cell":
        target.icg = True


def load_liberty(paths):
    cells = {}
    types = {}
    for path in paths:
        library_cells = {}
        read_liberty(path, library_cells, types)
        for cell in library_cells.values():
            for pin in cell.pins.values():
                if pin.bus:
                    spec = types.get(pin.bus_type)
                    if not spec or "bit_from" not in spec or "bit_to" not in spec:
                        raise Unusable(f"{path}: bus {cell.name}/{pin.name} has no usable bus_type")
                    first, last = int(spec["bit_from"]), int(spec["bit_to"])
                    step = 1 if last >= first else -1
                    pin.bits = [f"{pin.name}[{bit}]" for bit in range(first, last + step, step)]
            classify(cell)
        cells.update(library_cells)
    return cells


def classify(cell):
    outputs = cell.outputs()
    if cell.storage:
        cell.kind = "ff" if cell.storage[0]["kind"] == "ff" else "latch"
        storage = cell.storage[0]
        key = "next_state" if cell.kind == "ff" else "data_in"
        if key not in storage:
            raise Unusable(f"{cell.name}: {cell.kind} group without {key}")
    elif cell.icg:
        cell.kind = "icg"
    elif not outputs:
        cell.kind = "physical"
    elif cell.memory or any(pin.function is None for pin in outputs):
        cell.kind = "macro"
    else:
        cell.kind = "logic"


def default_liberty():
    flow = os.environ.get("FLOW_HOME")
    if not flow:
        raise Unusable("FLOW_HOME is not set and no --liberty was given")
    folder = Path(flow) / "platforms" / "asap7" / "lib" / "NLDM"
    paths = []
    for group in KIT_GROUPS:
        for flavor in KIT_FLAVORS:
            found = sorted(glob.glob(str(folder / f"asap7sc7p5t_{group}_{flavor}_TT_nldm_*.lib*")))
            if not found:
                raise Unusable(f"no {group} {flavor} TT library in {folder}")
            paths.append(found[-1])
    views = sorted(glob.glob(str(ROOT / "build" / "views" / "*.lib")))
    if not views:
        raise Unusable(f"no macro views in {ROOT / 'build' / 'views'}")
    return paths + views


# Verilog netlist

VERILOG_COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)
VERILOG_TOKEN = re.compile(r"\\(\S+)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|([A-Za-z_][\w$]*)"
                           r"|([()\[\]{}:;,.=#])|(\S)")


def tokenize(text, path):
    tokens = []
    for escaped, number, name, punct, other in VERILOG_TOKEN.findall(VERILOG_COMMENT.sub(" ", text)):
        if escaped or name:
            tokens.append(("name", escaped or name))
        elif number:
            tokens.append(("number", number))
        elif punct:
            tokens.append(("punct", punct))
        else:
            raise Unusable(f"{path}: unreadable character {other!r}")
    return tokens


def constant_bits(text):
    width, _, rest = text.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    bits_per = {"b": 1, "o": 3, "h": 4}.get(base)
    if bits_per is None:
        value = int(digits)
        count = int(width) if width else 32
        return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(count))]
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits += ["1'bx"] * bits_per
        else:
            bits += [f"1'b{bit}" for bit in format(int(digit, 16), f"0{bits_per}b")]
    count = int(width) if width else len(bits)
    bits = ["1'b0"] * max(0, count - len(bits)) + bits
    return bits[-count:]


class Netlist:
    def __init__(self, path, top="ffe"):
        self.path = str(path)
        with open_text(path) as file:
            tokens = tokenize(file.read(), path)
        self.tokens = tokens
        self.position = 0
        self.modules = []
        self.ports = []
        self.ranges = {}
        self.instances = []
        self.assigns = []
        found = False
        while self.position < len(tokens):
            kind, value = self.take()
            if (kind, value) != ("name", "module"):
                raise Unusable(f"{path}: expected module, found {value!r}")
            name = self.take()[1]
            self.modules.append(name)
            if name == top:
                self.module_body()
                found = True
            else:
                self.skip_module()
        if not found:
            raise Unusable(f"{path}: no module {top}")
        defined = set(self.modules)
        for master, instance, _ in self.instances:
            if master in defined:
                raise Unusable(f"{path}: {instance} is an instance of module {master}; the netlist must be flat")
        del self.tokens

    def take(self):
        if self.position >= len(self.tokens):
            raise Unusable(f"{self.path}: unexpected end of file")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("end", None)

    def expect(self, value):
        token = self.take()
        if token[1] != value:
            raise Unusable(f"{self.path}: expected {value!r}, found {token[1]!r} (token {self.position})")

    def skip_module(self):
        while self.take() != ("name", "endmodule"):
            pass

    def module_body(self):
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                token = self.take()
                if token[1] in ("input", "output", "inout"):
                    raise Unusable(f"{self.path}: port declarations in the module header are not read")
            self.take()
        self.expect(";")
        while True:
            kind, value = self.take()
            if value == "endmodule":
                return
            if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(value)
            elif value == "assign":
                self.assignment()
            elif kind == "name":
                self.instance(value)
            else:
                raise Unusable(f"{self.path}: unexpected {value!r} (token {self.position})")

    def bus_range(self):
        if self.peek()[1] != "[":
            return None
        self.take()
        first = int(self.take()[1])
        self.expect(":")
        last = int(self.take()[1])
        self.expect("]")
        return first, last

    def declaration(self, keyword):
        if self.peek()[1] in ("wire", "reg"):
            self.take()
        span = self.bus_range()
        while True:
            name = self.take()[1]
            if span:
                self.ranges[name] = span
            if keyword in ("input", "output", "inout"):
                self.ports.append((keyword, name))
            elif keyword in ("supply0", "supply1"):
                self.assigns.append(([name], [f"1'b{keyword[-1]}"]))
            if self.peek()[1] == "=":
                self.take()
                self.assigns.append((("ref", name, None), self.expression()))
            token = self.take()[1]
            if token == ";":
                return
            if token != ",":
                raise Unusable(f"{self.path}: unexpected {token!r} in a declaration")

    def assignment(self):
        while True:
            left = self.expression()
            self.expect("=")
            self.assigns.append((left, self.expression()))
            token = self.take()[1]
            if token == ";":
                return
            if token != ",":
                raise Unusable(f"{self.path}: unexpected {token!r} in an assign")

    def expression(self):
        kind, value = self.take()
        if value == "{":
            parts = []
            while True:
                if self.peek()[0] == "number" and self.tokens[self.position + 1][1] == "{":
                    count = int(self.take()[1])
                    self.take()
                    inner = self.expression()
                    self.expect("}")
                    parts.append(("repeat", count, inner))
                else:
                    parts.append(self.expression())
                token = self.take()[1]
                if token == "}":
                    return ("concat", parts)
                if token != ",":
                    raise Unusable(f"{self.path}: unexpected {token!r} in a concatenation")
        if kind == "number":
            return ("const", value)
        if kind == "name":
            select = None
            if self.peek()[1] == "[":
                self.take()
                first = int(self.take()[1])
                last = first
                if self.peek()[1] == ":":
                    self.take()
                    last = int(self.take()[1])
                self.expect("]")
                select = (first, last)
            return ("ref", value, select)
        raise Unusable(f"{self.path}: unexpected {value!r} in an expression")

    def instance(self, master):
        if self.peek()[1] == "#":
            raise Unusable(f"{self.path}: parameters of {master} are not read")
        name = self.take()[1]
        self.expect("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.take()[1] != ".":
                raise Unusable(f"{self.path}: {name} connects by position")
            pin = self.take()[1]
            self.expect("(")
            pins[pin] = None if self.peek()[1] == ")" else self.expression()
            self.expect(")")
            if self.peek()[1] == ",":
                self.take()
        self.take()
        self.expect(";")
        self.instances.append((master, name, pins))

    def bits(self, expr):
        kind = expr[0]
        if kind == "const":
            return constant_bits(expr[1]) if "'" in expr[1] else constant_bits(f"32'd{expr[1]}")
        if kind == "concat":
            return [bit for part in expr[1] for bit in self.bits(part)]
        if kind == "repeat":
            return self.bits(expr[2]) * expr[1]
        name, select = expr[1], expr[2]
        span = self.ranges.get(name)
        if select is None:
            if span is None:
                return [name]
            first, last = span
        else:
            first, last = select
            if span is None:
                raise Unusable(f"{self.path}: {name} is selected but declared without a range")
        step = 1 if last >= first else -1
        return [f"{name}[{bit}]" for bit in range(first, last + step, step)]

    def port_bits(self):
        found = []
        for direction, name in self.ports:
            for bit in self.bits(("ref", name, None)):
                found.append((direction, bit))
        return found


# Design model: nets, gates in evaluation order, cut points and compare items

class Gate:
    __slots__ = ("instance", "master", "pin", "function", "node", "pins", "inputs", "output", "role")

    def __init__(self, instance, master, pin, function, node, pins, inputs, output, role):
        self.instance = instance
        self.master = master
        self.pin = pin
        self.function = function
        self.node = node
        self.pins = pins
        self.inputs = inputs
        self.output = output
        self.role = role


class Item:
    __slots__ = ("key", "kind", "instance", "master", "function", "pins", "inputs")

    def __init__(self, key, kind, instance, master, function, pins, inputs):
        self.key = key
        self.kind = kind
        self.instance = instance
        self.master = master
        self.function = function
        self.pins = pins
        self.inputs = inputs


def role_of(node, args):
    if node[0] == "const":
        return "tie"
    if node == ("var", args[0]) and len(args) == 1:
        return "buffer"
    if node == ("not", ("var", args[0])) and len(args) == 1:
        return "inverter"
    return "logic"


def storage_polarity(node, args):
    """1 when the first ff variable holds the complement of the stored data, as IQN of DFFHQN does."""
    function = compile_function(node, args)
    return function(1, *[0] * len(args)) & 1


@functools.lru_cache(maxsize=None)
def logic_model(cell):
    found = []
    for pin in cell.outputs():
        node = parse_function(pin.function)
        args = expr_vars(node)
        found.append((pin.name, node, args, compile_function(node, args), role_of(node, args)))
    return found


@functools.lru_cache(maxsize=None)
def register_model(cell):
    """Output functions of the state S, and next S, both in the polarity of the data."""
    storage = cell.storage[0]
    state_vars = storage["vars"]
    if cell.kind == "ff":
        node = parse_function(storage["next_state"])
    else:
        enable = parse_function(storage["enable"])
        node = ("or", ("and", enable, parse_function(storage["data_in"])),
                ("and", ("not", enable), ("var", state_vars[0])))
    args = [arg for arg in expr_vars(node) if arg not in state_vars]
    flip = "M" if storage_polarity(node, args + state_vars) else "0"
    substitute = {state_vars[0]: f"(S ^ {flip})"}
    if len(state_vars) > 1:
        substitute[state_vars[1]] = f"(M ^ S ^ {flip})"
    outputs = []
    for pin in cell.outputs():
        out_node = parse_function(pin.function)
        outputs.append((pin.name, out_node, eval(f"lambda M, S: {python_expr(out_node, substitute)}")))
    names = {**substitute, **{arg: f"a{index}" for index, arg in enumerate(args)}}
    params = "".join(f", a{index}" for index in range(len(args)))
    item_function = eval(f"lambda M, S{params}: {flip} ^ {python_expr(node, names)}")
    extras = []
    for extra in ("clear", "preset"):
        if extra in storage:
            extra_node = parse_function(storage[extra])
            extra_args = expr_vars(extra_node)
            extras.append((extra, extra_args, compile_function(extra_node, extra_args)))
    return outputs, args, item_function, extras


class Design:
    def __init__(self, netlist, cells, label):
        self.label = label
        self.netlist = netlist
        self.index = {}
        self.names = []
        self.driver = []
        self.gates = []
        self.items = {}
        self.cut_keys = {}
        self.instances = {}
        self.physical = 0
        self.floating = []

        for direction, bit in netlist.port_bits():
            if direction == "input":
                self.drive(self.net(bit), ("port", bit))
        for value in ("0", "1"):
            net = self.net(f"1'b{value}")
            self.drive(net, ("const", int(value)))
        self.net("1'bx")

        unknown = {}
        for master, instance, connections in netlist.instances:
            cell = cells.get(master)
            if cell is None:
                if any(connections.values()):
                    unknown.setdefault(master, instance)
                else:
                    self.physical += 1
                continue
            if cell.kind == "physical":
                self.physical += 1
                continue
            self.instances[instance] = cell
            pins = {}
            for pin_name, expr in connections.items():
                pin = cell.pins.get(pin_name)
                if pin is None:
                    raise Unusable(f"{netlist.path}: {instance} ({master}) has no pin {pin_name}")
                if expr is None:
                    continue
                bits = netlist.bits(expr)
                if len(bits) != len(pin.bits):
                    raise Unusable(f"{netlist.path}: {instance}.{pin_name} connects {len(bits)} bits to "
                                   f"{len(pin.bits)}")
                for pin_bit, net_bit in zip(pin.bits, bits):
                    pins[pin_bit] = self.net(net_bit)
            self.add_instance(instance, cell, pins)
        if unknown:
            listed = ", ".join(f"{master} ({instance})" for master, instance in sorted(unknown.items())[:8])
            raise Unusable(f"{netlist.path}: masters not in the Liberty files: {listed}")

        for left, right in netlist.assigns:
            left_bits = left if isinstance(left, list) else netlist.bits(left)
            right_bits = right if isinstance(right, list) else netlist.bits(right)
            if len(left_bits) != len(right_bits):
                raise Unusable(f"{netlist.path}: assign of {len(right_bits)} bits to {len(left_bits)}")
            for target, source in zip(left_bits, right_bits):
                output = self.net(target)
                gate = Gate("assign", "assign", target, lambda M, a0: a0, ("var", "A"), ["A"],
                            [self.net(source)], output, "buffer")
                self.add_gate(gate)

        for direction, bit in netlist.port_bits():
            if direction == "output":
                net = self.net(bit)
                self.items[f"port {bit}"] = Item(f"port {bit}", "output", bit, None, lambda M, a0: a0,
                                                 ["A"], [net])
        self.order()

    def net(self, name):
        index = self.index.get(name)
        if index is None:
            index = len(self.names)
            self.index[name] = index
            self.names.append(name)
            self.driver.append(None)
        return index

    def drive(self, net, source):
        if self.driver[net] is not None:
            raise Unusable(f"{self.netlist.path}: net {self.names[net]} has two drivers "
                           f"({describe(self.driver[net])} and {describe(source)})")
        self.driver[net] = source

    def add_gate(self, gate):
        self.drive(gate.output, ("gate", len(self.gates)))
        self.gates.append(gate)

    def add_instance(self, instance, cell, pins):
        kind = cell.kind
        if kind == "logic":
            for pin, node, args, function, role in logic_model(cell):
                if pin in pins:
                    self.add_gate(Gate(instance, cell.name, pin, function, node, args,
                                       [self.input_net(pins, instance, arg) for arg in args], pins[pin], role))
            return

        if kind in ("ff", "latch"):
            outputs, args, item_function, extras = register_model(cell)
            state = self.net(f"\0state {instance}")
            self.cut_keys[state] = f"reg {instance}"
            self.drive(state, ("cut", f"reg {instance}", instance, None))
            for pin, node, function in outputs:
                if pin in pins:
                    self.add_gate(Gate(instance, cell.name, pin, function, node, ["S"], [state], pins[pin],
                                       "register"))
            self.items[f"reg {instance}"] = Item(f"reg {instance}", "register", instance, cell.name, item_function,
                                                 ["S"] + args, [state] + [self.input_net(pins, instance, arg)
                                                                          for arg in args])
            for extra, extra_args, function in extras:
                self.items[f"{extra} {instance}"] = Item(
                    f"{extra} {instance}", "register", instance, cell.name, function, extra_args,
                    [self.input_net(pins, instance, arg) for arg in extra_args])
            return

        if kind == "icg":
            enable = [pin.name for pin in cell.inputs() if (pin.gate_enable or pin.gate_test) and pin.name in pins]
            if not enable:
                raise Unusable(f"{self.netlist.path}: clock gate {instance} has no enable connected")
            node = ("var", enable[0])
            for name in enable[1:]:
                node = ("or", node, ("var", name))
            self.items[f"gate {instance}"] = Item(f"gate {instance}", "clock_gate", instance, cell.name,
                                                  compile_function(node, enable), enable,
                                                  [pins[name] for name in enable])
            for pin in cell.outputs():
                if pin.name in pins:
                    key = f"gate {instance}/{pin.name}"
                    self.cut_keys[pins[pin.name]] = key
                    self.drive(pins[pin.name], ("cut", key, instance, pin.name))
            return

        for pin in cell.pins.values():
            for bit in pin.bits:
                if bit not in pins:
                    continue
                if pin.direction == "output":
                    key = f"macro {instance}/{bit}"
                    self.cut_keys[pins[bit]] = key
                    self.drive(pins[bit], ("cut", key, instance, bit))
                elif pin.direction == "input" and not pin.clock:
                    key = f"macro {instance}/{bit}"
                    self.items[key] = Item(key, "macro_pin", instance, cell.name, lambda M, a0: a0, [bit],
                                           [pins[bit]])

    def input_net(self, pins, instance, pin):
        """An open input pin reads a net of its own, which floats."""
        if pin in pins:
            return pins[pin]
        return self.net(f"\0open {instance}/{pin}")

    def order(self):
        waiting = [0] * len(self.gates)
        readers = [[] for _ in self.names]
        for index, gate in enumerate(self.gates):
            for net in set(gate.inputs):
                if self.driver[net] is not None and self.driver[net][0] == "gate":
                    waiting[index] += 1
                    readers[net].append(index)
                elif self.driver[net] is None:
                    self.mark_floating(net)
        for item in self.items.values():
            for net in item.inputs:
                if self.driver[net] is None:
                    self.mark_floating(net)
        ready = [index for index, count in enumerate(waiting) if count == 0]
        order = []
        while ready:
            index = ready.pop()
            order.append(index)
            for reader in readers[self.gates[index].output]:
                waiting[reader] -= 1
                if waiting[reader] == 0:
                    ready.append(reader)
        if len(order) != len(self.gates):
            stuck = [self.gates[index].instance for index, count in enumerate(waiting) if count][:5]
            raise Unusable(f"{self.netlist.path}: combinational loop through {', '.join(stuck)}")
        self.evaluation = [(gate.function, gate.inputs, gate.output) for gate in (self.gates[i] for i in order)]
        self.gate_order = order

    def mark_floating(self, net):
        name = self.names[net]
        if name == "1'bx":
            key = f"x {self.label}"
        else:
            key = f"floating {self.label} {name}"
            self.floating.append(name)
        self.cut_keys[net] = key
        self.driver[net] = ("cut", key, None, None)

    def simulate(self, words, mask, held):
        values = [0] * len(self.names)
        for net, source in enumerate(self.driver):
            if source is None:
                continue
            if source[0] == "port":
                values[net] = held[source[1]] if source[1] in held else words[f"port {source[1]}"]
            elif source[0] == "const":
                values[net] = mask if source[1] else 0
            elif source[0] == "cut":
                values[net] = words[source[1]]
        for function, inputs, output in self.evaluation:
            values[output] = function(mask, *[values[net] for net in inputs])
        results = {}
        for key, item in self.items.items():
            results[key] = item.function(mask, *[values[net] for net in item.inputs])
        return values, results

    def random_keys(self):
        keys = set(key for key in self.cut_keys.values())
        for source in self.driver:
            if source is not None and source[0] == "port":
                keys.add(f"port {source[1]}")
        return keys


def describe(source):
    if source[0] == "gate":
        return f"gate {source[1]}"
    return " ".join(str(part) for part in source[:2])


def random_words(keys, width, seed):
    generator = random.Random(seed)
    return {key: generator.getrandbits(width) for key in sorted(keys)}


# Exact decomposition onto spare gates

class SpareType:
    def __init__(self, name, cell):
        self.name = name
        self.master = cell.name
        outputs = cell.outputs()
        if len(outputs) != 1 or outputs[0].function is None:
            raise Unusable(f"spare {name}={cell.name} is not a single-output logic cell")
        self.output = outputs[0].name
        self.node = parse_function(outputs[0].function)
        self.pins = [pin.name for pin in cell.inputs()]
        if sorted(expr_vars(self.node)) != sorted(self.pins):
            raise Unusable(f"spare {name}={cell.name}: function {outputs[0].function!r} does not use every input")
        self.function = compile_function(self.node, self.pins)
        self.arity = len(self.pins)
        self.role = role_of(self.node, self.pins)
        self.classes = self.symmetry()

    def symmetry(self):
        size = 1 << self.arity
        mask = (1 << size) - 1
        tables = [var_table(index, self.arity) for index in range(self.arity)]
        base = self.function(mask, *tables)
        classes = []
        for index in range(self.arity):
            for group in classes:
                swapped = list(tables)
                swapped[group[0]], swapped[index] = swapped[index], swapped[group[0]]
                if self.function(mask, *swapped) == base:
                    group.append(index)
                    break
            else:
                classes.append([index])
        return classes

    def canonical(self, inputs):
        for group in self.classes:
            picked = [inputs[index] for index in group]
            if picked != sorted(picked):
                return False
        return True


def var_table(index, count):
    table = 0
    for minterm in range(1 << count):
        if (minterm >> index) & 1:
            table |= 1 << minterm
    return table


def search_network(target, tables, required, mask, types, max_gates, deadline):
    """Smallest network of spare gates over `tables` giving `target`.

    The first `required` tables must each feed a gate. Among the smallest networks the one that uses
    the fewest of the other tables wins, then the one with the fewest inverters.
    """
    widest = max(spare.arity for spare in types)
    count = len(tables)
    candidates_by_size = {}

    def candidates(size):
        if size not in candidates_by_size:
            found = []
            for type_index, spare in enumerate(types):
                for picked in itertools.permutations(range(size), spare.arity):
                    if spare.canonical(picked):
                        found.append((type_index, picked))
            candidates_by_size[size] = found
        return candidates_by_size[size]

    def final_candidates(size, waiting):
        """Gates that take every table still waiting for a reader."""
        for type_index, spare in enumerate(types):
            if len(waiting) > spare.arity:
                continue
            others = [index for index in range(size) if index not in waiting]
            for extra in itertools.combinations(others, spare.arity - len(waiting)):
                for picked in itertools.permutations(sorted(waiting) + list(extra)):
                    if spare.canonical(picked):
                        yield type_index, picked

    for gates_allowed in range(1, max_gates + 1):
        best = []
        visited = set()
        available = list(tables)
        uses = [0] * (count + gates_allowed)
        network = []

        def search(step):
            if time.monotonic() > deadline:
                raise OutOfTime(gates_allowed)
            left = gates_allowed - step - 1
            size = len(available)
            previous = network[-1] if network else None
            waiting = {index for index in itertools.chain(range(required), range(count, size)) if uses[index] == 0}
            if left == 0:
                for type_index, picked in final_candidates(size, waiting):
                    if previous is not None and size - 1 not in picked and (type_index, picked) <= previous:
                        continue
                    table = types[type_index].function(mask, *[available[index] for index in picked])
                    if table == target:
                        network.append((type_index, picked))
                        optional = len({index for _, inputs in network for index in inputs
                                        if required <= index < count})
                        inverters = sum(1 for kind, _ in network if types[kind].role == "inverter")
                        if not best or (optional, inverters) < best[0]:
                            best[:] = [(optional, inverters), list(network)]
                        network.pop()
                return
            for type_index, picked in candidates(size):
                if best and best[0] == (0, 0):
                    return
                if previous is not None and size - 1 not in picked and (type_index, picked) <= previous:
                    continue
                if widest * left < len(waiting.difference(picked)) + 1 + (left - 1):
                    continue
                table = types[type_index].function(mask, *[available[index] for index in picked])
                if table in available or table == 0 or table == mask or table == target:
                    continue
                for index in picked:
                    uses[index] += 1
                available.append(table)
                network.append((type_index, picked))
                state = (frozenset(available[count:]),
                         frozenset(available[index] for index in range(count, size + 1) if uses[index] == 0),
                         frozenset(index for index in range(required) if uses[index] == 0))
                if state not in visited:
                    visited.add(state)
                    search(step + 1)
                network.pop()
                available.pop()
                for index in picked:
                    uses[index] -= 1

        search(0)
        if best:
            return [(types[kind], picked) for kind, picked in best[1]]
    return None


# Patch: changed items, cone walk, matching, decomposition

def changed_items(base, patched, base_results, patched_results):
    changed = []
    for key in sorted(set(base.items) & set(patched.items)):
        if base_results[key] != patched_results[key]:
            changed.append(key)
    return changed


def signature_table(design, values, mask):
    rank = {"logic": 0, "inverter": 1, "buffer": 2}
    table = {}
    for net, source in enumerate(design.driver):
        if source is None or net >= len(values):
            continue
        kind = source[0]
        name = design.names[net]
        if name.startswith("\0") or name.startswith("1'b"):
            continue
        if kind == "gate":
            gate = design.gates[source[1]]
            if gate.role == "tie":
                continue
            order = 0 if gate.role == "register" else rank[gate.role]
        elif kind in ("port", "cut"):
            if kind == "cut" and source[1].startswith(("floating", "x ")):
                continue
            order = 0
        else:
            continue
        value = values[net]
        if value == 0 or value == mask:
            continue
        table.setdefault(value, []).append((order, name, net))
    for entries in table.values():
        entries.sort()
    return table


class Patcher:
    def __init__(self, base, patched, base_values, patched_values, mask, spares, max_gates, search_seconds):
        self.base = base
        self.patched = patched
        self.base_values = base_values
        self.patched_values = patched_values
        self.mask = mask
        self.spares = spares
        self.max_gates = max_gates
        self.search_seconds = search_seconds
        self.table = signature_table(base, base_values, mask)
        self.fanout = [[] for _ in base.names]
        for index, gate in enumerate(base.gates):
            if gate.role not in ("register", "tie"):
                for net in set(gate.inputs):
                    self.fanout[net].append(index)
        self.source_net = {}
        for net, source in enumerate(base.driver):
            if source is None:
                continue
            if source[0] == "port":
                self.source_net[("port", source[1])] = net
            elif source[0] == "gate" and base.gates[source[1]].role == "register":
                gate = base.gates[source[1]]
                self.source_net[("pin", gate.instance, gate.pin)] = net
            elif source[0] == "cut" and source[2] is not None:
                self.source_net[("pin", source[2], source[3])] = net
        self.resolved = {}
        self.patch_gates = []
        self.spare_gates = []
        self.new_nets = []
        self.matches = []

    def new_net(self):
        name = f"eco_net_{len(self.new_nets)}"
        if name in self.base.index:
            raise Failed(f"{name} is already a net of the base netlist")
        self.new_nets.append(name)
        return name

    def source_key(self, net):
        source = self.patched.driver[net]
        if source[0] == "port":
            return ("port", source[1])
        if source[0] == "gate" and self.patched.gates[source[1]].role == "register":
            gate = self.patched.gates[source[1]]
            return ("pin", gate.instance, gate.pin)
        if source[0] == "cut" and source[2] is not None:
            return ("pin", source[2], source[3])
        return None

    def match(self, net):
        """('const', v), ('base', name, inverted) or None for a net of the patched netlist."""
        source = self.patched.driver[net]
        value = self.patched_values[net]
        if source[0] == "const":
            return ("const", source[1])
        if source[0] == "gate" and self.patched.gates[source[1]].role == "tie":
            return ("const", self.patched.gates[source[1]].function(1) & 1)
        key = self.source_key(net)
        if key is not None:
            base_net = self.source_net.get(key)
            if base_net is not None and self.base_values[base_net] == value:
                return ("base", self.base.names[base_net], False)
        # A net that stays constant on every vector is walked through, never matched: a rare
        # function (a wide AND, say) looks constant too, and a tie or held net would stand in for it.
        if value == 0 or value == self.mask:
            if key is not None or source[0] == "cut":
                raise Failed(f"cut point {self.patched.names[net]} ({describe(source)}) is constant in the "
                             f"patched netlist and has no same-named source in the base")
            return None
        direct = self.table.get(value)
        inverse = self.table.get(value ^ self.mask)
        if direct is not None:
            return ("base", direct[0][1], False)
        if inverse is not None:
            return ("base", inverse[0][1], True)
        if key is not None or source[0] == "cut":
            raise Failed(f"cut point {self.patched.names[net]} ({describe(source)}) matches no base net")
        return None

    def resolve(self, net):
        """A leaf for a patched net: ('const', v), ('base', name, inverted) or ('eco', name)."""
        if net in self.resolved:
            return self.resolved[net]
        found = self.match(net)
        if found is not None:
            if found[0] == "base":
                self.matches.append({"patched_net": self.patched.names[net], "base_net": found[1],
                                     "inverted": found[2]})
            self.resolved[net] = found
            return found
        gate = self.patched.gates[self.patched.driver[net][1]]
        leaves = [self.resolve(input_net) for input_net in gate.inputs]
        self.resolved[net] = self.build(gate, leaves)
        return self.resolved[net]

    def build(self, gate, leaves):
        distinct = []
        for leaf in leaves:
            if leaf[0] != "const":
                key = leaf[:2]
                if key not in distinct:
                    distinct.append(key)
        mask = (1 << (1 << len(distinct))) - 1
        tables = [var_table(index, len(distinct)) for index in range(len(distinct))]
        args = []
        leaf_nodes = {}
        for pin, leaf in zip(gate.pins, leaves):
            if leaf[0] == "const":
                args.append(mask if leaf[1] else 0)
                leaf_nodes[pin] = ("const", leaf[1])
            else:
                table = tables[distinct.index(leaf[:2])]
                inverted = leaf[0] == "base" and leaf[2]
                args.append(table ^ mask if inverted else table)
                leaf_nodes[pin] = ("not", ("var", leaf[1])) if inverted else ("var", leaf[1])
        target = gate.function(mask, *args)
        support = [index for index in range(len(distinct))
                   if cofactor(target, index, len(distinct), 0) != cofactor(target, index, len(distinct), 1)]
        function_text = render(substitute(gate.node, leaf_nodes), {})
        record = {"patched_cell": gate.instance, "patched_master": gate.master, "output": gate.pin,
                  "function": f"{gate.pin} = {function_text}", "spare_gates": []}
        self.patch_gates.append(record)
        if not support:
            constant = target & 1
            record["function"] += f" (constant {constant})"
            return ("const", constant)
        if len(support) < len(distinct):
            target = restrict(target, support, len(distinct))
            distinct = [distinct[index] for index in support]
        count = len(distinct)
        mask = (1 << (1 << count)) - 1
        tables = [var_table(index, count) for index in range(count)]
        types = [spare for spare in self.spares if spare.role != "buffer"]
        if target in tables:
            leaf = distinct[tables.index(target)]
            return ("base", leaf[1], False) if leaf[0] == "base" else leaf
        deadline = time.monotonic() + self.search_seconds
        try:
            network = search_network(target, tables, count, mask, types, self.max_gates, deadline)
        except OutOfTime as stop:
            network = None
            stopped = stop.gates
        else:
            stopped = None
        nets = [leaf[1] for leaf in distinct]

        # Existing base logic over the same inputs can save gates
        reuse_limit = min(REUSE_GATES, len(network) - 1 if network else self.max_gates)
        if reuse_limit >= 0:
            reused = self.reusable(distinct, target, mask)
            for table, name in reused:
                if table == target:
                    record["reused_base_nets"] = [name]
                    return ("base", name, False)
            if reused and reuse_limit >= 1:
                try:
                    found = search_network(target, tables + [table for table, _ in reused], 0, mask, types,
                                           reuse_limit, time.monotonic() + self.search_seconds)
                except OutOfTime:
                    found = None
                if found is not None:
                    network = found
                    nets = nets + [name for _, name in reused]
                    used = {index for _, picked in found for index in picked}
                    record["reused_base_nets"] = [nets[index] for index in sorted(used)
                                                  if count <= index < len(nets)]
        if network is None:
            spare_list = ", ".join(self.spares_names())
            if stopped:
                raise Failed(f"{gate.instance} ({gate.master}) {record['function']}: no network of up to "
                             f"{stopped - 1} spare gates ({spare_list}) gives it, and the search of {stopped} "
                             f"gates stopped after {self.search_seconds:g} s")
            raise Failed(f"{gate.instance} ({gate.master}) {record['function']}: no network of up to "
                         f"{self.max_gates} spare gates ({spare_list}) gives it")
        for spare, picked in network:
            output = self.add_spare(spare, {pin: nets[index] for pin, index in zip(spare.pins, picked)})
            record["spare_gates"].append(self.spare_gates[-1]["name"])
            nets.append(output)
        return ("eco", nets[-1])

    def add_spare(self, spare, inputs):
        output = self.new_net()
        name = f"eco_g{len(self.spare_gates)}"
        if name in self.base.instances:
            raise Failed(f"{name} is already an instance of the base netlist")
        self.spare_gates.append({
            "name": name, "type": spare.name, "master": spare.master, "inputs": inputs,
            "output": {spare.output: output}, "function": f"{output} = {render(spare.node, inputs)}"})
        return output

    def reusable(self, distinct, target, mask):
        """Base nets that are functions of the leaves alone, with their truth tables, closest to target first."""
        known = {}
        for index, leaf in enumerate(distinct):
            if leaf[0] != "base":
                continue
            table = var_table(index, len(distinct))
            value = self.base_values[self.base.index[leaf[1]]]
            for signature, polarity in ((value, table), (value ^ self.mask, table ^ mask)):
                for _, _, net in self.table.get(signature, []):
                    known[net] = polarity
        frontier = list(known)
        found = {}
        for _ in range(REUSE_DEPTH):
            reached = []
            for net in frontier:
                for gate_index in self.fanout[net]:
                    gate = self.base.gates[gate_index]
                    if gate.output in known or not all(input_net in known for input_net in gate.inputs):
                        continue
                    table = gate.function(mask, *[known[input_net] for input_net in gate.inputs])
                    known[gate.output] = table
                    reached.append(gate.output)
                    if table not in (0, mask) and table not in found:
                        found[table] = (gate.role != "logic", self.base.names[gate.output])
            frontier = reached
        leaves = {var_table(index, len(distinct)) for index in range(len(distinct))}
        leaves |= {table ^ mask for table in leaves}
        ranked = sorted((min(bin(table ^ target).count("1"), bin(table ^ target ^ mask).count("1")), rank, name,
                         table) for table, (rank, name) in found.items() if table not in leaves)
        return [(table, name) for _, _, name, table in ranked[:REUSE_NETS]]

    def spares_names(self):
        return [spare.name for spare in self.spares if spare.role != "buffer"]

    def reconnect_net(self, leaf, what):
        if leaf[0] == "eco":
            return leaf[1]
        if leaf[0] == "base" and not leaf[2]:
            return leaf[1]
        if leaf[0] == "base":
            inverters = [spare for spare in self.spares if spare.role == "inverter"]
            if not inverters:
                raise Failed(f"{what} needs the complement of {leaf[1]} and no spare type is an inverter")
            output = self.add_spare(inverters[0], {inverters[0].pins[0]: leaf[1]})
            name = self.spare_gates[-1]["name"]
            self.patch_gates.append({"patched_cell": f"(complement of {leaf[1]} for {what})", "patched_master": "",
                                     "output": "", "function": f"!{leaf[1]}", "spare_gates": [name]})
            return output
        constant = leaf[1]
        for net, source in enumerate(self.base.driver):
            if source and source[0] == "gate":
                gate = self.base.gates[source[1]]
                if gate.role == "tie" and gate.function(1) & 1 == constant:
                    return self.base.names[net]
        raise Failed(f"{what} becomes constant {constant} and the base has no tie cell for it")


def cofactor(table, index, count, value):
    result = 0
    for minterm in range(1 << count):
        if (minterm >> index) & 1 == value:
            source = minterm
        else:
            source = minterm ^ (1 << index)
        if (table >> source) & 1:
            result |= 1 << minterm
    return result


def restrict(table, support, count):
    result = 0
    for minterm in range(1 << len(support)):
        full = 0
        for position, index in enumerate(support):
            if (minterm >> position) & 1:
                full |= 1 << index
        if (table >> full) & 1:
            result |= 1 << minterm
    return result


def cone(design, roots):
    seen = set()
    gates = set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        source = design.driver[net]
        if source is None or source[0] != "gate":
            continue
        gate = design.gates[source[1]]
        if gate.role == "register":
            continue
        gates.add((gate.instance, gate.pin))
        stack.extend(gate.inputs)
    return gates


# Patched base in memory, and the check

def patched_base_netlist(netlist, spare_gates, reconnects):
    patched = Netlist.__new__(Netlist)
    patched.__dict__.update(netlist.__dict__)
    patched.instances = []
    for master, instance, connections in netlist.instances:
        edits = [item for item in reconnects if item["instance"] == instance]
        if edits:
            connections = dict(connections)
            for edit in edits:
                pin, _, bit = edit["pin"].partition("[")
                if bit:
                    raise Failed(f"reconnect of bus pin {edit['pin']} of {instance} is not handled")
                connections[pin] = ("ref", edit["new_net"], None)
        patched.instances.append((master, instance, connections))
    for gate in spare_gates:
        connections = {pin: ("ref", net, None) for pin, net in gate["inputs"].items()}
        connections.update({pin: ("ref", net, None) for pin, net in gate["output"].items()})
        patched.instances.append((gate["master"], gate["name"], connections))
    return patched


def check_patch(base, fixed, patched, vectors, seed, held_names, ignored, originals, chunk):
    """Compare points of the patched base that differ, with the count of vectors.

    A compare point is held against the patched netlist, a clock-gate copy against its original
    there, and a point of the base alone against the unpatched base.
    """
    keys = base.random_keys() | fixed.random_keys() | patched.random_keys()
    failures = {}
    done = 0
    round_index = 0
    while done < vectors:
        width = min(chunk, vectors - done)
        mask = (1 << width) - 1
        words = random_words(keys, width, f"{seed}:{round_index}")
        held = {name: (mask if value else 0) for name, value in held_names.items()}
        _, base_results = base.simulate(words, mask, held)
        _, fixed_results = fixed.simulate(words, mask, held)
        _, patched_results = patched.simulate(words, mask, held)
        for key, value in fixed_results.items():
            if key in ignored:
                continue
            reference = patched_results.get(originals.get(key, key), base_results.get(key))
            if reference is None:
                continue
            if value != reference:
                failures[key] = failures.get(key, 0) + bin(value ^ reference).count("1")
        done += width
        round_index += 1
    return failures


# Report

def mapping_text(report):
    lines = [f"ECO patch: {report['patched']} onto {report['base']}", ""]
    lines.append(f"changed registers: {', '.join(report['changed_registers']) or 'none'}")
    if report["changed_clock_gates"]:
        lines.append(f"changed clock gates: {', '.join(report['changed_clock_gates'])}")
    lines.append("")
    spare_by_name = {gate["name"]: gate for gate in report["spare_gates"]}
    width = max([len(record["patched_cell"]) for record in report["patch_gates"]] + [12])
    lines.append(f"{'patched cell':<{width}}  {'master':<22}  function / spare gates")
    for record in report["patch_gates"]:
        lines.append(f"{record['patched_cell']:<{width}}  {record['patched_master']:<22}  {record['function']}")
        if record.get("reused_base_nets"):
            lines.append(f"{'':<{width}}  {'':<22}  reuses base net {', '.join(record['reused_base_nets'])}")
        for name in record["spare_gates"]:
            gate = spare_by_name[name]
            lines.append(f"{'':<{width}}  {'':<22}  -> {name} {gate['type']} {gate['master']}: {gate['function']}")
    lines.append("")
    lines.append("patched nets found in the base:")
    for match in report["matched_nets"]:
        lines.append(f"  {match['patched_net']} -> {'!' if match['inverted'] else ''}{match['base_net']}")
    lines.append("")
    for edit in report["reconnect"]:
        lines.append(f"reconnect {edit['instance']} {edit['pin']}: {edit['old_net']} -> {edit['new_net']}")
    check = report["check"]
    lines.append("")
    lines.append(f"check: {check['result']} ({check['method']}, {check['vectors']} vectors, seed {check['seed']}); "
                 f"{check['note']}")
    return "\n".join(lines) + "\n"


def parse_pairs(items, what):
    pairs = {}
    for item in items:
        name, sep, value = item.partition("=")
        if not sep or not name or not value:
            raise Unusable(f"{what} {item!r} is not NAME=VALUE")
        pairs[name] = value
    return pairs


def patch_lines(report):
    """One line a spare gate (gate NAME TYPE MASTER OUT_PIN OUT_NET PIN NET ...) and one a
    register input (reconnect INSTANCE PIN OLD_NET NEW_NET)."""
    lines = [f"# patch of {report['patched']} on {report['base']}, from scripts/eco_patch.py"]
    for gate in report["spare_gates"]:
        (out_pin, out_net), = gate["output"].items()
        pins = " ".join(f"{pin} {net}" for pin, net in gate["inputs"].items())
        lines.append(f"gate {gate['name']} {gate['type']} {gate['master']} {out_pin} {out_net} {pins}")
    for entry in report["reconnect"]:
        lines.append(f"reconnect {entry['instance']} {entry['pin']} {entry['old_net']} {entry['new_net']}")
    return "\n".join(lines) + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="routed netlist to be patched")
    parser.add_argument("--patched", required=True, help="resynthesised netlist with the change")
    parser.add_argument("--liberty", action="append", default=[],
                        help="Liberty file (repeat); default the kit's TT libraries and build/views")
    parser.add_argument("--spare", action="append", required=True, metavar="TYPE=MASTER",
                        help="spare gate type of the layout (repeat)")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=0|1",
                        help="input port held constant, e.g. scan_en=0")
    parser.add_argument("--ignore-output", action="append", default=[], metavar="PORT",
                        help="output port (all bits) left out of the comparison, e.g. scan_out")
    parser.add_argument("--top", default="ffe")
    parser.add_argument("--vectors", type=int, default=4096, help="random vectors for the comparison")
    parser.add_argument("--check-vectors", type=int, default=65536, help="random vectors for the check")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--check-seed", type=int, default=2)
    parser.add_argument("--max-spares", type=int, default=4, help="largest network for one patched gate")
    parser.add_argument("--search-seconds", type=float, default=60.0, help="search time for one patched gate")
    parser.add_argument("--json", required=True)
    parser.add_argument("--mapping", required=True)
    parser.add_argument("--list", help="the patch as lines for the layout's ECO stage")
    args = parser.parse_args(argv)
    started = time.monotonic()

    try:
        spare_spec = parse_pairs(args.spare, "--spare")
        held_spec = parse_pairs(args.hold, "--hold")
        held_names = {}
        for name, value in held_spec.items():
            if value not in ("0", "1"):
                raise Unusable(f"--hold {name}={value}: the value must be 0 or 1")
            held_names[name] = int(value)
        if args.vectors < 1 or args.check_vectors < 1:
            raise Unusable("vector counts must be positive")
        libraries = args.liberty or default_liberty()
        cells = load_liberty(libraries)
        spares = []
        for name, master in spare_spec.items():
            if master not in cells:
                raise Unusable(f"spare {name}: master {master} is not in the Liberty files")
            spares.append(SpareType(name, cells[master]))
        if not [spare for spare in spares if spare.role != "buffer"]:
            raise Unusable("no spare type other than a buffer")
        print(f"Liberty: {len(libraries)} files, {len(cells)} cells ({time.monotonic() - started:.1f} s)")

        base_netlist = Netlist(args.base, args.top)
        base = Design(base_netlist, cells, "base")
        patched = Design(Netlist(args.patched, args.top), cells, "patched")
        for design in (base, patched):
            ports = {source[1] for source in design.driver if source and source[0] == "port"}
            for name in held_names:
                if name not in ports:
                    raise Unusable(f"--hold {name}: no such input port in {design.netlist.path}")
            print(f"{design.label}: {len(design.instances)} cells, {len(design.gates)} gate outputs, "
                  f"{len(design.items)} compare points, {design.physical} physical cells, "
                  f"{len(design.floating)} floating nets ({time.monotonic() - started:.1f} s)")
    except Unusable as error:
        print(f"error: {error}", file=sys.stderr)
        return 2

    # Comparison by random simulation
    mask = (1 << args.vectors) - 1
    words = random_words(base.random_keys() | patched.random_keys(), args.vectors, f"{args.seed}")
    held = {name: (mask if value else 0) for name, value in held_names.items()}
    base_values, base_results = base.simulate(words, mask, held)
    patched_values, patched_results = patched.simulate(words, mask, held)
    ignored = {key for design in (base, patched) for key, item in design.items.items()
               if item.kind == "output" and re.sub(r"\[\d+\]$", "", item.instance) in args.ignore_output}
    for design in (base, patched):
        for key in ignored:
            design.items.pop(key, None)
    changed = changed_items(base, patched, base_results, patched_results)

    def of_kind(design, kind, keys):
        return sorted(design.items[key].instance for key in keys if design.items[key].kind == kind)

    only_base = set(base.items) - set(patched.items)
    only_patched = set(patched.items) - set(base.items)
    gate_copies = [name for name in of_kind(base, "clock_gate", only_base) if GATE_COPY.search(name)]
    report = {
        "base": args.base, "patched": args.patched, "held": held_names, "vectors": args.vectors, "seed": args.seed,
        "changed_registers": of_kind(patched, "register", changed),
        "changed_clock_gates": of_kind(patched, "clock_gate", changed),
        "changed_other": [key for key in changed if patched.items[key].kind in ("macro_pin", "output")],
        "only_in_base": {"registers": of_kind(base, "register", only_base),
                         "clock_gates": [name for name in of_kind(base, "clock_gate", only_base)
                                         if name not in gate_copies],
                         "macro_pins": sorted(key for key in only_base if base.items[key].kind == "macro_pin"),
                         "outputs": sorted(key for key in only_base if base.items[key].kind == "output")},
        "only_in_patched": {"registers": of_kind(patched, "register", only_patched),
                            "clock_gates": of_kind(patched, "clock_gate", only_patched),
                            "macro_pins": sorted(key for key in only_patched
                                                 if patched.items[key].kind == "macro_pin"),
                            "outputs": sorted(key for key in only_patched if patched.items[key].kind == "output")},
        "unmatched_gate_copies": gate_copies,
        "ignored_outputs": sorted(ignored),
        "ignored_outputs_differing": sorted(key for key in ignored
                                            if base_results.get(key) != patched_results.get(key)),
    }
    print(f"compared {len(set(base.items) & set(patched.items))} compare points on {args.vectors} vectors: "
          f"{len(changed)} differ ({time.monotonic() - started:.1f} s)")
    for key in changed:
        print(f"  changed: {key}")
    for side in ("only_in_base", "only_in_patched"):
        for kind, names in report[side].items():
            if names:
                print(f"  {side.replace('_', ' ')}: {len(names)} {kind.replace('_', ' ')}"
                      f" ({', '.join(names[:3])}{', ...' if len(names) > 3 else ''})")
    if gate_copies:
        print(f"  unmatched clock-gate copies in the base, not compared: {len(gate_copies)}")
    if ignored:
        print(f"  outputs left out: {len(ignored)} bits, {len(report['ignored_outputs_differing'])} of them differ")

    try:
        if report["changed_other"]:
            raise Failed(f"{len(report['changed_other'])} macro pins or outputs differ and are not patched here: "
                         f"{', '.join(report['changed_other'][:5])}")

        # Cone walk and patch
        patcher = Patcher(base, patched, base_values, patched_values, mask, spares, args.max_spares,
                          args.search_seconds)
        reconnects = []
        cone_counts = {}
        all_cone = set()
        for key in changed:
            item = patched.items[key]
            base_item = base.items[key]
            base_pins = dict(zip(base_item.pins, base_item.inputs))
            roots = []
            for pin, net in zip(item.pins, item.inputs):
                if pin == "S":
                    continue
                base_net = base_pins.get(pin)
                if base_net is None:
                    raise Failed(f"{item.instance}: pin {pin} of {item.master} has no counterpart on "
                                 f"{base_item.master}")
                if base_values[base_net] != patched_values[net]:
                    roots.append((pin, net, base_net))
            if not roots:
                extra = [pin for pin in base_item.pins if pin != "S" and pin not in item.pins]
                raise Failed(f"{item.instance} differs, but every pin it shares with {base_item.master} carries the "
                             f"same signal in both netlists; the base-only pins ({', '.join(extra) or 'none'}) "
                             f"make the difference (is a --hold missing?)")
            gates = cone(patched, [net for _, net, _ in roots])
            cone_counts[item.instance] = len(gates)
            all_cone |= gates
            for pin, net, base_net in roots:
                leaf = patcher.resolve(net)
                new_net = patcher.reconnect_net(leaf, f"{item.instance}/{pin}")
                reconnects.append({"instance": item.instance, "pin": pin, "old_net": base.names[base_net],
                                   "new_net": new_net})

                # A copy of a clock gate takes the same enable
                for copy in gate_copies:
                    if item.kind != "clock_gate" or GATE_COPY.sub("", copy) != item.instance:
                        continue
                    copy_item = base.items[f"gate {copy}"]
                    copy_net = dict(zip(copy_item.pins, copy_item.inputs)).get(pin)
                    if copy_net != base_net:
                        raise Failed(f"clock gate copy {copy} does not share {pin} with {item.instance}; "
                                     f"it needs a patch of its own")
                    reconnects.append({"instance": copy, "pin": pin, "old_net": base.names[base_net],
                                       "new_net": new_net})
    except Failed as error:
        print(f"ECO FAIL: {error}", file=sys.stderr)
        return 1

    report["cone_gates"] = {"total": len(all_cone), "per_register": cone_counts}
    report["patch_gates"] = patcher.patch_gates
    report["matched_nets"] = patcher.matches
    report["spare_gates"] = patcher.spare_gates
    report["reconnect"] = reconnects
    report["new_nets"] = patcher.new_nets
    print(f"patch: fan-in cone {len(all_cone)} gates, {len(patcher.patch_gates)} patched gates, "
          f"{len(patcher.spare_gates)} spare gates, {len(reconnects)} reconnections")

    # Check on the patched base
    try:
        fixed = Design(patched_base_netlist(base_netlist, patcher.spare_gates, reconnects), cells, "base")
        originals = {f"gate {copy}": f"gate {GATE_COPY.sub('', copy)}" for copy in gate_copies}
        failures = check_patch(base, fixed, patched, args.check_vectors, args.check_seed, held_names, ignored,
                               originals, 8192)
    except (Failed, Unusable) as error:
        print(f"ECO FAIL: patched base not built: {error}", file=sys.stderr)
        return 1
    note = "a simulation check only; the proof is the sign-off equivalence of the patched layout"
    report["check"] = {"method": "random simulation", "vectors": args.check_vectors, "seed": args.check_seed,
                       "compare_points": len(set(fixed.items) - ignored), "result": "fail" if failures else "pass",
                       "mismatches": failures, "note": note}
    report["run_seconds"] = round(time.monotonic() - started, 1)
    Path(args.json).write_text(json.dumps(report, indent=1) + "\n")
    Path(args.mapping).write_text(mapping_text(report))
    if args.list and not failures:
        Path(args.list).write_text(patch_lines(report))
    if failures:
        for key, count in sorted(failures.items())[:10]:
            print(f"  mismatch: {key} on {count} of {args.check_vectors} vectors")
        print(f"ECO FAIL: the patched base differs from {args.patched} at {len(failures)} compare points")
        return 1
    print(f"ECO PASS: changed registers {len(report['changed_registers'])}, changed clock gates "
          f"{len(report['changed_clock_gates'])}, spare gates {len(patcher.spare_gates)}; "
          f"the patched base equals {args.patched} at all "
          f"{len(set(fixed.items) - ignored)} compare points on {args.check_vectors} random vectors ({note}); "
          f"{report['run_seconds']} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
