#!/usr/bin/env python3
# ---------------------------------------------------------------------
# scan_proof.py   structure behind the func scan_in false path
# ---------------------------------------------------------------------

import argparse
import fnmatch
import glob
import gzip
import itertools
import os
import re
import sys

TAG = "scan proof:"
VT_FAMILIES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
ASAP7_CELL = re.compile(r"^([A-Za-z0-9]+)_ASAP7_75t_([A-Z]+)$")
TRANSPARENT = ("BUF", "INV", "HB")
SCAN_FLOP = "SDFH"
NODE_MODULE = "prec_node"
CLUSTER_MODULE = "prec_cluster"
NODE_INSTANCES = ["u_node{}".format(index) for index in range(4)]
CHAINS = 8


class ProofError(Exception):
    pass


# ---------------------------------------------------------------------
# Netlist reader
# ---------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"""
    \\\S+
  | [A-Za-z_][A-Za-z0-9_$]*
  | \d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+
  | \d+
  | //[^\n]*
  | /\*.*?\*/
  | [()\[\]{}.,;:=\#]
  | \S
""", re.S | re.X)
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
ESCAPED_BIT = re.compile(r"^\\([A-Za-z_][A-Za-z0-9_$]*\[\d+\])$")
CONSTANT = re.compile(r"^\d*'")
PUNCTUATION = set("()[]{}.,;:=#")
DECLARATIONS = {"input", "output", "inout", "wire"}


class Instance:
    __slots__ = ("master", "name", "pins")

    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.buses = {}
        self.instances = []
        self.connections = {}

    def port_bits(self, name):
        if name in self.buses:
            return expand(name, *self.buses[name])
        return [name]


def expand(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return ["{}[{}]".format(name, index) for index in range(msb, lsb + step, step)]


def net_name(token):
    if token.startswith("\\"):
        bare = token[1:]
        return bare if SIMPLE_NAME.match(bare) else token
    return token


def pin_name(token):
    bit = ESCAPED_BIT.match(token)
    return bit.group(1) if bit else net_name(token)


class Reader:
    def __init__(self, path, text):
        self.path = path
        self.text = text
        self.tokens = [token for token in VERILOG_TOKEN.findall(text)
                       if not token.startswith("//") and not token.startswith("/*")]
        self.position = 0

    def where(self, index=None):
        index = self.position if index is None else index
        count = 0
        for match in VERILOG_TOKEN.finditer(self.text):
            token = match.group()
            if token.startswith("//") or token.startswith("/*"):
                continue
            if count == index:
                return "{}:{}".format(self.path, self.text.count("\n", 0, match.start()) + 1)
            count += 1
        return "{}: end of file".format(self.path)

    def fail(self, message, index=None):
        raise ProofError("{}: {}".format(self.where(index), message))

    def peek(self):
        if self.position >= len(self.tokens):
            return None
        return self.tokens[self.position]

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            self.fail("expected '{}', found '{}'".format(expected, token))
        self.position += 1
        return token

    def take_name(self):
        token = self.take()
        if token in PUNCTUATION or token[0].isdigit() or not (SIMPLE_NAME.match(token) or token.startswith("\\")):
            self.fail("expected a name, found '{}'".format(token), self.position - 1)
        return token

    def take_integer(self):
        token = self.take()
        if not token.isdigit():
            self.fail("expected an integer, found '{}'".format(token), self.position - 1)
        return int(token)

    def reference(self, module):
        token = self.take()
        if CONSTANT.match(token):
            return [None]
        if token in PUNCTUATION or token[0].isdigit():
            self.fail("'{}' is not a net".format(token), self.position - 1)
        name = net_name(token)
        if self.peek() == "[":
            self.take("[")
            msb = self.take_integer()
            lsb = msb
            if self.peek() == ":":
                self.take(":")
                lsb = self.take_integer()
            self.take("]")
            return expand(name, msb, lsb)
        return module.port_bits(name)

    def expression(self, module):
        if self.peek() != "{":
            return self.reference(module)
        self.take("{")
        nets = []
        while True:
            nets.extend(self.expression(module))
            separator = self.take()
            if separator == "}":
                return nets
            if separator != ",":
                self.fail("expected ',' or '}}' in a concatenation, found '{}'".format(separator),
                          self.position - 1)

    def modules(self):
        found = {}
        while self.peek() is not None:
            self.take("module")
            module = Module(net_name(self.take_name()))
            if module.name in found:
                self.fail("module {} is defined twice".format(module.name))
            while True:
                token = self.take()
                if token == ";":
                    break
                if token in DECLARATIONS:
                    self.fail("port declarations in the module header are not read")
            self.body(module)
            found[module.name] = module
        return found

    def body(self, module):
        while True:
            start = self.position
            word = self.take()

            if word == "endmodule":
                return

            # Declarations
            if word in DECLARATIONS:
                span = None
                if self.peek() == "[":
                    self.take("[")
                    msb = self.take_integer()
                    self.take(":")
                    lsb = self.take_integer()
                    self.take("]")
                    span = (msb, lsb)
                while True:
                    name = net_name(self.take_name())
                    if span is not None:
                        module.buses[name] = span
                    if word != "wire":
                        for bit in module.port_bits(name):
                            module.directions[bit] = word
                    separator = self.take()
                    if separator == ";":
                        break
                    if separator != ",":
                        self.fail("unexpected '{}' in a declaration".format(separator), self.position - 1)
                continue

            # Continuous assignments, read as buffers
            if word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right) or None in left:
                    self.fail("assignment of unequal or constant widths", start)
                for target, source in zip(left, right):
                    instance = Instance("assign", "assign " + target)
                    instance.pins = {"A": [source], "Y": [target]}
                    module.instances.append(instance)
                continue

            # Cell and block instances
            if word in PUNCTUATION or not (SIMPLE_NAME.match(word) or word.startswith("\\")):
                self.fail("unrecognised statement at '{}'".format(word), start)
            if self.peek() == "#":
                self.fail("parameterised instance of {} is not read".format(word), start)
            instance = Instance(net_name(word), net_name(self.take_name()))
            self.take("(")
            while self.peek() != ")":
                if self.peek() != ".":
                    self.fail("{} connects by position".format(instance.name))
                self.take(".")
                pin = pin_name(self.take_name())
                self.take("(")
                nets = [] if self.peek() == ")" else self.expression(module)
                self.take(")")
                if pin in instance.pins:
                    self.fail("{} connects pin {} twice".format(instance.name, pin))
                instance.pins[pin] = nets
                if self.peek() == ",":
                    self.take(",")
                    if self.peek() == ")":
                        self.fail("trailing ',' in the connections of {}".format(instance.name))
            self.take(")")
            self.take(";")
            module.instances.append(instance)


def read_module(path, name, blocks=None):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise ProofError("cannot read {}: {}".format(path, error))
    reader = Reader(path, text)
    for token_index, token in enumerate(reader.tokens):
        if len(token) == 1 and not token.isalnum() and token not in PUNCTUATION and token != "_":
            reader.fail("unexpected character '{}'".format(token), token_index)
    modules = reader.modules()
    if name not in modules:
        raise ProofError("{} holds no module {}".format(path, name))
    module = modules[name]
    connect(module, blocks or {})
    return module


def connect(module, blocks):
    for instance in module.instances:
        block = blocks.get(instance.master)
        bit_pins = {}
        for pin, nets in instance.pins.items():
            if block is not None and pin in block.buses:
                names = block.port_bits(pin)
            elif block is not None and pin not in block.directions:
                raise ProofError("{} has no port {}, which {} connects".format(
                    instance.master, pin, instance.name))
            elif len(nets) <= 1:
                names = [pin]
            else:
                names = expand(pin, len(nets) - 1, 0)
            if nets and len(names) != len(nets):
                raise ProofError("{} pin {} of {} has {} bits for a {}-bit port".format(
                    module.name, pin, instance.name, len(nets), len(names)))
            for bit, net in zip(names, nets or [None] * len(names)):
                bit_pins[bit] = net
                if net is not None:
                    module.connections.setdefault(net, []).append((instance, bit))
        instance.pins = bit_pins


# ---------------------------------------------------------------------
# Liberty reader
# ---------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r"""
    \\\r?\n
  | /\*.*?\*/
  | "(?:[^"\\]|\\.)*"
  | [{}():;,]
  | [^\s{}():;,"]+
  | \s+
""", re.S | re.X)
LIBERTY_CELL = re.compile(r"^[ \t]*cell[ \t]*\([ \t]*\"?([^\s\")]+)\"?[ \t]*\)[ \t]*\{", re.M)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


# A simple attribute ends at its ';' or, as this PDK writes some of them,
# at the end of its line.
def parse_group(text, path, cell):
    tokens = []
    line_starts = set()
    for token in LIBERTY_TOKEN.findall(text):
        if token.startswith("/*") or token.startswith("\\"):
            continue
        if not token.strip():
            if "\n" in token:
                line_starts.add(len(tokens))
            continue
        tokens.append(token)
    position = 0

    def fail(message):
        raise ProofError("{}: cell {}: {}".format(path, cell, message))

    def group(kind):
        nonlocal position
        arguments = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(tokens[position].strip('"'))
            position += 1
        position += 1
        node = Group(kind, arguments)
        if tokens[position] != "{":
            fail("group {} has no body".format(kind))
        position += 1
        while tokens[position] != "}":
            name = tokens[position]
            follow = tokens[position + 1]
            position += 2
            if follow == ":":
                value = []
                while tokens[position] != ";" and (not value or position not in line_starts):
                    value.append(tokens[position])
                    position += 1
                if tokens[position] == ";":
                    position += 1
                node.attributes[name] = " ".join(value).strip('"')
            elif follow == "(":
                lookahead = position
                while tokens[lookahead] != ")":
                    lookahead += 1
                if tokens[lookahead + 1] == "{":
                    node.groups.append(group(name))
                else:
                    position = lookahead + 2
                    if position <= len(tokens) and tokens[position - 1] != ";":
                        fail("complex attribute {} has no ';'".format(name))
            else:
                fail("unexpected '{}' after {}".format(follow, name))
        position += 1
        return node

    try:
        if tokens[0] != "cell" or tokens[1] != "(":
            fail("no cell group")
        position = 2
        return group("cell")
    except IndexError:
        fail("group is not closed")


class Liberty:
    def __init__(self, platform, seq_files):
        self.folder = os.path.join(platform, "lib", "NLDM")
        if not os.path.isdir(self.folder):
            raise ProofError("Liberty folder {} not found".format(self.folder))
        self.seq_files = seq_files
        self.files = {}
        self.cells = {}

    def load(self, path):
        if path not in self.files:
            opener = gzip.open if path.endswith(".gz") else open
            try:
                with opener(path, "rt") as handle:
                    text = handle.read()
            except (OSError, UnicodeDecodeError, EOFError) as error:
                raise ProofError("cannot read {}: {}".format(path, error))
            starts = [(match.group(1), match.start()) for match in LIBERTY_CELL.finditer(text)]
            spans = {}
            for index, (name, start) in enumerate(starts):
                end = starts[index + 1][1] if index + 1 < len(starts) else len(text)
                spans[name] = (start, end)
            self.files[path] = (text, spans)
        return self.files[path]

    def family_files(self, master, family, corners):
        match = ASAP7_CELL.match(master)
        if not match or match.group(2) not in VT_FAMILIES:
            raise ProofError("{} is not an ASAP7 standard cell of a known threshold".format(master))
        vt = VT_FAMILIES[match.group(2)]
        found = []
        for corner in corners:
            pattern = "asap7sc7p5t_{}_{}_{}_nldm_*.lib".format(family, vt, corner)
            found.extend(glob.glob(os.path.join(self.folder, pattern)))
            found.extend(glob.glob(os.path.join(self.folder, pattern + ".gz")))
        return sorted(found)

    def cell_from(self, paths, master):
        groups = []
        for path in paths:
            text, spans = self.load(path)
            if master in spans:
                start, end = spans[master]
                groups.append((path, parse_group(text[start:end], path, master)))
        return groups

    # Pin directions of any standard cell, from the typical corner
    def cell(self, master):
        if master not in self.cells:
            paths = self.family_files(master, "*", ["TT"])
            groups = self.cell_from(paths, master)
            if not groups:
                raise ProofError("{} is in no typical Liberty file of {}".format(master, self.folder))
            self.cells[master] = groups[0][1]
        return self.cells[master]

    def direction(self, master, pin):
        for group in self.cell(master).children("pin"):
            if group.arguments == [pin]:
                if group.attributes.get("direction") not in ("input", "output", "inout"):
                    raise ProofError("{} pin {} has no direction in its Liberty".format(master, pin))
                return group.attributes["direction"]
        raise ProofError("{} has no pin {} in its Liberty".format(master, pin))

    # Every corner of a scan flop, which must agree
    def flop_variants(self, master):
        paths = self.seq_files or self.family_files(master, "SEQ", ["*"])
        if not paths:
            raise ProofError("no SEQ Liberty files for {}".format(master))
        groups = self.cell_from(paths, master)
        if not groups:
            raise ProofError("{} is in none of {}".format(master, ", ".join(os.path.basename(p) for p in paths)))
        return groups


# ---------------------------------------------------------------------
# Boolean functions
# ---------------------------------------------------------------------

BOOLEAN_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|([!'()*&+|^]))")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = BOOLEAN_TOKEN.match(text, position)
        if not match or match.end() == position:
            raise ProofError("cannot read '{}' at column {}".format(text, position + 1))
        tokens.append(match.group(match.lastindex))
        position = match.end()
    if not tokens:
        raise ProofError("empty function")
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def disjunction():
        nonlocal index
        node = exclusive()
        while peek() in ("+", "|"):
            index += 1
            node = ("or", node, exclusive())
        return node

    def exclusive():
        nonlocal index
        node = conjunction()
        while peek() == "^":
            index += 1
            node = ("xor", node, conjunction())
        return node

    def conjunction():
        nonlocal index
        node = factor()
        while peek() is not None and peek() not in ("+", "|", "^", ")", "'"):
            if peek() in ("*", "&"):
                index += 1
            node = ("and", node, factor())
        return node

    def factor():
        nonlocal index
        token = peek()
        if token is None:
            raise ProofError("'{}' ends early".format(text))
        index += 1
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = disjunction()
            if peek() != ")":
                raise ProofError("'{}' has an unclosed parenthesis".format(text))
            index += 1
        elif token in ("0", "1"):
            node = ("const", token == "1")
        elif token[0].isalpha() or token[0] == "_":
            node = ("var", token)
        else:
            raise ProofError("'{}' has '{}' where an operand belongs".format(text, token))
        while peek() == "'":
            index += 1
            node = ("not", node)
        return node

    tree = disjunction()
    if index != len(tokens):
        raise ProofError("'{}' has '{}' left over".format(text, tokens[index]))
    return tree


def variables(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "var":
        found.add(tree[1])
    for child in tree[1:]:
        if isinstance(child, tuple):
            variables(child, found)
    return found


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return not evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    return {"and": left and right, "or": left or right, "xor": left != right}[kind]


def assignments(names):
    names = sorted(names)
    for values in itertools.product([False, True], repeat=len(names)):
        yield dict(zip(names, values))


# A buffer or inverter has one input and one output that follows it.
def transparent_polarity(liberty, master):
    cell = liberty.cell(master)
    inputs = [pin.arguments[0] for pin in cell.children("pin") if pin.attributes.get("direction") == "input"]
    outputs = [pin for pin in cell.children("pin") if pin.attributes.get("direction") == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or "function" not in outputs[0].attributes:
        raise ProofError("{} is not a one-input, one-output cell in its Liberty".format(master))
    tree = parse_function(outputs[0].attributes["function"])
    if variables(tree) - {inputs[0]}:
        raise ProofError("{} output function '{}' reads more than {}".format(
            master, outputs[0].attributes["function"], inputs[0]))
    low = evaluate(tree, {inputs[0]: False})
    high = evaluate(tree, {inputs[0]: True})
    if low == high:
        raise ProofError("{} output does not follow its input".format(master))
    return inputs[0], outputs[0].arguments[0], low


# ---------------------------------------------------------------------
# Scan flop functions
# ---------------------------------------------------------------------

def flop_behaviour(liberty, master):
    results = []
    for path, cell in liberty.flop_variants(master):
        where = "{} in {}".format(master, os.path.basename(path))
        flops = cell.children("ff")
        if len(flops) != 1 or "next_state" not in flops[0].attributes:
            raise ProofError("{} has no single ff group with a next_state".format(where))
        states = flops[0].arguments
        text = flops[0].attributes["next_state"]
        try:
            tree = parse_function(text)
        except ProofError as error:
            raise ProofError("{} next_state: {}".format(where, error))
        inputs = {pin.arguments[0] for pin in cell.children("pin") if pin.attributes.get("direction") == "input"}
        for pin in ("D", "SI", "SE"):
            if pin not in inputs:
                raise ProofError("{} has no input pin {}".format(where, pin))
        unknown = variables(tree) - inputs - set(states)
        if unknown:
            raise ProofError("{} next_state reads unknown names {}".format(where, ", ".join(sorted(unknown))))

        # Both values of SE
        names = variables(tree) | {"D", "SI"}
        functional = set()
        shift = set()
        for values in assignments(names - {"SE"}):
            low = evaluate(tree, dict(values, SE=False, SI=False))
            high = evaluate(tree, dict(values, SE=False, SI=True))
            if low != high:
                raise ProofError("{} next_state '{}' depends on SI with SE at 0".format(where, text))
            functional.add("D" if low == values["D"] else "!D")
            shifted = evaluate(tree, dict(values, SE=True))
            shift.add("SI" if shifted == values["SI"] else "!SI")
        if len(functional) != 1:
            raise ProofError("{} next_state '{}' is not D or !D with SE at 0".format(where, text))
        if len(shift) != 1:
            raise ProofError("{} next_state '{}' does not load SI with SE at 1".format(where, text))
        results.append((os.path.basename(path), states[0] if states else "?", text,
                        functional.pop(), shift.pop()))
    if len({result[2:] for result in results}) != 1:
        raise ProofError("{} next_state differs between corners".format(master))
    return results


# ---------------------------------------------------------------------
# Structural tracing
# ---------------------------------------------------------------------

def base_name(master):
    match = ASAP7_CELL.match(master)
    return match.group(1) if match else master


class Tracer:
    def __init__(self, module, liberty, blocks=None):
        self.module = module
        self.liberty = liberty
        self.blocks = blocks or {}
        self.polarity = {}

    def transparent(self, instance):
        if instance.master == "assign":
            return ("A", "Y", False)
        if not base_name(instance.master).startswith(TRANSPARENT):
            return None
        if instance.master not in self.polarity:
            input_pin, output_pin, low = transparent_polarity(self.liberty, instance.master)
            inverting = base_name(instance.master).startswith("INV")
            if low != inverting:
                raise ProofError("{} polarity in Liberty contradicts its name".format(instance.master))
            self.polarity[instance.master] = (input_pin, output_pin, low)
        return self.polarity[instance.master]

    def direction(self, instance, pin):
        if instance.master == "assign":
            return "output" if pin == "Y" else "input"
        block = self.blocks.get(instance.master)
        if block is not None:
            if pin not in block.directions:
                raise ProofError("{} has no port {}".format(instance.master, pin))
            return block.directions[pin]
        return self.liberty.direction(instance.master, pin)

    def describe(self, instance, pin):
        return "pin {} of {} ({})".format(pin, instance.name, instance.master)

    # Forward tree of one port bit, through buffers and inverters only
    def scan_in_tree(self, port):
        flops = []
        cells = 0
        pending = [(port, None)]
        seen = set()
        while pending:
            net, driver = pending.pop()
            if net in seen:
                raise ProofError("{} tree meets net {} twice".format(port, net))
            seen.add(net)
            direction = self.module.directions.get(net)
            if net != port and direction is not None:
                raise ProofError("{} reaches {} port {}".format(port, direction, net))
            for instance, pin in self.module.connections.get(net, []):
                if (instance, pin) == driver:
                    continue
                stage = self.transparent(instance)
                if stage is not None:
                    input_pin, output_pin, _ = stage
                    if pin != input_pin:
                        raise ProofError("{} tree net {} is also driven by {}".format(
                            port, net, self.describe(instance, pin)))
                    target = instance.pins.get(output_pin)
                    if target is None:
                        raise ProofError("{} has no net on its output".format(instance.name))
                    cells += 1
                    pending.append((target, (instance, output_pin)))
                    continue
                if base_name(instance.master).startswith(SCAN_FLOP) and pin == "SI":
                    flops.append(instance)
                    continue
                raise ProofError("{} reaches {}".format(port, self.describe(instance, pin)))
        if not flops:
            raise ProofError("{} reaches no scan flop".format(port))
        return cells, flops

    # Backward path from a pin to a port, through buffers and inverters only
    def path_to_port(self, net, port, start):
        buffers = 0
        inverters = 0
        seen = set()
        while True:
            if net is None:
                raise ProofError("{} is tied to a constant or left open".format(start))
            if net in seen:
                raise ProofError("{} path loops at net {}".format(start, net))
            seen.add(net)
            drivers = []
            if self.module.directions.get(net) in ("input", "inout"):
                drivers.append(("port", net))
            for instance, pin in self.module.connections.get(net, []):
                direction = self.direction(instance, pin)
                if direction in ("output", "inout"):
                    drivers.append((instance, pin))
            if len(drivers) != 1:
                raise ProofError("{} path net {} has {} drivers".format(start, net, len(drivers)))
            instance, pin = drivers[0]
            if instance == "port":
                if net != port:
                    raise ProofError("{} is driven from port {}, not {}".format(start, net, port))
                return buffers, inverters
            stage = self.transparent(instance)
            if stage is None or pin != stage[1]:
                raise ProofError("{} is driven through {}".format(start, self.describe(instance, pin)))
            if stage[2]:
                inverters += 1
            else:
                buffers += 1
            net = instance.pins.get(stage[0])


# ---------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------

CASE_ZERO = "set_case_analysis 0 [get_ports scan_en]"
FALSE_PATH = re.compile(r"^set_false_path -setup -through \[get_pins ([A-Za-z0-9_*]+)/([A-Za-z0-9_*]+)\]$")


def sdc_commands(path):
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except (OSError, UnicodeDecodeError) as error:
        raise ProofError("cannot read {}: {}".format(path, error))
    commands = []
    pending = ""
    first = None
    for number, line in enumerate(lines, 1):
        if not pending and line.strip().startswith("#"):
            continue
        if first is None:
            first = number
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        text = " ".join((pending + line).split())
        pending = ""
        if text:
            commands.append((first, text))
        first = None
    if pending:
        raise ProofError("{} ends in a continued line".format(path))
    return commands


def check_sdc(path):
    commands = sdc_commands(path)
    case_lines = []
    patterns = []
    for number, text in commands:
        mentions_enable = re.search(r"\bscan_en\b", text) is not None
        if text.startswith("remove_case_analysis") and mentions_enable:
            raise ProofError("{}:{} removes the case analysis of scan_en".format(path, number))
        if text.startswith("set_case_analysis") and mentions_enable:
            if text != CASE_ZERO:
                raise ProofError("{}:{} sets scan_en other than by '{}'".format(path, number, CASE_ZERO))
            case_lines.append(number)
        if text.startswith("set_false_path") and ("scan_in" in text or "u_node" in text):
            match = FALSE_PATH.match(text)
            if not match:
                raise ProofError("{}:{} unrecognised false path '{}'".format(path, number, text))
            patterns.append((number, text, match.group(1), match.group(2)))
    if not case_lines:
        raise ProofError("{} does not hold scan_en at 0 ('{}')".format(path, CASE_ZERO))
    if not patterns:
        raise ProofError("{} has no setup false path through the nodes' scan_in pins".format(path))
    return case_lines, patterns


# ---------------------------------------------------------------------
# Proof
# ---------------------------------------------------------------------

def table(rows, header):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  " + "  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())


def prove(arguments):
    liberty = Liberty(arguments.platform, arguments.seq_lib)

    # Node chains
    node = read_module(arguments.node_netlist, NODE_MODULE)
    scan_in = node.port_bits("scan_in")
    expected = ["scan_in[{}]".format(bit) for bit in range(CHAINS)]
    if sorted(scan_in) != sorted(expected) or any(node.directions.get(bit) != "input" for bit in scan_in):
        raise ProofError("{} scan_in is not an input of bits 0 to {}".format(NODE_MODULE, CHAINS - 1))
    if node.directions.get("scan_en") != "input":
        raise ProofError("{} has no scan_en input".format(NODE_MODULE))
    node_tracer = Tracer(node, liberty)
    rows = []
    reached = {}
    for port in expected:
        cells, flops = node_tracer.scan_in_tree(port)
        for flop in flops:
            buffers, inverters = node_tracer.path_to_port(flop.pins.get("SE"), "scan_en",
                                                          "SE of {}".format(flop.name))
            if inverters % 2:
                raise ProofError("SE of {} comes from scan_en through an odd count of inverters ({})".format(
                    flop.name.lstrip("\\"), inverters))
            reached[flop.master] = reached.get(flop.master, 0) + 1
            rows.append([port, cells, len(flops), flop.name.lstrip("\\"), flop.master, buffers, inverters, "even"])
    print("{} node {} ({})".format(TAG, NODE_MODULE, arguments.node_netlist))
    table(rows, ["port", "tree cells", "flops", "flop", "master", "SE buffers", "SE inverters", "SE parity"])

    # Scan flop functions
    masters = sorted({instance.master for instance in node.instances
                      if base_name(instance.master).startswith(SCAN_FLOP)})
    rows = []
    for master in masters:
        results = flop_behaviour(liberty, master)
        _, state, text, functional, shift = results[0]
        rows.append([master, reached.get(master, 0), len(results), state, functional, shift, text])
    print("{} scan flop functions".format(TAG))
    table(rows, ["master", "on scan_in", "libraries", "state", "SE=0", "SE=1", "next_state"])

    # Cluster scan_en feed and the exception's pins
    cluster = read_module(arguments.cluster_netlist, CLUSTER_MODULE, {NODE_MODULE: node})
    if cluster.directions.get("scan_en") != "input":
        raise ProofError("{} has no scan_en input".format(CLUSTER_MODULE))
    nodes = [instance for instance in cluster.instances if instance.master == NODE_MODULE]
    names = sorted(instance.name for instance in nodes)
    if names != NODE_INSTANCES:
        raise ProofError("{} instances are {}, not {}".format(NODE_MODULE, ", ".join(names) or "none",
                                                              ", ".join(NODE_INSTANCES)))
    cluster_tracer = Tracer(cluster, liberty, {NODE_MODULE: node})
    rows = []
    for instance in sorted(nodes, key=lambda item: item.name):
        open_bits = [bit for bit in expected if instance.pins.get(bit) is None]
        if open_bits:
            raise ProofError("{} leaves {} open".format(instance.name, ", ".join(open_bits)))
        net = instance.pins.get("scan_en")
        buffers, inverters = cluster_tracer.path_to_port(net, "scan_en", "scan_en of {}".format(instance.name))
        if inverters % 2:
            raise ProofError("scan_en of {} comes from the top's scan_en through an odd count of inverters ({})".format(
                instance.name, inverters))
        rows.append([instance.name, net, buffers, inverters, "even"])
    print("{} cluster {} ({})".format(TAG, CLUSTER_MODULE, arguments.cluster_netlist))
    table(rows, ["instance", "scan_en net", "buffers", "inverters", "parity"])

    # Constraints
    case_lines, patterns = check_sdc(arguments.sdc)
    wanted = {(name, bit) for name in NODE_INSTANCES for bit in expected}
    rows = [[line, CASE_ZERO, "scan_en held at 0"] for line in case_lines]
    for number, text, instance_pattern, pin_pattern in patterns:
        matched = set()
        for instance in cluster.instances:
            if not fnmatch.fnmatchcase(instance.name.lstrip("\\"), instance_pattern):
                continue
            if instance.master == NODE_MODULE:
                pins = node.directions
            else:
                pins = instance.pins
            matched.update((instance.name, pin) for pin in pins if fnmatch.fnmatchcase(pin, pin_pattern))
        if matched != wanted:
            extra = sorted("{}/{}".format(*item) for item in matched - wanted)
            missing = sorted("{}/{}".format(*item) for item in wanted - matched)
            raise ProofError("{}:{} matches {} pins, extra {}, missing {}".format(
                arguments.sdc, number, len(matched), ", ".join(extra[:4]) or "none",
                ", ".join(missing[:4]) or "none"))
        rows.append([number, text, "{} node scan_in pins".format(len(matched))])
    print("{} constraints ({})".format(TAG, arguments.sdc))
    table(rows, ["line", "command", "covers"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--seq-lib", action="append", default=[],
                        help="read scan flops from this Liberty file instead of the platform's")
    parser.add_argument("node_netlist")
    parser.add_argument("cluster_netlist")
    parser.add_argument("sdc")
    arguments = parser.parse_args()
    try:
        prove(arguments)
    except ProofError as error:
        print("{} FAIL {}".format(TAG, error))
        return 1
    except (RecursionError, MemoryError) as error:
        print("{} FAIL {}".format(TAG, type(error).__name__))
        return 1
    print("{} PASS".format(TAG))
    return 0


if __name__ == "__main__":
    sys.exit(main())
