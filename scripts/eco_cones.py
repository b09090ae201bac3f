#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_cones.py   Changed fan-in cones between two netlists
# ----------------------------------------------------------------------
"""
Every endpoint of the old and the new netlist (register data inputs, top
output ports, partition input pins) is proved equal or different over the
cone leaves (register outputs, top input ports, partition output pins,
constants) with z3. Registers are matched by RTL name, which is the
instance name without the `$_..._` suffix of synthesis. A spare flop of
the layout (an instance spare_*) whose data pin is still tied is no
endpoint, so idle spares alone do not stop a run on a routed netlist; a
spare in use is compared like any register. The exit status is
0 when every endpoint was decided and 2 on any error: an unknown cell, a
netlist or cell function that cannot be parsed, an endpoint or register on
one side only (unless allowed), an undecided proof or a solver fault. The
Tcl file is written on exit 0 only, and the report in either case.

The Tcl file holds plain names inside braces and is read with `source`:

    # eco_cones old sha256 <hex> new sha256 <hex>
    set eco_cells {
      {NAME MASTER {PIN NETREF PIN NETREF ...}}
    }
    set eco_endpoints {
      {register RTL_NAME DATA_PIN NETREF}
      {port PORT_BIT {} NETREF}
      {block INSTANCE PIN_BIT NETREF}
    }
    set eco_removed {
      {RTL_NAME OLD_INSTANCE}
    }
    set eco_masters {
      {MASTER COUNT}
    }
    set eco_counts {cells N nets N endpoints N removed N}

A NETREF is one of:

    {cone N}                      net N of the copied cells, from 0
    {register RTL_NAME PIN}       output pin of a register of the old design
    {port PORT_BIT}               top input port
    {block INSTANCE PIN_BIT}      output pin of a partition
    {const 0} or {const 1}        tie-off
    {net NET}                     net of the routed database, by name

eco_cells holds the union of the fan-in cones of the changed endpoints in
the new netlist, each cell once, under its instance name in the new
netlist after --prefix (none by default). A register allowed with
--allow-new is a cell of the list under its own instance name, and its
output nets are cone nets. Only the pins that the copy uses are listed,
so an output that fed other logic in the new netlist stays open. Tie
cells are not copied, and their nets are constants. eco_endpoints tells
which net drives each changed endpoint of the old design. eco_removed
lists the registers allowed with --allow-removed. Bus bits are written as
NAME[INDEX].

With --cut-netlist, the routed netlist of the old design, a copy stops
where a net of the new cones has the function of a net of that netlist.
Its registers are leaves under their RTL names, each holding the value
that its data pin stored (D of a scan flop, with SE and SI left out),
whatever the register's type. Every net of both netlists is first given
its value on 2048 random leaf patterns, and only nets with the same or the
inverted value are candidates. Clock nets, nets that reach no functional
pin (scan chains, scan enable), nets of input ports and tie cells,
constants, and names that the database would hold with escapes are never
candidates. Equal nets come before inverted ones, and within each the
nets fewest cells away from the same changed endpoint in the routed
netlist. At most four candidates are proved with z3 for each net, and one
left undecided is not used. Each changed endpoint's cone is walked back
from the endpoint and stops at the first proved net of every path, which
then stands as {net NET}, named as the routed netlist names it. An
inverted net feeds an added inverter (--inverter), listed in eco_cells as
cut_inverter_N after --prefix, whose output is a cone net. The endpoint
proofs are the same with or without --cut-netlist, and the report then
counts the cells of the routed netlist that fed only changed endpoints.
"""

import argparse
import fnmatch
import gzip
import hashlib
import itertools
import os
import random
import re
import subprocess
import sys
import time
from collections import Counter


class EcoError(Exception):
    pass


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

LIBERTY_ITEMS = re.compile(r"""
    (?P<open>(?P<group>\w+)\s*\(\s*(?P<argument>[^)]*?)\s*\)\s*\{)
  | (?P<close>\})
  | (?P<attribute>(?P<key>\w+)\s*:\s*(?P<value>"[^"]*"|[^;\s]*)\s*;)
""", re.X)
CELL_START = re.compile(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{")
SEQUENTIAL_KEYS = ("next_state", "clocked_on", "data_in", "enable", "clear", "preset")


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = None
        self.unsupported = None


def unquote(value):
    return value[1:-1] if value.startswith('"') else value


def read_cell(text, name, source):
    cell = Cell(name)
    stack = []
    pin = None
    for item in LIBERTY_ITEMS.finditer(text):
        if item.group("open"):
            group = item.group("group")
            argument = unquote(item.group("argument").strip())
            stack.append(group)
            if len(stack) == 2:
                if group == "pin":
                    pin = {"name": argument}
                elif group in ("ff", "latch"):
                    variables = [unquote(part.strip()) for part in argument.split(",")]
                    if len(variables) != 2:
                        cell.unsupported = "%s group with variables '%s'" % (group, argument)
                    cell.sequential = {"kind": group, "variables": tuple(variables)}
                elif group in ("bus", "bundle", "statetable"):
                    cell.unsupported = "%s group" % group
            continue
        if item.group("close"):
            if not stack:
                raise EcoError("%s: cell %s closes before it opens" % (source, name))
            group = stack.pop()
            if len(stack) == 1 and group == "pin" and pin is not None:
                direction = pin.get("direction")
                if direction == "input":
                    cell.inputs.append(pin["name"])
                elif direction == "output":
                    cell.outputs[pin["name"]] = pin.get("function")
                    if "three_state" in pin:
                        cell.unsupported = "three-state output %s" % pin["name"]
                elif direction != "internal":
                    cell.unsupported = "pin %s of direction %s" % (pin["name"], direction)
                pin = None
            if not stack:
                return cell
            continue
        key = item.group("key")
        value = unquote(item.group("value"))
        if len(stack) == 1 and key == "clock_gating_integrated_cell":
            cell.unsupported = "integrated clock gate"
        elif len(stack) == 2 and stack[1] == "pin" and pin is not None:
            pin[key] = value
        elif len(stack) == 2 and stack[1] in ("ff", "latch") and key in SEQUENTIAL_KEYS:
            cell.sequential[key] = value
    raise EcoError("%s: cell %s is not closed" % (source, name))


def read_liberty(paths, wanted):
    """Cells named in wanted, from the first file that holds each."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", encoding="utf-8", errors="replace") as handle:
            text = handle.read()
        starts = [match for match in CELL_START.finditer(text)
                  if match.start() == 0 or not re.match(r"\w", text[match.start() - 1])]
        for number, match in enumerate(starts):
            name = match.group(1)
            if name in wanted and name not in cells:
                end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
                body = re.sub(r"/\*.*?\*/", " ", text[match.start():end], flags=re.S)
                # Table lines hold neither braces nor simple attributes and
                # make up most of a cell, so they are dropped before parsing.
                body = "\n".join(line for line in body.split("\n")
                                 if "{" in line or "}" in line or ":" in line)
                cells[name] = read_cell(body, name, path)
    return cells


# ----------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------

FUNCTION_TOKENS = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|([!'*&+|^()]))")


def parse_function(text):
    """Liberty function as a tree: inversion, then XOR, then AND, then OR."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKENS.match(text, position)
        if not match or match.end() == position:
            raise EcoError("cannot parse function '%s' at '%s'" % (text, text[position:]))
        tokens.append(match.group(1) or match.group(2) or match.group(3))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    if not tokens:
        raise EcoError("empty function")
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take(expected=None):
        nonlocal index
        if index >= len(tokens) or (expected and tokens[index] != expected):
            raise EcoError("cannot parse function '%s'" % text)
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            tree = disjunction()
            take(")")
        elif token in ("0", "1"):
            tree = ("const", token == "1")
        elif re.match(r"[A-Za-z_]", token):
            tree = ("pin", token)
        else:
            raise EcoError("cannot parse function '%s' at '%s'" % (text, token))
        while peek() == "'":
            take()
            tree = ("not", tree)
        return tree

    def exclusive():
        tree = primary()
        while peek() == "^":
            take()
            tree = ("xor", tree, primary())
        return tree

    def conjunction():
        tree = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")", "^"):
            if peek() in ("*", "&"):
                take()
            tree = ("and", tree, exclusive())
        return tree

    def disjunction():
        tree = conjunction()
        while peek() in ("+", "|"):
            take()
            tree = ("or", tree, conjunction())
        return tree

    tree = disjunction()
    if index != len(tokens):
        raise EcoError("cannot parse function '%s' at '%s'" % (text, tokens[index]))
    return tree


def function_pins(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "pin":
        found.add(tree[1])
    elif tree[0] != "const":
        for branch in tree[1:]:
            function_pins(branch, found)
    return found


def smt_term(tree, values):
    kind = tree[0]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "pin":
        return values[tree[1]]
    if kind == "not":
        return "(not %s)" % smt_term(tree[1], values)
    return "(%s %s %s)" % (kind, smt_term(tree[1], values), smt_term(tree[2], values))


# ----------------------------------------------------------------------
# Verilog netlist
# ----------------------------------------------------------------------

VERILOG_TOKENS = re.compile(
    r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\\\S+|[A-Za-z_][\w$]*"
    r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S", re.S)
CONSTANT = re.compile(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)$")
ZERO, ONE = "'0", "'1"


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        bounds = self.ranges.get(name)
        if bounds is None:
            return [name]
        high, low = bounds
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]


def constant_bits(token):
    match = CONSTANT.match(token)
    if not match or not match.group(1):
        raise EcoError("unsized or unreadable constant %s" % token)
    width = int(match.group(1))
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        raise EcoError("constant %s holds x or z" % token)
    value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()])
    return [ONE if value >> index & 1 else ZERO for index in range(width - 1, -1, -1)]


