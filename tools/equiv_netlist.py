#!/usr/bin/env python3
# ==============================================================================
# equiv_netlist.py    netlist copy without scan outputs for eqcheck
# ==============================================================================

import argparse
import re
import sys

NAME = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
NET_RE = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")
CELL_RE = re.compile(rf"^\s*([A-Za-z_]\w*)\s+({NAME})\s*\((.*)\)\s*;\s*$", re.S)
PIN_RE = re.compile(r"\.(\w+)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}

# Buffers and inverters, one input A and output Y, are the only drivers taken
# out with the port; a register at the end of a chain stays.
PASS_CELLS = re.compile(r"^(BUF|HB\d|INV|CKINV)\w*_ASAP7_75t_\w+$")


def parse_args():
    parser = argparse.ArgumentParser(description="Take the scan outputs off a flat netlist.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", required=True, help="scan output bus")
    return parser.parse_args()


def nets_of(expression):
    return set(NET_RE.findall(expression))


def pins_of(connections):
    # .PIN(expression) with the expression's own parentheses balanced
    pins = {}
    for match in PIN_RE.finditer(connections):
        depth = 1
        position = match.end()
        while depth:
            depth += {"(": 1, ")": -1}.get(connections[position], 0)
            position += 1
        pins[match.group(1)] = connections[match.end():position - 1]
    return pins


def split_statements(body):
    statements = []
    current = []
    for line in body.splitlines(keepends=True):
        current.append(line)
        if line.rstrip().endswith(";") or line.strip() in ("", "endmodule"):
            statements.append("".join(current))
            current = []
    if current:
        statements.append("".join(current))
    return statements


def main():
    args = parse_args()
    text = open(args.netlist).read()

    modules = re.findall(r"^module\s+(\S+)", text, re.M)
    if modules != [args.top]:
        sys.exit(f"error: expected the one module {args.top}, found {modules}")
    head, body = text.split(";", 1)
    port = re.escape(args.port)

    # Port list
    ports = [name.strip() for name in head[head.index("(") + 1:head.rindex(")")].split(",")]
    if args.port not in ports:
        sys.exit(f"error: {args.top} has no port {args.port}")
    kept_ports = [name for name in ports if name != args.port]
    head = head[:head.index("(") + 1] + ",\n    ".join(kept_ports) + ")"

    statements = split_statements(body)
    declaration = re.compile(rf"^\s*output\s+(\[\d+:\d+\]\s*)?{port}\s*;\s*$")
    assignment = re.compile(rf"^\s*assign\s+{port}(\s*\[\d+\])?\s*=\s*(.+?)\s*;\s*$", re.S)
    declarations = [index for index, statement in enumerate(statements) if declaration.match(statement)]
    if len(declarations) != 1:
        sys.exit(f"error: {len(declarations)} declarations of {args.port}")

    # Readers and pass-cell drivers of each net
    readers = {}
    drivers = {}
    dropped = set(declarations)
    start = set()
    for index, statement in enumerate(statements):
        match = assignment.match(statement)
        if match:
            dropped.add(index)
            start |= nets_of(match.group(2))
            continue
        match = CELL_RE.match(statement)
        if match and match.group(1) not in KEYWORDS:
            passing = PASS_CELLS.match(match.group(1))
            pins = pins_of(match.group(3))
            for pin, expression in pins.items():
                for net in nets_of(expression):
                    if passing and pin == "Y":
                        drivers[net] = (index, pins.get("A", ""))
                    else:
                        readers.setdefault(net, set()).add(index)
                    if passing and pin == "Y" and re.match(rf"^{port}\[\d+\]$", net):
                        start.add(net)
        elif re.match(r"^\s*assign\b", statement):
            for net in nets_of(statement.split("=", 1)[1]):
                readers.setdefault(net, set()).add(index)
    for name in kept_ports:
        readers.setdefault(name, set()).add(-1)

    # Walk back from the port through buffers that nothing else reads
    work = list(start)
    while work:
        net = work.pop()
        if readers.get(net, set()) - dropped or net not in drivers:
            continue
        index, source = drivers.pop(net)
        dropped.add(index)
        work.extend(nets_of(source))

    removed = len(dropped) - len(declarations) - sum(1 for s in statements if assignment.match(s))
    result = head + ";" + "".join(s for index, s in enumerate(statements) if index not in dropped)

    # Anything left that names the port is a form this script does not know
    left = [line.strip() for line in result.splitlines() if re.search(rf"(^|[\s(,{{]){port}\b", line)]
    if left:
        sys.exit(f"error: {args.port} still named: {left[:3]}")

    with open(args.output, "w") as handle:
        handle.write(result)
    print(f"{args.output}: {args.port} taken off, {removed} driver cells removed")


if __name__ == "__main__":
    main()
