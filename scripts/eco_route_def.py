#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_route_def.py   Held nets, changed nets and spliced routes in DEF
# ----------------------------------------------------------------------
"""
A metal-only change reroutes only the nets whose connections it changes.
Every other net keeps its wiring as it is, so the router must see that
wiring as fixed metal. The subcommands:

    changed  --start BASE.def --def PATCHED.def --out NETS.txt
             lists the nets whose connections differ between the two
    hold     --def PATCHED.def --nets NETS.txt --lef TECH.lef --out SCRATCH.def
             moves every other net into SPECIALNETS, its wiring turned
             into special wiring of exactly the same shapes, and marks
             what wiring the listed nets still have as fixed
    splice   --def PATCHED.def --routed ROUTED.def --nets NETS.txt --out OUT.def
             copies the listed nets from the routed scratch DEF into the
             patched DEF, and leaves every other line as it is

The exit status is 0 on success and 2 on any input that cannot be read
in full, so that no part of a DEF is skipped unseen.
"""

import argparse
import re
import sys

KEYWORDS = {"NEW", "TAPER", "TAPERRULE", "STYLE", "MASK", "VIRTUAL", "RECT", "+", ";", "(", ")"}


class DefError(Exception):
    pass


# ----------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------

def read_lines(path):
    with open(path) as stream:
        return stream.read().split("\n")


def section_bounds(lines, name):
    start = end = None
    for index, line in enumerate(lines):
        if start is None and re.match(r"%s \d+ ;" % name, line):
            start = index
        elif start is not None and line.strip() == "END %s" % name:
            end = index
            break
    if start is None or end is None:
        raise DefError("no %s section" % name)
    return start, end


def statements(lines, start, end):
    """Each statement of a section as (first line, last line, text)"""
    result = []
    first = None
    for index in range(start + 1, end):
        line = lines[index]
        if first is None:
            if not line.strip():
                continue
            if not line.lstrip().startswith("- "):
                raise DefError("line %d: a statement must start with '-': %s" % (index + 1, line.strip()))
            first = index
        if line.rstrip().endswith(";"):
            result.append((first, index, "\n".join(lines[first:index + 1])))
            first = None
    if first is not None:
        raise DefError("line %d: statement without its ';'" % (first + 1))
    return result


def tokens_of(text):
    return text.replace("(", " ( ").replace(")", " ) ").split()


def net_name(text):
    return text.split()[1]


def connections(text):
    """The (instance, pin) pairs of a net, up to its first '+'"""
    words = tokens_of(text)
    pairs = []
    index = 2
    while index < len(words) and words[index] not in ("+", ";"):
        if words[index] != "(":
            raise DefError("net %s: unexpected %s among its connections" % (words[1], words[index]))
        if index + 3 >= len(words) or words[index + 3] != ")":
            raise DefError("net %s: connection not closed" % words[1])
        pairs.append((words[index + 1], words[index + 2]))
        index += 4
    return sorted(pairs), index


def read_nets(path):
    lines = read_lines(path)
    start, end = section_bounds(lines, "NETS")
    nets = {}
    for first, last, text in statements(lines, start, end):
        name = net_name(text)
        if name in nets:
            raise DefError("%s: net %s given twice" % (path, name))
        nets[name] = (first, last, text)
    declared = int(lines[start].split()[1])
    if declared != len(nets):
        raise DefError("%s: NETS says %d, holds %d" % (path, declared, len(nets)))
    return lines, start, end, nets


def read_net_list(path):
    with open(path) as stream:
        names = [line.strip() for line in stream if line.strip() and not line.startswith("#")]
    if len(set(names)) != len(names):
        raise DefError("%s lists a net twice" % path)
    return names


# ----------------------------------------------------------------------
# Technology: default widths and via layers
# ----------------------------------------------------------------------

def read_tech(lef_paths, def_lines):
    widths = {}
    units = None
    for path in lef_paths:
        layer = None
        kind = None
        for raw in read_lines(path):
            words = raw.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and layer is None:
                layer, kind = words[1], None
            elif layer and words[0] == "TYPE":
                kind = words[1]
            elif layer and words[0] == "WIDTH" and kind == "ROUTING" and layer not in widths:
                widths[layer] = float(words[1])
            elif layer and words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
    for line in def_lines[:50]:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
    if units is None:
        raise DefError("DEF has no UNITS line")
    if not widths:
        raise DefError("no routing layer widths in %s" % " ".join(lef_paths))
    dbu = {}
    for layer, width in widths.items():
        value = width * units
        if abs(value - round(value)) > 1e-6 or round(value) % 2:
            raise DefError("layer %s: width %g is not an even number of DEF units" % (layer, width))
        dbu[layer] = int(round(value))
    return dbu