class VerilogParser:
    def __init__(self, path):
        self.path = path
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", encoding="utf-8") as handle:
            text = handle.read()
        text = re.sub(r"^[ \t]*`.*$", "", text, flags=re.M)
        self.tokens = [token for token in VERILOG_TOKENS.findall(text)
                       if not token.startswith(("//", "/*", "(*", "`"))]
        self.index = 0

    def fail(self, message):
        context = " ".join(self.tokens[max(0, self.index - 6):self.index + 6])
        raise EcoError("%s: %s near '%s'" % (self.path, message, context))

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            self.fail("expected '%s'" % expected if expected else "unexpected end of file")
        self.index += 1
        return token

    def name(self):
        token = self.take()
        if token.startswith("\\"):
            return token[1:]
        if not re.match(r"[A-Za-z_]", token):
            self.fail("expected a name, found '%s'" % token)
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.fail("expected a number, found '%s'" % token)
        return int(token)

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() != "module":
                self.fail("expected 'module'")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.name())
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                if self.peek() in ("input", "output", "inout"):
                    self.declaration(module, self.take(), header=True)
                else:
                    module.ports.append(self.name())
                if self.peek() == ",":
                    self.take()
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token is None:
                self.fail("file ends inside module %s" % module.name)
            if token == "endmodule":
                self.take()
                return module
            if token in ("input", "output", "inout"):
                self.take()
                self.declaration(module, token)
            elif token in ("wire", "tri", "supply0", "supply1"):
                self.take()
                self.declaration(module, None)
            elif token == "assign":
                self.take()
                self.assignment(module)
            else:
                self.instance(module)

    def declaration(self, module, direction, header=False):
        if self.peek() in ("wire", "reg", "logic"):
            self.take()
        bounds = None
        if self.peek() == "[":
            self.take()
            high = self.number()
            self.take(":")
            low = self.number()
            self.take("]")
            bounds = (high, low)
        while True:
            name = self.name()
            if bounds is not None:
                module.ranges[name] = bounds
            if direction is not None:
                module.direction[name] = direction
                if header:
                    module.ports.append(name)
            if self.peek() != ",":
                break
            if header and self.tokens[self.index + 1] in ("input", "output", "inout"):
                break
            self.take()
        if not header:
            self.take(";")

    def expression(self):
        """Bits of a connection, most significant first, as names and references."""
        token = self.peek()
        if token == "{":
            self.take()
            if (self.peek() or "").isdigit() and self.tokens[self.index + 1] == "{":
                copies = self.number()
                self.take("{")
                inner = self.expression()
                self.take("}")
                self.take("}")
                return inner * copies
            bits = []
            while True:
                bits.extend(self.expression())
                if self.peek() == "}":
                    self.take()
                    return bits
                self.take(",")
        if token is not None and token[0] != "\\" and "'" in token:
            self.take()
            try:
                return [("const", bit) for bit in constant_bits(token)]
            except EcoError as error:
                self.fail(str(error))
        name = self.name()
        if self.peek() == "[":
            self.take()
            high = self.number()
            if self.peek() == ":":
                self.take()
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [("bit", name, index) for index in range(high, low + step, step)]
            self.take("]")
            return [("bit", name, high)]
        return [("whole", name)]

    def assignment(self, module):
        while True:
            left = self.expression()
            self.take("=")
            right = self.expression()
            if self.peek() not in (",", ";"):
                self.fail("assign with an operator")
            module.assigns.append((left, right))
            if self.take() == ";":
                return

    def instance(self, module):
        master = self.name()
        if self.peek() == "#":
            self.fail("parameters of instance of %s" % master)
        name = self.name()
        if self.peek() == "[":
            self.fail("instance array %s" % name)
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() != ".":
                self.fail("connection by position in instance %s" % name)
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression()
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))


def resolve(module, items, path):
    bits = []
    for item in items:
        if item[0] == "const":
            bits.append(item[1])
        elif item[0] == "whole":
            bits.extend(module.bits(item[1]))
        else:
            if item[1] not in module.ranges:
                raise EcoError("%s: bit select of %s, which is not a vector" % (path, item[1]))
            bits.append("%s[%d]" % (item[1], item[2]))
    return bits


# ----------------------------------------------------------------------
# Flat design
# ----------------------------------------------------------------------

def register_name(instance):
    return re.sub(r"\$_\w*_$", "", instance)


class Design:
    """One flat netlist: cells, registers, partitions and net drivers."""

    def __init__(self, path, module, library, blocks, physical=False):
        self.path = path
        self.library = library
        self.vectors = set(module.ranges)
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.registers = {}
        self.partitions = {}
        self.driver = {}
        self.physical = 0
        for port in module.ports:
            direction = module.direction.get(port)
            if direction not in ("input", "output"):
                raise EcoError("%s: port %s is %s" % (path, port, direction or "undeclared"))
            (self.inputs if direction == "input" else self.outputs).extend(module.bits(port))
        for bit in self.inputs:
            self.drive(bit, ("port", bit))

        for master, name, connections in module.instances:
            if master in blocks:
                self.add_partition(module, master, name, connections, blocks[master])
            elif master in library:
                self.add_cell(module, master, name, connections)
            elif physical and not any(connections.values()):
                self.physical += 1
            else:
                raise EcoError("%s: instance %s of unknown cell %s" % (path, name, master))

        for left, right in module.assigns:
            left_bits = resolve(module, left, path)
            right_bits = resolve(module, right, path)
            if len(left_bits) != len(right_bits):
                raise EcoError("%s: assign of %d bits to %d" % (path, len(right_bits), len(left_bits)))
            for target, source in zip(left_bits, right_bits):
                if target.startswith("'"):
                    raise EcoError("%s: assign to a constant" % path)
                self.drive(target, ("alias", source))

    def drive(self, net, source):
        if net.startswith("'"):
            raise EcoError("%s: constant driven by %s" % (self.path, source))
        if net in self.driver:
            raise EcoError("%s: net %s has two drivers, %s and %s" % (self.path, net, self.driver[net], source))
        self.driver[net] = source

    def add_cell(self, module, master, name, connections):
        cell = self.library[master]
        if cell.unsupported:
            raise EcoError("%s: instance %s of %s: %s is not supported"
                           % (self.path, name, master, cell.unsupported))
        if not cell.inputs and not cell.outputs:
            return
        pins = {}
        for pin, items in connections.items():
            if pin not in cell.inputs and pin not in cell.outputs:
                raise EcoError("%s: instance %s of %s has no pin %s" % (self.path, name, master, pin))
            bits = resolve(module, items, self.path)
            if len(bits) > 1:
                raise EcoError("%s: %d bits on pin %s of %s" % (self.path, len(bits), pin, name))
            pins[pin] = bits[0] if bits else None
        self.cells[name] = (master, pins)
        if cell.sequential:
            rtl = register_name(name)
            if rtl in self.registers:
                raise EcoError("%s: registers %s and %s share the RTL name %s"
                               % (self.path, self.registers[rtl], name, rtl))
            self.registers[rtl] = name
        for pin in cell.outputs:
            if pins.get(pin) is not None:
                kind = "register" if cell.sequential else "cell"
                self.drive(pins[pin], (kind, name, pin))

    def add_partition(self, module, master, name, connections, declaration):
        pins = {}
        for pin, items in connections.items():
            if pin not in declaration.direction:
                raise EcoError("%s: partition %s of %s has no pin %s" % (self.path, name, master, pin))
            bits = resolve(module, items, self.path)
            if not bits:
                continue
            names = declaration.bits(pin)
            if len(bits) != len(names):
                raise EcoError("%s: %d bits on the %d-bit pin %s of %s"
                               % (self.path, len(bits), len(names), pin, name))
            output = declaration.direction[pin] == "output"
            for pin_bit, net in zip(names, bits):
                pins[pin_bit] = net
                if output and not net.startswith("'"):
                    self.drive(net, ("block", name, pin_bit))
        inputs = [bit for pin in declaration.ports if declaration.direction[pin] == "input"
                  for bit in declaration.bits(pin)]
        self.partitions[name] = (master, pins, inputs)

    def driver_of(self, net):
        """Driver of a net after assign aliases."""
        seen = set()
        while True:
            if net == ZERO or net == ONE:
                return ("const", net[1])
            source = self.driver.get(net)
            if source is None:
                raise EcoError("%s: net %s has no driver" % (self.path, net))
            if source[0] != "alias":
                return source
            if net in seen:
                raise EcoError("%s: assign loop at %s" % (self.path, net))
            seen.add(net)
            net = source[1]

    def source(self, net):
        """Driver of a net, with tie cells taken as constants."""
        source = self.driver_of(net)
        if source[0] == "cell" and self.is_tie(source[1]):
            return ("const", self.tie_value(source[1], source[2]))
        return source

    def cell_of(self, name):
        return self.library[self.cells[name][0]]

    def is_tie(self, name):
        return not self.cell_of(name).inputs

    def tie_value(self, name, pin):
        function = self.cell_of(name).outputs.get(pin)
        tree = parse_function(function or "")
        if tree[0] != "const":
            raise EcoError("%s: cell %s has no inputs and no constant function" % (self.path, name))
        return "1" if tree[1] else "0"

    def data_pins(self, name):
        sequential = self.cell_of(name).sequential
        text = sequential.get("next_state") or sequential.get("data_in")
        if text is None:
            raise EcoError("%s: register %s has no next_state or data_in" % (self.path, name))
        return sorted(function_pins(parse_function(text)) & set(self.cell_of(name).inputs))

    def input_nets(self, name):
        master, pins = self.cells[name]
        return [pins.get(pin) for pin in self.library[master].inputs if pins.get(pin) is not None]

    def fanin(self, nets, leaf_register, ties=False):
        """Cells behind nets up to the leaves, tie cells only when asked."""
        visited = set()
        stack = list(nets)
        while stack:
            source = self.driver_of(stack.pop()) if ties else self.source(stack.pop())
            if source[0] == "cell" or (source[0] == "register" and not leaf_register(source[1])):
                name = source[1]
                if name not in visited:
                    visited.add(name)
                    stack.extend(self.input_nets(name))
        return visited

    def endpoint_nets(self, key):
        """Nets that drive an endpoint: a register's data pins, a port, a partition pin."""
        if key[0] == "register":
            name = self.registers[key[1]]
            pins = self.cells[name][1]
            return [pins.get(pin) for pin in self.data_pins(name)]
        if key[0] == "port":
            return [key[1]]
        return [self.partitions[key[1]][1].get(key[2])]


# ----------------------------------------------------------------------
# SMT-LIB terms
# ----------------------------------------------------------------------

class Solver:
    """One z3 run over the functions of both netlists."""

    def __init__(self):
        self.leaves = {}
        self.lines = []
        self.queries = []
        self.parsed = {}

    def function(self, cell, pin, text):
        key = (cell, pin)
        if key not in self.parsed:
            if text is None:
                raise EcoError("cell %s pin %s has no function" % (cell, pin))
            try:
                self.parsed[key] = parse_function(text)
            except EcoError as error:
                raise EcoError("cell %s pin %s: %s" % (cell, pin, error))
        return self.parsed[key]

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = "l%d" % len(self.leaves)
        return self.leaves[key]

    def ask(self, left, right):
        self.queries.append((left, right))
        return len(self.queries) - 1

    def run(self, z3, timeout_s, rlimit, total_s, smt_path):
        text = ["(set-option :timeout %d)" % int(timeout_s * 1000)]
        if rlimit:
            text.append("(set-option :rlimit %d)" % rlimit)
        text += ["(declare-const %s Bool)" % symbol for symbol in self.leaves.values()]
        text += self.lines
        for number, (left, right) in enumerate(self.queries):
            text.append('(echo "@%d")' % number)
            text.append("(push 1) (assert (not (= %s %s))) (check-sat) (pop 1)" % (left, right))
        script = "\n".join(text) + "\n"
        if smt_path:
            with open(smt_path, "w") as handle:
                handle.write(script)
        try:
            run = subprocess.run([z3, "-smt2", "-in"], input=script, capture_output=True,
                                 text=True, timeout=total_s)
        except FileNotFoundError:
            raise EcoError("solver %s not found" % z3)
        except subprocess.TimeoutExpired:
            raise EcoError("solver did not finish in %d s" % total_s)
        answers = {}
        faults = []
        current = None
        for line in run.stdout.splitlines():
            line = line.strip()
            if line.startswith("@"):
                current = int(line[1:])
            elif line in ("sat", "unsat", "unknown") and current is not None and current not in answers:
                answers[current] = line
            elif line:
                faults.append(line)
        if run.returncode != 0 and not faults:
            faults.append("z3 exit %d: %s" % (run.returncode, run.stderr.strip()[:200]))
        return answers, faults


