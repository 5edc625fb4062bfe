#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_DIR = FLOW_HOME / "platforms/asap7/verilog/stdcell"
MACRO_MODELS = PROJECT / "rtl/models"
PARTITION = "rq_plane"

# Cells that the chain tracer passes through
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")
PLAIN_SEQUENTIAL = re.compile(r"^(DFF|DHL|DLL|SDFL)\w*_ASAP7_75t_\w+$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")

# Delay on every flop output (ns), so that a flop behind a deeper clock
# buffer tree still samples its neighbour's old value in a zero-delay run
CLOCK_TO_Q = 0.02

PERIOD = 10
SAMPLE = 4
MARGIN = 64


class NetlistError(Exception):
    pass


def fail(message):
    print(f"scan-shift: FAIL: {message}", flush=True)
    sys.exit(1)


def report(message):
    print(f"scan-shift: {message}", flush=True)


# Structural Verilog

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=#])
""", re.X | re.S)


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"unexpected text at offset {position}: {text[position:position + 40]!r}")
        kind = match.lastgroup
        if kind != "space":
            value = match.group(kind)
            if kind == "escaped":
                kind, value = "name", value[1:]
            tokens.append((kind, value, match.start(), match.end()))
        position = match.end()
    return tokens


def escape(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.span = None
        self.pins = {}


class Parser:
    def __init__(self, text):
        self.text = text
        self.tokens = tokenize(text)
        self.index = 0

    def peek(self):
        if self.index < len(self.tokens):
            return self.tokens[self.index]
        return ("end", "", len(self.text), len(self.text))

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            raise NetlistError(f"expected '{value}' near {self.text[token[2]:token[2] + 60]!r}")
        self.index += 1
        return token

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.peek()[1] != "module":
                raise NetlistError(f"expected a module near {self.text[self.peek()[2]:self.peek()[2] + 60]!r}")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        self.take("(")
        while self.peek()[1] != ")":
            token = self.take()
            if token[1] != ",":
                module.port_order.append(token[1])
        self.take(")")
        self.take(";")
        while self.peek()[1] != "endmodule":
            self.statement(module)
        self.take("endmodule")
        return module

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def statement(self, module):
        keyword = self.peek()[1]
        if keyword in ("input", "output", "inout", "wire"):
            self.take()
            bus = self.range() if self.peek()[1] == "[" else None
            while True:
                name = self.take()[1]
                if bus:
                    module.ranges[name] = bus
                if keyword != "wire":
                    module.ports[name] = keyword
                if self.peek()[1] != ",":
                    break
                self.take(",")
            self.take(";")
        elif keyword == "assign":
            self.take()
            left = self.expression()
            self.take("=")
            right = self.expression()
            self.take(";")
            module.assigns.append((left, right))
        else:
            start = self.peek()[2]
            cell = self.take()[1]
            if self.peek()[1] == "#":
                raise NetlistError(f"parameterized instance of {cell} is not supported")
            instance = Instance(cell, self.take()[1])
            self.take("(")
            while self.peek()[1] != ")":
                self.take(".")
                pin = self.take()[1]
                self.take("(")
                instance.pins[pin] = self.expression() if self.peek()[1] != ")" else []
                self.take(")")
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
            end = self.take(";")[3]
            instance.span = (start, end)
            if instance.name in module.instances:
                raise NetlistError(f"instance {instance.name} appears twice in {module.name}")
            module.instances[instance.name] = instance

    # An expression as a list of bit names, most significant first. Constants
    # are kept as '1'b0' or '1'b1' bits.
    def expression(self):
        token = self.peek()
        if token[1] == "{":
            self.take()
            bits = []
            while self.peek()[1] != "}":
                bits.extend(self.expression())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take("}")
            return bits
        if token[0] == "number":
            return constant_bits(self.take()[1])
        name = self.take()[1]
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                lsb = int(self.take()[1])
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{name}[{msb}]"]
        return [name]


def constant_bits(text):
    if "'" not in text:
        raise NetlistError(f"unsized constant {text} in a connection")
    width, value = text.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value[1:] if value[0] not in "sS" else value[2:]
    if base != "b":
        number = int(digits.replace("_", ""), {"h": 16, "d": 10, "o": 8}[base])
        digits = format(number, "b")
    digits = digits.replace("_", "").rjust(int(width), "0")[-int(width):]
    return [f"1'b{bit}" for bit in digits]


def read_netlist(path):
    try:
        return Parser(Path(path).read_text()).modules()
    except NetlistError as error:
        raise NetlistError(f"{path}: {error}")


# Cell models

def model_sources():
    sources = {}
    primitives = {}
    for path in sorted(CELL_DIR.glob("asap7sc7p5t_*.v")):
        text = path.read_text()
        for match in re.finditer(r"^primitive (\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module (\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
            sources.setdefault(match.group(1), match.group(0))
    if not sources or not primitives:
        raise NetlistError(f"no ASAP7 cell models found in {CELL_DIR}")
    return sources, primitives


def write_cell_models(cells, path):
    """Write models of the given ASAP7 cells, any threshold flavor, from the
    kit's RVT models. Returns the pin directions of each cell."""
    sources, primitives = model_sources()
    texts = []
    directions = {}
    missing = []
    for cell in sorted(cells):
        match = re.fullmatch(r"(\w+)_ASAP7_75t_(R|L|SL|SRAM)", cell)
        base = match.group(1) if match else None
        if base not in sources:
            if PHYSICAL.match(cell):
                texts.append(f"module {cell};\nendmodule\n")
                directions[cell] = {}
                continue
            missing.append(cell)
            continue
        text = sources[base].replace(f"{base}_ASAP7_75t_R", cell, 1)

        # Drop the timing checks and the gates that only they read, which
        # take most of the run time. Their delayed copies of the inputs are
        # then the inputs themselves.
        text, count = re.subn(r"\t// Timing.*?endspecify\n", "", text, flags=re.S)
        if count != 1:
            raise NetlistError(f"no single timing section in the model of {cell}")
        text = re.sub(r"^\s*wire delayed_[^;]*;\n", "", text, flags=re.M).replace("delayed_", "")
        if "altos_dff" in text:
            text, count = re.subn(r"^(\s*)buf \((QN?), ", rf"\1buf #({CLOCK_TO_Q}) (\2, ", text, flags=re.M)
            if count != 1:
                raise NetlistError(f"no single output buffer in the model of {cell}")
        texts.append("`celldefine\n" + text + "\n`endcelldefine\n")
        directions[cell] = pin_directions(text)
    if missing:
        raise NetlistError(f"no model for {', '.join(missing)}")
    body = "\n".join(primitives.values()) + "\n" + "\n".join(texts)
    Path(path).write_text(f"// ASAP7 cell models, generated by scripts/scan_shift.py from {CELL_DIR}\n"
                          "`timescale 1ns/10ps\n" + body)
    return directions


