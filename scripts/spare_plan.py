#!/usr/bin/env python3
# ==============================================================================
# spare_plan.py    spare cell mix, count, pitch and reach delay
# ==============================================================================
"""Derives the spare cell design from a placed DEF and the flow settings: the
cell mix by function, the group's area and tie levels, the lattice count for
each reach over the floorplan's regions, and the Elmore delay of the reach at
the slow corner. Exits 1 if the settings disagree with the derivation and 2
on an input that cannot be read."""

import argparse
import gzip
import math
import os
import re
import statistics
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Def, Unreadable, read_config, read_lef  # noqa: E402

CLASSES = [
    ("inverter", r"^(INV|CKINV)"),
    ("buffer", r"^(BUF|HB)"),
    ("flip-flop", r"^(DFF|SDF|ASYNC)"),
    ("clock gate", r"^ICG"),
    ("tie", r"^TIE"),
    ("physical", r"^(TAPCELL|FILL|DECAP)"),
    ("NAND", r"^NAND"),
    ("NOR", r"^NOR"),
    ("AND, OR", r"^(AND|OR)"),
    ("AOI, OAI", r"^(AOI|OAI|A2O1A1I|O2A1O1I)"),
    ("AO, OA", r"^(AO|OA)"),
    ("XOR, XNOR", r"^(XOR|XNOR)"),
    ("adder, majority", r"^(FA|HA|MAJ)"),
]
FLAVOUR = re.compile(r"^(.*)_ASAP7_75t_(L|R|SL)$")
LIBRARY_VT = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def function_class(master):
    for name, pattern in CLASSES:
        if re.match(pattern, master):
            return name
    raise Unreadable(f"no function class for {master}")


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

