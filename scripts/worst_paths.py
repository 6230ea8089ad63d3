#!/usr/bin/env python3
# ==============================================================================
# worst_paths.py    worst setup and hold paths from sign-off reports
# ==============================================================================
"""Print the worst paths of the sign-off timing reports, with their class.

The reports are the sign-off's own setup.rpt and hold.rpt of each mode and
corner, which hold the worst paths of every path group. The paths of all
groups are merged and sorted by slack.
"""

import argparse
import re
import sys
from pathlib import Path

# Mode, corner and check of each table
TABLES = [
    ("func", "SS", "setup"),
    ("func", "FF", "hold"),
    ("shift", "FF", "hold"),
]

PORT = re.compile(r"\((input|output) port")
CLOCKED = re.compile(r"clocked by (\w+)\)")
PIN_LINE = re.compile(r"^\s*(?:\d+\s+[\d.]+\s+)?[\d.]+\s+[-\d.]+\s+([-\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")


class ReportError(Exception):
    pass


def parse_report(path):
    """Split a report into paths and read each one's fields."""
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    text = path.read_text()
    blocks = re.split(r"\n(?=Startpoint: )", text)
    paths = []
    for block in blocks:
        if not block.startswith("Startpoint: "):
            if block.strip():
                raise ReportError(f"{path}: text outside a path: {block.strip().splitlines()[0][:60]}")
            continue
        paths.append(parse_path(path, block))
    if not paths:
        raise ReportError(f"{path} holds no path")
    return paths


def parse_path(path, block):
    lines = block.splitlines()
    fields = {}
    for index, line in enumerate(lines):
        for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
            if line.startswith(key + ": "):
                fields[key] = line.split(": ", 1)[1].split()[0]
                follow = lines[index + 1] if index + 1 < len(lines) else ""
                fields[key + " detail"] = line + " " + follow
    for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
        if key not in fields:
            raise ReportError(f"{path}: a path without '{key}'")
    slacks = [SLACK.match(line) for line in lines]
    slacks = [match for match in slacks if match]
    if len(slacks) != 1:
        raise ReportError(f"{path}: path to {fields['Endpoint']} has {len(slacks)} slack lines")
    arrival_index = next((i for i, line in enumerate(lines) if line.strip().endswith("data arrival time")), None)
    if arrival_index is None:
        raise ReportError(f"{path}: path to {fields['Endpoint']} has no data arrival time")
    pins = [PIN_LINE.match(line) for line in lines[:arrival_index]]
    pins = [(match.group(2), match.group(3), float(match.group(1))) for match in pins if match]
    if not pins:
        raise ReportError(f"{path}: path to {fields['Endpoint']} has no pin lines")
    start = fields["Startpoint"]
    launch = [pin for pin in pins if pin[0].startswith(start + "/") or pin[0] == start]
    data = pins[pins.index(launch[0]):] if launch else pins
    return {
        "start": start,
        "end": fields["Endpoint"],
        "group": fields["Path Group"],
        "start_port": bool(PORT.search(fields["Startpoint detail"])),
        "end_port": bool(PORT.search(fields["Endpoint detail"])),
        "start_clock": clock_of(fields["Startpoint detail"]),
        "end_clock": clock_of(fields["Endpoint detail"]),
        "start_cell": launch[0][1] if launch else "port",
        "end_pin": pins[-1][0],
        "end_cell": pins[-1][1],
        "arrival": float(lines[arrival_index].split()[0]),
        "stages": max(len(data) - 1, 0),
        "slack": float(slacks[0].group(1)),
        "met": slacks[0].group(2) == "MET",
    }


def clock_of(detail):
    match = CLOCKED.search(detail)
    return match.group(1) if match else "-"


def path_class(path):
    """Class of a path: scan, crossing, port budget, SRAM, arbiter and grant or register and unit."""
    end_pin = path["end_pin"].rsplit("/", 1)[-1]
    names = path["start"] + " " + path["end"]
    if end_pin in ("SI", "SE") or "scan_" in names:
        return "scan"
    if path["group"] == "path delay" or path["start_clock"] != path["end_clock"] or "u_sync" in names:
        return "crossing"
    if path["start_port"] or path["end_port"]:
        return "port budget"
    if path["start_cell"].startswith("fakeram"):
        return "SRAM read"
    if path["end_cell"].startswith("fakeram"):
        return "SRAM write"
    if re.search(r"u_order\.|grant|arb|cand|issue|rr_", names):
        return "arbiter and grant"
    return "register " + path["end"].split(".", 1)[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timing", type=Path, help="the sign-off's timing folder (MODE/CORNER/*.rpt)")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()

    try:
        for mode, corner, check in TABLES:
            report = args.timing / mode / corner / f"{check}.rpt"
            paths = sorted(parse_report(report), key=lambda path: path["slack"])
            print(f"{check} {mode} {corner}: worst {min(args.count, len(paths))} of {len(paths)} paths in {report.name}")
            print(f"  {'slack ps':>9}  {'class':<18} {'group':<10} {'stages':>6}  startpoint -> endpoint")
            for path in paths[: args.count]:
                print(f"  {path['slack'] * 1000:9.1f}  {path_class(path):<18} {path['group']:<10} "
                      f"{path['stages']:6d}  {path['start']} -> {path['end_pin']}")
            print()
    except ReportError as error:
        print(f"FAIL  [worst-paths] {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
