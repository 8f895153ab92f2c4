#!/usr/bin/env python3
# ---------------------------------------------------------------------
# scan_shift.py   scan chain trace and shift simulation of a netlist
# ---------------------------------------------------------------------

import argparse
import collections
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
CHAINS = 8
TAG = "scan_shift:"

KIT_FILES = ["AO", "OA", "INVBUF", "SIMPLE"]
KIT_PATTERN = "asap7sc7p5t_{}_RVT_TT_201020.v"
KIT_SEQUENTIAL = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
VT_SUFFIX = re.compile(r"^(.*)_ASAP7_75t_([A-Z]+)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
UNKNOWN_NET = "scan_shift_unknown"


class CheckError(Exception):
    pass


# ---------------------------------------------------------------------
# Netlist reader
# ---------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=\#])
  | (?P<other>.)
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "logic"}
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


class Instance:
    def __init__(self, cell, name, start):
        self.cell = cell
        self.name = name
        self.start = start
        self.end = start
        self.pins = {}       # pin bit -> net
        self.spans = {}      # pin name -> (start, end) of its expression


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.header = None
        self.ports = {}          # port name -> direction
        self.ranges = {}         # port or wire name -> (msb, lsb)
        self.declarations = []   # (start, end)
        self.assigns = []        # (start, end, left bits, right bits)
        self.instances = collections.OrderedDict()


def normal_name(token):
    if token.startswith("\\"):
        bare = token[1:]
        return bare if SIMPLE_NAME.match(bare) else token
    return token


# A bit of a bus pin may be written as an escaped name (\scan_in[3] ),
# which is read as the bit itself.
def normal_pin(token):
    bit = re.match(r"^\\([A-Za-z_][A-Za-z0-9_$]*\[\d+\])$", token)
    return bit.group(1) if bit else normal_name(token)


