#!/usr/bin/env python3
"""Functional ECO patch of a routed netlist, taken from the resynthesized netlist of the changed RTL."""

import argparse
import gzip
import hashlib
import itertools
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
import zlib
from collections import Counter, defaultdict

import numpy as np

# The order of Python's sets of names follows the string hash, which is drawn again in every run
# unless fixed. The script runs itself again with it fixed, so that each run writes the same patch.
if os.environ.get("PYTHONHASHSEED") != "0":
    os.execve(sys.executable, [sys.executable] + sys.argv, dict(os.environ, PYTHONHASHSEED="0"))

sys.setrecursionlimit(100000)


def fail(message):
    sys.exit(f"eco_patch: FAIL, {message}")


def wildcard(pattern):
    """A name pattern in which * is the only wildcard, since names hold brackets."""
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.functions = {}
        self.buses = set()
        self.clock_pins = set()
        self.enable_pins = set()
        self.state = None
        self.next_state = None
        self.latch = False
        self.clock_gate = False

    def inputs(self):
        return [pin for pin, direction in self.direction.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.direction.items() if direction == "output"]


def read_liberty(paths):
    cells = {}
    header = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;")
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no Liberty file {path}")
        opener = gzip.open if path.endswith(".gz") else open
        stack = []
        cell = None
        with opener(path, "rt") as lines:
            for line in lines:
                if "{" in line:
                    match = header.match(line)
                    kind, argument = (match.group(1), match.group(2).strip().strip('"')) if match else ("", "")
                    stack.append((kind, argument))
                    if kind == "cell" and len(stack) == 2:
                        cell = cells[argument] = Cell(argument)
                    elif cell is not None and kind in ("ff", "latch"):
                        cell.state = [name.strip() for name in argument.split(",")]
                        cell.latch = kind == "latch"
                elif cell is not None and ":" in line and stack:
                    match = attribute.match(line)
                    if match:
                        key, value = match.group(1), match.group(2).strip('"')
                        kind, name = stack[-1]
                        if kind in ("pin", "bus") and len(stack) == 3:
                            if key == "direction":
                                cell.direction[name] = value
                                if kind == "bus":
                                    cell.buses.add(name)
                            elif key == "function":
                                cell.functions[name] = value
                            elif key in ("clock", "clock_gate_clock_pin") and value == "true":
                                cell.clock_pins.add(name)
                            elif key == "clock_gate_enable_pin" and value == "true":
                                cell.enable_pins.add(name)
                        elif kind == "ff" and key == "next_state":
                            cell.next_state = value
                        elif kind == "ff" and key == "clocked_on":
                            cell.clock_pins.update(re.findall(r"[A-Za-z_]\w*", value))
                        elif kind == "cell" and key == "clock_gating_integrated_cell":
                            cell.clock_gate = True
                for _ in range(line.count("}")):
                    kind, _name = stack.pop()
                    if kind == "cell":
                        cell = None
    return cells


ZERO = np.uint64(0)
ONES = np.uint64(0xFFFFFFFFFFFFFFFF)


def compile_function(text):
    """A Liberty function as a Python function of its variables on bit-parallel words."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]", text)
    variables = []
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def unary():
        token = take()
        if token == "!":
            code = f"(~{unary()})"
        elif token == "(":
            code = disjunction()
            if take() != ")":
                raise ValueError(text)
        elif token == "0":
            code = "Z"
        elif token == "1":
            code = "O"
        elif re.match(r"[A-Za-z_]", token):
            if token not in variables:
                variables.append(token)
            code = f"x{variables.index(token)}"
        else:
            raise ValueError(text)
        while peek() == "'":
            take()
            code = f"(~{code})"
        return code

    def exclusive():
        code = unary()
        while peek() == "^":
            take()
            code = f"({code} ^ {unary()})"
        return code

    def conjunction():
        code = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^")):
            if peek() in ("*", "&"):
                take()
            code = f"({code} & {exclusive()})"
        return code

    def disjunction():
        code = conjunction()
        while peek() in ("+", "|"):
            take()
            code = f"({code} | {conjunction()})"
        return code

    code = disjunction()
    if peek() is not None:
        raise ValueError(text)
    arguments = ", ".join(f"x{index}" for index in range(len(variables)))
    return variables, eval(f"lambda {arguments}: {code}", {"Z": ZERO, "O": ONES})


# Verilog netlist

TOKEN = re.compile(r"/\*.*?\*/|//[^\n]*|\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)",
                   re.S)
SIMPLE = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


class Instance:
    def __init__(self, name, master, connections, span):
        self.name = name
        self.master = master
        self.connections = connections
        self.span = span
        self.cell = None
        self.kind = None
        self.bits = {}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.ports = {}
        self.vector_bits = {}
        self.instances = {}
        self.first_instance = None
        self.parse()

    def tokens(self):
        for match in TOKEN.finditer(self.text):
            if match.lastindex is None:
                continue
            yield match.lastindex, match.group(match.lastindex), match.start(), match.end()

    def parse(self):
        stream = self.tokens()
        pending = []

        def take():
            return pending.pop() if pending else next(stream)

        def expect(value):
            token = take()
            if token[1] != value:
                fail(f"{self.path}: '{value}' expected at offset {token[2]}, found '{token[1]}'")
            return token

        def reference():
            token = take()
            if token[0] == 3:
                return "1'b1" if token[1].lower().endswith("1") else "1'b0"
            if token[0] not in (1, 2):
                fail(f"{self.path}: net name expected at offset {token[2]}")
            following = take()
            if following[1] == "[":
                index = take()[1]
                expect("]")
                name = f"{token[1]}[{index}]"
                self.vector_bits[name] = (token[1], index)
                return name
            pending.append(following)
            return token[1]

        def expression():
            token = take()
            if token[1] == ")":
                pending.append(token)
                return []
            if token[1] == "{":
                nets = [reference()]
                while take()[1] == ",":
                    nets.append(reference())
                return nets
            pending.append(token)
            return [reference()]

        for token in stream:
            kind, value, start, _ = token
            if value == "module":
                take()
                while take()[1] != ";":
                    pass
            elif value in ("input", "output", "inout", "wire"):
                width = None
                following = take()
                if following[1] == "[":
                    msb = int(take()[1])
                    expect(":")
                    lsb = int(take()[1])
                    expect("]")
                    width = (msb, lsb)
                else:
                    pending.append(following)
                while True:
                    name = take()[1]
                    if value != "wire":
                        if width:
                            step = 1 if width[1] >= width[0] else -1
                            for index in range(width[0], width[1] + step, step):
                                self.ports[f"{name}[{index}]"] = value
                                self.vector_bits[f"{name}[{index}]"] = (name, str(index))
                        else:
                            self.ports[name] = value
                    elif width:
                        fail(f"{self.path}: vector wire {name} is not handled")
                    if take()[1] != ",":
                        break
            elif value == "endmodule":
                break
            elif kind in (1, 2) and value not in ("assign", "always", "initial"):
                name = take()[1]
                expect("(")
                connections = []
                following = take()
                while following[1] == ".":
                    pin = take()[1]
                    expect("(")
                    connections.append((pin, expression()))
                    expect(")")
                    following = take()
                    if following[1] == ",":
                        following = take()
                if following[1] != ")":
                    fail(f"{self.path}: instance {name} not understood at offset {following[2]}")
                end = expect(";")[3]
                if name in self.instances:
                    fail(f"{self.path}: instance {name} twice")
                self.instances[name] = Instance(name, value, connections, (start, end))
                if self.first_instance is None:
                    self.first_instance = start
            else:
                fail(f"{self.path}: '{value}' at offset {start} is not handled")

    def write_net(self, name):
        if name in self.vector_bits:
            base, index = self.vector_bits[name]
            return (base if SIMPLE.match(base) else f"\\{base} ") + f"[{index}]"
        if name.startswith("1'b") or SIMPLE.match(name):
            return name
        return f"\\{name} "


def write_instance(netlist, master, name, connections):
    pins = []
    for pin, nets in connections:
        if len(nets) == 1:
            pins.append(f".{pin}({netlist.write_net(nets[0])})")
        else:
            pins.append(f".{pin}({{{', '.join(netlist.write_net(net) for net in nets)}}})")
    label = name if SIMPLE.match(name) else f"\\{name} "
    return f"{master} {label} (" + ",\n    ".join(pins) + ");"


# Design model

class Design:
    """One netlist read against the Liberty cells: drivers, loads, clock nets and the evaluation order."""

    def __init__(self, netlist, cells, clocks, held):
        self.netlist = netlist
        self.driver = {}
        self.loads = defaultdict(list)
        self.clock_nets = set()
        self.registers = {}
        self.gates = {}
        self.macros = {}
        self.latches = {}
        self.logic = {}
        for name, direction in netlist.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
            else:
                self.loads[name].append(("port", name))

        # Pins to bits
        for instance in netlist.instances.values():
            cell = cells.get(instance.master)
            if cell is None:
                if instance.connections:
                    fail(f"{netlist.path}: no Liberty cell for {instance.master} ({instance.name})")
                continue
            if not cell.direction:
                continue
            instance.cell = cell
            for pin, nets in instance.connections:
                if pin in cell.buses:
                    for offset, net in enumerate(nets):
                        instance.bits[f"{pin}[{len(nets) - 1 - offset}]"] = net
                elif len(nets) == 1:
                    instance.bits[pin] = nets[0]
                elif nets:
                    fail(f"{netlist.path}: {instance.name} pin {pin} is not a bus")
            for bit, net in instance.bits.items():
                direction = cell.direction.get(bit.split("[")[0])
                if direction == "output":
                    if net in self.driver:
                        fail(f"{netlist.path}: net {net} has two drivers")
                    self.driver[net] = (instance.name, bit)
                elif direction == "input":
                    self.loads[net].append((instance.name, bit))
                else:
                    fail(f"{netlist.path}: {instance.master} has no pin {bit}")
            if cell.clock_gate:
                instance.kind = "gate"
                self.gates[instance.name] = instance
            elif cell.state and cell.latch:
                instance.kind = "latch"
                self.latches[instance.name] = instance
            elif cell.state:
                instance.kind = "register"
                self.registers[instance.name] = instance
            elif all(pin in cell.functions for pin in cell.outputs()) and cell.outputs():
                instance.kind = "logic"
                self.logic[instance.name] = instance
            else:
                instance.kind = "macro"
                self.macros[instance.name] = instance

        undriven = sorted(net for net in self.loads if net not in self.driver and not net.startswith("1'b"))
        if undriven:
            fail(f"{netlist.path}: {len(undriven)} nets have loads and no driver, e.g. {undriven[:3]}")

        # Clock nets
        work = [clock for clock in clocks if clock in netlist.ports]
        self.clock_nets.update(work)
        self.clock_cells = set()
        while work:
            net = work.pop()
            for name, pin in self.loads.get(net, []):
                if name == "port":
                    continue
                instance = netlist.instances[name]
                cell = instance.cell
                if instance.kind == "logic" and len(cell.inputs()) == 1:
                    self.clock_cells.add(name)
                    outputs = [instance.bits[pin] for pin in cell.outputs() if pin in instance.bits]
                elif instance.kind == "gate" and pin in cell.clock_pins:
                    outputs = [instance.bits[pin] for pin in cell.outputs() if pin in instance.bits]
                elif pin in cell.clock_pins:
                    outputs = []
                else:
                    fail(f"{netlist.path}: clock net {net} reaches data pin {name}/{pin}")
                for output in outputs:
                    if output not in self.clock_nets:
                        self.clock_nets.add(output)
                        work.append(output)

        # Evaluation order of the data logic
        self.held = {net: value for net, value in held.items() if net in netlist.ports}
        producers = {}
        for name, instance in self.logic.items():
            if name in self.clock_cells:
                continue
            for pin in instance.cell.outputs():
                if pin in instance.bits:
                    producers[instance.bits[pin]] = name
        waiting = {}
        users = defaultdict(list)
        for name, instance in self.logic.items():
            if name in self.clock_cells:
                continue
            sources = {instance.bits.get(pin) for pin in instance.cell.inputs()} & producers.keys()
            waiting[name] = len(sources)
            for source in sources:
                users[source].append(name)
        ready = sorted(name for name, count in waiting.items() if count == 0)
        self.order = []
        while ready:
            name = ready.pop()
            self.order.append(name)
            instance = self.logic[name]
            for pin in instance.cell.outputs():
                for user in users.get(instance.bits.get(pin), []):
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        ready.append(user)
        if len(self.order) != len(waiting):
            fail(f"{netlist.path}: combinational loop through {len(waiting) - len(self.order)} cells")

    def gate_above(self, net):
        """The clock gate nearest above a clock net, through the tree's buffers and inverters."""
        while net in self.driver:
            source, _pin = self.driver[net]
            if source == "port":
                return None
            instance = self.netlist.instances[source]
            if instance.kind == "gate":
                return source
            if source not in self.clock_cells:
                return None
            net = instance.bits[instance.cell.inputs()[0]]
        return None

    def clock_gate_of(self, name):
        instance = self.netlist.instances[name]
        pins = sorted(instance.cell.clock_pins & set(instance.bits))
        return self.gate_above(instance.bits[pins[0]]) if pins else None

    def clock_root(self, name):
        """The clock port behind a register, through the tree and its gates."""
        instance = self.netlist.instances[name]
        net = instance.bits[sorted(instance.cell.clock_pins & set(instance.bits))[0]]
        while net in self.driver and self.driver[net][0] != "port":
            driver = self.netlist.instances[self.driver[net][0]]
            pins = sorted(driver.cell.clock_pins) if driver.kind == "gate" else driver.cell.inputs()
            net = driver.bits[pins[0]]
        return net

    def free_inputs(self):
        """Keys of the values that both netlists share: inputs, register states and macro outputs."""
        keys = {}
        for name, direction in self.netlist.ports.items():
            if direction == "input" and name not in self.clock_nets and name not in self.held:
                keys[f"port:{name}"] = name
        for name in self.registers:
            keys[f"reg:{name}"] = name
        for name in self.latches:
            keys[f"latch:{name}"] = name
        for name, instance in self.macros.items():
            for bit, net in instance.bits.items():
                if instance.cell.direction[bit.split("[")[0]] == "output":
                    keys[f"macro:{name}/{bit}"] = net
        return keys


