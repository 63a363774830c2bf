#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan chain trace and shift simulation
# ============================================================================

import argparse
import collections
import pathlib
import os
import re
import resource
import signal
import subprocess
import sys
import time

CHAIN_LIMIT     = 2000
MARKER_BITS     = 16
TAIL_BITS       = 64
SCAN_ENABLE     = "scan_en"
BENCH_TOP       = "scan_shift_tb"
KIT_PREFIX      = "asap7sc7p5t_"


class CheckError(Exception):
    pass


# ============================================================================
# Verilog reading
# ============================================================================

TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<based>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<punct>[()\[\]{}.,;:=\#])
  | (?P<other>\S)
""", re.X | re.S)

DIRECTIONS = ("input", "output", "inout")


def tokenize(text, path):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "skip":
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise CheckError(f"{path}:{line}: unexpected character {match.group()!r}")
        token = match.group()
        tokens.append(sys.intern(token.replace(" ", "") if kind == "based" else token))
    return tokens


class Module:
    def __init__(self, name):
        self.name      = name
        self.ports     = collections.OrderedDict()
        self.ranges    = {}
        self.instances = []
        self.assigns   = []

    def port_bits(self, port):
        return expand_name(port, self.ranges.get(port))


class Instance:
    __slots__ = ("master", "name", "pins")

    def __init__(self, master, name, pins):
        self.master = master
        self.name   = name
        self.pins   = pins


def expand_name(name, bounds):
    if bounds is None:
        return [name]
    msb, lsb = bounds
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(text):
    size, _, rest = text.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    if any(digit in "xz?" for digit in digits):
        raise CheckError(f"unknown constant {text}")
    value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
    width = int(size) if size else 32
    return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path   = path
        self.index  = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise CheckError(f"{self.path}: text ends early")
        if expected is not None and token != expected:
            raise CheckError(f"{self.path}: expected {expected!r}, found {token!r}")
        self.index += 1
        return token

    def bounds(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def names_until(self, stop):
        names = []
        while self.peek() != stop:
            token = self.take()
            if token != ",":
                names.append(token)
        return names

    # ---- expressions
    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        token = self.take()
        if "'" in token:
            return constant_bits(token)
        if token[0].isdigit():
            return constant_bits(f"32'd{token}")
        name = token.rstrip() if token.startswith("\\") else token
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                return expand_name(name, (high, low))
            self.take("]")
            return [sys.intern(f"{name}[{high}]")]
        return expand_name(name, module.ranges.get(name))

    # ---- modules
    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            raise CheckError(f"{self.path}: module {module.name} has parameters")
        self.take("(")
        ansi_direction = None
        ansi_bounds = None
        while self.peek() != ")":
            token = self.take()
            if token in DIRECTIONS:
                ansi_direction = token
                if self.peek() in ("wire", "logic", "reg"):
                    self.take()
                ansi_bounds = self.bounds()
            elif token == ",":
                continue
            elif token in ("wire", "logic", "reg"):
                ansi_bounds = self.bounds()
            else:
                module.ports[token] = ansi_direction
                if ansi_direction is not None:
                    module.ranges[token] = ansi_bounds
        self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in DIRECTIONS:
                if self.peek() in ("wire", "logic", "reg"):
                    self.take()
                bounds = self.bounds()
                for name in self.names_until(";"):
                    module.ports[name] = token
                    module.ranges[name] = bounds
                self.take(";")
            elif token in ("wire", "logic", "reg", "tri", "supply0", "supply1"):
                bounds = self.bounds()
                for name in self.names_until(";"):
                    if name not in module.ranges or module.ranges[name] is None:
                        module.ranges[name] = bounds
                self.take(";")
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise CheckError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                module.assigns += zip(left, right)
            else:
                self.instance(module, token)

    def instance(self, module, master):
        if self.peek() == "#":
            raise CheckError(f"{self.path}: instance of {master} has parameters")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            if self.peek() == ")":
                bits = []
            else:
                bits = self.expression(module)
            self.take(")")
            pins[pin] = bits
        self.take(")")
        self.take(";")
        module.instances.append(Instance(sys.intern(master), name, pins))


def read_netlist(path):
    text = pathlib.Path(path).read_text()
    parser = Parser(tokenize(text, path), path)
    modules = {}
    while parser.peek() is not None:
        token = parser.take()
        if token != "module":
            raise CheckError(f"{path}: expected a module, found {token!r}")
        module = parser.module()
        modules[module.name] = module
    return modules


# ============================================================================
# Cell models
# ============================================================================

MODEL_MODULE = re.compile(r"^\s*module\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)^\s*endmodule",
                          re.M | re.S)
DECLARATION  = re.compile(r"^\s*(input|output|inout)\b\s*(?:wire|logic|reg)?\s*"
                          r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
PRIMITIVE    = re.compile(r"^\s*(and|or|nand|nor|xor|xnor|not|buf|altos_\w+)\s*\(", re.M)


class Cell:
    def __init__(self, name, ports, ranges, polarity, path):
        self.name     = name
        self.ports    = ports
        self.ranges   = ranges
        self.polarity = polarity
        self.path     = path

    def inputs(self):
        return [port for port, direction in self.ports.items() if direction == "input"]

    def outputs(self):
        return [port for port, direction in self.ports.items() if direction == "output"]


def declare(text, ports, ranges, direction=None, bounds=None):
    declared = DECLARATION.match(text)
    if declared:
        direction = declared.group(1)
        bounds = (int(declared.group(2)), int(declared.group(3))) if declared.group(2) else None
        text = declared.group(4)
    for name in text.split(","):
        if name.strip() and direction is not None:
            ports[name.strip()] = direction
            ranges[name.strip()] = bounds
    return direction, bounds


# Only not and buf count as a chain element, so the polarity of a one-input
# cell comes from its own model and never from its name.
def read_models(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", pathlib.Path(path).read_text(), flags=re.S)
    cells = {}
    for match in MODEL_MODULE.finditer(text):
        name, header, body = match.group(1), match.group(2) or "", match.group(3)
        ports = collections.OrderedDict()
        ranges = {}
        if re.search(r"\b(input|output|inout)\b", header):
            direction, bounds = None, None
            for part in header.split(","):
                direction, bounds = declare(part, ports, ranges, direction, bounds)
        else:
            for port in header.split(","):
                if port.strip():
                    ports[port.strip()] = None
            for statement in body.split("specify")[0].split(";"):
                if DECLARATION.match(statement):
                    declare(statement, ports, ranges)
        if any(direction is None for direction in ports.values()):
            raise CheckError(f"{path}: ports of {name} without direction")
        gates = PRIMITIVE.findall(body.split("specify")[0])
        inputs = [port for port, direction in ports.items() if direction == "input"]
        polarity = None
        if gates in (["not"], ["buf"]) and len(inputs) == 1 and len(ports) == 2:
            polarity = 1 if gates == ["not"] else 0
        cells[name] = Cell(name, ports, ranges, polarity, str(path))
    return cells


def kit_name(master):
    return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master)


class Library:
    def __init__(self, model_dir, memory_files):
        self.cells = {}
        self.files = []
        kit = sorted(pathlib.Path(model_dir).glob(f"{KIT_PREFIX}*.v"))
        if not kit:
            raise CheckError(f"no cell models in {model_dir}")
        self.extra = [path for path in sorted(pathlib.Path(model_dir).glob("*.v")) if path not in kit]
        for path in kit + [pathlib.Path(path) for path in memory_files]:
            if not path.exists():
                raise CheckError(f"missing model file {path}")
            for name, cell in read_models(path).items():
                if name in self.cells:
                    raise CheckError(f"{name} defined in {self.cells[name].path} and {path}")
                self.cells[name] = cell
            self.files.append(str(path))
        self.aliases = {}
        self.blocks = {}

    # Cells that only the extra files define (fill, tap and decap) are taken
    # from them one file at a time, so that a second flop model never enters.
    def find(self, master):
        if master in self.blocks:
            return self.blocks[master]
        name = kit_name(master)
        if name not in self.cells:
            for path in self.extra:
                found = read_models(path)
                if name in found:
                    for other, cell in found.items():
                        if other in self.cells:
                            raise CheckError(f"{path} redefines {other}")
                        self.cells[other] = cell
                    self.files.append(str(path))
                    self.extra.remove(path)
                    break
            else:
                raise CheckError(f"no model for cell {master}")
        if name != master:
            self.aliases[master] = self.cells[name]
        return self.cells[name]


# ============================================================================
# Connectivity
# ============================================================================

def is_scan_flop(master):
    return master.startswith("SDFH")


def is_sequential(master):
    return re.match(r"(SDF|DFF|DHL|DLL|ASYNC)", master) is not None


def is_clock_gate(cell):
    return "GCLK" in cell.ports and "CLK" in cell.ports


class Graph:
    def __init__(self, module, library):
        self.module  = module
        self.library = library
        self.parent  = {}
        for left, right in module.assigns:
            self.union(left, right)

        self.port_of = {}
        self.inputs  = set()
        for port, direction in module.ports.items():
            if direction is None:
                raise CheckError(f"module {module.name} port {port} has no direction")
            for bit in module.port_bits(port):
                net = self.find(bit)
                self.port_of.setdefault(net, []).append(bit)
                if direction == "input":
                    self.inputs.add(net)

        self.drivers = {}
        self.loads   = collections.defaultdict(list)
        self.cells   = []
        self.pin_net = []
        for index, instance in enumerate(module.instances):
            cell = library.find(instance.master)
            self.cells.append(cell)
            nets = {}
            for pin, bits in instance.pins.items():
                if pin not in cell.ports:
                    raise CheckError(f"{instance.name}: {instance.master} has no pin {pin}")
                names = expand_name(pin, cell.ranges.get(pin))
                if bits and len(bits) != len(names):
                    raise CheckError(f"{instance.name}.{pin}: {len(bits)} bits for {len(names)}")
                for pin_bit, bit in zip(names, bits):
                    net = self.find(bit)
                    nets[pin_bit] = net
                    if cell.ports[pin] == "output":
                        if net in self.drivers:
                            raise CheckError(f"net {net} has two drivers in {module.name}")
                        self.drivers[net] = (index, pin_bit)
                    else:
                        self.loads[net].append((index, pin_bit))
            self.pin_net.append(nets)

    def find(self, net):
        root = net
        while root in self.parent:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def instance(self, index):
        return self.module.instances[index]

    # ---- backward through buffers, inverters and clock gates
    def source(self, net, through_gates):
        inverted = 0
        for _ in range(256):
            if net is None:
                return "open", None, inverted
            if net in self.inputs:
                return "port", self.port_of[net][0], inverted
            if net not in self.drivers:
                return "open", net, inverted
            index, _ = self.drivers[net]
            cell = self.cells[index]
            if through_gates and is_clock_gate(cell):
                net = self.pin_net[index].get("CLK")
            elif cell.polarity is not None:
                net = self.pin_net[index].get(cell.inputs()[0])
                inverted ^= cell.polarity
            else:
                return "cell", f"{self.instance(index).name} ({cell.name})", inverted
        return "open", net, inverted


# ============================================================================
# Chain trace
# ============================================================================

class Chain:
    def __init__(self, scan_in):
        self.scan_in   = scan_in
        self.scan_out  = None
        self.flops     = 0
        self.inverters = 0
        self.parity    = 0
        self.clocks    = set()
        self.segments  = []
        self.members   = []
        self.last      = scan_in


def read_chain_file(path):
    chains = collections.OrderedDict()
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[3].isdigit():
            raise CheckError(f"{path}:{number}: unparsed line {line!r}")
        scan_in, scan_out, clock, length = fields
        if scan_in in chains:
            raise CheckError(f"{path}:{number}: {scan_in} listed twice")
        chains[scan_in] = (scan_out, clock, int(length))
    if not chains:
        raise CheckError(f"{path}: no chains")
    return chains


class Level:
    def __init__(self, name, netlist, chain_file, library, blocks):
        modules = read_netlist(netlist)
        if name not in modules:
            raise CheckError(f"{netlist}: no module {name}")
        self.name       = name
        self.netlist    = netlist
        self.chain_file = chain_file
        self.listed     = read_chain_file(chain_file)
        self.blocks     = blocks
        self.module     = modules[name]
        library.blocks[name] = Cell(name, self.module.ports, self.module.ranges, None, netlist)
        self.graph      = Graph(self.module, library)
        self.chains     = collections.OrderedDict()
        for port in ("scan_in", "scan_out", SCAN_ENABLE):
            if port not in self.module.ports:
                raise CheckError(f"{netlist}: {name} has no port {port}")
        self.scan_outs  = set(self.module.port_bits("scan_out"))
        self.clock_memo = {}
        self.broken     = []

    def clock_of(self, net):
        if net not in self.clock_memo:
            self.clock_memo[net] = self.graph.source(net, True)
        kind, name, inverted = self.clock_memo[net]
        if kind == "open":
            raise CheckError(f"{self.name}: clock net {net} has no driver")
        if kind == "cell":
            raise CheckError(f"{self.name}: clock net {net} comes from logic at {name}")
        if inverted:
            raise CheckError(f"{self.name}: clock net {net} is inverted from {name}")
        return name

    # Forward from a net through buffers and inverters to every scan input,
    # block scan pin or scan output port that it reaches.
    def reach(self, net):
        graph = self.graph
        found = []
        queue = collections.deque([(net, 0)])
        seen = {net}
        while queue:
            current, inverted = queue.popleft()
            for port in graph.port_of.get(current, []):
                if port in self.scan_outs:
                    found.append((("out", port), inverted))
            for index, pin in graph.loads.get(current, []):
                cell = graph.cells[index]
                master = graph.instance(index).master
                if is_scan_flop(master) and pin == "SI":
                    found.append((("flop", index), inverted))
                elif master in self.blocks and pin in self.blocks[master].chains:
                    found.append((("block", index, pin), inverted))
                elif cell.polarity is not None:
                    output = graph.pin_net[index].get(cell.outputs()[0])
                    if output is not None and output not in seen:
                        seen.add(output)
                        queue.append((output, inverted ^ cell.polarity))
        return found

    def trace(self, scan_in):
        graph = self.graph
        chain = Chain(scan_in)
        self.broken.append(chain)
        net = graph.find(scan_in)
        visited = set()
        while True:
            found = self.reach(net)
            where = chain.last
            if not found:
                raise CheckError(f"{self.name} chain {scan_in}: {where} reaches no scan input "
                                 f"or scan output after {chain.flops} flops")
            if len(found) > 1:
                names = ", ".join(self.describe(item) for item, _ in found[:4])
                raise CheckError(f"{self.name} chain {scan_in}: {where} forks to {names}")
            (item, inverted), = found
            chain.inverters += inverted
            chain.parity ^= inverted
            if item[0] == "out":
                chain.scan_out = item[1]
                self.broken.remove(chain)
                return chain
            index = item[1]
            if index in visited:
                raise CheckError(f"{self.name} chain {scan_in}: loops back to "
                                 f"{graph.instance(index).name}")
            visited.add(index)
            instance = graph.instance(index)
            if item[0] == "flop":
                chain.flops += 1
                chain.parity ^= 1
                chain.members.append(instance.name)
                chain.last = instance.name
                chain.clocks.add(self.clock_of(graph.pin_net[index]["CLK"]))
                kind, enable, enable_inverted = graph.source(graph.pin_net[index].get("SE"), False)
                if kind != "port" or enable != SCAN_ENABLE or enable_inverted:
                    raise CheckError(f"{self.name}: scan enable of {instance.name} comes from {enable}")
                net = graph.pin_net[index].get("QN")
            else:
                block = self.blocks[instance.master]
                pin = item[2]
                inner = block.chains.get(pin)
                if inner is None:
                    raise CheckError(f"{self.name}: {instance.name}.{pin} starts no chain")
                chain.flops += inner.flops
                chain.inverters += inner.inverters
                chain.parity ^= inner.parity
                chain.segments.append((index, pin, inner))
                chain.last = f"{instance.name}.{inner.scan_out}"
                for clock in inner.clocks:
                    chain.clocks.add(self.clock_of(graph.pin_net[index][clock]))
                net = graph.pin_net[index].get(inner.scan_out)
            if net is None:
                raise CheckError(f"{self.name} chain {scan_in}: {chain.last} output is open")
            if chain.flops > CHAIN_LIMIT:
                raise CheckError(f"{self.name} chain {scan_in}: more than {CHAIN_LIMIT} flops")

    def describe(self, item):
        if item[0] == "out":
            return item[1]
        name = self.graph.instance(item[1]).name
        return f"{name}.{item[2]}" if item[0] == "block" else f"{name}.SI"

    def trace_all(self):
        problems = []
        for scan_in in self.module.port_bits("scan_in"):
            try:
                self.chains[scan_in] = self.trace(scan_in)
            except CheckError as error:
                problems.append(str(error))
        problems += self.compare()
        return problems

    # ---- against the chain file
    def compare(self):
        problems = []
        ends = collections.Counter(chain.scan_out for chain in self.chains.values())
        for port, count in ends.items():
            if count > 1:
                problems.append(f"{self.name}: {port} ends {count} chains")
        for port in sorted(self.scan_outs - set(ends)):
            problems.append(f"{self.name}: {port} ends no chain")
        for scan_in in self.listed:
            if scan_in not in self.chains:
                problems.append(f"{self.name}: listed chain {scan_in} was not traced")
        for scan_in, chain in self.chains.items():
            if len(chain.clocks) > 1:
                problems.append(f"{self.name} chain {scan_in}: mixes clocks {sorted(chain.clocks)}")
            listed, reason = self.listed.get(scan_in), None
            if listed is None:
                listed, reason = self.block_listing(chain)
            if listed is None:
                problems.append(f"{self.name} chain {scan_in}: {reason}")
                continue
            scan_out, clock, length = listed
            if chain.scan_out != scan_out:
                problems.append(f"{self.name} chain {scan_in}: ends at {chain.scan_out}, listed {scan_out}")
            if chain.flops != length:
                problems.append(f"{self.name} chain {scan_in}: {chain.flops} flops, listed {length}")
            if chain.clocks and chain.clocks != {clock}:
                problems.append(f"{self.name} chain {scan_in}: clock {sorted(chain.clocks)}, listed {clock}")
        return problems

    # A chain left out of the file passes through exactly one block chain,
    # and top chain 10p+c is chain c of partition p.
    def block_listing(self, chain):
        if len(chain.segments) != 1 or chain.flops != chain.segments[0][2].flops:
            return None, f"neither in {self.chain_file} nor one block chain alone"
        index, pin, inner = chain.segments[0]
        instance = self.graph.instance(index)
        block = self.blocks[instance.master]
        scan_out, clock, length = block.listed[pin]
        part = re.search(r"(\d+)$", instance.name)
        number = bit_index(chain.scan_in)
        if part is None or number != int(part.group(1)) * len(block.listed) + bit_index(pin):
            return None, f"enters {instance.name}.{pin}, which is not chain {number} of the top"
        top_out = re.sub(r"\[\d+\]", f"[{number}]", scan_out)
        return (top_out, self.clock_of(self.graph.pin_net[index][clock]), length), None

    # ---- full scan and gates
    def off_chain(self):
        on_chain = set()
        for chain in list(self.chains.values()) + self.broken:
            on_chain.update(chain.members)
        return [instance.name for instance in self.module.instances
                if is_sequential(instance.master) and instance.name not in on_chain]

    def gates(self):
        total = 0
        from_scan = 0
        for index, cell in enumerate(self.graph.cells):
            if is_clock_gate(cell):
                total += 1
                kind, source, inverted = self.graph.source(self.graph.pin_net[index].get("SE"), False)
                if kind == "port" and source == SCAN_ENABLE and not inverted:
                    from_scan += 1
        return total, from_scan


# ============================================================================
# Bench
# ============================================================================

def write_aliases(path, library):
    lines = ["// generated by scripts/scan_shift.py", "// LVT and SLVT cells mapped onto the RVT models", ""]
    for master in sorted(library.aliases):
        cell = library.aliases[master]
        ports = list(cell.ports)
        lines.append(f"module {master} ({', '.join(ports)});")
        for port in ports:
            bounds = cell.ranges.get(port)
            width = f" [{bounds[0]}:{bounds[1]}]" if bounds else ""
            lines.append(f"  {cell.ports[port]}{width} {port};")
        if ports:
            connections = ", ".join(f".{port}({port})" for port in ports)
            lines.append(f"  {cell.name} u_cell ({connections});")
        lines.append("endmodule")
        lines.append("")
    path.write_text("\n".join(lines))


def write_bench(path, level, chains, clocks, cycles):
    module = level.module
    lines = [
        "// generated by scripts/scan_shift.py",
        "`timescale 1ns/1ps",
        f"module {BENCH_TOP};",
        "",
    ]
    for port, direction in module.ports.items():
        bounds = module.ranges.get(port)
        width = f" [{bounds[0]}:{bounds[1]}]" if bounds else ""
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind}{width} {port};")
    connections = ",\n".join(f"    .{port}({port})" for port in module.ports)
    lines += ["", f"  {level.name} dut (", connections, "  );", ""]

    count = len(chains)
    lengths = ", ".join(str(chain.flops) for chain in chains)
    parities = ", ".join(f"1'b{chain.parity}" for chain in chains)
    lines += [
        f"  localparam int CHAINS = {count};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"  localparam bit PARITY [CHAINS] = '{{{parities}}};",
        "",
        "  int checked [CHAINS];",
        "  int misses  [CHAINS];",
        "  int first   [CHAINS];",
        "",
        "  // marker 1101, chain number, 0100, then 0011 repeated",
        "  function automatic logic pattern(int chain, int step);",
        "    logic [15:0] marker;",
        "    marker = {4'b1101, chain[7:0], 4'b0100};",
        f"    if (step < {MARKER_BITS})",
        f"      return marker[{MARKER_BITS - 1} - step];",
        "    return step[1];",
        "  endfunction",
        "",
        "  task automatic drive(int step);",
    ]
    for index, chain in enumerate(chains):
        lines.append(f"    {chain.scan_in} = pattern({index}, step);")
    lines += ["  endtask", "", "  function automatic logic observe(int chain);", "    case (chain)"]
    for index, chain in enumerate(chains):
        lines.append(f"      {index}: return {chain.scan_out};")
    lines += ["      default: return 1'bx;", "    endcase", "  endfunction", ""]

    lines.append("  // clocks")
    for clock in clocks:
        lines.append(f"  always #5 {clock} = ~{clock};")

    lines += ["", "  // shift", "  initial begin"]
    for port, direction in module.ports.items():
        if direction == "input":
            lines.append(f"    {port} = '0;")
    lines += [
        f"    {SCAN_ENABLE} = 1'b1;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      checked[chain] = 0;",
        "      misses[chain] = 0;",
        "      first[chain] = -1;",
        "    end",
        "    for (int step = 0; step < CYCLES; step++) begin",
        "      drive(step);",
        f"      @(posedge {clocks[0]});",
        f"      @(negedge {clocks[0]});",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (step >= LENGTH[chain] - 1) begin",
        "          checked[chain]++;",
        "          if (observe(chain) !== (pattern(chain, step - LENGTH[chain] + 1) ^ PARITY[chain])) begin",
        "            misses[chain]++;",
        "            if (first[chain] < 0)",
        "              first[chain] = step;",
        "          end",
        "        end",
        "      end",
        "    end",
        "    report();",
        "    $finish;",
        "  end",
        "",
        "  task automatic report();",
        "    int total;",
        "    total = 0;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      $display(\"CHAIN %0d checked %0d misses %0d first %0d\", chain, checked[chain], misses[chain], first[chain]);",
        "      total += misses[chain];",
        "    end",
        "    if (total == 0)",
        "      $display(\"SCAN SHIFT PASS chains %0d cycles %0d\", CHAINS, CYCLES);",
        "    else",
        "      $display(\"SCAN SHIFT FAIL chains %0d cycles %0d misses %0d\", CHAINS, CYCLES, total);",
        "  endtask",
        "",
        "endmodule",
        "",
    ]
    pathlib.Path(path).write_text("\n".join(lines))


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def chain_order(chain):
    return bit_index(chain.scan_in)


# ============================================================================
# Simulation
# ============================================================================

def simulate(command, log, timeout):
    start = time.monotonic()
    with open(log, "w") as output:
        process = subprocess.Popen(["bash", "-c", command], stdout=output,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            process.send_signal(signal.SIGKILL)
            try:
                os.killpg(process.pid, signal.SIGKILL)
            except ProcessLookupError:
                pass
            process.wait()
            status = None
    runtime = time.monotonic() - start
    peak = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024 / 1024
    return status, runtime, peak


def judge(log, chains, cycles):
    text = pathlib.Path(log).read_text(errors="replace")
    problems = []
    results = {}
    for match in re.finditer(r"^CHAIN (\d+) checked (\d+) misses (\d+) first (-?\d+)\s*$", text, re.M):
        results[int(match.group(1))] = tuple(int(group) for group in match.groups()[1:])
    finals = re.findall(r"^SCAN SHIFT (PASS|FAIL)\b.*$", text, re.M)
    if len(finals) != 1:
        problems.append(f"bench printed {len(finals)} result lines")
    elif finals[0] != "PASS":
        problems.append("bench reports FAIL")
    for index, chain in enumerate(chains):
        if index not in results:
            problems.append(f"bench gave no result for chain {chain.scan_in}")
            continue
        checked, misses, first = results[index]
        if checked != cycles - chain.flops + 1:
            problems.append(f"chain {chain.scan_in}: {checked} bits checked, expected {cycles - chain.flops + 1}")
        if misses:
            problems.append(f"chain {chain.scan_in}: {misses} misses, first at cycle {first}")
    return results, problems


# ============================================================================
# Report
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="NAME:NETLIST:CHAINS")
    parser.add_argument("--models", required=True)
    parser.add_argument("--memory", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--sim-options", default="")
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--timeout", type=int, default=5400)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    work = out / "scan_shift"
    work.mkdir(parents=True, exist_ok=True)
    report_path = out / "scan_shift.txt"
    report = [f"scan shift: {args.level}", ""]
    problems = []
    started = time.monotonic()

    def finish(verdict):
        report.append("")
        for problem in problems[:200]:
            report.append(f"miss: {problem}")
        if len(problems) > 200:
            report.append(f"miss: {len(problems) - 200} more")
        report.append(f"result       {verdict}")
        report_path.write_text("\n".join(report) + "\n")
        print("\n".join(report))
        return 0 if verdict == "PASS" else 1

    # ---- trace
    try:
        library = Library(args.models, args.memory)
        blocks = {}
        for entry in args.block:
            name, netlist, chain_file = entry.split(":")
            for path in (netlist, chain_file):
                if not pathlib.Path(path).exists():
                    raise CheckError(f"missing file {path}")
            block = Level(name, netlist, chain_file, library, {})
            problems += block.trace_all()
            blocks[name] = block
            report.append(f"block        {name} {netlist} {chain_file}")
        for path in (args.netlist, args.chains):
            if not pathlib.Path(path).exists():
                raise CheckError(f"missing file {path}")
        level = Level(args.level, args.netlist, args.chains, library, blocks)
        problems += level.trace_all()
    except CheckError as error:
        problems.append(f"trace: {error}")
        return finish("FAIL")
    except Exception as error:
        problems.append(f"trace stopped by {type(error).__name__}: {error}")
        return finish("FAIL")

    report += [f"netlist      {args.netlist}", f"chain file   {args.chains}",
               f"trace time   {time.monotonic() - started:.0f} s", ""]
    chains = sorted(level.chains.values(), key=chain_order)
    report.append(f"{'scan_in':<14} {'scan_out':<14} {'clock':<8} {'flops':>6} {'inverters':>10} {'parity':>7}")
    for chain in chains:
        clock = ",".join(sorted(chain.clocks)) or "-"
        report.append(f"{chain.scan_in:<14} {chain.scan_out or '-':<14} {clock:<8} "
                      f"{chain.flops:>6} {chain.inverters:>10} {'odd' if chain.parity else 'even':>7}")
    report.append("")
    report.append(f"chains       {len(chains)}")
    report.append(f"scan flops   {sum(chain.flops for chain in chains)}")

    off = level.off_chain()
    for block in blocks.values():
        off += [f"{block.name}/{name}" for name in block.off_chain()]
    report.append(f"off chains   {len(off)}")
    if off:
        problems.append(f"{len(off)} flops on no chain, first {off[0]}")
    for item in [level] + list(blocks.values()):
        total, from_scan = item.gates()
        report.append(f"clock gates  {item.name}: {total}, enabled by {SCAN_ENABLE}: {from_scan}")
    if problems:
        report.append("trace        FAIL")
        return finish("FAIL")
    report.append("trace        PASS")

    # ---- bench and simulation
    clocks = sorted({clock for chain in chains for clock in chain.clocks})
    cycles = max(chain.flops for chain in chains) + TAIL_BITS
    bench = work / f"{BENCH_TOP}.sv"
    aliases = work / "cells.v"
    file_list = work / "files.f"
    write_aliases(aliases, library)
    write_bench(bench, level, chains, clocks, cycles)
    netlists = [block.netlist for block in blocks.values()] + [args.netlist]
    entries = args.sim_options.split() + library.files + [str(aliases)] + netlists + [str(bench)]
    file_list.write_text("\n".join(entries) + "\n")
    if str(file_list) not in args.simulate:
        problems.append(f"the simulation command does not read {file_list}")
        return finish("FAIL")

    log = work / "sim.log"
    status, runtime, peak = simulate(args.simulate, log, args.timeout)
    report.append(f"stimulus     {SCAN_ENABLE} 1, {' and '.join(clocks)} in phase at 10 ns, every other input 0")
    report.append(f"simulation   {args.simulate}")
    report.append(f"sim log      {log}")
    report.append(f"cycles       {cycles}")
    report.append(f"runtime      {runtime:.0f} s")
    report.append(f"peak memory  {peak:.2f} GB")
    if status is None:
        problems.append(f"simulation timed out after {args.timeout} s")
    elif status != 0:
        problems.append(f"simulation exited with {status}")
    results, misses = judge(log, chains, cycles)
    problems += misses
    checked = sum(result[0] for result in results.values())
    report.append(f"bits checked {checked}")
    report.append(f"simulation   {'FAIL' if problems else 'PASS'}")
    return finish("FAIL" if problems else "PASS")


if __name__ == "__main__":
    sys.exit(main())