def pin_directions(text):
    directions = {}
    body = text.split("specify")[0]
    for keyword, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
        for name in names.split(","):
            directions[name.strip()] = keyword
    return directions


def macro_pin_directions(text):
    return {name: keyword for keyword, name in
            re.findall(r"\b(input|output)\s+logic\s+(?:\[[^\]]*\]\s*)?(\w+)", text)}


# Connectivity

class Design:
    """A netlist's modules, with the nets of each module joined by its assigns"""

    def __init__(self, modules, top, cell_directions):
        self.modules = modules
        self.top = top
        self.directions = dict(cell_directions)
        for name, module in modules.items():
            self.directions[name] = dict(module.ports)
        self.alias = {}
        self.loads = {}
        self.drivers = {}
        for module in modules.values():
            self.connect(module)

    def root(self, module, bit):
        key = (module.name, bit)
        while self.alias.get(key, key) != key:
            key = self.alias[key]
        return key[1]

    def connect(self, module):
        for left, right in module.assigns:
            if len(left) != len(right):
                raise NetlistError(f"assign of unequal widths in {module.name}")
            for target, source in zip(left, right):
                a = (module.name, self.root(module, target))
                b = (module.name, self.root(module, source))
                if a != b:
                    self.alias[a] = b
        loads = {}
        drivers = {}
        for instance in module.instances.values():
            pins = self.directions.get(instance.cell)
            if pins is None:
                raise NetlistError(f"no model or module for {instance.cell} ({instance.name})")
            for pin, bits in instance.pins.items():
                if pin not in pins:
                    raise NetlistError(f"{instance.cell} has no pin {pin} ({instance.name})")
                if instance.cell in self.modules and bits:
                    width = len(self.modules[instance.cell].bits(pin))
                    if len(bits) != width:
                        raise NetlistError(f"{instance.name}.{pin} connects {len(bits)} bits to {width}")
                for index, bit in enumerate(bits):
                    net = self.root(module, bit)
                    entry = (instance.name, pin, index)
                    if pins[pin] == "output":
                        drivers.setdefault(net, []).append(entry)
                    else:
                        loads.setdefault(net, []).append(entry)
        for port, direction in module.ports.items():
            for index, bit in enumerate(module.bits(port)):
                net = self.root(module, bit)
                if direction == "input":
                    drivers.setdefault(net, []).append((None, port, index))
                else:
                    loads.setdefault(net, []).append((None, port, index))
        shorted = [net for net, entries in drivers.items() if len(entries) > 1 and not net.startswith("1'b")]
        if shorted:
            names = "; ".join(f"{net} by " + ", ".join(f"{name or 'port'}/{pin}" for name, pin, _ in drivers[net])
                              for net in shorted[:3])
            raise NetlistError(f"{len(shorted)} nets of {module.name} have more than one driver: {names}")
        self.loads[module.name] = loads
        self.drivers[module.name] = drivers

    def net_of(self, module_name, instance_name, pin, index=0):
        module = self.modules[module_name]
        bits = module.instances[instance_name].pins.get(pin, [])
        if not bits:
            return None
        return self.root(module, bits[index])

    def port_net(self, module_name, port, index):
        module = self.modules[module_name]
        return self.root(module, module.bits(port)[index])