def state_polarity(cell, functions):
    """1 if the first state variable holds the complement of D, with the other data pins at 0."""
    variables, function = functions[(cell.name, "next")]
    values = [np.ones(1, np.uint64) if name == "D" else np.zeros(1, np.uint64) for name in variables]
    return int(function(*values)[0] == 0)


# Patterns

def group_of(key):
    """A bus's name without its bit index, and the bit index."""
    kind, name = key.split(":", 1)
    match = re.match(r"^(.*)\[(\d+)\](\$.*)?$", name)
    if match:
        return f"{kind}:{match.group(1)}", int(match.group(2))
    return f"{kind}:{re.sub(r'[$].*$', '', name)}", 0


def make_patterns(keys, count, seed, stream):
    """Shared random values: each bus takes one of several families in each pattern, so that rare
    decodes of an index are exercised (a 10-bit compare is 1 in 1024 uniform patterns)."""
    groups = defaultdict(list)
    for key in keys:
        group, index = group_of(key)
        groups[group].append((index, key))
    values = {}
    families = np.array([0.35, 0.15, 0.15, 0.1, 0.1, 0.05, 0.05, 0.025, 0.025])
    for group, members in groups.items():
        members.sort()
        width = len(members)
        generator = np.random.default_rng([seed, stream, zlib.crc32(group.encode())])
        family = generator.choice(len(families), size=count, p=families / families.sum())
        bits = generator.random((width, count)) < 0.5
        position = np.arange(width)[:, None]
        cut = generator.integers(0, width + 1, size=count)[None, :]
        low = position < cut
        single = generator.integers(0, width, size=count)[None, :] == position
        sparse = generator.random((width, count)) < 0.125
        dense = generator.random((width, count)) < 0.875
        bits = np.where(family == 1, bits & low, bits)
        bits = np.where(family == 2, bits | ~low, bits)
        bits = np.where(family == 3, sparse, bits)
        bits = np.where(family == 4, dense, bits)
        bits = np.where(family == 5, False, bits)
        bits = np.where(family == 6, True, bits)
        bits = np.where(family == 7, single, bits)
        bits = np.where(family == 8, ~single, bits)
        packed = np.packbits(bits, axis=1, bitorder="little").view(np.uint64)
        for row, (_, key) in enumerate(members):
            values[key] = packed[row]
    return values


def variants(patterns, positions, seed, salt):
    """Some patterns of a set, each with 63 variants in which 2 to 20% of the inputs are drawn again.
    A wrong cut is often wrong only in a rare condition (a write to one address with one strobe
    low, say), which most variants keep while the rest changes."""
    generator = np.random.default_rng([seed, 2, salt])
    positions = np.asarray(positions)
    rates = np.tile(np.concatenate([[0.0], np.resize([0.02, 0.05, 0.1, 0.2], 63)]), len(positions))
    result = {}
    for key in sorted(patterns):
        bits = np.repeat(np.unpackbits(patterns[key].view(np.uint8), bitorder="little")[positions], 64)
        drawn = generator.random(len(bits)) < rates
        bits = np.where(drawn, generator.random(len(bits)) < 0.5, bits)
        result[key] = np.packbits(bits, bitorder="little").view(np.uint64)
    return result


def join(first, second):
    return {key: np.concatenate([value, second[key]]) for key, value in first.items()}


def pattern_count(patterns):
    return len(next(iter(patterns.values()))) * 64


# Simulation

class Simulation:
    def __init__(self, design, functions, patterns, words):
        self.design = design
        self.index = {}
        names = set(design.driver) | set(design.loads)
        for name in sorted(names):
            self.index[name] = len(self.index)
        self.values = np.zeros((len(self.index), words), np.uint64)
        ones = np.full(words, np.uint64(0xFFFFFFFFFFFFFFFF))

        # Free inputs
        for key, name in design.free_inputs().items():
            if key not in patterns:
                fail(f"no pattern for {key}")
            value = patterns[key]
            if key.startswith("reg:") or key.startswith("latch:"):
                instance = design.netlist.instances[name]
                cell = instance.cell
                for pin in cell.outputs():
                    if pin not in instance.bits:
                        continue
                    expression = cell.functions.get(pin)
                    if expression not in cell.state:
                        fail(f"{instance.master} output {pin} is '{expression}', not a state variable")
                    self.values[self.index[instance.bits[pin]]] = value if expression == cell.state[0] else ~value
            else:
                self.values[self.index[name]] = value
        for net, level in design.held.items():
            self.values[self.index[net]] = ones if level else 0
        if "1'b1" in self.index:
            self.values[self.index["1'b1"]] = ones

        # Logic in order
        for name in design.order:
            instance = design.logic[name]
            for pin in instance.cell.outputs():
                if pin not in instance.bits:
                    continue
                variables, function = functions[(instance.master, pin)]
                unconnected = [variable for variable in variables if variable not in instance.bits]
                if unconnected:
                    fail(f"{design.netlist.path}: {instance.name} input {unconnected[0]} is not connected")
                arguments = [self.values[self.index[instance.bits[variable]]] for variable in variables]
                self.values[self.index[instance.bits[pin]]] = function(*arguments)

    def value(self, net):
        return self.values[self.index[net]]

    def enables(self):
        """Each register's and gate's clock enable: the product of the gates above it, with test
        enables at their held value."""
        design = self.design
        memo = {}

        def gate_enable(name):
            if name is None:
                return None
            if name not in memo:
                instance = design.gates[name]
                cell = instance.cell
                pins = cell.enable_pins | {pin for pin in cell.inputs() if pin not in cell.clock_pins}
                value = np.zeros_like(self.values[0])
                for pin in pins:
                    value = value | self.value(instance.bits[pin])
                above = gate_enable(design.clock_gate_of(name))
                memo[name] = value if above is None else value & above
            return memo[name]

        result = {}
        for name in design.registers:
            result[f"reg:{name}"] = gate_enable(design.clock_gate_of(name))
        for name, instance in design.gates.items():
            above = gate_enable(design.clock_gate_of(name))
            for pin in instance.cell.enable_pins:
                result[f"gate:{name}/{pin}"] = above
        return result


