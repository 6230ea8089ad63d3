#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py    placed layout against floorplan and scan targets
# ==============================================================================
"""Hold a floorplan DEF, a placed DEF and the flow settings to the plan.

Exits 1 on any miss and 2 on any input that cannot be read whole.
"""

import argparse
import os
import re
import sys
from collections import defaultdict


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------

ASSIGNMENT = re.compile(r"^(?:override\s+)?(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|:=|\+=|=)\s*(.*)$")
MAKE_LINE = re.compile(r"^[A-Za-z_][A-Za-z0-9_]*\s*:=.*$")


def read_config(path):
    """Make assignments of the flow's config.mk, continuation lines joined."""
    settings = {}
    with open(path) as handle:
        lines = handle.read().split("\n")
    joined = []
    pending = ""
    for line in lines:
        if line.rstrip().endswith("\\"):
            pending += line.rstrip()[:-1] + " "
            continue
        joined.append(pending + line)
        pending = ""
    if pending:
        raise Unreadable(f"{path}: file ends inside a continued line")
    for number, line in enumerate(joined, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = ASSIGNMENT.match(text)
        if not match:
            raise Unreadable(f"{path}: cannot read '{text}'")
        name, operator, value = match.groups()
        value = " ".join(value.split())
        if operator == "+=" and name in settings:
            settings[name] += " " + value
        else:
            settings[name] = value
    return settings


# ------------------------------------------------------------------------------
# Pin order
# ------------------------------------------------------------------------------

def read_pin_order(path):
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split()
            if len(words) < 3 or words[0] not in ("south", "west", "centre"):
                raise Unreadable(f"{path}:{number}: cannot read '{text}'")
            entries.append((words[0], words[1:-1], words[-1]))
    return entries


# ------------------------------------------------------------------------------
# LEF sizes and pin directions
# ------------------------------------------------------------------------------

def read_lef(path, masters):
    """MACRO sizes, classes and pin directions; other statements are skipped
    only inside blocks that the reader knows how to close."""
    with open(path) as handle:
        text = handle.read()
    current = None
    pin = None
    for line in text.split("\n"):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "MACRO" and len(words) >= 2:
            current = {"size": None, "class": None, "pins": {}}
            masters[words[1]] = current
            name = words[1]
            continue
        if current is None:
            continue
        if words[0] == "SIZE" and len(words) >= 4:
            current["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "CLASS" and len(words) >= 2 and pin is None:
            current["class"] = " ".join(w for w in words[1:] if w != ";")
        elif words[0] == "PIN" and len(words) >= 2:
            pin = words[1]
            current["pins"][pin] = None
        elif words[0] == "DIRECTION" and pin is not None:
            current["pins"][pin] = words[1]
        elif words[0] == "END" and len(words) >= 2 and words[1] == pin:
            pin = None
        elif words[0] == "END" and len(words) >= 2 and words[1] == name:
            if current["size"] is None:
                raise Unreadable(f"{path}: macro {name} has no SIZE")
            current = None
    if current is not None:
        raise Unreadable(f"{path}: macro {name} is not closed")


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

SECTIONS_SKIPPED = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS",
                    "SPECIALNETS", "SCANCHAINS", "FILLS", "STYLES", "PINPROPERTIES",
                    "COMPONENTMASKSHIFT"}
HEADER_WORDS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA",
                "ROW", "TRACKS", "GCELLGRID", "TECHNOLOGY", "HISTORY"}


SECTION_ENDS = re.compile(r"\bEND\s+(COMPONENTS|PINS|NETS|BLOCKAGES|SPECIALNETS|VIAS|REGIONS|GROUPS|"
                          r"PROPERTYDEFINITIONS|NONDEFAULTRULES|SCANCHAINS|FILLS|STYLES|"
                          r"PINPROPERTIES|COMPONENTMASKSHIFT|DESIGN)\b")


