#!/usr/bin/env python3
# ==============================================================================
# shift_proof.py    scan flop next state in shift mode
# ==============================================================================
"""Proves on a flat gate netlist that, with the shift-mode ports tied, every
scan flop loads its SI pin alone, and that the SI cone reaches only scan flops,
scan_in ports and constants.

Exits 1 when the proof fails and 2 on any netlist or Liberty text that cannot
be read whole, or on a cell whose function is unknown inside a cone.
"""

import argparse
import gzip
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import Graph, Unreadable, read_netlist  # noqa: E402


# ------------------------------------------------------------------------------
# Liberty text
# ------------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r"""
    (?P<space>(?:\s|\\\n|\\\r\n)+|/\*.*?\*/|//[^\n]*)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<word>[A-Za-z0-9_.+\-!\[\]$']+)
  | (?P<symbol>[{}();:,])
""", re.VERBOSE | re.DOTALL)

LINE_END = re.compile(r"(?<!\\)(?<!\\\r)\n")
CELL_HEAD = re.compile(r'^[ \t]*cell[ \t]*\([ \t]*"?([^"\s()]+)"?[ \t]*\)[ \t]*\{', re.MULTILINE)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text, path, base):
    found = []
    position = 0
    fresh = True
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        if match.lastgroup == "space":
            fresh = fresh or bool(LINE_END.search(match.group()))
            continue
        value = match.group()
        if match.lastgroup == "string":
            value = re.sub(r"\\\r?\n", " ", value[1:-1])
        found.append((match.lastgroup, value, match.start(), fresh))
        fresh = False
    if position != len(text):
        line = text.count("\n", 0, base + position) + 1
        raise Unreadable(f"{path}:{line}: cannot read '{text[position:position + 30]}'")
    return found


class LibertyStream:
    def __init__(self, text, path, start, end):
        self.path = path
        self.text = text
        self.start = start
        self.items = liberty_tokens(text[start:end], path, start)
        self.index = 0

    def where(self):
        offset = self.items[min(self.index, len(self.items) - 1)][2] if self.items else 0
        return f"{self.path}:{self.text.count(chr(10), 0, self.start + offset) + 1}"

    def peek(self, ahead=0):
        position = self.index + ahead
        return self.items[position][1] if position < len(self.items) else None

    def kind(self, ahead=0):
        position = self.index + ahead
        return self.items[position][0] if position < len(self.items) else None

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise Unreadable(f"{self.path}: text ends early")
        value = self.items[self.index][1]
        if expected is not None and (value != expected or self.items[self.index][0] != "symbol"):
            raise Unreadable(f"{self.where()}: '{expected}' expected, '{value}' found")
        self.index += 1
        return value

    def fresh(self):
        """The next token begins a line, which ends a simple attribute
        written without its semicolon."""
        return self.index < len(self.items) and self.items[self.index][3]

    def at_symbol(self, symbol):
        return self.kind() == "symbol" and self.peek() == symbol


def read_statements(stream, group, closed):
    """Statements of a group body up to its closing brace, or to the end of
    the text when the group is not closed there."""
    while True:
        if stream.peek() is None:
            if closed:
                raise Unreadable(f"{stream.path}: group {group.kind} not closed")
            return
        if stream.at_symbol("}"):
            stream.take()
            if stream.at_symbol(";"):
                stream.take()
            return
        if stream.kind() not in ("word", "string"):
            raise Unreadable(f"{stream.where()}: statement expected, '{stream.peek()}' found")
        name = stream.take()
        if stream.at_symbol(":"):
            stream.take()
            if stream.kind() not in ("word", "string"):
                raise Unreadable(f"{stream.where()}: value of {name} expected, '{stream.peek()}' found")
            value = [stream.take()]
            while not stream.at_symbol(";") and not stream.fresh():
                if stream.peek() is None or stream.kind() == "symbol" and stream.peek() in "{}":
                    raise Unreadable(f"{stream.where()}: value of {name} not ended")
                value.append(stream.take())
            if stream.at_symbol(";"):
                stream.take()
            group.attributes[name] = " ".join(value)
        elif stream.at_symbol("("):
            stream.take()
            args = []
            while not stream.at_symbol(")"):
                if stream.peek() is None:
                    raise Unreadable(f"{stream.where()}: arguments of {name} not closed")
                value = stream.take()
                if value != ",":
                    args.append(value)
            stream.take(")")
            if stream.at_symbol("{"):
                stream.take()
                child = Group(name, args)
                read_statements(stream, child, True)
                group.groups.append(child)
            else:
                if not stream.fresh() and not stream.at_symbol("}"):
                    stream.take(";")
                group.attributes.setdefault(name, " ".join(args))
        else:
            raise Unreadable(f"{stream.where()}: ':' or '(' expected after {name}")


def read_liberty(paths, wanted):
    """Cell groups named in wanted, and the bus types of their libraries."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        heads = list(CELL_HEAD.finditer(text))
        if not heads:
            raise Unreadable(f"{path}: no cell")

        # Library head
        stream = LibertyStream(text, path, 0, heads[0].start())
        if stream.peek() != "library":
            raise Unreadable(f"{stream.where()}: 'library' expected, '{stream.peek()}' found")
        stream.take()
        stream.take("(")
        library = Group("library", [stream.take()])
        stream.take(")")
        stream.take("{")
        read_statements(stream, library, False)
        types = {group.args[0]: group for group in library.children("type")}

        # Cells in use
        for index, head in enumerate(heads):
            name = head.group(1)
            if name not in wanted:
                continue
            end = heads[index + 1].start() if index + 1 < len(heads) else len(text)
            stream = LibertyStream(text, path, head.start(), end)
            holder = Group("holder", [])
            stream.take()
            stream.take("(")
            args = [stream.take()]
            stream.take(")")
            stream.take("{")
            cell = Group("cell", args)
            read_statements(stream, cell, True)
            holder.groups.append(cell)
            rest = [item[1] for item in stream.items[stream.index:]]
            if rest and not (index + 1 == len(heads) and rest == ["}"]):
                raise Unreadable(f"{stream.where()}: text after cell {name}")
            model = CellModel(name, cell, types, path)
            if name in cells and cells[name].signature() != model.signature():
                raise Unreadable(f"{path}: cell {name} differs from its copy in {cells[name].path}")
            cells.setdefault(name, model)
    return cells


# ------------------------------------------------------------------------------
# Boolean functions
# ------------------------------------------------------------------------------
# Liberty precedence, highest first: ! and ', ^, & * and juxtaposition, + |.

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|([!'^&*+|()]))")


class Expression:
    def __init__(self, text, where):
        self.text = text
        self.where = where
        self.items = []
        position = 0
        stripped = text.strip()
        while position < len(stripped):
            match = FUNCTION_TOKEN.match(stripped, position)
            if not match:
                raise Unreadable(f"{where}: function '{text}' not read at '{stripped[position:]}'")
            position = match.end()
            if match.group(1):
                self.items.append(("name", match.group(1)))
            elif match.group(2):
                self.items.append(("constant", match.group(2)))
            else:
                self.items.append(("symbol", match.group(3)))
        if not self.items:
            raise Unreadable(f"{where}: empty function")
        self.index = 0
        self.tree = self.either()
        if self.index != len(self.items):
            raise Unreadable(f"{where}: function '{text}' not read to its end")
        self.names = sorted(self.collect(self.tree, set()))

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else (None, None)

    def either(self):
        terms = [self.both()]
        while self.peek() in (("symbol", "+"), ("symbol", "|")):
            self.index += 1
            terms.append(self.both())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def both(self):
        terms = [self.differ()]
        while True:
            kind, value = self.peek()
            if kind == "symbol" and value in "&*":
                self.index += 1
            elif not (kind in ("name", "constant") or (kind == "symbol" and value in "(!")):
                break
            terms.append(self.differ())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def differ(self):
        terms = [self.unary()]
        while self.peek() == ("symbol", "^"):
            self.index += 1
            terms.append(self.unary())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def unary(self):
        kind, value = self.peek()
        if (kind, value) == ("symbol", "!"):
            self.index += 1
            node = ("not", self.unary())
        elif kind == "name":
            self.index += 1
            node = ("name", value)
        elif kind == "constant":
            self.index += 1
            node = ("constant", int(value))
        elif (kind, value) == ("symbol", "("):
            self.index += 1
            node = self.either()
            if self.peek() != ("symbol", ")"):
                raise Unreadable(f"{self.where}: ')' missing in function '{self.text}'")
            self.index += 1
        else:
            raise Unreadable(f"{self.where}: function '{self.text}' not read at '{value}'")
        while self.peek() == ("symbol", "'"):
            self.index += 1
            node = ("not", node)
        return node

    def collect(self, node, names):
        if node[0] == "name":
            names.add(node[1])
        elif node[0] == "not":
            self.collect(node[1], names)
        elif node[0] in ("and", "or", "xor"):
            for term in node[1]:
                self.collect(term, names)
        return names

    def table(self, order):
        """Truth table as an integer, bit a holding the value at assignment a,
        where bit i of a is the value of order[i]."""
        rows = 1 << len(order)
        full = (1 << rows) - 1
        masks = {}
        for position, name in enumerate(order):
            masks[name] = sum(1 << row for row in range(rows) if row >> position & 1)

        def value(node):
            if node[0] == "name":
                return masks[node[1]]
            if node[0] == "constant":
                return full if node[1] else 0
            if node[0] == "not":
                return full ^ value(node[1])
            results = [value(term) for term in node[1]]
            total = results[0]
            for result in results[1:]:
                if node[0] == "and":
                    total &= result
                elif node[0] == "or":
                    total |= result
                else:
                    total ^= result
            return total

        return value(self.tree)


class Function:
    """A cell output or next state over named variables, some of them pins
    and some the cell's own state."""

    def __init__(self, text, where, pins, state):
        expression = Expression(text, where)
        for name in expression.names:
            if name not in pins and name not in state:
                raise Unreadable(f"{where}: function '{text}' names {name}, neither input pin nor state")
        self.text = text
        self.variables = expression.names
        self.pins = [name for name in self.variables if name in pins]
        self.holds_state = any(name in state for name in self.variables)
        self.table = expression.table(self.variables)
        self.memo = {}

    def restrict(self, constants):
        """Constant value (or None) and the pins the function still depends
        on, given constant values of some pins."""
        key = tuple(sorted(constants.items()))
        if key in self.memo:
            return self.memo[key]
        fixed = 0
        fixed_mask = 0
        free = []
        for position, name in enumerate(self.variables):
            if name in constants:
                fixed_mask |= 1 << position
                fixed |= constants[name] << position
            else:
                free.append(position)
        rows = [row for row in range(1 << len(self.variables)) if row & fixed_mask == fixed]
        values = {(self.table >> row) & 1 for row in rows}
        support = set()
        for position in free:
            bit = 1 << position
            if any(((self.table >> row) ^ (self.table >> (row ^ bit))) & 1 for row in rows):
                support.add(self.variables[position])
        constant = values.pop() if len(values) == 1 else None
        result = (constant, sorted(name for name in support if name in self.pins),
                  any(name not in self.pins for name in support))
        self.memo[key] = result
        return result


# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

CHAIN_FLOP = "chain flop"
PLAIN_FLOP = "non-chain flop"


class CellModel:
    def __init__(self, name, cell, types, path):
        self.name = name
        self.path = path
        self.pins = {}
        self.outputs = {}
        where = f"{path}: cell {name}"

        # Pins and buses
        state = set()
        declared = []
        for group in cell.groups:
            if group.kind == "pin":
                for pin in group.args:
                    direction = group.attributes.get("direction")
                    if direction == "internal":
                        state.add(pin)
                        continue
                    self.add_pin(pin, direction, (0, 0), where)
                    declared.append((pin, group))
            elif group.kind == "bus":
                bus_type = types.get(group.attributes.get("bus_type"))
                if bus_type is None:
                    raise Unreadable(f"{where}: bus {group.args[0]} of unknown type")
                width = (int(bus_type.attributes["bit_from"]), int(bus_type.attributes["bit_to"]))
                self.add_pin(group.args[0], group.attributes.get("direction"), width, where)
                declared.append((group.args[0], group))
            elif group.kind in ("ff", "latch", "ff_bank", "latch_bank"):
                state.update(group.args)

        # Sequential kind
        if cell.children("ff_bank") or cell.children("latch_bank"):
            self.kind = "register bank"
        elif cell.children("ff"):
            self.kind = CHAIN_FLOP if "SI" in self.pins and "SE" in self.pins else PLAIN_FLOP
        elif cell.children("latch"):
            self.kind = "latch"
        elif cell.children("statetable") or "clock_gating_integrated_cell" in cell.attributes:
            self.kind = "clock gate"
        elif cell.children("memory"):
            self.kind = "memory"
        else:
            self.kind = None

        # Output functions
        inputs = {pin for pin, (direction, _) in self.pins.items() if direction == "input"}
        for pin, group in declared:
            if self.pins[pin][0] != "output":
                continue
            text = group.attributes.get("function") or group.attributes.get("state_function")
            if text is None or self.pins[pin][1] != (0, 0):
                self.outputs[pin] = None
            else:
                self.outputs[pin] = Function(text, f"{where} pin {pin}", inputs, state)

        # Next state
        self.next_state = None
        flops = cell.children("ff")
        if self.kind == CHAIN_FLOP:
            if len(flops) != 1 or "next_state" not in flops[0].attributes:
                raise Unreadable(f"{where}: scan flop without one next_state")
            self.next_state = Function(flops[0].attributes["next_state"], f"{where} next_state", inputs, set())
            for pin in ("D", "SI", "SE"):
                if pin not in inputs:
                    raise Unreadable(f"{where}: scan flop without input pin {pin}")

    def add_pin(self, pin, direction, width, where):
        if direction not in ("input", "output", "inout"):
            raise Unreadable(f"{where}: pin {pin} has direction {direction}")
        if pin in self.pins:
            raise Unreadable(f"{where}: pin {pin} defined twice")
        self.pins[pin] = (direction, width)

    def signature(self):
        outputs = tuple(sorted((pin, None if function is None else (tuple(function.variables), function.table))
                               for pin, function in self.outputs.items()))
        state = None if self.next_state is None else (tuple(self.next_state.variables), self.next_state.table)
        return (tuple(sorted(self.pins.items())), outputs, self.kind, state)


# ------------------------------------------------------------------------------
# Constant propagation
# ------------------------------------------------------------------------------

def input_constants(graph, values, name, function):
    constants = {}
    for pin in function.pins:
        nets = graph.pins[name].get(pin, [])
        if len(nets) == 1 and nets[0] in values:
            constants[pin] = values[nets[0]]
    return constants


def propagate(graph, cells, ties):
    """Constant value of every net that the ties and the constant drivers
    force, through every output function of the kit."""
    values = {"'0": 0, "'1": 1}
    values.update(ties)
    pending = list(values)
    outputs = defaultdict(list)
    for name, pins in graph.pins.items():
        model = cells[graph.cells[name]]
        for pin, function in model.outputs.items():
            nets = pins.get(pin, [])
            if function is not None and len(nets) == 1:
                outputs[name].append((function, nets[0]))
    for name, driven in outputs.items():
        for function, net in driven:
            pending.append(settle(graph, values, name, function, net))
    while pending:
        net = pending.pop()
        if net is None:
            continue
        for name, _ in graph.sinks.get(net, []):
            for function, output in outputs.get(name, []):
                if output not in values:
                    pending.append(settle(graph, values, name, function, output))
    return values


def settle(graph, values, name, function, net):
    constant, _, _ = function.restrict(input_constants(graph, values, name, function))
    if constant is None or net in values:
        return None
    values[net] = constant
    return net


# ------------------------------------------------------------------------------
# Cones
# ------------------------------------------------------------------------------

class Cone:
    def __init__(self):
        self.leaves = Counter()
        self.faults = []
        self.unknown = []
        self.cells = 0
        self.nets = set()


def cone(graph, cells, values, start, scan_in):
    """Sources of a net after constant propagation, through the pins each
    output function still depends on."""
    result = Cone()
    result.nets.add(start)
    path = {start}
    stack = [(start, iter(upstream(graph, cells, values, start, scan_in, result)))]
    while stack:
        net, pending = stack[-1]
        following = next(pending, None)
        if following is None:
            stack.pop()
            path.discard(net)
        elif following in path:
            result.faults.append(f"combinational loop through net {following}")
        elif following not in result.nets:
            result.nets.add(following)
            path.add(following)
            stack.append((following, iter(upstream(graph, cells, values, following, scan_in, result))))
    return result


def upstream(graph, cells, values, net, scan_in, result):
    """Nets that the value of a net still depends on. Leaves are counted in
    the result and lead nowhere."""
    if net in values:
        result.leaves["constant"] += 1
        return []
    source = graph.driver.get(net)
    if source is None:
        result.faults.append(f"undriven net {net}")
        return []
    if source[0] == "port":
        if source[1].startswith(f"{scan_in}["):
            result.leaves["scan_in port"] += 1
        else:
            result.faults.append(f"input port {source[1]}")
        return []

    name, pin = source
    model = cells[graph.cells[name]]
    function = model.outputs.get(pin)
    if function is None:
        if model.kind is None:
            result.unknown.append(f"{graph.cells[name]} {name} pin {pin} has no function")
        else:
            result.faults.append(f"{model.kind} {name}")
        return []
    _, support, from_state = function.restrict(input_constants(graph, values, name, function))
    if from_state:
        if model.kind == CHAIN_FLOP:
            result.leaves[CHAIN_FLOP] += 1
        elif model.kind is None:
            result.unknown.append(f"{graph.cells[name]} {name} pin {pin} holds state of no known kind")
        else:
            result.faults.append(f"{model.kind} {name}")
    else:
        result.cells += 1

    found = []
    for input_pin in support:
        nets = graph.pins[name].get(input_pin, [])
        if len(nets) != 1:
            result.faults.append(f"unconnected pin {input_pin} of {name}")
        else:
            found.append(nets[0])
    return found


def port_sources(graph, cells, net, memo):
    """Input ports in the structural fan-in of a net, before propagation."""
    if net in memo:
        return memo[net]
    entered = set()
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        source = graph.driver.get(current)
        upstream = []
        if source is not None and source[0] != "port":
            model = cells[graph.cells[source[0]]]
            function = model.outputs.get(source[1])
            if function is not None and not function.holds_state:
                for pin in function.pins:
                    upstream.extend(graph.pins[source[0]].get(pin, []))
        missing = [item for item in upstream if not item.startswith("'") and item not in memo]
        if missing and current not in entered:
            entered.add(current)
            stack.extend(missing)
            continue
        stack.pop()
        if source is None:
            memo[current] = frozenset(["constant" if current.startswith("'") else "undriven"])
        elif source[0] == "port":
            memo[current] = frozenset([source[1].split("[")[0]])
        elif function is None or function.holds_state:
            memo[current] = frozenset([model.kind or "unknown"])
        elif not upstream:
            memo[current] = frozenset(["unconnected" if function.pins else "constant"])
        else:
            found = set()
            for item in upstream:
                found |= memo.get(item, frozenset(["constant"] if item.startswith("'") else ["loop"]))
            memo[current] = frozenset(found)
    return memo[net]


# ------------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------------

def prove(graph, cells, values, scan_in):
    flops = [name for name, cell in graph.cells.items() if cells[cell].kind == CHAIN_FLOP]
    faults = []
    unknown = []
    leaves = Counter()
    largest = (0, "-")
    proved = 0
    for name in flops:
        model = cells[graph.cells[name]]
        found = []

        # Scan enable
        nets = graph.pins[name].get("SE", [])
        if len(nets) != 1:
            found.append("SE unconnected")
        elif values.get(nets[0]) != 1:
            found.append(f"SE is {values.get(nets[0], 'not constant')}, not 1")

        # Next state
        constants = {}
        for pin in model.next_state.pins:
            pin_nets = graph.pins[name].get(pin, [])
            if len(pin_nets) == 1 and pin_nets[0] in values:
                constants[pin] = values[pin_nets[0]]
        _, support, _ = model.next_state.restrict(constants)
        if "D" in support:
            found.append("next state depends on D")

        # Cones of the remaining pins
        d_nets = graph.pins[name].get("D", [])
        for pin in support:
            if pin == "D":
                continue
            pin_nets = graph.pins[name].get(pin, [])
            if len(pin_nets) != 1:
                found.append(f"{pin} unconnected")
                continue
            result = cone(graph, cells, values, pin_nets[0], scan_in)
            leaves.update(result.leaves)
            largest = max(largest, (result.cells, name))
            found.extend(f"{pin} cone reaches {fault}" for fault in result.faults)
            unknown.extend(f"{name}: {pin} cone reaches {item}" for item in result.unknown)
            if len(d_nets) == 1 and d_nets[0] in result.nets:
                found.append(f"{pin} cone holds the D net {d_nets[0]}")
        if not support:
            leaves["next state constant"] += 1

        if found:
            faults.append((name, found))
        else:
            proved += 1
    return flops, proved, faults, unknown, leaves, largest


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell")
    parser.add_argument("--top", default="rxl_top")
    parser.add_argument("--tie", nargs="+", default=["test_mode=1", "scan_en=1"], help="PORT=VALUE")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--show", type=int, default=10, help="failing flops listed")
    args = parser.parse_args()

    # Netlist and cells
    try:
        netlist = read_netlist(args.netlist, args.top)
        used = {cell for cell, _, _, _ in netlist.instances}
        cells = read_liberty(args.liberty, used)
        missing = sorted(used - set(cells))
        if missing:
            raise Unreadable(f"no Liberty model of {', '.join(missing[:8])}")
        models = {name: model.pins for name, model in cells.items()}
        graph = Graph(netlist, models)
        ties = {}
        for item in args.tie:
            port, _, value = item.partition("=")
            if netlist.ports.get(port) != "input" or netlist.widths.get(port) is not None \
                    or value not in ("0", "1"):
                raise Unreadable(f"tie {item}: no scalar input port {port} or no value 0 or 1")
            ties[graph.find(port)] = int(value)
        if netlist.ports.get(args.scan_in) != "input":
            raise Unreadable(f"no input port {args.scan_in}")
    except (Unreadable, OSError, EOFError, ValueError, KeyError) as error:
        print(f"UNREADABLE  {error}")
        print("PROOF FAIL")
        return 2

    # Propagation and proof
    values = propagate(graph, cells, ties)
    flops, proved, faults, unknown, leaves, largest = prove(graph, cells, values, args.scan_in)

    # Census
    kinds = defaultdict(Counter)
    for name, cell in graph.cells.items():
        kinds[cells[cell].kind][cell] += 1
    plain = sorted(name for name, cell in graph.cells.items() if cells[cell].kind == PLAIN_FLOP)
    memo = {}
    enables = Counter()
    for name in flops:
        nets = graph.pins[name].get("SE", [])
        sources = port_sources(graph, cells, nets[0], memo) if len(nets) == 1 else {"unconnected"}
        enables[" ".join(sorted(sources))] += 1

    print(f"Netlist            {args.netlist}")
    print(f"Liberty files      {len(args.liberty)}")
    print(f"Instances          {len(graph.cells)} of {len(cells)} cell types")
    print(f"Tied ports         {' '.join(args.tie)}")
    print(f"Constant nets      {len(values) - 2}")
    print()
    print(f"{'kind':<16}  {'instances':>9}  cells")
    for kind in (CHAIN_FLOP, PLAIN_FLOP, "latch", "clock gate", "memory", "register bank"):
        if kind in kinds:
            listing = ", ".join(f"{cell} {count}" for cell, count in sorted(kinds[kind].items()))
            print(f"{kind:<16}  {sum(kinds[kind].values()):>9}  {listing}")
    print()
    print("Scan enable sources of the chain flops, before propagation:")
    for sources, count in sorted(enables.items()):
        print(f"  {count:>6}  {sources}")
    print("Leaves of the SI cones after propagation:")
    for leaf, count in sorted(leaves.items()):
        print(f"  {count:>6}  {leaf}")
    print(f"Largest SI cone    {largest[0]} cells ({largest[1]})")
    print()
    print(f"Non-chain flops    {len(plain)}")
    for name in plain:
        print(f"  {graph.cells[name]:<28}  {name}")
    print()
    print(f"Chain flops proved {proved} of {len(flops)}")

    if unknown:
        for item in unknown[:args.show]:
            print(f"UNKNOWN  {item}")
        print(f"PROOF FAIL  {len(unknown)} cones reach cells of no known function")
        return 2
    if faults or not flops:
        for name, found in faults[:args.show]:
            print(f"FAIL  {name}: {'; '.join(found)}")
        print(f"PROOF FAIL  {len(faults)} of {len(flops)} chain flops not proved")
        return 1
    print("PROOF PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"CRASH  {type(error).__name__}: {error}")
        print("PROOF FAIL")
        sys.exit(2)