def compile_cells(cells, masters):
    functions = {}
    for master in masters:
        cell = cells[master]
        try:
            for pin, expression in cell.functions.items():
                if cell.direction.get(pin) == "output" and not (cell.state and expression in cell.state):
                    functions[(master, pin)] = compile_function(expression)
            if cell.state and not cell.latch:
                if not cell.next_state:
                    fail(f"{master} has no next_state")
                functions[(master, "next")] = compile_function(cell.next_state)
        except ValueError as error:
            fail(f"{master}: function '{error}' not understood")
    return functions


def digest(value):
    return hashlib.blake2b(value.tobytes(), digest_size=16).digest()


# Patch workspace

class Node:
    __slots__ = ("name", "master", "cell", "kind", "inputs", "outputs", "origin", "level")

    def __init__(self, name, master, cell, kind, origin):
        self.name = name
        self.master = master
        self.cell = cell
        self.kind = kind
        self.origin = origin
        self.inputs = {}
        self.outputs = {}
        self.level = 0


class Workspace:
    """The frozen netlist with its simulated values, rewired and extended as fixes are applied."""

    def __init__(self, frozen, frozen_values, new, new_values, functions, cells, args):
        self.frozen = frozen
        self.new = new
        self.new_values = new_values
        self.functions = functions
        self.library = cells
        self.args = args
        self.words = frozen_values.values.shape[1]
        self.all_ones = np.full(self.words, np.uint64(0xFFFFFFFFFFFFFFFF))
        self.patterns = self.words * 64
        self.nodes = {}
        self.driver = {}
        self.loads = defaultdict(set)
        self.cell_count = 0
        self.net_count = 0

        # Structure
        for name, instance in frozen.netlist.instances.items():
            if instance.cell is None:
                continue
            node = Node(name, instance.master, instance.cell,
                        "clock" if name in frozen.clock_cells else instance.kind, "frozen")
            for bit, net in instance.bits.items():
                if instance.cell.direction[bit.split("[")[0]] == "output":
                    node.outputs[bit] = net
                    self.driver[net] = (name, bit)
                else:
                    node.inputs[bit] = net
                    self.loads[net].add((name, bit))
            self.nodes[name] = node
        for port, direction in frozen.netlist.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].add(("port", port))
        for name in frozen.order:
            node = self.nodes[name]
            node.level = 1 + max((self.level_of(net) for net in node.inputs.values()), default=0)
        self.original_inputs = {name: dict(node.inputs) for name, node in self.nodes.items()}

        # Values
        capacity = len(frozen_values.index) + 50000
        self.matrix = np.zeros((capacity, self.words), np.uint64)
        self.matrix[:len(frozen_values.index)] = frozen_values.values
        self.row = dict(frozen_values.index)
        self.used = len(self.row)
        self.net_of_row = [None] * capacity
        for net, row in self.row.items():
            self.net_of_row[row] = net
        self.eligible = np.zeros(capacity, bool)
        self.by_digest = defaultdict(set)
        self.digest_of = {}
        for net in self.row:
            self.refresh(net)

        # New netlist's values as sources
        self.new_rows = []
        for net, row in new_values.index.items():
            source = new.driver.get(net, (None,))[0]
            if source not in (None, "port") and net not in new.clock_nets and \
                    new.netlist.instances[source].kind in ("logic", "register", "macro"):
                self.new_rows.append(row)
        self.new_rows = np.array(sorted(self.new_rows))

        # Endpoints, their targets in the new netlist and their clock enables
        self.endpoints = {}
        self.pin_key = {}
        self.targets = {}
        self.masks = {}
        enables = new_values.enables()
        for key in frozen_values_endpoints(frozen):
            holder, pin = key_pin(key)
            self.add_endpoint(key, holder, pin, enables.get(key))

    # Values and the signature index

    def level_of(self, net):
        source = self.driver.get(net, ("port",))[0]
        if source == "port":
            return 0
        node = self.nodes[source]
        return node.level if node.kind == "logic" else 0

    def value(self, net):
        return self.matrix[self.row[net]]

    def trusted(self, value):
        ones = int(np.bitwise_count(value).sum())
        return min(ones, self.patterns - ones) >= self.args.trust

    def refresh(self, net):
        """Keep a net's eligibility as a cut or source and its place in the signature index."""
        old = self.digest_of.pop(net, None)
        if old is not None:
            self.by_digest[old].discard(net)
        row = self.row[net]
        source = self.driver.get(net, (None,))[0]
        usable = source is not None and net not in self.frozen.clock_nets and net not in self.frozen.held
        if usable and source != "port":
            node = self.nodes[source]
            usable = node.kind in ("logic", "register", "macro") and not (node.kind == "logic" and not node.inputs)
        usable = usable and self.trusted(self.matrix[row])
        self.eligible[row] = usable
        if usable:
            key = digest(self.matrix[row])
            self.digest_of[net] = key
            self.by_digest[key].add(net)

    def add_net(self, value):
        self.net_count += 1
        net = f"patch_wire_{self.net_count}"
        if self.used == len(self.net_of_row):
            fail("workspace capacity exceeded")
        self.row[net] = self.used
        self.net_of_row[self.used] = net
        self.matrix[self.used] = value
        self.used += 1
        return net

    def set_value(self, net, value):
        if not np.array_equal(self.matrix[self.row[net]], value):
            self.matrix[self.row[net]] = value
            return True
        return False

    # Structure edits

    def add_node(self, master, inputs, kind="logic", name=None):
        if master not in self.library:
            fail(f"no Liberty cell {master}")
        if name is None:
            self.cell_count += 1
            name = f"patch_cell_{self.cell_count}"
        node = Node(name, master, self.library[master], kind, "patch")
        self.nodes[name] = node
        for pin, net in inputs.items():
            node.inputs[pin] = net
            if net is not None:
                self.loads[net].add((name, pin))
        if kind == "logic":
            node.level = 1 + max((self.level_of(net) for net in inputs.values()), default=0)
        ensure_functions(self.functions, self.library, master)
        return node

    def add_output(self, node, pin):
        net = self.add_net(np.zeros(self.words, np.uint64))
        node.outputs[pin] = net
        self.driver[net] = (node.name, pin)
        return net

    def rewire(self, name, pin, net):
        node = self.nodes.get(name)
        old = node.inputs.get(pin) if node else None
        if old is not None:
            self.loads[old].discard((name, pin))
        node.inputs[pin] = net
        self.loads[net].add((name, pin))

    def relevel(self, names):
        """Raise levels after rewiring so that the order stays topological."""
        work = list(names)
        steps = 0
        while work:
            node = self.nodes[work.pop()]
            if node.kind != "logic":
                continue
            level = 1 + max((self.level_of(net) for net in node.inputs.values() if net is not None), default=0)
            if level <= node.level:
                continue
            node.level = level
            steps += 1
            if steps > 10 * len(self.nodes):
                fail(f"combinational loop through {node.name}")
            for net in node.outputs.values():
                work.extend(holder for holder, _pin in self.loads.get(net, ()) if holder != "port")

    def evaluate(self, node, changed, override=None):
        for pin, net in node.outputs.items():
            variables, function = self.functions[(node.master, pin)]
            arguments = []
            for variable in variables:
                if override is not None and variable == override[0]:
                    arguments.append(override[1])
                    continue
                source = node.inputs.get(variable)
                if source is None:
                    fail(f"{node.name} input {variable} is not connected")
                arguments.append(changed[source] if source in changed else self.value(source))
            changed[net] = function(*arguments)

    def fanout(self, starts):
        cells = set()
        ends = set()
        work = list(starts)
        while work:
            name = work.pop()
            if name in cells:
                continue
            cells.add(name)
            for net in self.nodes[name].outputs.values():
                for holder, pin in self.loads.get(net, ()):
                    key = self.pin_key.get((holder, pin))
                    if key is not None:
                        ends.add(key)
                    elif holder != "port" and self.nodes[holder].kind == "logic":
                        work.append(holder)
        return sorted(cells, key=lambda name: self.nodes[name].level), ends

    def update(self, names):
        """Evaluate the given cells and their fanout again and store the values."""
        cells, _ends = self.fanout(names)
        changed = {}
        for name in cells:
            self.evaluate(self.nodes[name], changed)
        moved = set()
        for net, value in changed.items():
            if self.set_value(net, value):
                moved.add(net)
            self.refresh(net)
        return moved

    def evaluate_new(self, names):
        changed = {}
        for name in names:
            self.evaluate(self.nodes[name], changed)
        for net, value in changed.items():
            self.set_value(net, value)
            self.refresh(net)

    def prune(self):
        """Drop patch cells that no longer drive anything."""
        work = [name for name, node in self.nodes.items() if node.origin == "patch" and node.kind == "logic"]
        dropped = set()
        while work:
            name = work.pop()
            node = self.nodes.get(name)
            if node is None or node.origin != "patch" or node.kind != "logic":
                continue
            if any(self.loads.get(net) for net in node.outputs.values()):
                continue
            for pin, net in node.inputs.items():
                self.loads[net].discard((name, pin))
                source = self.driver.get(net, ("port",))[0]
                if source != "port":
                    work.append(source)
            for net in node.outputs.values():
                del self.driver[net]
                self.eligible[self.row[net]] = False
                self.refresh(net)
            del self.nodes[name]
            dropped.add(name)
        return dropped

    def exclusive(self, name, pin):
        """Patch cells that only the given pin keeps alive."""
        net = self.nodes[name].inputs.get(pin)
        counted = defaultdict(int)
        counted[net] += 1
        freed = set()
        work = [net]
        while work:
            net = work.pop()
            source = self.driver.get(net, ("port",))[0]
            if source == "port" or source in freed:
                continue
            node = self.nodes[source]
            if node.origin != "patch" or node.kind != "logic":
                continue
            if any(len(self.loads.get(output, ())) > counted[output] for output in node.outputs.values()):
                continue
            freed.add(source)
            for input_net in node.inputs.values():
                counted[input_net] += 1
                work.append(input_net)
        return freed

    def add_register(self, name, mask):
        """A register of the new netlist only, with its output values and its D as an endpoint."""
        instance = self.new.netlist.instances[name]
        data = [pin for pin in instance.cell.inputs() if pin not in instance.cell.clock_pins]
        if data != ["D"]:
            fail(f"new register {name} has data pins {data}, only D is handled")
        node = self.add_node(instance.master, {"D": None}, kind="register", name=name)
        outputs = {}
        for pin in instance.cell.outputs():
            if pin in instance.bits:
                net = self.add_net(self.new_values.value(instance.bits[pin]))
                node.outputs[pin] = net
                self.driver[net] = (name, pin)
                self.refresh(net)
                outputs[instance.bits[pin]] = net
        self.add_endpoint(f"reg:{name}", name, "D", mask)
        return outputs

    # Endpoints

    def add_endpoint(self, key, holder, pin, mask):
        self.endpoints[key] = (holder, pin)
        self.pin_key[(holder, pin)] = key
        self.targets[key] = self.new_values.value(endpoint_pin(self.new, key)[2])
        self.masks[key] = mask

    def endpoint_net(self, key):
        holder, pin = self.endpoints[key]
        return pin if holder == "port" else self.nodes[holder].inputs.get(pin)

    def endpoint_value(self, key, changed=None):
        net = self.endpoint_net(key)
        if net is None:
            return np.zeros(self.words, np.uint64)
        return changed[net] if changed is not None and net in changed else self.value(net)

    def wrong(self, key, value=None):
        difference = (self.endpoint_value(key) if value is None else value) ^ self.targets[key]
        if self.masks[key] is not None:
            difference &= self.masks[key]
        return difference

    def failing(self):
        return sorted(key for key in self.endpoints if self.wrong(key).any())