class Flop:
    def __init__(self, path, instance, inverters):
        self.path = path
        self.instance = instance
        self.inverters = inverters

    def reference(self):
        return ".".join(["dut"] + [escape(part) for part in self.path] + [escape(self.instance.name)])

    def label(self):
        return "/".join(self.path + [self.instance.name])


class Chain:
    def __init__(self, index, flops, inverters_out, clock):
        self.index = index
        self.flops = flops
        self.inverters_out = inverters_out
        self.clock = clock

    @property
    def length(self):
        return len(self.flops)

    @property
    def parity(self):
        return (self.length + sum(f.inverters for f in self.flops) + self.inverters_out) % 2


def module_at(design, path):
    module = design.top
    for name in path:
        module = design.modules[module].instances[name].cell
    return module


def next_targets(design, path, net):
    """Search forward from a net through buffers, inverters and module ports.
    Returns the scan inputs and top-level outputs reached, with the inverters
    passed on the way."""
    targets = []
    pending = [(path, net, 0)]
    seen = set()
    while pending:
        path, net, inverters = pending.pop()
        if (tuple(path), net) in seen:
            continue
        seen.add((tuple(path), net))
        module_name = module_at(design, path)
        module = design.modules[module_name]
        for instance_name, pin, index in design.loads[module_name].get(net, []):
            if instance_name is None:
                if not path:
                    if pin == "scan_out":
                        targets.append(("port", path, module.bits(pin)[index], inverters))
                    continue
                parent = path[:-1]
                parent_module = module_at(design, parent)
                outer = design.net_of(parent_module, path[-1], pin, index)
                if outer is not None:
                    pending.append((parent, outer, inverters))
                continue
            instance = module.instances[instance_name]
            if instance.cell in design.modules:
                inner = design.port_net(instance.cell, pin, index)
                pending.append((path + [instance_name], inner, inverters))
            elif SCAN_FLOP.match(instance.cell) and pin == "SI":
                targets.append(("flop", path, instance, inverters))
            elif BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
                out = design.net_of(module_name, instance_name, "Y")
                if out is not None:
                    pending.append((path, out, inverters + (1 if INVERTER.match(instance.cell) else 0)))
    return targets


def clock_source(design, path, instance):
    """Trace a flop's clock pin back to a top-level port through the clock
    tree, clock gates and module ports. Returns the port and the number of
    inversions."""
    module_name = module_at(design, path)
    net = design.net_of(module_name, instance.name, "CLK")
    inversions = 0
    for _ in range(256):
        if net is None:
            return None, inversions
        drivers = design.drivers[module_name].get(net, [])
        if len(drivers) != 1:
            return None, inversions
        driver_name, pin, index = drivers[0]
        module = design.modules[module_name]
        if driver_name is None:
            if not path:
                return pin, inversions
            parent_module = module_at(design, path[:-1])
            net = design.net_of(parent_module, path[-1], pin, index)
            path = path[:-1]
            module_name = parent_module
            continue
        driver = module.instances[driver_name]
        if driver.cell in design.modules:
            path = path + [driver_name]
            module_name = driver.cell
            net = design.port_net(driver.cell, pin, index)
            continue
        if CLOCK_GATE.match(driver.cell):
            net = design.net_of(module_name, driver_name, "CLK")
        elif BUFFER.match(driver.cell) or INVERTER.match(driver.cell):
            inversions += 1 if INVERTER.match(driver.cell) else 0
            net = design.net_of(module_name, driver_name, "A")
        else:
            return None, inversions
    return None, inversions