def bits(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return ["{}[{}]".format(name, index) for index in range(msb, lsb + step, step)]


class Tokens:
    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.stream = TOKEN.finditer(text)
        self.last_end = 0
        self.next = self.advance()

    def advance(self):
        for match in self.stream:
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            if kind == "other":
                line = self.text.count("\n", 0, match.start()) + 1
                raise CheckError("{}:{}: unexpected character {!r}".format(self.path, line, match.group()))
            return (kind, match.group(), match.start(), match.end())
        return (None, None, None, None)

    def peek(self):
        return self.next

    def take(self, expected=None):
        item = self.next
        if item[0] is None:
            raise CheckError("{}: unexpected end of file".format(self.path))
        if expected is not None and item[1] != expected:
            raise CheckError("{}: expected '{}', found '{}' at offset {}".format(
                self.path, expected, item[1], item[2]))
        self.last_end = item[3]
        self.next = self.advance()
        return item

    def skip_to(self, symbol):
        while self.take()[1] != symbol:
            pass


def read_range(tokens):
    if tokens.peek()[1] != "[":
        return None
    tokens.take("[")
    msb = int(tokens.take()[1])
    tokens.take(":")
    lsb = int(tokens.take()[1])
    tokens.take("]")
    return msb, lsb


def read_reference(tokens, module):
    kind, text, _, _ = tokens.take()
    if kind == "number":
        return [text]
    if kind not in ("name", "escaped"):
        raise CheckError("{}: expected a net, found '{}'".format(tokens.path, text))
    name = normal_name(text)
    if tokens.peek()[1] == "[":
        tokens.take("[")
        msb = int(tokens.take()[1])
        lsb = msb
        if tokens.peek()[1] == ":":
            tokens.take(":")
            lsb = int(tokens.take()[1])
        tokens.take("]")
        return bits(name, msb, lsb)
    if name in module.ranges:
        return bits(name, *module.ranges[name])
    return [name]


def read_expression(tokens, module):
    if tokens.peek()[1] == "{":
        tokens.take("{")
        nets = []
        while True:
            nets.extend(read_expression(tokens, module))
            if tokens.take()[1] == "}":
                return nets
    return read_reference(tokens, module)


def read_netlist(path, modules):
    with open(path) as handle:
        text = handle.read()
    tokens = Tokens(text, path)
    module = None
    while tokens.peek()[0] is not None:
        _, word, start, _ = tokens.peek()

        # Module boundaries
        if word == "module":
            tokens.take()
            module = Module(normal_name(tokens.take()[1]), path)
            tokens.skip_to(";")
            module.header = (start, tokens.last_end)
            if module.name in modules:
                raise CheckError("module {} is defined in {} and {}".format(
                    module.name, modules[module.name].path, path))
            modules[module.name] = module
            continue
        if module is None:
            raise CheckError("{}: '{}' outside a module".format(path, word))
        if word == "endmodule":
            tokens.take()
            module = None
            continue

        # Declarations
        if word in DECLARATIONS:
            direction = tokens.take()[1]
            while tokens.peek()[1] in DECLARATIONS:
                tokens.take()
            span = read_range(tokens)
            while True:
                name = normal_name(tokens.take()[1])
                if span is not None:
                    module.ranges[name] = span
                if direction in ("input", "output", "inout"):
                    module.ports[name] = direction
                separator = tokens.take()[1]
                if separator == ";":
                    break
                if separator == "=":
                    tokens.skip_to(";")
                    break
            module.declarations.append((start, tokens.last_end))
            continue

        # Continuous assignments
        if word == "assign":
            tokens.take()
            left = read_expression(tokens, module)
            tokens.take("=")
            right = read_expression(tokens, module)
            tokens.take(";")
            module.assigns.append((start, tokens.last_end, left, right))
            continue

        # Instances with named connections
        cell = normal_name(tokens.take()[1])
        if tokens.peek()[1] == "#":
            tokens.take("#")
            tokens.take("(")
            depth = 1
            while depth:
                symbol = tokens.take()[1]
                depth += {"(": 1, ")": -1}.get(symbol, 0)
        instance = Instance(cell, normal_name(tokens.take()[1]), start)
        tokens.take("(")
        while tokens.peek()[1] != ")":
            if tokens.peek()[1] != ".":
                raise CheckError("{}: {} connects by position, which is not read".format(
                    path, instance.name))
            tokens.take(".")
            pin = normal_pin(tokens.take()[1])
            tokens.take("(")
            first = tokens.peek()[2]
            nets = [] if tokens.peek()[1] == ")" else read_expression(tokens, module)
            closing = tokens.take(")")
            instance.spans[pin] = (first, closing[2])
            instance.pins[pin] = nets
            if tokens.peek()[1] == ",":
                tokens.take(",")
        tokens.take(")")
        instance.end = tokens.take(";")[3]
        module.instances[instance.name] = instance
    if module is not None:
        raise CheckError("{}: module {} has no endmodule".format(path, module.name))
    return text


# ---------------------------------------------------------------------
# Cell library
# ---------------------------------------------------------------------

MODULE_TEXT = re.compile(r"^[ \t]*module\s+(\w+)(.*?)\bendmodule\b", re.S | re.M)
OUTPUT_DECLARATION = re.compile(r"\boutput\b((?:\s+(?:reg|wire|logic))?(?:\s*\[[^\]]*\])?)\s*([^;)]*)")


def output_pins(path):
    outputs = {}
    with open(path) as handle:
        text = handle.read()
    for match in MODULE_TEXT.finditer(text):
        names = set()
        for declaration in OUTPUT_DECLARATION.finditer(match.group(2)):
            for item in declaration.group(2).split(","):
                item = item.strip()
                if re.match(r"^(input|output|inout)\b", item):
                    break
                word = re.match(r"^(\w+)", item)
                if word:
                    names.add(word.group(1))
        outputs[match.group(1)] = names
    return outputs


class Library:
    def __init__(self, kit, modules):
        self.kit = kit
        self.combinational = {}
        for stem in KIT_FILES:
            path = os.path.join(kit, KIT_PATTERN.format(stem))
            if not os.path.isfile(path):
                raise CheckError("kit cell model {} not found".format(path))
            self.combinational.update(output_pins(path))
        sequential = os.path.join(kit, KIT_SEQUENTIAL)
        self.kit_sequential = set(output_pins(sequential)) if os.path.isfile(sequential) else set()
        self.shift = output_pins(os.path.join(HERE, "shift_cells.v"))
        self.macros = {}
        self.macro_files = sorted(
            os.path.join(ROOT, "rtl", "macros", name)
            for name in os.listdir(os.path.join(ROOT, "rtl", "macros")) if name.endswith(".sv"))
        for path in self.macro_files:
            self.macros.update(output_pins(path))
        self.modules = modules

    def base(self, cell):
        match = VT_SUFFIX.match(cell)
        return (match.group(1) + "_ASAP7_75t_R", match.group(2)) if match else (cell, None)

    def outputs(self, cell):
        if cell in self.modules:
            module = self.modules[cell]
            return {name for name, direction in module.ports.items() if direction == "output"}
        if cell in self.macros:
            return self.macros[cell]
        base, _ = self.base(cell)
        if base in self.shift:
            return self.shift[base]
        if base in self.combinational:
            return self.combinational[base]
        if PHYSICAL_ONLY.match(cell):
            return set()
        if base in self.kit_sequential:
            raise CheckError("{} is a sequential cell without a shift model in shift_cells.v".format(cell))
        raise CheckError("no simulation model for cell {}".format(cell))

    def write(self, cells, work):
        files = []
        suffixes = sorted({self.base(cell)[1] for cell in cells if self.base(cell)[1]})
        for suffix in suffixes:
            for source, stem in [(os.path.join(HERE, "shift_cells.v"), "shift_cells")] + [
                    (os.path.join(self.kit, KIT_PATTERN.format(name)), "kit_" + name.lower())
                    for name in KIT_FILES]:
                with open(source) as handle:
                    text = handle.read()
                target = os.path.join(work, "{}_{}.v".format(stem, suffix))
                with open(target, "w") as handle:
                    handle.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + suffix, text))
                files.append(target)
        physical = sorted(cell for cell in cells if PHYSICAL_ONLY.match(cell) and
                          self.base(cell)[0] not in self.combinational)
        if physical:
            target = os.path.join(work, "physical_cells.v")
            with open(target, "w") as handle:
                handle.write("// Empty modules for cells without a function, written by scan_shift.py\n")
                for cell in physical:
                    handle.write("module {};\nendmodule\n".format(cell))
            files.append(target)
        return files + self.macro_files