def frozen_values_endpoints(design):
    keys = [f"reg:{name}" for name in design.registers]
    keys += [f"gate:{name}/{pin}" for name, instance in design.gates.items()
             for pin in sorted(instance.cell.enable_pins)]
    for name, instance in design.macros.items():
        for bit in instance.bits:
            base = bit.split("[")[0]
            if instance.cell.direction[base] == "input" and base not in instance.cell.clock_pins:
                keys.append(f"macro:{name}/{bit}")
    keys += [f"port:{name}" for name, direction in design.netlist.ports.items()
             if direction == "output" and not any(pattern.match(name) for pattern in design.excluded)]
    return keys


def key_pin(key):
    kind, rest = key.split(":", 1)
    if kind == "reg":
        return rest, "D"
    if kind == "port":
        return "port", rest
    return tuple(rest.rsplit("/", 1))


def endpoint_pin(design, key):
    """The instance, pin and net that an endpoint key stands for in one netlist."""
    holder, pin = key_pin(key)
    if holder == "port":
        return holder, pin, pin
    return holder, pin, design.netlist.instances[holder].bits[pin]


def ensure_functions(functions, cells, master):
    cell = cells[master]
    for pin in cell.outputs():
        if (master, pin) not in functions and pin in cell.functions:
            functions[(master, pin)] = compile_function(cell.functions[pin])


def register_group(key):
    name = key.split(":", 1)[1]
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


# Rectification