class Terms:
    """SMT-LIB term of every net of one design, built on demand."""

    def __init__(self, design, tag, solver):
        self.design = design
        self.tag = tag
        self.solver = solver
        self.memo = {}

    def leaf_term(self, source):
        kind = source[0]
        if kind == "const":
            return "true" if source[1] == "1" else "false"
        if kind == "port":
            return self.solver.leaf(("port", source[1]))
        if kind == "block":
            return self.solver.leaf(("block", source[1], source[2]))
        name, pin = source[1], source[2]
        cell = self.design.cell_of(name)
        rtl = register_name(name)
        first, second = cell.sequential["variables"]
        state = self.solver.leaf(("register", rtl, first))
        values = {first: state, second: "(not %s)" % state}
        tree = self.solver.function(cell.name, pin, cell.outputs[pin])
        for used in function_pins(tree) - set(values):
            values[used] = self.net(self.design.cells[name][1].get(used))
        return smt_term(tree, values)

    def net(self, net):
        if net is None:
            raise EcoError("%s: open input in a cone" % self.design.path)
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        waiting = set()
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            source = self.design.source(current)
            if source[0] != "cell":
                self.memo[current] = self.leaf_term(source)
                stack.pop()
                continue
            name, pin = source[1], source[2]
            master, pins = self.design.cells[name]
            cell = self.design.library[master]
            tree = self.solver.function(master, pin, cell.outputs[pin])
            used = sorted(function_pins(tree))
            for input_pin in used:
                if input_pin not in cell.inputs:
                    raise EcoError("cell %s: function of %s names %s, which is no input" % (master, pin, input_pin))
                if pins.get(input_pin) is None:
                    raise EcoError("%s: input %s of %s is open" % (self.design.path, input_pin, name))
            missing = [pins[p] for p in used if pins[p] not in self.memo]
            if missing:
                if current in waiting:
                    raise EcoError("%s: combinational loop through %s" % (self.design.path, name))
                waiting.add(current)
                stack.extend(missing)
                continue
            symbol = "%s%d" % (self.tag, len(self.memo))
            term = smt_term(tree, {p: self.memo[pins[p]] for p in used})
            self.solver.lines.append("(define-fun %s () Bool %s)" % (symbol, term))
            self.memo[current] = symbol
            stack.pop()
        return self.memo[net]

    def register(self, rtl):
        """Register class, data function and control functions."""
        name = self.design.registers[rtl]
        master, pins = self.design.cells[name]
        cell = self.design.library[master]
        sequential = cell.sequential
        first, second = sequential["variables"]
        state = self.solver.leaf(("register", rtl, first))
        values = {first: state, second: "(not %s)" % state}

        def term(key):
            tree = self.solver.function(master, key, sequential[key])
            local = dict(values)
            for pin in function_pins(tree) - set(local):
                if pin not in cell.inputs:
                    raise EcoError("cell %s: %s names %s, which is no input" % (master, key, pin))
                if pins.get(pin) is None:
                    raise EcoError("%s: pin %s of register %s is open" % (self.design.path, pin, name))
                local[pin] = self.net(pins[pin])
            return smt_term(tree, local)

        data_key = "next_state" if sequential["kind"] == "ff" else "data_in"
        controls = sorted(key for key in sequential if key in SEQUENTIAL_KEYS and key != data_key)
        kind = (sequential["kind"], first, second, tuple(controls))
        return kind, term(data_key), [(key, term(key)) for key in controls]


# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------

SPARE_REGISTERS = "spare_*"


def idle_spare(design, rtl):
    """A spare flop of the layout whose data pin still sits on its tie"""
    if not fnmatch.fnmatch(rtl, SPARE_REGISTERS):
        return False
    pins = design.cells[design.registers[rtl]][1]
    nets = [pins.get(pin) for pin in functional_data_pins(design, design.registers[rtl])]
    return all(net is not None and design.source(net)[0] == "const" for net in nets)


def endpoint_keys(design):
    keys = [("register", rtl) for rtl in design.registers if not idle_spare(design, rtl)]
    keys += [("port", bit) for bit in design.outputs]
    keys += [("block", name, pin) for name, (_, _, inputs) in design.partitions.items() for pin in inputs]
    return keys


def endpoint_label(key):
    return " ".join(key)


def compare(old, new, args, errors):
    allowed_new = set(args.allow_new)
    allowed_removed = set(args.allow_removed)
    old_keys = set(endpoint_keys(old))
    new_keys = set(endpoint_keys(new))
    only_old = sorted(old_keys - new_keys, key=lambda key: natural_key(endpoint_label(key)))
    only_new = sorted(new_keys - old_keys, key=lambda key: natural_key(endpoint_label(key)))
    removed = []
    added = []
    for key in only_old:
        if key[0] == "register" and key[1] in allowed_removed:
            removed.append(key[1])
        else:
            errors.append("endpoint only in the old netlist: %s" % endpoint_label(key))
    for key in only_new:
        if key[0] == "register" and key[1] in allowed_new:
            added.append(key[1])
        else:
            errors.append("endpoint only in the new netlist: %s" % endpoint_label(key))
    for name in sorted(allowed_new - set(added)):
        errors.append("--allow-new %s: no such register only in the new netlist" % name)
    for name in sorted(allowed_removed - set(removed)):
        errors.append("--allow-removed %s: no such register only in the old netlist" % name)
    for name in sorted(set(old.inputs) ^ set(new.inputs)):
        errors.append("input port %s is in one netlist only" % name)
    for name in sorted(set(old.partitions) & set(new.partitions)):
        if old.partitions[name][0] != new.partitions[name][0]:
            errors.append("partition %s is %s in the old netlist and %s in the new"
                          % (name, old.partitions[name][0], new.partitions[name][0]))

    solver = Solver()
    old_terms = Terms(old, "o", solver)
    new_terms = Terms(new, "n", solver)
    data_queries = {}
    control_queries = []
    by_type = []
    common = sorted(old_keys & new_keys, key=lambda key: natural_key(endpoint_label(key)))
    for key in common:
        try:
            if key[0] == "register":
                old_kind, old_data, old_controls = old_terms.register(key[1])
                new_kind, new_data, new_controls = new_terms.register(key[1])
                if old_kind != new_kind:
                    by_type.append(key)
                    continue
                data_queries[key] = solver.ask(old_data, new_data)
                for (control, old_term), (_, new_term) in zip(old_controls, new_controls):
                    control_queries.append((key, control, solver.ask(old_term, new_term)))
            else:
                old_nets = old.endpoint_nets(key)
                new_nets = new.endpoint_nets(key)
                if None in old_nets or None in new_nets:
                    raise EcoError("endpoint %s is open" % endpoint_label(key))
                data_queries[key] = solver.ask(old_terms.net(old_nets[0]), new_terms.net(new_nets[0]))
        except EcoError as error:
            errors.append("%s: %s" % (endpoint_label(key), error))

    answers, faults = solver.run(args.z3, args.timeout, args.solver_rlimit, args.solver_limit, args.smt)
    errors.extend("solver: %s" % fault for fault in faults[:20])
    equal, different, undecided = [], list(by_type), []
    for key, number in data_queries.items():
        answer = answers.get(number)
        if answer == "unsat":
            equal.append(key)
        elif answer == "sat":
            different.append(key)
        else:
            undecided.append(key)
            errors.append("%s: undecided (%s)" % (endpoint_label(key), answer or "no answer"))
    controls_equal = 0
    for key, control, number in control_queries:
        answer = answers.get(number)
        if answer == "unsat":
            controls_equal += 1
        elif answer == "sat":
            errors.append("%s: %s function differs, which an ECO of data cones cannot carry"
                          % (endpoint_label(key), control))
        else:
            errors.append("%s: %s undecided (%s)" % (endpoint_label(key), control, answer or "no answer"))
    different.sort(key=lambda key: natural_key(endpoint_label(key)))
    return {"equal": equal, "different": different, "undecided": undecided, "by_type": by_type,
            "added": added, "removed": removed, "controls": (controls_equal, len(control_queries)),
            "leaves": len(solver.leaves)}


# ----------------------------------------------------------------------
# Cones and the Tcl file
# ----------------------------------------------------------------------

def dead_cells(design, changed, removed, data_pins, live_extra=()):
    """Cells that feed only the changed data pins, and cells that feed nothing"""
    live_nets, dead_nets = list(live_extra), []
    for rtl, name in design.registers.items():
        data = set(data_pins(name)) if ("register", rtl) in changed else set()
        if rtl in removed:
            data = set(design.cell_of(name).inputs)
        pins = design.cells[name][1]
        for pin in design.cell_of(name).inputs:
            if pins.get(pin) is not None:
                (dead_nets if pin in data else live_nets).append(pins[pin])
    for key in endpoint_keys(design):
        if key[0] != "register":
            (dead_nets if key in changed else live_nets).extend(
                net for net in design.endpoint_nets(key) if net is not None)
    live = design.fanin(live_nets, lambda name: True, ties=True)
    reached = design.fanin(dead_nets, lambda name: True, ties=True)
    unloaded = set(design.cells) - set(design.registers.values()) - live - reached
    return reached - live, unloaded


def cones(old, new, result):
    added = set(result["added"])
    removed = set(result["removed"])
    changed = result["different"]

    def leaf_in_new(name):
        return register_name(name) not in added

    cone_sizes = {}
    for key in changed:
        old_size = len(old.fanin(old.endpoint_nets(key), lambda name: True))
        new_size = len(new.fanin(new.endpoint_nets(key), leaf_in_new))
        cone_sizes[key] = (old_size, new_size)

    roots = []
    for key in changed:
        roots.extend(new.endpoint_nets(key))
    for rtl in sorted(added):
        roots.extend(new.input_nets(new.registers[rtl]))
    copied = new.fanin(roots, leaf_in_new)
    copied |= {new.registers[rtl] for rtl in added}

    dead, unloaded = dead_cells(old, set(changed), removed, old.data_pins)
    return {"sizes": cone_sizes, "copied": copied, "dead": dead, "unloaded": unloaded,
            "roots": roots, "leaf_in_new": leaf_in_new}


# ----------------------------------------------------------------------
# Cut points in the routed netlist
# ----------------------------------------------------------------------

SIGNATURE_BITS = 2048
SIGNATURE_SEED = 7
PROOFS_PER_NET = 4
SCAN_PINS = "scan_*"
DATABASE_NAME = re.compile(r"[A-Za-z_]\w*(\[\d+\])?$")


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "pin":
        return values[tree[1]]
    if kind == "not":
        return mask ^ evaluate(tree[1], values, mask)
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


