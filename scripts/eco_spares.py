#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_spares.py   Changed cones mapped onto free spare cells
# ----------------------------------------------------------------------
"""
Each cell of the cones Tcl of eco_cones.py is given a free spare of the
routed DEF that can serve it: one of the same kind, or for NAND2 and NOR2
a bigger gate whose extra inputs stay on their ties, where the Liberty
functions show that exact; a flop goes onto a spare flop on the tree of
its own clock. The exit status is 0 on a fit, 1 when the cones do not
fit the spares and 2 on bad input. The Tcl file is written on exit 0
only, and the report in every case.

    # eco_spares cones sha256 <hex> def sha256 <hex>
    set eco_spare_cells {
      {CONE_CELL CONE_MASTER SPARE SPARE_MASTER {SPARE_PIN NETREF ...}}
    }
    set eco_spare_lifted {
      {SPARE PIN TIE_NET}
    }
    set eco_spare_driven {
      {SPARE PIN NET}
    }
    set eco_spare_endpoint_ties {
      {KIND NAME PIN {net TIE_NET}}
    }
    set eco_spare_counts {cells N lifted N driven N}

A NETREF is one of eco_cones' netrefs, and a constant becomes the net of
the tie cell of the spare's own group, {net GROUP_tie} or {net
GROUP_tie_hi}. eco_spare_lifted lists the spare inputs that leave their
tie net. eco_spare_driven lists spare outputs that already drive a net of
the base (the scan chain of a spare flop), which the cone net then joins.
"""

import argparse
import fnmatch
import gzip
import hashlib
import heapq
import itertools
import os
import re
import sys
import traceback
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_cones import (EcoError, evaluate, function_pins, natural_key, parse_function,  # noqa: E402
                       read_liberty, register_name, state_polarity)

SPARE_NAME = re.compile(r"(spare_([a-z]+)_(\d+))_([a-z0-9]+)_(\d+)$")
TIE_NAME = re.compile(r"(spare_[a-z]+_\d+)_tie(lo|hi)$")
FAMILY = re.compile(r"([A-Z][A-Z0-9]*?)x(?:\d|p\d)")

# Gates that may stand for a smaller one once their extra inputs wait at
# the right tie value. Each pairing is still proved on the Liberty
# functions with the spare's own tie values before it is used.
SERVES = {"NAND2": ("NAND2", "NAND3", "AOI22"), "NOR2": ("NOR2", "NOR3", "OAI22")}

# A bigger gate counts this much farther than one of the cell's own kind,
# so that a group gives its NAND2 before its NAND3 or AOI22.
SUBSTITUTE_PENALTY_UM = 5.0
REFINE_PASSES = 20


def family_of(master):
    match = FAMILY.match(master)
    return match.group(1) if match else master


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def median_point(points):
    xs = sorted(point[0] for point in points)
    ys = sorted(point[1] for point in points)
    middle = len(points) // 2
    if len(points) % 2:
        return xs[middle], ys[middle]
    return (xs[middle - 1] + xs[middle]) / 2.0, (ys[middle - 1] + ys[middle]) / 2.0


# ----------------------------------------------------------------------
# Cones Tcl
# ----------------------------------------------------------------------

def tcl_words(text, source):
    """Words of a Tcl list or script of plain and braced words"""
    words = []
    index = 0
    while True:
        while index < len(text) and text[index].isspace():
            index += 1
        if index >= len(text):
            return words
        if text[index] == "{":
            depth = 0
            start = index + 1
            while True:
                if index >= len(text):
                    raise EcoError("%s: unbalanced braces" % source)
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                elif text[index] == "\\":
                    raise EcoError("%s: backslash in a braced word" % source)
                index += 1
            words.append(text[start:index])
            index += 1
            if index < len(text) and not text[index].isspace():
                raise EcoError("%s: text after a closing brace" % source)
            continue
        start = index
        while index < len(text) and not text[index].isspace():
            index += 1
        word = text[start:index]
        if re.search(r'[{}"\\]', word):
            raise EcoError("%s: cannot read the word '%s'" % (source, word))
        words.append(word)


NETREF_SIZES = {"cone": 1, "register": 2, "port": 1, "block": 2, "const": 1, "net": 1}


def netref(text, source):
    words = tcl_words(text, source)
    if not words or words[0] not in NETREF_SIZES or len(words) != NETREF_SIZES[words[0]] + 1:
        raise EcoError("%s: unknown netref {%s}" % (source, text))
    if words[0] == "cone" and not words[1].isdigit():
        raise EcoError("%s: cone net {%s} is not a number" % (source, text))
    if words[0] == "const" and words[1] not in ("0", "1"):
        raise EcoError("%s: constant {%s}" % (source, text))
    return tuple(words)