def statements(text):
    """Split DEF text into statements ended by ';' (strings do not occur).
    Section ends carry no ';' in DEF, so one is put after each."""
    text = SECTION_ENDS.sub(lambda match: match.group(0) + " ;", text)
    for piece in text.split(";"):
        words = piece.split()
        if words:
            yield words


class Def:
    def __init__(self, path):
        self.path = path
        self.dbu = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.blockages = []
        with open(path) as handle:
            text = handle.read()
        self._parse(text)

    def _fail(self, message):
        raise Unreadable(f"{self.path}: {message}")

    def _parse(self, text):
        section = None
        for words in statements(text):
            head = words[0]
            if section is None:
                if head == "END" and len(words) >= 2 and words[1] == "DESIGN":
                    return
                if head in SECTIONS_SKIPPED:
                    section = head
                    skipped = True
                    continue
                if head in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES"):
                    section = head
                    skipped = False
                    continue
                if head == "END":
                    self._fail(f"stray '{' '.join(words[:2])}'")
                if head not in HEADER_WORDS:
                    self._fail(f"unknown statement '{' '.join(words[:4])}'")
                self._header(words)
                continue
            # inside a section: a statement may begin with END SECTION
            if head == "END":
                if len(words) < 2 or words[1] != section:
                    self._fail(f"'{' '.join(words[:2])}' inside {section}")
                if len(words) > 2:
                    self._fail(f"'{' '.join(words[2:5])}' follows END {section}")
                section = None
                continue
            if skipped:
                continue
            if head != "-":
                self._fail(f"unexpected '{' '.join(words[:3])}' in {section}")
            getattr(self, "_" + section.lower())(words)
        self._fail("no END DESIGN")

    def _header(self, words):
        if words[0] == "UNITS":
            self.dbu = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
            if len(numbers) != 4:
                self._fail("DIEAREA is not a rectangle")
            self.die = tuple(numbers)
        elif words[0] == "ROW":
            self.rows.append((int(words[3]), int(words[4])))

    def _components(self, words):
        name, master = words[1], words[2]
        status, x, y, orient = None, None, None, None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                if words[index + 1] != "(" or words[index + 4] != ")":
                    self._fail(f"component {name}: cannot read its place")
                status = word
                x, y = int(words[index + 2]), int(words[index + 3])
                orient = words[index + 5]
            elif word == "UNPLACED":
                status = word
        known = {"PLACED", "FIXED", "COVER", "UNPLACED", "SOURCE", "WEIGHT", "HALO", "ROUTEHALO",
                 "REGION", "EEQMASTER", "MASKSHIFT", "PROPERTY", "GENERATE"}
        for index, word in enumerate(words):
            if word == "+" and (index + 1 >= len(words) or words[index + 1] not in known):
                self._fail(f"component {name}: cannot read '+ {words[index + 1] if index + 1 < len(words) else ''}'")
        if status is None:
            status = "UNPLACED"
        self.components[name] = {"master": master, "status": status, "x": x, "y": y,
                                 "orient": orient}

    def _pins(self, words):
        name = words[1]
        net = layer = None
        box = place = None
        orient = None
        index = 2
        while index < len(words):
            word = words[index]
            if word == "NET":
                net = words[index + 1]
            elif word == "LAYER":
                layer = words[index + 1]
                numbers = [int(w) for w in words[index + 2:index + 10] if re.fullmatch(r"-?\d+", w)]
                if len(numbers) < 4:
                    self._fail(f"pin {name}: cannot read its shape")
                box = numbers[:4]
            elif word in ("PLACED", "FIXED"):
                place = (int(words[index + 2]), int(words[index + 3]))
                orient = words[index + 5]
            index += 1
        self.pins[name] = {"net": net, "layer": layer, "box": box, "place": place,
                           "orient": orient}

    def _nets(self, words):
        name = words[1]
        connections = []
        index = 2
        while index < len(words) and words[index] != "+":
            if words[index] == "(":
                if index + 3 >= len(words) or words[index + 3] != ")":
                    self._fail(f"net {name}: cannot read a connection")
                connections.append((words[index + 1], words[index + 2]))
                index += 4
            else:
                self._fail(f"net {name}: unexpected '{words[index]}'")
        self.nets[name] = connections

    def _blockages(self, words):
        kind = words[1]
        numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
        if "RECT" not in words or len(numbers) < 4:
            self._fail("a blockage that is no rectangle")
        self.blockages.append((kind, numbers[-4:]))


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.misses = 0

    def check(self, passed, text):
        print(("PASS  " if passed else "MISS  ") + text)
        if not passed:
            self.misses += 1