def trace_chains(design):
    top = design.modules[design.top]
    if "scan_in" not in top.ports or "scan_out" not in top.ports:
        raise NetlistError(f"{design.top} has no scan_in and scan_out ports")
    chains = []
    for bit in top.bits("scan_in"):
        chain_index = int(re.search(r"\[(\d+)\]", bit).group(1)) if "[" in bit else 0
        start = design.root(top, bit)
        flops = []
        names = set()
        path, net = [], start
        while True:
            targets = next_targets(design, path, net)
            if len(targets) != 1:
                where = "/".join(path + [net])
                found = ", ".join(t[2] if t[0] == "port" else t[2].name for t in targets) or "nothing"
                raise NetlistError(f"chain {bit}: after {len(flops)} flops, net {where} reaches {found}")
            kind, path, target, inverters = targets[0]
            if kind == "port":
                if target != f"scan_out[{chain_index}]":
                    raise NetlistError(f"chain {bit} ends on {target}")
                break
            key = tuple(path + [target.name])
            if key in names:
                raise NetlistError(f"chain {bit} passes {'/'.join(key)} twice")
            names.add(key)
            flops.append(Flop(list(path), target, inverters))
            net = design.net_of(module_at(design, path), target.name, "QN")
            if net is None:
                raise NetlistError(f"chain {bit}: {flops[-1].label()} has no QN net")
        if not flops:
            raise NetlistError(f"chain {bit} holds no flop")

        # Every flop of a chain must share one clock port, on its rising edge
        clocks = set()
        for flop in flops:
            port, inversions = clock_source(design, flop.path, flop.instance)
            if port is None:
                raise NetlistError(f"chain {bit}: no clock port found for {flop.label()}")
            if inversions % 2:
                raise NetlistError(f"chain {bit}: {flop.label()} is clocked by an inverted {port}")
            clocks.add(port)
        if len(clocks) != 1:
            raise NetlistError(f"chain {bit} mixes clocks {', '.join(sorted(clocks))}")
        chains.append(Chain(chain_index, flops, inverters, clocks.pop()))
    return sorted(chains, key=lambda chain: chain.index)


def instance_paths(design, module_name=None, path=()):
    module_name = module_name or design.top
    yield path, module_name
    for instance in design.modules[module_name].instances.values():
        if instance.cell in design.modules:
            yield from instance_paths(design, instance.cell, path + (instance.name,))


def scan_cone(design):
    """Cells in the fan-in of every flop's SI, SE and CLK pins, every clock
    gate's SE and CLK pins and the top's scan outputs, by module"""
    kept = {name: set() for name in design.modules}
    pending = []
    for path, module_name in instance_paths(design):
        module = design.modules[module_name]
        for instance in module.instances.values():
            if SCAN_FLOP.match(instance.cell):
                pins = ("SI", "SE", "CLK")
            elif CLOCK_GATE.match(instance.cell):
                pins = ("SE", "CLK")
            else:
                continue
            kept[module_name].add(instance.name)
            for pin in pins:
                net = design.net_of(module_name, instance.name, pin)
                if net is not None:
                    pending.append((path, net))
    top = design.modules[design.top]
    pending += [((), design.root(top, bit)) for bit in top.bits("scan_out")]

    seen = set()
    while pending:
        path, net = pending.pop()
        if (path, net) in seen:
            continue
        seen.add((path, net))
        module_name = module_at(design, path)
        module = design.modules[module_name]
        if net not in design.drivers[module_name] and not net.startswith("1'b"):
            raise NetlistError(f"net {'/'.join(path + (net,))} in the scan cone has no driver")
        for driver_name, pin, index in design.drivers[module_name].get(net, []):
            if driver_name is None:
                if path:
                    outer = design.net_of(module_at(design, path[:-1]), path[-1], pin, index)
                    if outer is not None:
                        pending.append((path[:-1], outer))
                continue
            instance = module.instances[driver_name]
            if instance.cell in design.modules:
                pending.append((path + (driver_name,), design.port_net(instance.cell, pin, index)))
                continue
            if driver_name in kept[module_name] and (SCAN_FLOP.match(instance.cell) or CLOCK_GATE.match(instance.cell)):
                continue
            kept[module_name].add(driver_name)
            for input_pin, direction in design.directions[instance.cell].items():
                if direction == "input":
                    for bit_index, _ in enumerate(instance.pins.get(input_pin, [])):
                        pending.append((path, design.net_of(module_name, driver_name, input_pin, bit_index)))
    return kept