def read_cones(path):
    if not os.path.isfile(path):
        raise EcoError("cones file %s not found" % path)
    with open(path) as handle:
        lines = [line for line in handle if not line.lstrip().startswith("#")]
    words = tcl_words("".join(lines), path)
    if len(words) % 3:
        raise EcoError("%s: not a sequence of set commands" % path)
    variables = {}
    for index in range(0, len(words), 3):
        if words[index] != "set":
            raise EcoError("%s: command '%s' where set was expected" % (path, words[index]))
        variables[words[index + 1]] = words[index + 2]
    for name in ("eco_cells", "eco_endpoints"):
        if name not in variables:
            raise EcoError("%s: no %s" % (path, name))

    cells = []
    for entry in tcl_words(variables["eco_cells"], path):
        fields = tcl_words(entry, path)
        if len(fields) != 3:
            raise EcoError("%s: cell entry {%s}" % (path, entry))
        pairs = tcl_words(fields[2], path)
        if len(pairs) % 2:
            raise EcoError("%s: odd pin list of %s" % (path, fields[0]))
        pins = {}
        for index in range(0, len(pairs), 2):
            pins[pairs[index]] = netref(pairs[index + 1], path)
        cells.append({"name": fields[0], "master": fields[1], "pins": pins})
    if not cells:
        raise EcoError("%s: eco_cells is empty" % path)
    names = Counter(cell["name"] for cell in cells)
    for name, count in names.items():
        if count > 1:
            raise EcoError("%s: cell %s is listed %d times" % (path, name, count))

    endpoints = []
    for entry in tcl_words(variables["eco_endpoints"], path):
        fields = tcl_words(entry, path)
        if len(fields) != 4 or fields[0] not in ("register", "port", "block"):
            raise EcoError("%s: endpoint entry {%s}" % (path, entry))
        endpoints.append({"kind": fields[0], "name": fields[1], "pin": fields[2],
                          "net": netref(fields[3], path)})
    return cells, endpoints


# ----------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------

class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.directions = {}
        self.boxes = {}


def read_lef(paths, macros):
    for path in paths:
        if not os.path.isfile(path):
            raise EcoError("LEF %s not found" % path)
        macro = pin = None
        in_port = in_obs = False
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                key = words[0]
                if macro is None:
                    if key == "MACRO" and len(words) > 1:
                        macro = Macro(words[1])
                    continue
                if in_obs:
                    in_obs = key != "END"
                    continue
                if pin is not None:
                    if key == "DIRECTION":
                        macro.directions[pin] = words[1]
                    elif key == "PORT":
                        in_port = True
                    elif key == "RECT" and in_port:
                        numbers = [float(word) for word in words[1:] if re.match(r"-?[\d.]+$", word)]
                        if len(numbers) < 4:
                            raise EcoError("%s: RECT of pin %s of %s" % (path, pin, macro.name))
                        box = macro.boxes.get(pin)
                        x0, y0, x1, y1 = numbers[-4:]
                        macro.boxes[pin] = (x0, y0, x1, y1) if box is None else (
                            min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1))
                    elif key == "END":
                        if len(words) > 1 and words[1] == pin:
                            pin = None
                        in_port = False
                    continue
                if key == "SIZE":
                    macro.size = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    pin = words[1]
                elif key == "OBS":
                    in_obs = True
                elif key == "END" and len(words) > 1 and words[1] == macro.name:
                    if macro.size is None:
                        raise EcoError("%s: macro %s has no SIZE" % (path, macro.name))
                    macros.setdefault(macro.name, macro)
                    macro = None
        if macro is not None:
            raise EcoError("%s: macro %s is not closed" % (path, macro.name))
    return macros


# ----------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------

PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
LAYER_BOX = re.compile(r"\+\s*LAYER\s+\S+\s*(?:MASK\s+\d+\s*)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class Layout:
    def __init__(self):
        self.units = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.connections = defaultdict(dict)


def def_statements(handle, path):
    """Sections and their statements, one string a statement.

    Only the part of a net before its first '+' is kept, so that routed
    wiring is never held in memory."""
    section = None
    statement = None
    cut = False
    for line in handle:
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        if statement is None:
            words = text.split()
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                    continue
                yield None, text
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if not text.startswith("-"):
                raise EcoError("%s: %s statement starts with '%s'" % (path, section, words[0]))
            statement = []
            cut = False
        if not cut:
            part = text
            if section in ("NETS", "SPECIALNETS") and "+" in text:
                part = text[:text.index("+")]
                cut = True
            statement.append(part)
        if text.endswith(";"):
            yield section, " ".join(statement).rstrip(";")
            statement = None
    if section is not None or statement is not None:
        raise EcoError("%s: file ends inside %s" % (path, section))


def read_def(path):
    if not os.path.isfile(path):
        raise EcoError("DEF %s not found" % path)
    layout = Layout()
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        for section, text in def_statements(handle, path):
            if section is None:
                match = re.match(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
                if match:
                    layout.units = int(match.group(1))
                continue
            words = text.split()
            if section == "COMPONENTS":
                if len(words) < 3:
                    raise EcoError("%s: component '%s'" % (path, text))
                match = PLACEMENT.search(text)
                place = (int(match.group(2)), int(match.group(3)), match.group(4)) if match else None
                layout.components[unescape(words[1])] = (words[2], place)
            elif section == "PINS":
                name = unescape(words[1])
                net = re.search(r"\+\s*NET\s+(\S+)", text)
                direction = re.search(r"\+\s*DIRECTION\s+(\w+)", text)
                match = PLACEMENT.search(text)
                box = LAYER_BOX.search(text)
                point = None
                if match:
                    point = (int(match.group(2)), int(match.group(3)))
                    if box and match.group(4) == "N":
                        point = (point[0] + (int(box.group(1)) + int(box.group(3))) / 2.0,
                                 point[1] + (int(box.group(2)) + int(box.group(4))) / 2.0)
                layout.pins[name] = {"net": unescape(net.group(1)) if net else None,
                                     "direction": direction.group(1) if direction else None,
                                     "point": point}
            elif section == "NETS":
                name = unescape(words[1])
                pins = []
                for component, pin in CONNECTION.findall(text):
                    component, pin = unescape(component), unescape(pin)
                    pins.append((component, pin))
                    if component != "PIN":
                        layout.connections[component][pin] = name
                layout.nets[name] = pins
    if layout.units is None:
        raise EcoError("%s: no UNITS DISTANCE MICRONS" % path)
    if not layout.components:
        raise EcoError("%s: no components" % path)
    return layout


ORIENTATIONS = {
    "N": lambda x, y, w, h: (x, y),
    "S": lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
    "W": lambda x, y, w, h: (h - y, x),
    "E": lambda x, y, w, h: (y, w - x),
    "FW": lambda x, y, w, h: (y, x),
    "FE": lambda x, y, w, h: (h - y, w - x),
}


class Places:
    """Positions in um of components, their pins and top pins"""

    def __init__(self, layout, macros):
        self.layout = layout
        self.macros = macros
        self.scale = 1.0 / layout.units

    def macro(self, component):
        master = self.layout.components[component][0]
        if master not in self.macros:
            raise EcoError("no LEF macro %s for component %s" % (master, component))
        return self.macros[master]

    def pin(self, component, pin=None):
        master, place = self.layout.components[component]
        if place is None:
            raise EcoError("component %s is not placed" % component)
        macro = self.macro(component)
        width, height = macro.size
        box = macro.boxes.get(pin) if pin is not None else None
        local = ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0) if box else (width / 2.0, height / 2.0)
        if place[2] not in ORIENTATIONS:
            raise EcoError("component %s has orientation %s" % (component, place[2]))
        dx, dy = ORIENTATIONS[place[2]](local[0], local[1], width, height)
        return place[0] * self.scale + dx, place[1] * self.scale + dy

    def top_pin(self, name):
        entry = self.layout.pins.get(name)
        if entry is None or entry["point"] is None:
            raise EcoError("top pin %s is not in the DEF or not placed" % name)
        return entry["point"][0] * self.scale, entry["point"][1] * self.scale

    def net_points(self, net):
        if net not in self.layout.nets:
            raise EcoError("net %s is not in the DEF" % net)
        points = []
        for component, pin in self.layout.nets[net]:
            points.append(self.top_pin(pin) if component == "PIN" else self.pin(component, pin))
        if not points:
            raise EcoError("net %s has no pins" % net)
        return points


# ----------------------------------------------------------------------
# Spares of the base
# ----------------------------------------------------------------------

def net_constant(layout, library, net):
    """0 or 1 when a tie cell drives the net, else None"""
    for component, pin in layout.nets.get(net, []):
        if component == "PIN":
            continue
        cell = library.get(layout.components[component][0])
        if cell is None or cell.inputs or pin not in cell.outputs:
            continue
        tree = parse_function(cell.outputs[pin] or "")
        if tree[0] == "const":
            return 1 if tree[1] else 0
    return None


def clock_root(layout, macros, net, start):
    """Top pin at the root of the clock net, through buffers and inverters"""
    for _ in range(64):
        drivers = []
        for component, pin in layout.nets.get(net, []):
            if component == "PIN":
                if layout.pins[pin]["direction"] == "INPUT":
                    drivers.append(("PIN", pin))
            else:
                macro = macros.get(layout.components[component][0])
                if macro is None:
                    raise EcoError("no LEF macro %s on clock net %s" % (layout.components[component][0], net))
                if macro.directions.get(pin) == "OUTPUT":
                    drivers.append((component, pin))
        if len(drivers) != 1:
            raise EcoError("clock net %s of %s has %d drivers" % (net, start, len(drivers)))
        component, pin = drivers[0]
        if component == "PIN":
            return pin
        macro = macros[layout.components[component][0]]
        inputs = [name for name, direction in macro.directions.items()
                  if direction == "INPUT" and name in layout.connections[component]]
        if len(inputs) > 1:
            inputs = [name for name in inputs if name == "CLK"]
        if len(inputs) != 1:
            raise EcoError("clock of %s: cannot follow through %s" % (start, component))
        net = layout.connections[component][inputs[0]]
    raise EcoError("clock of %s: no top pin within 64 cells" % start)


def read_spares(layout, library, macros, places):
    spares = {}
    groups = defaultdict(lambda: {"ties": {}, "members": [], "points": []})
    used = []
    for name, (master, place) in layout.components.items():
        match = SPARE_NAME.match(name)
        if match is None:
            continue
        group, region = match.group(1), match.group(2)
        cell = library.get(master)
        if cell is None:
            raise EcoError("spare %s: cell %s is in no Liberty file" % (name, master))
        point = places.pin(name)
        groups[group]["members"].append(name)
        groups[group]["points"].append(point)
        nets = layout.connections.get(name, {})
        waiting = {}
        reason = None
        clock = None
        if cell.sequential:
            polarity = state_polarity(cell)
            if polarity is None:
                raise EcoError("spare %s: cannot tell the data pin of %s" % (name, master))
            data = polarity[0]
            value = net_constant(layout, library, nets.get(data))
            if value is None:
                reason = "data pin %s on %s" % (data, nets.get(data) or "no net")
            clocked_on = function_pins(parse_function(cell.sequential.get("clocked_on") or "0"))
            if len(clocked_on) != 1 or nets.get(next(iter(clocked_on))) is None:
                raise EcoError("spare flop %s has no clock net" % name)
            clock = clock_root(layout, macros, nets[next(iter(clocked_on))], name)
        else:
            for pin in cell.inputs:
                value = net_constant(layout, library, nets.get(pin))
                if value is None:
                    reason = "input %s on %s" % (pin, nets.get(pin) or "no net")
                    break
                waiting[pin] = value
            for pin in cell.outputs:
                if nets.get(pin) is not None and reason is None:
                    reason = "output %s drives %s" % (pin, nets[pin])
        if reason:
            used.append((name, reason))
            continue
        spares[name] = {"name": name, "master": master, "group": group, "region": region,
                        "point": point, "waiting": waiting, "clock": clock, "nets": nets}
    for name, (master, place) in layout.components.items():
        match = TIE_NAME.match(name)
        if match is None or match.group(1) not in groups:
            continue
        cell = library.get(master)
        if cell is None or cell.inputs or len(cell.outputs) != 1:
            raise EcoError("tie cell %s of %s is no tie cell" % (name, master))
        pin = next(iter(cell.outputs))
        net = layout.connections.get(name, {}).get(pin)
        value = net_constant(layout, library, net)
        if value is not None:
            groups[match.group(1)]["ties"][value] = net
    if not spares and not used:
        raise EcoError("the DEF holds no spare cells")
    return spares, groups, used


# ----------------------------------------------------------------------
# Which spare can serve which cell
# ----------------------------------------------------------------------

def single_output(cell):
    if len(cell.outputs) != 1:
        raise EcoError("cell %s has %d outputs" % (cell.name, len(cell.outputs)))
    pin = next(iter(cell.outputs))
    return pin, parse_function(cell.outputs[pin] or "")


def gate_map(cone, spare, inputs, waiting):
    """Spare pin of each cone input, with the other spare inputs on their ties"""
    cone_pin, cone_tree = single_output(cone)
    spare_pin, spare_tree = single_output(spare)
    count = len(inputs)
    if count > len(spare.inputs):
        return None
    mask = (1 << (1 << count)) - 1
    patterns = {}
    for index, pin in enumerate(inputs):
        patterns[pin] = sum(1 << number for number in range(1 << count) if number >> index & 1)
    values = {pin: patterns[pin] for pin in cone.inputs if pin in patterns}
    if function_pins(cone_tree) - set(values):
        return None
    target = evaluate(cone_tree, values, mask)
    for chosen in itertools.permutations(spare.inputs, count):
        spare_values = {pin: (mask if waiting[pin] else 0) for pin in spare.inputs
                        if pin not in chosen}
        spare_values.update({pin: patterns[inputs[index]] for index, pin in enumerate(chosen)})
        if evaluate(spare_tree, spare_values, mask) == target:
            pins = dict(zip(inputs, chosen))
            pins[cone_pin] = spare_pin
            return pins
    return None


def stored_relation(cell, pin):
    """Whether an output of a flop gives its stored data (False) or the complement (True)"""
    data, inverted = state_polarity(cell)
    first, second = cell.sequential["variables"]
    tree = parse_function(cell.outputs[pin] or "")
    values = {first: 0b01 ^ (0b11 if inverted else 0), second: 0b10 ^ (0b11 if inverted else 0)}
    result = evaluate(tree, values, 0b11)
    if result == 0b01:
        return False
    if result == 0b10:
        return True
    return None


def flop_map(cone, spare, used_pins):
    """Spare pin of each cone pin of a flop, the clock left out"""
    cone_polarity = state_polarity(cone)
    spare_polarity = state_polarity(spare)
    if cone_polarity is None or spare_polarity is None:
        return None
    clocks = function_pins(parse_function(cone.sequential.get("clocked_on") or "0"))
    pins = {}
    for pin in used_pins:
        if pin in clocks:
            continue
        if pin == cone_polarity[0]:
            pins[pin] = spare_polarity[0]
        elif pin in cone.outputs:
            relation = stored_relation(cone, pin)
            matches = [name for name in spare.outputs if stored_relation(spare, name) == relation]
            if relation is None or not matches:
                return None
            pins[pin] = pin if pin in matches else matches[0]
        else:
            return None
    return pins


class Servers:
    """Pin maps of cone cells onto spares, proved once for each pairing"""

    def __init__(self, library):
        self.library = library
        self.memo = {}

    def pins(self, cone_cell, spare):
        cone = self.library[cone_cell["master"]]
        target = self.library[spare["master"]]
        if bool(cone.sequential) != bool(target.sequential):
            return None
        if cone.sequential:
            clocks = function_pins(parse_function(cone.sequential.get("clocked_on") or "0"))
            clock = [cone_cell["pins"][pin] for pin in clocks if pin in cone_cell["pins"]]
            if len(clock) != 1 or clock[0][0] != "port":
                raise EcoError("flop %s: clock is not a top pin" % cone_cell["name"])
            if clock[0][1] != spare["clock"]:
                return None
        elif family_of(spare["master"]) not in SERVES.get(family_of(cone.name), (family_of(cone.name),)):
            return None
        used = tuple(sorted(cone_cell["pins"]))
        key = (cone.name, target.name, used, tuple(sorted(spare["waiting"].items())))
        if key not in self.memo:
            if cone.sequential:
                self.memo[key] = flop_map(cone, target, used)
            else:
                inputs = [pin for pin in cone.inputs if pin in cone_cell["pins"]]
                self.memo[key] = gate_map(cone, target, inputs, spare["waiting"])
        return self.memo[key]


# ----------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------

def kind_label(cell, library):
    master = library[cell["master"]]
    if master.sequential:
        clock = [ref[1] for pin, ref in cell["pins"].items() if ref[0] == "port"
                 and pin in function_pins(parse_function(master.sequential.get("clocked_on") or "0"))]
        return "%s %s" % (family_of(cell["master"]), clock[0] if clock else "?")
    return family_of(cell["master"])


class Mapper:
    def __init__(self, cells, endpoints, layout, places, spares, groups, library, reach):
        self.cells = {cell["name"]: cell for cell in cells}
        self.endpoints = endpoints
        self.layout = layout
        self.places = places
        self.spares = spares
        self.groups = groups
        self.library = library
        self.reach = reach
        self.servers = Servers(library)
        self.assigned = {}
        self.pin_maps = {}
        self.base_sets = {}
        self.register_index = defaultdict(list)
        for name in layout.components:
            self.register_index[register_name(name)].append(name)

        self.cone_users = defaultdict(list)
        for cell in cells:
            for pin, ref in cell["pins"].items():
                if ref[0] == "cone":
                    self.cone_users[ref[1]].append(cell["name"])
        self.endpoint_points = defaultdict(list)
        for endpoint in endpoints:
            if endpoint["net"][0] == "cone":
                self.endpoint_points[endpoint["net"][1]].append(self.endpoint_point(endpoint))

    def register_point(self, rtl, pin):
        names = [name for name in self.register_index.get(rtl, [])
                 if self.layout.components[name][0] in self.places.macros
                 and "CLK" in self.places.macros[self.layout.components[name][0]].directions]
        if len(names) != 1:
            raise EcoError("register %s: %d registers of that name in the DEF" % (rtl, len(names)))
        macro = self.places.macros[self.layout.components[names[0]][0]]
        return self.places.pin(names[0], pin if pin in macro.boxes else None)

    def endpoint_point(self, endpoint):
        if endpoint["kind"] == "register":
            return self.register_point(endpoint["name"], endpoint["pin"])
        if endpoint["kind"] == "port":
            return self.places.top_pin(endpoint["name"])
        if endpoint["name"] not in self.layout.components:
            raise EcoError("partition %s is not in the DEF" % endpoint["name"])
        return self.places.pin(endpoint["name"], endpoint["pin"])

    def base_points(self, ref):
        """Pins of the base that a netref stands for, without cone cells"""
        if ref in self.base_sets:
            return self.base_sets[ref]
        kind = ref[0]
        if kind == "net":
            points = self.places.net_points(ref[1])
        elif kind == "register":
            points = [self.register_point(ref[1], ref[2])]
        elif kind == "port":
            points = [self.places.top_pin(ref[1])]
        elif kind == "block":
            if ref[1] not in self.layout.components:
                raise EcoError("partition %s is not in the DEF" % ref[1])
            points = [self.places.pin(ref[1], ref[2])]
        elif kind == "cone":
            points = list(self.endpoint_points.get(ref[1], []))
        else:
            points = []
        self.base_sets[ref] = points
        return points

    def is_clock(self, name, pin):
        cell = self.library[self.cells[name]["master"]]
        if not cell.sequential:
            return False
        return pin in function_pins(parse_function(cell.sequential.get("clocked_on") or "0"))

    def connections(self, name):
        """Point sets of each connection of a cell: base pins and placed cone neighbours"""
        found = []
        for pin, ref in sorted(self.cells[name]["pins"].items()):
            if self.is_clock(name, pin):
                continue
            points = list(self.base_points(ref))
            if ref[0] == "cone":
                points += [self.spares[self.assigned[other]]["point"] for other in self.cone_users[ref[1]]
                           if other != name and other in self.assigned]
            if points:
                found.append((pin, ref, points))
        return found

    def centroid(self, name):
        sets = self.connections(name)
        if not sets:
            return None
        points = [median_point(points) for _, _, points in sets]
        return sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points)

    def candidates(self, name):
        cell = self.cells[name]
        found = []
        for spare in self.spares.values():
            pins = self.servers.pins(cell, spare)
            if pins is None:
                continue
            constants = [ref[1] for ref in cell["pins"].values() if ref[0] == "const"]
            if any(int(value) not in self.groups[spare["group"]]["ties"] for value in constants):
                continue
            found.append((spare["name"], pins))
        return found

    def run(self):
        for name, cell in self.cells.items():
            if cell["master"] not in self.library:
                raise EcoError("cell %s: %s is in no Liberty file" % (name, cell["master"]))
        self.suitable = {name: self.candidates(name) for name in self.cells}
        taken = set()
        waiting = set(self.cells)
        rounds = []
        while waiting:
            ready = {name: self.centroid(name) for name in waiting}
            ready = {name: point for name, point in ready.items() if point is not None}
            if not ready:
                placed = [self.spares[spare]["point"] for spare in self.assigned.values()]
                if not placed:
                    raise EcoError("no cone cell connects to the base")
                middle = median_point(placed)
                ready = {name: middle for name in waiting}
            heap = []
            for name, point in ready.items():
                for spare, pins in self.suitable[name]:
                    heap.append((self.cost(name, point, spare), natural_key(name), natural_key(spare),
                                 name, spare, pins))
            heapq.heapify(heap)
            done = set()
            while heap:
                _, _, _, name, spare, pins = heapq.heappop(heap)
                if name in done or spare in taken:
                    continue
                done.add(name)
                taken.add(spare)
                self.assigned[name] = spare
                self.pin_maps[name] = pins
            rounds.append(sorted(ready, key=natural_key))
            waiting -= set(ready)
        self.rounds = rounds

        # A cell placed in the first rounds saw only part of its
        # connections, so each moves to the best free spare for all of them
        # until none moves.
        self.moves = []
        for _ in range(REFINE_PASSES):
            moved = 0
            for name in sorted(self.assigned, key=natural_key):
                point = self.centroid(name)
                if point is None:
                    continue
                current = self.assigned[name]
                best = (self.cost(name, point, current), natural_key(current), current, self.pin_maps[name])
                for spare, pins in self.suitable[name]:
                    if spare in taken:
                        continue
                    entry = (self.cost(name, point, spare), natural_key(spare), spare, pins)
                    if entry[:2] < best[:2]:
                        best = entry
                if best[2] != current:
                    taken.discard(current)
                    taken.add(best[2])
                    self.assigned[name] = best[2]
                    self.pin_maps[name] = best[3]
                    moved += 1
            self.moves.append(moved)
            if not moved:
                break

    def cost(self, name, point, spare):
        own = self.library[self.cells[name]["master"]]
        entry = self.spares[spare]
        exact = own.sequential or family_of(entry["master"]) == family_of(own.name)
        return manhattan(point, entry["point"]) + (0.0 if exact else SUBSTITUTE_PENALTY_UM)

    def summary(self, name):
        """Centroid distance and longest connection of a placed cell"""
        spare = self.spares[self.assigned[name]]
        sets = self.connections(name)
        if not sets:
            return None
        points = [median_point(points) for _, _, points in sets]
        middle = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
        longest = max(((min(manhattan(spare["point"], point) for point in points), pin, ref)
                       for pin, ref, points in sets), key=lambda entry: entry[0])
        return manhattan(spare["point"], middle), longest, middle


# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

def ref_text(ref):
    return "{%s}" % " ".join(ref)


def judge(mapper):
    reasons = []
    library = mapper.library
    need = Counter(kind_label(cell, library) for cell in mapper.cells.values())
    for name, cell in sorted(mapper.cells.items(), key=lambda item: natural_key(item[0])):
        if not mapper.suitable[name]:
            reasons.append("cell %s (%s): no free spare can serve it" % (name, cell["master"]))
        elif name not in mapper.assigned:
            label = kind_label(cell, library)
            servers = {spare for other, entry in mapper.suitable.items()
                       if kind_label(mapper.cells[other], library) == label for spare, _ in entry}
            reasons.append("%s: %d cells and %d free spares that can serve them, so %s has none"
                           % (label, need[label], len(servers), name))
    for name in sorted(mapper.assigned, key=natural_key):
        if mapper.summary(name) is None:
            reasons.append("cell %s on %s has no placed connection to measure"
                           % (name, mapper.assigned[name]))
            continue
        distance = mapper.summary(name)[0]
        if distance > mapper.reach:
            reasons.append("cell %s on %s at %.1f um from its connections, beyond the reach of %.1f um"
                           % (name, mapper.assigned[name], distance, mapper.reach))
    return reasons


def endpoint_ties(mapper):
    ties = []
    for endpoint in mapper.endpoints:
        if endpoint["net"][0] != "const":
            continue
        point = mapper.endpoint_point(endpoint)
        value = int(endpoint["net"][1])
        best = None
        for group, data in mapper.groups.items():
            if value in data["ties"] and data["points"]:
                distance = manhattan(point, median_point(data["points"]))
                if best is None or distance < best[0]:
                    best = (distance, data["ties"][value])
        if best is None:
            raise EcoError("no group has a tie of value %d for %s" % (value, endpoint["name"]))
        ties.append((endpoint, best[1]))
    return ties