# ---------------------------------------------------------------------
# Connectivity
# ---------------------------------------------------------------------

def kind_of(library, cell):
    if cell in library.modules:
        return "block"
    base = library.base(cell)[0]
    for prefix, kind in (("SDFH", "scan"), ("DFFHQN", "flop"), ("DLL", "latch"),
                         ("BUF", "buffer"), ("HB", "buffer"), ("INV", "inverter"), ("ICG", "gate")):
        if base.startswith(prefix):
            return kind
    return "other"


class Connectivity:
    def __init__(self, module, library):
        self.drivers = {}
        self.conflicts = set()
        for name, direction in module.ports.items():
            if direction != "input":
                continue
            span = module.ranges.get(name)
            for net in (bits(name, *span) if span else [name]):
                self.drivers[net] = ("port", net)
        for _, _, left, right in module.assigns:
            for target, source in zip(left, right):
                self.drive(target, ("assign", source))
        for instance in module.instances.values():
            outputs = library.outputs(instance.cell)
            for pin, nets in instance.pins.items():
                if pin.split("[")[0] not in outputs:
                    continue
                for index, net in enumerate(nets):
                    self.drive(net, ("pin", instance, pin_bit(library, instance, pin, index, len(nets))))

    def drive(self, net, driver):
        if net in self.drivers:
            self.conflicts.add(net)
        self.drivers[net] = driver


