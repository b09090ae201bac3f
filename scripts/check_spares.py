#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_spares.py   Spare cell groups of a placed or routed DEF
# ----------------------------------------------------------------------

import argparse
import bisect
import heapq
import math
import re
import sys
import time
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

TABLE = Path(__file__).with_name("spares.toml")

MEMBERS = {
    "full": ["inv_0", "inv_1", "buf_0", "buf_1", "nand2_0", "nand2_1", "nor2_0", "nor2_1",
             "nand3_0", "nor3_0", "aoi22_0", "oai22_0", "xor2_0", "flop_0"],
    "buffer": ["buf_0", "buf_1", "inv_0", "inv_1"],
}
TIES = {"full": ["tielo", "tiehi"], "buffer": ["tielo"]}
TIE_NET = {"tielo": "_tie", "tiehi": "_tie_hi"}

# NAND and OAI inputs wait high, so that a NAND3 can serve as a NAND2 by
# lifting one input; every other input and the flop's D wait low.
HIGH_INPUTS = {"nand2", "nand3", "oai22"}
TYPES = ["inv", "buf", "nand2", "nor2", "nand3", "nor3", "aoi22", "oai22", "xor2", "flop"]
FAMILY = {
    "inv": "INV", "buf": "BUF", "nand2": "NAND2", "nor2": "NOR2", "nand3": "NAND3",
    "nor3": "NOR3", "aoi22": "AOI22", "oai22": "OAI22", "xor2": "XOR2", "flop": "SDFH",
    "tielo": "TIELO", "tiehi": "TIEHI",
}
SPARE_NAME = re.compile(r"spare_([a-z]+)_([0-9]{2})_(?:(%s)_([01])|(tielo|tiehi))" % "|".join(TYPES))
FAMILY_NAME = re.compile(r"([A-Z][A-Z0-9]*)x")
REPEATER = re.compile(r"(BUF|INV|HB[0-9]|CKINVDC)$")
INVERTING = re.compile(r"(INV|CKINVDC)$")
CLOCK_GATE = re.compile(r"ICG$")
FLOP = re.compile(r"(SDF|DFF)")
NEIGHBOURS = 9
CHAIN_LIMIT = 400
GEOMETRIC = {"adu_chan": ["core"], "adu_top": ["band", "chan", "end", "strip"]}
SECTIONS = {
    "PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "BLOCKAGES", "SLOTS", "FILLS",
    "SPECIALNETS", "SCANCHAINS", "GROUPS", "STYLES", "PINPROPERTIES", "COMPONENTMASKSHIFT",
}
SINGLE = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TECHNOLOGY", "TRACKS", "GCELLGRID", "HISTORY"}
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class InputError(Exception):
    pass


def family_of(master):
    match = FAMILY_NAME.match(master)
    return match.group(1) if match else master


# ----------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = self.height = None
        self.pins = {}

    def inputs(self):
        return [pin for pin, (direction, use) in self.pins.items()
                if direction == "INPUT" and use not in ("POWER", "GROUND")]

    def outputs(self):
        return [pin for pin, (direction, use) in self.pins.items()
                if direction == "OUTPUT" and use not in ("POWER", "GROUND")]


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        try:
            lines = Path(path).read_text(errors="replace").splitlines()
        except OSError as error:
            raise InputError(f"cannot read LEF {path}: {error.strerror}")
        macro = site = None
        pin = direction = use = None
        in_properties = False
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if in_properties:
                in_properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                continue
            if macro is None:
                if key == "PROPERTYDEFINITIONS":
                    in_properties = True
                elif key == "MACRO" and len(words) > 1:
                    macro = Master(words[1])
                elif key == "SITE" and len(words) == 2 and not line.rstrip().endswith(";"):
                    site = words[1]
                elif site and key == "SIZE" and len(words) >= 4:
                    sites[site] = (float(words[1]), float(words[3]))
                elif site and key == "END" and words[1:2] == [site]:
                    site = None
                continue
            if pin is not None:
                if key == "DIRECTION":
                    direction = words[1]
                elif key == "USE":
                    use = words[1]
                elif key == "END" and words[1:2] == [pin]:
                    macro.pins[pin] = (direction, use)
                    pin = None
                continue
            if key == "PIN" and len(words) > 1:
                pin, direction, use = words[1], None, None
            elif key == "CLASS":
                macro.kind = " ".join(words[1:])
            elif key == "SIZE" and len(words) >= 4:
                macro.width, macro.height = float(words[1]), float(words[3])
            elif key == "END" and words[1:2] == [macro.name]:
                # The kit's tie cells give their output no direction
                if macro.kind.startswith("CORE TIE"):
                    for name, (pin_direction, pin_use) in macro.pins.items():
                        if pin_direction is None and pin_use not in ("POWER", "GROUND"):
                            macro.pins[name] = ("OUTPUT", pin_use)
                if macro.width is None:
                    raise InputError(f"{path}: macro {macro.name} has no SIZE")
                masters[macro.name] = macro
                macro = None
        if macro is not None:
            raise InputError(f"{path}: macro {macro.name} is not closed")
    return masters, sites