def count_flops(design, module_name=None, path=()):
    module_name = module_name or design.top
    scan, other = [], []
    for instance in design.modules[module_name].instances.values():
        if instance.cell in design.modules:
            inner_scan, inner_other = count_flops(design, instance.cell, path + (instance.name,))
            scan += inner_scan
            other += inner_other
        elif SCAN_FLOP.match(instance.cell):
            scan.append(path + (instance.name,))
        elif PLAIN_SEQUENTIAL.match(instance.cell):
            other.append(path + (instance.name,))
    return scan, other


# Patterns

def stream(length, seed):
    """A walking one, a walking zero, an alternating run and then PRBS-15"""
    bits = [0] * 32
    bits[5] = 1
    bits += [1] * 32
    bits[32 + 9] = 0
    bits += [i % 2 for i in range(64)]
    state = 0x7FFF ^ seed
    while len(bits) < length:
        feedback = ((state >> 14) ^ (state >> 13)) & 1
        state = ((state << 1) | feedback) & 0x7FFF
        bits.append(feedback)
    return bits[:length]


# Faults

def connection(statement, pin):
    match = re.search(rf"\.{pin}\s*\(([^()]*)\)", statement)
    if not match:
        raise NetlistError(f"no {pin} connection in {statement[:60]!r}")
    return match