def pin_bit(library, instance, pin, index, width):
    if "[" in pin:
        return pin
    module = library.modules.get(instance.cell)
    if module is not None and pin in module.ranges:
        return bits(pin, *module.ranges[pin])[index]
    if width == 1:
        return pin
    return "{}[{}]".format(pin, width - 1 - index)


def pin_net(library, instance, pin_key):
    if pin_key in instance.pins:
        nets = instance.pins[pin_key]
        return nets[0] if len(nets) == 1 else None
    pin = pin_key.split("[")[0]
    nets = instance.pins.get(pin)
    if not nets:
        return None
    for index in range(len(nets)):
        if pin_bit(library, instance, pin, index, len(nets)) == pin_key:
            return nets[index]
    return None


# ---------------------------------------------------------------------
# Structural trace
# ---------------------------------------------------------------------

Stage = collections.namedtuple("Stage", "module instance cell kind path")


class Segment:
    def __init__(self):
        self.stages = []       # from scan_out back to scan_in, blocks included
        self.blocks = []       # (instance, block output bit, block input bit)
        self.end = None
        self.error = None

    def count(self, *kinds):
        return sum(1 for stage in self.stages if stage.kind in kinds)

    @property
    def flops(self):
        return self.count("scan", "flop")

    @property
    def parity(self):
        return self.count("scan", "flop", "inverter") % 2


class Tracer:
    def __init__(self, library):
        self.library = library
        self.connectivity = {}
        self.cache = {}

    def connections(self, module):
        if module.name not in self.connectivity:
            self.connectivity[module.name] = Connectivity(module, self.library)
        return self.connectivity[module.name]

    # Walks back from an output port bit along SI, D and A to an input port.
    def trace(self, module, output_bit):
        key = (module.name, output_bit)
        if key in self.cache:
            return self.cache[key]
        connectivity = self.connections(module)
        segment = Segment()
        self.cache[key] = segment
        net = output_bit
        visited = set()
        while segment.error is None:
            if net in visited:
                segment.error = "{} closes a loop in {}".format(net, module.name)
                break
            visited.add(net)
            if net in connectivity.conflicts:
                segment.error = "{} has more than one driver".format(net)
                break
            driver = connectivity.drivers.get(net)
            if driver is None:
                kind = "is tied to {}".format(net) if "'" in net else "has no driver"
                segment.error = "{} {} in {}".format(net, kind, module.name)
                break
            if driver[0] == "port":
                segment.end = driver[1]
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            instance, pin = driver[1], driver[2]
            kind = kind_of(self.library, instance.cell)
            follow = {"scan": ("QN", "SI"), "flop": ("QN", "D"), "latch": ("Q", "D"),
                      "buffer": ("Y", "A"), "inverter": ("Y", "A")}.get(kind)
            if kind == "block":
                inner = self.trace(self.library.modules[instance.cell], pin)
                if inner.error is None and not inner.end.startswith("scan_in["):
                    inner.error = "{} leads back to {}".format(pin, inner.end)
                if inner.error:
                    segment.error = "inside {} ({}): {}".format(instance.name, instance.cell, inner.error)
                    break
                segment.stages.extend(
                    stage._replace(path=instance.name + "/" + stage.path) for stage in inner.stages)
                segment.blocks.append((instance.name, pin, inner.end))
                net = pin_net(self.library, instance, inner.end)
                if net is None:
                    segment.error = "{}/{} is unconnected".format(instance.name, inner.end)
                continue
            if follow is None or pin != follow[0]:
                segment.error = "{} is driven by {} ({}) pin {}, which is not a scan path cell".format(
                    net, instance.name, instance.cell, pin)
                break
            if kind in ("scan", "flop", "latch", "inverter"):
                segment.stages.append(Stage(module.name, instance.name, instance.cell, kind, instance.name))
            net = pin_net(self.library, instance, follow[1])
            if net is None:
                segment.error = "{} of {} ({}) is unconnected".format(follow[1], instance.name, instance.cell)
        return segment


def scan_flops(library, module):
    return {name for name, instance in module.instances.items()
            if kind_of(library, instance.cell) == "scan"}