def read_rules(def_lines):
    """Layer widths of each non-default rule of the DEF"""
    rules = {}
    try:
        start, end = section_bounds(def_lines, "NONDEFAULTRULES")
    except DefError:
        return rules
    name = None
    for line in def_lines[start + 1:end]:
        words = line.split()
        if words[:1] == ["-"]:
            name = words[1]
            rules[name] = {}
        elif words[:2] == ["+", "LAYER"] and name:
            if "WIDTH" not in words:
                raise DefError("rule %s: layer %s without a width" % (name, words[2]))
            rules[name][words[2]] = int(words[words.index("WIDTH") + 1])
    return rules


# ----------------------------------------------------------------------
# Regular wiring as shapes
# ----------------------------------------------------------------------

def wiring_shapes(name, words, start, widths, rule):
    """Rectangles and vias of a net's regular wiring, from '+ ROUTED' on.
    A segment extends half its width past each end unless the point gives
    its own extension, as DEF defines for regular wiring."""
    rects = []
    vias = []
    index = start
    if words[index:index + 2] != ["+", "ROUTED"]:
        raise DefError("net %s: wiring does not start with + ROUTED" % name)
    index += 2
    while True:
        layer = words[index]
        index += 1
        taper = False
        if words[index] == "TAPER":
            taper = True
            index += 1
        if words[index] in ("TAPERRULE", "STYLE", "MASK", "VIRTUAL"):
            raise DefError("net %s: %s is not handled" % (name, words[index]))
        if layer not in widths:
            raise DefError("net %s: no width for layer %s" % (name, layer))
        width = widths[layer] if taper or rule is None else rule.get(layer, widths[layer])
        half = width // 2
        last = None
        after_via = False
        while words[index] not in ("NEW", ";", "+"):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                if len(values) not in (2, 3):
                    raise DefError("net %s: bad point %s" % (name, " ".join(values)))
                if after_via:
                    raise DefError("net %s: wiring goes on after a via, which is not handled" % name)
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                ext = half if len(values) == 2 else int(values[2])
                point = (x, y, ext)
                if last is not None:
                    rects.append((layer, segment_rect(name, last, point, half)))
                last = point
                index = close + 1
            elif word == "RECT":
                if words[index + 1] != "(" or words[index + 6] != ")" or last is None:
                    raise DefError("net %s: bad RECT" % name)
                dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
                rects.append((layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)))
                index += 7
            elif word in KEYWORDS:
                raise DefError("net %s: unexpected %s in wiring" % (name, word))
            else:
                if last is None:
                    raise DefError("net %s: via %s without a point" % (name, word))
                vias.append((layer, word, last[0], last[1]))
                after_via = True
                index += 1
        if words[index] != "NEW":
            return rects, vias, index
        index += 1


def segment_rect(name, first, second, half):
    (x1, y1, e1), (x2, y2, e2) = first, second
    if x1 == x2:
        if y1 > y2:
            (y1, e1), (y2, e2) = (y2, e2), (y1, e1)
        return (x1 - half, y1 - e1, x1 + half, y2 + e2)
    if y1 == y2:
        if x1 > x2:
            (x1, e1), (x2, e2) = (x2, e2), (x1, e1)
        return (x1 - e1, y1 - half, x2 + e2, y1 + half)
    raise DefError("net %s: diagonal segment (%d %d) (%d %d)" % (name, x1, y1, x2, y2))


def special_statement(text, widths, rules):
    """A regular net statement rewritten as a special net of the same
    connections and shapes"""
    words = tokens_of(text)
    name = words[1]
    pairs, index = connections(text)
    use = None
    rule = None
    rects = vias = ()
    while words[index] != ";":
        if words[index] != "+":
            raise DefError("net %s: unexpected %s" % (name, words[index]))
        key = words[index + 1]
        if key == "USE":
            use = words[index + 2]
            index += 3
        elif key == "NONDEFAULTRULE":
            if words[index + 2] not in rules:
                raise DefError("net %s: unknown rule %s" % (name, words[index + 2]))
            rule = rules[words[index + 2]]
            index += 3
        elif key == "ROUTED":
            rects, vias, index = wiring_shapes(name, words, index, widths, rule)
        else:
            raise DefError("net %s: + %s is not handled" % (name, key))
    parts = ["    - %s" % name + "".join(" ( %s %s )" % pair for pair in pairs)]
    if use:
        parts.append("      + USE %s" % use)
    for layer, (x1, y1, x2, y2) in rects:
        parts.append("      + RECT %s ( %d %d ) ( %d %d )" % (layer, x1, y1, x2, y2))
    for position, (layer, via, x, y) in enumerate(vias):
        parts.append("      %s %s 0 ( %d %d ) %s" % ("+ ROUTED" if position == 0 else "NEW", layer, x, y, via))
    parts[-1] += " ;"
    return "\n".join(parts), len(rects) + len(vias)


def fixed_statement(text):
    """A net statement whose wiring stands as fixed, for the router to join
    new pins to without moving it"""
    if "+ FIXED" in text or "+ COVER" in text:
        raise DefError("net %s: fixed or cover wiring is not handled" % net_name(text))
    return text.replace("+ ROUTED", "+ FIXED")