class Rectifier:
    """Greedy repair of the failing endpoints, cheapest fix per endpoint first. A fix is either one
    input pin of the frozen logic given a new source, or a register output replaced by a gate of it
    and a new register in the cells that lead to the fixed endpoints, the shared ones duplicated."""

    GATES = ("AND2x2", "OR2x2", "XOR2x2", "XNOR2x2", "NAND2x1", "NOR2x1")

    def __init__(self, workspace, args, could_die):
        self.space = workspace
        self.args = args
        self.could_die = could_die
        self.suffix = args.inverter[args.inverter.index("_"):]
        self.dont_use = [wildcard(pattern) for pattern in args.dont_use.split()]
        self.built = {}
        self.inverted = {}
        self.ties = {}
        self.cache = {}
        self.generator = np.random.default_rng(args.seed)
        self.plans = {}
        self.probes = set()
        self.new_masters = {instance.master for instance in workspace.new.netlist.instances.values()}

    def rank(self, net):
        space = self.space
        source, pin = space.driver[net]
        if source == "port":
            return (0, 4, net)
        node = space.nodes[source]
        if node.kind == "logic" and node.cell.functions.get(pin) == "A":
            kind = 3 if source.startswith("hold") or node.master.startswith("HB") else 2
        else:
            kind = 1 if node.kind == "logic" else 0
        return (int(source in self.could_die), kind, net)

    # New-netlist nets built by copy and cut

    def plan(self, net):
        """Cells needed to build a net of the new netlist, the action, and the workspace nets read."""
        if net not in self.plans:
            self.plans[net] = (1 << 30, ("loop",), frozenset())
            self.plans[net] = self.choose(net)
        return self.plans[net]

    def choose(self, net):
        space = self.space
        value = space.new_values.value(net)
        if self.still_built(net):
            return 0, ("built",), frozenset([self.built[net]])
        level = tie_level(space.new, net)
        if level is not None:
            return 1, ("tie", level), frozenset()
        exact = space.by_digest.get(digest(value))
        if exact:
            best = min(exact, key=self.rank)
            return 0, ("cut", best), frozenset([best])
        source, _pin = space.new.driver.get(net, (None, None))
        if source in (None, "port") or space.new.netlist.instances[source].kind != "logic":
            fail(f"new net {net} ({source}) has no counterpart in the frozen netlist")
        instance = space.new.netlist.instances[source]
        cost = 1
        leaves = set()
        for pin in instance.cell.inputs():
            part = self.plan(instance.bits[pin])
            cost += part[0]
            leaves |= part[2]
        complement = space.by_digest.get(digest(~value))
        if complement and cost > 1:
            best = min(complement, key=self.rank)
            return 1, ("invert", best), frozenset([best])
        return cost, ("copy", source), frozenset(leaves)

    def still_built(self, net):
        """A net built earlier stands for the new netlist's net only while its values still match,
        because trimming may have rewired the cells behind it."""
        built = self.built.get(net)
        return built is not None and built in self.space.driver and \
            np.array_equal(self.space.value(built), self.space.new_values.value(net))

    def build(self, net, created, copies):
        space = self.space
        if self.still_built(net):
            return self.built[net]
        _cost, action, _leaves = self.plan(net)
        if action[0] == "cut":
            result = action[1]
        elif action[0] == "tie":
            result = self.tie(action[1], created)
        elif action[0] == "invert":
            result = self.inverter(action[1], created)
        elif action[0] == "copy":
            source = action[1]
            instance = space.new.netlist.instances[source]
            if source not in copies:
                inputs = {pin: self.build(instance.bits[pin], created, copies) for pin in instance.cell.inputs()}
                copies[source] = space.add_node(instance.master, inputs)
                created.append(copies[source].name)
            node = copies[source]
            pin = space.new.driver[net][1]
            if pin not in node.outputs:
                space.add_output(node, pin)
            result = node.outputs[pin]
        else:
            fail(f"new net {net} cannot be built")
        self.built[net] = result
        return result

    def tie(self, level, created):
        if self.ties.get(level) not in self.space.driver:
            master = f"{'TIEHIx1' if level == '1' else 'TIELOx1'}{self.suffix}"
            node = self.space.add_node(master, {})
            self.space.add_output(node, node.cell.outputs()[0])
            created.append(node.name)
            self.ties[level] = node.outputs[node.cell.outputs()[0]]
        return self.ties[level]

    def has_inverter(self, net):
        output = self.inverted.get(net)
        source = self.space.driver.get(output, ("port",))[0]
        return source != "port" and self.space.nodes[source].inputs.get("A") == net

    def inverter(self, net, created):
        if not self.has_inverter(net):
            node = self.space.add_node(self.args.inverter, {"A": net})
            self.space.add_output(node, "Y")
            created.append(node.name)
            self.inverted[net] = node.outputs["Y"]
        return self.inverted[net]

    # Candidate fixes

    def requirement(self, ends, first, second):
        space = self.space
        good = [space.all_ones.copy(), space.all_ones.copy()]
        for key in ends:
            for side, values in enumerate((first, second)):
                good[side] &= ~space.wrong(key, values(key))
        if ((good[0] | good[1]) != space.all_ones).any():
            return None
        return ~good[1], ~good[0]

    def pin_requirement(self, name, pin):
        """Values that one input pin must take so that every endpoint behind it is right, if any."""
        space = self.space
        if (name, pin) in space.pin_key:
            key = space.pin_key[(name, pin)]
            mask = space.masks[key] if space.masks[key] is not None else space.all_ones
            target = space.targets[key]
            return {"ends": {key}, "cone": set(), "reads": set(), "must0": ~target & mask, "must1": target & mask}
        node = space.nodes[name]
        cells, ends = space.fanout([name])
        if len(cells) > self.args.cone_limit:
            return None
        sides = []
        for level in (0, 1):
            constant = np.zeros(space.words, np.uint64) if level == 0 else space.all_ones
            changed = {}
            space.evaluate(node, changed, override=(pin, constant))
            for other in cells:
                if other != name:
                    space.evaluate(space.nodes[other], changed)
            sides.append(changed)
        need = self.requirement(ends, lambda key: space.endpoint_value(key, sides[0]),
                                lambda key: space.endpoint_value(key, sides[1]))
        if need is None:
            return None
        cone = {net for other in cells for net in space.nodes[other].outputs.values()}
        reads = {net for other in cells for net in space.nodes[other].inputs.values()}
        return {"ends": ends, "cone": cone, "reads": reads, "must0": need[0], "must1": need[1]}

    def matches(self, matrix, rows, must0, must1):
        """Rows whose values meet the requirement, and rows whose complements do."""
        care = must0 | must1
        positions = np.flatnonzero(np.unpackbits(care.view(np.uint8), bitorder="little"))
        if len(positions) > 64:
            positions = np.sort(self.generator.choice(positions, 64, replace=False))
        wanted = np.unpackbits(must1.view(np.uint8), bitorder="little")[positions]
        compact = np.zeros(len(rows), np.uint64)
        target = np.uint64(0)
        for bit, position in enumerate(positions):
            column = matrix[rows, position // 64]
            compact |= ((column >> np.uint64(position % 64)) & np.uint64(1)) << np.uint64(bit)
            target |= np.uint64(int(wanted[bit])) << np.uint64(bit)
        width = np.uint64((1 << len(positions)) - 1) if len(positions) < 64 else np.uint64(0xFFFFFFFFFFFFFFFF)
        found = []
        for complement, wanted_compact in ((False, target), (True, ~target & width)):
            for row in rows[compact == wanted_compact]:
                value = ~matrix[row] if complement else matrix[row]
                if not ((value & must0) | (~value & must1)).any():
                    found.append((int(row), complement))
        return found

    def sources(self, need, exact_new=None):
        """The cheapest source for a requirement: a constant, a workspace net (or its complement), or
        a new-netlist net built by copy and cut."""
        space = self.space
        must0, must1, cone = need["must0"], need["must1"], need["cone"]
        options = []
        if not must1.any():
            options.append((0 if self.ties.get("0") in space.driver else 1, ("tie", "0")))
        if not must0.any():
            options.append((0 if self.ties.get("1") in space.driver else 1, ("tie", "1")))
        care = int(np.bitwise_count(must0 | must1).sum())
        if care >= self.args.care:
            rows = np.flatnonzero(space.eligible[:space.used])
            for row, complement in self.matches(space.matrix, rows, must0, must1):
                net = space.net_of_row[row]
                if net in cone:
                    continue
                if complement:
                    options.append((0 if self.has_inverter(net) else 1, ("invert", net), self.rank(net)))
                else:
                    options.append((0, ("net", net), self.rank(net)))
            candidates = [space.new_values.index_names[row] for row, complement in
                          self.matches(space.new_values.values, space.new_rows, must0, must1) if not complement]
        else:
            candidates = []
        if exact_new is not None:
            candidates.append(exact_new)
        for net in candidates:
            cost, _action, leaves = self.plan(net)
            if cost < (1 << 30) and not (leaves & cone):
                options.append((cost, ("new", net), (0,)))
        if not options:
            return None
        return min(options, key=lambda option: (option[0], option[2] if len(option) > 2 else ()))

    def substitution(self, source, partner, gate):
        """Endpoints that are right when a register output is replaced by a gate of it and a new
        register, in every cell that reads it."""
        space = self.space
        variables, function = space.functions[(gate, "Y")]
        replaced = function(*[space.value(source) if variable == "A" else space.value(partner)
                              for variable in variables])
        loads = [holder for holder, _pin in space.loads.get(source, ())
                 if holder != "port" and space.nodes[holder].kind == "logic"]
        cells, ends = space.fanout(loads) if loads else ([], set())
        ends |= {space.pin_key[pin] for pin in space.loads.get(source, ()) if pin in space.pin_key}
        if len(cells) > self.args.cone_limit:
            return {"right": set(), "cone": set(), "reads": set()}
        changed = {source: replaced}
        for name in cells:
            space.evaluate(space.nodes[name], changed)
        right = {key for key in ends if not space.wrong(key, space.endpoint_value(key, changed)).any()}
        cone = {net for name in cells for net in space.nodes[name].outputs.values()}
        reads = {net for name in cells for net in space.nodes[name].inputs.values()} | {partner}
        return {"right": right, "cone": cone, "reads": reads, "cells": cells}

    def region(self, source, cells, fixed):
        """Cells between the source and the fixed endpoints, each marked True where it may be rewired
        in place (every load is in the region or a fixed endpoint) and False where it is duplicated."""
        space = self.space
        inside = set()
        work = [space.endpoint_net(key) for key in fixed]
        cellset = set(cells)
        seen = set()
        while work:
            net = work.pop()
            if net in seen or net == source:
                continue
            seen.add(net)
            driver = space.driver.get(net, ("port",))[0]
            if driver in cellset and driver not in inside:
                inside.add(driver)
                work.extend(space.nodes[driver].inputs.values())
        fixed_pins = {space.endpoints[key] for key in fixed}
        in_place = {}
        for name in sorted(inside, key=lambda name: -space.nodes[name].level):
            node = space.nodes[name]
            in_place[name] = all((holder, pin) in fixed_pins or in_place.get(holder, False)
                                 for net in node.outputs.values() for holder, pin in space.loads.get(net, ()))
        return in_place

    # Applying fixes

    def remember(self, before, after):
        """Some patterns in which a rewired pin changes value, to be tried again with variants."""
        positions = np.flatnonzero(np.unpackbits((before ^ after).view(np.uint8), bitorder="little"))
        if len(positions) > 16:
            positions = self.generator.choice(positions, 16, replace=False)
        self.probes.update(int(position) for position in positions)

    def apply_pin(self, name, pin, action):
        space = self.space
        created = []
        if action[0] == "tie":
            net = self.tie(action[1], created)
        elif action[0] == "invert":
            net = self.inverter(action[1], created)
        elif action[0] == "new":
            net = self.build(action[1], created, {})
        else:
            net = action[1]
        space.evaluate_new(created)
        old = space.nodes[name].inputs.get(pin)
        self.remember(space.value(old) if old is not None else np.zeros(space.words, np.uint64), space.value(net))
        space.rewire(name, pin, net)
        dirty = {net, old} | {output for new_name in created for output in space.nodes[new_name].outputs.values()}
        if space.nodes[name].kind == "logic":
            space.relevel({name})
            dirty |= space.update([name]) | set(space.nodes[name].outputs.values())
        return dirty

    def apply_substitution(self, source, partner, gate, found):
        space = self.space
        node = space.add_node(gate, {"A": source, "B": partner})
        replaced = space.add_output(node, "Y")
        space.evaluate_new([node.name])
        self.remember(space.value(source), space.value(replaced))
        region = found["region"]
        mapping = {source: replaced}
        touched = []
        dirty = {source, replaced}
        for name in sorted(region, key=lambda name: space.nodes[name].level):
            original = space.nodes[name]
            if region[name]:
                for pin, net in list(original.inputs.items()):
                    if net in mapping:
                        space.rewire(name, pin, mapping[net])
                touched.append(name)
                dirty |= set(original.outputs.values())
            else:
                inputs = {pin: mapping.get(net, net) for pin, net in original.inputs.items()}
                copy = space.add_node(original.master, inputs)
                for pin, net in original.outputs.items():
                    mapping[net] = space.add_output(copy, pin)
                touched.append(copy.name)
        for key in found["fixed"]:
            holder, pin = space.endpoints[key]
            net = space.endpoint_net(key)
            if net in mapping and mapping[net] != net:
                space.rewire(holder, pin, mapping[net])
                dirty.add(net)
        space.relevel(set(touched))
        dirty |= space.update(touched) | set(mapping.values())
        return dirty

    def run(self):
        space = self.space
        steps = []
        while True:
            failing = set(space.failing())
            if not failing:
                return steps
            best = None

            # Pin fixes
            for name, pin in self.candidate_pins(failing):
                need = self.cache.get(("pin", name, pin))
                if need is None:
                    need = self.pin_requirement(name, pin) or {"ends": set(), "cone": set(), "reads": set()}
                    self.cache[("pin", name, pin)] = need
                fixed = need["ends"] & failing
                if not fixed:
                    continue
                exact_new = None
                if (name, pin) in space.pin_key:
                    exact_new = endpoint_pin(space.new, space.pin_key[(name, pin)])[2]
                option = self.sources(need, exact_new)
                if option is None:
                    continue
                score = (option[0] / len(fixed), -len(fixed), option[0])
                if best is None or score < best[0]:
                    best = (score, "pin", (name, pin, option[1]), fixed)

            # Substitutions
            for source, partner, gate in self.substitution_candidates(failing):
                found = self.cache.get(("substitution", source, partner, gate))
                if found is None:
                    found = self.substitution(source, partner, gate)
                    self.cache[("substitution", source, partner, gate)] = found
                fixed = found["right"] & failing
                if not fixed:
                    continue
                region = self.region(source, found["cells"], fixed)
                cost = 1 + sum(1 for name in region if not region[name])
                score = (cost / len(fixed), -len(fixed), cost)
                if best is None or score < best[0]:
                    best = (score, "substitution", (source, partner, gate, {"fixed": fixed, "region": region}), fixed)

            if best is None:
                fail(f"no fix found for {len(failing)} endpoints, e.g. {sorted(failing)[:3]}")
            if best[1] == "pin":
                name, pin, action = best[2]
                dirty = self.apply_pin(name, pin, action)
                steps.append(f"{name}/{pin} <- {action[0]} {action[1]}: {len(best[3])} fixed, {best[0][2]} cells")
            else:
                source, partner, gate, found = best[2]
                dirty = self.apply_substitution(source, partner, gate, found)
                steps.append(f"{source} -> {gate}({source}, {partner}) behind {len(best[3])} endpoints: "
                             f"{best[0][2]} cells")
            print(f"  {steps[-1]}")
            space.prune()
            self.plans = {}
            still = best[3] & set(space.failing())
            if still:
                fail(f"a fix left {sorted(still)[:3]} failing")
            self.cache = {item: need for item, need in self.cache.items()
                          if not (need["cone"] & dirty or need["reads"] & dirty or
                                  (item[0] == "pin" and item[1] in space.nodes and
                                   set(space.nodes[item[1]].inputs.values()) & dirty))}

    def trim(self):
        """Give an input pin of a patch cell another existing net wherever every endpoint stays right
        and more cells are freed than the new source costs."""
        space = self.space
        steps = []
        tried = set()
        improved = True
        while improved:
            improved = False
            order = sorted((node for node in space.nodes.values() if node.origin == "patch" and node.kind == "logic"),
                           key=lambda node: -node.level)
            for node in order:
                for pin in sorted(node.inputs):
                    if (node.name, pin) in tried or node.name not in space.nodes:
                        continue
                    tried.add((node.name, pin))
                    freed = space.exclusive(node.name, pin)
                    if not freed:
                        continue
                    need = self.pin_requirement(node.name, pin)
                    if need is None:
                        continue
                    need["cone"] = need["cone"] | {output for name in freed
                                                   for output in space.nodes[name].outputs.values()}
                    option = self.sources(need)
                    if option is None or option[0] >= len(freed):
                        continue
                    before = self.patch_size()
                    old = node.inputs[pin]
                    self.apply_pin(node.name, pin, option[1])
                    space.prune()
                    self.plans = {}
                    if self.patch_size() >= before:
                        self.apply_pin(node.name, pin, ("net", old))
                        space.prune()
                        continue
                    steps.append(f"{node.name}/{pin} <- {option[1][0]} {option[1][1]}: {len(freed)} cells freed, "
                                 f"{option[0]} added")
                    print(f"  {steps[-1]}")
                    tried = set()
                    improved = True
                    break
                if improved:
                    break
        if space.failing():
            fail(f"trimming left {space.failing()[:3]} failing")
        return steps

    def patch_size(self):
        return sum(1 for node in self.space.nodes.values() if node.origin == "patch")

    def cell_tables(self):
        """Truth tables of the library's single-output cells of the patch's flavour, under every
        order of their inputs, so that a simplified function maps back to a cell."""
        tables = {}
        for master, cell in sorted(self.space.library.items()):
            outputs = cell.outputs()
            if any(pattern.match(master) for pattern in self.dont_use):
                continue
            if not master.endswith(self.suffix) or cell.state or cell.clock_gate or len(outputs) != 1 \
                    or outputs[0] not in cell.functions or not 1 <= len(cell.inputs()) <= 6:
                continue
            variables, function = compile_function(cell.functions[outputs[0]])
            if sorted(variables) != sorted(cell.inputs()):
                continue
            for order in itertools.permutations(range(len(variables))):
                table = int(function(*[np.array([PROJECTIONS[index]], np.uint64) for index in order])[0])
                key = (len(variables), table & ((1 << (1 << len(variables))) - 1))
                if key not in tables or self.preference(master) < self.preference(tables[key][0]):
                    tables[key] = (master, dict(zip(variables, order)))
        return tables

    def preference(self, master):
        return (master not in self.new_masters, len(master), master)

    def simplify(self):
        """Exact clean-up of the patch cells: tied inputs folded, an input connected twice merged, a
        lone inverter after a cell taken into it, and the result mapped back to a library cell."""
        space = self.space
        tables = self.cell_tables()
        steps = []
        changed = True
        while changed:
            changed = False
            for node in sorted((node for node in space.nodes.values() if node.origin == "patch"
                                and node.kind == "logic" and node.inputs and len(node.outputs) == 1),
                               key=lambda node: node.level):
                step = self.simplify_cell(node, tables)
                if step:
                    steps.append(step)
                    space.prune()
                    if node.name in space.nodes:
                        space.relevel({node.name})
                    changed = True
                    break
        for name, node in list(space.nodes.items()):
            if node.origin == "patch" and node.kind == "logic":
                space.update([name])
        if space.failing():
            fail(f"simplification left {space.failing()[:3]} failing")
        return steps

    def simplify_cell(self, node, tables):
        space = self.space
        constants = {net: level for level, net in self.ties.items() if net in space.driver}
        output_pin, output = next(iter(node.outputs.items()))
        inverter = None
        loads = space.loads.get(output, set())
        if len(loads) == 1:
            holder = next(iter(loads))[0]
            after = space.nodes.get(holder)
            if after is not None and after.origin == "patch" and after.kind == "logic" and \
                    after.cell.functions.get(next(iter(after.outputs), "")) == "!A":
                inverter = after
        variables = sorted({net for net in node.inputs.values() if net not in constants})
        if not variables or len(variables) > 6:
            return None

        # Function of the distinct inputs
        values = {net: np.array([PROJECTIONS[index]], np.uint64) for index, net in enumerate(variables)}
        values.update({net: np.full(1, np.uint64(0xFFFFFFFFFFFFFFFF if level == "1" else 0))
                       for net, level in constants.items()})
        names, function = space.functions[(node.master, output_pin)]
        full = (1 << (1 << len(variables))) - 1
        table = int(function(*[values[node.inputs[name]] for name in names])[0]) & full
        if inverter is not None:
            table ^= full
        last = next(iter(inverter.outputs.values())) if inverter is not None else output

        # A plain wire
        for index, net in enumerate(variables):
            if table == PROJECTIONS[index] & full:
                for holder, pin in list(space.loads.get(last, ())):
                    space.rewire(holder, pin, net)
                return f"{node.name} ({node.master}) passes its input {net} and is dropped"

        # Another cell
        if (len(variables), table) not in tables:
            return None
        master, pins = tables[(len(variables), table)]
        if inverter is None and len(pins) >= len(node.inputs):
            return None
        original = len(node.inputs)
        for pin, net in node.inputs.items():
            space.loads[net].discard((node.name, pin))
        node.master = master
        node.cell = space.library[master]
        ensure_functions(space.functions, space.library, master)
        node.inputs = {pin: variables[index] for pin, index in pins.items()}
        for pin, net in node.inputs.items():
            space.loads[net].add((node.name, pin))
        node.outputs = {node.cell.outputs()[0]: output}
        space.driver[output] = (node.name, node.cell.outputs()[0])
        if inverter is not None:
            for holder, pin in list(space.loads.get(last, ())):
                space.rewire(holder, pin, output)
            return f"{node.name} takes in the inverter after it: {master}"
        return f"{node.name} becomes {master} ({original} inputs to {len(pins)})"

    def fan_in(self, key):
        """Logic cells within the search depth ahead of an endpoint, nearest first, and the frozen
        registers that they read."""
        space = self.space
        cells = []
        registers = set()
        seen = set()
        frontier = [space.endpoint_net(key)]
        for _depth in range(self.args.depth):
            following = []
            for net in frontier:
                if net is None or net in seen:
                    continue
                seen.add(net)
                source = space.driver.get(net, ("port",))[0]
                if source == "port":
                    continue
                node = space.nodes[source]
                if node.kind == "register" and node.origin == "frozen":
                    registers.add(net)
                elif node.kind == "logic":
                    cells.append(source)
                    following.extend(node.inputs.values())
            frontier = following
        return cells, registers

    def candidate_pins(self, failing):
        space = self.space
        pins = set()
        for key in failing:
            holder, pin = space.endpoints[key]
            if holder != "port":
                pins.add((holder, pin))
            for name in self.fan_in(key)[0]:
                pins.update((name, pin) for pin in space.nodes[name].inputs)
        return sorted(pins)

    def substitution_candidates(self, failing):
        space = self.space
        partners = [(node.outputs[pin], space.new.clock_root(node.name)) for node in space.nodes.values()
                    if node.origin == "patch" and node.kind == "register" for pin in node.outputs]
        sources = set()
        for key in failing:
            for net in self.fan_in(key)[1]:
                sources.add((net, space.frozen.clock_root(space.driver[net][0])))
        gates = [gate + self.suffix for gate in self.GATES]
        for gate in gates:
            ensure_functions(space.functions, space.library, gate)
        return [(source, partner, gate) for source, root in sorted(sources) for partner, partner_root in partners
                if root == partner_root for gate in gates]


PROJECTIONS = (0xAAAAAAAAAAAAAAAA, 0xCCCCCCCCCCCCCCCC, 0xF0F0F0F0F0F0F0F0, 0xFF00FF00FF00FF00,
               0xFFFF0000FFFF0000, 0xFFFFFFFF00000000)


def tie_level(design, net):
    source, pin = design.driver.get(net, (None, None))
    if source in (None, "port"):
        return None
    instance = design.netlist.instances[source]
    expression = instance.cell.functions.get(pin) if instance.kind == "logic" else None
    return expression if expression in ("0", "1") else None


# Equivalence job

def make_settings(root, rule, target):
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", "tools/tools.mk", "--eval", rule,
                             f"PLATFORM_DIR={platform}", "THREADS=8", target], cwd=root, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"tools/tools.mk was not read: {result.stderr.strip()}")
    return result.stdout