# ---------------------------------------------------------------------
# Shift cone
# ---------------------------------------------------------------------

# Pins whose function does not matter while scan_en is high. The cone
# drives them unknown, so a flop that takes D or a gate that needs ENA
# in shift shows up as X on scan_out.
CUT_PINS = {"scan": {"D"}, "gate": {"ENA"}}


def shift_cone(library, tracer, top, chains):
    kept = collections.defaultdict(set)
    reached_inputs = collections.defaultdict(set)
    parents = collections.defaultdict(set)
    seen = set()
    work = collections.deque()

    def visit(module, net):
        if net and (module.name, net) not in seen:
            seen.add((module.name, net))
            work.append((module, net))

    for chain in chains:
        visit(top, "scan_out[{}]".format(chain))
    while work:
        module, net = work.popleft()
        driver = tracer.connections(module).drivers.get(net)
        if driver is None:
            continue
        if driver[0] == "port":
            reached_inputs[module.name].add(driver[1])
            for parent, instance in parents[module.name]:
                visit(parent, pin_net(library, instance, driver[1]))
            continue
        if driver[0] == "assign":
            visit(module, driver[1])
            continue
        instance, pin = driver[1], driver[2]
        kind = kind_of(library, instance.cell)
        if kind == "block":
            child = library.modules[instance.cell]
            kept[module.name].add(instance.name)
            if (module, instance) not in parents[child.name]:
                parents[child.name].add((module, instance))
                for port in reached_inputs[child.name]:
                    visit(module, pin_net(library, instance, port))
            visit(child, pin)
            continue
        if instance.name in kept[module.name]:
            continue
        kept[module.name].add(instance.name)
        outputs = library.outputs(instance.cell)
        for input_pin, nets in instance.pins.items():
            if input_pin.split("[")[0] in outputs or input_pin in CUT_PINS.get(kind, ()):
                continue
            for input_net in nets:
                visit(module, input_net)
    return kept


def cone_size(library, module, kept):
    size = 0
    for name in kept[module.name]:
        cell = module.instances[name].cell
        size += cone_size(library, library.modules[cell], kept) if cell in library.modules else 1
    return size


# ---------------------------------------------------------------------
# Netlist writer
# ---------------------------------------------------------------------

def module_text(library, text, module, edits, kept):
    pieces = [text[module.header[0]:module.header[1]], "\n"]
    for start, end in module.declarations:
        pieces.append(text[start:end])
        pieces.append("\n")
    if kept is not None:
        pieces.append(" wire {} = 1'bx;\n".format(UNKNOWN_NET))
    for instance in module.instances.values():
        if kept is not None and instance.name not in kept:
            continue
        replace = dict(edits.get((module.name, instance.name), {}))
        if kept is not None:
            kind = kind_of(library, instance.cell)
            for pin in CUT_PINS.get(kind, ()):
                if pin in instance.spans and pin not in replace:
                    replace[pin] = UNKNOWN_NET
        piece = text[instance.start:instance.end]
        for pin, (start, end) in sorted(instance.spans.items(), key=lambda item: -item[1][0]):
            if pin in replace:
                piece = piece[:start - instance.start] + replace[pin] + piece[end - instance.start:]
        pieces.append(" " + piece + "\n")
    for start, end, _, _ in module.assigns:
        pieces.append(" " + text[start:end] + "\n")
    pieces.append("endmodule\n")
    return "".join(pieces)


def write_sources(library, netlists, texts, owners, modules, edits, kept, work):
    sources = []
    cells = set()
    for index, path in enumerate(netlists):
        names = owners[path]
        if kept is None and not any(owner in names for owner, _ in edits):
            sources.append(path)
            for name in names:
                cells.update(instance.cell for instance in modules[name].instances.values())
            continue
        # the levels' netlists may share a file name (6_final.v)
        target = os.path.join(work, "{}_{}".format(index, os.path.basename(path).replace(".v", "_shift.v")))
        with open(target, "w") as handle:
            handle.write("// {} {} for the shift simulation, written by scan_shift.py\n".format(
                "Shift cone of" if kept is not None else "Copy of", path))
            for name in names:
                module = modules[name]
                keep = kept[name] if kept is not None else None
                handle.write(module_text(library, texts[path], module, edits, keep))
                cells.update(instance.cell for instance in module.instances.values()
                             if keep is None or instance.name in keep)
        sources.append(target)
    return sources, cells


