#!/usr/bin/env python3
# ==============================================================================
# eco_patch.py    functional patch from a new netlist to a routed one
# ==============================================================================
"""Carries a functional change from a resynthesised netlist into a routed one.

Each point of the point file gives a function of registers and ports before
and after the change. The routed net of the old function and the new
netlist's net of the new one are found by exhaustive simulation over the
point's sources. The new net's fan-in cone is copied down to values that the
routed netlist already has, and the old net's loads move to the copy.

A point may instead lie on a cell's input pin (net INSTANCE/PIN), or on the
buffers that drive an output port, found by query: at PORT is the input of
the last buffer before the port, behind PORT the input of the first, where
the logic meets the buffers. Such a point moves that load alone to a new
function, given as an expression over the sources and held, the point's own
net, which keeps its driver and carries the function of the held line (by
default the old one). The function's gates are mapped onto spares straight
from the expression, over held, nets of the old net's fan-in cone that carry
a source or its complement, and an input port's buffered net, with an
inverter spare where one input must be inverted. A later point must restore
any function that such a point changes where it is seen.

With --spares, each copied gate is made from a spare cell of the routed
netlist: the spare master and the connections of its inputs (a net of the
gate, or the group's high or low tie) that give the gate's function with the
fewest inputs taken off their ties. The layout stage picks the instance.

The patched routed netlist is then simulated against the new one, every
register's next state and every output, on random words and on all patterns
of the sources. Exits 1 when a point is not found, a gate has no spare, or the
netlists differ, and 2 on text that cannot be read.
"""

import itertools

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

WORDS = 4096
MASK = (1 << WORDS) - 1


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty functions
# ------------------------------------------------------------------------------
CELL_RE = re.compile(r'^\s*cell\s*\(\s*"?([^"\s)]+)"?\s*\)')
PIN_RE = re.compile(r'^\s*(pin|bus)\s*\(\s*"?([^"\s)]+)"?\s*\)')
DIRECTION_RE = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
FUNCTION_RE = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
SEQUENTIAL_RE = re.compile(r'^\s*(ff|latch|statetable|clock_gating_integrated_cell)\b')


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            lines = handle.readlines()
        depth = 0
        cell = None
        cell_depth = 0
        pin = None
        pin_depth = 0
        direction = None
        function = None
        for line in lines:
            match = CELL_RE.match(line)
            if match:
                cell = Cell(match.group(1))
                cells[cell.name] = cell
                cell_depth = depth
            elif cell is not None:
                match = PIN_RE.match(line)
                if match and pin is None:
                    pin = match.group(2)
                    pin_depth = depth
                    direction = None
                    function = None
                elif SEQUENTIAL_RE.match(line):
                    cell.sequential = True
                elif pin is not None:
                    match = DIRECTION_RE.match(line)
                    if match:
                        direction = match.group(1)
                    match = FUNCTION_RE.match(line)
                    if match:
                        function = match.group(1)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                if direction == "input":
                    cell.inputs.append(pin)
                elif direction == "output":
                    cell.outputs[pin] = function
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


