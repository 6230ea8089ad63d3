#!/usr/bin/env python3
# ==============================================================================
# power_breakdown.py    sign-off power by clock, registers, logic and SRAMs
# ==============================================================================
"""Splits the sign-off's per-instance power of rxl_top into the clock network,
registers, logic and SRAMs, and holds the sum to the sign-off's power_mw.

The sign-off adds the [power.macro_mw] figure of the configuration to every
copy of an SRAM on top of its Liberty power, so the configuration is read as
well and that share is shown in its own column.
"""

import argparse
import json
import math
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PARTS = ["internal", "switching", "leakage", "stated", "total"]

SRAM = re.compile(r"^fakeram")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
REGISTER = re.compile(r"^(SDFH|SDFL|DFF|DHL|DLL|ASYNC)")
HOLD_BUFFER = re.compile(r"^hold\d+$")

# Output pins of the kit's standard cells and SRAMs, after their LEF
OUTPUT_PIN = re.compile(r"^(Y|Q|QN\d?|GCLK|SN|CON|H|L|rd_out\[\d+\]|rdata_out\[\d+\])$")

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
USE = re.compile(r"\+\s*USE\s+(\w+)")

TOTAL_TOLERANCE = 1e-3
ROW_TOLERANCE = 1e-6


class InputError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}") from None


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise InputError(f"{where}: '{text}' is not a finite number")
    return value


# ------------------------------------------------------------------------------
# Power table
# ------------------------------------------------------------------------------
def read_table(path):
    lines = read_text(path).splitlines()
    if not lines:
        raise InputError(f"{path}: empty")
    header = lines[0].split("\t")
    if header != COLUMNS:
        unknown = [name for name in header if name not in COLUMNS]
        missing = [name for name in COLUMNS if name not in header]
        raise InputError(f"{path}: columns {header}, unknown {unknown}, missing {missing}")
    rows = {}
    for index, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise InputError(f"{path} line {index}: {len(fields)} fields, not {len(COLUMNS)}")
        name, cell = fields[0], fields[1]
        if not name or not cell:
            raise InputError(f"{path} line {index}: no instance or cell name")
        if name in rows:
            raise InputError(f"{path} line {index}: {name} is listed twice")
        values = [number(text, f"{path} line {index}") for text in fields[2:]]
        rows[name] = (cell, values)
    return rows


# ------------------------------------------------------------------------------
# Sign-off report and configuration
# ------------------------------------------------------------------------------
def read_report(path):
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: {error}") from None
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict) or "power_mw" not in figures:
        raise InputError(f"{path}: no figures.power_mw")
    value = figures["power_mw"]
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise InputError(f"{path}: figures.power_mw is '{value}', not a number")
    return value, figures


def merge(into, other, source):
    for key, value in other.items():
        if key not in into:
            into[key] = value
        elif isinstance(into[key], dict) and isinstance(value, dict):
            merge(into[key], value, source)
        elif isinstance(into[key], list) and isinstance(value, list):
            into[key] = into[key] + value
        elif into[key] != value:
            raise InputError(f"{source}: {key} is set twice with different values")
    return into


def read_config(path, parents=()):
    if Path(path).resolve() in parents:
        raise InputError(f"{path} includes itself")
    try:
        config = tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: {error}") from None
    included = config.pop("include", [])
    whole = {}
    # Included paths are taken from the project root, where the command runs
    for other in [included] if isinstance(included, str) else included:
        merge(whole, read_config(other, (*parents, Path(path).resolve())), other)
    return merge(whole, config, path)


def stated_macro_power(config, path):
    stated = config.get("power", {}).get("macro_mw", {})
    if not isinstance(stated, dict):
        raise InputError(f"{path}: power.macro_mw is not a table")
    for master, milliwatts in stated.items():
        if isinstance(milliwatts, bool) or not isinstance(milliwatts, (int, float)) or milliwatts <= 0:
            raise InputError(f"{path}: power.macro_mw.{master} is '{milliwatts}', not a power above zero")
    return stated


# ------------------------------------------------------------------------------
# Routed DEF
# ------------------------------------------------------------------------------
def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\b", text, re.M | re.S)
    if not match:
        raise InputError(f"{path}: no {name} section")
    records = [record.strip() for record in match.group(2).split(";") if record.strip()]
    if len(records) != int(match.group(1)):
        raise InputError(f"{path}: {len(records)} {name} records read, {match.group(1)} declared")
    return records