# ---------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------

RESULT = re.compile(r"^scan_shift: chain (\d+) length (\d+) parity (\d+) compared (\d+) "
                    r"mismatches (\d+) unknown (\d+) (PASS|FAIL)$")
CLOSING = re.compile(r"^scan_shift: (\d+) passed, (\d+) failed$")


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            process = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError("{} timed out after {} s, see {}".format(command[0], timeout, log))
    return process.returncode


def simulator_version():
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError("{} not found on PATH".format(tool))
    output = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout
    return output.splitlines()[0] if output else "unknown version"


def simulate(work, sources, cluster, expected, timeout):
    program = os.path.join(work, "scan_shift.vvp")
    command = ["iverilog", "-g2012", "-o", program, "-s", "scan_shift_tb"]
    if cluster:
        command.append("-DCLUSTER")
    command += [os.path.join(HERE, "scan_shift_tb.sv")] + sources
    compile_log = os.path.join(work, "compile.log")
    status = run(command, compile_log, timeout)
    with open(compile_log) as handle:
        compile_text = handle.read()
    if status != 0 or re.search(r"\berror\b|\bsorry\b|expects \d+ bits", compile_text, re.I):
        print(compile_text[-3000:])
        raise CheckError("iverilog failed with status {}, see {}".format(status, compile_log))

    longest = max(length for length, _ in expected.values())
    cycles = 2 * longest + 32
    mask = sum(1 << chain for chain in expected)
    command = ["vvp", "-n", program, "+cycles={}".format(cycles), "+chains={:02x}".format(mask)]
    for chain, (length, parity) in sorted(expected.items()):
        command += ["+length{}={}".format(chain, length), "+parity{}={}".format(chain, parity)]
    simulation_log = os.path.join(work, "simulation.log")
    status = run(command, simulation_log, timeout)
    with open(simulation_log) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line.startswith(TAG) and not RESULT.match(line) and not CLOSING.match(line):
            print(line)
    if status != 0:
        print("\n".join(lines[-20:]))
        raise CheckError("vvp exited with status {}, see {}".format(status, simulation_log))

    results = {}
    for line in lines:
        match = RESULT.match(line)
        if match:
            chain = int(match.group(1))
            if chain in results:
                raise CheckError("chain {} is reported twice in {}".format(chain, simulation_log))
            results[chain] = (int(match.group(2)), int(match.group(3)), int(match.group(4)),
                              int(match.group(5)), int(match.group(6)), match.group(7), cycles)
    if not any(CLOSING.match(line) for line in lines):
        raise CheckError("no closing line in {}".format(simulation_log))
    for chain, (length, parity) in expected.items():
        if chain not in results:
            raise CheckError("chain {} has no result in {}".format(chain, simulation_log))
        if results[chain][:2] != (length, parity):
            raise CheckError("chain {} was simulated as length {} parity {}, not {} {}".format(
                chain, results[chain][0], results[chain][1], length, parity))
    if set(results) != set(expected):
        raise CheckError("{} reports chains {}, not {}".format(
            simulation_log, sorted(results), sorted(expected)))
    return results


