#!/usr/bin/env python3
# ----------------------------------------------------------------------
# approved_cells.py   Approved ASAP7 cell list from the kit
# ----------------------------------------------------------------------

import argparse
import gzip
import os
import re
import sys
from concurrent.futures import ProcessPoolExecutor

FAMILIES = ("AO", "OA", "SIMPLE", "INVBUF", "SEQ")
THRESHOLDS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
CORNERS = ("SS", "TT", "FF")
LIB_NAME = re.compile(
    r"^asap7sc7p5t_(%s)_(%s)_(%s)_nldm_\d+\.lib(\.gz)?$"
    % ("|".join(FAMILIES), "|".join(THRESHOLDS), "|".join(CORNERS)))
LEF_NAME = re.compile(r"^asap7sc7p5t_28_(R|L|SL)_1x_\w+\.lef$")
CELL_NAME = re.compile(r"^(\w+?)x(p?\d*p?\d+)([A-Za-z]*)_ASAP7_75t_(R|L|SL)$")
MAX_SERIES = 3
SERIES_NAMES = re.compile(r"^(NAND|NOR|AND|OR)([4-9])x")


class LibertyError(Exception):
    pass


# ----------------------------------------------------------------------
# Liberty reading
# ----------------------------------------------------------------------

TABLES = re.compile(r"\b(?:values|index_[1-3])\s*\([^()]*\)\s*;?")
COMMENTS = re.compile(r"/\*.*?\*/", re.S)
TOKENS = re.compile(r'"[^"]*"|[{}();]|[^"{}();]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    text = text.strip()
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        return text[1:-1]
    return text


def set_attributes(group, text, path):
    for line in text.replace("\\\n", " ").splitlines():
        line = line.strip()
        if not line:
            continue
        if ":" not in line:
            raise LibertyError("%s: cannot read statement '%s' in %s %s"
                               % (path, line[:60], group.kind, group.args))
        name, value = line.split(":", 1)
        group.attrs[name.strip()] = unquote(value)


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt", encoding="utf-8", errors="strict") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError, EOFError) as error:
        raise LibertyError("%s: %s" % (path, error))
    if "/*" in text:
        text = COMMENTS.sub(" ", text)
        if "/*" in text:
            raise LibertyError("%s: unterminated comment" % path)
    text = TABLES.sub(" ", text)

    root = Group("file", [])
    stack = [root]
    words = []
    tokens = TOKENS.finditer(text)
    pending = None
    for match in tokens:
        token = match.group()
        if pending is not None:
            if token.isspace():
                continue
            name, args = pending
            pending = None
            if token == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                continue
            stack[-1].attrs[name] = args
            if token == ";":
                continue
        if token == "(":
            # A simple attribute may end at the newline, without ';'
            before, _, name = "".join(words).strip().rpartition("\n")
            set_attributes(stack[-1], before, path)
            name = name.strip()
            if not re.fullmatch(r"[A-Za-z_]\w*", name):
                raise LibertyError("%s: bad group or attribute name '%s'" % (path, name[:60]))
            words = []
            args = []
            for inner in tokens:
                part = inner.group()
                if part == ")":
                    break
                if part in "{};(":
                    raise LibertyError("%s: '%s' inside the arguments of %s" % (path, part, name))
                args.extend(unquote(word) for word in re.findall(r'"[^"]*"|[^\s,"]+', part))
            else:
                raise LibertyError("%s: file ends inside the arguments of %s" % (path, name))
            pending = (name, args)
        elif token == ";":
            set_attributes(stack[-1], "".join(words), path)
            words = []
        elif token == "{":
            raise LibertyError("%s: '{' without a group name" % path)
        elif token == "}":
            set_attributes(stack[-1], "".join(words), path)
            words = []
            if len(stack) == 1:
                raise LibertyError("%s: '}' without an open group" % path)
            stack.pop()
        else:
            words.append(token)
    if pending is not None:
        stack[-1].attrs[pending[0]] = pending[1]
    if len(stack) != 1 or "".join(words).strip():
        raise LibertyError("%s: file ends inside group %s %s"
                           % (path, stack[-1].kind, stack[-1].args))
    libraries = root.children("library")
    if len(libraries) != 1:
        raise LibertyError("%s: expected one library group, found %d" % (path, len(libraries)))
    return libraries[0]


# ----------------------------------------------------------------------
# Boolean functions
# ----------------------------------------------------------------------

class Expression:
    OPERATORS = re.compile(r"\s*([A-Za-z_][\w\[\]\.]*|[01]|[!'()*&+|^]|\S)")

    def __init__(self, text):
        self.tokens = self.OPERATORS.findall(text)
        if "".join(self.tokens) != re.sub(r"\s+", "", text):
            raise ValueError("cannot split '%s'" % text)
        self.position = 0
        self.names = []
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError("unexpected '%s' in '%s'" % (self.tokens[self.position], text))

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        node = self.parse_xor()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("or", node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_and()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_not()
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
            elif token is None or token in ("+", "|", "^", ")", "'"):
                return node
            node = ("and", node, self.parse_not())

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            return ("not", self.parse_not())
        node = self.parse_atom()
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def parse_atom(self):
        token = self.take()
        if token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise ValueError("missing ')'")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.fullmatch(r"[A-Za-z_][\w\[\]\.]*", token):
            raise ValueError("unexpected '%s'" % token)
        if token not in self.names:
            self.names.append(token)
        return ("var", token)

    def table(self, names):
        size = 1 << len(names)
        full = (1 << size) - 1

        def column(index):
            bits = 0
            for row in range(size):
                if row >> index & 1:
                    bits |= 1 << row
            return bits

        columns = {name: column(index) for index, name in enumerate(names)}

        def evaluate(node):
            kind = node[0]
            if kind == "var":
                return columns[node[1]]
            if kind == "const":
                return full if node[1] else 0
            if kind == "not":
                return full & ~evaluate(node[1])
            left, right = evaluate(node[1]), evaluate(node[2])
            if kind == "and":
                return left & right
            if kind == "or":
                return left | right
            return left ^ right

        return evaluate(self.tree)


def longest_prime(table, count):
    """Most literals in any prime implicant of a truth table over count inputs."""
    rows = [row for row in range(1 << count) if table >> row & 1]
    if not rows:
        return 0
    cubes = {(row, 0) for row in rows}
    longest = 0
    while cubes:
        merged = set()
        used = set()
        ordered = sorted(cubes)
        by_free = {}
        for cube in ordered:
            by_free.setdefault(cube[1], []).append(cube)
        for free, group in by_free.items():
            values = {value for value, _ in group}
            for value, _ in group:
                for bit in range(count):
                    mask = 1 << bit
                    if free & mask or value & mask:
                        continue
                    if value | mask in values:
                        merged.add((value, free | mask))
                        used.add((value, free))
                        used.add((value | mask, free))
        for value, free in cubes - used:
            longest = max(longest, count - bin(free).count("1"))
        cubes = merged
    return longest


def series_stack(functions):
    """Longest series chain over the on-set and off-set of every output."""
    deepest = 0
    for text in functions:
        expression = Expression(text)
        names = expression.names
        table = expression.table(names)
        full = (1 << (1 << len(names))) - 1
        deepest = max(deepest,
                      longest_prime(table, len(names)),
                      longest_prime(full & ~table, len(names)))
    return deepest


# ----------------------------------------------------------------------
# Cell classification
# ----------------------------------------------------------------------

def pins_of(cell):
    pins = cell.children("pin")
    for bus in cell.children("bus"):
        pins.extend(bus.children("pin"))
    return pins


def classify(cell, path):
    name = cell.args[0] if cell.args else ""
    functions = []
    for pin in pins_of(cell):
        if pin.attrs.get("direction") in ("output", "inout") and "function" in pin.attrs:
            functions.append(pin.attrs["function"])
    try:
        series = series_stack(functions)
    except ValueError as error:
        raise LibertyError("%s: cell %s: %s" % (path, name, error))
    storage = cell.children("ff") + cell.children("latch")
    asynchronous = any("clear" in group.attrs or "preset" in group.attrs for group in storage)
    return {"series": series, "async": asynchronous, "outputs": len(functions)}


def read_cells(path):
    library = read_liberty(path)
    units = library.attrs.get("time_unit", "")
    cells = {}
    for cell in library.children("cell"):
        if not cell.args:
            raise LibertyError("%s: cell without a name" % path)
        cells[cell.args[0]] = classify(cell, path)
    if not cells:
        raise LibertyError("%s: no cells" % path)
    return path, units, cells


def read_physical_cells(path):
    """Physical-only macros of a cell LEF: those whose pins are all supply pins."""
    found = {}
    macro = None
    signal = False
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro, signal = words[1], False
            elif macro and words[0] == "USE" and len(words) > 1 and words[1].rstrip(";") not in ("POWER", "GROUND"):
                signal = True
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                found[macro] = not signal
                macro = None
    if macro is not None:
        raise LibertyError("%s: MACRO %s has no END" % (path, macro))
    return [name for name, physical in found.items() if physical]


def reasons_for(name, facts):
    reasons = []
    match = CELL_NAME.match(name)
    if match and match.group(2) == "p33":
        reasons.append("xp33 drive")
    if facts["series"] > MAX_SERIES:
        reasons.append("%d in series" % facts["series"])
    if facts["async"]:
        reasons.append("asynchronous set/reset")
    return reasons


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def find_kit_files(lib_dir, lef_dir):
    libs = sorted(os.path.join(lib_dir, name) for name in os.listdir(lib_dir) if LIB_NAME.match(name))
    present = {LIB_NAME.match(os.path.basename(path)).group(1, 2, 3) for path in libs}
    missing = [combination for combination in
               ((family, vt, corner) for family in FAMILIES for vt in THRESHOLDS for corner in CORNERS)
               if combination not in present]
    if missing:
        raise LibertyError("missing Liberty for %s in %s"
                           % (", ".join("_".join(item) for item in missing), lib_dir))
    lefs = sorted(os.path.join(lef_dir, name) for name in os.listdir(lef_dir) if LEF_NAME.match(name))
    if len(lefs) != len(THRESHOLDS):
        raise LibertyError("expected one cell LEF for each of %s in %s" % (", ".join(THRESHOLDS), lef_dir))
    return libs, lefs


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    parser = argparse.ArgumentParser(description="Derive the approved cell list and its dont-use list.")
    parser.add_argument("--lib-dir", default=os.path.join(platform, "lib", "NLDM"))
    parser.add_argument("--lef-dir", default=os.path.join(platform, "lef"))
    parser.add_argument("--lib", action="append", default=[],
                        help="read these Liberty files only, in place of the kit's")
    parser.add_argument("--out", required=True, help="folder for the lists")
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()

    try:
        if options.lib:
            libs, lefs = options.lib, []
        else:
            libs, lefs = find_kit_files(options.lib_dir, options.lef_dir)
        with ProcessPoolExecutor(max_workers=max(1, options.jobs)) as pool:
            results = list(pool.map(read_cells, libs))

        facts = {}
        seen_in = {}
        for path, units, cells in results:
            if units != "1ps":
                raise LibertyError("%s: time unit %s, expected 1ps" % (path, units or "missing"))
            for name, fact in cells.items():
                if name in facts and facts[name] != fact:
                    raise LibertyError("cell %s reads differently in %s and %s"
                                       % (name, seen_in[name], path))
                facts.setdefault(name, fact)
                seen_in.setdefault(name, path)
                match = CELL_NAME.match(name)
                if not match:
                    raise LibertyError("%s: cell name %s has no ASAP7 drive and Vt suffix" % (path, name))
                file_match = LIB_NAME.match(os.path.basename(path))
                if file_match and THRESHOLDS[file_match.group(2)] != match.group(4):
                    raise LibertyError("%s: cell %s has the wrong Vt suffix" % (path, name))

        if not options.lib:
            corners_of = {}
            for path, _, cells in results:
                corner = LIB_NAME.match(os.path.basename(path)).group(3)
                for name in cells:
                    corners_of.setdefault(name, set()).add(corner)
            partial = sorted(name for name, corners in corners_of.items() if len(corners) != len(CORNERS))
            if partial:
                raise LibertyError("cells missing at some corner: %s" % " ".join(partial[:10]))

        # Cross-check names against functions
        for name, fact in facts.items():
            named = SERIES_NAMES.match(name)
            if named and int(named.group(2)) > MAX_SERIES and fact["series"] <= MAX_SERIES:
                raise LibertyError("%s is named as a %s-input %s but its function shows %d in series"
                                   % (name, named.group(2), named.group(1), fact["series"]))

        physical = []
        for lef in lefs:
            physical.extend(name for name in read_physical_cells(lef) if name not in facts)
        if lefs and not physical:
            raise LibertyError("no fill, tap or decap cells found in %s" % " ".join(lefs))
    except LibertyError as error:
        print("approved_cells: %s" % error, file=sys.stderr)
        return 2

    approved, refused = [], []
    rows = []
    for name in sorted(facts):
        reasons = reasons_for(name, facts[name])
        (refused if reasons else approved).append(name)
        rows.append((name, CELL_NAME.match(name).group(4), facts[name]["series"],
                     "refused" if reasons else "approved", ", ".join(reasons)))
    for name in sorted(physical):
        approved.append(name)
        suffix = re.search(r"_ASAP7_75t_(R|L|SL)$", name)
        rows.append((name, suffix.group(1) if suffix else "-", 0, "approved", "physical only"))
    if not approved:
        print("approved_cells: no cell is left on the approved list", file=sys.stderr)
        return 2

    os.makedirs(options.out, exist_ok=True)
    with open(os.path.join(options.out, "approved.txt"), "w") as handle:
        handle.writelines(name + "\n" for name in sorted(approved))
    with open(os.path.join(options.out, "dont_use.txt"), "w") as handle:
        handle.writelines(name + "\n" for name in sorted(refused))
    with open(os.path.join(options.out, "cell_rules.tsv"), "w") as handle:
        handle.write("cell\tvt\tseries\tverdict\treason\n")
        handle.writelines("\t".join(str(field) for field in row) + "\n" for row in rows)

    # Summary
    counts = {}
    for name in refused:
        for reason in reasons_for(name, facts[name]):
            key = "series stack" if "series" in reason else reason
            counts[key] = counts.get(key, 0) + 1
    print("%-34s %6s" % ("Liberty files read", len(libs)))
    print("%-34s %6s" % ("Cells with timing views", len(facts)))
    print("%-34s %6s" % ("Physical-only cells", len(physical)))
    for key in sorted(counts):
        print("%-34s %6s" % ("Refused, " + key, counts[key]))
    print("%-34s %6s" % ("Approved", len(approved)))
    print("%-34s %6s" % ("Dont-use", len(refused)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