def write_tcl(path, mapper, digests, ties):
    cell_lines, lifted, driven = [], [], []
    for name in sorted(mapper.assigned, key=natural_key):
        cell = mapper.cells[name]
        spare = mapper.spares[mapper.assigned[name]]
        group_ties = mapper.groups[spare["group"]]["ties"]
        pairs = []
        for pin, ref in sorted(cell["pins"].items()):
            if mapper.is_clock(name, pin):
                continue
            spare_pin = mapper.pin_maps[name][pin]
            if ref[0] == "const":
                ref = ("net", group_ties[int(ref[1])])
            pairs.append("%s %s" % (spare_pin, ref_text(ref)))
            old_net = spare["nets"].get(spare_pin)
            if spare_pin in mapper.library[spare["master"]].inputs:
                if old_net != (ref[1] if ref[0] == "net" else None):
                    lifted.append("  {%s %s %s}" % (spare["name"], spare_pin, old_net))
            elif old_net is not None:
                driven.append("  {%s %s %s}" % (spare["name"], spare_pin, old_net))
        cell_lines.append("  {%s %s %s %s {%s}}" % (name, cell["master"], spare["name"], spare["master"],
                                                    " ".join(pairs)))
    tie_lines = ["  {%s %s %s {net %s}}" % (endpoint["kind"], endpoint["name"], endpoint["pin"], net)
                 for endpoint, net in ties]
    lines = ["# eco_spares cones sha256 %s def sha256 %s" % digests,
             "set eco_spare_cells {"] + cell_lines + ["}",
             "set eco_spare_lifted {"] + lifted + ["}",
             "set eco_spare_driven {"] + driven + ["}",
             "set eco_spare_endpoint_ties {"] + tie_lines + ["}",
             "set eco_spare_counts {cells %d lifted %d driven %d}" % (len(cell_lines), len(lifted), len(driven))]
    with open(path + ".new", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(path + ".new", path)


def report_lines(args, digests, mapper, used, reasons, errors):
    lines = ["eco_spares", ""]
    lines.append("1. Inputs")
    lines.append("    cones   %s" % args.cones)
    lines.append("            sha256 %s" % digests[0])
    lines.append("    DEF     %s" % args.def_file)
    lines.append("            sha256 %s" % digests[1])
    lines.append("    reach   %.1f um from the median of a cell's connections" % args.reach)
    lines.append("")
    if mapper is None:
        lines.append("RESULT: ERROR, %d errors" % len(errors))
        lines.extend("    %s" % error for error in errors)
        return lines
    library = mapper.library

    lines.append("2. Spares of the base")
    free = Counter((spare["region"], family_of(spare["master"])) for spare in mapper.spares.values())
    regions = sorted({region for region, _ in free})
    families = sorted({family for _, family in free})
    lines.append("    %-8s" % "region" + "".join("%7s" % family for family in families))
    for region in regions:
        lines.append("    %-8s" % region + "".join("%7d" % free[(region, family)] for family in families))
    clocks = Counter(spare["clock"] for spare in mapper.spares.values() if spare["clock"])
    lines.append("    free flops by clock: %s" % ", ".join("%s %d" % item for item in sorted(clocks.items())))
    lines.append("    spares not free: %d" % len(used))
    for name, reason in used[:20]:
        lines.append("      %s: %s" % (name, reason))
    lines.append("")

    lines.append("3. Cells by kind")
    lines.append("    Free spares in reach lie within %.1f um of the connections of at least one cell" % mapper.reach)
    lines.append("    of the kind. A bigger gate serves only where its waiting inputs make it exact.")
    lines.append("    %-14s %6s %10s %12s %10s" % ("kind", "needed", "same kind", "bigger gate", "on the die"))
    labels = sorted({kind_label(cell, library) for cell in mapper.cells.values()})
    for label in labels:
        names = [name for name, cell in mapper.cells.items() if kind_label(cell, library) == label]
        same, bigger, die = set(), set(), set()
        for name in names:
            point = mapper.centroid(name)
            own = family_of(mapper.cells[name]["master"])
            for spare, _ in mapper.suitable[name]:
                entry = mapper.spares[spare]
                exact = family_of(entry["master"]) == own or library[entry["master"]].sequential
                if exact:
                    die.add(spare)
                if point is not None and manhattan(point, entry["point"]) <= mapper.reach:
                    (same if exact else bigger).add(spare)
        lines.append("    %-14s %6d %10d %12d %10d" % (label, len(names), len(same), len(bigger), len(die)))
    lines.append("")

    lines.append("4. Cells on spares")
    lines.append("    Distance runs from the spare to the median point of the cell's connections,")
    lines.append("    and the longest connection to the nearest pin of the farthest net (um).")
    lines.append("    %-28s %-15s %-26s %-7s %8s %8s  %s" % ("cell", "kind", "spare", "region", "distance",
                                                          "longest", "on"))
    longest_all = None
    by_region = Counter()
    for name in sorted(mapper.cells, key=natural_key):
        cell = mapper.cells[name]
        if name not in mapper.assigned:
            lines.append("    %-28s %-15s %-26s" % (name, kind_label(cell, library), "NONE"))
            continue
        spare = mapper.spares[mapper.assigned[name]]
        by_region[(spare["region"], family_of(spare["master"]))] += 1
        if mapper.summary(name) is None:
            lines.append("    %-28s %-15s %-26s %-7s %8s %8s" % (
                name, kind_label(cell, library), spare["name"], spare["region"], "-", "-"))
            continue
        distance, longest, _ = mapper.summary(name)
        if longest_all is None or longest[0] > longest_all[0]:
            longest_all = (longest[0], name, longest[1], longest[2])
        lines.append("    %-28s %-15s %-26s %-7s %8.1f %8.1f  %s %s" % (
            name, kind_label(cell, library), spare["name"], spare["region"], distance, longest[0],
            longest[1], ref_text(longest[2])))
    lines.append("")
    lines.append("    Cells mapped, by region and spare kind:")
    for (region, family), count in sorted(by_region.items()):
        lines.append("      %-8s %-8s %4d" % (region, family, count))
    if longest_all:
        lines.append("    longest connection: %.1f um, %s pin %s to %s" % (
            longest_all[0], longest_all[1], longest_all[2], ref_text(longest_all[3])))
    lines.append("    cells placed in each round: %s, moved in each later pass: %s" % (
        " ".join(str(len(names)) for names in mapper.rounds), " ".join(str(count) for count in mapper.moves)))
    lines.append("")

    if reasons:
        within = sum(1 for name in mapper.assigned
                     if mapper.summary(name) and mapper.summary(name)[0] <= mapper.reach)
        lines.append("5. Why the change does not fit")
        lines.extend("    %s" % reason for reason in reasons)
        lines.append("")
        lines.append("RESULT: NO FIT, %d of %d cells on spares within reach" % (within, len(mapper.cells)))
    else:
        lines.append("RESULT: FIT, %d cells on spares, longest connection %.1f um" % (
            len(mapper.cells), longest_all[0] if longest_all else 0.0))
    return lines


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Changed cones mapped onto free spare cells")
    parser.add_argument("--cones", required=True, help="cones Tcl of eco_cones.py")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the base")
    parser.add_argument("--lef", action="append", default=[], help="LEF of cells and blocks")
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--liberty-glob", default="*_RVT_SS_*.lib*")
    parser.add_argument("--reach", type=float, default=56.0,
                        help="largest distance in um from a cell's connections to its spare")
    parser.add_argument("--out-tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    for path in (args.out_tcl, args.out_tcl + ".new"):
        if os.path.exists(path):
            os.remove(path)
    errors, reasons, used = [], [], []
    mapper = None
    digests = ("-", "-")
    try:
        for path in (args.cones, args.def_file):
            if not os.path.isfile(path):
                raise EcoError("%s not found" % path)
        if not args.lef:
            raise EcoError("no LEF given")
        digests = (sha256(args.cones), sha256(args.def_file))
        cells, endpoints = read_cones(args.cones)
        layout = read_def(args.def_file)
        macros = read_lef(args.lef, {})
        places = Places(layout, macros)
        if not os.path.isdir(args.liberty_dir):
            raise EcoError("Liberty folder %s not found" % args.liberty_dir)
        liberty = [os.path.join(args.liberty_dir, name) for name in sorted(os.listdir(args.liberty_dir))
                   if fnmatch.fnmatch(name, args.liberty_glob)]
        if not liberty:
            raise EcoError("no Liberty file matches %s in %s" % (args.liberty_glob, args.liberty_dir))
        wanted = {cell["master"] for cell in cells}
        wanted |= {master for name, (master, _) in layout.components.items()
                   if name.startswith("spare_")}
        library = read_liberty(liberty, wanted)
        for cell in cells:
            if cell["master"] not in library:
                raise EcoError("cell %s: %s is in no Liberty file" % (cell["name"], cell["master"]))
            known = set(library[cell["master"]].inputs) | set(library[cell["master"]].outputs)
            for pin in cell["pins"]:
                if pin not in known:
                    raise EcoError("cell %s: %s has no pin %s" % (cell["name"], cell["master"], pin))
        spares, groups, used = read_spares(layout, library, macros, places)
        mapper = Mapper(cells, endpoints, layout, places, spares, groups, library, args.reach)
        mapper.run()
        reasons = judge(mapper)
        ties = endpoint_ties(mapper)
        if not reasons:
            write_tcl(args.out_tcl, mapper, digests, ties)
    except EcoError as error:
        errors.append(str(error))
        mapper = None

    lines = report_lines(args, digests, mapper, used, reasons, errors)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if errors:
        for error in errors:
            print("ERROR: %s" % error, file=sys.stderr)
        print("eco_spares: bad input, see %s" % args.report, file=sys.stderr)
        return 2
    if reasons:
        for reason in reasons[:20]:
            print("NO FIT: %s" % reason, file=sys.stderr)
        print("eco_spares: the change does not fit the spares, see %s" % args.report, file=sys.stderr)
        return 1
    print("eco_spares: FIT, %d cells on spares, see %s" % (len(mapper.assigned), args.report))
    return 0


if __name__ == "__main__":
    # A crash must not read as a missed fit (exit 1).
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        sys.exit(2)