def equivalence_settings(root):
    """The prover's command and the layout job, from the environment or the project's make include."""
    if os.environ.get("EQUIV_PROVE") and os.environ.get("EQUIV_JOB_LAYOUT"):
        return (shlex.split(os.environ["EQUIV_PROVE"]), os.environ["EQUIV_JOB_LAYOUT"],
                int(os.environ.get("EQUIV_SECONDS", "240")))
    rule = ("export EQUIV_PROVE EQUIV_JOB_LAYOUT EQUIV_SECONDS\n"
            "eco-equivalence-settings:\n"
            "\t@printenv EQUIV_PROVE; printf '\\0'; printenv EQUIV_SECONDS; printf '\\0'; printenv EQUIV_JOB_LAYOUT\n")
    prove_command, seconds, job = make_settings(root, rule, "eco-equivalence-settings").split("\0")
    return shlex.split(prove_command), job, int(seconds)


def functional_copy(source, target):
    """A netlist without fill, taps and decaps, and with scan_out an inner bus."""
    text = open(source).read()
    text = re.sub(r"^\s*\w+\s+\S+\s*\(\);\n", "", text, flags=re.M)
    text, header = re.subn(r",\s*scan_out\);", ");", text, count=1)
    text, declaration = re.subn(r"^\s*output\s+\[15:0\]\s+scan_out;", " wire [15:0] scan_out;", text,
                                count=1, flags=re.M)
    if not (header and declaration):
        fail(f"no scan_out port found in {source}")
    with open(target, "w") as out:
        out.write(text)