# ---------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan chain trace and shift simulation.")
    parser.add_argument("netlists", nargs="+",
                        help="the level's netlist first, then the netlists of the blocks it instantiates")
    parser.add_argument("--work", default="build/scan_shift/run", help="folder for the run's files")
    parser.add_argument("--cone", action="store_true",
                        help="simulate only the cells that can reach a scan_out, with D and ENA unknown")
    parser.add_argument("--break", dest="broken", type=int, metavar="CHAIN",
                        help="open a pin of the middle flop of CHAIN in a copy of the netlist")
    parser.add_argument("--break-pin", choices=("SI", "SE"), default="SI",
                        help="the pin that --break opens (SI by default)")
    parser.add_argument("--jobs", type=int, default=1,
                        help="with --cone, simulations run at once, each on its own share of the chains")
    parser.add_argument("--timeout", type=int, default=1200, help="limit for each tool run, in s")
    options = parser.parse_args()

    print("{} netlists {}".format(TAG, " ".join(options.netlists)))
    if options.broken is not None and not 0 <= options.broken < CHAINS:
        raise CheckError("--break takes a chain from 0 to {}".format(CHAINS - 1))
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    kit = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    os.makedirs(options.work, exist_ok=True)

    # Netlists
    modules = collections.OrderedDict()
    texts = {}
    owners = collections.defaultdict(list)
    for path in options.netlists:
        if not os.path.isfile(path):
            raise CheckError("netlist {} not found".format(path))
        before = set(modules)
        texts[path] = read_netlist(path, modules)
        owners[path] = [name for name in modules if name not in before]
    instantiated = {instance.cell for module in modules.values() for instance in module.instances.values()}
    tops = [name for name in owners[options.netlists[0]] if name not in instantiated]
    if len(tops) != 1:
        raise CheckError("{} holds {} top modules, not one".format(options.netlists[0], len(tops)))
    top = modules[tops[0]]
    if top.name not in ("prec_node", "prec_cluster"):
        raise CheckError("top module {} is neither prec_node nor prec_cluster".format(top.name))
    cluster = top.name == "prec_cluster"
    needed = {"scan_in": "input", "scan_out": "output", "scan_en": "input", "clk": "input"}
    if cluster:
        needed["scan_mode"] = "input"
    for port, direction in needed.items():
        if top.ports.get(port) != direction:
            raise CheckError("{} has no {} port {}".format(top.name, direction, port))
    for port in ("scan_in", "scan_out"):
        if top.ranges.get(port) != (CHAINS - 1, 0):
            raise CheckError("{} port {} is not [{}:0]".format(top.name, port, CHAINS - 1))

    library = Library(kit, modules)
    tracer = Tracer(library)

    # Bad input: one pin opened
    edits = {}
    if options.broken is not None:
        segment = tracer.trace(top, "scan_out[{}]".format(options.broken))
        flops = [stage for stage in segment.stages if stage.kind == "scan"]
        flops = [stage for stage in flops if stage.module == top.name] or flops
        if segment.error or not flops:
            raise CheckError("chain {} can't be broken: {}".format(
                options.broken, segment.error or "it holds no scan flop"))
        target = flops[len(flops) // 2]
        owner, name = modules[target.module], target.instance
        instance = owner.instances[name]
        instance.pins[options.break_pin] = []
        edits[(owner.name, name)] = {options.break_pin: ""}
        print("{} bad input: {} of {} ({}) in {} opened, chain {}".format(
            TAG, options.break_pin, name, instance.cell, owner.name, options.broken))
        tracer = Tracer(library)

    # Structural trace
    failures = []
    segments = {}
    for chain in range(CHAINS):
        segment = tracer.trace(top, "scan_out[{}]".format(chain))
        if segment.error is None and segment.end != "scan_in[{}]".format(chain):
            segment.error = "scan_out[{}] leads back to {}".format(chain, segment.end)
        segments[chain] = segment
        if segment.error:
            failures.append("chain {} trace: {}".format(chain, segment.error))

    # Coverage of every scan flop and block chain
    coverage = []
    levels = [top] + [modules[name] for name in sorted({instance.cell for instance in top.instances.values()
                                                         if instance.cell in modules})]
    for module in levels:
        owned = scan_flops(library, module)
        reached = collections.Counter()
        for (name, _), segment in tracer.cache.items():
            if name == module.name:
                reached.update(stage.instance for stage in segment.stages
                               if stage.module == name and stage.kind == "scan")
        coverage.append((module.name, len(owned), len(reached)))
        missing = sorted(owned - set(reached))
        if missing:
            failures.append("{}: {} of {} scan flops are on no chain, first {}".format(
                module.name, len(missing), len(owned), missing[0]))
        twice = sorted(name for name, count in reached.items() if count > 1)
        if twice:
            failures.append("{}: {} is on more than one chain".format(module.name, twice[0]))
    used = collections.Counter(
        (instance, output) for segment in segments.values() for instance, output, _ in segment.blocks)
    for instance in top.instances.values():
        if instance.cell not in modules:
            continue
        for chain in range(CHAINS):
            count = used[(instance.name, "scan_out[{}]".format(chain))]
            if count != 1:
                failures.append("{}/scan_out[{}] is on {} chains".format(instance.name, chain, count))

    # Simulation netlists, one set a group of chains
    if options.jobs < 1:
        raise CheckError("--jobs must be at least 1")
    jobs = options.jobs if options.cone else 1
    groups = [list(range(CHAINS))[index::jobs] for index in range(jobs)]
    runs = []
    for index, group in enumerate(groups):
        work = options.work if jobs == 1 else os.path.join(options.work, "group{}".format(index))
        os.makedirs(work, exist_ok=True)
        kept = shift_cone(library, tracer, top, group) if options.cone else None
        sources, cells = write_sources(library, options.netlists, texts, owners, modules, edits, kept, work)
        for cell in cells:
            library.outputs(cell)
        library_files = library.write({cell for cell in cells if cell not in modules}, work)
        if kept is not None:
            print("{} chains {}: shift cone of {} cells".format(
                TAG, " ".join(map(str, group)), cone_size(library, top, kept)))
        expected = {chain: (segments[chain].flops, segments[chain].parity) for chain in group}
        runs.append((work, library_files + sources, cluster, expected, options.timeout))

    # Shift
    version = simulator_version()
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        for future in [pool.submit(simulate, *arguments) for arguments in runs]:
            try:
                results.update(future.result())
            except CheckError as error:
                failures.append(str(error))

    # Report
    cycles = max([result[6] for result in results.values()] or [0])
    lines = ["{} {} {}, {} cycles of shift, {} simulation{} in {}".format(
        TAG, top.name, "shift cone" if options.cone else "full netlist", cycles, jobs,
        "s" if jobs > 1 else "", version)]
    lines.append("{:<6} {:>7} {:>8} {:>7} {:<6} {:<11} {:<6}".format(
        "chain", "length", "latches", "parity", "trace", "simulation", "result"))
    passed = 0
    for chain in range(CHAINS):
        segment = segments[chain]
        result = results.get(chain)
        trace_state = "FAIL" if segment.error else "PASS"
        simulation_state = result[5] if result else "ERROR"
        if result and simulation_state != "PASS":
            failures.append("chain {} simulation: {} mismatches, {} unknown of {} compared".format(
                chain, result[3], result[4], result[2]))
        verdict = "PASS" if trace_state == "PASS" and simulation_state == "PASS" else "FAIL"
        passed += verdict == "PASS"
        lines.append("{:<6} {:>7} {:>8} {:>7} {:<6} {:<11} {:<6}".format(
            chain, segment.flops, segment.count("latch"), segment.parity,
            trace_state, simulation_state, verdict))
    for name, owned, reached in coverage:
        lines.append("{} {} scan flops in {}, {} on chains".format(TAG, owned, name, reached))
    for failure in failures:
        lines.append("{} FAIL {}".format(TAG, failure))
    failed = CHAINS - passed
    if failures and failed == 0:
        failed = 1
    lines.append("{} {} passed, {} failed".format(TAG, passed, failed))
    report = "\n".join(lines)
    print(report)
    with open(os.path.join(options.work, "report.txt"), "w") as handle:
        handle.write(report + "\n")
    return 0 if not failures and failed == 0 else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print("{} ERROR {}".format(TAG, error))
        print("{} 0 passed, 1 failed".format(TAG))
        sys.exit(1)