def read_def(path):
    text = read_text(path)
    masters = {}
    for record in section(text, "COMPONENTS", path):
        words = record.split()
        if len(words) < 3 or words[0] != "-":
            raise InputError(f"{path}: unparsed component: {record[:80]}")
        masters[words[1].replace("\\", "")] = words[2]

    nets = {}
    for record in section(text, "NETS", path):
        words = record.split()
        if len(words) < 2 or words[0] != "-":
            raise InputError(f"{path}: unparsed net: {record[:80]}")
        head = record.split("+", 1)[0]
        pins = [(owner.replace("\\", ""), pin) for owner, pin in CONNECTION.findall(head)]
        if len(pins) != head.count("("):
            raise InputError(f"{path}: unparsed connection in net {words[1]}")
        for owner, _pin in pins:
            if owner != "PIN" and owner not in masters:
                raise InputError(f"{path}: net {words[1]} names {owner}, which is no component")
        use = USE.search(record)
        nets[words[1]] = (use.group(1) if use else "SIGNAL", pins)
    return masters, nets


def clock_network(masters, nets, path):
    """Nets of the clock trees and the cells that drive them."""
    outputs = defaultdict(list)
    for name, (_use, pins) in nets.items():
        for owner, pin in pins:
            if owner != "PIN" and OUTPUT_PIN.match(pin):
                outputs[owner].append(name)

    # The layout marks its clock nets USE CLOCK, but past its port buffer the
    # scan clock and its delay chain run on signal nets, so the trees are also
    # traced from every clock port forward through all cells short of registers
    # and SRAMs.
    marked = {name for name, (use, _pins) in nets.items() if use == "CLOCK"}
    roots = sorted(name for name in marked if any(owner == "PIN" for owner, _pin in nets[name][1]))
    reached = set(roots)
    pending = list(roots)
    while pending:
        for owner, pin in nets[pending.pop()][1]:
            if owner == "PIN" or OUTPUT_PIN.match(pin):
                continue
            if REGISTER.match(masters[owner]) or SRAM.match(masters[owner]):
                continue
            for name in outputs[owner]:
                if name not in reached:
                    reached.add(name)
                    pending.append(name)

    drivers = {}
    for name in sorted(marked | reached):
        sources = [(owner, pin) for owner, pin in nets[name][1] if owner == "PIN" or OUTPUT_PIN.match(pin)]
        if len(sources) != 1:
            raise InputError(f"{path}: clock net {name} has {len(sources)} drivers {sources}, not one")
        owner, _pin = sources[0]
        if owner != "PIN":
            drivers[owner] = name
    ports = [pin for name in roots for owner, pin in nets[name][1] if owner == "PIN"]
    return drivers, marked, reached, ports