# ----------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------

class Layout:
    def __init__(self):
        self.design = None
        self.dbu = None
        self.rows = []
        self.insts = {}
        self.ports = {}
        self.nets = {}
        self.pin_net = {}
        self.ended = False


def parse_component(text, number, layout):
    words = text.split()
    if len(words) < 3 or words[0] != "-":
        raise InputError(f"DEF line {number}: unparsed component '{text[:60]}'")
    status = None
    x = y = 0
    orient = "N"
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
            try:
                x, y = int(words[index + 2]), int(words[index + 3])
            except (IndexError, ValueError):
                raise InputError(f"DEF line {number}: unparsed placement of {words[1]}")
            orient = words[index + 5]
            status = word
        elif word == "UNPLACED" and words[index - 1] == "+":
            status = word
    layout.insts[words[1]] = (words[2], x, y, orient, status)


def parse_port(text, number, layout):
    words = text.split()
    if len(words) < 2 or words[0] != "-":
        raise InputError(f"DEF line {number}: unparsed pin '{text[:60]}'")
    direction = None
    if "DIRECTION" in words:
        direction = words[words.index("DIRECTION") + 1]
    layout.ports[words[1]] = direction


def add_connections(text, number, net, layout):
    """Adds the connections of a net's header; true while the header goes on."""
    cut = len(text)
    for mark in ("+", ";"):
        position = text.find(mark)
        if 0 <= position < cut:
            cut = position
    head = text[:cut]
    pairs = CONNECTION.findall(head)
    if CONNECTION.sub("", head).strip():
        raise InputError(f"DEF line {number}: unparsed connection in net {net}")
    connections = layout.nets[net]
    for inst, pin in pairs:
        connections.append((inst, pin))
        layout.pin_net[(inst, pin)] = net
    return cut == len(text)