def bare_statement(text):
    """A net statement with its connections and use, without wiring"""
    words = tokens_of(text)
    pairs, index = connections(text)
    keep = []
    while words[index] != ";":
        key = words[index + 1]
        if key in ("USE", "NONDEFAULTRULE"):
            keep.append("+ %s %s" % (key, words[index + 2]))
            index += 3
        elif key == "ROUTED":
            while words[index] != ";":
                index += 1
        else:
            raise DefError("net %s: + %s is not handled" % (words[1], key))
    return "    - %s" % words[1] + "".join(" ( %s %s )" % pair for pair in pairs) + \
        ("\n      " + " ".join(keep) if keep else "") + " ;"


# ----------------------------------------------------------------------
# Subcommands
# ----------------------------------------------------------------------

def command_changed(args):
    _, _, _, start = read_nets(args.start)
    _, _, _, patched = read_nets(args.defn)
    changed = []
    for name in sorted(set(start) | set(patched)):
        if name not in start or name not in patched:
            changed.append(name)
        elif connections(start[name][2])[0] != connections(patched[name][2])[0]:
            changed.append(name)
    with open(args.out, "w") as stream:
        stream.write("# nets whose connections differ between %s and %s\n" % (args.start, args.defn))
        stream.write("".join(name + "\n" for name in changed))
    print("eco_route_def changed: %d nets" % len(changed))
    return 0


def command_hold(args):
    lines, start, end, nets = read_nets(args.defn)
    widths = read_tech(args.lef, lines)
    rules = read_rules(lines)
    changed = read_net_list(args.nets)
    missing = [name for name in changed if name not in nets]
    if missing:
        raise DefError("listed nets not in the DEF: %s" % " ".join(missing[:10]))
    changed = set(changed)

    kept = []
    held = []
    shapes = 0
    for first, last, text in statements(lines, start, end):
        name = net_name(text)
        if name in changed:
            kept.append(fixed_statement(text) if "+ ROUTED" in text else bare_statement(text))
        else:
            statement, count = special_statement(text, widths, rules)
            held.append(statement)
            shapes += count

    special_start, special_end = section_bounds(lines, "SPECIALNETS")
    declared = int(lines[special_start].split()[1])
    if special_end > start:
        raise DefError("SPECIALNETS must come before NETS")
    output = lines[:special_start]
    output.append("SPECIALNETS %d ;" % (declared + len(held)))
    output += lines[special_start + 1:special_end]
    output += held
    output += lines[special_end:start]
    output.append("NETS %d ;" % len(kept))
    output += kept
    output += lines[end:]
    with open(args.out, "w") as stream:
        stream.write("\n".join(output))
    print("eco_route_def hold: %d nets held with %d shapes, %d left to route" % (len(held), shapes, len(kept)))
    return 0


def command_splice(args):
    lines, start, end, nets = read_nets(args.defn)
    _, _, _, routed = read_nets(args.routed)
    changed = read_net_list(args.nets)
    replace = {}
    for name in changed:
        if name not in nets:
            raise DefError("net %s is not in %s" % (name, args.defn))
        if name not in routed:
            raise DefError("net %s is not in %s" % (name, args.routed))
        text = routed[name][2]
        if connections(text)[0] != connections(nets[name][2])[0]:
            raise DefError("net %s has other connections in %s" % (name, args.routed))
        pins = len(connections(text)[0])
        if pins > 1 and "+ ROUTED" not in text:
            raise DefError("net %s with %d pins is not routed in %s" % (name, pins, args.routed))
        replace[nets[name][0]] = (nets[name][1], text)

    output = []
    index = 0
    while index < len(lines):
        if index in replace:
            last, text = replace[index]
            output.append(text)
            index = last + 1
        else:
            output.append(lines[index])
            index += 1
    with open(args.out, "w") as stream:
        stream.write("\n".join(output))
    print("eco_route_def splice: %d nets from %s" % (len(replace), args.routed))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    commands = parser.add_subparsers(dest="command", required=True)
    changed = commands.add_parser("changed")
    changed.add_argument("--start", required=True)
    changed.add_argument("--def", dest="defn", required=True)
    changed.add_argument("--out", required=True)
    hold = commands.add_parser("hold")
    hold.add_argument("--def", dest="defn", required=True)
    hold.add_argument("--nets", required=True)
    hold.add_argument("--lef", action="append", required=True)
    hold.add_argument("--out", required=True)
    splice = commands.add_parser("splice")
    splice.add_argument("--def", dest="defn", required=True)
    splice.add_argument("--routed", required=True)
    splice.add_argument("--nets", required=True)
    splice.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        return {"changed": command_changed, "hold": command_hold, "splice": command_splice}[args.command](args)
    except (DefError, OSError, ValueError, IndexError) as error:
        print("eco_route_def %s: %s" % (args.command, error), file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