# ------------------------------------------------------------------------------
# Breakdown
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--max-mw", type=float, required=True)
    args = parser.parse_args()

    try:
        rows = read_table(args.table)
        signoff_mw, figures = read_report(args.report)
        stated = stated_macro_power(read_config(args.config), args.config)
        masters, nets = read_def(args.def_path)
        drivers, marked, reached, ports = clock_network(masters, nets, args.def_path)
        if rows.keys() != masters.keys():
            extra = sorted(rows.keys() - masters.keys())[:3]
            absent = sorted(masters.keys() - rows.keys())[:3]
            raise InputError(f"the table and the DEF hold different instances (only in the table {extra}, "
                             f"only in the DEF {absent})")
        if moved := [name for name, (cell, _values) in rows.items() if masters[name] != cell]:
            raise InputError(f"{len(moved)} instances have another cell in the DEF, first {moved[0]}")
        placed = Counter(cell for cell, _values in rows.values())
        if unused := sorted(master for master in stated if not placed[master] or not SRAM.match(master)):
            raise InputError(f"power.macro_mw names {unused}, which are no SRAMs of the layout")
    except InputError as error:
        print(f"ERROR  {error}")
        print("POWER FAIL")
        sys.exit(2)

    # Classes
    classes = ["clock network", "registers", "logic", "SRAMs"]
    sums = {name: [0.0] * len(PARTS) for name in classes + ["hold buffers", "fill, decap and tap"]}
    counts = Counter()
    physical_with_power = []
    uneven = []
    for name, (cell, values) in rows.items():
        internal, switching, leakage, total = values
        if abs(internal + switching + leakage - total) > ROW_TOLERANCE * max(abs(total), 1e-9):
            uneven.append(name)
        if SRAM.match(cell):
            group = "SRAMs"
        elif PHYSICAL.match(cell):
            group = "fill, decap and tap"
            if any(values):
                physical_with_power.append(name)
        elif name in drivers:
            group = "clock network"
        elif REGISTER.match(cell):
            group = "registers"
        else:
            group = "logic"
        extra = stated.get(cell, 0.0) / 1e3
        parts = [internal, switching, leakage, extra, total + extra]
        targets = [group] + (["hold buffers"] if group == "logic" and HOLD_BUFFER.match(name) else [])
        for target in targets:
            counts[target] += 1
            sums[target] = [old + new for old, new in zip(sums[target], parts)]

    total_mw = sum(sums[name][-1] for name in classes) * 1e3
    total_parts = [sum(sums[name][index] for name in classes) * 1e3 for index in range(len(PARTS))]

    # Report
    print(f"Power of rxl_top by class, from {args.table}")
    print(f"Sign-off power_mw {signoff_mw:.4f} from {args.report}")
    print()
    print("Values are in mW. Stated is the [power.macro_mw] figure that the sign-off adds to each SRAM copy.")
    print()
    heading = f"{'class':<22}{'instances':>10}" + "".join(f"{part:>11}" for part in PARTS) + f"{'share %':>9}"
    print(heading)
    print("-" * len(heading))

    def line(label, name):
        milliwatts = [value * 1e3 for value in sums[name]]
        share = 100.0 * milliwatts[-1] / total_mw if total_mw else 0.0
        print(f"{label:<22}{counts[name]:>10}" + "".join(f"{value:>11.3f}" for value in milliwatts) + f"{share:>9.1f}")

    for name in classes:
        line(name, name)
        if name == "logic":
            line("  hold buffers", "hold buffers")
    print("-" * len(heading))
    print(f"{'total':<22}{sum(counts[name] for name in classes):>10}"
          + "".join(f"{value:>11.3f}" for value in total_parts) + f"{100.0:>9.1f}")
    print(f"{'fill, decap and tap':<22}{counts['fill, decap and tap']:>10}   not a class, "
          f"{len(physical_with_power)} with power")
    print()

    # Clock network
    print("Clock network")
    print(f"  Cells that drive a clock net of the DEF: {len(marked)} nets are marked USE CLOCK, and "
          f"{len(reached - marked)} more are")
    print(f"  reached from the clock ports {', '.join(ports)} through cells other than registers and SRAMs.")
    print("  A net's driver is its one pin with an output name of the kit (Y, Q, QN, GCLK, SN, CON, H, L,")
    print("  and the SRAMs' rd_out and rdata_out).")
    by_cell = Counter(re.sub(r"_ASAP7_75t_\w+$", "", masters[name]) for name in drivers)
    print("  Cells: " + ", ".join(f"{cell} {count}" for cell, count in by_cell.most_common()))
    unmarked = sorted(driver for driver, net in drivers.items() if net not in marked)
    if unmarked:
        shown = ", ".join(unmarked[:4]) + (", ..." if len(unmarked) > 4 else "")
        print(f"  Drivers of nets not marked USE CLOCK: {len(unmarked)} ({shown})")
    groups = [(name, figures.get(f"{name}_power_mw")) for name in ("clock", "sequential", "combinational", "macro")]
    print("  Sign-off groups of the timer, for comparison: "
          + ", ".join(f"{name} {value:.3f}" if isinstance(value, (int, float)) else f"{name} not in the report"
                      for name, value in groups))
    print()

    # Checks
    failures = []
    difference = round(total_mw - signoff_mw, 4) or 0.0
    if abs(difference) > TOTAL_TOLERANCE * abs(signoff_mw):
        failures.append(f"total {total_mw:.4f} mW differs from the sign-off's {signoff_mw:.4f} mW "
                        f"by {difference:+.4f} mW (more than {100 * TOTAL_TOLERANCE:g} %)")
    else:
        print(f"PASS  total {total_mw:.4f} mW is within {100 * TOTAL_TOLERANCE:g} % of the sign-off's "
              f"{signoff_mw:.4f} mW ({difference:+.4f} mW)")
    if total_mw > args.max_mw:
        failures.append(f"total {total_mw:.4f} mW is above the bound of {args.max_mw:g} mW")
    else:
        print(f"PASS  total {total_mw:.4f} mW is within the bound of {args.max_mw:g} mW")
    if physical_with_power:
        failures.append(f"{len(physical_with_power)} fill, decap or tap cells have power, first {physical_with_power[0]}")
    if uneven:
        failures.append(f"{len(uneven)} of the rows have a total_w other than the sum of their parts, first {uneven[0]}")
    for failure in failures:
        print(f"FAIL  {failure}")
    print("POWER FAIL" if failures else "POWER PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