def prove(root, golden, candidate, folder):
    command, job, seconds = equivalence_settings(root)
    folder = os.path.realpath(folder)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "in"))
    functional_copy(golden, os.path.join(folder, "in", "synthesized.v"))
    functional_copy(candidate, os.path.join(folder, "in", "final.v"))
    with open(os.path.join(folder, "job.yaml"), "w") as out:
        out.write(job.strip() + "\n")
    log = os.path.join(folder, "prove.log")
    started = time.time()
    try:
        with open(log, "w") as out:
            out.write(" ".join(shlex.quote(word) for word in command + ["job.yaml"]) + "\n")
            out.flush()
            status = subprocess.run(command + ["job.yaml"], stdout=out, stderr=subprocess.STDOUT, cwd=folder,
                                    timeout=seconds).returncode
    except subprocess.TimeoutExpired:
        status = 124
    spent = time.time() - started
    timing = f"timed out after {seconds} s" if status == 124 else f"exit {status} after {spent:.0f} s"
    print(f"equivalence: patched netlist against the new one, {'proved' if status == 0 else 'not proved'}, "
          f"{timing} ({log})")
    return status == 0


# Reading both netlists

def load(args, cells, path):
    held = {}
    for item in args.hold.split(","):
        if item:
            name, level = item.split("=")
            held[name] = int(level)
    design = Design(Netlist(path), cells, args.clocks.split(","), held)
    design.excluded = [wildcard(pattern) for pattern in args.exclude_outputs.split(",")]
    return design


def check_registers(frozen, new, functions):
    """Registers of both netlists must keep their output pins and the polarity of their state."""
    for name, instance in new.registers.items():
        if name not in frozen.registers:
            continue
        pair = (frozen.registers[name].cell, instance.cell)
        if state_polarity(pair[0], functions) != state_polarity(pair[1], functions) or \
                pair[0].state[0] != pair[1].state[0] or \
                {pin: pair[0].functions[pin] for pin in pair[0].outputs()} != \
                {pin: pair[1].functions[pin] for pin in pair[1].outputs()}:
            fail(f"register {name} has another polarity in the two netlists")


def simulate(design, functions, patterns):
    values = Simulation(design, functions, patterns, len(next(iter(patterns.values()))))
    values.index_names = {row: net for net, row in values.index.items()}
    return values


def differences(frozen, new, frozen_values, new_values):
    """Patterns in which each endpoint's next value differs. A register behind a clock gate counts
    only where the new netlist's gates pass its clock, because its D is free elsewhere and the
    patched gates take the new enables."""
    keys = frozen_values_endpoints(frozen)
    lost = sorted(set(keys) - set(frozen_values_endpoints(new)))
    if lost:
        fail(f"{len(lost)} frozen endpoints are not in the new netlist, e.g. {lost[:3]}")
    enables = new_values.enables()
    result = {}
    for key in keys:
        difference = frozen_values.value(endpoint_pin(frozen, key)[2]) ^ new_values.value(endpoint_pin(new, key)[2])
        if enables.get(key) is not None:
            difference &= enables[key]
        if difference.any():
            result[key] = difference
    return result


def created_endpoints(frozen, new):
    return sorted(set(frozen_values_endpoints(new)) - set(frozen_values_endpoints(frozen)))