TOKEN_RE = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[()!*+^&|']|[01])")


def compile_function(text, inputs):
    """Liberty function to Python code over the pin words, by precedence:
    complement, exclusive or, and, or."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN_RE.match(text, position)
        if not match:
            raise Unreadable(f"function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def operand_starts(token):
        return token is not None and (token in ("(", "!") or token not in ")*+^&|'")

    def unary():
        token = take()
        if token == "!":
            return f"(MASK ^ {unary()})"
        if token == "(":
            inner = either()
            if take() != ")":
                raise Unreadable(f"function '{text}'")
            result = inner
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "MASK"
        elif token is not None and token in inputs:
            result = f"v[{token!r}]"
        else:
            raise Unreadable(f"pin {token} of '{text}'")
        while peek() == "'":
            take()
            result = f"(MASK ^ {result})"
        return result

    def differ():
        result = unary()
        while peek() == "^":
            take()
            result = f"({result} ^ {unary()})"
        return result

    def both():
        result = differ()
        while peek() in ("*", "&") or operand_starts(peek()):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {differ()})"
        return result

    def either():
        result = both()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {both()})"
        return result

    source = either()
    if peek() is not None:
        raise Unreadable(f"function '{text}'")
    return compile(source, text, "eval")


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    def __init__(self):
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)


NAME = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
BIT = rf"(?:{NAME}(?:\s*\[\d+\])?|1'b[01])"
DECL_RE = re.compile(rf"^\s*(input|output|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*({NAME})\s*;")
INST_RE = re.compile(rf"^\s*({NAME})\s+({NAME})\s*\((.*)\)\s*;\s*$", re.DOTALL)
CONN_RE = re.compile(rf"\.(\w+)\s*\(\s*(\{{[^}}]*\}}|{BIT})?\s*\)")


def bit_name(text):
    text = text.strip()
    match = re.match(rf"^({NAME})\s*\[(\d+)\]$", text)
    if match:
        base = match.group(1)
        if base.startswith("\\"):
            base = base[1:]
        return f"{base}[{match.group(2)}]"
    if text.startswith("\\"):
        return text[1:]
    return text


def read_netlist(path, cells):
    netlist = Netlist()
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    buses = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = DECL_RE.match(statement + ";")
        if match:
            kind, _, msb, lsb, name = match.groups()
            name = name[1:] if name.startswith("\\") else name
            bits = [name]
            if msb is not None:
                high, low = int(msb), int(lsb)
                step = -1 if high >= low else 1
                bits = [f"{name}[{i}]" for i in range(high, low + step, step)]
                buses[name] = bits
            if kind == "input":
                netlist.inputs += bits
            elif kind == "output":
                netlist.outputs += bits
            continue
        match = INST_RE.match(statement + ";")
        if not match:
            raise Unreadable(f"{path}: cannot read '{statement[:60]}'")
        cell_name, instance_name, connections = match.groups()
        instance_name = instance_name[1:] if instance_name.startswith("\\") else instance_name
        if cell_name not in cells:
            raise Unreadable(f"{path}: no Liberty cell {cell_name}")
        instance = Instance(instance_name, cells[cell_name])
        for pin, value in CONN_RE.findall(connections):
            if not value:
                continue
            if value.startswith("{"):
                parts = [bit_name(part) for part in value[1:-1].split(",")]
                width = len(parts)
                for offset, part in enumerate(parts):
                    instance.pins[f"{pin}[{width - 1 - offset}]"] = part
            else:
                instance.pins[pin] = bit_name(value)
        netlist.instances[instance_name] = instance
        for pin, net in instance.pins.items():
            if pin.split("[")[0] in instance.cell.inputs:
                netlist.loads[net].append((instance, pin))
            else:
                netlist.driver[net] = (instance, pin)
    return netlist


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------
def is_register(instance):
    return instance.cell.sequential and "D" in instance.cell.inputs and \
        any(pin in instance.cell.outputs for pin in ("Q", "QN"))


def source_word(key, seed):
    return random.Random(f"{seed}:{key}").getrandbits(WORDS)


class Simulation:
    def __init__(self, netlist, ties, seed, mask=MASK):
        self.netlist = netlist
        self.mask = mask
        self.values = {"1'b0": 0, "1'b1": mask}
        self.seed = seed
        self.compiled = {}
        # Words are cut to the mask, so that values agree above it too
        for port in netlist.inputs:
            self.values[port] = ties[port] if port in ties else source_word(f"port:{port}", seed) & mask
        for instance in netlist.instances.values():
            cell = instance.cell
            if not cell.sequential and all(cell.outputs.get(pin) for pin in cell.outputs):
                continue
            for pin, net in instance.pins.items():
                base = pin.split("[")[0]
                if base in cell.inputs:
                    continue
                if is_register(instance):
                    state = source_word(f"reg:{instance.name}", seed) & mask
                    self.values[net] = state if base == "Q" else mask ^ state
                else:
                    self.values[net] = source_word(f"out:{instance.name}/{pin}", seed) & mask

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.values[current] = 0
                stack.pop()
                continue
            instance, pin = driver
            missing = [instance.pins[i] for i in instance.cell.inputs
                       if i in instance.pins and instance.pins[i] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            self.values[current] = self.evaluate(instance, pin)
            stack.pop()
        return self.values[net]

    def evaluate(self, instance, pin):
        cell = instance.cell
        key = (cell.name, pin)
        if key not in self.compiled:
            function = cell.outputs.get(pin)
            if not function:
                raise Unreadable(f"{cell.name}/{pin} has no function")
            self.compiled[key] = compile_function(function, cell.inputs)
        words = {i: self.values.get(instance.pins.get(i), 0) for i in cell.inputs}
        return eval(self.compiled[key], {"MASK": self.mask, "v": words})


def next_state(simulation, instance):
    return simulation.value(instance.pins["D"])


# ------------------------------------------------------------------------------
# Point file
# ------------------------------------------------------------------------------
class Word:
    """A simulation word with the complement of its width."""

    def __init__(self, value, mask):
        self.value = value & mask
        self.mask = mask

    def _other(self, other):
        return other.value if isinstance(other, Word) else (self.mask if other else 0)

    def __and__(self, other):
        return Word(self.value & self._other(other), self.mask)

    def __or__(self, other):
        return Word(self.value | self._other(other), self.mask)

    def __xor__(self, other):
        return Word(self.value ^ self._other(other), self.mask)

    def __invert__(self):
        return Word(self.mask ^ self.value, self.mask)

    __rand__ = __and__
    __ror__ = __or__


class Bus:
    def __init__(self, bits):
        self.bits = bits

    def __eq__(self, number):
        mask = self.bits[0].mask
        result = Word(mask, mask)
        for index, bit in enumerate(self.bits):
            result = result & (bit if (number >> index) & 1 else ~bit)
        return result

    __hash__ = None


class Point:
    def __init__(self, name):
        self.name = name
        self.old = None
        self.new = None
        self.at = None
        self.behind = None
        self.net = None
        self.held = None


def read_points(path):
    """source NAME OBJECT (OBJECT may be a bus as base[msb:lsb]suffix), then
    point NAME with its old and new functions over the sources, and at PORT
    for a point at an output port."""
    sources = []
    points = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            word, _, rest = line.partition(" ")
            rest = rest.strip()
            if word == "source":
                name, target = rest.split()
                match = re.match(r"^(.*)\[(\d+):(\d+)\](.*)$", target)
                if match:
                    base, msb, lsb, suffix = match.groups()
                    bits = [f"{base}[{i}]{suffix}" for i in range(int(lsb), int(msb) + 1)]
                    sources.append((name, bits))
                else:
                    sources.append((name, [target]))
            elif word == "point":
                points.append(Point(rest))
            elif word in ("old", "new", "at", "behind", "net", "held") and points:
                setattr(points[-1], word, rest)
            else:
                raise Unreadable(f"{path}:{number}: cannot read '{line}'")
    for point in points:
        if not point.old or not point.new:
            raise Unreadable(f"{path}: point {point.name} needs old and new")
    return sources, points


# ------------------------------------------------------------------------------
# Exhaustive patterns over the sources
# ------------------------------------------------------------------------------
def counting_word(index, width):
    """Bit p of the word is bit index of p, over 2**width patterns."""
    total = 1 << width
    half = 1 << index
    unit = ((1 << half) - 1) << half
    word = unit
    length = half << 1
    while length < total:
        word |= word << length
        length <<= 1
    return word & ((1 << total) - 1)


def apply_source(simulation, netlist, bit, word):
    mask = simulation.mask
    if bit in netlist.instances:
        instance = netlist.instances[bit]
        found = False
        for pin, net in instance.pins.items():
            if pin == "Q":
                simulation.values[net] = word
                found = True
            elif pin == "QN":
                simulation.values[net] = mask ^ word
                found = True
        if not found:
            raise Unreadable(f"register {bit} has no Q or QN")
    elif bit in netlist.inputs:
        simulation.values[bit] = word
    else:
        raise Unreadable(f"no register or input port {bit}")


def source_bits(netlist, bit):
    """Nets that carry a source: a port, or a register's outputs."""
    if bit in netlist.instances:
        instance = netlist.instances[bit]
        return {net for pin, net in instance.pins.items() if pin in ("Q", "QN")}
    return {bit}


class Supports:
    """Structural support of each net over the sources, with a bit for any
    other register or port."""

    def __init__(self, netlist, bits, ties):
        self.netlist = netlist
        self.index = {}
        for position, bit in enumerate(bits):
            for net in source_bits(netlist, bit):
                self.index[net] = position
        self.other = 1 << len(bits)
        self.ties = ties
        self.memo = {}

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if current in self.index:
                self.memo[current] = 1 << self.index[current]
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                constant = current in ("1'b0", "1'b1") or current in self.ties
                self.memo[current] = 0 if constant else self.other
                stack.pop()
                continue
            instance, pin = driver
            if instance.cell.sequential or not instance.cell.outputs.get(pin):
                self.memo[current] = self.other
                stack.pop()
                continue
            missing = [instance.pins[i] for i in instance.cell.inputs
                       if i in instance.pins and instance.pins[i] not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            value = 0
            for i in instance.cell.inputs:
                if i in instance.pins:
                    value |= self.memo[instance.pins[i]]
            self.memo[current] = value
            stack.pop()
        return self.memo[net]

    def inside(self, net):
        value = self.of(net)
        return not value & self.other


def exhaustive(netlist, sources, ties):
    bits = [bit for _, group in sources for bit in group]
    width = len(bits)
    if width > 22:
        raise Unreadable(f"{width} source bits are too many to enumerate")
    mask = (1 << (1 << width)) - 1
    simulation = Simulation(netlist, ties, "exhaustive", mask)
    words = {}
    position = 0
    for name, group in sources:
        group_words = []
        for bit in group:
            word = counting_word(position, width)
            apply_source(simulation, netlist, bit, word)
            group_words.append(Word(word, mask))
            position += 1
        words[name] = group_words[0] if len(group) == 1 else Bus(group_words)
    return simulation, words, bits, mask


def evaluate_point(expression, words):
    value = eval(expression, {"__builtins__": {}}, dict(words))
    if not isinstance(value, Word):
        raise Unreadable(f"'{expression}' is not a function of the sources")
    return value.value


def matching_nets(netlist, simulation, supports, target, mask):
    """Nets equal to the target, and nets equal to its complement."""
    same = []
    complement = []
    for net, (instance, pin) in netlist.driver.items():
        if instance.cell.sequential or not supports.inside(net):
            continue
        value = simulation.value(net)
        if value == target:
            same.append(net)
        elif value == mask ^ target:
            complement.append(net)
    return same, complement


def is_buffer(instance):
    return len(instance.cell.inputs) == 1 and \
        list(instance.cell.outputs.values())[0] in ("A", "(A)")


def roots(netlist, nets):
    """Of equal nets, those not driven by a buffer of another."""
    chosen = []
    found = set(nets)
    for net in nets:
        instance, _ = netlist.driver[net]
        if is_buffer(instance) and instance.pins.get("A") in found:
            continue
        chosen.append(net)
    return chosen


def fanout(netlist, nets):
    """Every net that the given nets reach through logic."""
    reached = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in reached:
            continue
        reached.add(net)
        for instance, _ in netlist.loads.get(net, []):
            if instance.cell.sequential:
                continue
            for pin, out in instance.pins.items():
                if pin not in instance.cell.inputs:
                    stack.append(out)
    return reached


# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------
class Patch:
    def __init__(self, prefix):
        self.prefix = prefix
        self.cells = []
        self.moves = []
        self.pins = []
        self.spares = {}
        self.count = 0

    def copy_cone(self, new, simulation, available, net):
        """The new netlist's cone of net, down to values the routed one has."""
        value = simulation.value(net)
        if value in available:
            return available[value]
        instance, pin = new.driver[net]
        if instance.cell.sequential:
            raise Unreadable(f"the cone reaches register {instance.name}, which has no routed twin")
        self.count += 1
        name = f"{self.prefix}{self.count}"
        output = f"{name}_{pin.lower()}"
        inputs = {}
        for input_pin in instance.cell.inputs:
            if input_pin in instance.pins:
                inputs[input_pin] = self.copy_cone(new, simulation, available, instance.pins[input_pin])
        self.cells.append((name, instance.cell.name, pin, output, inputs, instance.name))
        available[value] = output
        return output


# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
def spare_masters(netlist, prefix):
    """Combinational spares whose every input is still on a tie net, by
    master, with the tie level of each input and the count left."""
    masters = {}
    for name, instance in netlist.instances.items():
        cell = instance.cell
        if not name.startswith(prefix) or cell.sequential or not cell.inputs:
            continue
        if len(cell.outputs) != 1:
            continue
        levels = {}
        for pin in cell.inputs:
            net = instance.pins.get(pin, "")
            if net.endswith("_high"):
                levels[pin] = "high"
            elif net.endswith("_low"):
                levels[pin] = "low"
            else:
                levels = None
                break
        if levels is None:
            continue
        if cell.name in masters:
            masters[cell.name][2] += 1
        else:
            masters[cell.name] = [cell, levels, 1]
    return masters


COMPILED = {}


def truth(cell, pin, values, mask):
    key = (cell.name, pin)
    if key not in COMPILED:
        COMPILED[key] = compile_function(cell.outputs[pin], cell.inputs)
    return eval(COMPILED[key], {"MASK": mask, "v": values})


def spare_for(cell, pin, inputs, masters):
    """Cheapest spare master and input connections that give the gate's
    function: fewest inputs off their tie level, then the master's name."""
    gate_pins = [name for name in cell.inputs if name in inputs]
    width = len(gate_pins)
    mask = (1 << (1 << width)) - 1
    words = {name: counting_word(index, width) for index, name in enumerate(gate_pins)}
    target = truth(cell, pin, words, mask)
    best = None
    for master_name in sorted(masters):
        spare, levels, count = masters[master_name]
        if count == 0:
            continue
        spare_pin = next(iter(spare.outputs))
        for assignment in itertools.product(gate_pins + ["low", "high"], repeat=len(spare.inputs)):
            values = {}
            for spare_input, choice in zip(spare.inputs, assignment):
                if choice == "low":
                    values[spare_input] = 0
                elif choice == "high":
                    values[spare_input] = mask
                else:
                    values[spare_input] = words[choice]
            if truth(spare, spare_pin, values, mask) != target:
                continue
            cost = sum(1 for spare_input, choice in zip(spare.inputs, assignment)
                       if choice != levels[spare_input])
            if best is None or (cost, master_name) < best[0]:
                connections = {spare_input: inputs.get(choice, choice)
                               for spare_input, choice in zip(spare.inputs, assignment)}
                best = ((cost, master_name), master_name, spare_pin, connections)
    return best


def spare_literals(masters, literals, target, mask, words):
    """One spare over the literals and the ties, as spare_for, for a truth
    table given by words over the literal names."""
    best = None
    names = sorted(literals)
    for master_name in sorted(masters):
        spare, levels, count = masters[master_name]
        if count == 0:
            continue
        spare_pin = next(iter(spare.outputs))
        if len(spare.inputs) > 5:
            continue
        for assignment in itertools.product(names + ["low", "high"], repeat=len(spare.inputs)):
            values = {}
            for spare_input, choice in zip(spare.inputs, assignment):
                if choice == "low":
                    values[spare_input] = 0
                elif choice == "high":
                    values[spare_input] = mask
                else:
                    values[spare_input] = words[choice]
            if truth(spare, spare_pin, values, mask) != target:
                continue
            cost = sum(1 for spare_input, choice in zip(spare.inputs, assignment)
                       if choice != levels[spare_input])
            if best is None or (cost, master_name) < best[0]:
                connections = {spare_input: literals.get(choice, choice)
                               for spare_input, choice in zip(spare.inputs, assignment)}
                best = ((cost, master_name), master_name, spare_pin, connections)
    return best


def map_expression(target, variables, nets, masters, mask, inverted_net):
    """Spare gates for a truth table over variables whose nets are given
    (a variable's complement as ~NAME where a net carries it): one spare if
    it serves, else an inverter spare on one variable and one spare over the
    rest. The inverter goes on held before any source, so that a source's
    path keeps to one gate."""
    width = len(variables)
    words = {name: counting_word(index, width) for index, name in enumerate(variables)}
    for name in variables:
        words[f"~{name}"] = mask ^ words[name]
    literals = dict(nets)
    found = spare_literals(masters, literals, target, mask, words)
    if found is not None:
        return [(found[1], found[2], found[3], None)]
    inverter = "INVx1_ASAP7_75t_R"
    if inverter not in masters or masters[inverter][2] == 0:
        return None
    for name in sorted(variables, key=lambda variable: (variable != "held", variable)):
        if name not in nets or f"~{name}" in nets:
            continue
        literals_with = dict(nets)
        literals_with[f"~{name}"] = inverted_net(name)
        found = spare_literals(masters, literals_with, target, mask, words)
        if found is not None:
            spare_pin = next(iter(masters[inverter][0].outputs))
            return [(inverter, spare_pin, {"A": nets[name]}, inverted_net(name)),
                    (found[1], found[2], found[3], None)]
    return None


def write_tcl(path, patch, points_path):
    with open(path, "w") as handle:
        handle.write("# Generated by scripts/eco_patch.py from " + points_path + "; do not edit.\n")
        handle.write("# Gates on spare cells and the loads that move to them.\n\n")
        for instance, pin, net, point in patch.pins:
            handle.write(f"# {point}: the load moves to the new function\n")
            handle.write(f"eco_move_pin {{{instance}}} {pin} {{{net}}}\n\n")
        for name, cell, pin, output, inputs, origin in patch.cells:
            if name in patch.spares:
                master, spare_pin, connections = patch.spares[name]
                if origin.startswith("point "):
                    handle.write(f"# {origin}, from its expression, on a spare {master}\n")
                else:
                    handle.write(f"# {origin} of the resynthesised netlist ({cell}) on a spare {master}\n")
                words = " ".join(f"{key} {{{value}}}" for key, value in connections.items())
                handle.write(f"eco_use_spare {name} {master} {spare_pin} {{{output}}} {{{words}}}\n\n")
                continue
            handle.write(f"# {origin} of the resynthesised netlist\n")
            handle.write(f"make_instance {name} {cell}\n")
            handle.write(f"make_net {output}\n")
            handle.write(f"connect_pin {output} {name}/{pin}\n")
            for input_pin, net in inputs.items():
                handle.write(f"connect_pin {{{net}}} {name}/{input_pin}\n")
            handle.write("\n")
        for old, new, point in patch.moves:
            handle.write(f"# {point}\n")
            handle.write(f"eco_move_loads {{{old}}} {{{new}}}\n")


def apply_patch(netlist, patch, cells):
    """The patch on the routed netlist's model, for the check."""
    for name, pin, net, _ in patch.pins:
        instance = netlist.instances[name]
        old = instance.pins[pin]
        netlist.loads[old] = [entry for entry in netlist.loads[old] if entry != (instance, pin)]
        instance.pins[pin] = net
        netlist.loads[net].append((instance, pin))
    for name, cell, pin, output, inputs, _ in patch.cells:
        if name in patch.spares:
            master, spare_pin, connections = patch.spares[name]
            instance = Instance(name, cells[master])
            instance.pins[spare_pin] = output
            netlist.instances[name] = instance
            netlist.driver[output] = (instance, spare_pin)
            for input_pin, value in connections.items():
                net = {"high": "1'b1", "low": "1'b0"}.get(value, value)
                instance.pins[input_pin] = net
                netlist.loads[net].append((instance, input_pin))
            continue
        instance = Instance(name, cells[cell])
        instance.pins[pin] = output
        instance.pins.update(inputs)
        netlist.instances[name] = instance
        netlist.driver[output] = (instance, pin)
        for input_pin, net in inputs.items():
            netlist.loads[net].append((instance, input_pin))
    for old, new, _ in patch.moves:
        moved = [(instance, pin) for instance, pin in netlist.loads[old]
                 if not instance.name.startswith(patch.prefix)]
        for instance, pin in moved:
            instance.pins[pin] = new
            netlist.loads[new].append((instance, pin))
        netlist.loads[old] = [entry for entry in netlist.loads[old] if entry not in moved]


def compare(routed, new, ties, seed, mask, setup=None):
    """Registers and outputs of the two netlists whose next values differ."""
    old_sim = Simulation(routed, ties, seed, mask)
    new_sim = Simulation(new, ties, seed, mask)
    if setup:
        setup(old_sim, routed)
        setup(new_sim, new)
    differ = []
    registers = 0
    for name, instance in new.instances.items():
        if not is_register(instance):
            continue
        twin = routed.instances.get(name)
        if twin is None:
            differ.append(f"register {name} has no routed twin")
            continue
        registers += 1
        if next_state(new_sim, instance) != next_state(old_sim, twin):
            differ.append(f"register {name}")
    for port in new.outputs:
        if port in ties or port.startswith("scan_out"):
            continue
        if new_sim.value(port) != old_sim.value(port):
            differ.append(f"output {port}")
    return registers, differ


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="routed netlist of the release")
    parser.add_argument("new", help="netlist synthesised from the patched RTL")
    parser.add_argument("--points", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tie", nargs="*", default=[], help="PORT=0|1 held in both netlists")
    parser.add_argument("--tcl", required=True, help="netlist edits to write")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--spares", help="name prefix of the routed netlist's spare cells, which make the gates")
    args = parser.parse_args()

    try:
        cells = read_liberty(args.liberty)
        routed = read_netlist(args.routed, cells)
        new = read_netlist(args.new, cells)
        sources, points = read_points(args.points)
    except (Unreadable, OSError) as error:
        print(f"UNREADABLE  {error}")
        return 2
    ties = {}
    for item in args.tie:
        port, value = item.split("=")
        ties[port] = value
    print(f"routed netlist {len(routed.instances)} instances, new netlist {len(new.instances)}")

    patch = Patch(args.prefix)
    failed = False
    net_points = []
    try:
        routed_sim, words, bits, mask = exhaustive(routed, sources, {})
        new_sim, _, _, _ = exhaustive(new, sources, {})
        for simulation in (routed_sim, new_sim):
            for port, value in ties.items():
                simulation.values[port] = mask if value == "1" else 0
        print(f"sources {len(bits)} bits, {1 << len(bits)} patterns")
        routed_supports = Supports(routed, bits, ties)
        new_supports = Supports(new, bits, ties)
        for point in points:
            old = evaluate_point(point.old, words)
            target = evaluate_point(point.new, dict(words, held=Word(old, mask)))

            # A port's point lies on its buffers, found by query: at the last
            # buffer before the port (at) or at the first, where the logic
            # meets the buffers (behind), so that the port keeps its buffer.
            port = point.at or point.behind
            if port:
                chain = []
                net = port
                while net in routed.driver and is_buffer(routed.driver[net][0]):
                    chain.append(routed.driver[net][0])
                    net = chain[-1].pins["A"]
                if port not in routed.outputs or not chain:
                    print(f"FAIL  {port} is no output port driven through a buffer")
                    failed = True
                    continue
                buffer = chain[0] if point.at else chain[-1]
                point.net = f"{buffer.name}/A"
                print(f"point {point.name}: {len(chain)} buffers before {port}, the point at {point.net}")
            if point.net:
                instance_name, _, pin = point.net.rpartition("/")
                instance = routed.instances.get(instance_name)
                if instance is None or pin not in instance.pins or pin not in instance.cell.inputs:
                    print(f"FAIL  {point.net} is not a cell input of the routed netlist")
                    failed = True
                    continue
                net = instance.pins[pin]
                if routed_sim.value(net) != old:
                    print(f"FAIL  the net at {point.net} does not compute the old function of {point.name}")
                    failed = True
                    continue
                variables = [name for name, group in sources
                             if len(group) == 1 and re.search(rf"\b{name}\b", point.new)]
                if re.search(r"\bheld\b", point.new):
                    # held is the point's own net, which keeps its driver. A
                    # held line gives its function after earlier points, and
                    # then the point only restructures and must keep the old
                    # function.
                    held_value = evaluate_point(point.held, words) if point.held else old
                    restored = evaluate_point(point.new, dict(words, held=Word(held_value, mask)))
                    if point.held and restored != old:
                        print(f"FAIL  point {point.name} has a held line but changes the function")
                        failed = True
                        continue
                    variables = ["held"] + variables
                cone = set()
                stack = [net]
                while stack and len(cone) < 64:
                    current = stack.pop()
                    if current in cone:
                        continue
                    cone.add(current)
                    driver = routed.driver.get(current)
                    if driver and not driver[0].cell.sequential:
                        stack.extend(driver[0].pins[i] for i in driver[0].cell.inputs if i in driver[0].pins)
                literals = {"held": net} if "held" in variables else {}
                for name in variables:
                    if name == "held":
                        continue
                    value = words[name].value
                    for net_name in sorted(cone):
                        if net_name == net or net_name in routed.inputs:
                            continue
                        if routed_sim.value(net_name) == value:
                            literals.setdefault(name, net_name)
                        elif routed_sim.value(net_name) == mask ^ value:
                            literals.setdefault(f"~{name}", net_name)
                    # An input port outside the cone is taken after its input
                    # buffer, so that the port still meets a buffer only.
                    group = dict(sources)[name]
                    if name not in literals and f"~{name}" not in literals and group[0] in routed.inputs:
                        port_loads = routed.loads.get(group[0], [])
                        if len(port_loads) == 1 and is_buffer(port_loads[0][0]):
                            buffered = [out for pin_name, out in port_loads[0][0].pins.items()
                                        if pin_name not in port_loads[0][0].cell.inputs]
                            literals[name] = buffered[0]
                        else:
                            literals[name] = group[0]
                    if name not in literals and f"~{name}" not in literals:
                        print(f"FAIL  point {point.name}: no net carries source {name} or its complement")
                        failed = True
                width = len(variables)
                small_mask = (1 << (1 << width)) - 1
                local = {name: Word(counting_word(index, width), small_mask)
                         for index, name in enumerate(variables)}
                target = evaluate_point(point.new, local)
                output = f"{patch.prefix}{point.name}"
                net_points.append((point, target, variables, literals, instance_name, pin, output))
                print(f"point {point.name}: load {point.net} on {net}, literals "
                      + " ".join(f"{key}={value}" for key, value in sorted(literals.items())))
                continue
            old_same, old_complement = matching_nets(routed, routed_sim, routed_supports, old, mask)
            old_same = roots(routed, old_same)
            old_complement = roots(routed, old_complement)
            print(f"point {point.name}: routed nets of the old function {old_same}, "
                  f"of its complement {old_complement}")
            if not old_same and not old_complement:
                print(f"FAIL  no routed net computes the old function of {point.name}")
                failed = True
                continue
            new_same, new_complement = matching_nets(new, new_sim, new_supports, target, mask)
            print(f"point {point.name}: new nets of the new function {new_same}, "
                  f"of its complement {new_complement}")
            if not new_same and not new_complement:
                print(f"FAIL  no net of the new netlist computes the new function of {point.name}")
                failed = True
                continue

            # Routed values that the copy may reuse: none behind the point,
            # which would close a loop once its loads move.
            # A source is taken from its own net, a port or a register's
            # output, ahead of any buffered copy of it.
            behind = fanout(routed, old_same + old_complement)
            available = {}
            for bit in bits:
                for net in sorted(source_bits(routed, bit)):
                    if net not in behind:
                        available.setdefault(routed_sim.value(net), net)
            for net, (instance, pin) in routed.driver.items():
                if net in behind or instance.cell.sequential or not routed_supports.inside(net):
                    continue
                available.setdefault(routed_sim.value(net), net)

            for polarity, olds in (("same", old_same), ("complement", old_complement)):
                if not olds:
                    continue
                wanted = new_same if polarity == "same" else new_complement
                other = new_complement if polarity == "same" else new_same
                start = len(patch.cells)
                if wanted:
                    root = patch.copy_cone(new, new_sim, available, wanted[0])
                else:
                    inner = patch.copy_cone(new, new_sim, available, other[0])
                    patch.count += 1
                    name = f"{patch.prefix}{patch.count}"
                    root = f"{name}_y"
                    patch.cells.append((name, "INVx1_ASAP7_75t_R", "Y", root, {"A": inner}, "complement"))
                    available[mask ^ new_sim.value(other[0])] = root
                print(f"point {point.name} ({polarity}): {len(patch.cells) - start} new cells")
                for net in olds:
                    patch.moves.append((net, root, point.name))
    except Unreadable as error:
        print(f"UNREADABLE  {error}")
        return 2
    if failed:
        return 1

    print(f"new cells {len(patch.cells)}")
    for name, cell, _, output, inputs, origin in patch.cells:
        print(f"  {name} {cell} -> {output} from {' '.join(inputs.values())}")

    # Spares in place of new gates
    if net_points and not args.spares:
        print("FAIL  a point on a cell's pin needs --spares")
        return 1
    if args.spares:
        masters = spare_masters(routed, args.spares)
        print("free spares: " + ", ".join(f"{name} {entry[2]}" for name, entry in sorted(masters.items())))
        for point, target, variables, literals, instance_name, pin, output in net_points:
            width = len(variables)
            small_mask = (1 << (1 << width)) - 1
            gates = map_expression(target, variables, literals, masters, small_mask,
                                   lambda name: f"{patch.prefix}{point.name}_{name}_n")
            if gates is None:
                print(f"FAIL  no free spares give point {point.name}")
                return 1
            for master, spare_pin, connections, gate_output in gates:
                patch.count += 1
                name = f"{patch.prefix}{patch.count}"
                gate_output = gate_output or output
                patch.cells.append((name, master, spare_pin, gate_output, {}, f"point {point.name}"))
                patch.spares[name] = (master, spare_pin, connections)
                masters[master][2] -= 1
                print(f"  {name} on a spare {master} for point {point.name}: "
                      + " ".join(f"{key}={value}" for key, value in connections.items()) + f" -> {gate_output}")
            patch.pins.append((instance_name, pin, output, point.name))
        for name, cell, pin, output, inputs, origin in patch.cells:
            if name in patch.spares:
                continue
            found = spare_for(cells[cell], pin, inputs, masters)
            if found is None:
                print(f"FAIL  no free spare gives {cell} ({name})")
                return 1
            (cost, _), master, spare_pin, connections = found
            masters[master][2] -= 1
            patch.spares[name] = (master, spare_pin, connections)
            print(f"  {name} {cell} on a spare {master}, {cost} inputs off their ties: "
                  + " ".join(f"{key}={value}" for key, value in connections.items()))
    print(f"nets whose loads move {len(patch.moves)}")
    for old, new_net, point in patch.moves:
        print(f"  {old} -> {new_net} ({point})")
    print(f"single loads that move {len(patch.pins)}")
    for instance_name, pin, new_net, point in patch.pins:
        print(f"  {instance_name}/{pin} -> {new_net} ({point})")

    # Check: the patched routed netlist against the new one, on the
    # exhaustive patterns of the sources and on random words.
    apply_patch(routed, patch, cells)

    def exhaustive_sources(simulation, netlist):
        position = 0
        for _, group in sources:
            for bit in group:
                apply_source(simulation, netlist, bit, counting_word(position, len(bits)))
                position += 1

    check_ties = {port: (MASK if value == "1" else 0) for port, value in ties.items()}
    registers, differ = compare(routed, new, check_ties, "random", MASK)
    print(f"random words: {registers} registers and the outputs compared, {len(differ)} differ")
    exhaustive_ties = {port: (mask if value == "1" else 0) for port, value in ties.items()}
    registers, differ_exhaustive = compare(routed, new, exhaustive_ties, "sources", mask, exhaustive_sources)
    print(f"patterns of the sources: {registers} registers and the outputs compared, "
          f"{len(differ_exhaustive)} differ")
    for line in (differ + differ_exhaustive)[:20]:
        print(f"  differs: {line}")
    if differ or differ_exhaustive:
        print("PATCH FAIL")
        return 1
    write_tcl(args.tcl, patch, args.points)
    print("PATCH PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