POLARITY = {}


def state_polarity(cell):
    """Data pin of a flip-flop and whether its first state variable is inverted.

    Every other pin of the next state (SE and SI of a scan flop) is set to
    each constant in turn, and the answer holds only where the settings
    that pass the data pin through all agree. None where none does."""
    if cell.name in POLARITY:
        return POLARITY[cell.name]
    answer = None
    sequential = cell.sequential
    if sequential and sequential["kind"] == "ff" and sequential.get("next_state"):
        tree = parse_function(sequential["next_state"])
        pins = sorted(function_pins(tree))
        inputs = [pin for pin in pins if pin in cell.inputs]
        data = "D" if "D" in inputs else (inputs[0] if len(inputs) == 1 else None)
        if data:
            # Two patterns at once: bit 1 has the data pin at 1, bit 0 at 0
            others = [pin for pin in pins if pin != data]
            found = set()
            for number in range(1 << len(others)):
                values = {pin: 3 if number >> index & 1 else 0 for index, pin in enumerate(others)}
                values[data] = 2
                state = evaluate(tree, values, 3)
                if state in (1, 2):
                    found.add(state == 1)
            if len(found) == 1:
                answer = (data, found.pop())
    POLARITY[cell.name] = answer
    return answer


def register_leaf(design, name):
    """Leaf of a register's stored data, and whether its first variable inverts it.

    A register of unclear polarity keeps a leaf of its own variable, which
    matches no register of another type."""
    cell = design.cell_of(name)
    polarity = state_polarity(cell)
    if polarity is None:
        return ("register", register_name(name), cell.sequential["variables"][0]), False
    return ("state", register_name(name)), polarity[1]


def functional_data_pins(design, name):
    polarity = state_polarity(design.cell_of(name))
    return [polarity[0]] if polarity else design.data_pins(name)


class LeafValues:
    def __init__(self, bits, seed):
        self.bits = bits
        self.mask = (1 << bits) - 1
        self.random = random.Random(seed)
        self.values = {}

    def __getitem__(self, key):
        if key not in self.values:
            self.values[key] = self.random.getrandbits(self.bits)
        return self.values[key]


class Signatures:
    """Value of every net of one design over the same random leaf values.

    A net behind an open input has no value (None)."""

    def __init__(self, design, leaves):
        self.design = design
        self.leaves = leaves
        self.memo = {}
        self.parsed = {}

    def function(self, master, pin, text):
        key = (master, pin)
        if key not in self.parsed:
            try:
                self.parsed[key] = parse_function(text or "")
            except EcoError as error:
                raise EcoError("cell %s pin %s: %s" % (master, pin, error))
        return self.parsed[key]

    def net(self, net):
        if net is None:
            return None
        if net in self.memo:
            return self.memo[net]
        mask = self.leaves.mask
        stack = [net]
        waiting = set()
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            try:
                source = self.design.source(current)
            except EcoError:
                self.memo[current] = None
                stack.pop()
                continue
            kind = source[0]
            if kind == "const":
                self.memo[current] = mask if source[1] == "1" else 0
                stack.pop()
                continue
            if kind in ("port", "block"):
                self.memo[current] = self.leaves[source]
                stack.pop()
                continue
            name, pin = source[1], source[2]
            master, pins = self.design.cells[name]
            cell = self.design.library[master]
            try:
                tree = self.function(master, pin, cell.outputs[pin])
            except EcoError:
                self.memo[current] = None
                stack.pop()
                continue
            values = {}
            if kind == "register":
                key, inverted = register_leaf(self.design, name)
                first, second = cell.sequential["variables"]
                values[first] = self.leaves[key] ^ (mask if inverted else 0)
                values[second] = mask ^ values[first]
            used = sorted(function_pins(tree) - set(values))
            if any(pins.get(input_pin) is None for input_pin in used):
                self.memo[current] = None
                stack.pop()
                continue
            missing = [pins[input_pin] for input_pin in used if pins[input_pin] not in self.memo]
            if missing:
                if current in waiting:
                    raise EcoError("%s: combinational loop through %s" % (self.design.path, name))
                waiting.add(current)
                stack.extend(missing)
                continue
            inputs = [self.memo[pins[input_pin]] for input_pin in used]
            if None in inputs:
                self.memo[current] = None
            else:
                values.update(zip(used, inputs))
                self.memo[current] = evaluate(tree, values, mask)
            stack.pop()
        return self.memo[net]


class CutTerms(Terms):
    """Terms in which a register's leaf is its stored data, whatever its type"""

    def leaf_term(self, source):
        if source[0] != "register":
            return Terms.leaf_term(self, source)
        name, pin = source[1], source[2]
        cell = self.design.cell_of(name)
        key, inverted = register_leaf(self.design, name)
        state = self.solver.leaf(key)
        first, second = cell.sequential["variables"]
        value = "(not %s)" % state if inverted else state
        values = {first: value, second: "(not %s)" % value}
        tree = self.solver.function(cell.name, pin, cell.outputs[pin])
        for used in function_pins(tree) - set(values):
            values[used] = self.net(self.design.cells[name][1].get(used))
        return smt_term(tree, values)


def cut_candidates(cut, values):
    """Nets of the cut netlist that a copy may stop at, by signature, best first.

    Clock nets (behind a register's clock pin, and all that the clock ports
    drive), nets that reach no functional pin (scan chains, scan enable,
    unloaded nets) and nets of tie cells, ports and constants are left out."""
    def root(net):
        seen = set()
        while net not in (ZERO, ONE):
            source = cut.driver.get(net)
            if source is None or source[0] != "alias" or net in seen:
                break
            seen.add(net)
            net = source[1]
        return net

    fanout = Counter()
    feeds = {}
    functional_sinks, clock_sinks = [], []
    for name, (master, pins) in cut.cells.items():
        cell = cut.library[master]
        clocks = set()
        data = set()
        if cell.sequential:
            clocked_on = cell.sequential.get("clocked_on")
            clocks = function_pins(parse_function(clocked_on)) if clocked_on else set()
            data = set(functional_data_pins(cut, name))
        for pin in cell.inputs:
            if pins.get(pin) is None:
                continue
            net = root(pins[pin])
            fanout[net] += 1
            if not cell.sequential:
                feeds.setdefault(net, []).append(name)
            elif pin in clocks:
                clock_sinks.append(net)
            elif pin in data:
                functional_sinks.append(net)
    for _, pins, inputs in cut.partitions.values():
        for pin in inputs:
            if pins.get(pin) is not None:
                net = root(pins[pin])
                fanout[net] += 1
                if not fnmatch.fnmatch(pin, SCAN_PINS):
                    functional_sinks.append(net)
    for bit in cut.outputs:
        net = root(bit)
        fanout[net] += 1
        if not fnmatch.fnmatch(bit, SCAN_PINS):
            functional_sinks.append(net)

    def back(nets):
        found = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in found or net in (ZERO, ONE):
                continue
            found.add(net)
            source = cut.driver.get(net)
            if source and source[0] == "cell" and not cut.is_tie(source[1]):
                stack.extend(root(input_net) for input_net in cut.input_nets(source[1]))
        return found

    functional = back(functional_sinks)
    clock = back(clock_sinks)
    stack = [net for net in clock if (cut.driver.get(net) or ("",))[0] == "port"]
    while stack:
        for name in feeds.get(stack.pop(), []):
            master, pins = cut.cells[name]
            for pin in cut.library[master].outputs:
                net = pins.get(pin)
                if net is not None and root(net) not in clock:
                    clock.add(root(net))
                    stack.append(root(net))

    counts = Counter()
    index = {}
    mask = values.leaves.mask
    for net, source in cut.driver.items():
        kind = source[0]
        if kind in ("alias", "port"):
            continue
        counts["nets"] += 1
        if kind == "cell" and cut.is_tie(source[1]):
            counts["tie"] += 1
            continue
        if net in clock:
            counts["clock"] += 1
            continue
        if net not in functional:
            counts["scan or unloaded"] += 1
            continue
        if not DATABASE_NAME.match(net) or ("[" in net and net.split("[")[0] not in cut.vectors):
            counts["escaped name"] += 1
            continue
        value = values.net(net)
        if value is None:
            counts["open input behind"] += 1
            continue
        if value in (0, mask):
            counts["constant"] += 1
            continue
        if kind == "register":
            grade = 0
        elif kind == "block":
            grade = 3
        else:
            cell = cut.cell_of(source[1])
            tree = values.function(cell.name, source[2], cell.outputs[source[2]])
            single = cell.inputs[0] if len(cell.inputs) == 1 else None
            grade = 2 if tree == ("pin", single) else 1 if tree == ("not", ("pin", single)) else 0
        counts["candidates"] += 1
        index.setdefault(value, []).append((grade, fanout[net], natural_key(net), net))
    for entries in index.values():
        entries.sort()
    return index, counts


def endpoint_depths(cut, key):
    """Cells between each net of the cut netlist and one endpoint's data pins"""
    if key[0] == "register":
        if key[1] not in cut.registers:
            return {}
        name = cut.registers[key[1]]
        nets = [cut.cells[name][1].get(pin) for pin in functional_data_pins(cut, name)]
    elif key[0] == "port":
        nets = [key[1]] if key[1] in cut.outputs else []
    else:
        nets = cut.endpoint_nets(key) if key[1] in cut.partitions else []
    depths = {}
    level = [net for net in nets if net is not None]
    depth = 0
    while level:
        following = []
        for net in level:
            if net in depths or net in (ZERO, ONE):
                continue
            depths[net] = depth
            source = cut.driver.get(net)
            if source and source[0] == "alias":
                following.append(source[1])
            elif source and source[0] == "cell" and not cut.is_tie(source[1]):
                following.extend(cut.input_nets(source[1]))
        level = following
        depth += 1
    return depths