# Main

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="routed netlist of the frozen release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--out", required=True)
    parser.add_argument("--liberty", nargs="*", help="Liberty files (default: the equivalence libraries)")
    parser.add_argument("--edit", help="sed edit applied to a copy of the new netlist")
    parser.add_argument("--prove", action="store_true", help="prove the patched netlist equal to the new one")
    parser.add_argument("--expect", nargs="*",
                        help="registers or buses that may change (* is the only wildcard); any other fails, "
                             "and the option alone expects none")
    parser.add_argument("--patterns", type=int, default=16384, help="patterns that the patch is derived on")
    parser.add_argument("--check-patterns", type=int, default=65536, help="other patterns that it is checked on")
    parser.add_argument("--rounds", type=int, default=6, help="derivations, each with the misses of the last added")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--trust", type=int, default=8,
                        help="fewest ones and fewest zeros of a net's values before it may be cut or read")
    parser.add_argument("--care", type=int, default=64,
                        help="fewest patterns in which a rewired pin matters before a source may match it there only")
    parser.add_argument("--depth", type=int, default=8, help="logic levels searched ahead of a failing endpoint")
    parser.add_argument("--cone-limit", type=int, default=3000, help="largest fanout simulated for one pin")
    parser.add_argument("--prefix", default="eco_spectrum")
    # The layout's own list: the smallest drive strengths crowd the pins
    parser.add_argument("--dont-use", default="*x1p*_ASAP7* *xp*_ASAP7*",
                        help="cells that simplification never maps to")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_L")
    parser.add_argument("--clocks", default="clk_core,clk_axi")
    parser.add_argument("--hold", default="scan_en=0")
    parser.add_argument("--exclude-outputs", default="scan_out*")
    args = parser.parse_args()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    started = time.time()
    os.makedirs(args.out, exist_ok=True)
    for path in (args.frozen, args.new):
        if not os.path.isfile(path):
            fail(f"no netlist {path}")

    new_path = args.new
    if args.edit:
        new_path = os.path.join(args.out, "edited_" + os.path.basename(args.new))
        with open(new_path, "w") as out:
            if subprocess.run(["sed", "-f", args.edit, args.new], stdout=out).returncode != 0:
                fail(f"sed {args.edit} failed")
        if open(new_path).read() == open(args.new).read():
            fail(f"the edit {args.edit} changes nothing")

    # Netlists
    liberty = args.liberty or make_settings(root, "eco-liberty:\n\t@echo $(EQUIV_LIBERTY)\n", "eco-liberty").split()
    if not liberty:
        fail("the Liberty list was not read from tools/tools.mk")
    cells = read_liberty(liberty)
    frozen = load(args, cells, args.frozen)
    new = load(args, cells, new_path)
    print(f"read {len(cells)} Liberty cells, {len(frozen.netlist.instances)} frozen and "
          f"{len(new.netlist.instances)} new instances ({time.time() - started:.0f} s)")
    missing = sorted(set(frozen.registers) - set(new.registers))
    if missing:
        fail(f"{len(missing)} frozen registers are not in the new netlist, e.g. {missing[:3]}")
    if set(frozen.macros) != set(new.macros) or set(frozen.gates) - set(new.gates):
        fail("the two netlists have different macros or clock gates")
    functions = compile_cells(cells, {instance.master for design in (frozen, new)
                                      for instance in design.netlist.instances.values() if instance.cell is not None})
    check_registers(frozen, new, functions)

    # Search and check patterns
    keys = sorted(set(frozen.free_inputs()) | set(new.free_inputs()))
    search = make_patterns(keys, -(-args.patterns // 64) * 64, args.seed, 0)
    checks = make_patterns(keys, -(-args.check_patterns // 64) * 64, args.seed, 1)
    new_checked = simulate(new, functions, checks)

    # Derivation, checked on other patterns and on variants of those in which it rewired a pin
    for round_number in range(1, args.rounds + 1):
        frozen_values = simulate(frozen, functions, search)
        new_values = simulate(new, functions, search)
        changed = sorted(differences(frozen, new, frozen_values, new_values))
        created = created_endpoints(frozen, new)
        print(f"round {round_number}: {pattern_count(search)} patterns, {len(frozen_values_endpoints(frozen))} "
              f"endpoints, {len(changed)} changed, {len(created)} new ({time.time() - started:.0f} s)")
        if round_number == 1:
            expected(args, changed, created)
        patch, patched, probes = derive(args, frozen, new, frozen_values, new_values, functions, cells, changed,
                                        created)
        budget = patch["budget"]
        print(f"patch: {budget['cells']} cells ({budget['registers']} registers, {budget['inverters']} inverters), "
              f"{budget['removed']} removed, {budget['touched_nets']} touched nets, {budget['new_nets']} new nets, "
              f"{len(patch['reconnect'])} pins reconnected ({time.time() - started:.0f} s)")
        check = load(args, cells, patched)
        for instance in check.netlist.instances.values():
            if instance.cell is not None:
                ensure_functions(functions, cells, instance.master)
        if created_endpoints(check, new):
            fail(f"the patched netlist lacks endpoints of the new one: {created_endpoints(check, new)[:3]}")
        tried = variants(search, probes, args.seed, round_number) if probes else None
        misses = {}
        for name, patterns, new_side in (("check", checks, new_checked),
                                         ("probe", tried, simulate(new, functions, tried) if tried else None)):
            if patterns is None:
                continue
            found = differences(check, new, simulate(check, functions, patterns), new_side)
            if found:
                misses[name] = (patterns, found)
        if not misses:
            print(f"patched netlist: every endpoint equal to the new netlist's in {pattern_count(checks)} other "
                  f"patterns and {pattern_count(tried) if tried else 0} variants ({time.time() - started:.0f} s)")
            break
        for name, (patterns, found) in misses.items():
            positions = np.flatnonzero(np.unpackbits(np.bitwise_or.reduce(list(found.values())).view(np.uint8),
                                                     bitorder="little"))
            print(f"patched netlist: {len(found)} endpoints differ in {len(positions)} {name} patterns "
                  f"(e.g. {sorted(found)[0]}); up to 64 of them and their variants join the search")
            search = join(search, variants(patterns, positions[:64], args.seed, 100 + round_number))
    else:
        fail(f"the patched netlist still differs from the new one after {args.rounds} rounds")

    if args.prove:
        if not prove(root, new_path, patched, os.path.join(args.out, "proof")):
            fail("the patched netlist is not proved equal to the new one")
    print(f"eco_patch: pass ({time.time() - started:.0f} s)")


def expected(args, changed, created):
    groups = Counter(register_group(key) for key in changed + created)
    for group, count in sorted(groups.items()):
        print(f"  {group}: {count}")
    if args.expect is None:
        return
    allowed = [wildcard(pattern) for pattern in args.expect]
    unexpected = sorted({key.split(":", 1)[1] for key in changed + created
                         if not any(pattern.match(register_group(key)) or
                                    pattern.match(re.sub(r"\$.*$", "", key.split(":", 1)[1])) for pattern in allowed)})
    if unexpected:
        fail(f"{len(unexpected)} changed endpoints are not expected: {', '.join(unexpected[:5])}")


def derive(args, frozen, new, frozen_values, new_values, functions, cells, changed, created):
    """One derivation of the patch on the search patterns, written out."""
    started = time.time()
    space = Workspace(frozen, frozen_values, new, new_values, functions, cells, args)
    already_dead = sweep(space, set())
    could_die = sweep(space, {key_pin(key) for key in changed}) - already_dead
    rectifier = Rectifier(space, args, could_die)
    enables = new_values.enables()
    for key in created:
        rectifier.built.update(space.add_register(key.split(":", 1)[1], enables.get(key)))

    # Fixes
    print(f"rectification of {len(space.failing())} endpoints:")
    steps = rectifier.run()
    print("trimming of the copied cells:")
    steps += rectifier.trim()
    simpler = rectifier.simplify()
    steps += simpler
    print(f"{len(steps)} steps, {len(simpler)} cells simplified ({time.time() - started:.0f} s)")

    # Patch description and patched netlist
    patch, names = describe(space, new, created, already_dead)
    steps = [re.sub(r"patch_(cell|wire)_\d+", lambda match: names.get(match.group(0), "(a cell dropped later)"), step)
             for step in steps]
    with open(os.path.join(args.out, "patch.json"), "w") as stream:
        json.dump(patch, stream, indent=1)
        stream.write("\n")
    write_budget(os.path.join(args.out, "budget.txt"), patch, frozen.netlist, changed, created, steps)
    patched = os.path.join(args.out, "eco_netlist.v")
    write_patched(frozen.netlist, space, patch, patched)
    return patch, patched, sorted(rectifier.probes)


def sweep(space, cut_pins):
    """Logic cells left driving nothing, taken away until none is left. Registers, gates, macros,
    ties and clock-tree cells stay."""
    loads = {net: len(pins) for net, pins in space.loads.items()}
    for name, pin in cut_pins:
        net = space.nodes[name].inputs.get(pin)
        if net is not None:
            loads[net] -= 1
    removed = set()
    work = [name for name, node in space.nodes.items() if node.kind == "logic"]
    while work:
        name = work.pop()
        node = space.nodes[name]
        if name in removed or node.kind != "logic" or not (node.inputs or node.origin == "patch"):
            continue
        if any(loads.get(net, 0) > 0 for net in node.outputs.values()):
            continue
        removed.add(name)
        for pin, net in node.inputs.items():
            if (name, pin) in cut_pins:
                continue
            loads[net] -= 1
            source = space.driver.get(net, ("port",))[0]
            if source != "port":
                work.append(source)
    return removed


def describe(space, new, created, already_dead):
    """The patch as the layout stage reads it."""
    dead = sweep(space, set())
    removed = sorted(name for name in dead - already_dead if space.nodes[name].origin == "frozen")
    patch_nodes = [node for node in space.nodes.values() if node.origin == "patch" and node.name not in dead]

    # Names in order
    cell_names = {}
    net_names = {}
    cells_out = []
    for node in patch_nodes:
        if node.kind != "register":
            cell_names[node.name] = f"{space.args.prefix}_{len(cell_names) + 1}"
        for net in node.outputs.values():
            if any(holder not in dead for holder, _pin in space.loads.get(net, ())) or node.kind == "register":
                net_names[net] = f"{space.args.prefix}_net_{len(net_names) + 1}"

    def rename(net):
        return net_names.get(net, net)

    for node in patch_nodes:
        connections = {pin: rename(net) for pin, net in node.inputs.items() if net is not None}
        connections.update({pin: rename(net) for pin, net in node.outputs.items() if net in net_names})
        entry = {"name": cell_names.get(node.name, node.name), "master": node.master,
                 "register": node.kind == "register", "connections": connections}
        if node.kind == "register":
            entry["clock_gate"], entry["clock"] = clock_of(new, node.name, space.frozen)
        cells_out.append(entry)

    reconnect = []
    for name, original in space.original_inputs.items():
        if name in dead:
            continue
        for pin, net in space.nodes[name].inputs.items():
            if original.get(pin) != net:
                reconnect.append({"instance": name, "pin": pin, "from": original.get(pin), "to": rename(net)})

    touched = set()
    for item in reconnect:
        for net in (item["from"], item["to"]):
            if net in space.frozen.driver or net in space.frozen.loads:
                touched.add(net)
    for entry in cells_out:
        for net in entry["connections"].values():
            if net in space.frozen.driver or net in space.frozen.loads:
                touched.add(net)
    for name in removed:
        touched.update(net for net in space.frozen.netlist.instances[name].bits.values())
    inverters = [entry for entry in cells_out if re.match(r"INVx", entry["master"])]
    registers = [entry for entry in cells_out if entry["register"]]
    budget = {"cells": len(cells_out), "registers": len(registers), "inverters": len(inverters),
              "removed": len(removed), "touched_nets": len(touched), "new_nets": len(net_names)}
    patch = {"cells": cells_out, "new_nets": list(net_names.values()), "reconnect": reconnect, "remove": removed,
             "touched_nets": sorted(touched), "budget": budget}
    return patch, {**cell_names, **net_names}


def clock_of(new, name, frozen):
    """The frozen clock gate of the same name as the one that clocks a new register, and its root clock."""
    instance = new.netlist.instances[name]
    net = instance.bits[sorted(instance.cell.clock_pins)[0]]
    gate = None
    source = new.driver.get(net, ("port",))[0]
    while source != "port":
        driver = new.netlist.instances[source]
        if driver.kind == "gate" and gate is None:
            gate = source
        pins = sorted(driver.cell.clock_pins) if driver.kind == "gate" else driver.cell.inputs()
        net = driver.bits[pins[0]]
        source = new.driver.get(net, ("port",))[0]
    if gate is not None and gate not in frozen.gates:
        fail(f"clock gate {gate} of {name} is not in the frozen netlist")
    return gate, net


def write_budget(path, patch, netlist, changed, created, steps):
    figures = patch["budget"]
    lines = ["Patch budget", "",
             f"cells added: {figures['cells']} (new registers {figures['registers']}, "
             f"inverters {figures['inverters']})"]
    for master, count in sorted(Counter(cell["master"] for cell in patch["cells"]).items()):
        lines.append(f"  {master}: {count}")
    lines.append(f"cells removed: {figures['removed']}")
    for master, count in sorted(Counter(netlist.instances[name].master for name in patch["remove"]).items()):
        lines.append(f"  {master}: {count}")
    lines.append(f"pins reconnected: {len(patch['reconnect'])}")
    lines.append(f"nets touched: {figures['touched_nets']}")
    lines.append(f"nets added: {figures['new_nets']}")
    lines.append("")
    lines.append(f"changed endpoints: {len(changed)}, new: {len(created)}")
    groups = Counter(register_group(key) for key in changed)
    groups_created = Counter(register_group(key) for key in created)
    for group in sorted(set(groups) | set(groups_created)):
        counts = [f"{groups[group]} changed"] if groups[group] else []
        counts += [f"{groups_created[group]} new"] if groups_created[group] else []
        lines.append(f"  {group}: {', '.join(counts)}")
    lines.append("")
    lines.append("new registers and their clocks")
    for cell in patch["cells"]:
        if cell["register"]:
            lines.append(f"  {cell['name']}: gate {cell['clock_gate']}, clock {cell['clock']}")
    lines.append("")
    lines.append("fixes in the order taken")
    lines.extend(f"  {step}" for step in steps)
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def write_patched(netlist, space, patch, path):
    """The frozen netlist with the patch applied as text: removed and rewired instances edited in
    place, new wires ahead of the first instance and new cells at the end."""
    text = netlist.text
    edits = []
    for name in patch["remove"]:
        start, stop = netlist.instances[name].span
        line = text.rfind("\n", 0, start) + 1
        if not text[line:start].strip() and text[stop:stop + 1] == "\n":
            start, stop = line, stop + 1
        edits.append(((start, stop), ""))
    rewired = defaultdict(dict)
    for item in patch["reconnect"]:
        rewired[item["instance"]][item["pin"]] = item["to"]
    for name, pins in rewired.items():
        instance = netlist.instances[name]
        connections = []
        for pin, nets in instance.connections:
            nets = list(nets)
            if pin in pins:
                nets = [pins[pin]]
            for bit, net in pins.items():
                if bit.startswith(pin + "["):
                    nets[len(nets) - 1 - int(bit[len(pin) + 1:-1])] = net
            connections.append((pin, nets))
        edits.append((instance.span, write_instance(netlist, instance.master, name, connections)))
    wires = "".join(f" wire {net};\n" for net in patch["new_nets"])
    line = text.rfind("\n", 0, netlist.first_instance) + 1
    edits.append(((line, line), wires))
    cells = []
    for cell in patch["cells"]:
        connections = [(pin, [net]) for pin, net in cell["connections"].items()]
        if cell["register"]:
            gate = netlist.instances[cell["clock_gate"]] if cell["clock_gate"] else None
            clock = gate.bits[gate.cell.outputs()[0]] if gate else cell["clock"]
            connections.insert(0, ("CLK", [clock]))
        cells.append(" " + write_instance(netlist, cell["master"], cell["name"], connections) + "\n")
    end = text.rindex("endmodule")
    edits.append(((end, end), "".join(cells)))
    pieces = []
    position = 0
    for (start, stop), replacement in sorted(edits, key=lambda edit: edit[0]):
        pieces.append(text[position:start])
        pieces.append(replacement)
        position = stop
    pieces.append(text[position:])
    with open(path, "w") as out:
        out.write("".join(pieces))


if __name__ == "__main__":
    main()