def fault_edits(fault, chain, stimulus, snapshot, text):
    """Statements that break chain 0 of the level's own netlist: 'cut' opens
    one SI pin, 'swap' exchanges two neighbours that hold different bits at
    the snapshot"""
    expected = expected_contents(chain, stimulus, snapshot)
    middle = chain.length // 2
    own = [flop for flop in chain.flops if not flop.path]
    if len(own) < 3:
        raise NetlistError(f"chain {chain.index} has too few flops of its own level to break")
    statements = {flop.instance.name: text[flop.instance.span[0]:flop.instance.span[1]] for flop in own}
    if fault == "cut":
        flop = own[len(own) // 2]
        statement = statements[flop.instance.name]
        match = connection(statement, "SI")
        report(f"fault: SI of {flop.label()} (position {chain.flops.index(flop)}) left open")
        return {flop.instance.name: statement[:match.start(1)] + statement[match.end(1):]}

    for position in list(range(middle, chain.length - 2)) + list(range(middle - 1, 0, -1)):
        first, second, third = chain.flops[position:position + 3]
        if (expected[position] != expected[position + 1] and not (first.path or second.path or third.path)
                and first.inverters == second.inverters == third.inverters == 0):
            break
    else:
        raise NetlistError("no pair of neighbours to swap")
    report(f"fault: {first.label()} and {second.label()} (positions {position} and {position + 1}) swapped")
    into = {flop.instance.name: connection(statements[flop.instance.name], "SI").group(1)
            for flop in (first, second, third)}
    rewired = {second: into[first.instance.name], first: into[third.instance.name], third: into[second.instance.name]}
    edits = {}
    for flop, net in rewired.items():
        statement = statements[flop.instance.name]
        match = connection(statement, "SI")
        edits[flop.instance.name] = statement[:match.start(1)] + net + statement[match.end(1):]
    return edits


def write_netlist(text, module, kept, edits, path):
    """Write a module with only the kept instances, and with edited statements"""
    parts = []
    position = 0
    for instance in sorted(module.instances.values(), key=lambda item: item.span[0]):
        start, end = instance.span
        if instance.name in edits:
            parts += [text[position:start], edits[instance.name]]
            position = end
        elif kept is not None and instance.name not in kept and instance.cell != PARTITION:
            parts.append(text[position:start])
            position = end
    parts.append(text[position:])
    Path(path).write_text("".join(parts))


def expected_contents(chain, stimulus, snapshot):
    """QN of each flop after `snapshot` rising edges"""
    values = []
    inversions = 0
    for position, flop in enumerate(chain.flops):
        inversions += flop.inverters + 1
        cycle = snapshot - 1 - position
        values.append(None if cycle < 0 else stimulus[cycle] ^ (inversions % 2))
    return values


# Harness

def case_values(level):
    sdc = PROJECT / f"constraints/{level}.shift.sdc"
    values = {}
    for value, port in re.findall(r"^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\]\}]+)\}?\]", sdc.read_text(), re.M):
        values[port.strip()] = int(value)
    if values.get("scan_en") != 1:
        raise NetlistError(f"{sdc} does not hold scan_en at 1 by set_case_analysis")
    return values


def write_harness(path, design, chains, cases, cycles, snapshot, out_dir):
    top = design.modules[design.top]
    lines = ["// Scan shift harness, generated by scripts/scan_shift.py", "", "`timescale 1ns/10ps", "",
             "module scan_shift_tb;", ""]
    clocks = sorted({chain.clock for chain in chains})
    connections = []
    for port in top.port_order:
        direction = top.ports[port]
        width = f"[{top.ranges[port][0]}:{top.ranges[port][1]}] " if port in top.ranges else ""
        if direction == "input":
            lines.append(f"  reg {width}{port};")
        else:
            lines.append(f"  wire {width}{port};")
        connections.append(f"    .{port}({port})")
    lines += ["", "  integer cycle;", "  integer trace;", ""]
    for chain in chains:
        lines.append(f"  reg stimulus_{chain.index} [0:{cycles - 1}];")
    lines += ["", f"  {design.top} dut (", ",\n".join(connections), "  );", ""]

    # Clocks and held inputs
    lines.append("  // Drive every chain's clock at the shift period")
    for clock in clocks:
        lines.append(f"  initial {clock} = 1'b0;")
        lines.append(f"  always #{PERIOD // 2} {clock} = ~{clock};")
    lines += ["", "  initial begin"]
    for chain in chains:
        lines.append(f'    $readmemb("{out_dir}/stimulus_{chain.index}.mem", stimulus_{chain.index});')
    lines.append(f'    trace = $fopen("{out_dir}/scan_out.txt", "w");')
    lines.append("")
    lines.append("    // Hold the shift mode's case values; leave every other input unknown")
    for port in top.port_order:
        if top.ports[port] != "input" or port in clocks:
            continue
        if port in cases:
            lines.append(f"    {port} = {cases[port]};")
        elif port != "scan_in":
            lines.append(f"    {port} = 'x;")
    lines.append("    scan_in = 'x;")
    lines += ["", f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin"]
    for chain in chains:
        lines.append(f"      scan_in[{chain.index}] = stimulus_{chain.index}[cycle];")
    lines.append(f"      #{SAMPLE};")
    observed = ", ".join(f"scan_out[{chain.index}]" for chain in chains)
    lines.append(f'      $fwrite(trace, "%b\\n", {{{observed}}});')
    lines.append(f"      if (cycle == {snapshot}) begin")
    lines.append("        contents;")
    lines.append("      end")
    lines.append(f"      #{PERIOD - SAMPLE};")
    lines += ["    end", "    $fclose(trace);", "    $finish;", "  end", ""]

    # Flop contents, in chain order
    lines += ["  task contents;", "    integer dump;", "    begin",
              f'      dump = $fopen("{out_dir}/contents.txt", "w");']
    for chain in chains:
        for flop in chain.flops:
            lines.append(f'      $fwrite(dump, "%b", {flop.reference()}.QN);')
        lines.append('      $fwrite(dump, "\\n");')
    lines += ["      $fclose(dump);", "    end", "  endtask", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


# Results

def compare_outputs(chains, streams, trace_path, cycles):
    rows = Path(trace_path).read_text().split()
    if len(rows) != cycles or any(len(row) != len(chains) for row in rows):
        raise NetlistError(f"{trace_path} holds {len(rows)} of {cycles} samples")
    failures = 0
    for column, chain in enumerate(chains):
        observed = [row[column] for row in rows]
        expected = [str(bit ^ chain.parity) for bit in streams[chain.index]]
        wrong = [t for t in range(chain.length, cycles) if observed[t] != expected[t - chain.length]]
        checked = cycles - chain.length
        if not wrong:
            report(f"scan_out[{chain.index}]: {checked} bits returned after exactly {chain.length} cycles")
            continue
        failures += 1
        first = wrong[0]
        report(f"scan_out[{chain.index}]: {len(wrong)} of {checked} bits wrong, first in cycle {first} "
               f"(read {observed[first]}, expected {expected[first - chain.length]})")
        for lag in range(max(0, chain.length - 64), chain.length + 65):
            if lag != chain.length and all(observed[t] == expected[t - lag] for t in range(lag, cycles)):
                report(f"scan_out[{chain.index}]: the pattern returns after {lag} cycles instead")
    return failures


def compare_contents(chains, streams, contents_path, snapshot):
    rows = Path(contents_path).read_text().split("\n")
    failures = 0
    for row, chain in zip(rows, chains):
        expected = expected_contents(chain, streams[chain.index], snapshot)
        if len(row) != chain.length:
            raise NetlistError(f"{contents_path}: chain {chain.index} has {len(row)} of {chain.length} flops")
        wrong = [i for i, value in enumerate(expected) if value is not None and row[i] != str(value)]
        if wrong:
            failures += 1
            first = chain.flops[wrong[0]]
            report(f"chain {chain.index}: {len(wrong)} flops hold the wrong bit after {snapshot} cycles, "
                   f"first {first.label()} at position {wrong[0]}")
        else:
            report(f"chain {chain.index}: every flop holds its bit after {snapshot} cycles")
    return failures


def run(command, log, cwd):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        raise NetlistError(f"{command[0]} failed ({result.returncode}), see {log}:\n" + "\n".join(tail))


def write_from_database(database, netlist, out_dir):
    if not Path(database).is_file():
        raise NetlistError(f"{database} not found")
    script = out_dir / f"{Path(netlist).stem}.tcl"
    script.write_text(RENAME_AND_WRITE.format(database=database, netlist=netlist))
    log = out_dir / f"{Path(netlist).stem}.log"
    run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", str(script)], log, out_dir)
    for line in Path(log).read_text().splitlines():
        if line.startswith("renamed"):
            report(line)


# The Verilog writer names a port's net after the port only when the net
# already has the port's name. Where the scan stitch has moved a port onto a
# new net, the port would be written open and shorted to the net that kept
# its name, so both nets are renamed before writing.
RENAME_AND_WRITE = """read_db {database}
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {{
  set name [$bterm getName]
  set net [$bterm getNet]
  if {{$net eq "NULL" || [$net getName] eq $name || [llength [$net getBTerms]] != 1}} continue
  set other [$block findNet $name]
  if {{$other ne "NULL"}} {{
    $other rename "[string map {{[ _ ] {{}}}} $name]_internal"
    puts "renamed net $name to [$other getName]"
  }}
  puts "renamed net [$net getName] to $name"
  $net rename $name
}}
write_verilog {netlist}
"""


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a gate-level netlist")
    parser.add_argument("level", choices=["rq_plane", "regent_rq"])
    parser.add_argument("--stage", default="6_final", help="3_place: write netlists from the databases; "
                        "6_final: the flow's final netlists")
    parser.add_argument("--build", default=str(PROJECT / "build"))
    parser.add_argument("--out", default=str(PROJECT / "build/sim"))
    parser.add_argument("--netlist", help="the level's netlist, in place of the build's")
    parser.add_argument("--partition-netlist", help="the partition's netlist, for regent_rq")
    parser.add_argument("--fault", choices=["cut", "swap"], help="break chain 0 in a copy of the netlist")
    parser.add_argument("--margin", type=int, default=MARGIN)
    parser.add_argument("--full", action="store_true", help="simulate every cell, not only the scan cone")
    args = parser.parse_args()

    started = time.time()
    out_dir = Path(args.out) / f"{args.level}_{args.stage}" / ((args.fault or "good") + ("_full" if args.full else ""))
    out_dir.mkdir(parents=True, exist_ok=True)
    build = Path(args.build)

    # Netlists of the level and of the partition
    levels = [args.level] if args.level == PARTITION else [args.level, PARTITION]
    given = {args.level: args.netlist, PARTITION: args.partition_netlist if args.level != PARTITION else args.netlist}
    netlists = {}
    for level in levels:
        results = build / level / "results/asap7" / level / "base"
        if given[level]:
            netlists[level] = Path(given[level])
        elif args.stage == "6_final":
            netlists[level] = results / "6_final.v"
        else:
            netlists[level] = out_dir / f"{level}_{args.stage}.v"
            report(f"writing {netlists[level]} from {results / (args.stage + '.odb')}")
            write_from_database(results / f"{args.stage}.odb", netlists[level], out_dir)
        if not netlists[level].is_file():
            raise NetlistError(f"{netlists[level]} not found")

    modules = {}
    for level in levels:
        report(f"reading {netlists[level]}")
        parsed = read_netlist(netlists[level])
        if level not in parsed:
            raise NetlistError(f"{netlists[level]} holds no module {level}")
        modules[level] = parsed[level]

    # Models of the cells that the netlists use, and of the macros
    cells = {instance.cell for module in modules.values() for instance in module.instances.values()} - set(modules)
    macros = {cell for cell in cells if (MACRO_MODELS / f"{cell}.sv").is_file()}
    directions = write_cell_models(cells - macros, out_dir / "cells.v")
    for macro in macros:
        directions[macro] = macro_pin_directions((MACRO_MODELS / f"{macro}.sv").read_text())
    report(f"{len(cells) - len(macros)} cell types modelled, macros {', '.join(sorted(macros)) or 'none'}")

    # Chains
    design = Design(modules, args.level, directions)
    chains = trace_chains(design)
    for chain in chains:
        inverters = sum(flop.inverters for flop in chain.flops) + chain.inverters_out
        report(f"chain scan_in[{chain.index}] -> scan_out[{chain.index}]: {chain.length} flops on {chain.clock}, "
               f"{inverters} inverters, output {'inverted' if chain.parity else 'true'}")
    scan, other = count_flops(design)
    on_chains = {tuple(flop.path + [flop.instance.name]) for chain in chains for flop in chain.flops}
    off = [flop for flop in scan if flop not in on_chains]
    report(f"{len(scan)} scan flops, {len(on_chains)} on chains, {len(other)} other sequential cells")
    if off or other:
        names = ", ".join("/".join(name) for name in (off + other)[:5])
        raise NetlistError(f"{len(off)} scan flops off every chain and {len(other)} non-scan flops, e.g. {names}")

    cone = scan_cone(design)

    # Stimulus: each chain gets its own stream, long enough to come back whole
    longest = max(chain.length for chain in chains)
    snapshot = longest + args.margin
    cycles = 2 * longest + args.margin
    streams = {chain.index: stream(cycles, chain.index + 1) for chain in chains}
    for chain in chains:
        (out_dir / f"stimulus_{chain.index}.mem").write_text("\n".join(map(str, streams[chain.index])) + "\n")
    cases = case_values(args.level)
    report(f"case values {', '.join(f'{port}={value}' for port, value in sorted(cases.items()))}; "
           f"{cycles} cycles at {PERIOD} ns, flop contents read after {snapshot}")

    # Netlists to simulate: the scan cone of each level, and the fault if asked for
    kept = None if args.full else cone
    simulated = []
    for level in levels:
        text = netlists[level].read_text()
        edits = {}
        if args.fault and level == args.level:
            edits = fault_edits(args.fault, chains[0], streams[chains[0].index], snapshot, text)
        target = out_dir / f"{level}_simulated.v"
        write_netlist(text, modules[level], None if kept is None else kept[level], edits, target)
        simulated.append(str(target))
        if kept is not None:
            report(f"{level}: {len(kept[level])} of {len(modules[level].instances)} cells in the scan cone")

    harness = out_dir / "scan_shift_tb.v"
    write_harness(harness, design, chains, cases, cycles, snapshot, out_dir)
    sources_list = [str(harness), str(out_dir / "cells.v")] + simulated
    sources_list += [str(MACRO_MODELS / f"{macro}.sv") for macro in sorted(macros)]
    report("compiling with iverilog")
    run(["iverilog", "-g2012", "-o", str(out_dir / "scan_shift.vvp"), "-s", "scan_shift_tb"] + sources_list,
        out_dir / "iverilog.log", out_dir)
    report("simulating")
    for stale in ("scan_out.txt", "contents.txt"):
        (out_dir / stale).unlink(missing_ok=True)
    run(["vvp", "-n", str(out_dir / "scan_shift.vvp")], out_dir / "vvp.log", out_dir)

    failures = compare_outputs(chains, streams, out_dir / "scan_out.txt", cycles)
    failures += compare_contents(chains, streams, out_dir / "contents.txt", snapshot)
    elapsed = time.time() - started
    verdict = "PASS" if failures == 0 else "FAIL"
    report(f"{args.level} {args.stage}: {len(chains)} chains, {failures} failed checks, {elapsed:.0f} s: {verdict}")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError) as error:
        fail(str(error))