def box_of(component, masters, dbu):
    master = masters[component["master"]]
    width, height = master["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x = component["x"] / dbu
    y = component["y"] / dbu
    return x, y, x + width, y + height


def is_physical_only(master_name):
    return master_name.startswith(("TAPCELL", "FILLER", "DECAP"))


def utilisation(layout, masters, core):
    """Synthesised cells and SRAMs over the core. The floorplan DEF already
    holds the scan flops, which count at the size of their plain twins."""
    area = 0.0
    for component in layout.components.values():
        master = component["master"]
        if is_physical_only(master):
            continue
        match = re.fullmatch(r"SDFHx(\d)(_ASAP7_75t_\w+)", master)
        if match:
            master = f"DFFHQNx{match.group(1)}{match.group(2)}"
        width, height = masters[master]["size"]
        area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return 100.0 * area / core_area


def check_settings(settings, report):
    report.check(settings.get("MIN_ROUTING_LAYER") == "M2",
                 f"lowest signal layer M2 (MIN_ROUTING_LAYER {settings.get('MIN_ROUTING_LAYER')})")
    report.check(settings.get("MAX_ROUTING_LAYER") == "M7",
                 f"highest signal layer M7 (MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')})")
    report.check(settings.get("SCAN_CHAINS") == "16",
                 f"16 scan chains set (SCAN_CHAINS {settings.get('SCAN_CHAINS')})")
    for name in ("DIE_AREA", "CORE_AREA", "FLOOR_UTILIZATION", "SRAM_CHANNELS", "SRAM_HALO",
                 "SRAM_STACK_GAP", "SCAN_PLAIN_FLOPS", "PIN_ORDER_FILE"):
        if name not in settings:
            raise Unreadable(f"flow settings lack {name}")
    core = [float(v) for v in settings["CORE_AREA"].split()]
    ratio = (core[2] - core[0]) / (core[3] - core[1])
    report.check(1.95 <= ratio <= 2.05, f"core is 2:1 with the south edge long (ratio {ratio:.3f})")
    channels = [float(v) for v in settings["SRAM_CHANNELS"].split()]
    report.check(all(10.0 <= c <= 14.0 for c in channels),
                 f"channel widths within 10 to 14 um ({settings['SRAM_CHANNELS']})")
    report.check(float(settings["SRAM_HALO"]) == 2.0, f"SRAM halo 2 um ({settings['SRAM_HALO']})")
    return core


def check_outline(layout, settings, core, report, label):
    dbu = layout.dbu
    die = [float(v) for v in settings["DIE_AREA"].split()]
    found = [v / dbu for v in layout.die]
    report.check(all(abs(a - b) < 0.002 for a, b in zip(die, found)),
                 f"{label}: die {found} matches DIE_AREA")


def macro_columns(layout, masters):
    dbu = layout.dbu
    macros = {}
    for name, component in layout.components.items():
        if masters[component["master"]]["class"].startswith("BLOCK"):
            macros[name] = component
    columns = defaultdict(list)
    for name, component in macros.items():
        box = box_of(component, masters, dbu)
        columns[(round(box[0], 2), round(box[2], 2))].append((name, component, box))
    return macros, [columns[key] for key in sorted(columns)]


def check_macros(layout, masters, core, settings, report):
    dbu = layout.dbu
    macros, columns = macro_columns(layout, masters)
    report.check(len(macros) == 17, f"17 SRAMs placed ({len(macros)})")
    for name, component in sorted(macros.items()):
        report.check(component["status"] == "FIXED",
                     f"{name} fixed ({component['status']})")
        report.check(component["orient"] in ("FS", "S"),
                     f"{name} is MX or R180, clock pin south ({component['orient']})")

    # The row stands flush with the north core edge, stacks the set gap below.
    stack_gap = float(settings["SRAM_STACK_GAP"])
    for column in columns:
        column.sort(key=lambda entry: -entry[2][3])
        top = column[0][2][3]
        report.check(abs(top - core[3]) <= 0.06,
                     f"column of {column[0][0]} flush north (top {top:.3f}, core {core[3]:.3f})")
        for upper, lower in zip(column, column[1:]):
            gap = upper[2][1] - lower[2][3]
            report.check(abs(gap - stack_gap) <= 0.06,
                         f"{lower[0]} stacked {stack_gap:g} um under {upper[0]} ({gap:.3f})")

    # Pin edge of each column: fakeram pins lie on the macro's west edge in R0,
    # so R180 faces them east and MX keeps them west.
    facing = [("east" if column[0][1]["orient"] == "S" else "west") for column in columns]
    for column in columns:
        orients = {entry[1]["orient"] for entry in column}
        report.check(len(orients) == 1, f"column of {column[0][0]} has one orientation")
    channel_low, channel_high = 10.0 - 0.06, 14.0 + 0.06
    halo = float(settings["SRAM_HALO"])
    channels = []
    for index, column in enumerate(columns):
        name, left, right = column[0][0], column[0][2][0], column[0][2][2]
        if facing[index] == "east":
            if index + 1 < len(columns):
                neighbour = columns[index + 1][0][0]
                gap = columns[index + 1][0][2][0] - right
                report.check(facing[index + 1] == "west",
                             f"pin edge of {name} faces the pin edge of {neighbour}")
            else:
                gap = core[2] - right
            report.check(channel_low <= gap <= channel_high, f"channel east of {name}: {gap:.2f} um")
            channels.append((right, right + gap))
        elif index == 0:
            gap = left - core[0]
            report.check(gap >= channel_low, f"channel west of {name}: {gap:.2f} um")
            channels.append((left - min(gap, 14.0), left))
        else:
            neighbour = columns[index - 1][0][0]
            report.check(facing[index - 1] == "east",
                         f"pin edge of {name} faces the pin edge of {neighbour}")
            if facing[index - 1] == "west":
                channels.append((columns[index - 1][0][2][2], left))
        if index + 1 < len(columns) and facing[index] == "west" and facing[index + 1] == "east":
            gap = columns[index + 1][0][2][0] - right
            report.check(abs(gap - halo) <= 0.06,
                         f"backs of {name} and {columns[index + 1][0][0]} {halo:g} um apart ({gap:.2f})")
    report.check(len(channels) == 7, f"7 channels at the 13 pin edges ({len(channels)})")

    # Each channel is a placement blockage over the height of the row, and
    # holds no cell but taps.
    row_bottom = min(entry[2][1] for column in columns for entry in column)
    for left, right in channels:
        covered = False
        for kind, numbers in layout.blockages:
            x1, y1, x2, y2 = [v / dbu for v in numbers]
            if kind == "PLACEMENT" and x1 <= left + 0.06 and x2 >= right - 0.06 \
                    and y1 <= row_bottom + 0.06 and y2 >= core[3] - 0.06:
                covered = True
        report.check(covered, f"placement blockage over channel {left:.2f}-{right:.2f} um")
        inside = []
        for name, component in layout.components.items():
            if component["x"] is None or component["master"] not in masters:
                continue
            if name in macros or is_physical_only(component["master"]):
                continue
            x1, y1, x2, y2 = box_of(component, masters, dbu)
            if x2 > left + 0.001 and x1 < right - 0.001 and y2 > row_bottom + 0.001:
                inside.append(name)
        report.check(not inside, f"no cell in channel {left:.2f}-{right:.2f} um ({len(inside)} found"
                     + (f", such as {inside[0]})" if inside else ")"))


def expand_order(entries, layout):
    """Ports of the pin order, buses from bit 0, as named in the DEF."""
    bits = defaultdict(list)
    for name in layout.pins:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if match:
            bits[match.group(1)].append((int(match.group(2)), name))
        else:
            bits[name].append((0, name))
    order = []
    for side, layers, name in entries:
        if name not in bits:
            raise Unreadable(f"pin order names {name}, which the DEF lacks")
        for index, (bit, pin) in enumerate(sorted(bits[name])):
            order.append((side, layers[index % len(layers)], pin))
    return order


def check_pins(layout, entries, report):
    dbu = layout.dbu
    die = [v / dbu for v in layout.die]
    order = expand_order(entries, layout)
    signal_pins = {name for name, pin in layout.pins.items() if pin["net"] not in ("VDD", "VSS")}
    named = {pin for _, _, pin in order}
    report.check(named == signal_pins,
                 f"pin order covers every port ({len(named)} named, {len(signal_pins)} ports)")
    wrong_side, wrong_layer = [], []
    for side, layer, name in order:
        pin = layout.pins[name]
        if pin["place"] is None:
            wrong_side.append(name)
            continue
        x, y = pin["place"][0] / dbu, pin["place"][1] / dbu
        x1, y1, x2, y2 = [v / dbu for v in pin["box"]]
        if side in ("south", "centre") and abs(y + y1 - die[1]) > 0.001:
            wrong_side.append(name)
        if side == "west" and abs(x + x1 - die[0]) > 0.001:
            wrong_side.append(name)
        if pin["layer"] != layer:
            wrong_layer.append(name)
    report.check(not wrong_side, f"every pin on its edge ({len(wrong_side)} off"
                 + (f", such as {wrong_side[0]})" if wrong_side else ")"))
    report.check(not wrong_layer, f"every pin on its layer ({len(wrong_layer)} off"
                 + (f", such as {wrong_layer[0]})" if wrong_layer else ")"))
    for side, axis in (("south", 0), ("west", 1)):
        names = [name for s, _, name in order if s == side]
        placed = [name for name in names if layout.pins[name]["place"] is not None]
        found = sorted(placed, key=lambda name: layout.pins[name]["place"][axis])
        first = next((i for i, (a, b) in enumerate(zip(found, placed)) if a != b), None)
        report.check(first is None, f"{side} pins in the committed order ({len(names)} pins"
                     + (f", first out of order {found[first]})" if first is not None else ")"))
    for side, layer, name in order:
        if side == "centre":
            x = layout.pins[name]["place"][0] / dbu
            centre = (die[0] + die[2]) / 2
            report.check(abs(x - centre) <= 2.0, f"{name} at the centre of the south edge ({x:.2f}, centre {centre:.2f})")


def check_scan(layout, masters, settings, report):
    scan_masters = {name for name in masters if name.startswith("SDFH")}
    plain_patterns = settings["SCAN_PLAIN_FLOPS"].split()

    def output_pins(component):
        pins = masters[layout.components[component]["master"]]["pins"]
        return {pin for pin, direction in pins.items() if direction == "OUTPUT"}

    loads = defaultdict(list)
    driver = {}
    net_of = {}
    for net, connections in layout.nets.items():
        for component, pin in connections:
            net_of[(component, pin)] = net
            if component == "PIN":
                port = layout.pins.get(pin)
                if port is None:
                    raise Unreadable(f"net {net} names a port {pin} that the DEF lacks")
                continue
            if component not in layout.components:
                raise Unreadable(f"net {net} names a component {component} that the DEF lacks")
            if pin in output_pins(component):
                driver[net] = (component, pin)
            else:
                loads[net].append((component, pin))

    def is_buffer(component):
        return layout.components[component]["master"].startswith(("BUF", "HB"))

    def next_links(net):
        """Scan inputs and ports that a net reaches, through buffers."""
        found, stack, seen = [], [net], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for component, pin in layout.nets[current]:
                if component == "PIN":
                    if pin.startswith("scan_out["):
                        found.append(("PIN", pin))
                    continue
                if (component, pin) not in loads[current]:
                    continue
                master = layout.components[component]["master"]
                if master in scan_masters and pin == "SI":
                    found.append((component, pin))
                elif is_buffer(component):
                    out = net_of.get((component, "Y"))
                    if out:
                        stack.append(out)
        return found

    clock_memo = {}

    def clock_ports(net, depth=0):
        """Clock ports behind a clock pin's net, through buffers, gates and muxes."""
        if net in clock_memo:
            return clock_memo[net]
        clock_memo[net] = set()
        ports = set()
        for component, pin in layout.nets[net]:
            if component == "PIN" and layout.pins[pin]["net"] == net:
                ports.add(pin)
        if net in driver and depth < 64:
            component, _ = driver[net]
            master = layout.components[component]["master"]
            inputs = [p for p, d in masters[master]["pins"].items() if d == "INPUT"]
            if master.startswith("ICG"):
                inputs = ["CLK"]
            elif master.startswith(("DFF", "SDF", "ASYNC", "TIE")):
                inputs = []
            for pin in inputs:
                source = net_of.get((component, pin))
                if source:
                    ports |= clock_ports(source, depth + 1)
        clock_memo[net] = ports
        return ports

    chains = {}
    for index in range(int(settings["SCAN_CHAINS"])):
        port = f"scan_in[{index}]"
        if port not in layout.pins or layout.pins[port]["net"] is None:
            report.check(False, f"chain {index}: {port} drives no net")
            continue
        members, net, ending = [], layout.pins[port]["net"], None
        while True:
            links = next_links(net)
            if len(links) != 1:
                ending = f"{len(links)} links after {members[-1] if members else port}"
                break
            component, pin = links[0]
            if component == "PIN":
                ending = pin
                break
            if component in members:
                ending = "a loop"
                break
            members.append(component)
            net = net_of.get((component, "QN"))
            if net is None:
                ending = f"{component} drives nothing"
                break
        report.check(ending == f"scan_out[{index}]",
                     f"chain {index}: scan_in[{index}] to {ending}, {len(members)} flops")
        chains[index] = members

    domains = {}
    for index, members in chains.items():
        kinds = set()
        for component in members:
            ports = clock_ports(net_of[(component, "CLK")]) & {"lclk", "hclk"}
            kinds.add(" ".join(sorted(ports)) or "none")
        domains[index] = kinds
    last = int(settings["SCAN_CHAINS"]) - 1
    report.check(domains.get(last) == {"hclk"}, f"chain {last} holds hclk flops alone ({domains.get(last)})")
    lclk_lengths = [len(chains[i]) for i in chains if i != last]
    for index in chains:
        if index != last:
            report.check(domains[index] == {"lclk"}, f"chain {index} holds lclk flops alone ({domains[index]})")
    if lclk_lengths:
        report.check(max(lclk_lengths) <= 1.1 * min(lclk_lengths),
                     f"lclk chains within 10% ({min(lclk_lengths)} to {max(lclk_lengths)} flops)")

    chained = {component for members in chains.values() for component in members}
    unchained = [name for name, component in layout.components.items()
                 if component["master"] in scan_masters and name not in chained]
    report.check(not unchained, f"every scan flop on a chain ({len(unchained)} off"
                 + (f", such as {unchained[0]})" if unchained else ")"))
    # Spare flops stay off the chains; an ECO that takes one leaves it unscanned.
    spare_prefix = settings.get("SPARE_PREFIX")
    plain = [name for name, component in layout.components.items()
             if component["master"].startswith("DFFHQN")]
    spares = [name for name in plain if spare_prefix and name.startswith(spare_prefix)]
    stray = [name for name in plain if name not in spares
             and not any(fnmatch_case(name, p) for p in plain_patterns)]
    report.check(not stray, f"plain flops are synchroniser stages and spares only ({len(plain)} plain, "
                 f"{len(spares)} spares, {len(stray)} others" + (f", such as {stray[0]})" if stray else ")"))
    ends = [members[-1] for members in chains.values() if members]
    report.check(all(layout.components[e]["master"] in scan_masters for e in ends),
                 "no chain ends on a synchroniser stage")

    enable = layout.pins.get("scan_en", {}).get("net")
    direct = [load for load in loads.get(enable, [])
              if layout.components[load[0]]["master"] in scan_masters]
    report.check(enable is not None and len(direct) <= 64,
                 f"scan_en reaches the scan flops through buffers ({len(direct)} scan flops on the port net)")


def fnmatch_case(name, pattern):
    import fnmatch
    # DEF escapes brackets in instance names
    return fnmatch.fnmatchcase(name.replace("\\", ""), pattern)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="flow settings (config.mk)")
    parser.add_argument("--def", "--placed-def", dest="placed_def", required=True,
                        help="DEF after detailed placement")
    parser.add_argument("--floorplan-def",
                        help="DEF after the floorplan step (default: 2_1_floorplan.def beside the placed DEF)")
    parser.add_argument("--pins", help="pin order file (default: PIN_ORDER_FILE of the flow settings)")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--tolerance", type=float, default=3.0,
                        help="allowed distance from the planned utilisation, in percent")
    arguments = parser.parse_args()

    report = Report()
    try:
        settings = read_config(arguments.config)
        root = os.path.dirname(os.path.dirname(os.path.abspath(arguments.config)))
        pin_file = arguments.pins or settings.get("PIN_ORDER_FILE", "").replace("$(FLOW_ROOT)", root)
        entries = read_pin_order(pin_file)
        floorplan_def = arguments.floorplan_def or os.path.join(
            os.path.dirname(arguments.placed_def), "2_1_floorplan.def")
        masters = {}
        lef_dir = os.path.join(arguments.platform, "lef")
        for vt in ("L", "R", "SL"):
            read_lef(os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef"), masters)
        for sram in ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x32"):
            read_lef(os.path.join(lef_dir, f"{sram}.lef"), masters)
        floorplan = Def(floorplan_def)
        placed = Def(arguments.placed_def)
        for layout in (floorplan, placed):
            unknown = {c["master"] for c in layout.components.values()} - set(masters)
            if unknown:
                raise Unreadable(f"{layout.path}: no LEF for {sorted(unknown)[:3]}")

        core = check_settings(settings, report)
        check_outline(floorplan, settings, core, report, "floorplan")
        check_outline(placed, settings, core, report, "placed")
        target = float(settings["FLOOR_UTILIZATION"])
        found = utilisation(floorplan, masters, core)
        report.check(abs(found - target) <= arguments.tolerance,
                     f"utilisation at the floorplan {found:.1f}% (planned {target:.0f}% +- {arguments.tolerance:.0f})")
        check_macros(placed, masters, core, settings, report)
        check_pins(placed, entries, report)
        check_scan(placed, masters, settings, report)
    except (Unreadable, OSError, ValueError, KeyError, IndexError) as error:
        print(f"UNREADABLE  {type(error).__name__}: {error}")
        return 2

    print(f"{report.misses} misses")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
