#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import tempfile

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR = os.path.join(FLOW_HOME, "platforms/ihp-sg13g2/lib")
STDCELL_LIB = os.path.join(LIB_DIR, "sg13g2_stdcell_typ_1p20V_25C.lib")
IO_LIB = os.path.join(LIB_DIR, "sg13g2_io_typ_1p2V_3p3V_25C.lib")
MACRO_LIB_DIRS = [LIB_DIR, os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lib")]

SPARE_TYPES = {
    "sg13g2_inv_1": "inv",
    "sg13g2_nand2_1": "nand2",
    "sg13g2_nor2_1": "nor2",
    "sg13g2_a21oi_1": "aoi21",
    "sg13g2_o21ai_1": "oai21",
    "sg13g2_xor2_1": "xor2",
    "sg13g2_xnor2_1": "xnor2",
    "sg13g2_mux2_1": "mux2",
    "sg13g2_buf_4": "buf_4",
}
SPARE_FLOP = "sg13g2_sdfrbpq_1"
SCAN_INPUTS = re.compile(r"^(scan_en|scan_in)(\[\d+\])?$")
TEST_MODE = re.compile(r"^test_mode(\[\d+\])?$")
WORDS = 256
NEIGHBOUR_FLIPS = (0, 2, 3, 4, 6)
ONES = np.uint64(0xFFFFFFFFFFFFFFFF)


# liberty

class Expression:
    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError("bad function " + text)

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def parse_or(self):
        node = self.parse_xor()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("or", node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_and()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_unary()
        while self.peek() is not None and self.peek() not in ("+", "|", "^", ")", "'"):
            if self.peek() in ("*", "&"):
                self.take()
            node = ("and", node, self.parse_unary())
        return node

    def parse_unary(self):
        if self.peek() == "!":
            self.take()
            return ("not", self.parse_unary())
        node = self.parse_primary()
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def parse_primary(self):
        token = self.take()
        if token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced function")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        return ("pin", token)

    def pins(self, node=None):
        node = self.tree if node is None else node
        if node[0] == "pin":
            return {node[1]}
        if node[0] == "const":
            return set()
        return set().union(*(self.pins(child) for child in node[1:]))

    def code(self, node=None, form="numpy"):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "pin":
            return node[1]
        if kind == "const":
            if form == "numpy":
                return "ONES" if node[1] else "ZERO"
            return "1'b1" if node[1] else "1'b0"
        if kind == "not":
            return "(~%s)" % self.code(node[1], form)
        operator = {"and": "&", "or": "|", "xor": "^"}[kind]
        return "(%s %s %s)" % (self.code(node[1], form), operator, self.code(node[2], form))


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.next_state = None
        self.state_outputs = {}
        self.opaque = False

    @property
    def kind(self):
        if self.next_state is not None:
            return "flop"
        if self.opaque or self.state_outputs:
            return "opaque"
        if self.outputs:
            return "logic"
        return "empty"


LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|(\w+)\s*\(([^()]*)\)\s*\{|(\w+)\s*\([^()]*\)\s*;'
                           r'|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;|(\})', re.S)


def read_liberty(path, cells):
    with open(path) as handle:
        text = handle.read()
    stack = []
    cell = pin = None
    pin_info = {}
    for match in LIBERTY_TOKEN.finditer(text):
        group, group_name, attribute, value, close = match.group(1, 2, 4, 5, 6)
        if group:
            stack.append(group)
            name = group_name.strip().strip('"')
            if group == "cell" and len(stack) == 2:
                cell = Cell(name)
                cells[name] = cell
            elif group in ("pin", "bus") and cell is not None and pin is None:
                pin = name
                pin_info = {}
            elif group in ("latch", "statetable") and cell is not None:
                cell.opaque = True
        elif close:
            group = stack.pop() if stack else None
            if group in ("pin", "bus") and pin is not None and len(stack) == 2:
                direction = pin_info.get("direction")
                function = pin_info.get("function") or pin_info.get("state_function")
                if direction == "input":
                    cell.inputs.append(pin)
                elif direction in ("output", "inout") and function:
                    if re.fullmatch(r"!?\(?I[QN]+\)?|IQN?", function.replace(" ", "")):
                        cell.state_outputs[pin] = function.replace(" ", "")
                    elif "state_function" in pin_info:
                        cell.opaque = True
                        cell.state_outputs[pin] = function
                    else:
                        cell.outputs[pin] = Expression(function)
                elif direction in ("output", "inout"):
                    cell.opaque = True
                    cell.state_outputs[pin] = None
                pin = None
            elif group == "cell":
                cell = None
        elif attribute and cell is not None:
            value = value.strip().strip('"')
            if pin is not None:
                pin_info[attribute] = value
            elif attribute == "next_state":
                cell.next_state = Expression(value)
    return cells


def compile_function(function, arguments):
    return eval("lambda %s: %s" % (", ".join(arguments) or "_=None", function.code()),
                {"ONES": ONES, "ZERO": np.uint64(0)})


def load_cells():
    cells = {}
    read_liberty(STDCELL_LIB, cells)
    read_liberty(IO_LIB, cells)
    for cell in cells.values():
        cell.inputs = [pin for pin in cell.inputs if pin not in cell.outputs]
        if cell.kind == "logic":
            arguments = sorted(set().union(*(function.pins() for function in cell.outputs.values())))
            cell.evaluators = {}
            for pin, function in cell.outputs.items():
                cell.evaluators[pin] = (arguments, compile_function(function, arguments))
    return cells


def macro_cell(cells, cell_type):
    if cell_type not in cells:
        cells[cell_type] = None
        for folder in MACRO_LIB_DIRS:
            path = os.path.join(folder, cell_type + "_typ_1p20V_25C.lib")
            if os.path.exists(path):
                read_liberty(path, cells)
                break
    return cells.get(cell_type)


# netlist

VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokenize(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for escaped, name, based, number, other in VERILOG_TOKEN.findall(text):
        if escaped:
            tokens.append(("id", escaped))
        elif name:
            tokens.append(("id", name))
        elif based:
            tokens.append(("const", based))
        elif number:
            tokens.append(("num", number))
        else:
            tokens.append(("p", other))
    return tokens


def constant_bits(text):
    size, _, rest = text.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
    size = int(size) if size else 32
    return ["$1" if (value >> bit) & 1 else "$0" for bit in reversed(range(size))]


class Netlist:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            text = handle.read()
        self.src = {name.lstrip("\\"): origin for origin, name in
                    re.findall(r'\(\*\s*src\s*=\s*"([^"]*)"\s*\*\)\s*\w+\s+(\\\S+|\w+)\s*\(', text)}
        tokens = tokenize(text)
        self.ranges = {}
        self.ports = {}
        self.port_order = []
        self.instances = []
        self.assigns = []
        self.parse(tokens)

    def parse(self, tokens):
        position = 0
        statements = []
        while position < len(tokens):
            end = position
            depth = 0
            while end < len(tokens):
                kind, value = tokens[end]
                if kind == "p" and value in "({":
                    depth += 1
                elif kind == "p" and value in ")}":
                    depth -= 1
                elif kind == "p" and value == ";" and depth == 0:
                    break
                elif kind == "id" and value == "endmodule" and end == position:
                    break
                end += 1
            statements.append(tokens[position:end])
            position = end + 1
        for statement in statements:
            if not statement:
                continue
            head = statement[0][1]
            if head in ("input", "output", "inout", "wire"):
                self.declare(statement)
        for statement in statements:
            if not statement or statement[0][0] != "id":
                continue
            head = statement[0][1]
            if head in ("module", "input", "output", "inout", "wire", "endmodule"):
                continue
            if head == "assign":
                equals = next(index for index, token in enumerate(statement) if token == ("p", "="))
                self.assigns.append((self.bits(statement[1:equals]), self.bits(statement[equals + 1:])))
                continue
            cell_type, name = head, statement[1][1]
            connections = {}
            index = 3
            while index < len(statement) - 1:
                if statement[index] == ("p", "."):
                    pin = statement[index + 1][1]
                    depth = 0
                    start = index + 3
                    end = start
                    while True:
                        token = statement[end]
                        if token == ("p", "(") or token == ("p", "{"):
                            depth += 1
                        elif token == ("p", ")") or token == ("p", "}"):
                            if depth == 0:
                                break
                            depth -= 1
                        end += 1
                    connections[pin] = self.bits(statement[start:end])
                    index = end + 1
                else:
                    index += 1
            self.instances.append((cell_type, name, connections))

    def declare(self, statement):
        direction = statement[0][1]
        index = 1
        width_range = None
        if index < len(statement) and statement[index] == ("id", "signed"):
            index += 1
        if index < len(statement) and statement[index] == ("p", "["):
            width_range = (int(statement[index + 1][1]), int(statement[index + 3][1]))
            index += 5
        while index < len(statement):
            kind, value = statement[index]
            if kind == "id":
                if width_range is not None:
                    self.ranges[value] = width_range
                if direction != "wire":
                    if value not in self.ports:
                        self.port_order.append(value)
                    self.ports[value] = direction
            index += 1

    def expand(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, bit) for bit in range(msb, lsb + step, step)]
        return [name]

    def bits(self, tokens):
        result = []
        index = 0
        while index < len(tokens):
            kind, value = tokens[index]
            if kind == "id":
                if index + 1 < len(tokens) and tokens[index + 1] == ("p", "["):
                    if tokens[index + 3] == ("p", ":"):
                        high, low = int(tokens[index + 2][1]), int(tokens[index + 4][1])
                        step = -1 if high >= low else 1
                        result.extend("%s[%d]" % (value, bit) for bit in range(high, low + step, step))
                        index += 6
                    else:
                        result.append("%s[%s]" % (value, tokens[index + 2][1]))
                        index += 4
                    continue
                result.extend(self.expand(value))
            elif kind == "const":
                result.extend(constant_bits(value))
            elif kind == "num" and index + 1 < len(tokens) and tokens[index + 1] == ("p", "{"):
                depth = 0
                end = index + 1
                while True:
                    if tokens[end] == ("p", "{"):
                        depth += 1
                    elif tokens[end] == ("p", "}"):
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                result.extend(self.bits(tokens[index + 2:end]) * int(value))
                index = end + 1
                continue
            index += 1
        return result

    def port_bits(self, direction):
        return [bit for name in self.port_order if self.ports[name] == direction for bit in self.expand(name)]


# register names

ANONYMOUS = re.compile(r"_\d+_$")


def strip_suffix(name):
    return re.sub(r"\$_[A-Z0-9_]*_$", "", name)


def flop_instances(instances, cells):
    for cell_type, name, connections in instances:
        cell = cells.get(cell_type)
        if cell is not None and cell.kind == "flop":
            yield name, connections.get("Q", [None])[0]


# flops without a public name take the name of their Q net, and the seven unnamed flops of each lane's
# rotator are paired by order for the simulation to confirm. the layout may rename a Q net, so it takes
# the Q nets of the base synthesis, whose instance names it keeps
def register_keys(instance_lists, cells, reference=None, referred=()):
    flops = [list(flop_instances(instances, cells)) for instances in instance_lists]
    if reference is not None:
        reference_q = dict(flop_instances(reference, cells))
        for position in referred:
            flops[position] = [(name, reference_q.get(name, q_net)) for name, q_net in flops[position]]
    alias = {}
    for entries in flops:
        for name, q_net in entries:
            if not ANONYMOUS.match(name) and q_net is not None:
                alias.setdefault(q_net, strip_suffix(name))
    result = []
    for entries in flops:
        keys = {}
        anonymous = []
        for name, q_net in entries:
            if not ANONYMOUS.match(name):
                keys[name] = strip_suffix(name)
            elif q_net in alias:
                keys[name] = alias[q_net]
            elif q_net is not None and not ANONYMOUS.match(q_net):
                keys[name] = q_net
            else:
                anonymous.append(name)
        anonymous.sort(key=lambda name: int(name.strip("_")))
        for rank, name in enumerate(anonymous):
            keys[name] = "anonymous[%d]" % rank
        result.append(keys)
    return result


# design graph

class Design:
    def __init__(self, netlist, cells, instances=None, keys=None):
        self.netlist = netlist
        self.cells = cells
        instances = netlist.instances if instances is None else instances
        keys = keys or {}
        self.alias = {}
        for left, right in netlist.assigns:
            for target, source in zip(left, right):
                self.alias[target] = source
        self.index = {"$0": 0, "$1": 1}
        self.names = ["$0", "$1"]
        self.driver = {}
        self.sources = {}
        self.endpoints = {}
        self.registers = {}
        self.logic = []
        self.instance_type = {}
        opaque = []

        # cells
        for cell_type, name, connections in instances:
            self.instance_type[name] = cell_type
            cell = cells.get(cell_type) or macro_cell(cells, cell_type)
            if cell is None:
                opaque.append((cell_type, name, connections, None))
                continue
            kind = cell.kind
            if kind == "logic":
                inputs = {pin: self.net(connections[pin][0]) for pin in cell.inputs if pin in connections}
                outputs = {pin: self.net(connections[pin][0]) for pin in cell.outputs if pin in connections}
                for pin, net in outputs.items():
                    if net in self.driver:
                        raise SystemExit("%s: net %s has two drivers" % (netlist.path, self.names[net]))
                    self.driver[net] = (name, pin)
                self.logic.append((name, cell, inputs, outputs))
            elif kind == "flop":
                register = keys.get(name) or strip_suffix(name)
                if register in self.registers:
                    raise SystemExit("%s: register name %s is used twice" % (netlist.path, register))
                inputs = {pin: self.net(connections[pin][0]) for pin in cell.inputs if pin in connections}
                self.registers[register] = (name, cell_type, inputs)
                for pin, function in cell.state_outputs.items():
                    if pin in connections:
                        net = self.net(connections[pin][0])
                        self.driver[net] = (name, pin)
                        self.sources[net] = ("reg:" + register, function.startswith("!") or function == "IQN")
                self.endpoints["reg:" + register] = ("flop", cell.next_state, inputs)
            elif kind == "opaque":
                opaque.append((cell_type, name, connections, cell))

        # ports, macros and clock gates
        for port in netlist.port_bits("input"):
            net = self.net(port)
            self.sources[net] = ("port:" + port, False)
            self.driver[net] = ("port", port)
        opaque.sort(key=lambda entry: entry[3] is None)
        for cell_type, name, connections, cell in opaque:
            for pin, bits in connections.items():
                if cell is not None:
                    is_output = pin in cell.state_outputs
                else:
                    is_output = all(self.net(bit) not in self.driver for bit in bits if bit not in ("$0", "$1"))
                for position, bit in enumerate(bits):
                    key = "inst:%s/%s" % (name, pin)
                    if len(bits) > 1:
                        key += "[%d]" % (len(bits) - 1 - position)
                    net = self.net(bit)
                    if not is_output:
                        self.endpoints[key] = ("net", None, {"A": net})
                    elif net not in self.driver:
                        self.sources[net] = (key, False)
                        self.driver[net] = (name, pin)
        for port in netlist.port_bits("output"):
            self.endpoints["port:" + port] = ("net", None, {"A": self.net(port)})
        self.order()
        self.logic_by_name = {entry[0]: entry for entry in self.logic}

    def resolve(self, name):
        seen = 0
        while name in self.alias and seen < 100:
            name = self.alias[name]
            seen += 1
        return name

    def net(self, name):
        name = self.resolve(name)
        if name not in self.index:
            self.index[name] = len(self.names)
            self.names.append(name)
        return self.index[name]

    def order(self):
        waiting = {}
        ready = []
        consumers = {}
        for position, (name, cell, inputs, outputs) in enumerate(self.logic):
            pending = {net for net in inputs.values()
                       if net in self.driver and net not in self.sources and self.driver[net][0] != "port"}
            waiting[position] = len(pending)
            for net in pending:
                consumers.setdefault(net, []).append(position)
            if not pending:
                ready.append(position)
        ordered = []
        while ready:
            position = ready.pop()
            ordered.append(position)
            for net in self.logic[position][3].values():
                for consumer in consumers.get(net, []):
                    waiting[consumer] -= 1
                    if waiting[consumer] == 0:
                        ready.append(consumer)
        if len(ordered) != len(self.logic):
            stuck = [self.logic[position][0] for position in waiting if waiting[position] > 0]
            raise SystemExit("%s: combinational loop through %d cells, such as %s"
                             % (self.netlist.path, len(stuck), ", ".join(stuck[:5])))
        self.logic = [self.logic[position] for position in ordered]

    def undriven(self):
        used = set()
        for name, cell, inputs, outputs in self.logic:
            used.update(inputs.values())
        for kind, function, inputs in self.endpoints.values():
            used.update(inputs.values())
        return sorted(self.names[net] for net in used if net > 1 and net not in self.driver)

    def simulate(self, stimulus):
        values = np.zeros((len(self.names), stimulus.size), dtype=np.uint64)
        values[1] = ONES
        for net, (key, inverted) in self.sources.items():
            value = stimulus.value(key)
            values[net] = ~value if inverted else value
        for name, cell, inputs, outputs in self.logic:
            for pin, net in outputs.items():
                arguments, function = cell.evaluators[pin]
                values[net] = function(*[values[inputs.get(argument, 0)] for argument in arguments])
        self.values = values
        return values

    def endpoint_values(self):
        result = {}
        compiled = {}
        for key, (kind, function, inputs) in self.endpoints.items():
            if kind == "net":
                result[key] = self.values[inputs["A"]]
                continue
            if id(function) not in compiled:
                arguments = sorted(function.pins())
                compiled[id(function)] = (arguments, compile_function(function, arguments))
            arguments, code = compiled[id(function)]
            result[key] = code(*[self.values[inputs.get(argument, 0)] for argument in arguments])
        return result

    def root(self, net):
        while True:
            driver = self.driver.get(net)
            if driver is None or driver[0] not in self.logic_by_name:
                return net
            name, cell, inputs, outputs = self.logic_by_name[driver[0]]
            if list(cell.outputs.values())[0].tree != ("pin", "A") or "A" not in inputs:
                return net
            net = inputs["A"]


# stimulus

# each register or port bus takes one of six modes a word (uniform, sparse, dense, a small value, all
# zero, all one), because uniform vectors never decode a 16 bit address such as the chip id. test_mode
# is random in half the words: bist mode is functional and reaches the interrupt and the read data
class Stimulus:
    def __init__(self, seed, words=WORDS):
        self.seed = seed
        self.words = words
        self.bus_modes = {}
        self.extra = []

    @property
    def size(self):
        return self.words + len(self.extra)

    def generator(self, text):
        digest = hashlib.blake2b(("%d/%s" % (self.seed, text)).encode(), digest_size=8).digest()
        return np.random.default_rng(int.from_bytes(digest, "little"))

    def modes(self, bus):
        if bus not in self.bus_modes:
            generator = self.generator("bus:" + bus)
            modes = generator.choice(6, size=self.words, p=[0.4, 0.15, 0.15, 0.2, 0.05, 0.05])
            spans = generator.integers(1, 6, size=self.words)
            self.bus_modes[bus] = (modes, spans)
        return self.bus_modes[bus]

    def value(self, key):
        if key.startswith("port:") and SCAN_INPUTS.match(key[5:]):
            return np.zeros(self.size, dtype=np.uint64)
        if key.startswith("port:") and TEST_MODE.match(key[5:]):
            value = self.generator(key).integers(0, 1 << 64, size=self.words, dtype=np.uint64)
            value[: self.words // 2] = 0
        else:
            match = re.fullmatch(r"(.*)\[(\d+)\]", key)
            bus, bit = (match.group(1), int(match.group(2))) if match else (key, 0)
            modes, spans = self.modes(bus)
            random = self.generator(key).integers(0, 1 << 64, size=(3, self.words), dtype=np.uint64)
            uniform = random[0]
            sparse = random[0] & random[1] & random[2]
            dense = random[0] | random[1] | random[2]
            small = np.where(bit < spans, uniform, np.uint64(0))
            choices = [uniform, sparse, dense, small, np.zeros(self.words, dtype=np.uint64),
                       np.full(self.words, ONES, dtype=np.uint64)]
            value = np.choose(modes, choices).astype(np.uint64)
        if not self.extra:
            return value
        extra = self.generator(key + "/extra").integers(0, 1 << 64, size=len(self.extra), dtype=np.uint64)
        for position, example in enumerate(self.extra):
            if key in example:
                extra[position] = example[key]
        return np.concatenate([value, extra])

    # words around given vectors, with each bit flipped at rates from 1/4 to 1/64, so that a rare change
    # such as a read of one address is seen often and from both sides
    def add_neighbours(self, points):
        for number, point in enumerate(points):
            for flips in NEIGHBOUR_FLIPS:
                generator = self.generator("neighbour/%d/%d/%d" % (len(self.extra), number, flips))
                word = {}
                for key, bit in sorted(point.items()):
                    mask = np.uint64(ONES) if flips else np.uint64(0)
                    for random in generator.integers(0, 1 << 64, size=flips, dtype=np.uint64):
                        mask &= random
                    word[key] = (ONES if bit else np.uint64(0)) ^ mask
                self.extra.append(word)


def differing(left, right):
    return int(sum(bin(int(word)).count("1") for word in np.bitwise_xor(left, right)))


# splicing

def splice(instances, patch, invert=None):
    reconnect = {}
    for entry in patch["reconnect"]:
        reconnect.setdefault(entry["register_instance"], {})[entry.get("pin", "D")] = entry["net"]
    result = []
    for cell_type, name, connections in instances:
        if name in reconnect:
            connections = dict(connections)
            for pin, net in reconnect[name].items():
                connections[pin] = [net]
        result.append((cell_type, name, connections))
    for cell in patch["cells"]:
        connections = {pin: [net] for pin, net in cell["inputs"].items()}
        output = cell["output"]
        if cell["name"] == invert:
            result.append(("sg13g2_inv_1", cell["name"] + "_inverted", {"A": [output + "_inverted"], "Y": [output]}))
            output += "_inverted"
        connections[cell["output_pin"]] = [output]
        result.append((cell["type"], cell["name"], connections))
    for flop in patch["flops"]:
        connections = {"D": [flop["d"]], "Q": [flop["q"]], "CLK": [flop["clock"]], "RESET_B": [flop["reset"]],
                       "SCE": ["$0"], "SCD": ["$0"]}
        result.append((flop["type"], flop["instance"], connections))
    if invert is not None and not any(cell["name"] == invert for cell in patch["cells"]):
        raise SystemExit("the patch has no cell %s" % invert)
    return result


# signatures of the base nets

# avoided nets are kept apart, for a register or port whose value no other net carries; among them the
# one with the fewest upper layers comes first
class Signatures:
    def __init__(self, design, avoid=frozenset(), cost=None):
        self.design = design
        self.values = design.values
        self.cost = cost or {}
        self.table = {}
        self.avoided = {}
        for net in range(2, len(design.names)):
            row = design.values[net]
            if not row.any() or not (~row).any():
                continue
            table = self.avoided if net in avoid else self.table
            key = hash(row.tobytes())
            previous = table.get(key)
            if previous is None or self.rank(net) < self.rank(previous):
                table[key] = net

    def rank(self, net):
        name = self.design.names[net]
        driver = self.design.driver.get(net, ("", ""))
        cell_type = self.design.instance_type.get(driver[0], "")
        penalty = 0
        if re.match(r"(clknet|clock_|reset_tree|net\d+$)", name):
            penalty += 2
        if cell_type.startswith(("sg13g2_buf", "sg13g2_dlygate")):
            penalty += 4
        if driver[0].startswith("spare_"):
            penalty += 8
        return (self.cost.get(net, 0), penalty, len(name), name)

    def find(self, row, avoided=False):
        if not row.any() or not (~row).any():
            return []
        matches = []
        table = self.avoided if avoided else self.table
        for wanted, inverted in ((row, False), (~row, True)):
            net = table.get(hash(wanted.tobytes()))
            if net is not None and np.array_equal(self.values[net], wanted):
                matches.append((self.design.names[net], inverted))
        return matches


# cuts

class NoCut(Exception):
    pass


def cone(design, signatures, net, new_sources, leaves, cells, alternatives=None):
    stack = [net]
    while stack:
        net = stack.pop()
        if net in leaves:
            continue
        if net in (0, 1):
            leaves[net] = ("const", design.names[net], False)
            continue
        source = design.sources.get(net)
        if source is not None and source[0] in new_sources:
            leaves[net] = ("new", source[0], source[1])
            continue
        matches = signatures.find(design.values[net])
        if matches:
            leaves[net] = ("base",) + matches[0]
            if len(matches) > 1 and alternatives is not None:
                alternatives[net] = ("base",) + matches[1]
            continue
        if source is not None:
            matches = signatures.find(design.values[net], avoided=True)
            if not matches:
                raise NoCut("%s of the patched netlist matches no base net" % source[0])
            leaves[net] = ("base",) + matches[0]
            continue
        driver = design.driver.get(net)
        if driver is None or driver[0] not in design.logic_by_name:
            raise SystemExit("net %s of the patched netlist is undriven" % design.names[net])
        if driver[0] not in cells:
            cells.add(driver[0])
            stack.extend(design.logic_by_name[driver[0]][2].values())


# these forms read the old next state, from the old D net or, if that is avoided, from an equal net
def alternative_forms(base, patched, signatures, literals, register, d_net, new_sources, cone_leaves, avoid):
    instance, cell_type, pins = base.registers[register]
    old = base.values[pins["D"]]
    target = patched.values[d_net]
    forms = []
    old_d, old_inverted = base.names[pins["D"]], False
    if pins["D"] in avoid:
        matches = signatures.find(old)
        if not matches:
            return forms
        old_d, old_inverted = matches[0]
    for form, care, wanted in (("or", ~old, target), ("and_not", old, ~target), ("xor", None, target ^ old)):
        if form == "or" and (old & ~target).any():
            continue
        if form == "and_not" and (~old & target).any():
            continue
        option = {"form": form, "old_d": old_d, "old_inverted": old_inverted, "d_net": d_net}
        found = select_net(base, care, wanted, avoid=avoid)
        if found is not None:
            net, inverted = found
            forms.append(dict(option, change=("base", base.names[net], inverted), leaves={}, cells=set()))
            continue
        found = select_net(patched, care, wanted, avoid={d_net})
        if found is not None:
            net, inverted = found
            leaves, cells = {}, set()
            try:
                cone(patched, signatures, net, new_sources, leaves, cells)
                forms.append(dict(option, change=("patched", net, inverted), leaves=leaves, cells=cells))
            except NoCut:
                pass
        care = np.full(old.shape, ONES, dtype=np.uint64) if care is None else care
        cut = {("new", leaf[1]) if leaf[0] == "new" else ("base", leaf[1]) for leaf in cone_leaves.values()}
        rows = literals.candidates(base, [pins["D"]], cut)
        cubes = literals.cover(wanted & care, ~wanted & care, rows)
        if cubes is not None:
            forms.append(dict(option, form=form + " of cubes", change=("cubes", cubes), leaves={}, cells=set()))
    return forms


def cone_sources(design, net):
    seen = set()
    found = []
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in design.sources:
            found.append((design, current))
            continue
        driver = design.driver.get(current)
        if driver is not None and driver[0] in design.logic_by_name:
            stack.extend(design.logic_by_name[driver[0]][2].values())
    return found


def fanin_nets(design, net, most=20000):
    seen = set()
    stack = [net]
    while stack and len(seen) < most:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        driver = design.driver.get(current)
        if current not in design.sources and driver is not None and driver[0] in design.logic_by_name:
            stack.extend(design.logic_by_name[driver[0]][2].values())
    return seen


def sample_bits(words, most):
    positions = [(int(word), bit) for word in np.flatnonzero(words) for bit in range(64)
                 if (int(words[word]) >> bit) & 1]
    if len(positions) <= most:
        return positions
    step = len(positions) / most
    return [positions[int(number * step)] for number in range(most)]


# the literals of a change come only from the fan-in of the register's old next state and from the
# cut of its new one: a net picked from the whole netlist fits the few changed vectors by chance
class Literals:
    def __init__(self, base, patched, new, avoid=frozenset()):
        rows = []
        self.names = []
        self.row = {}
        known = {key for key, inverted in patched.sources.values()}
        tree = re.compile(r"(clknet|clock_|reset_tree|scan_)")
        for net in range(2, len(base.names)):
            row = base.values[net]
            name = base.names[net]
            driver = base.driver.get(net, ("", ""))
            source = base.sources.get(net)
            cell_type = base.instance_type.get(driver[0], "")
            if net in avoid or not row.any() or not (~row).any() or tree.match(name) or driver[0].startswith("spare_"):
                continue
            if (source is not None and source[0] not in known) or driver[0] == "port" or "IOPad" in cell_type:
                continue
            self.row[("base", name)] = len(rows)
            rows.append(row)
            self.names.append(("base", name))
        for net, (key, inverted) in patched.sources.items():
            if key in new and not inverted:
                self.row[("new", key)] = len(rows)
                rows.append(patched.values[net])
                self.names.append(("new", key))
        self.rank = np.array([len(name) + (100 if re.match(r"net\d+$", name) else 0) for kind, name in self.names])
        self.values = np.array(rows, dtype=np.uint64)

    def candidates(self, base, nets, extra):
        chosen = {self.row[("new", key)] for kind, key in extra if kind == "new"}
        chosen.update(self.row[item] for item in extra if item in self.row)
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            item = ("base", base.names[net])
            if item in self.row:
                chosen.add(self.row[item])
            driver = base.driver.get(net)
            if driver is not None and driver[0] in base.logic_by_name and net not in base.sources:
                stack.extend(base.logic_by_name[driver[0]][2].values())
        return np.array(sorted(chosen), dtype=np.int64)

    def cover(self, on, off, rows, most_cubes=4, most_literals=6, tries=8):
        values = self.values[rows]
        rank = self.rank[rows]
        remaining = on.copy()
        cubes = []
        while remaining.any():
            if len(cubes) == most_cubes:
                return None
            best = None
            for seed in sample_bits(remaining, tries):
                built = self.cube(values, rank, seed, remaining, off, most_literals)
                if built is None:
                    continue
                literals, covered = built
                score = (-int(np.bitwise_count(covered & remaining).sum()), len(literals))
                if best is None or score < best[0]:
                    best = (score, literals, covered)
            if best is None:
                return None
            cubes.append([(self.names[rows[row]][0], self.names[rows[row]][1], inverted)
                          for row, inverted in best[1]])
            remaining &= ~best[2]
        return cubes

    def cube(self, values, rank, seed, remaining, off, most_literals):
        word, bit = seed
        polarity = (values[:, word] & np.uint64(1 << bit)) != 0
        literal_values = np.where(polarity[:, None], values, ~values)
        current = np.full(off.shape, ONES, dtype=np.uint64)
        chosen = []
        while (current & off).any():
            if len(chosen) == 2 * most_literals:
                return None
            removed = np.bitwise_count(current & off & ~literal_values).sum(axis=1, dtype=np.int64)
            kept = np.bitwise_count(current & remaining & literal_values).sum(axis=1, dtype=np.int64)
            off_count = max(int(np.bitwise_count(current & off).sum()), 1)
            on_count = max(int(np.bitwise_count(current & remaining).sum()), 1)
            score = removed / off_count - (on_count - kept) / on_count
            best = int(np.lexsort((rank, -kept, -score))[0])
            if removed[best] == 0:
                return None
            chosen.append(best)
            current &= literal_values[best]
        for row in list(reversed(chosen)):
            others = [other for other in chosen if other != row]
            product = np.full(off.shape, ONES, dtype=np.uint64)
            for other in others:
                product &= literal_values[other]
            if not (product & off).any():
                chosen = others
                current = product
        if len(chosen) > most_literals:
            return None
        return [(row, not bool(polarity[row])) for row in chosen], current


def select_net(design, care, wanted, avoid=()):
    values = design.values
    care = np.full(values.shape[1], ONES, dtype=np.uint64) if care is None else care
    if not care.any():
        return None
    straight = ~np.any((values ^ wanted) & care, axis=1)
    inverted = ~np.any((~values ^ wanted) & care, axis=1)
    best = None
    for net in np.flatnonzero(straight | inverted):
        net = int(net)
        if net < 2 or net in avoid or not values[net].any() or not (~values[net]).any():
            continue
        entry = (cone_size(design, net), len(design.names[net]), net, bool(inverted[net] and not straight[net]))
        if best is None or entry < best:
            best = entry
    return None if best is None else (best[2], best[3])


def cone_size(design, net, limit=60):
    seen = set()
    stack = [net]
    while stack and len(seen) < limit:
        current = stack.pop()
        driver = design.driver.get(current)
        if driver is None or driver[0] not in design.logic_by_name or driver[0] in seen:
            continue
        seen.add(driver[0])
        stack.extend(design.logic_by_name[driver[0]][2].values())
    return len(seen)


# patch logic and spare mapping

def patch_module(design, options):
    inputs = {}
    wires = {}
    body = []

    def wire(net):
        if net not in wires:
            wires[net] = "w%d" % len(wires)
        return wires[net]

    def port(kind, name):
        if (kind, name) not in inputs:
            inputs[(kind, name)] = "i%d" % len(inputs)
        return inputs[(kind, name)]

    written_nets = set()
    written_cells = set()
    outputs = []
    for option in options:
        for net, (kind, name, inverted) in sorted(option["leaves"].items()):
            if net in written_nets:
                continue
            written_nets.add(net)
            text = "1'b%s" % name[1] if kind == "const" else port(kind, name)
            body.append("  assign %s = %s%s;" % (wire(net), "~" if inverted else "", text))
        for cell_name in sorted(option["cells"]):
            if cell_name in written_cells:
                continue
            written_cells.add(cell_name)
            name, cell, cell_inputs, cell_outputs = design.logic_by_name[cell_name]
            for pin, net in cell_outputs.items():
                expression = cell.outputs[pin]
                text = re.sub(r"\b[A-Za-z_][A-Za-z0-9_]*\b",
                              lambda match: wire(cell_inputs[match.group(0)]) if match.group(0) in cell_inputs
                              else match.group(0), expression.code(form="verilog"))
                body.append("  assign %s = %s;" % (wire(net), text))
        if option["form"] == "cone":
            outputs.append(wire(option["d_net"]))
            continue
        if option["change"][0] == "cubes":
            change_text = " | ".join("(%s)" % " & ".join(("~" if inverted else "") + port(kind, name)
                                                      for kind, name, inverted in cube)
                                for cube in option["change"][1])
        else:
            kind, net, inverted = option["change"]
            change_text = ("~" if inverted else "") + (port("base", net) if kind == "base" else wire(net))
        old = ("~" if option.get("old_inverted") else "") + port("base", option["old_d"])
        operator = {"or": "%s | (%s)", "and_not": "%s & ~(%s)", "xor": "%s ^ (%s)"}[option["form"].split()[0]]
        outputs.append(operator % (old, change_text))
    ordered_inputs = sorted(inputs.values(), key=lambda text: int(text[1:]))
    output_ports = ["o%d" % position for position in range(len(outputs))]
    lines = ["module eco1_patch(%s);" % ", ".join(ordered_inputs + output_ports)]
    lines += ["  input %s;" % name for name in ordered_inputs]
    lines += ["  output %s;" % name for name in output_ports]
    lines += ["  wire %s;" % name for name in wires.values()]
    lines += body
    lines += ["  assign o%d = %s;" % (position, text) for position, text in enumerate(outputs)]
    lines.append("endmodule")
    return "\n".join(lines) + "\n", {name: key for key, name in inputs.items()}


ABC_SCRIPTS = {
    "default": None,
    "area": "+strash;dch,-f;amap;topo",
    "map": "+strash;dch,-f;map,-a;topo",
    "resyn": "+strash;ifraig;scorr;dc2;strash;&get,-n;&dch,-f;&nf,-R,1000;&put",
    "compress": "+strash;dc2;balance;rewrite;refactor;balance;rewrite;rewrite,-z;balance;refactor,-z;rewrite,-z;"
                "balance;&get,-n;&dch,-f;&nf,-a;&put",
}


CLUSTER = {"inv": 2, "nand2": 2, "nor2": 2, "aoi21": 1, "oai21": 1, "xor2": 1, "xnor2": 1, "mux2": 1, "buf_4": 1,
           "flop": 2}
WITHHELD = {"all types": [], "no oai21": ["sg13g2_o21ai_1"], "no aoi21": ["sg13g2_a21oi_1"],
            "no oai21 or aoi21": ["sg13g2_o21ai_1", "sg13g2_a21oi_1"]}


# a spare costs the same whatever its area, so abc maps on a copy of the library in which every spare
# type has an area of one and thus counts gates
def unit_area_library(work):
    path = os.path.join(work, "spare_unit_area.lib")
    if not os.path.exists(path):
        with open(STDCELL_LIB) as handle:
            text = handle.read()
        pattern = r"(cell\s*\(\s*\"?(%s)\"?\s*\)\s*\{[^{}]*?area\s*:\s*)[0-9.]+" % "|".join(SPARE_TYPES)
        text, count = re.subn(pattern, lambda match: match.group(1) + "1", text)
        if count != len(SPARE_TYPES):
            raise SystemExit("found the area of %d of the %d spare types in %s" % (count, len(SPARE_TYPES),
                                                                                  STDCELL_LIB))
        with open(path + ".new", "w") as handle:
            handle.write(text)
        os.replace(path + ".new", path)
    return path


def remap(module_text, work, label, failures, score=None, variants=("all types",)):
    os.makedirs(work, exist_ok=True)
    source = os.path.join(work, label + ".v")
    with open(source, "w") as handle:
        handle.write(module_text)
    library = unit_area_library(work)
    best = None
    for variant in variants:
        dont_use = " ".join("-dont_use %s" % name for name in other_cells() + WITHHELD[variant])
        for script_name, script in ABC_SCRIPTS.items():
            tag = script_name if variant == "all types" else "%s, %s" % (script_name, variant)
            mapped = os.path.join(work, "%s.%s.v" % (label, re.sub(r"\W+", "_", tag)))
            commands = ("read_verilog %s; hierarchy -top eco1_patch; proc; opt -full; techmap; opt -full; "
                        "abc -liberty %s %s %s; opt_clean -purge; write_verilog -noattr %s"
                        % (source, library, dont_use, "-script %s" % script if script else "", mapped))
            run = subprocess.run(["yosys", "-q", "-p", commands], capture_output=True, text=True)
            if run.returncode != 0:
                message = (run.stderr or run.stdout).strip().splitlines()[-1:]
                failures.append("%s, %s: %s" % (label, tag, " ".join(message)))
                continue
            count = len(Netlist(mapped).instances)
            rating = score(mapped) if score else (count,)
            if best is None or rating < best[0]:
                best = (rating, count, mapped, tag)
    if best is None:
        raise SystemExit("yosys could not map %s: %s" % (source, "; ".join(failures[-4:])))
    return best[1:]


# spare clusters by unit
def unit_clusters(path, units, flops):
    netlist = Netlist(path)
    driver = {}
    for cell_type, name, connections in netlist.instances:
        for pin, bits in connections.items():
            if pin in ("Y", "X"):
                driver[bits[0]] = (cell_type, name, connections)
    alias = {left[0]: right[0] for left, right in netlist.assigns}
    owner = {}
    for port, unit in units.items():
        stack = [port]
        while stack:
            net = stack.pop()
            net = alias.get(net, net)
            if net not in driver or driver[net][1] in owner:
                continue
            cell_type, name, connections = driver[net]
            owner[name] = (unit, SPARE_TYPES.get(cell_type, cell_type))
            stack.extend(bits[0] for pin, bits in connections.items() if pin not in ("Y", "X"))
    needs = {}
    for unit, role in owner.values():
        needs.setdefault(unit, {}).setdefault(role, 0)
        needs[unit][role] += 1
    for unit, count in flops.items():
        needs.setdefault(unit, {})["flop"] = count
    clusters = {unit: max(-(-count // CLUSTER.get(role, 1)) for role, count in roles.items())
                for unit, roles in needs.items()}
    return clusters, needs


_OTHER_CELLS = []


def other_cells():
    if not _OTHER_CELLS:
        with open(STDCELL_LIB) as handle:
            names = re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", handle.read(), re.M)
        _OTHER_CELLS.extend(name for name in names if name not in SPARE_TYPES)
    return _OTHER_CELLS


def mapped_cells(path, port_net, cells):
    netlist = Netlist(path)
    alias = {}
    for left, right in netlist.assigns:
        for target, source in zip(left, right):
            alias[target] = source

    def resolve(bit):
        seen = 0
        while bit in alias and seen < 100:
            bit = alias[bit]
            seen += 1
        return bit

    names = {}

    def net(bit):
        bit = resolve(bit)
        if bit in port_net:
            return port_net[bit]
        if bit in ("$0", "$1"):
            return bit
        if bit not in names:
            names[bit] = "eco1_n%d" % (len(names) + 1)
        return names[bit]

    result = []
    driver = {}
    for number, (cell_type, name, connections) in enumerate(netlist.instances, 1):
        cell = cells[cell_type]
        output_pin = next(iter(cell.outputs))
        role = SPARE_TYPES.get(cell_type)
        if role is None:
            raise SystemExit("%s uses %s, which is no spare type" % (path, cell_type))
        driver[resolve(connections[output_pin][0])] = (len(result), [resolve(connections[pin][0])
                                                                     for pin in cell.inputs if pin in connections])
        result.append({"name": "eco1_g%02d_%s" % (number, role), "type": cell_type, "role": role,
                       "inputs": {pin: net(connections[pin][0]) for pin in cell.inputs if pin in connections},
                       "output_pin": output_pin, "output": net(connections[output_pin][0]), "serves": []})
    outputs = {}
    for port in netlist.port_bits("output"):
        outputs[port] = net(port)
        stack = [resolve(port)]
        while stack:
            bit = stack.pop()
            if bit not in driver or port in result[driver[bit][0]]["serves"]:
                continue
            result[driver[bit][0]]["serves"].append(port)
            stack.extend(driver[bit][1])
    return result, outputs


def cut_nets(option, q_nets=None):
    def text(kind, name, inverted):
        if kind == "new" and q_nets is not None:
            name = q_nets[name]
        return ("~" if inverted else "") + name

    nets = {text(*leaf) for leaf in option["leaves"].values() if leaf[0] != "const"}
    change = option.get("change")
    if change is not None and change[0] == "base":
        nets.add(text(*change))
    if change is not None and change[0] == "cubes":
        nets.update(text(*literal) for cube in change[1] for literal in cube)
    if "old_d" in option:
        nets.add(text("base", option["old_d"], option.get("old_inverted", False)))
    return sorted(nets)


def build_patch(base, patched, netlist_p, chosen, port_map, mapped_path, new, cells):
    q_nets = {}
    for key in new:
        register = key[4:]
        instance, cell_type, pins = patched.registers[register]
        q_net = next(net for net, source in patched.sources.items() if source[0] == key and not source[1])
        q_nets[key] = patched.names[q_net]
        if q_nets[key] in base.index:
            q_nets[key] = "eco1_" + re.sub(r"\W+", "_", q_nets[key]).strip("_")
    port_net = {}
    for port, (kind, name) in port_map.items():
        port_net[port] = q_nets[name] if kind == "new" else name
    d_nets = {}
    for position, (key, option) in enumerate(chosen):
        d_nets["o%d" % position] = "eco1_%s_d" % re.sub(r"\W+", "_", key[4:].split(".")[-1]).strip("_")
    port_net.update(d_nets)
    patch_cells, outputs = mapped_cells(mapped_path, port_net, cells)
    registers = {"o%d" % position: key[4:] for position, (key, option) in enumerate(chosen)}
    for cell in patch_cells:
        cell["serves"] = sorted(registers[port] for port in cell["serves"])
    patch = {"cells": patch_cells, "flops": [], "reconnect": [], "cuts": {}}
    for position, (key, option) in enumerate(chosen):
        register = key[4:]
        d_net = outputs["o%d" % position]
        patch["cuts"][register] = {"form": option["form"], "nets": cut_nets(option, q_nets)}
        if key in new:
            instance, cell_type, pins = patched.registers[register]
            reference = reference_register(base, patched, netlist_p, register, option)
            reference_pins = base.registers[reference][2]
            patch["flops"].append({
                "register": register, "instance": instance, "type": SPARE_FLOP, "role": "flop",
                "d": d_net, "q": q_nets[key], "reference": reference,
                "clock": base.names[reference_pins["CLK"]],
                "clock_root": base.names[base.root(reference_pins["CLK"])],
                "reset": base.names[reference_pins["RESET_B"]],
                "reset_root": base.names[base.root(reference_pins["RESET_B"])],
                "patched_reset": patched.names[pins["RESET_B"]]})
        else:
            instance, cell_type, pins = base.registers[register]
            patch["reconnect"].append({"register": register, "register_instance": instance,
                                       "old_net": base.names[pins["D"]], "net": d_net})
    return patch


# reference flop of a new flop
def reference_register(base, patched, netlist_p, register, option):
    instance, cell_type, pins = patched.registers[register]
    bus = re.sub(r"\[\d+\]$", "", register)
    block = netlist_p.src.get(instance, "")
    depth = {}
    level = [pins["D"]]
    seen = set()
    for distance in range(64):
        following = []
        for net in level:
            if net in seen:
                continue
            seen.add(net)
            if net in patched.sources:
                depth.setdefault(patched.sources[net][0], distance)
                continue
            driver = patched.driver.get(net)
            if driver is not None and driver[0] in patched.logic_by_name:
                following.extend(patched.logic_by_name[driver[0]][2].values())
        level = following
    best = None
    for candidate, (other, other_type, other_pins) in patched.registers.items():
        if candidate == register or candidate not in base.registers:
            continue
        if other_pins.get("RESET_B") != pins.get("RESET_B") or other_pins.get("CLK") != pins.get("CLK"):
            continue
        same_bus = re.sub(r"\[\d+\]$", "", candidate) == bus
        same_block = block != "" and netlist_p.src.get(other, "") == block
        shared = 0
        if same_block and not same_bus:
            fanin = fanin_nets(base, base.registers[candidate][2]["D"])
            shared = sum(1 for kind, name, inverted in option["leaves"].values()
                         if kind == "base" and base.index.get(name) in fanin)
        score = (not same_bus, not same_block, -shared, depth.get("reg:" + candidate, 99), candidate)
        if best is None or score < best:
            best = score
    if best is None:
        raise SystemExit("no base register shares the reset and clock of %s" % register)
    return best[-1]


# support of a cut net
def support(design, name, most=40):
    net = design.index.get(name.lstrip("~"))
    if net is None:
        return "new"
    keys = sorted({design.sources[found][0].split(":", 1)[1] for _, found in cone_sources(design, net)})
    if len(keys) > most:
        return "%d registers and ports" % len(keys)
    buses = {}
    for key in keys:
        match = re.fullmatch(r"(.*)\[(\d+)\]", key)
        bus, bit = (match.group(1), int(match.group(2))) if match else (key, None)
        buses.setdefault(bus, []).append(bit)
    parts = []
    for bus, bits in buses.items():
        bits = sorted(bit for bit in bits if bit is not None)
        if not bits:
            parts.append(bus)
            continue
        ranges = []
        for bit in bits:
            if ranges and bit == ranges[-1][1] + 1:
                ranges[-1][1] = bit
            else:
                ranges.append([bit, bit])
        parts.append("%s[%s]" % (bus, ",".join("%d" % low if low == high else "%d:%d" % (high, low)
                                               for low, high in ranges)))
    return " ".join(parts)


# formal check of single endpoints

def cone_module(module, design, outputs, ports):
    needed = set()
    cells = set()
    stack = [net for name, template, nets in outputs for net in nets]
    while stack:
        net = stack.pop()
        if net in needed:
            continue
        needed.add(net)
        if net < 2 or net in design.sources:
            continue
        driver = design.driver.get(net)
        if driver is not None and driver[0] in design.logic_by_name and driver[0] not in cells:
            cells.add(driver[0])
            stack.extend(design.logic_by_name[driver[0]][2].values())

    def wire(net):
        return {0: "1'b0", 1: "1'b1"}.get(net, "n%d" % net)

    used = set()
    body = []
    for net in sorted(needed):
        if net < 2:
            continue
        if net in design.sources:
            key, inverted = design.sources[net]
            if key.startswith("port:") and SCAN_INPUTS.match(key[5:]):
                text = "1'b0"
            else:
                port = ports.setdefault(key, "s%d" % len(ports))
                used.add(port)
                text = ("~" if inverted else "") + port
            body.append("  assign n%d = %s;" % (net, text))
        elif design.driver.get(net, ("",))[0] not in cells:
            body.append("  assign n%d = 1'b0;" % net)
    declared = set(needed)
    for name, cell, inputs, cell_outputs in design.logic:
        if name not in cells:
            continue
        for pin, net in cell_outputs.items():
            declared.add(net)
            text = re.sub(r"\b[A-Za-z_][A-Za-z0-9_]*\b",
                          lambda match: wire(inputs.get(match.group(0), 0)) if match.group(0) in cell.inputs
                          else match.group(0), cell.outputs[pin].code(form="verilog"))
            body.append("  assign n%d = %s;" % (net, text))
    names = sorted(used, key=lambda text: int(text[1:]))
    output_names = [name for name, template, nets in outputs]
    lines = ["module %s(%s);" % (module, ", ".join(names + output_names))]
    lines += ["  input %s;" % name for name in names]
    lines += ["  output %s;" % name for name in output_names]
    lines += ["  wire n%d;" % net for net in sorted(declared) if net > 1]
    lines += body
    for name, template, nets in outputs:
        lines.append("  assign %s = %s;" % (name, template.format(*[wire(net) for net in nets])))
    lines.append("endmodule")
    return "\n".join(lines) + "\n", names


def endpoint_output(design, key, name):
    kind, function, inputs = design.endpoints[key]
    if kind == "net":
        return (name, "{0}", [inputs["A"]])
    arguments = sorted(function.pins())
    template = re.sub(r"\b[A-Za-z_][A-Za-z0-9_]*\b",
                      lambda match: "{%d}" % arguments.index(match.group(0)) if match.group(0) in arguments
                      else match.group(0), function.code(form="verilog"))
    return (name, template, [inputs.get(argument, 0) for argument in arguments])


# proof of one endpoint
def prove(left, right, keys, work, timeout=120):
    os.makedirs(work, exist_ok=True)
    results = {}
    for number, key in enumerate(keys):
        ports = {}
        left_text, left_ports = cone_module("left", left, [endpoint_output(left, key, "o")], ports)
        right_text, right_ports = cone_module("right", right, [endpoint_output(right, key, "o")], ports)
        names = sorted(set(left_ports) | set(right_ports), key=lambda text: int(text[1:]))
        miter = ["module miter(%s);" % ", ".join(names + ["diff"])]
        miter += ["  input %s;" % name for name in names] + ["  output diff;", "  wire a, b;"]
        miter.append("  left l(%s);" % ", ".join([".%s(%s)" % (name, name) for name in left_ports] + [".o(a)"]))
        miter.append("  right r(%s);" % ", ".join([".%s(%s)" % (name, name) for name in right_ports] + [".o(b)"]))
        miter += ["  assign diff = a ^ b;", "endmodule"]
        path = os.path.join(work, "prove_%d.v" % number)
        with open(path, "w") as handle:
            handle.write(left_text + right_text + "\n".join(miter) + "\n")
        run = subprocess.run(["yosys", "-p", "read_verilog %s; hierarchy -top miter; proc; flatten; opt_clean; "
                              "sat -prove diff 0 -show-inputs -timeout %d" % (path, timeout)],
                             capture_output=True, text=True)
        output = run.stdout
        if run.returncode != 0:
            results[key] = ("error", (run.stderr or output).strip().splitlines()[-1:])
        elif "SUCCESS!" in output:
            results[key] = ("proved", None)
        elif "FAIL!" in output:
            by_port = {port: key for key, port in ports.items()}
            example = {}
            for port, value in re.findall(r"^\s*\\(s\d+)\s+(\d+)\s", output, re.M):
                example[by_port[port]] = int(value) & 1
            results[key] = ("differs", example)
        else:
            results[key] = ("timeout", None)
    return results


# patch search

def find_patch(views, new, changed, work, report, avoid=frozenset(), cost=None):
    base, patched = views.designs["base"], views.designs["patched"]
    signatures = Signatures(base, avoid, cost)
    literals = Literals(base, patched, set(new), avoid)
    chosen = []
    failures = []
    report.append("forms tried on %d vectors:" % (views.stimulus.size * 64))
    for key in new + changed:
        instance, cell_type, pins = patched.registers[key[4:]]
        leaves, cone_cells, alternatives = {}, set(), {}
        options = []
        try:
            cone(patched, signatures, pins["D"], set(new), leaves, cone_cells, alternatives)
            options = [{"form": "cone", "leaves": {**leaves, **{net: alternatives[net] for net in swap}},
                        "cells": cone_cells, "d_net": pins["D"]} for swap in polarity_choices(sorted(alternatives))]
        except NoCut as reason:
            report.append("  %s, cone: none, %s" % (key[4:], reason))
            leaves = {}
        if key in changed:
            options += alternative_forms(base, patched, signatures, literals, key[4:], pins["D"], set(new), leaves,
                                         avoid)
        if not options:
            raise SystemExit("no form of %s has a cut" % key[4:])
        scored = {}
        for number, option in enumerate(options):
            text, port_map = patch_module(patched, [option])
            label = re.sub(r"\W+", "_", "%s %s %d" % (key[4:], option["form"], number)).strip("_")
            count, mapped, script = remap(text, work, label, failures)
            forced = sum(1 for name in cut_nets(option) if base.index.get(name.lstrip("~")) in avoid)
            entry = (forced, count, number, option)
            if option["form"] not in scored or entry[:3] < scored[option["form"]][:3]:
                scored[option["form"]] = entry
        for form, (forced, count, number, option) in scored.items():
            report.append("  %s, %s: %d cut nets%s, %d synthesized cells, %d spare gates"
                          % (key[4:], form, len(cut_nets(option)), ", %d of them avoided" % forced if avoid else "",
                             len(option["cells"]), count))
        chosen.append((key, min(scored.values(), key=lambda entry: entry[:3])[3]))
    text, port_map = patch_module(patched, [option for key, option in chosen])
    units = {"o%d" % number: unit_of(key[4:]) for number, (key, option) in enumerate(chosen)}
    flops = {}
    for key in new:
        flops[unit_of(key[4:])] = flops.get(unit_of(key[4:]), 0) + 1

    # the mapping that needs the fewest spare clusters in its busiest unit wins, and only then the one with
    # the fewest gates, since a gate from a distant cluster costs a long wire
    def score(path):
        clusters, needs = unit_clusters(path, units, flops)
        return (max(clusters.values()), sum(clusters.values()), len(Netlist(path).instances))

    count, mapped, script = remap(text, work, "patch", failures, score, tuple(WITHHELD))
    if failures:
        report.append("  abc runs that failed: %d, such as %s" % (len(failures), failures[0]))
    patch = build_patch(base, patched, views.netlists["patched"], chosen, port_map, mapped, new, views.cells)
    patch["abc_script"] = script
    clusters, needs = unit_clusters(mapped, units, flops)
    patch["clusters"] = {unit: {"clusters": clusters[unit], "needs": needs[unit]} for unit in sorted(needs)}
    return patch


# a cut net whose complement also exists is offered in both polarities, since a mux or a gate without
# an inverter may fit only one of them
def polarity_choices(nets, most=4):
    choices = [[]]
    for net in nets[:most]:
        choices += [choice + [net] for choice in choices]
    return choices


def unit_of(register):
    return register.rsplit(".", 1)[0] if "." in register else ""


# commands

class Views:
    def __init__(self, paths, cells, seed):
        self.cells = cells
        self.netlists = {role: Netlist(path) for role, path in paths.items()}
        self.instances = {role: netlist.instances for role, netlist in self.netlists.items()}
        self.stimulus = Stimulus(seed)
        self.designs = {}
        self.values = {}
        self.build()

    def build(self, roles=None):
        roles_all = list(self.instances)
        referred = [position for position, role in enumerate(roles_all) if role in ("base", "patched_base")]
        keys = register_keys([self.instances[role] for role in roles_all], self.cells,
                             self.instances["synthesis"], referred)
        keys = dict(zip(roles_all, keys))
        for role in roles or roles_all:
            netlist = self.netlists["base" if role == "patched_base" else role]
            self.designs[role] = Design(netlist, self.cells, self.instances[role], keys[role])
            self.simulate([role])

    def simulate(self, roles=None):
        for role in roles or list(self.designs):
            self.designs[role].simulate(self.stimulus)
            self.values[role] = self.designs[role].endpoint_values()

    def splice(self, patch, invert=None):
        self.instances["patched_base"] = splice(self.instances["base"], patch, invert)
        self.build(["patched_base"])
        return self.designs["patched_base"]

    # the flow itself rewires the scan chain ends, and the layout has bond pads that the synthesis has
    # not, so those endpoints are held to the unpatched base instead
    def flow_differences(self):
        base, synthesis = self.values["base"], self.values["synthesis"]
        instances = set(self.designs["synthesis"].instance_type)
        physical = sorted(key for key in base if key not in synthesis and key.startswith("inst:")
                          and key[5:].split("/")[0] not in instances)
        lost = sorted(key for key in synthesis if key not in base)
        changed = sorted(key for key in synthesis if key in base and not np.array_equal(base[key], synthesis[key]))
        extra = sorted(key for key in base if key not in synthesis and key not in physical
                       and not key.startswith("reg:spare_"))
        return physical, lost, changed, extra


def patched_keys(patch):
    return ["reg:" + entry["register"] for entry in patch["reconnect"]] + ["reg:" + flop["register"]
                                                                           for flop in patch["flops"]]


def run_check(views, patch, work, invert=None):
    # simulation
    views.splice(patch, invert)
    physical, lost, flow, extra = views.flow_differences()
    spliced, patched, base = views.values["patched_base"], views.values["patched"], views.values["base"]
    lines = []
    failed = False
    for key in lost + extra:
        lines.append("MISS %s: the base final netlist and the base synthesis do not both have it" % key)
        failed = True
    compared = {}
    wrong = []
    missing = []
    for key in sorted(patched):
        if key not in spliced:
            missing.append(key)
            continue
        reference = base[key] if key in flow else patched[key]
        if key in flow and not np.array_equal(patched[key], views.values["synthesis"][key]):
            lines.append("MISS %s: changed by the flow and by the eco" % key)
            failed = True
        kind = key.split(":")[0]
        compared[kind] = compared.get(kind, 0) + 1
        if not np.array_equal(spliced[key], reference):
            wrong.append((key, differing(spliced[key], reference)))
    unexpected = sorted(key for key in spliced if key not in patched and key not in physical
                        and not key.startswith("reg:spare_"))
    undriven = [name for name in views.designs["patched_base"].undriven() if name.startswith("eco1_")]
    lines.insert(0, "simulation on %d vectors (seed %d): %d register next states, %d output ports, %d macro and "
                    "clock gate input pins; %d bond pad pins only in the layout"
                 % (views.stimulus.size * 64, views.stimulus.seed, compared.get("reg", 0), compared.get("port", 0),
                    compared.get("inst", 0), len(physical)))
    if flow:
        lines.insert(1, "set by the flow, so held to the unpatched base: " + ", ".join(key[4:] for key in flow))
    for key in missing:
        lines.append("MISS %s: not in the patched base netlist" % key)
    for key in unexpected:
        lines.append("MISS %s: only in the patched base netlist" % key)
    for name in undriven:
        lines.append("MISS %s: patch net without a driver" % name)
    for key, count in wrong[:30]:
        lines.append("MISS %s differs on %d vectors" % (key, count))
    if len(wrong) > 30:
        lines.append("... %d more endpoints differ" % (len(wrong) - 30))
    simulated = not (failed or missing or unexpected or undriven or wrong)
    lines.append("%s simulation, patched base netlist against the patched synthesis: %d of %d endpoints differ"
                 % ("PASS" if simulated else "FAIL", len(wrong) + len(missing) + len(unexpected), len(patched)))

    # proof
    keys = patched_keys(patch)
    results = prove(views.designs["patched_base"], views.designs["patched"], keys, work)
    for key in keys:
        state, detail = results[key]
        lines.append("%s %s: %s" % ("PASS" if state == "proved" else "MISS", key[4:],
                                    {"proved": "proved equal", "differs": "differs, counterexample found",
                                     "timeout": "no answer in time", "error": "yosys failed %s" % detail}[state]))
    proved = all(results[key][0] == "proved" for key in keys)
    lines.append("%s proof of the %d patched next states" % ("PASS" if proved else "FAIL", len(keys)))
    avoided = avoid_check(patch, lines)
    return simulated and proved and avoided, lines, results


# the old D nets that the patch must leave are listed as mask risks, all other avoided nets stay untouched
def avoid_check(patch, lines):
    if not patch.get("avoid"):
        return True
    path = patch["avoid"]["file"]
    try:
        names = read_avoid(path)
    except OSError as error:
        lines.append("FAIL avoid file %s: %s" % (path, error))
        return False
    risks = {(risk["kind"], plain(risk["net"])) for risk in patch.get("mask_risks", [])}
    passed = True
    for kind, nets in (("read", {net for cell in patch["cells"] for net in cell["inputs"].values()}),
                       ("old D net", {entry["old_net"] for entry in patch["reconnect"]})):
        found = sorted(net for net in nets if plain(net) in names)
        unlisted = [net for net in found if (kind, plain(net)) not in risks]
        passed = passed and not unlisted
        lines.append("%s %s among the %d nets of the avoid file: %s%s"
                     % ("FAIL" if unlisted else "PASS",
                        "patch gate inputs" if kind == "read" else "old D nets that the patch leaves",
                        len(names), ", ".join(found) or "none",
                        ", all listed as mask risks" if found and not unlisted else ""))
    return passed


def command_names(arguments):
    cells = load_cells()
    netlists = [Netlist(path) for path in (arguments.base, arguments.patched)]
    keys_b, keys_p = register_keys([netlist.instances for netlist in netlists], cells)
    base, patched = set(keys_b.values()), set(keys_p.values())
    lines = ["registers: base %d, patched %d, common %d" % (len(base), len(patched), len(base & patched))]
    anonymous_b = sorted((int(key[10:-1]), name) for name, key in keys_b.items() if key.startswith("anonymous["))
    anonymous_p = sorted((int(key[10:-1]), name) for name, key in keys_p.items() if key.startswith("anonymous["))
    by_q = [dict(flop_instances(netlist.instances, cells)) for netlist in netlists]
    renamed = sum(1 for name in keys_p if ANONYMOUS.match(name) and not keys_p[name].startswith("anonymous["))
    lines.append("flops without a public instance name, named by their Q net: %d" % renamed)
    lines.append("flops with no public name at all, paired by order: %d base, %d patched"
                 % (len(anonymous_b), len(anonymous_p)))
    for (rank, name_b), (_, name_p) in zip(anonymous_b, anonymous_p):
        lines.append("  anonymous[%d]: base %s (Q %s), patched %s (Q %s)" % (rank, name_b, by_q[0][name_b], name_p,
                                                                            by_q[1][name_p]))
    for name in sorted(base - patched):
        lines.append("only in base: " + name)
    for name in sorted(patched - base):
        lines.append("only in patched: " + name)
    failed = bool(base - patched) or len(anonymous_b) != len(anonymous_p) or len(patched - base) != arguments.new
    lines.append("%s register names: %d new in the patched synthesis, %d missing"
                 % ("FAIL" if failed else "PASS", len(patched - base), len(base - patched)))
    print("\n".join(lines))
    return 1 if failed else 0


# a cut or a cube that fits the vectors but not the logic is refuted by the proof, whose counterexample
# joins the vectors for the next round
def search(views, new, changed, work, report, rounds, avoid=frozenset(), cost=None):
    for round_number in range(1, rounds + 1):
        report.append("")
        report.append("round %d" % round_number)
        patch = find_patch(views, new, changed, work, report, avoid, cost)
        views.splice(patch)
        results = prove(views.designs["patched_base"], views.designs["patched"], patched_keys(patch),
                        os.path.join(work, "prove"))
        refuted = {key: detail for key, (state, detail) in results.items() if state == "differs"}
        unknown = [key for key, (state, detail) in results.items() if state not in ("proved", "differs")]
        for key, example in refuted.items():
            report.append("  refuted: %s, counterexample on %d inputs added with its neighbours"
                          % (key[4:], len(example)))
            views.stimulus.add_neighbours([example])
        for key in unknown:
            report.append("  not proved: %s (%s)" % (key[4:], results[key][0]))
        if not refuted:
            break
        views.simulate(["base", "patched", "synthesis"])
    return patch


# mask risks

def load_counts(design):
    loads = {}
    for name, cell, inputs, outputs in design.logic:
        for net in inputs.values():
            loads[net] = loads.get(net, 0) + 1
    for kind, function, inputs in design.endpoints.values():
        for net in inputs.values():
            loads[net] = loads.get(net, 0) + 1
    return loads


# value at the end of a chain of (cell, output pin, input pin) whose first input pin is held constant
def chain_value(design, link, constant):
    value = np.full(design.values.shape[1], ONES if constant else np.uint64(0), dtype=np.uint64)
    for name, output_pin, pin in link:
        cell, inputs = design.logic_by_name[name][1:3]
        arguments, function = cell.evaluators[output_pin]
        value = function(*[value if argument == pin else design.values[inputs.get(argument, 0)]
                           for argument in arguments])
    return value


# the D pin must leave an avoided old D net, unless the change enters a cell that drives that net alone,
# through avoided nets of one load each, at an input pin on a net outside the avoid file
def driver_alternative(views, loads, net, target, avoid, patch, key, work, depth=4):
    base = views.designs["base"]
    if loads.get(net, 0) != 1:
        return None, "none: %s has %d loads, which a change before it would reach too" % (base.names[net],
                                                                                         loads.get(net, 0))
    candidates = []
    frontier = [(net, [])]
    for _ in range(depth):
        following = []
        for current, chain in frontier:
            driver = base.driver.get(current)
            if loads.get(current, 0) != 1 or driver is None or driver[0] not in base.logic_by_name:
                continue
            name, cell, inputs, outputs = base.logic_by_name[driver[0]]
            for pin, source in sorted(inputs.items()):
                link = [(name, driver[1], pin)] + chain
                if source in avoid:
                    following.append((source, link))
                    continue
                low, high = chain_value(base, link, 0), chain_value(base, link, 1)
                care = low ^ high
                if care.any() and not ((target ^ low) & (target ^ high)).any():
                    # where the pin decides, the register follows it or, through an inverting cell, its complement
                    unate = not (care & ~high).any() or not (care & high).any()
                    candidates.append((not unate, len(link), name, pin, source, link, bool((care & ~high).any())))
        frontier = following
    if not candidates:
        return None, ("none: no input pin outside the avoid file, on the cells within %d levels that drive %s "
                      "alone, takes the change by itself" % (depth, base.names[net]))
    for binate, length, name, pin, source, link, inverted in sorted(candidates):
        through = [base.names[base.logic_by_name[cell][3][output_pin]] for cell, output_pin, _ in link]
        found = {"cell": name, "type": base.instance_type[name], "pin": pin, "old_net": base.names[source],
                 "through": through, "inverted": inverted}
        if binate:
            return found, ("pin %s of %s (%s) on %s takes the change on %d vectors, as a function of the new next "
                           "state and the other inputs; not built or proved"
                           % (pin, name, found["type"], found["old_net"], views.stimulus.size * 64))
        # a patch that reads the old D net would close a loop through the pin; rehome() then builds and proves
        # its own form
        if any(source_name == base.names[net] for cell in patch["cells"] for source_name in cell["inputs"].values()):
            found["proof"] = None
            return found, ("pin %s of %s (%s) on %s takes the change; the patch reads %s, so the form is built by "
                           "the rehoming below" % (pin, name, found["type"], found["old_net"], base.names[net]))
        variant = {"cells": list(patch["cells"]), "flops": patch["flops"],
                   "reconnect": [other for other in patch["reconnect"] if other["register"] != key[4:]]}
        new_d = wire = next(other["net"] for other in patch["reconnect"] if other["register"] == key[4:])
        if inverted:
            variant["cells"].append({"name": "eco1_alternative_inv", "type": "sg13g2_inv_1", "role": "inv",
                                     "inputs": {"A": wire}, "output_pin": "Y", "output": "eco1_alternative_n"})
            wire = "eco1_alternative_n"
        variant["reconnect"].append({"register": key[4:], "register_instance": name, "pin": pin,
                                     "old_net": found["old_net"], "net": wire})
        views.splice(variant)
        state, detail = prove(views.designs["patched_base"], views.designs["patched"], [key], work)[key]
        found["proof"] = state
        if state == "proved":
            return found, ("exists: pin %s of %s (%s) leaves %s for %s%s, so that %s keep their wiring and the "
                           "D pin stays; proved equal. not in this patch, since flow/eco1_patch.tcl moves register "
                           "D pins only" % (pin, name, found["type"], found["old_net"], new_d,
                                            " through one more inverter" if inverted else "", " and ".join(through)))
    return found, "pin %s of %s fits the vectors but the proof says %s" % (found["pin"], found["cell"], state)


# an old D net in the avoid file stays when the change enters the cell that drives it alone. for a new D of the
# form old | t, and a pin P that the register follows inverted (the pin of a nand), P moves to P & ~t with the same
# gates: inv(aoi21(a, b, old)) becomes aoi21(a, b, inv(P)), and nand2(x, inv(old)) with x = ~t becomes
# inv(nand2(x, P)). the old D net and the D pin keep their wiring, and the proof of the register's next state decides
def rehome(views, patch, work):
    notes = []
    for risk in list(patch["mask_risks"]):
        found = risk.get("alternative_pin")
        if risk["kind"] != "old D net" or not found or not found.get("inverted"):
            continue
        entry = next(other for other in patch["reconnect"] if other["register"] == risk["register"])
        drivers = {cell["output"]: cell for cell in patch["cells"]}
        readers = {}
        for cell in patch["cells"]:
            for net in cell["inputs"].values():
                readers[net] = readers.get(net, 0) + 1
        stem = "eco1_%s_%s" % (re.sub(r"\W+", "_", risk["register"].split(".")[-1]).strip("_"), found["pin"].lower())
        last = drivers.get(entry["net"])
        inputs = {} if last is None else last["inputs"]
        rewired = None
        if last is not None and last["role"] == "inv" and inputs["A"] in drivers:
            gate = drivers[inputs["A"]]
            if gate["role"] == "aoi21" and gate["inputs"].get("B1") == entry["old_net"] \
                    and readers.get(gate["output"]) == 1 and readers.get(entry["old_net"]) == 1:
                rewired = {last["name"]: ({"A": found["old_net"]}, stem + "_n"),
                           gate["name"]: (dict(gate["inputs"], B1=stem + "_n"), stem)}
        elif last is not None and last["role"] == "nand2":
            for pin, other_pin in (("A", "B"), ("B", "A")):
                inverter = drivers.get(inputs[pin])
                if inverter is not None and inverter["role"] == "inv" and inverter["inputs"]["A"] == entry["old_net"] \
                        and readers.get(inputs[pin]) == 1 and readers.get(entry["old_net"]) == 1:
                    rewired = {last["name"]: ({"A": inputs[other_pin], "B": found["old_net"]}, stem + "_n"),
                               inverter["name"]: ({"A": stem + "_n"}, stem)}
                    break
        if rewired is None:
            notes.append("%s: the new D net is not old | t in a form that this step knows" % risk["register"])
            continue
        variant = json.loads(json.dumps(patch))
        for cell in variant["cells"]:
            if cell["name"] in rewired:
                cell["inputs"], cell["output"] = rewired[cell["name"]]
        variant["reconnect"] = [other for other in variant["reconnect"] if other["register"] != risk["register"]]
        variant["reconnect"].append({"register": risk["register"], "register_instance": found["cell"],
                                     "pin": found["pin"], "old_net": found["old_net"], "net": stem})
        variant["mask_risks"] = [other for other in variant["mask_risks"] if other is not risk
                                 and other["net"] != risk["net"]]
        views.splice(variant)
        key = "reg:" + risk["register"]
        state, detail = prove(views.designs["patched_base"], views.designs["patched"], [key], work)[key]
        if state != "proved":
            notes.append("%s: pin %s of %s, proof %s" % (risk["register"], found["pin"], found["cell"], state))
            continue
        notes.append("%s: the change enters pin %s of %s (%s), which leaves %s for %s; %s and the D pin keep their "
                     "wiring; proved equal" % (risk["register"], found["pin"], found["cell"], found["type"],
                                               found["old_net"], stem, risk["net"]))
        variant.setdefault("rehomed", []).append({"register": risk["register"], "kept": risk["net"],
                                                   "cell": found["cell"], "pin": found["pin"]})
        patch = variant
    return patch, notes


# old D nets that the D pin leaves, and avoided nets read because no other net carries their value
def mask_risks(views, patch, changed, avoid, scan, work):
    base, patched = views.designs["base"], views.designs["patched"]
    loads = load_counts(base)
    risks = []
    for key in changed:
        instance, cell_type, pins = base.registers[key[4:]]
        if pins["D"] not in avoid:
            continue
        name = base.names[pins["D"]]
        target = patched.values[patched.registers[key[4:]][2]["D"]]
        found, text = driver_alternative(views, loads, pins["D"], target, avoid, patch, key, work)
        risks.append({"kind": "old D net", "register": key[4:], "register_instance": instance, "net": name,
                      "layers": None if scan is None else scan.get(name), "alternative": text,
                      "alternative_pin": found})
    readers = {}
    for cell in patch["cells"]:
        for net in cell["inputs"].values():
            if base.index.get(net) in avoid:
                readers.setdefault(net, set()).update(cell["serves"])
    for name, registers in sorted(readers.items()):
        row = base.values[base.index[name]]
        carriers = [base.names[net] for net in np.flatnonzero(~np.any(base.values != row, axis=1)
                                                               | ~np.any(base.values != ~row, axis=1)) if net > 1]
        others = [other for other in carriers if base.index[other] not in avoid]
        source = base.sources.get(base.index[name])
        if others:
            text = "equal nets outside the avoid file on these vectors: %s" % ", ".join(others)
        else:
            text = ("none: %severy base net that carries it or its complement is in the avoid file: %s"
                    % ("it is %s, which cannot be cut deeper, and " % source[0] if source else "", ", ".join(carriers)))
        risks.append({"kind": "read", "registers": sorted(registers), "net": name,
                      "layers": None if scan is None else scan.get(name), "alternative": text,
                      "alternative_pin": None})
    return risks


def command_map(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    cells = load_cells()
    paths = {"base": arguments.base, "patched": arguments.patched, "synthesis": arguments.synthesis}

    # new and changed registers
    views = Views(paths, cells, arguments.seed)
    base, patched = views.designs["base"], views.designs["patched"]
    values_b, values_p, values_s = views.values["base"], views.values["patched"], views.values["synthesis"]
    physical, lost, flow, extra = views.flow_differences()
    new = sorted(key for key in values_p if key not in values_b and key not in values_s)
    changed = sorted(key for key in values_p if key in values_b and key not in flow
                     and not np.array_equal(values_b[key], values_p[key]))
    netlist_b, netlist_p = views.netlists["base"], views.netlists["patched"]
    report = ["base final netlist: %s, %d cells, %d registers" % (arguments.base, len(netlist_b.instances),
                                                                len(base.registers)),
              "patched synthesis: %s, %d cells, %d registers" % (arguments.patched, len(netlist_p.instances),
                                                                 len(patched.registers)),
              "base synthesis: %s" % arguments.synthesis,
              "vectors: %d (seed %d)" % (views.stimulus.size * 64, arguments.seed),
              "set by the flow, not by the eco: %s" % (", ".join(key[4:] for key in flow) or "none"),
              "bond pad pins only in the layout: %d" % len(physical)]
    spares = sorted(key for key in values_b if key.startswith("reg:spare_"))
    if spares:
        report.append("spare flops in the base: %d" % len(spares))
    report.append("new registers: %d" % len(new))
    report += ["  " + key[4:] for key in new]
    report.append("changed registers: %d" % len(changed))
    for key in changed:
        report.append("  %s: next state differs on %d vectors" % (key[4:], differing(values_b[key], values_p[key])))
    problems = lost + extra
    problems += [key for key in new + changed if not key.startswith("reg:") or key.startswith("reg:anonymous[")]
    problems += [key for key in flow if not np.array_equal(values_p.get(key, values_s[key]), values_s[key])]
    problems += sorted(key for key in values_b if key not in values_p and key not in physical
                       and not key.startswith("reg:spare_"))
    if problems:
        report.append("FAIL endpoints that the change cannot explain: " + ", ".join(problems[:20]))
        print("\n".join(report))
        return 1

    # vectors around the changes
    points = []
    for key in changed:
        old_d = base.endpoints[key][2]["D"]
        new_d = patched.endpoints[key][2]["D"]
        sources = cone_sources(base, old_d) + cone_sources(patched, new_d)
        difference = values_b[key] ^ values_p[key]
        for word, bit in sample_bits(difference, arguments.points):
            point = {}
            for design, net in sources:
                source_key, inverted = design.sources[net]
                point[source_key] = ((int(design.values[net][word]) >> bit) & 1) ^ int(inverted)
            points.append(point)
    views.stimulus.add_neighbours(points)
    views.simulate(["base", "patched", "synthesis"])
    report.append("vectors around %d changes of the changed registers: %d, now %d in all"
                  % (len(points), len(points) * len(NEIGHBOUR_FLIPS) * 64, views.stimulus.size * 64))

    work = os.path.join(arguments.out, "work")
    avoid, avoid_names, scan = frozenset(), None, None
    if arguments.avoid:
        avoid_names = read_avoid(arguments.avoid)
        avoid = frozenset(base.index[base.resolve(name)] for name in avoid_names if base.resolve(name) in base.index)
        report.append("")
        report.append("avoid file %s: %d nets, %d of them in the base netlist"
                      % (arguments.avoid, len(avoid_names), len(avoid)))
        if arguments.database:
            scan = {name: layers for name, (raw, layers) in upper_nets(arguments.database)[0].items()}
            unlisted = sorted(set(scan) - avoid_names)
            report.append("  nets with shapes on Via3 or above in %s: %d, not in the avoid file: %d%s"
                          % (arguments.database, len(scan), len(unlisted),
                             " (%s)" % ", ".join(unlisted[:10]) if unlisted else ""))
    cost = None if scan is None else {base.index[base.resolve(name)]: len(layers) for name, layers in scan.items()
                                      if base.resolve(name) in base.index}
    # an old D net may still be read, since the change can then often enter the gate that drives it (rehome)
    kept = frozenset(base.registers[key[4:]][2]["D"] for key in changed)
    patch = search(views, new, changed, work, report, arguments.rounds, avoid - kept, cost)
    patch = {"base": os.path.abspath(arguments.base), "patched": os.path.abspath(arguments.patched),
             "synthesis": os.path.abspath(arguments.synthesis), **patch}
    patch["avoid"] = None
    patch["mask_risks"] = []
    if arguments.avoid:
        free = search(views, new, changed, os.path.join(work, "without_avoid"), [], arguments.rounds)
        used = sorted({net for cell in free["cells"] for net in cell["inputs"].values() if plain(net) in avoid_names}
                      | {entry["old_net"] for entry in free["reconnect"] if plain(entry["old_net"]) in avoid_names})
        patch["avoid"] = {"file": os.path.abspath(arguments.avoid), "names": len(avoid_names),
                          "in_base": len(avoid), "gates": len(patch["cells"]), "gates_without": len(free["cells"]),
                          "touched_without": used}
        patch["mask_risks"] = mask_risks(views, patch, changed, avoid, scan, os.path.join(work, "alternative"))
        patch, notes = rehome(views, patch, os.path.join(work, "rehome"))
        report.append("")
        report.append("old D nets kept by moving the change to a gate input: %d" % len(patch.get("rehomed", [])))
        report += ["  " + note for note in notes]

    # report
    report.append("")
    report.append("cut nets, with the registers and ports behind each:")
    for register, cut in patch["cuts"].items():
        report.append("  %s (%s form)" % (register, cut["form"]))
        for name in cut["nets"]:
            report.append("    %s: %s" % (name, support(base, name)))
    counts = {}
    for cell in patch["cells"]:
        counts[cell["type"]] = counts.get(cell["type"], 0) + 1
    report.append("")
    report.append("patch: %d gates and %d flops (abc script %s)" % (len(patch["cells"]), len(patch["flops"]),
                                                                   patch["abc_script"]))
    for cell_type, number in sorted(counts.items()):
        report.append("  %-16s %d" % (cell_type, number))
    for unit, entry in patch["clusters"].items():
        report.append("  %s: %s, so %d spare clusters among its flops"
                      % (unit, ", ".join("%d %s" % (count, role) for role, count in sorted(entry["needs"].items())),
                         entry["clusters"]))
    for cell in patch["cells"]:
        report.append("  %s %s: %s -> %s" % (cell["name"], cell["type"],
                                             ", ".join("%s=%s" % item for item in sorted(cell["inputs"].items())),
                                             cell["output"]))
    report.append("new flops:")
    for flop in patch["flops"]:
        report.append("  %s (%s): D %s, Q %s; reset %s (root %s) and clock %s (root %s) as %s"
                      % (flop["register"], flop["instance"], flop["d"], flop["q"], flop["reset"], flop["reset_root"],
                         flop["clock"], flop["clock_root"], flop["reference"]))
    report.append("reconnected pins:")
    for entry in patch["reconnect"]:
        report.append("  %s (%s/%s): %s -> %s" % (entry["register"], entry["register_instance"],
                                                  entry.get("pin", "D"), entry["old_net"], entry["net"]))
    report.append("")
    if patch["avoid"] is None:
        report.append("mask risks: not assessed without --avoid")
    else:
        touched = patch["avoid"]["touched_without"]
        report.append("gates: %d with --avoid, %d without, whose gates and D pins would touch %d nets of the avoid "
                      "file%s" % (patch["avoid"]["gates"], patch["avoid"]["gates_without"], len(touched),
                                  " (%s)" % ", ".join(touched) if touched else ""))
        report.append("mask risks: changed registers whose old D net is in the avoid file %d, avoided nets that the "
                      "patch must read %d"
                      % tuple(sum(1 for risk in patch["mask_risks"] if (risk["kind"] == "read") == reading)
                              for reading in (False, True)))
        for risk in patch["mask_risks"]:
            layers = ", ".join(risk["layers"]) if risk["layers"] else "layers unknown without a database"
            if risk["kind"] == "old D net":
                report.append("  RISK %s (%s): the D pin leaves %s, which has shapes on %s"
                              % (risk["register"], risk["register_instance"], risk["net"], layers))
                report.append("    alternative that keeps the D pin on %s: %s" % (risk["net"], risk["alternative"]))
            else:
                report.append("  RISK %s, read for %s, has shapes on %s"
                              % (risk["net"], ", ".join(risk["registers"]), layers))
                report.append("    alternative: %s" % risk["alternative"])
    with open(os.path.join(arguments.out, "patch.json"), "w") as handle:
        json.dump(patch, handle, indent=2)
        handle.write("\n")

    # checks
    checks = Views(paths, cells, arguments.seed + 100)
    report.append("")
    report.append("check of the patch on fresh vectors and by proof:")
    passed, lines, results = run_check(checks, patch, os.path.join(work, "check"))
    report += ["  " + line for line in lines]
    victim = next((cell["name"] for cell in patch["cells"] if cell["role"] != "inv"), None)
    refused = False
    if victim is not None:
        report.append("check of the same patch with %s inverted, which must fail:" % victim)
        accepted, lines, results = run_check(checks, patch, os.path.join(work, "check_inverted"), invert=victim)
        refused = not accepted
        report += ["  " + line for line in lines]
    if not passed:
        report.append("FAIL the check refused the patch")
    if not refused:
        report.append("FAIL the check did not refuse the inverted gate")
    if passed and refused:
        report.append("PASS patch of %d gates and %d flops" % (len(patch["cells"]), len(patch["flops"])))
    text = "\n".join(report) + "\n"
    with open(os.path.join(arguments.out, "map.rpt"), "w") as handle:
        handle.write(text)
    print(text, end="")
    return 0 if passed and refused else 1


def command_upper(arguments):
    nets, scanned = upper_nets(arguments.database)
    with open(arguments.out, "w") as handle:
        handle.write("".join(name + "\n" for name, layers in sorted(nets.values())))
    tops = {}
    for name, layers in nets.values():
        tops[layers[-1]] = tops.get(layers[-1], 0) + 1
    print("%s: %d signal nets, %d with shapes on Via3 or above, written to %s"
          % (arguments.database, scanned, len(nets), arguments.out))
    for layer, count in sorted(tops.items(), key=lambda item: -item[1]):
        print("  highest layer %-10s %d" % (layer, count))
    return 0


def command_check(arguments):
    cells = load_cells()
    paths = {"base": arguments.base, "patched": arguments.patched, "synthesis": arguments.synthesis}
    views = Views(paths, cells, arguments.seed)
    passed, lines, results = run_check(views, arguments.loaded_patch, arguments.work, arguments.invert)
    print("\n".join(lines))
    return 0 if passed else 1


# netlist of a database
def netlist_path(path, out):
    if not path.endswith(".odb"):
        return path
    os.makedirs(out, exist_ok=True)
    written = os.path.join(out, os.path.basename(os.path.dirname(os.path.abspath(path))) + "_" +
                           os.path.basename(path)[:-4] + ".v")
    if os.path.exists(written) and os.path.getmtime(written) > os.path.getmtime(path):
        return written
    script = os.path.join(out, "write_verilog.tcl")
    with open(script, "w") as handle:
        handle.write("read_db %s\nwrite_verilog %s.new\n" % (os.path.abspath(path), written))
    run = subprocess.run(["openroad", "-no_init", "-threads", "4", "-exit", script], capture_output=True, text=True)
    if run.returncode != 0 or not os.path.exists(written + ".new"):
        raise SystemExit("openroad could not write the netlist of %s: %s"
                         % (path, run.stdout[-400:] + run.stderr[-400:]))
    os.replace(written + ".new", written)
    return written


# nets with shapes on via3 and above, whose wiring the metal-only eco may not change
UPPER_TCL = r"""read_db %s
set via3 [[[[ord::get_db] getTech] findLayer Via3] getNumber]
set out [open %s w]
set decoder [odb::new_dbWireDecoder]
set scanned 0

proc upper {found layer} {
    upvar $found layers
    if {[$layer getNumber] > $::via3} {
        dict set layers [$layer getNumber] [$layer getName]
    }
}

# a via counts by its top layer, so via3 from metal3 to metal4 is upper
proc upper_via {found via} {
    upvar $found layers
    set top [$via getTopLayer]
    if {[$top getNumber] > $::via3} {
        set cut [$top getLowerLayer]
        dict set layers [$cut getNumber] [$cut getName]
        dict set layers [$top getNumber] [$top getName]
    }
}

foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    incr scanned
    set layers [dict create]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $decoder begin $wire
        while {[set opcode [$decoder next]] != 12} {
            if {$opcode <= 3} {
                upper layers [$decoder getLayer]
            } elseif {$opcode == 6} {
                upper_via layers [$decoder getVia]
            } elseif {$opcode == 7} {
                upper_via layers [$decoder getTechVia]
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                upper layers [$box getTechLayer]
            } elseif {[$box getTechVia] ne "NULL"} {
                upper_via layers [$box getTechVia]
            } else {
                upper_via layers [$box getBlockVia]
            }
        }
    }
    if {[dict size $layers] > 0} {
        puts $out "[$net getName] [lmap number [lsort -integer [dict keys $layers]] {dict get $layers $number}]"
    }
}
odb::delete_dbWireDecoder $decoder
close $out
puts "signal nets scanned: $scanned"
"""


def plain(name):
    return name.replace("\\", "")


def upper_nets(database):
    with tempfile.TemporaryDirectory(prefix="eco1_upper_") as folder:
        script, output = os.path.join(folder, "upper.tcl"), os.path.join(folder, "upper.txt")
        with open(script, "w") as handle:
            handle.write(UPPER_TCL % (os.path.abspath(database), output))
        run = subprocess.run(["openroad", "-no_init", "-threads", "4", "-exit", script], capture_output=True,
                             text=True)
        scanned = re.search(r"signal nets scanned: (\d+)", run.stdout)
        if run.returncode != 0 or scanned is None or not os.path.exists(output):
            raise SystemExit("openroad could not scan the wires of %s: %s"
                             % (database, run.stdout[-400:] + run.stderr[-400:]))
        nets = {}
        with open(output) as handle:
            for line in handle:
                name, *layers = line.split()
                nets[plain(name)] = (name, layers)
    return nets, int(scanned.group(1))


# one net a line, with or without escaped brackets
def read_avoid(path):
    with open(path) as handle:
        return {plain(line.split()[0]) for line in handle if line.strip() and not line.lstrip().startswith("#")}


def default_base():
    path = os.path.join(ROOT, "build/flow/6_final.odb")
    if os.path.exists(path):
        return path
    raise SystemExit("no base final database in build/flow; give --base")


def default_synthesis(base):
    for path in (os.path.join(os.path.dirname(os.path.abspath(base)), "1_synth.v"),
                 os.path.join(ROOT, "build/flow/1_synth.v")):
        if os.path.exists(path):
            return path
    raise SystemExit("no base synthesis found beside %s; give --synthesis" % base)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    names = commands.add_parser("names")
    names.add_argument("base")
    names.add_argument("patched")
    names.add_argument("--new", type=int, default=3)
    for name in ("map", "check"):
        command = commands.add_parser(name)
        command.add_argument("--base")
        command.add_argument("--patched")
        command.add_argument("--synthesis")
        command.add_argument("--seed", type=int, default=1 if name == "map" else 7)
        if name == "map":
            command.add_argument("--out", default=os.path.join(ROOT, "build/eco1_map"))
            command.add_argument("--avoid")
            command.add_argument("--rounds", type=int, default=12)
            command.add_argument("--points", type=int, default=12)
        else:
            command.add_argument("--patch", default=os.path.join(ROOT, "build/eco1_map/patch.json"))
            command.add_argument("--work")
            command.add_argument("--invert")
    upper = commands.add_parser("upper")
    upper.add_argument("database")
    upper.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "check":
        with open(arguments.patch) as handle:
            arguments.loaded_patch = json.load(handle)
        arguments.work = arguments.work or tempfile.mkdtemp(prefix="eco1_check_")
        arguments.base = arguments.base or arguments.loaded_patch.get("base")
        arguments.patched = arguments.patched or arguments.loaded_patch.get("patched")
        arguments.synthesis = arguments.synthesis or arguments.loaded_patch.get("synthesis")
    if arguments.command in ("map", "check"):
        arguments.patched = arguments.patched or os.path.join(ROOT, "build/eco1_map/1_synth.v")
        arguments.base = arguments.base or default_base()
        arguments.synthesis = arguments.synthesis or default_synthesis(arguments.base)
        arguments.database = arguments.base if arguments.base.endswith(".odb") else None
        arguments.base = netlist_path(arguments.base, arguments.out if arguments.command == "map" else arguments.work)
    handler = {"names": command_names, "map": command_map, "check": command_check,
               "upper": command_upper}[arguments.command]
    sys.exit(handler(arguments))


if __name__ == "__main__":
    main()