def find_cuts(new, cut, result, cone_result, args):
    """Proved cut net, and its polarity, of each net of the full new cones.

    Equal nets come before inverted ones, and among them the nets nearest
    to the same changed endpoint in the cut netlist. The release placed and
    repaired those to reach that endpoint, while an equal net upstream may
    lie far across the die."""
    leaves = LeafValues(SIGNATURE_BITS, SIGNATURE_SEED)
    new_values = Signatures(new, leaves)
    cut_values = Signatures(cut, leaves)
    mark = time.monotonic()
    index, counts = cut_candidates(cut, cut_values)
    sources = []
    for name in sorted(cone_result["copied"], key=natural_key):
        if name in new.registers.values():
            continue
        master, pins = new.cells[name]
        for pin in new.library[master].outputs:
            if pins.get(pin) is not None:
                sources.append((("cell", name, pin), pins[pin]))
    # A top input read by a copied cell is cut too, so that the copy reads
    # the port's buffered net of the cut netlist rather than the bare port.
    ports = set()
    for name in cone_result["copied"]:
        for net in new.input_nets(name):
            source = new.source(net)
            if source[0] == "port" and source not in ports:
                ports.add(source)
                sources.append((source, net))
    endpoints = {}
    depths = {}
    for key in result["different"]:
        depths[key] = endpoint_depths(cut, key)
        for name in new.fanin(new.endpoint_nets(key), cone_result["leaf_in_new"]):
            endpoints.setdefault(name, []).append(key)
    seconds = [("signatures", time.monotonic() - mark)]

    mark = time.monotonic()
    solver = Solver()
    new_terms = CutTerms(new, "n", solver)
    cut_terms = CutTerms(cut, "c", solver)
    mask = leaves.mask
    queries = []
    for source, net in sources:
        value = new_values.net(net)
        if value is None or value in (0, mask):
            continue
        candidates = [(False, entry) for entry in index.get(value, [])]
        candidates += [(True, entry) for entry in index.get(mask ^ value, [])]
        near = [depths[key] for key in endpoints.get(source[1], [])]

        def order(candidate):
            net = candidate[1][3]
            depth = min([found[net] for found in near if net in found] or [len(cut.cells)])
            return (candidate[0], depth) + candidate[1][:3]

        candidates.sort(key=order)
        if candidates:
            counts["cone nets with a candidate"] += 1
        for inverted, entry in candidates[:PROOFS_PER_NET]:
            left = new_terms.net(net)
            right = cut_terms.net(entry[3])
            number = solver.ask(left, "(not %s)" % right if inverted else right)
            queries.append((source, entry[3], inverted, number))
    smt_path = args.smt + ".cuts" if args.smt else None
    answers, faults = solver.run(args.z3, args.timeout, args.solver_rlimit, args.solver_limit, smt_path)
    if faults:
        raise EcoError("cut proofs: solver: %s" % "; ".join(faults[:5]))
    cuts = {}
    for source, name, inverted, number in queries:
        answer = answers.get(number, "no answer")
        counts["proofs " + {"unsat": "equal", "sat": "different"}.get(answer, "undecided")] += 1
        if answer == "unsat" and source not in cuts:
            cuts[source] = (name, inverted)
    counts["cone nets"] = len(sources)
    counts["proofs asked"] = len(queries)
    seconds.append(("cut proofs", time.monotonic() - mark))
    return cuts, counts, seconds


def source_net(design, source):
    """Net that a cell output or a top input drives"""
    return source[1] if source[0] == "port" else design.cells[source[1]][1][source[2]]


def cut_walk(new, roots, leaf_in_new, cuts):
    """Cells behind nets back to the leaves or a proved cut net, and the cuts met"""
    copied = set()
    met = set()
    seen = set()
    stack = list(roots)
    while stack:
        source = new.source(stack.pop())
        if source in seen:
            continue
        seen.add(source)
        if source in cuts:
            met.add(source)
        elif source[0] == "cell" or (source[0] == "register" and not leaf_in_new(source[1])):
            copied.add(source[1])
            stack.extend(new.input_nets(source[1]))
    return copied, met


# ----------------------------------------------------------------------
# Patches in the changed cones
# ----------------------------------------------------------------------

# A node of a changed cone may keep its old net x and take the change
# through a gate or two: new = x XOR n, x OR n or x AND n, where n is a net
# of the cut netlist or of the new cones, or at the endpoint itself an AND
# or OR of two such nets. Each form is built from two-input gates and
# inverters.
PATCH_FORMS = {
    "xor": (("xor", "old", "other"),),
    "or":  (("nor", "old", "other"), ("inv", 0)),
    "and": (("nand", "old", "other"), ("inv", 0)),
}
PATCH_OPERATIONS = {
    None:   (),
    "and":  (("nand", 0, 1), ("inv", "last")),
    "or":   (("nor", 0, 1), ("inv", "last")),
    "nand": (("nand", 0, 1),),
    "nor":  (("nor", 0, 1),),
}


def patch_gate_list(plan):
    """Gates of a patch in order, each (kind, inputs), inputs being 'old',
    ('operand', i) or the index of an earlier gate; the last gate drives the site"""
    gates = []
    for kind, *inputs in PATCH_OPERATIONS[plan["operation"]]:
        gates.append((kind, [len(gates) - 1 if item == "last" else ("operand", item) for item in inputs]))
    other = len(gates) - 1 if gates else ("operand", 0)
    for kind, *inputs in PATCH_FORMS[plan["form"]]:
        gates.append((kind, [{"old": "old", "other": other}.get(item, item) if isinstance(item, str)
                             else len(gates) - 1 for item in inputs]))
    return gates
PATCH_FUNCTIONS = {"xor": lambda a, b: a != b, "nor": lambda a, b: not (a or b),
                   "nand": lambda a, b: not (a and b)}
NO_DEPTH = 1 << 30
PATCH_PATTERNS = 16
PATCH_NEIGHBOURS = 4096
PATCH_PROOFS = 8


def patch_gates(library, masters):
    """Pins of the two-input gates named for the patches, proved on their functions"""
    gates = {}
    for kind, master in masters.items():
        cell = library.get(master)
        if cell is None:
            raise EcoError("patch cell %s is in no Liberty file" % master)
        outputs = list(cell.outputs)
        if len(cell.inputs) != 2 or len(outputs) != 1 or cell.sequential:
            raise EcoError("patch cell %s is not a two-input gate" % master)
        tree = parse_function(cell.outputs[outputs[0]] or "")
        for a, b in itertools.product((False, True), repeat=2):
            values = {cell.inputs[0]: -1 if a else 0, cell.inputs[1]: -1 if b else 0}
            if bool(evaluate(tree, values, -1) & 1) != PATCH_FUNCTIONS[kind](a, b):
                raise EcoError("patch cell %s is not a %s gate" % (master, kind.upper()))
        gates[kind] = (master, cell.inputs[0], cell.inputs[1], outputs[0])
    return gates


def patch_forms(value, old, new, mask):
    """Forms and polarities in which a net of this value takes old to new"""
    found = []
    for inverted, other in ((False, value), (True, mask ^ value)):
        if other == old ^ new:
            found.append(("xor", inverted))
        if old & ~new == 0 and (new & ~old) & ~other == 0 and other & ~new == 0:
            found.append(("or", inverted))
        if new & ~old == 0 and new & ~other == 0 and other & (old & ~new) == 0:
            found.append(("and", inverted))
    return found


class PatternLeafValues(LeafValues):
    """Leaf values whose first bits are given patterns and the rest random.

    A leaf that a pattern leaves out takes a random bit there, drawn from
    the leaf's own name so that the order of use does not matter."""

    def __init__(self, bits, seed, patterns):
        LeafValues.__init__(self, bits + len(patterns), seed)
        self.seed = seed
        self.patterns = patterns

    def __getitem__(self, key):
        if key not in self.values:
            draw = random.Random("%d %r" % (self.seed, key))
            value = draw.getrandbits(self.bits)
            for index, pattern in enumerate(self.patterns):
                bit = pattern.get(key)
                if bit is not None:
                    value = value | (1 << index) if bit else value & ~(1 << index)
            self.values[key] = value
        return self.values[key]