def liberty_cells(paths, wanted=None):
    """Body text of each cell, or of the wanted ones only."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r"^\s*cell \(([^)]+)\)", text, re.M)]
        if not starts:
            raise Unreadable(f"{path}: no cell")
        for index, match in enumerate(starts):
            if wanted is not None and match.group(1) not in wanted:
                continue
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            cells[match.group(1)] = text[match.start():end]
    return cells


def input_caps(body):
    caps = {}
    for match in re.finditer(r"(?<!pg_)pin \((\w+)\) \{(.*?)\n    \}", body, re.S):
        block = match.group(2)
        if re.search(r"direction : input;", block):
            value = re.search(r"\n\s*capacitance : ([\d.]+);", block)
            if not value:
                raise Unreadable(f"pin {match.group(1)} has no capacitance")
            caps[match.group(1)] = float(value.group(1))
    return caps


def leakage_states(body):
    return [(float(value), when) for value, when in
            re.findall(r'leakage_power \(\) \{\s*value : ([\d.eE+-]+);\s*when : "([^"]+)";\s*'
                       r'related_pg_pin : VDD;', body)]


def drive_resistance(body, slew_index=2):
    """Slope of delay over load (kohm) between the third and fourth loads,
    averaged over rise and fall, at the given input slew."""
    slopes = []
    for kind in ("cell_rise", "cell_fall"):
        match = re.search(kind + r' \(\w+\) \{\s*index_1 \("([^"]+)"\);\s*index_2 \("([^"]+)"\);'
                          r'\s*values \((.*?)\);', body, re.S)
        if not match:
            raise Unreadable(f"no {kind} table")
        loads = [float(v) for v in match.group(2).split(",")]
        rows = [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]+)"', match.group(3))]
        row = rows[slew_index]
        slopes.append((row[3] - row[2]) / (loads[3] - loads[2]))
    return sum(slopes) / len(slopes)


# ------------------------------------------------------------------------------
# Wire values
# ------------------------------------------------------------------------------

def signal_wire_rc(paths):
    """The last signal wire setting of the given scripts, in kohm/um and fF/um."""
    layers = {}
    wire = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words or words[0] not in ("set_layer_rc", "set_wire_rc"):
                    continue
                options = dict(zip(words[1::2], words[2::2]))
                if words[0] == "set_layer_rc" and "-layer" in options:
                    layers[options["-layer"]] = (float(options["-resistance"]), float(options["-capacitance"]))
                elif words[0] == "set_wire_rc" and "-signal" in words:
                    rest = [w for w in words[1:] if w != "-signal"]
                    options = dict(zip(rest[0::2], rest[1::2]))
                    if "-layer" in options:
                        wire = layers[options["-layer"]]
                    else:
                        wire = (float(options["-resistance"]), float(options["-capacitance"]))
    if wire is None:
        raise Unreadable(f"no signal wire setting in {', '.join(paths)}")
    return wire


# ------------------------------------------------------------------------------
# Lattice, as flow/spare_cells.tcl lays it
# ------------------------------------------------------------------------------

def regions_of(layout):
    """Band below the SRAM row, and the spans of rows above its foot."""
    macros = [c for c in layout.components.values() if c["master"].startswith("fakeram")]
    if not macros:
        raise Unreadable(f"{layout.path}: no SRAM placed")
    foot = min(c["y"] for c in macros)
    west = min(c["x"] for c in macros)
    height = None
    spans = defaultdict(list)
    for x, y, count, step in layout.row_spans:
        height = layout.row_height
        key = "band" if y + height <= foot else (x, x + count * step)
        spans[key].append((x, y, x + count * step, y + height))
    regions = []
    pocket = 0
    for key, boxes in spans.items():
        box = (min(b[0] for b in boxes), min(b[1] for b in boxes),
               max(b[2] for b in boxes), max(b[3] for b in boxes))
        if key == "band":
            name = "band"
        elif box[2] <= west:
            name = "west"
        else:
            name = f"pocket{pocket}" if pocket else "pocket"
            pocket += 1
        regions.append((name, box))
    return regions, height


def lattice(box, reach, row_height):
    x0, y0, x1, y1 = box
    width = x1 - x0
    bottom = y0 + row_height / 2
    height = y1 - y0 - row_height
    if width <= reach:
        count = max(1, math.ceil(height / (2 * reach - width)))
        return [(x0 + width / 2, bottom + k * height / count) for k in range(count + 1)]
    columns = max(1, math.ceil(width / (2 * reach)))
    lines = max(1, math.ceil(height / reach))
    pitch_x, pitch_y = width / columns, height / lines
    points = []
    for k in range(lines + 1):
        y = bottom + k * pitch_y
        if k % 2 == 0:
            points += [(x0 + (i + 0.5) * pitch_x, y) for i in range(columns)]
        else:
            points += [(x0 + i * pitch_x, y) for i in range(columns + 1)]
    return points


class Rows(Def):
    """The floorplan DEF with each row's origin, site count and step."""

    def _header(self, words):
        super()._header(words)
        if words[0] == "ROW":
            self.row_spans = getattr(self, "row_spans", [])
            count, step = int(words[7]), int(words[11])
            self.row_spans.append((int(words[3]), int(words[4]), count, step))

    @property
    def row_height(self):
        lows = sorted({y for _x, y, _c, _s in self.row_spans})
        return lows[1] - lows[0]


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed_def", required=True, help="placed DEF")
    parser.add_argument("--config", required=True, help="flow settings (config.mk)")
    parser.add_argument("--cell-area", type=float, required=True,
                        help="standard-cell area (um2) that the spares are a share of")
    parser.add_argument("--share-pct", type=float, default=1.0)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--wire-rc", nargs="+", required=True, help="scripts that set the wire values, in order")
    arguments = parser.parse_args()

    try:
        settings = read_config(arguments.config)
        lef_dir = os.path.join(arguments.platform, "lef")
        masters = {}
        for vt in ("L", "R", "SL"):
            read_lef(os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef"), masters)
        for sram in ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x32"):
            read_lef(os.path.join(lef_dir, f"{sram}.lef"), masters)
        placed = Rows(arguments.placed_def)
        prefix = settings["SPARE_PREFIX"]
        lib_dir = os.path.join(arguments.platform, "lib", "NLDM")

        # Cell mix by function
        mix = Counter()
        flavours = defaultdict(Counter)
        instances = Counter()
        for name, component in placed.components.items():
            master = component["master"]
            if master.startswith("fakeram") or name.startswith(prefix):
                continue
            match = FLAVOUR.match(master)
            if not match:
                raise Unreadable(f"master {master} has no flavour suffix")
            kind = function_class(match.group(1))
            if kind in ("physical", "tie"):
                continue
            mix[kind] += 1
            flavours[kind][match.group(2)] += 1
            instances[master] += 1
        total = sum(mix.values())
        print(f"Cell mix of {arguments.placed_def} ({total} cells, taps, ties and spares aside)\n")
        print(f"  {'function':<16}  {'cells':>7}  {'share':>6}  flavour")
        for kind, count in mix.most_common():
            main_flavour, main_count = flavours[kind].most_common(1)[0]
            print(f"  {kind:<16}  {count:>7}  {100.0 * count / total:>5.1f}%  "
                  f"{LIBRARY_VT[main_flavour]} ({100.0 * main_count / count:.0f}%)")

        # Group contents, with the least leakage state at the power corner
        words = settings["SPARE_GROUP"].split()
        group = [(m, int(n), level) for m, n, level in zip(words[0::3], words[1::3], words[2::3])]
        ties = settings["SPARE_TIE_CELLS"].split()
        names = {m for m, _n, _l in group} | set(ties)
        typical = {}
        for vt in ("LVT", "RVT", "SLVT"):
            paths = [os.path.join(lib_dir, f) for f in os.listdir(lib_dir)
                     if re.match(rf"asap7sc7p5t_\w+_{vt}_TT_nldm_\d+\.lib(\.gz)?$", f)]
            typical.update(liberty_cells(paths, names))
        print("\nGroup contents, as SPARE_GROUP and SPARE_TIE_CELLS give them\n")
        print(f"  {'master':<22}  {'count':>5}  {'area um2':>8}  {'tie':<4}  least leakage at TT")
        group_area = 0.0
        misses = []
        for master, count, level in group + [(t, 1, "-") for t in ties]:
            width, height = masters[master]["size"]
            group_area += count * width * height
            text = "-"
            if level != "-":
                states = sorted(leakage_states(typical[master]))
                best_value, best_when = states[0]
                levels = {"low" if negated else "high" for negated, pin in
                          re.findall(r"(!?)(\w+)", best_when) if pin in input_caps(typical[master])}
                text = f"{best_value:.1f} pW at {best_when}"
                if levels != {level}:
                    misses.append(f"{master} is tied {level}, but leaks least at {best_when}")
            print(f"  {master:<22}  {count:>5}  {count * width * height:>8.4f}  {level:<4}  {text}")
        group_width = group_area / masters[group[0][0]]["size"][1]
        print(f"  group: {group_area:.4f} um2, {group_width:.2f} um of row")

        # Count by the area share
        budget = arguments.cell_area * arguments.share_pct / 100.0
        most = int(budget // group_area)
        print(f"\nBudget: {arguments.share_pct:g}% of {arguments.cell_area:,.0f} um2 = {budget:.1f} um2, "
              f"at most {most} groups")

        # Lattice count by reach over the regions
        dbu = placed.dbu
        regions, row_height = regions_of(placed)
        print("\nRegions\n")
        for name, box in regions:
            x0, y0, x1, y1 = (v / dbu for v in box)
            print(f"  {name:<8} x {x0:7.2f} to {x1:7.2f}, y {y0:7.2f} to {y1:7.2f} um "
                  f"({x1 - x0:.2f} x {y1 - y0:.2f}, {(x1 - x0) * (y1 - y0):,.0f} um2)")
        print(f"\n  {'reach um':>8}  " + "  ".join(f"{name:>7}" for name, _box in regions)
              + f"  {'groups':>6}  {'um2':>6}  {'share':>6}")
        chosen = None
        reach = 10.0
        while reach <= 20.0:
            counts = [len(lattice(box, reach * dbu, row_height)) for _name, box in regions]
            share = 100.0 * sum(counts) * group_area / arguments.cell_area
            if chosen is None and sum(counts) <= most:
                chosen = reach
            print(f"  {reach:>8.1f}  " + "  ".join(f"{c:>7}" for c in counts)
                  + f"  {sum(counts):>6}  {sum(counts) * group_area:>6.1f}  {share:>5.2f}%"
                  + ("  <- smallest within the budget" if chosen == reach else ""))
            reach += 0.5
        configured = float(settings["SPARE_REACH"])
        print(f"\nSPARE_REACH is {configured:g} um; the smallest reach within the budget is {chosen:g} um")
        if chosen != configured:
            misses.append(f"SPARE_REACH is {configured:g} um, not the derived {chosen:g} um")

        # Elmore delay of the reach at the slow corner
        resistance, capacitance = signal_wire_rc(arguments.wire_rc)
        slow = {}
        for vt in ("LVT", "RVT", "SLVT"):
            paths = [os.path.join(lib_dir, f) for f in os.listdir(lib_dir)
                     if re.match(rf"asap7sc7p5t_\w+_{vt}_SS_nldm_\d+\.lib(\.gz)?$", f)]
            slow.update(liberty_cells(paths, set(instances) | names))
        loads = []
        for master, count in instances.items():
            if master not in slow:
                raise Unreadable(f"no slow Liberty view of {master}")
            for cap in input_caps(slow[master]).values():
                loads += [cap] * count
        pin = statistics.median(loads)
        driver_name = group[0][0]
        driver = drive_resistance(slow[driver_name])
        print(f"\nWire {resistance * 1000:.1f} ohm/um, {capacitance:.4f} fF/um (signal estimate of the flow); "
              f"median input pin {pin:.3f} fF at SS over {len(loads)} pins; "
              f"{driver_name} drives {driver:.2f} kohm at SS\n")
        print(f"  {'length um':>9}  {'wire fF':>7}  {'wire RC ps':>10}  {'driver ps':>9}  {'added ps':>8}")
        for length in (configured / 2, configured, 2 * configured):
            wire_r, wire_c = resistance * length, capacitance * length
            elmore = wire_r * (wire_c / 2 + pin)
            print(f"  {length:>9.2f}  {wire_c:>7.2f}  {elmore:>10.2f}  {driver * wire_c:>9.2f}  "
                  f"{elmore + driver * wire_c:>8.2f}")
    except (Unreadable, OSError, KeyError, ValueError, IndexError) as error:
        print(f"UNREADABLE  {type(error).__name__}: {error}")
        return 2

    print()
    for text in misses:
        print(f"MISS  {text}")
    print(f"{len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
