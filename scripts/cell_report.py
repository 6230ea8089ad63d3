#!/usr/bin/env python3
# ==============================================================================
# cell_report.py    placed instances, SLVT share and utilisation of a DEF
# ==============================================================================
"""Counts the placed instances of rxl_top as the specification defines them
(standard cells other than tap, fill and decap, plus the SRAM macros), the
SLVT share of the standard cells and the utilisation of the core, and holds
them to the given bounds. Every COMPONENTS line must parse and every master
must have a LEF size, or the report fails."""

import argparse
import glob
import os
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLCELL|DECAP|ENDCAP)", re.IGNORECASE)
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def read_def(path):
    units = None
    core = None
    components = []
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        fail(f"{path}: no UNITS line")
    units = int(match.group(1))
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        fail(f"{path}: no ROW lines")
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path}: no COMPONENTS section")
    declared = int(section.group(1))
    for record in section.group(2).split(";"):
        record = record.strip()
        if not record:
            continue
        words = record.split()
        if len(words) < 3 or words[0] != "-":
            fail(f"{path}: unparsed component: {record[:80]}")
        placed = "PLACED" in words or "FIXED" in words
        components.append((words[1], words[2], placed))
    if len(components) != declared:
        fail(f"{path}: {len(components)} components read, {declared} declared")
    return units, rows, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lef"))
    parser.add_argument("--max-slvt-pct", type=float, default=25.0)
    parser.add_argument("--max-util-pct", type=float, default=None)
    parser.add_argument("--max-instances", type=int, default=None)
    args = parser.parse_args()

    lefs = glob.glob(os.path.join(args.lef_dir, "*.lef"))
    if not lefs:
        fail(f"no LEF files in {args.lef_dir}")
    sizes = lef_sizes(lefs)
    units, rows, components = read_def(args.def_path)

    # Core area: the box around every row, one row height above the top row
    lows = sorted({int(y) for _x, y, *_rest in rows})
    if len(lows) < 2:
        fail("fewer than two row heights")
    row_height = lows[1] - lows[0]
    left = min(int(x) for x, *_rest in rows)
    right = max(int(x) + int(count) * int(step) for x, _y, count, _by, step, _sy in rows)
    bottom = lows[0]
    top = lows[-1] + row_height
    core_area = (right - left) * (top - bottom) / units / units

    cells = 0
    macros = 0
    physical = 0
    flavours = {"L": 0, "R": 0, "SL": 0}
    area = 0.0
    unplaced = []
    for name, master, placed in components:
        if master not in sizes:
            fail(f"master {master} of {name} has no LEF size")
        if not placed:
            unplaced.append(name)
        if master.startswith("fakeram"):
            macros += 1
            area += sizes[master]
            continue
        if PHYSICAL.match(master):
            physical += 1
            if master.upper().startswith("TAPCELL"):
                area += sizes[master]
            continue
        cells += 1
        area += sizes[master]
        match = FLAVOUR.search(master)
        if not match:
            fail(f"master {master} of {name} has no flavour suffix")
        flavours[match.group(1)] += 1

    if unplaced:
        fail(f"{len(unplaced)} unplaced instances, first {unplaced[0]}")

    slvt_pct = 100.0 * flavours["SL"] / cells
    util_pct = 100.0 * area / core_area
    print(f"placed_instances {cells + macros}  (standard cells {cells}, SRAM macros {macros}; "
          f"tap, fill and decap {physical} not counted)")
    print(f"flavours LVT {flavours['L']}  RVT {flavours['R']}  SLVT {flavours['SL']}  slvt_pct {slvt_pct:.1f}")
    print(f"utilisation_pct {util_pct:.1f}  (cells, taps and macros over a core of {core_area:.0f} um2)")

    misses = 0
    if slvt_pct > args.max_slvt_pct:
        print(f"MISS  SLVT share {slvt_pct:.1f}% over {args.max_slvt_pct}%")
        misses += 1
    if args.max_instances is not None and cells + macros > args.max_instances:
        print(f"MISS  {cells + macros} placed instances over {args.max_instances}")
        misses += 1
    if args.max_util_pct is not None and util_pct > args.max_util_pct:
        print(f"MISS  utilisation {util_pct:.1f}% over {args.max_util_pct}%")
        misses += 1
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