def difference_models(solver, pairs, count, args):
    """Up to count leaf patterns for each pair of terms on which the two differ.

    Random leaf values rarely reach a change behind a full address decode,
    so the patches are judged on patterns that the solver finds."""
    symbols = {symbol: key for key, symbol in solver.leaves.items()}
    names = sorted(symbols, key=natural_key)
    try:
        process = subprocess.Popen([args.z3, "-smt2", "-in"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
    except FileNotFoundError:
        raise EcoError("solver %s not found" % args.z3)

    def send(text):
        process.stdin.write(text + "\n")
        process.stdin.flush()

    def answer():
        line = process.stdout.readline().strip()
        if not line:
            raise EcoError("solver ended while finding patterns")
        return line

    def values():
        text = answer()
        while text.count("(") > text.count(")"):
            text += " " + answer()
        found = dict(re.findall(r"\(([^\s()]+) (true|false)\)", text))
        if set(found) != set(names):
            raise EcoError("solver gave values for %d of %d leaves" % (len(found), len(names)))
        return {name: found[name] == "true" for name in names}

    patterns = []
    try:
        send("(set-option :produce-models true)")
        send("(set-option :timeout %d)" % int(args.timeout * 1000))
        for name in names:
            send("(declare-const %s Bool)" % name)
        for line in solver.lines:
            send(line)
        for left, right in pairs:
            send("(push 1)")
            send("(assert (not (= %s %s)))" % (left, right))
            for _ in range(count):
                send("(check-sat)")
                verdict = answer()
                if verdict == "unsat":
                    break
                if verdict != "sat":
                    raise EcoError("solver: %s while finding patterns" % verdict)
                send("(get-value (%s))" % " ".join(names))
                model = values()
                patterns.append({symbols[name]: bit for name, bit in model.items()})
                send("(assert (or %s))" % " ".join("(not (= %s %s))" % (name, "true" if bit else "false")
                                                   for name, bit in sorted(model.items())))
            send("(pop 1)")
        send("(exit)")
        process.wait(timeout=args.solver_limit)
    finally:
        if process.poll() is None:
            process.kill()
    return patterns


def find_patches(new, cut, result, cone_result, cuts, args):
    """Proved patches inside the changed cones, at most one for each endpoint.

    A node m of a changed cone is a site when a net x of the cut netlist
    agrees with m on every random pattern, so that x is likely m's old
    counterpart, and m = x XOR n, x OR n or x AND n for a net n of the cut
    netlist or of the new cones. The copy then stops at m, takes n's cone
    and the patch gates instead, and the endpoint's cheapest proved site
    is kept where it makes the copy smaller."""
    leaf_in_new = cone_result["leaf_in_new"]
    endpoints = []
    for key in result["different"]:
        nets = [net for net in new.endpoint_nets(key) if net is not None]
        if key[0] == "register" and key[1] in cut.registers:
            pins = functional_data_pins(cut, cut.registers[key[1]])
            olds = [cut.cells[cut.registers[key[1]]][1].get(pin) for pin in pins]
            if len(nets) == 1 and len(olds) == 1 and olds[0] is not None:
                endpoints.append((key, nets, olds[0]))
                continue
        endpoints.append((key, nets, None))

    solver = Solver()
    new_terms = CutTerms(new, "n", solver)
    cut_terms = CutTerms(cut, "c", solver)
    pairs = [(new_terms.net(nets[0]), cut_terms.net(old)) for _, nets, old in endpoints if old is not None]
    patterns = difference_models(solver, pairs, PATCH_PATTERNS, args)
    # Each solver pattern with one leaf flipped lies just outside or inside
    # the change, which tells a true patch from one that only covers it.
    near = []
    for pattern in patterns:
        for key in sorted(pattern, key=str):
            flipped = dict(pattern)
            flipped[key] = not pattern[key]
            near.append(flipped)
    counts = Counter({"solver patterns": len(patterns), "with one leaf flipped": len(near[:PATCH_NEIGHBOURS])})
    patterns = patterns + near[:PATCH_NEIGHBOURS]
    count = len(patterns)

    leaves = PatternLeafValues(SIGNATURE_BITS, SIGNATURE_SEED, patterns)
    new_values = Signatures(new, leaves)
    cut_values = Signatures(cut, leaves)
    index, _ = cut_candidates(cut, cut_values)
    mask = leaves.mask
    by_random = {}
    for value, entries in index.items():
        by_random.setdefault(value >> count, []).append((value, entries[0][3]))

    def copy_cost(nets, stops):
        copied, met = cut_walk(new, nets, leaf_in_new, stops)
        return len(copied) + sum(1 for source in met if source in cuts and cuts[source][1])

    queries = []
    for key, nets, old_net in endpoints:
        full = copy_cost(nets, cuts)
        counts["endpoints tried"] += 1
        depth = endpoint_depths(cut, key)
        sites = []
        for name in sorted(new.fanin(nets, leaf_in_new), key=natural_key):
            master, connections = new.cells[name]
            if new.library[master].sequential:
                continue
            for pin in new.library[master].outputs:
                if connections.get(pin) is not None and ("cell", name, pin) not in cuts:
                    sites.append((("cell", name, pin), connections[pin]))
        # Old counterparts of the sites, in either polarity, may also serve
        # as the other net of a patch.
        pool = {cuts[source][0] for source in cut_walk(new, nets, leaf_in_new, cuts)[1]}
        for source, site in sites:
            value = new_values.net(site)
            if value is not None:
                for match in (value, mask ^ value):
                    pool.update(old for _, old in by_random.get(match >> count, []))
        options = []
        for source, site in sites:
            value = new_values.net(site)
            if value is None:
                continue
            olds = [(old_value, old) for old_value, old in by_random.get(value >> count, []) if old_value != value]
            if old_net is not None and site == nets[0]:
                olds.append((cut_values.net(old_net), old_net))
            if not olds:
                continue
            counts["sites with an old net"] += 1
            rest = copy_cost(nets, {**cuts, source: None})
            for old_value, old in olds[:PROOFS_PER_NET]:
                if old_value is None:
                    continue
                candidates = [("cut", entry[3], inverted) for inverted, other in ((False, old_value ^ value),
                              (True, mask ^ old_value ^ value)) for entry in index.get(other, [])[:1]]
                candidates += [("cut", net, inverted) for net in sorted(pool - {old}, key=natural_key)
                               for inverted in (False, True)]
                for name in new.fanin([site], leaf_in_new):
                    if new.library[new.cells[name][0]].sequential:
                        continue
                    for pin in new.library[new.cells[name][0]].outputs:
                        net = new.cells[name][1].get(pin)
                        if net is not None and net != site:
                            candidates.append(("new", net, False))
                operands = []
                for side, net, inverted in sorted(set(candidates), key=lambda item: (item[0], natural_key(item[1]),
                                                                                    item[2])):
                    other = (cut_values if side == "cut" else new_values).net(net)
                    if other is not None:
                        operands.append(((side, net, inverted), other ^ (mask if inverted else 0)))
                combined = [((operand,), None, other) for operand, other in operands]
                # At the endpoint itself the other net may also be a two-input
                # AND or OR of two candidates, such as a load enable and a decode.
                if site in nets:
                    for (first, first_value), (second, second_value) in itertools.combinations(operands, 2):
                        if first[:2] == second[:2]:
                            continue
                        combined.append(((first, second), "and", first_value & second_value))
                        combined.append(((first, second), "or", first_value | second_value))
                for chosen, combine, other in combined:
                    for form, flipped in patch_forms(other, old_value, value, mask):
                        if combine is None and flipped:
                            continue
                        gates = len(PATCH_FORMS[form]) + (0 if combine is None else 1 if flipped else 2)
                        new_nets = [net for side, net, _ in chosen if side == "new"]
                        extra = copy_cost(new_nets, cuts) if new_nets else 0
                        extra += sum(1 for side, _, inverted in chosen if side == "cut" and inverted)
                        cost = rest + gates + extra
                        if cost < full:
                            operation = None if combine is None else ("n" if flipped else "") + combine
                            options.append((cost, depth.get(old, NO_DEPTH), form, tuple(natural_key(site)),
                                            chosen, operation, source, site, old))
        options = sorted(set(options), key=lambda option: option[:4] + (str(option[4]), str(option[5])))
        counts["candidates"] += len(options)
        # Each patch is proved where it counts, at the endpoint: the new cone
        # with the site replaced by the patch must give the endpoint's new
        # function, whatever the site itself does off its care set.
        for cost, _, form, _, chosen, operation, source, site, old in options[:PATCH_PROOFS]:
            terms = []
            for side, net, inverted in chosen:
                term = (cut_terms if side == "cut" else new_terms).net(net)
                terms.append("(not %s)" % term if inverted else term)
            if operation is None:
                other = terms[0]
            else:
                other = "(%s %s %s)" % (operation.lstrip("n"), terms[0], terms[1])
                other = "(not %s)" % other if operation.startswith("n") else other
            patched = CutTerms(new, "p%d_" % len(queries), solver)
            patched.memo[site] = "(%s %s %s)" % (form, cut_terms.net(old), other)
            numbers = [solver.ask(new_terms.net(endpoint), patched.net(endpoint)) for endpoint in nets]
            queries.append((key, source, {"form": form, "old": old, "operands": chosen, "operation": operation,
                                          "site": site, "cost": cost, "full": full}, numbers))
    if not queries:
        return {}, counts
    smt_path = args.smt + ".patches" if args.smt else None
    answers, faults = solver.run(args.z3, args.timeout, args.solver_rlimit, args.solver_limit, smt_path)
    if faults:
        raise EcoError("patch proofs: solver: %s" % "; ".join(faults[:5]))
    patches = {}
    done = set()
    for key, source, plan, numbers in queries:
        found = [answers.get(number, "no answer") for number in numbers]
        answer = "unsat" if set(found) == {"unsat"} else "sat" if "sat" in found else "undecided"
        counts["proofs " + {"unsat": "equal", "sat": "different"}.get(answer, "undecided")] += 1
        if answer == "unsat" and key not in done and source not in patches:
            plan["endpoint"] = key
            patches[source] = plan
            done.add(key)
    return patches, counts


def apply_cuts(new, cut, result, cone_result, cuts, patches=None):
    """Copy that stops at the cut nets and patch sites, and the cut netlist's cells that go"""
    patches = patches or {}
    leaf_in_new = cone_result["leaf_in_new"]
    stops = {**cuts, **patches}
    copied, met = cut_walk(new, cone_result["roots"], leaf_in_new, stops)
    copied |= {new.registers[rtl] for rtl in result["added"]}
    while True:
        more = [net for source, plan in patches.items() if source in met
                for side, net, _ in plan["operands"] if side == "new"]
        grown, found = cut_walk(new, more, leaf_in_new, stops)
        if grown <= copied and found <= met:
            break
        copied |= grown
        met |= found
    used = {source: cuts[source] for source in met if source in cuts}
    patches = {source: plan for source, plan in patches.items() if source in met}
    by_endpoint = {}
    for key in result["different"]:
        endpoint_copied, endpoint_met = cut_walk(new, new.endpoint_nets(key), leaf_in_new, stops)
        cone_result["sizes"][key] += (len(endpoint_copied),)
        by_endpoint[key] = sorted((source for source in endpoint_met if source in cuts),
                                  key=lambda source: natural_key(source_net(new, source)))

    changed = set(result["different"])
    for key in changed | {("register", rtl) for rtl in result["removed"]}:
        if key[0] == "register" and key[1] not in cut.registers:
            raise EcoError("register %s is not in the cut netlist" % key[1])
        if key[0] == "port" and key[1] not in cut.outputs:
            raise EcoError("output %s is not in the cut netlist" % key[1])
        if key[0] == "block" and key[1] not in cut.partitions:
            raise EcoError("partition %s is not in the cut netlist" % key[1])
    live = [name for name, _ in used.values()]
    for plan in patches.values():
        live.append(plan["old"])
        live.extend(net for side, net, _ in plan["operands"] if side == "cut")
    dead, unloaded = dead_cells(cut, changed, set(result["removed"]),
                                lambda name: functional_data_pins(cut, name), live)
    inverted = {name for name, flag in used.values() if flag}
    inverted |= {net for plan in patches.values() for side, net, flag in plan["operands"] if side == "cut" and flag}
    cone_result.update({"copied": copied, "cuts": used, "by_endpoint": by_endpoint, "patches": patches,
                        "inverters": sorted(inverted, key=natural_key), "dead": dead, "unloaded": unloaded})


PLAIN = re.compile(r"^[^\s{}\\\"]+$")


def plain(text):
    if not PLAIN.match(text):
        raise EcoError("name '%s' cannot stand plain in the Tcl file" % text)
    return text


def repair_buffers(cut):
    """Output net of a buffer that each register output net of the cut
    netlist drives, the first by name. A buffer whose output reaches only
    scan inputs, such as a hold delay cell on a chain, does not count."""
    functional = set()
    for name, (master, pins) in cut.cells.items():
        cell = cut.library.get(master)
        if cell is None:
            continue
        used = functional_data_pins(cut, name) if cell.sequential else cell.inputs
        functional.update(pins.get(pin) for pin in used)
    functional.update(cut.outputs)
    found = {}
    for name in sorted(cut.cells, key=natural_key):
        master, pins = cut.cells[name]
        cell = cut.library.get(master)
        if cell is None or cell.sequential or len(cell.inputs) != 1 or len(cell.outputs) != 1:
            continue
        output = next(iter(cell.outputs))
        if parse_function(cell.outputs[output] or "") != ("pin", cell.inputs[0]):
            continue
        source = cut.driver.get(pins.get(cell.inputs[0]))
        if source and source[0] == "register" and pins.get(output) in functional:
            found.setdefault(pins[cell.inputs[0]], pins[output])
    return found


def write_tcl(path, old, new, result, cone_result, prefix, digests, inverter=None, gates=None, cut=None):
    added = set(result["added"])
    copied = sorted(cone_result["copied"], key=natural_key)
    copied_set = set(copied)
    cuts = cone_result.get("cuts", {})
    patches = cone_result.get("patches", {})
    used = set()
    for name in copied:
        used.update(new.input_nets(name))
    for plan in patches.values():
        used.update(net for side, net, _ in plan["operands"] if side == "new")
    endpoint_nets = []
    for key in result["different"]:
        name = new.registers[key[1]] if key[0] == "register" else None
        pins = new.data_pins(name) if name else [key[2] if key[0] == "block" else None]
        for pin, net in zip(pins, new.endpoint_nets(key)):
            endpoint_nets.append((key, pin, net))
            used.add(net)

    numbers = {}
    for name in copied:
        master, pins = new.cells[name]
        for pin in new.library[master].outputs:
            net = pins.get(pin)
            if net is not None and net in used and ("cell", name, pin) not in cuts \
                    and ("cell", name, pin) not in patches:
                numbers[(name, pin)] = len(numbers)
    for net in cone_result.get("inverters", []):
        numbers[("inverter", net)] = len(numbers)
    patched = sorted(patches, key=lambda source: natural_key(patches[source]["site"]))
    for number, source in enumerate(patched):
        for gate in range(len(patch_gate_list(patches[source]))):
            numbers[("patch", number, gate)] = len(numbers)

    buffered = repair_buffers(cut) if cut is not None else {}

    def reference(net):
        source = new.source(net)
        if source in patches:
            number = patched.index(source)
            return "{cone %d}" % numbers[("patch", number, len(patch_gate_list(patches[source])) - 1)]
        if source in cuts:
            name, inverted = cuts[source]
            return "{cone %d}" % numbers[("inverter", name)] if inverted else "{net %s}" % plain(name)
        kind = source[0]
        if kind == "const":
            return "{const %s}" % source[1]
        if kind == "port":
            return "{port %s}" % plain(source[1])
        if kind == "block":
            return "{block %s %s}" % (plain(source[1]), plain(source[2]))
        if source[1] in copied_set:
            return "{cone %d}" % numbers[(source[1], source[2])]
        if kind == "register":
            # Where repair has buffered a register's output in the cut
            # netlist, that net was found at its electrical limits, so a
            # new load takes the buffer's output instead.
            if cut is not None and register_name(source[1]) in cut.registers:
                name = cut.registers[register_name(source[1])]
                output = cut.cells[name][1].get(source[2])
                if output in buffered:
                    return "{net %s}" % plain(buffered[output])
            return "{register %s %s}" % (plain(register_name(source[1])), plain(source[2]))
        raise EcoError("net %s comes from %s outside the cone" % (net, source[1]))

    cell_lines = []
    masters = Counter()
    for name in copied:
        master, pins = new.cells[name]
        cell = new.library[master]
        fields = []
        for pin in cell.inputs:
            if pins.get(pin) is not None:
                fields.append("%s %s" % (plain(pin), reference(pins[pin])))
        for pin in cell.outputs:
            if (name, pin) in numbers:
                fields.append("%s {cone %d}" % (plain(pin), numbers[(name, pin)]))
        cell_name = name if register_name(name) in added else prefix + name
        cell_lines.append("  {%s %s {%s}}" % (plain(cell_name), plain(master), " ".join(fields)))
        masters[master] += 1
    for number, net in enumerate(cone_result.get("inverters", [])):
        master, input_pin, output_pin = inverter
        name = "cut_inverter_%d" % number
        if name in new.cells:
            raise EcoError("the new netlist has a cell %s, the name of a cut inverter" % name)
        cell_lines.append("  {%s %s {%s {net %s} %s {cone %d}}}"
                          % (plain(prefix + name), master, input_pin, plain(net),
                             output_pin, numbers[("inverter", net)]))
        masters[master] += 1

    for number, source in enumerate(patched):
        plan = patches[source]
        operands = []
        for side, net, inverted in plan["operands"]:
            if side == "cut":
                operands.append("{cone %d}" % numbers[("inverter", net)] if inverted else "{net %s}" % plain(net))
            else:
                operands.append(reference(net))

        def patch_ref(item):
            if item == "old":
                return "{net %s}" % plain(plan["old"])
            if isinstance(item, tuple):
                return operands[item[1]]
            return "{cone %d}" % numbers[("patch", number, item)]

        for gate, (kind, inputs) in enumerate(patch_gate_list(plan)):
            if kind == "inv":
                master, input_pin, output_pin = inverter
                fields = ["%s %s" % (input_pin, patch_ref(inputs[0]))]
            else:
                master, first_pin, second_pin, output_pin = gates[kind]
                fields = ["%s %s" % (first_pin, patch_ref(inputs[0])), "%s %s" % (second_pin, patch_ref(inputs[1]))]
            fields.append("%s {cone %d}" % (output_pin, numbers[("patch", number, gate)]))
            cell_lines.append("  {%s %s {%s}}" % (plain("%spatch_%d_%d" % (prefix, number, gate)), master,
                                                   " ".join(fields)))
            masters[master] += 1

    endpoint_lines = []
    for key, pin, net in endpoint_nets:
        if key[0] == "register":
            endpoint_lines.append("  {register %s %s %s}" % (plain(key[1]), plain(pin), reference(net)))
        elif key[0] == "port":
            endpoint_lines.append("  {port %s {} %s}" % (plain(key[1]), reference(net)))
        else:
            endpoint_lines.append("  {block %s %s %s}" % (plain(key[1]), plain(key[2]), reference(net)))
    removed_lines = ["  {%s %s}" % (plain(rtl), plain(old.registers[rtl])) for rtl in result["removed"]]
    master_lines = ["  {%s %d}" % (master, count) for master, count in sorted(masters.items())]

    text = ["# eco_cones old sha256 %s new sha256 %s" % digests]
    for variable, lines in (("eco_cells", cell_lines), ("eco_endpoints", endpoint_lines),
                            ("eco_removed", removed_lines), ("eco_masters", master_lines)):
        text.append("set %s {" % variable)
        text.extend(lines)
        text.append("}")
    text.append("set eco_counts {cells %d nets %d endpoints %d removed %d}"
                % (len(cell_lines), len(numbers), len(endpoint_lines), len(removed_lines)))
    with open(path + ".new", "w") as handle:
        handle.write("\n".join(text) + "\n")
    os.replace(path + ".new", path)
    return masters


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

def master_table(counts):
    lines = ["    %-28s %6d" % (master, count) for master, count in sorted(counts.items())]
    lines.append("    %-28s %6d" % ("total", sum(counts.values())))
    return lines


def report_lines(args, digests, designs, result, cone_result, masters, errors, timing):
    cut = designs.get("cut")
    section = iter(range(1, 20))
    lines = ["ECO cones of %s" % args.top, ""]
    lines.append("  old netlist   %s" % args.old)
    lines.append("                sha256 %s" % digests[0])
    lines.append("  new netlist   %s" % args.new)
    lines.append("                sha256 %s" % digests[1])
    if args.cut_netlist:
        lines.append("  cut netlist   %s" % args.cut_netlist)
        lines.append("                sha256 %s" % digests[2])
    lines.append("  cell functions from %s (%s)" % (args.liberty_dir, " ".join(args.liberty_glob)))
    for path in args.liberty:
        lines.append("  cell functions from %s" % path)
    for block, source in sorted(designs.get("block_sources", {}).items()):
        lines.append("  pins of %s from %s" % (block, source))
    lines.append("")
    if errors:
        lines.append("ERRORS (%d)" % len(errors))
        lines.extend("  %s" % error for error in errors[:200])
        if len(errors) > 200:
            lines.append("  ... %d more" % (len(errors) - 200))
        lines.append("")
    old, new = designs.get("old"), designs.get("new")
    if old and new:
        lines.append("%d. Netlists" % next(section))
        if cut:
            lines.append("                        old        new        cut")
            columns = (old, new, cut)
        else:
            lines.append("                        old        new")
            columns = (old, new)
        for label, size in (("cells", lambda design: len(design.cells)),
                            ("registers", lambda design: len(design.registers)),
                            ("partitions", lambda design: len(design.partitions)),
                            ("output bits", lambda design: len(design.outputs))):
            lines.append("    %-15s" % label + "  ".join("%9d" % size(design) for design in columns))
        if cut and cut.physical:
            lines.append("    physical cells without connections in the cut netlist: %d" % cut.physical)
        lines.append("")
    if result:
        total = len(result["equal"]) + len(result["different"]) + len(result["undecided"])
        lines.append("%d. Proofs" % next(section))
        lines.append("    Each endpoint is compared over free leaves (register states, top inputs and")
        lines.append("    partition outputs), so a difference that no reachable state shows still counts.")
        kinds = Counter(key[0] for key in result["equal"] + result["different"] + result["undecided"])
        lines.append("    endpoints compared   %6d (registers %d, output bits %d, partition pins %d)"
                     % (total, kinds["register"], kinds["port"], kinds["block"]))
        lines.append("    proved equal         %6d" % len(result["equal"]))
        lines.append("    different            %6d" % len(result["different"]))
        lines.append("    undecided            %6d" % len(result["undecided"]))
        lines.append("    control pins equal   %6d of %d" % result["controls"])
        lines.append("    leaves               %6d" % result["leaves"])
        if result["by_type"]:
            lines.append("    different by register type, without a proof: %s"
                         % " ".join(key[1] for key in result["by_type"]))
        for label, design in (("old", old), ("new", new)):
            spares = [rtl for rtl in design.registers if idle_spare(design, rtl)]
            if spares:
                lines.append("    idle spare flops of the %s netlist, not endpoints: %d" % (label, len(spares)))
        for label, names in (("registers only in the new netlist, allowed", result["added"]),
                             ("registers only in the old netlist, allowed", result["removed"])):
            if names:
                lines.append("    %s: %s" % (label, " ".join(names)))
        lines.append("")
    if result and cone_result:
        cuts = "cuts" in cone_result
        lines.append("%d. Changed endpoints" % next(section))
        heading = "    %-9s %-36s %9s %9s" % ("kind", "name", "old cone", "new cone")
        lines.append(heading + (" %9s" % "copied" if cuts else ""))
        for key in result["different"]:
            sizes = cone_result["sizes"][key]
            name = key[1] if len(key) == 2 else "%s.%s" % (key[1], key[2])
            lines.append("    %-9s %-36s" % (key[0], name) + "".join(" %9d" % size for size in sizes))
        lines.append("")
        if cuts:
            counts = cone_result["cut_counts"]
            used = cone_result["cuts"]
            lines.append("%d. Cut points in the cut netlist" % next(section))
            lines.append("    Every net of the full new cones is looked up by its values on %d random"
                         % SIGNATURE_BITS)
            lines.append("    leaf patterns. Equal candidates come before inverted ones, each nearest to")
            lines.append("    the same changed endpoint in the cut netlist first, and the first %d are"
                         % PROOFS_PER_NET)
            lines.append("    proved. A copy stops at the first proved net on each path back from an")
            lines.append("    endpoint. An inverted match adds one %s." % cone_result["inverter"])
            for label in ("nets", "clock", "scan or unloaded", "tie", "escaped name",
                          "open input behind", "constant", "candidates"):
                lines.append("    %-34s %6d" % ("cut netlist " + label if label == "nets" else "  " + label,
                                               counts[label]))
            for label in ("cone nets", "cone nets with a candidate", "proofs asked", "proofs equal",
                          "proofs different", "proofs undecided"):
                lines.append("    %-34s %6d" % (label, counts[label]))
            inverted = sum(1 for _, flag in used.values() if flag)
            lines.append("    %-34s %6d (inverted %d)" % ("cut points used", len(used), inverted))
            lines.append("")
            lines.append("    %-36s %-14s %-14s %s" % ("endpoint", "new net", "cut net", "polarity"))
            for key in result["different"]:
                label = endpoint_label(key)
                for source in cone_result["by_endpoint"][key]:
                    name, flag = used[source]
                    net = source_net(new, source)
                    lines.append("    %-36s %-14s %-14s %s" % (label, net, name, "inverted" if flag else "same"))
                if not cone_result["by_endpoint"][key]:
                    lines.append("    %-36s %-14s %-14s" % (label, "-", "none"))
            lines.append("")
        if "patch_counts" in cone_result:
            counts = cone_result["patch_counts"]
            patches = cone_result["patches"]
            lines.append("%d. Patches in the changed cones" % next(section))
            lines.append("    A node of a changed cone keeps its old net x of the cut netlist where")
            lines.append("    new = x XOR n, x OR n or x AND n for a net n of the cut netlist or of the")
            lines.append("    new cones, and the copy with the patch is smaller. Up to %d solver"
                         % PATCH_PATTERNS)
            lines.append("    patterns on which each endpoint changes, and each of them with one leaf")
            lines.append("    flipped, join the random ones, and the first %d" % PATCH_PROOFS)
            lines.append("    candidates of each endpoint, by size and nearness, are proved.")
            for label in ("endpoints tried", "solver patterns", "with one leaf flipped", "sites with an old net",
                          "candidates",
                          "proofs equal", "proofs different",
                          "proofs undecided"):
                lines.append("    %-34s %6d" % (label, counts[label]))
            lines.append("")
            lines.append("    %-30s %-10s %-5s %-14s %-20s %6s %6s" % ("endpoint", "site", "form", "old net",
                                                                     "other net", "copy", "before"))
            for plan in sorted(patches.values(), key=lambda plan: natural_key(plan["site"])):
                names = ["%s%s" % ("~" if inverted else "", net) for _, net, inverted in plan["operands"]]
                other = names[0] if plan["operation"] is None else "%s(%s)" % (plan["operation"], ",".join(names))
                lines.append("    %-30s %-10s %-5s %-14s %-20s %6d %6d" % (endpoint_label(plan["endpoint"]),
                             plan["site"], plan["form"], plan["old"], other, plan["cost"], plan["full"]))
            if not patches:
                lines.append("    none")
            lines.append("")
        title = "the new cones back to the cut points" if cuts else "the union of the new cones"
        lines.append("%d. Cells added, %s" % (next(section), title))
        lines.extend(master_table(masters))
        lines.append("")
        design = cut if cuts else designs["old"]
        dead = Counter(design.cells[name][0] for name in cone_result["dead"])
        lines.append("%d. %s cells that fed only changed endpoints"
                     % (next(section), "Cut netlist" if cuts else "Old"))
        lines.extend(master_table(dead))
        names = sorted(cone_result["dead"], key=natural_key)
        for first in range(0, len(names), 8):
            lines.append("    %s" % " ".join(names[first:first + 8]))
        if cone_result["unloaded"]:
            lines.append("    %s cells that reach no endpoint at all: %d"
                         % ("cut netlist" if cuts else "old", len(cone_result["unloaded"])))
        lines.append("")
    lines.append("%d. Run time" % next(section))
    for label, seconds in timing:
        lines.append("    %-22s %7.1f s" % (label, seconds))
    lines.append("")
    if errors:
        lines.append("RESULT: ERROR, %d errors" % len(errors))
    elif cone_result and "cuts" in cone_result:
        lines.append("RESULT: %d changed endpoints, %d cells to add, %d cut points"
                     % (len(result["different"]), sum(masters.values()), len(cone_result["cuts"])))
    else:
        lines.append("RESULT: %d changed endpoints, %d cells to add"
                     % (len(result["different"]), sum(masters.values())))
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


def liberty_files(args):
    paths = []
    if args.liberty_dir:
        if not os.path.isdir(args.liberty_dir):
            raise EcoError("Liberty folder %s not found" % args.liberty_dir)
        for name in sorted(os.listdir(args.liberty_dir)):
            if any(fnmatch.fnmatch(name, pattern) for pattern in args.liberty_glob):
                paths.append(os.path.join(args.liberty_dir, name))
    paths.extend(args.liberty)
    if not paths:
        raise EcoError("no Liberty file found")
    return paths


def inverter_pins(library, master):
    cell = library.get(master)
    if cell is None:
        raise EcoError("inverter %s is in no Liberty file" % master)
    outputs = list(cell.outputs)
    if len(cell.inputs) != 1 or len(outputs) != 1 or cell.sequential or \
            parse_function(cell.outputs[outputs[0]] or "") != ("not", ("pin", cell.inputs[0])):
        raise EcoError("cell %s is not an inverter" % master)
    return master, cell.inputs[0], outputs[0]


def block_declarations(args, modules):
    declarations = {}
    sources = {}
    for path in args.block_pins:
        for name, module in VerilogParser(path).modules().items():
            if name in args.block and name not in declarations:
                declarations[name] = module
                sources[name] = path
    for tag, found in modules.items():
        for name in args.block:
            if name not in declarations and name in found:
                declarations[name] = found[name]
                sources[name] = "%s netlist" % tag
    for name in args.block:
        if name not in declarations:
            raise EcoError("no port declarations of partition %s (give --block-pins)" % name)
        for port in declarations[name].ports:
            if declarations[name].direction.get(port) not in ("input", "output"):
                raise EcoError("partition %s: port %s has no input or output direction" % (name, port))
    return declarations, sources


def main():
    parser = argparse.ArgumentParser(description="Changed fan-in cones between two netlists")
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty-dir")
    parser.add_argument("--liberty-glob", action="append", default=None,
                        help="file patterns in --liberty-dir (default *_SS_*.lib*)")
    parser.add_argument("--liberty", action="append", default=[], help="further Liberty file")
    parser.add_argument("--block", action="append", default=[], help="partition module, a black box")
    parser.add_argument("--block-pins", action="append", default=[],
                        help="Verilog file declaring the partition's ports")
    parser.add_argument("--allow-new", action="append", default=[])
    parser.add_argument("--allow-removed", action="append", default=[])
    parser.add_argument("--prefix", default="", help="name prefix of the copied cells")
    parser.add_argument("--cut-netlist", help="routed netlist whose nets may end a copy")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R",
                        help="cell added where a cut net holds the complement")
    parser.add_argument("--patch-endpoints", action="store_true",
                        help="keep a changed register's old logic where one gate takes it to the new")
    parser.add_argument("--patch-xor", default="XOR2x1_ASAP7_75t_R")
    parser.add_argument("--patch-nor", default="NOR2x1_ASAP7_75t_R")
    parser.add_argument("--patch-nand", default="NAND2x1_ASAP7_75t_R")
    parser.add_argument("--out-tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--smt", help="also keep the solver script here")
    parser.add_argument("--z3", default="z3")
    parser.add_argument("--timeout", type=float, default=20.0, help="seconds per proof")
    parser.add_argument("--solver-limit", type=float, default=600.0, help="seconds for the whole solver run")
    parser.add_argument("--solver-rlimit", type=int, default=0, help="z3 rlimit of the solver run, 0 for none")
    args = parser.parse_args()
    args.liberty_glob = args.liberty_glob or ["*_SS_*.lib*"]

    start = time.monotonic()
    timing = []
    errors = []
    designs = {}
    result = cone_result = None
    masters = Counter()
    digests = ("-", "-", "-")
    for path in (args.out_tcl, args.out_tcl + ".new"):
        if os.path.exists(path):
            os.remove(path)

    try:
        for path in (args.old, args.new, args.cut_netlist):
            if path is not None and not os.path.isfile(path):
                raise EcoError("netlist %s not found" % path)
        digests = (sha256(args.old), sha256(args.new),
                   sha256(args.cut_netlist) if args.cut_netlist else "-")
        modules = {"old": VerilogParser(args.old).modules(), "new": VerilogParser(args.new).modules()}
        if args.cut_netlist:
            modules["cut"] = VerilogParser(args.cut_netlist).modules()
        declarations, designs["block_sources"] = block_declarations(args, modules)
        for tag, found in modules.items():
            if args.top not in found:
                raise EcoError("%s netlist has no module %s" % (tag, args.top))
        timing.append(("netlists read", time.monotonic() - start))

        mark = time.monotonic()
        wanted = {master for found in modules.values() for master, _, _ in found[args.top].instances}
        if args.cut_netlist:
            wanted.add(args.inverter)
        if args.patch_endpoints:
            if not args.cut_netlist:
                raise EcoError("--patch-endpoints needs --cut-netlist")
            wanted |= {args.patch_xor, args.patch_nor, args.patch_nand}
        library = read_liberty(liberty_files(args), wanted - set(declarations))
        timing.append(("Liberty read", time.monotonic() - mark))

        designs["old"] = Design(args.old, modules["old"][args.top], library, declarations)
        designs["new"] = Design(args.new, modules["new"][args.top], library, declarations)
        old, new = designs["old"], designs["new"]
        inverter = None
        if args.cut_netlist:
            designs["cut"] = Design(args.cut_netlist, modules["cut"][args.top], library, declarations,
                                    physical=True)
            inverter = inverter_pins(library, args.inverter)
        for rtl in args.allow_new + args.allow_removed:
            plain(rtl)

        mark = time.monotonic()
        result = compare(old, new, args, errors)
        timing.append(("proofs", time.monotonic() - mark))

        if not errors:
            mark = time.monotonic()
            cone_result = cones(old, new, result)
            gates = None
            if args.cut_netlist:
                cuts, counts, seconds = find_cuts(new, designs["cut"], result, cone_result, args)
                timing.extend(seconds)
                mark = time.monotonic()
                patches = {}
                if args.patch_endpoints:
                    gates = patch_gates(library, {"xor": args.patch_xor, "nor": args.patch_nor,
                                                  "nand": args.patch_nand})
                    patches, patch_counts = find_patches(new, designs["cut"], result, cone_result, cuts, args)
                    cone_result["patch_counts"] = patch_counts
                    timing.append(("patch proofs", time.monotonic() - mark))
                    mark = time.monotonic()
                apply_cuts(new, designs["cut"], result, cone_result, cuts, patches)
                cone_result.update({"cut_counts": counts, "inverter": args.inverter})
            masters = write_tcl(args.out_tcl, old, new, result, cone_result, args.prefix, digests[:2],
                                inverter, gates, designs.get("cut"))
            timing.append(("cones and Tcl", time.monotonic() - mark))
    except EcoError as error:
        errors.append(str(error))

    timing.append(("total", time.monotonic() - start))
    if errors and os.path.exists(args.out_tcl):
        os.remove(args.out_tcl)
    lines = report_lines(args, digests, designs, result, cone_result if not errors else None,
                         masters, errors, timing)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if errors:
        for error in errors[:20]:
            print("ERROR: %s" % error, file=sys.stderr)
        print("eco_cones: %d errors, see %s" % (len(errors), args.report), file=sys.stderr)
        return 2
    print("eco_cones: %d endpoints proved equal, %d different, %d cells to add (%.1f s)"
          % (len(result["equal"]), len(result["different"]), sum(masters.values()), timing[-1][1]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