def read_def(path):
    layout = Layout()
    try:
        stream = open(path, errors="replace")
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error.strerror}")
    section = None
    skip_to = None
    statement = []
    net = None
    in_header = False
    with stream:
        for number, line in enumerate(stream, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue

            if skip_to is not None:
                if stripped == skip_to or stripped.startswith(skip_to + " "):
                    skip_to = None
                continue

            if section == "NETS":
                if stripped.startswith("- "):
                    words = stripped.split(None, 2)
                    net = words[1]
                    layout.nets[net] = []
                    in_header = add_connections(words[2] if len(words) > 2 else "", number, net, layout)
                elif stripped.startswith("END NETS"):
                    section = None
                elif in_header:
                    in_header = add_connections(stripped, number, net, layout)
                continue

            if section in ("COMPONENTS", "PINS"):
                if stripped.startswith("END " + section):
                    if statement:
                        raise InputError(f"DEF line {number}: {section} ends inside a statement")
                    section = None
                    continue
                statement.append(stripped)
                if stripped.endswith(";"):
                    text = " ".join(statement)
                    statement = []
                    if section == "COMPONENTS":
                        parse_component(text, number, layout)
                    else:
                        parse_port(text, number, layout)
                continue

            words = stripped.split()
            key = words[0]
            if key in ("COMPONENTS", "PINS", "NETS"):
                section = key
            elif key in SECTIONS:
                skip_to = "END " + key
            elif key == "BEGINEXT":
                skip_to = "ENDEXT"
            elif key == "DESIGN" and len(words) > 1:
                layout.design = words[1]
            elif key == "UNITS" and len(words) > 3:
                layout.dbu = int(words[3])
            elif key == "DIEAREA":
                pass
            elif key == "ROW" and len(words) >= 7:
                try:
                    count_x = count_y = 1
                    step_x = step_y = 0
                    if "DO" in words:
                        at = words.index("DO")
                        count_x, count_y = int(words[at + 1]), int(words[at + 3])
                        if "STEP" in words:
                            at = words.index("STEP")
                            step_x, step_y = int(words[at + 1]), int(words[at + 2])
                    layout.rows.append((words[2], int(words[3]), int(words[4]), count_x, count_y, step_x, step_y))
                except (ValueError, IndexError):
                    raise InputError(f"DEF line {number}: unparsed row")
            elif key in SINGLE:
                pass
            elif key == "END" and words[1:2] == ["DESIGN"]:
                layout.ended = True
                break
            else:
                raise InputError(f"DEF line {number}: unparsed statement '{stripped[:60]}'")

    if section is not None or skip_to is not None:
        raise InputError(f"DEF {path} ends inside {section or skip_to}")
    if not layout.ended:
        raise InputError(f"DEF {path} has no END DESIGN")
    if layout.dbu is None:
        raise InputError(f"DEF {path} has no UNITS")
    if not layout.insts:
        raise InputError(f"DEF {path} has no COMPONENTS")
    if not layout.nets:
        raise InputError(f"DEF {path} has no NETS")
    if not layout.rows:
        raise InputError(f"DEF {path} has no ROW")
    return layout


# ----------------------------------------------------------------------
# Design queries
# ----------------------------------------------------------------------

class Design:
    def __init__(self, layout, masters, sites):
        self.layout = layout
        self.masters = masters
        self.sites = sites
        self.scale = 1.0 / layout.dbu
        unknown = sorted({master for master, *_ in layout.insts.values() if master not in masters})
        if unknown:
            raise InputError(f"master {unknown[0]} and {len(unknown) - 1} others are in no LEF given")
        self.port_net = {}
        for net, connections in layout.nets.items():
            for inst, pin in connections:
                if inst == "PIN":
                    self.port_net[pin] = net
                elif inst not in layout.insts:
                    raise InputError(f"net {net} names instance {inst}, which is not in COMPONENTS")
        self.drivers = {}

    def master(self, inst):
        return self.masters[self.layout.insts[inst][0]]

    def family(self, inst):
        return family_of(self.layout.insts[inst][0])

    def box(self, inst):
        name, x, y, orient, status = self.layout.insts[inst]
        master = self.masters[name]
        width, height = master.width, master.height
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = x * self.scale, y * self.scale
        return x0, y0, x0 + width, y0 + height

    def centre(self, inst):
        x0, y0, x1, y1 = self.box(inst)
        return (x0 + x1) / 2, (y0 + y1) / 2

    def net(self, inst, pin):
        return self.layout.pin_net.get((inst, pin))

    def driver(self, net):
        if net not in self.drivers:
            found = []
            for inst, pin in self.layout.nets.get(net, []):
                if inst == "PIN":
                    if self.layout.ports.get(pin) == "INPUT":
                        found.append((inst, pin))
                elif pin in self.master(inst).outputs():
                    found.append((inst, pin))
            self.drivers[net] = found
        return self.drivers[net]

    def loads(self, net, besides):
        return [(inst, pin) for inst, pin in self.layout.nets.get(net, []) if (inst, pin) != besides]

    def trace_back(self, net, clock_gates=False, limit=200):
        """Follows a net back through repeaters, and clock gates if asked, to a
        port. Gives (port or None, cells passed, inversions, message)."""
        path = []
        inversions = 0
        for _ in range(limit):
            drivers = self.driver(net)
            if len(drivers) != 1:
                return None, path, inversions, f"net {net} has {len(drivers)} drivers"
            inst, pin = drivers[0]
            if inst == "PIN":
                return pin, path, inversions, None
            family = self.family(inst)
            if clock_gates and CLOCK_GATE.match(family):
                source = "CLK"
            elif REPEATER.match(family):
                inputs = self.master(inst).inputs()
                if len(inputs) != 1:
                    return None, path, inversions, f"{inst} has {len(inputs)} inputs"
                source = inputs[0]
                inversions += bool(INVERTING.match(family))
            else:
                return None, path, inversions, f"reaches {inst} ({self.layout.insts[inst][0]})"
            path.append(inst)
            net = self.net(inst, source)
            if net is None:
                return None, path, inversions, f"input {source} of {inst} is open"
        return None, path, inversions, f"more than {limit} cells from net {net}"


# ----------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------

def subtract(intervals, cut_from, cut_to):
    kept = []
    for start, end in intervals:
        if cut_to <= start or cut_from >= end:
            kept.append((start, end))
            continue
        if start < cut_from:
            kept.append((start, cut_from))
        if cut_to < end:
            kept.append((cut_to, end))
    return kept


class Regions:
    """Outlines of the level's regions, from its rows and hard instances."""

    def __init__(self, design, level, partition):
        self.design = design
        self.level = level
        scale = design.scale
        self.site_rows = []
        for site, x, y, count_x, count_y, step_x, step_y in design.layout.rows:
            if site not in design.sites:
                raise InputError(f"row site {site} is in no LEF given")
            width, height = design.sites[site]
            self.site_width = width
            for row in range(count_y):
                row_y = (y + row * step_y) * scale
                start = x * scale + width / 2
                end = (x + (count_x - 1) * step_x) * scale + width / 2
                self.site_rows.append((row_y + height / 2, start, end))
        self.core = (min(start for _, start, _ in self.site_rows) - 0.5,
                     min(y for y, _, _ in self.site_rows) - 0.5,
                     max(end for _, _, end in self.site_rows) + 0.5,
                     max(y for y, _, _ in self.site_rows) + 0.5)
        self.hard = [design.box(inst) for inst, (master, *_) in design.layout.insts.items()
                     if design.masters[master].kind.startswith("BLOCK")]
        self.blocks = []
        if level == "adu_top":
            self.blocks = sorted(design.box(inst) for inst, (master, *_) in design.layout.insts.items()
                                 if master == partition)
            if not self.blocks:
                raise InputError(f"no instance of {partition} on the top, so its regions are unknown")
            self.block_y0 = min(box[1] for box in self.blocks)
            self.block_y1 = max(box[3] for box in self.blocks)

    def on_hard(self, x, y):
        return any(x0 <= x < x1 and y0 <= y < y1 for x0, y0, x1, y1 in self.hard)

    def of(self, x, y):
        x0, y0, x1, y1 = self.core
        if not (x0 <= x <= x1 and y0 <= y <= y1) or self.on_hard(x, y):
            return None
        if self.level != "adu_top":
            return "core"
        if y >= self.block_y1:
            return "band"
        if y < self.block_y0:
            return "strip"
        if x < self.blocks[0][0] or x >= self.blocks[-1][2]:
            return "end"
        return "chan"

    def intervals(self):
        """Site intervals (region, y, start, end), without hard instances."""
        found = []
        for y, start, end in self.site_rows:
            pieces = [(start, end)]
            for x0, y0, x1, y1 in self.hard:
                if y0 <= y < y1:
                    pieces = subtract(pieces, x0, x1)
            cuts = sorted({edge for box in self.blocks for edge in (box[0], box[2])})
            for piece_start, piece_end in pieces:
                edges = [piece_start] + [cut for cut in cuts if piece_start < cut < piece_end] + [piece_end]
                for left, right in zip(edges, edges[1:]):
                    region = self.of((left + right) / 2, y)
                    if region is not None:
                        found.append((region, y, left, right))
        return found


# ----------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------

def envelope(points, y):
    """Lower envelope over x of the squared distances from a row at y."""
    best = {}
    for px, py in points:
        cost = (py - y) ** 2
        if px not in best or cost < best[px]:
            best[px] = cost
    centres, costs, edges = [], [], []
    for q, cost in sorted(best.items()):
        while centres:
            s = ((cost + q * q) - (costs[-1] + centres[-1] ** 2)) / (2 * (q - centres[-1]))
            if s <= edges[-1]:
                centres.pop()
                costs.pop()
                edges.pop()
                continue
            break
        if centres:
            edges.append(s)
        else:
            edges.append(-math.inf)
        centres.append(q)
        costs.append(cost)
    return centres, costs, edges


def farthest(shape, start, end):
    """Largest distance to the nearest point over [start, end], and where."""
    centres, costs, edges = shape
    piece = bisect.bisect_right(edges, start) - 1
    candidates = [(start, piece)]
    piece += 1
    while piece < len(edges) and edges[piece] < end:
        candidates.append((edges[piece], piece))
        piece += 1
    candidates.append((end, piece - 1))
    worst, where = -1.0, start
    for x, index in candidates:
        value = (x - centres[index]) ** 2 + costs[index]
        if value > worst:
            worst, where = value, x
    return math.sqrt(worst), where


def reach(intervals, targets):
    """Per region and target set, the worst (distance, x, y) over its sites."""
    by_row = defaultdict(list)
    for region, y, start, end in intervals:
        by_row[y].append((region, start, end))
    worst = {}
    for name, points in targets.items():
        for y, pieces in by_row.items():
            if not points:
                for region, start, end in pieces:
                    worst[(region, name)] = (math.inf, start, y)
                continue
            shape = envelope(points, y)
            for region, start, end in pieces:
                distance, x = farthest(shape, start, end)
                if distance > worst.get((region, name), (-1.0,))[0]:
                    worst[(region, name)] = (distance, x, y)
    return worst


# ----------------------------------------------------------------------
# The check
# ----------------------------------------------------------------------

class Check:
    def __init__(self, design, level, table, eco):
        self.design = design
        self.level = level
        self.eco = eco
        self.lines = []
        self.problems = []
        self.partition = table.get("partition")
        self.expected = {name: value for name, value in table.items() if isinstance(value, dict)}
        for name, region in self.expected.items():
            if region.get("kind") not in MEMBERS:
                raise InputError(f"spare table: region {name} has no kind full or buffer")
            if name not in GEOMETRIC[level] and "near_cells" not in region:
                raise InputError(f"spare table: region {name} has neither an outline nor near_cells")
            if name not in GEOMETRIC[level] and ("group_reach" in region or "buffer_reach" in region):
                raise InputError(f"spare table: reach limit on {name}, which has no sites of its own")
        self.regions = Regions(design, level, self.partition)
        self.used = {}
        self.near_cells = {}

    def say(self, text=""):
        self.lines.append(text)

    def problem(self, text):
        self.problems.append(text)

    def table(self, header, rows):
        widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
        for row in [header] + rows:
            cells = [str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                     for column, (cell, width) in enumerate(zip(row, widths))]
            self.say("  " + "  ".join(cells).rstrip())

    # ------------------------------------------------------------------
    # Groups and counts
    # ------------------------------------------------------------------

    def collect(self):
        self.groups = {}
        for inst in self.design.layout.insts:
            if not inst.startswith("spare_"):
                continue
            match = SPARE_NAME.fullmatch(inst)
            if not match:
                self.problem(f"{inst}: name outside the spare convention")
                continue
            region, index, kind, copy, tie = match.groups()
            group = self.groups.setdefault(f"spare_{region}_{index}",
                                           {"region": region, "members": {}, "ties": {}})
            if tie:
                group["ties"][tie] = inst
            else:
                group["members"][f"{kind}_{copy}"] = inst

        for name, group in sorted(self.groups.items()):
            expected = self.expected.get(group["region"])
            if expected is None:
                self.problem(f"group {name}: region {group['region']} is not expected on {self.level}")
                continue
            wanted = MEMBERS[expected["kind"]]
            for member in wanted:
                if member not in group["members"]:
                    self.problem(f"group {name}: missing {member}")
            for member in sorted(set(group["members"]) - set(wanted)):
                self.problem(f"group {name}: unexpected member {member} in a {expected['kind']} group")
            for tie in TIES[expected["kind"]]:
                if tie not in group["ties"]:
                    self.problem(f"group {name}: missing tie cell {name}_{tie}")
            for tie in sorted(set(group["ties"]) - set(TIES[expected["kind"]])):
                self.problem(f"group {name}: unexpected tie cell {name}_{tie} in a {expected['kind']} group")
            for member, inst in sorted(group["members"].items()) + sorted(group["ties"].items()):
                kind = member.rsplit("_", 1)[0] if member not in TIE_NET else member
                master, x, y, orient, status = self.design.layout.insts[inst]
                if family_of(master) != FAMILY[kind]:
                    self.problem(f"{inst}: master {master} is not of the {FAMILY[kind]} family")
                if status != "FIXED":
                    self.problem(f"{inst}: placement status {status or 'none'}, expected FIXED")
            insts = [inst for inst in group["members"].values()]
            if insts:
                centres = [self.design.centre(inst) for inst in insts]
                group["centre"] = (sum(x for x, _ in centres) / len(centres),
                                   sum(y for _, y in centres) / len(centres))
                self.check_position(name, group, expected)

        if not self.groups:
            self.problem("no spare instances (names spare_*) on the layout")

    def check_position(self, name, group, expected):
        x, y = group["centre"]
        found = self.regions.of(x, y)
        if "near_cells" in expected:
            prefixes = tuple(expected["near_cells"])
            limit = expected.get("near_distance", 10.0)
            if prefixes not in self.near_cells:
                self.near_cells[prefixes] = [self.design.centre(inst) for inst in self.design.layout.insts
                                             if inst.startswith(prefixes)]
            cells = self.near_cells[prefixes]
            if not cells:
                self.problem(f"group {name}: no instance {' or '.join(p + '*' for p in prefixes)} on the layout")
                return
            nearest = min(math.hypot(x - cx, y - cy) for cx, cy in cells)
            if found is None or nearest > limit:
                self.problem(f"group {name} at ({x:.2f}, {y:.2f}) lies {nearest:.1f} um from the nearest "
                             f"{' or '.join(p + '*' for p in prefixes)} instance, at most {limit:g}")
        elif found != group["region"]:
            self.problem(f"group {name} at ({x:.2f}, {y:.2f}) lies in {found or 'no region'}, "
                         f"not in {group['region']}")

    def report_counts(self):
        self.say("1. Groups and spare flops by region")
        rows = []
        for region, expected in self.expected.items():
            groups = [group for group in self.groups.values() if group["region"] == region]
            clocks = Counter(self.flop_clock.get(group["members"].get("flop_0"))
                             for group in groups if "flop_0" in group["members"])
            wanted = expected.get("flop_clocks", {})
            if len(groups) != expected["groups"]:
                self.problem(f"region {region}: {len(groups)} groups, expected {expected['groups']}")
            for clock, count in wanted.items():
                least, most = (count, count) if isinstance(count, int) else count
                if not least <= clocks.get(clock, 0) <= most:
                    self.problem(f"region {region}: {clocks.get(clock, 0)} flops on {clock}, "
                                 f"expected {least if least == most else f'{least} to {most}'}")
            for clock in clocks:
                if clock not in wanted:
                    self.problem(f"region {region}: {clocks[clock]} flops on {clock or 'no clock'}, expected none")
            found_text = ", ".join(f"{clock} {count}" for clock, count in sorted(clocks.items(), key=str)) or "-"
            wanted_text = ", ".join(f"{clock} {count if isinstance(count, int) else '%d..%d' % tuple(count)}"
                                    for clock, count in wanted.items()) or "-"
            rows.append([region, expected["kind"], len(groups), expected["groups"], found_text, wanted_text])
        self.table(["region", "kind", "groups", "expected", "flops", "expected"], rows)
        self.say()

        self.say("2. Spare cells by type and region (found/expected where they differ)")
        rows = []
        for region, expected in self.expected.items():
            counts = Counter()
            for group in self.groups.values():
                if group["region"] == region:
                    counts.update(member.rsplit("_", 1)[0] for member in group["members"])
                    counts.update(group["ties"].keys())
            wanted = Counter(member.rsplit("_", 1)[0] for member in MEMBERS[expected["kind"]])
            wanted.update(TIES[expected["kind"]])
            row = [region]
            for kind in TYPES + list(TIE_NET):
                found, want = counts.get(kind, 0), wanted.get(kind, 0) * expected["groups"]
                row.append(found if found == want else f"{found}/{want}")
            rows.append(row)
        self.table(["region"] + TYPES + list(TIE_NET), rows)
        self.say()

    # ------------------------------------------------------------------
    # Ties and open outputs
    # ------------------------------------------------------------------

    def check_connections(self):
        design = self.design
        for name, group in sorted(self.groups.items()):
            allowed = {}
            for tie, inst in group["ties"].items():
                tie_net = name + TIE_NET[tie]
                allowed[tie_net] = set()
                for pin in design.master(inst).outputs():
                    allowed[tie_net].add((inst, pin))
                    net = design.net(inst, pin)
                    if net != tie_net:
                        self.problem(f"{inst}: output {pin} on {net or 'no net'}, not on {tie_net}")
                if tie_net not in design.layout.nets:
                    self.problem(f"group {name}: no net {tie_net}")

            for member, inst in sorted(group["members"].items()):
                kind = member.rsplit("_", 1)[0]
                master = design.master(inst)
                tie_net = name + TIE_NET["tiehi" if kind in HIGH_INPUTS else "tielo"]
                used = []
                for pin in ["D"] if kind == "flop" else master.inputs():
                    allowed.setdefault(tie_net, set()).add((inst, pin))
                    net = design.net(inst, pin)
                    if net != tie_net:
                        where = f"on net {net}" if net else "floating"
                        used.append(f"input {pin} {where}, not on {tie_net}")
                if kind == "flop":
                    net = design.net(inst, "QN")
                    for load, pin in design.loads(net, (inst, "QN")) if net else []:
                        on_chain = (load == "PIN" and pin.startswith("scan_out")) or \
                                   (load != "PIN" and (pin == "SI" or REPEATER.match(design.family(load))))
                        if not on_chain:
                            used.append(f"output QN loads {load} {pin}")
                else:
                    for pin in master.outputs():
                        net = design.net(inst, pin)
                        loads = design.loads(net, (inst, pin)) if net else []
                        if loads:
                            used.append(f"output {pin} loads {len(loads)} pin{'s' if len(loads) > 1 else ''} "
                                        f"on net {net}")
                if used:
                    self.used[inst] = (group["region"], kind, used)
                    if not self.eco:
                        for text in used:
                            self.problem(f"{inst}: {text}")

            # A tie net holds its tie cell and the group's own inputs only
            for tie_net, pins in sorted(allowed.items()):
                for inst, pin in design.layout.nets.get(tie_net, []):
                    if (inst, pin) in pins:
                        continue
                    if inst != "PIN" and pin in design.master(inst).outputs():
                        self.problem(f"{tie_net}: driven also by {inst} {pin}")
                    elif self.eco:
                        self.used[f"{tie_net} to {inst} {pin}"] = (group["region"], "tie", ["tie net load"])
                    else:
                        self.problem(f"{tie_net}: also loads {inst} {pin}")

    # ------------------------------------------------------------------
    # Spare flops: clock, scan enable and chain
    # ------------------------------------------------------------------

    def clock_of(self, inst):
        net = self.design.net(inst, "CLK")
        if net is None:
            return None, "CLK open"
        if net not in self.clock_memo:
            port, path, inversions, message = self.design.trace_back(net, clock_gates=True)
            self.clock_memo[net] = (port, message or f"{len(path)} cells")
        return self.clock_memo[net]

    def trace_chains(self):
        design = self.design
        self.chains = []
        self.flop_chain = {}
        through_blocks = 0
        for port, net in sorted(self.design.port_net.items()):
            if not port.startswith("scan_out"):
                continue
            flops = []
            start = message = None
            for _ in range(4 * CHAIN_LIMIT + 1000):
                drivers = design.driver(net)
                if len(drivers) != 1:
                    message = f"net {net} has {len(drivers)} drivers"
                    break
                inst, pin = drivers[0]
                if inst == "PIN":
                    if pin.startswith("scan_in"):
                        start = pin
                    else:
                        message = f"reaches port {pin}"
                    break
                master = design.layout.insts[inst][0]
                family = family_of(master)
                if master == self.partition:
                    message = "through a partition"
                    break
                if FLOP.match(family):
                    flops.append(inst)
                    net = design.net(inst, "SI")
                elif REPEATER.match(family):
                    net = design.net(inst, design.master(inst).inputs()[0])
                else:
                    message = f"reaches {inst} ({master})"
                    break
                if net is None:
                    message = f"open scan input at {inst}"
                    break
            if message == "through a partition":
                through_blocks += 1
                continue
            if start is None:
                self.problem(f"chain to {port}: {message or 'does not end'}")
                continue
            chain = {"in": start, "out": port, "flops": flops[::-1]}
            self.chains.append(chain)
            for flop in flops:
                self.flop_chain[flop] = chain
        self.chains_through_blocks = through_blocks

    def check_flops(self):
        design = self.design
        self.clock_memo = {}
        self.flop_clock = {}
        self.trace_chains()
        ordinary = [(design.centre(inst), inst) for inst, (master, *_) in design.layout.insts.items()
                    if FLOP.match(family_of(master)) and not inst.startswith("spare_")]
        self.flop_rows = []
        for name, group in sorted(self.groups.items()):
            inst = group["members"].get("flop_0")
            if inst is None:
                continue
            expected = self.expected.get(group["region"], {})
            clock, path = self.clock_of(inst)
            self.flop_clock[inst] = clock
            if clock is None:
                self.problem(f"{inst}: clock not traced to a port, {path}")

            x, y = design.centre(inst)
            nearest = heapq.nsmallest(NEIGHBOURS, ordinary,
                                      key=lambda item: (item[0][0] - x) ** 2 + (item[0][1] - y) ** 2)
            around = Counter(self.clock_of(other)[0] for _, other in nearest)
            majority, votes = around.most_common(1)[0] if around else (None, 0)
            if majority is None or votes * 2 <= len(nearest):
                self.problem(f"{inst}: no clock holds most of its {len(nearest)} nearest flops ({dict(around)})")
            elif clock != majority:
                self.problem(f"{inst}: clocked by {clock}, its {len(nearest)} nearest flops mostly by {majority}")
            at = expected.get("flop_at", {}).get(clock)
            at_text = "-"
            if at:
                limit = expected.get("near_distance", 10.0)
                mates = [math.hypot(ox - x, oy - y) for (ox, oy), other in ordinary
                         if other.startswith(at) and self.clock_of(other)[0] == clock]
                distance = min(mates, default=math.inf)
                at_text = f"{at}* {distance:.1f} um"
                if distance > limit:
                    self.problem(f"{inst}: {distance:.1f} um from the nearest {clock} flop of {at}*, "
                                 f"at most {limit:g}")

            net = design.net(inst, "SE")
            if net is None:
                enable, se_text = None, "open"
            else:
                enable, _, inversions, message = design.trace_back(net)
                se_text = message or ("inverted" if inversions % 2 else "ok")
                if enable != "scan_en" or inversions % 2:
                    enable = None
            if enable is None:
                self.problem(f"{inst}: SE not on the scan_en tree ({se_text})")

            chain = self.flop_chain.get(inst)
            if chain is None:
                chain_text = "none"
                self.problem(f"{inst}: on no chain between scan_in and scan_out ports")
            else:
                chain_clocks = Counter(self.clock_of(flop)[0] for flop in chain["flops"]
                                       if not flop.startswith("spare_"))
                chain_clock = chain_clocks.most_common(1)[0][0] if chain_clocks else clock
                chain_text = f"{chain['in']} -> {chain['out']}, {len(chain['flops'])}"
                if chain_clock != clock:
                    self.problem(f"{inst}: on the chain to {chain['out']}, which is mostly on {chain_clock}, "
                                 f"not {clock}")
            self.flop_rows.append([inst, clock or "-", path, f"{majority} {votes}/{len(nearest)}", at_text,
                                   se_text, chain_text])

        for chain in self.chains:
            if len(chain["flops"]) > CHAIN_LIMIT:
                self.problem(f"chain {chain['in']} -> {chain['out']}: {len(chain['flops'])} flops, "
                             f"at most {CHAIN_LIMIT}")
        if not self.chains:
            self.problem("no scan chain traced from a scan_out port to a scan_in port")

    def report_flops(self):
        self.say("4. Spare flops (clock traced to its port; the clock of its nearest flops; chain by ports)")
        if self.flop_rows:
            self.table(["flop", "clock", "tree", "nearest flops", "at", "SE", "chain, flops"], self.flop_rows)
        else:
            self.say("  none")
        self.say()

        longest = max((len(chain["flops"]) for chain in self.chains), default=0)
        with_spares = sum(any(flop.startswith("spare_") for flop in chain["flops"]) for chain in self.chains)
        self.say(f"5. Scan chains: {len(self.chains)} traced at this level, {with_spares} with spare flops, "
                 f"longest {longest} flops (limit {CHAIN_LIMIT})"
                 + (f"; {self.chains_through_blocks} pass through partitions and are not traced"
                    if self.chains_through_blocks else ""))
        self.say()

    # ------------------------------------------------------------------
    # Reach
    # ------------------------------------------------------------------

    def check_reach(self):
        targets = {"group": [], **{kind: [] for kind in TYPES}}
        for name, group in self.groups.items():
            expected = self.expected.get(group["region"], {})
            if expected.get("kind") == "full" and "centre" in group:
                targets["group"].append(group["centre"])
            for member, inst in group["members"].items():
                targets[member.rsplit("_", 1)[0]].append(self.design.centre(inst))
        intervals = self.regions.intervals()
        worst = reach(intervals, targets)

        self.say("3. Reach in um: the largest distance from a standard-cell site centre of the region to")
        self.say("   the nearest spare cell centre, Euclidean, exact along each row; 'group' is the")
        self.say("   centre of a full group's members; a figure past its limit is marked '!'")
        limits = {}
        for region, expected in self.expected.items():
            if "group_reach" in expected:
                limits[(region, "group")] = expected["group_reach"]
            if "buffer_reach" in expected:
                limits[(region, "buf")] = expected["buffer_reach"]
                limits[(region, "inv")] = expected["buffer_reach"]
        rows = []
        for region in GEOMETRIC[self.level]:
            sites = sum(int(round((end - start) / self.regions.site_width)) + 1
                        for name, _, start, end in intervals if name == region)
            row = [region, sites]
            for name in targets:
                if (region, name) not in worst:
                    row.append("-")
                    continue
                distance, x, y = worst[(region, name)]
                text = "none" if math.isinf(distance) else f"{distance:.1f}"
                limit = limits.get((region, name))
                if limit is not None:
                    if distance > limit:
                        text += "!"
                        self.problem(f"reach {region} {name}: {distance:.1f} um at site ({x:.2f}, {y:.2f}), "
                                     f"at most {limit:g}")
                row.append(text)
            rows.append(row)
        self.table(["region", "sites"] + list(targets), rows)
        self.say("   limits: " + ", ".join(f"{name} <= {limit:g} in {region}"
                                          for (region, name), limit in limits.items()))
        for (region, name), limit in limits.items():
            if (region, name) in worst:
                distance, x, y = worst[(region, name)]
                self.say(f"   {region} {name}: farthest site at ({x:.2f}, {y:.2f}), {distance:.2f} um")
            else:
                self.problem(f"reach {region} {name}: the region has no sites")
        self.say()

    # ------------------------------------------------------------------
    # Spares used by a change
    # ------------------------------------------------------------------

    def report_used(self):
        self.say("6. Spares used by the change (input off its tie net, or an output with a load)")
        totals = Counter()
        for group in self.groups.values():
            for member in group["members"]:
                totals[(group["region"], member.rsplit("_", 1)[0])] += 1
        used = Counter((region, kind) for region, kind, _ in self.used.values() if kind != "tie")
        rows = []
        for region in self.expected:
            row = [region]
            for kind in TYPES:
                total = totals.get((region, kind), 0)
                taken = used.get((region, kind), 0)
                row.append(f"{taken}/{total - taken}" if total else "-")
            rows.append(row)
        self.say("   used/left")
        self.table(["region"] + TYPES, rows)
        for inst, (region, kind, reasons) in sorted(self.used.items()):
            self.say(f"   {inst}: {'; '.join(reasons)}")
        self.say()


def main():
    parser = argparse.ArgumentParser(description="Checks the spare cell groups of a level's DEF.")
    parser.add_argument("level", choices=sorted(GEOMETRIC))
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, technology and cells")
    parser.add_argument("--table", default=str(TABLE), help="expected groups by region")
    parser.add_argument("--eco", action="store_true", help="a layout changed in metal that uses spares")
    parser.add_argument("--report", help="also write the report to this file")
    args = parser.parse_args()

    lines = []
    try:
        started = time.time()
        try:
            tables = tomllib.loads(Path(args.table).read_text())
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise InputError(f"cannot read the spare table {args.table}: {error}")
        if args.level not in tables:
            raise InputError(f"the spare table {args.table} has no level {args.level}")
        if not args.lef:
            raise InputError("no LEF given")
        masters, sites = read_lefs(args.lef)
        layout = read_def(args.def_file)
        if layout.design != args.level:
            raise InputError(f"{args.def_file} holds design {layout.design}, not {args.level}")
        design = Design(layout, masters, sites)
        check = Check(design, args.level, tables[args.level], args.eco)
        check.say(f"check-spares {args.level}: {args.def_file} ({'changed' if args.eco else 'base'} layout)")
        check.say(f"read {len(layout.insts):,} components, {len(layout.nets):,} nets and "
                  f"{len(check.regions.site_rows):,} rows in {time.time() - started:.1f} s")
        check.say()
        check.collect()
        check.check_connections()
        check.check_flops()
        check.report_counts()
        check.check_reach()
        check.report_flops()
        if args.eco:
            check.report_used()
        check.say("dont_touch is not held in a DEF and is not checked here.")
        lines = check.lines
        problems = check.problems
    except InputError as error:
        lines.append(f"check-spares {args.level}: cannot check, {error}")
        print("\n".join(lines))
        if args.report:
            Path(args.report).write_text("\n".join(lines) + "\n")
        return 2

    if problems:
        lines.append("")
        lines.append("Problems")
        lines.extend(f"  FAIL {text}" for text in problems)
    lines.append("")
    lines.append(f"check-spares {args.level}: " + (f"FAIL ({len(problems)} problem{'s' if len(problems) > 1 else ''})" if problems else "PASS"))
    print("\n".join(lines))
    if args.report:
        Path(args.report).write_text("\n".join(lines) + "\n")
    return 1 if problems else 0


if __name__ == "__main__":
    # A crash exits 3, so that it never passes for a found fault (1)
    try:
        sys.exit(main())
    except Exception:
        import traceback
        traceback.print_exc()
        sys.exit(3)
