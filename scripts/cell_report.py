#!/usr/bin/env python3
# ==============================================================================
# cell_report.py    placed instances, SLVT share, utilisation and spare cells
# ==============================================================================
"""Counts the placed instances of rxl_top as the specification defines them
(standard cells other than tap, fill and decap, plus the SRAM macros), the
SLVT share of the standard cells and the utilisation of the core, and holds
them to the given bounds. Spare cells are counted apart. With the flow
settings given, every spare group must be whole, fixed, abutted in one row
and tied as the settings say, and every standard cell must lie within the
spare reach of a group. Spares that an ECO has taken, listed by name, must
drive a net instead; they are counted as used, by region. Every COMPONENTS line must parse and every master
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
    """Area, width and height of each MACRO, and the direction of its pins."""
    sizes = {}
    shapes = {}
    pins = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
                    shapes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                    pins[macro][pin] = words[1]
                elif macro and pin and len(words) >= 2 and words[0] == "END" and words[1] == pin:
                    pin = None
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes, shapes, pins


def read_def(path, nets=False):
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
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED"):
                if len(words) < index + 6 or words[index + 1] != "(" or words[index + 4] != ")":
                    fail(f"{path}: cannot read the place of {words[1]}")
                place = (word, int(words[index + 2]), int(words[index + 3]), words[index + 5])
        components.append((words[1], words[2], placed, place))
    if len(components) != declared:
        fail(f"{path}: {len(components)} components read, {declared} declared")
    if not nets:
        return units, rows, components, None
    return units, rows, components, read_nets(path, text)


def read_nets(path, text):
    """Pins of every net, from the connections ahead of its first '+'."""
    section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.M | re.S)
    if not section:
        fail(f"{path}: no NETS section")
    nets = {}
    for record in section.group(2).split(";"):
        record = record.strip()
        if not record:
            continue
        head = record.split("+", 1)[0]
        words = head.split()
        if len(words) < 2 or words[0] != "-":
            fail(f"{path}: unparsed net: {record[:80]}")
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        if head.count("(") != len(pins):
            fail(f"{path}: unparsed connection in net {words[1]}")
        nets[words[1]] = pins
    if len(nets) != int(section.group(1)):
        fail(f"{path}: {len(nets)} nets read, {section.group(1)} declared")
    return nets


# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

def spare_design(config):
    """Prefix, group contents, tie cells and reach from the flow settings."""
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    from check_floorplan import Unreadable, read_config
    try:
        settings = read_config(config)
    except (Unreadable, OSError) as error:
        fail(f"flow settings: {error}")
    missing = [name for name in ("SPARE_PREFIX", "SPARE_GROUP", "SPARE_TIE_CELLS", "SPARE_REACH")
               if name not in settings]
    if missing:
        fail(f"{config} sets no {', '.join(missing)}")
    words = settings["SPARE_GROUP"].split()
    if len(words) % 3:
        fail(f"SPARE_GROUP is not a list of master, count and level: {settings['SPARE_GROUP']}")
    members = {}
    for master, count, level in zip(words[0::3], words[1::3], words[2::3]):
        if not count.isdigit() or level not in ("high", "low"):
            fail(f"SPARE_GROUP entry '{master} {count} {level}' cannot be read")
        kind = re.match(r"^([A-Za-z0-9]+?)(x[0-9p]+)?_", master)
        if not kind:
            fail(f"SPARE_GROUP master {master} has no drive suffix")
        for index in range(1, int(count) + 1):
            members[f"{kind.group(1).lower()}_{index}"] = (master, level)
    ties = settings["SPARE_TIE_CELLS"].split()
    if len(ties) != 2:
        fail(f"SPARE_TIE_CELLS names {len(ties)} cells, not a high and a low one")
    members["tiehi"] = (ties[0], None)
    members["tielo"] = (ties[1], None)
    return settings["SPARE_PREFIX"], members, float(settings["SPARE_REACH"])


def check_spares(spares, members, reach, cells, macros, nets, shapes, pins, units, prefix, used=()):
    """Misses of the spare groups, their table by type and region, the table
    of used spares, and the farthest standard cell from a group."""
    misses = []
    used = set(used)
    for name in sorted(used - {entry[0] for entry in spares}):
        misses.append(f"used spare {name} is not in the layout")
    used_table = {}
    name_form = re.compile(rf"^{re.escape(prefix)}([a-z]+[0-9]*)_([0-9]+)_([a-z0-9]+_[0-9]+|tiehi|tielo)$")
    groups = {}
    for name, master, place in spares:
        match = name_form.match(name)
        if not match:
            misses.append(f"spare {name} is not named region_group_cell")
            continue
        groups.setdefault((match.group(1), match.group(2)), {})[match.group(3)] = (name, master, place)

    # Regions by position: below the SRAM row, west of it, or inside it
    row_foot = min(y for _name, _master, x, y, _w, _h in macros)
    row_west = min(x for _name, _master, x, y, _w, _h in macros)

    def region_at(x, y):
        if y < row_foot:
            return "band"
        if x < row_west:
            return "west"
        return "pocket"

    pin_net = {}
    for net, connections in nets.items():
        for component, pin in connections:
            pin_net[(component, pin)] = net

    table = {}
    boxes = []
    for (region, number), found in sorted(groups.items()):
        group = f"{prefix}{region}_{number}"
        for suffix in sorted(set(members) - set(found)):
            misses.append(f"{group} lacks its {suffix} ({members[suffix][0]})")
        for suffix in sorted(set(found) - set(members)):
            misses.append(f"{found[suffix][0]} is no member of a spare group")
        placed = {}
        for suffix, (name, master, place) in found.items():
            if suffix in members and master != members[suffix][0]:
                misses.append(f"{name} is a {master}, not a {members[suffix][0]}")
            if place is None or place[0] != "FIXED":
                misses.append(f"{name} is {place[0] if place else 'unplaced'}, not fixed")
                continue
            placed[suffix] = (name, master, place)
        if not placed:
            continue

        # One row, abutted, in the order of the design
        ys = {place[2] for _name, _master, place in placed.values()}
        spans = sorted((place[1], place[1] + round(shapes[master][0] * units), name)
                       for name, master, place in placed.values())
        if len(ys) != 1:
            misses.append(f"{group} is spread over {len(ys)} rows")
        gaps = [second[2] for first, second in zip(spans, spans[1:]) if second[0] != first[1]]
        if gaps and len(placed) == len(members):
            misses.append(f"{gaps[0]} is moved off its group {group}")
        left, right = spans[0][0], spans[-1][1]
        bottom = min(ys)
        top = bottom + max(round(shapes[master][1] * units) for _name, master, _place in placed.values())
        boxes.append((left, bottom, right, top))
        where = region_at((left + right) / 2, (bottom + top) / 2)
        if where != region:
            misses.append(f"{group} lies in the {where} region")
        for name, master, _place in placed.values():
            table.setdefault(master, {}).setdefault(where, 0)
            table[master][where] += 1
            if name in used:
                used_table.setdefault(master, {}).setdefault(where, 0)
                used_table[master][where] += 1

        # Inputs on the group's own tie net of their level, outputs open
        tie_nets = {}
        for suffix, level in (("tiehi", "high"), ("tielo", "low")):
            if suffix not in found:
                continue
            name, master, _place = found[suffix]
            outputs = [pin for pin, direction in pins[master].items() if direction == "OUTPUT"]
            net = pin_net.get((name, outputs[0])) if len(outputs) == 1 else None
            if net is None:
                misses.append(f"{name} drives no net")
                continue
            tie_nets[level] = net
            strangers = [component for component, _pin in nets[net] if component not in
                         {entry[0] for entry in found.values()}]
            if strangers:
                misses.append(f"tie net {net} of {group} reaches {strangers[0]}")
        for suffix, (name, master, _place) in found.items():
            if suffix not in members or members[suffix][1] is None:
                continue
            level = members[suffix][1]
            if name in used:
                outputs = [pin_net.get((name, pin)) for pin, direction in pins[master].items()
                           if direction == "OUTPUT"]
                if not outputs or any(net is None or len(nets[net]) < 2 for net in outputs):
                    misses.append(f"used spare {name} drives no load")
                continue
            for pin, direction in pins[master].items():
                if pin in ("VDD", "VSS"):
                    continue
                net = pin_net.get((name, pin))
                if direction == "INPUT" and (net is None or net != tie_nets.get(level)):
                    misses.append(f"{name}/{pin} is on {net or 'no net'}, not tied {level} in {group}")
                elif direction == "OUTPUT" and net is not None and len(nets[net]) > 1:
                    misses.append(f"{name}/{pin} drives {net}, not left open")

    # Reach of every standard cell, to the nearest group's outline
    limit = reach * units
    farthest = (0, None)
    buckets = {}
    bucket = max(1, round(limit))
    for box in boxes:
        for bx in range(box[0] // bucket - 1, box[2] // bucket + 2):
            for by in range(box[1] // bucket - 1, box[3] // bucket + 2):
                buckets.setdefault((bx, by), []).append(box)
    outside = 0
    for name, x, y in cells:
        near = buckets.get((x // bucket, y // bucket), [])
        distance = min((max(box[0] - x, 0, x - box[2]) + max(box[1] - y, 0, y - box[3]) for box in near),
                       default=None)
        if distance is None:
            distance = min((max(box[0] - x, 0, x - box[2]) + max(box[1] - y, 0, y - box[3]) for box in boxes),
                           default=float("inf"))
        if distance > limit:
            outside += 1
        if distance > farthest[0]:
            farthest = (distance, name)
    if outside:
        misses.append(f"{outside} standard cells lie beyond {reach:g} um of a spare group, "
                      f"farthest {farthest[1]} at {farthest[0] / units:.2f} um")
    return misses, table, used_table, len(boxes), farthest[0] / units, farthest[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lef"))
    parser.add_argument("--config", help="flow settings whose SPARE_* entries design the spare groups")
    parser.add_argument("--max-slvt-pct", type=float, default=25.0)
    parser.add_argument("--max-util-pct", type=float, default=None)
    parser.add_argument("--max-instances", type=int, default=None)
    parser.add_argument("--used-spares", help="file of the spares an ECO has taken, one name a line")
    args = parser.parse_args()

    used = []
    if args.used_spares:
        try:
            with open(args.used_spares) as handle:
                used = [line.split()[0] for line in handle if line.strip()]
        except OSError as error:
            fail(f"cannot read the used spares: {error}")
        if not used:
            fail(f"{args.used_spares} lists no spare")

    lefs = glob.glob(os.path.join(args.lef_dir, "*.lef"))
    if not lefs:
        fail(f"no LEF files in {args.lef_dir}")
    sizes, shapes, pins = lef_sizes(lefs)
    units, rows, components, nets = read_def(args.def_path, nets=args.config is not None)
    if args.config:
        prefix, members, reach = spare_design(args.config)
    else:
        prefix = None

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
    cell_area = 0.0
    spares = []
    spare_area = 0.0
    macro_boxes = []
    centres = []
    unplaced = []
    for name, master, placed, place in components:
        if master not in sizes:
            fail(f"master {master} of {name} has no LEF size")
        if not placed:
            unplaced.append(name)
        if master.startswith("fakeram"):
            macros += 1
            area += sizes[master]
            if place:
                width, height = shapes[master]
                if place[3] in ("E", "W", "FE", "FW"):
                    width, height = height, width
                macro_boxes.append((name, master, place[1], place[2],
                                    round(width * units), round(height * units)))
            continue
        if PHYSICAL.match(master):
            physical += 1
            if master.upper().startswith("TAPCELL"):
                area += sizes[master]
            continue
        area += sizes[master]
        cell_area += sizes[master]
        if prefix and name.startswith(prefix):
            spares.append((name, master, place))
            spare_area += sizes[master]
            continue
        cells += 1
        if place:
            centres.append((name, place[1] + round(shapes[master][0] * units / 2),
                            place[2] + round(shapes[master][1] * units / 2)))
        match = FLAVOUR.search(master)
        if not match:
            fail(f"master {master} of {name} has no flavour suffix")
        flavours[match.group(1)] += 1

    if unplaced:
        fail(f"{len(unplaced)} unplaced instances, first {unplaced[0]}")

    slvt_pct = 100.0 * flavours["SL"] / cells
    util_pct = 100.0 * area / core_area
    print(f"placed_instances {cells + macros}  (standard cells {cells}, SRAM macros {macros}; "
          f"tap, fill and decap {physical} and spare cells {len(spares)} not counted)")
    print(f"flavours LVT {flavours['L']}  RVT {flavours['R']}  SLVT {flavours['SL']}  slvt_pct {slvt_pct:.1f}")
    print(f"utilisation_pct {util_pct:.1f}  (cells, taps and macros over a core of {core_area:.0f} um2)")
    print(f"cell_area {cell_area:.1f} um2  (standard cells with spares, taps aside)")

    misses = 0
    if prefix:
        if not macro_boxes:
            fail("no placed SRAM: spare regions need the macro row")
        found, table, used_table, groups, farthest, farthest_name = check_spares(
            spares, members, reach, centres, macro_boxes, nets, shapes, pins, units, prefix, used)
        regions = sorted({region for counts in table.values() for region in counts},
                         key=lambda region: (["band", "west"] + [region]).index(region))
        print(f"spare_cells {len(spares)} in {groups} groups, {spare_area:.1f} um2, "
              f"{100.0 * spare_area / cell_area:.2f}% of the cell area")
        print(f"  {'master':<24}" + "".join(f"{region:>8}" for region in regions) + f"{'all':>8}")
        for master in sorted(table):
            counts = table[master]
            print(f"  {master:<24}" + "".join(f"{counts.get(region, 0):>8}" for region in regions)
                  + f"{sum(counts.values()):>8}")
        if args.used_spares:
            print(f"spare_cells_used {sum(sum(counts.values()) for counts in used_table.values())}, "
                  f"left {len(spares) - sum(sum(counts.values()) for counts in used_table.values())}")
            print(f"  {'used':<24}" + "".join(f"{region:>8}" for region in regions) + f"{'all':>8}")
            for master in sorted(used_table):
                counts = used_table[master]
                print(f"  {master:<24}" + "".join(f"{counts.get(region, 0):>8}" for region in regions)
                      + f"{sum(counts.values()):>8}")
            print(f"  {'left':<24}" + "".join(f"{region:>8}" for region in regions) + f"{'all':>8}")
            for master in sorted(table):
                counts = table[master]
                taken = used_table.get(master, {})
                print(f"  {master:<24}" + "".join(f"{counts.get(region, 0) - taken.get(region, 0):>8}"
                                                   for region in regions)
                      + f"{sum(counts.values()) - sum(taken.values()):>8}")
        print(f"spare_reach {farthest:.2f} um  (farthest standard cell from a group, {farthest_name}; "
              f"at most {reach:g})")
        if not spares:
            found.insert(0, f"no spare cell named {prefix}*")
        for text in found:
            print(f"MISS  spare: {text}")
        misses += len(found)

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
