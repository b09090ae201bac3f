#!/usr/bin/env python3
# ----------------------------------------------------------------------
# cell_report.py   Approved-list and Vt report of a netlist
# ----------------------------------------------------------------------

import argparse
import fnmatch
import gzip
import os
import re
import subprocess
import sys
import tempfile

THRESHOLD_OF = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")

# Fill, tap and decap cells have no switching devices and stay out of the
# logic share, while tie and spare cells count as logic. The kit has no
# endcap master of its own, and the floorplans place TAPCELL at row ends,
# so the tap pattern covers the boundary cells too.
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")

KEYWORDS = {
    "input", "output", "inout", "wire", "reg", "logic", "tri", "tri0", "tri1", "wand", "wor",
    "supply0", "supply1", "assign", "parameter", "localparam", "defparam", "specify",
    "endspecify", "genvar", "integer", "real", "time", "initial", "always", "function",
    "task", "timeunit", "timeprecision", "`timescale",
}


class ParseError(Exception):
    pass


# ----------------------------------------------------------------------
# Verilog netlist
# ----------------------------------------------------------------------

VERILOG_TOKENS = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<name>[A-Za-z_`$][\w$]*)
  | (?P<number>[0-9][\w']*|'[sS]?[bBoOdDhH][\w?]+)
  | (?P<symbol>.)
""", re.S | re.X)


def verilog_statements(text, path):
    """Module bodies as lists of statements, each a list of tokens at depth zero and below."""
    modules = {}
    module = None
    statement = []
    depth = 0
    for match in VERILOG_TOKENS.finditer(text):
        kind = match.lastgroup
        token = match.group()
        if kind in ("space", "comment", "attribute"):
            continue
        if kind == "symbol" and token == "/" and text.startswith("/*", match.start()):
            raise ParseError("%s: unterminated comment" % path)
        if module is None:
            if token in ("module", "macromodule"):
                module = []
                statement = [token]
            else:
                raise ParseError("%s: '%s' outside a module" % (path, token))
            continue
        if token == "endmodule":
            if depth != 0 or statement:
                raise ParseError("%s: module %s ends inside a statement" % (path, module[0][1] if module else "?"))
            header = module[0]
            if len(header) < 2:
                raise ParseError("%s: module without a name" % path)
            modules[header[1]] = module[1:]
            module = None
            continue
        statement.append(token)
        if token in "([{":
            depth += 1
        elif token in ")]}":
            depth -= 1
            if depth < 0:
                raise ParseError("%s: unbalanced '%s'" % (path, token))
        elif token == ";" and depth == 0:
            module.append(statement)
            statement = []
    if module is not None:
        raise ParseError("%s: file ends inside a module" % path)
    if not modules:
        raise ParseError("%s: no module found" % path)
    return modules


def instances_of(statements, module, path):
    found = []
    for statement in statements:
        head = statement[0]
        if head in KEYWORDS or head.startswith("`") or head.startswith("$"):
            continue
        position = 1
        if position < len(statement) and statement[position] == "#":
            position = skip_group(statement, position + 1, path, module)
        names = []
        while position < len(statement) and statement[position] != ";":
            name = statement[position]
            if not re.match(r"[A-Za-z_\\]", name):
                raise ParseError("%s: module %s: cannot read instance of %s near '%s'"
                                 % (path, module, head, name))
            position += 1
            copies = 1
            if position < len(statement) and statement[position] == "[":
                end = statement.index("]", position)
                bounds = "".join(statement[position + 1:end]).split(":")
                try:
                    copies = abs(int(bounds[0]) - int(bounds[-1])) + 1
                except ValueError:
                    raise ParseError("%s: module %s: instance array %s" % (path, module, name))
                position = end + 1
            if position >= len(statement) or statement[position] != "(":
                raise ParseError("%s: module %s: instance %s of %s has no connections"
                                 % (path, module, name, head))
            position = skip_group(statement, position, path, module)
            names.append((name, copies))
            if position < len(statement) and statement[position] == ",":
                position += 1
        for name, copies in names:
            found.append((head, name, copies))
    return found


def skip_group(statement, position, path, module):
    if position >= len(statement) or statement[position] != "(":
        raise ParseError("%s: module %s: expected '('" % (path, module))
    depth = 0
    while position < len(statement):
        token = statement[position]
        if token == "(":
            depth += 1
        elif token == ")":
            depth -= 1
            if depth == 0:
                return position + 1
        position += 1
    raise ParseError("%s: module %s: unbalanced parentheses" % (path, module))


def read_verilog(path, top):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", encoding="utf-8") as handle:
        text = handle.read()
    text = re.sub(r"^[ \t]*`.*$", "", text, flags=re.M)
    modules = verilog_statements(text, path)
    contents = {name: instances_of(body, name, path) for name, body in modules.items()}
    if top is None:
        used = {cell for items in contents.values() for cell, _, _ in items}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise ParseError("%s: cannot tell the top among %s; give --top" % (path, " ".join(tops) or "none"))
        top = tops[0]
    if top not in modules:
        raise ParseError("%s: no module %s" % (path, top))
    return top, contents


def flatten(top, contents, stop):
    """Leaf cell counts below top; modules named in stop are leaves."""
    counts = {}
    memo = {}

    def walk(module, trail):
        if module in memo:
            return memo[module]
        if module in trail:
            raise ParseError("module %s instantiates itself" % module)
        leaves = {}
        for cell, _, copies in contents[module]:
            if cell in contents and not stop(cell):
                for leaf, number in walk(cell, trail | {module}).items():
                    leaves[leaf] = leaves.get(leaf, 0) + number * copies
            else:
                leaves[cell] = leaves.get(cell, 0) + copies
        memo[module] = leaves
        return leaves

    counts = walk(top, frozenset())
    return counts


# ----------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------

def read_def(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", encoding="utf-8") as handle:
        text = handle.read()
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not design or not section:
        raise ParseError("%s: no DESIGN or COMPONENTS section" % path)
    declared = int(section.group(1))
    counts = {}
    entries = [entry.strip() for entry in section.group(2).split(";") if entry.strip()]
    for entry in entries:
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            raise ParseError("%s: cannot read component '%s'" % (path, entry[:60]))
        counts[words[2]] = counts.get(words[2], 0) + 1
    if len(entries) != declared:
        raise ParseError("%s: COMPONENTS declares %d but lists %d" % (path, declared, len(entries)))
    return design.group(1), counts


def def_from_odb(path, scratch):
    """Write a DEF from a database with the layout tool that the flow names."""
    program = os.environ.get("OPENROAD_EXE", "openroad")
    target = os.path.join(scratch, "from_odb.def")
    script = os.path.join(scratch, "write_def.tcl")
    with open(script, "w") as handle:
        handle.write("read_db {%s}\nwrite_def {%s}\n" % (os.path.abspath(path), target))
    result = subprocess.run([program, "-no_init", "-exit", script],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not os.path.exists(target):
        raise ParseError("%s could not write a DEF from %s:\n%s" % (program, path, result.stdout[-2000:]))
    return target


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Count cells outside the approved list and the SLVT shares.")
    parser.add_argument("design", help="gate-level Verilog, DEF or .odb")
    parser.add_argument("--approved", required=True, help="approved cell list, a name a line")
    parser.add_argument("--top", help="top module of a Verilog netlist")
    parser.add_argument("--block", action="append", default=[],
                        help="hardened partition or black box, left out of both counts")
    parser.add_argument("--macro", action="append", default=[],
                        help="macro name pattern, left out of both counts (default fakeram*, fakeregfile*)")
    parser.add_argument("--slvt-max", type=float, default=28.0,
                        help="limit of the SLVT share of logic instances, in percent")
    parser.add_argument("--report", help="report file")
    options = parser.parse_args()
    macros = options.macro or ["fakeram*", "fakeregfile*"]

    try:
        with open(options.approved) as handle:
            approved = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
        if not approved:
            raise ParseError("%s: empty approved list" % options.approved)

        def excluded(cell):
            return cell in options.block or any(fnmatch.fnmatchcase(cell, pattern) for pattern in macros)

        source = options.design
        with tempfile.TemporaryDirectory() as scratch:
            if source.endswith(".odb"):
                source = def_from_odb(source, scratch)
            if re.search(r"\.def(\.gz)?$", source):
                top, counts = read_def(source)
            elif re.search(r"\.(v|sv|vg)(\.gz)?$", source):
                top, contents = read_verilog(source, options.top)
                counts = flatten(top, contents, excluded)
            else:
                raise ParseError("%s: expected .v, .def or .odb" % source)
    except (OSError, UnicodeDecodeError, ParseError) as error:
        print("cell_report: %s" % error, file=sys.stderr)
        return 2

    classes = {"RVT": 0, "LVT": 0, "SLVT": 0, "other": 0}
    outside = {}
    left_out = {}
    physical = 0
    logic = 0
    logic_slvt = 0
    for cell, number in counts.items():
        if excluded(cell):
            left_out[cell] = left_out.get(cell, 0) + number
            continue
        if cell not in approved:
            outside[cell] = number
        suffix = VT_SUFFIX.search(cell)
        threshold = THRESHOLD_OF.get(suffix.group(1), "other") if suffix else "other"
        classes[threshold] += number
        if PHYSICAL.match(cell):
            physical += number
            continue
        logic += number
        if threshold == "SLVT":
            logic_slvt += number
    total = sum(classes.values())
    missing_blocks = [block for block in options.block if block not in left_out]
    all_share = 100.0 * classes["SLVT"] / total if total else 0.0
    logic_share = 100.0 * logic_slvt / logic if logic else 0.0

    # Verdict on the logic share
    failures = []
    if total == 0:
        failures.append("no standard-cell instances found")
    elif logic == 0:
        failures.append("no logic instances found")
    if outside:
        failures.append("%d instances outside the approved list" % sum(outside.values()))
    if logic_share > options.slvt_max:
        failures.append("SLVT %.2f%% of logic over %.1f%%" % (logic_share, options.slvt_max))
    if missing_blocks:
        failures.append("no instance of %s" % " ".join(missing_blocks))

    lines = ["Cells of %s (%s)" % (top, options.design), ""]
    lines.append("  %-28s %9s %8s" % ("Class", "Instances", "Share"))
    for name in ("RVT", "LVT", "SLVT", "other"):
        share = 100.0 * classes[name] / total if total else 0.0
        lines.append("  %-28s %9d %7.2f%%" % (name, classes[name], share))
    lines.append("  %-28s %9d" % ("Counted, all", total))
    lines.append("  %-28s %9d" % ("of them fill, tap or decap", physical))
    lines.append("  %-28s %9d" % ("Outside the approved list", sum(outside.values())))
    for cell in sorted(left_out):
        lines.append("  %-28s %9d" % ("Left out: " + cell, left_out[cell]))
    lines.append("")
    lines.append("  %-28s %9d / %7d %7.2f%%" % ("SLVT, all instances", classes["SLVT"], total, all_share))
    lines.append("  %-28s %9d / %7d %7.2f%%" % ("SLVT, logic instances", logic_slvt, logic, logic_share))
    if outside:
        lines.append("")
        lines.append("  Outside the approved list:")
        for cell, number in sorted(outside.items(), key=lambda item: (-item[1], item[0]))[:40]:
            lines.append("    %-36s %7d" % (cell, number))
    lines.append("")
    lines.append("SLVT share of logic instances %.2f%% (limit %.1f%%), outside the list %d: %s"
                 % (logic_share, options.slvt_max, sum(outside.values()),
                    "FAIL, " + "; ".join(failures) if failures else "PASS"))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if options.report:
        os.makedirs(os.path.dirname(os.path.abspath(options.report)), exist_ok=True)
        with open(options.report, "w") as handle:
            handle.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
